// Reference timer: a ref_clk divider whose tick bit toggles every microsecond, and its crossing into clk
module hqs_ref_timer
  import hqs_pkg::*;
(
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic clk,
  input  logic core_rst,
  output logic tick
);

  localparam int DIVIDER_W = $clog2(REF_TICK_DIV);

  logic [DIVIDER_W-1:0] divider;
  logic                 tick_bit;
  logic                 tick_bit_sync;
  logic                 tick_bit_seen;
  logic                 armed;
  logic                 toggled;

  // ref_clk divider
  always_ff @(posedge ref_clk) begin
    if (ref_rst) begin
      divider  <= '0;
      tick_bit <= 1'b0;
    end else if (divider == DIVIDER_W'(REF_TICK_DIV - 1)) begin
      divider  <= '0;
      tick_bit <= !tick_bit;
    end else begin
      divider  <= divider + 1'b1;
    end
  end

  hqs_sync #(
    .WIDTH (1)
  ) u_tick_sync (
    .clk (clk),
    .d   (tick_bit),
    .q   (tick_bit_sync)
  );

  // edge detect
  // The first toggle after core_rst only arms the detector, so a partial microsecond is never counted.
  assign toggled = tick_bit_sync != tick_bit_seen;

  always_ff @(posedge clk) begin
    tick_bit_seen <= tick_bit_sync;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      tick  <= 1'b0;
    end else begin
      armed <= armed || toggled;
      tick  <= armed && toggled;
    end
  end

endmodule
