// A unit's own copy of the core reset: the register after the synchronizer, repeated so that no single
// flop drives every reset in the strip. test_mode takes the synchronizer's output straight through.
module hqs_reset_stage (
  input  logic clk,
  input  logic rst_early,
  input  logic test_mode,
  output logic rst
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_early;
  end

  assign rst = test_mode ? rst_early : rst_q;

endmodule
