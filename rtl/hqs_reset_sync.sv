// Reset pin synchronizer with an active-high output; test_mode takes the pin straight through
module hqs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  hqs_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
