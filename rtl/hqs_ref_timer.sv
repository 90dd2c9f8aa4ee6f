// Reference timer: a ref_clk divider whose tick bit rises every microsecond, and its crossing into clk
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
  logic                 rising;

  // ref_clk divider
  // The tick is the rising edge of tick_bit, which stays high for half a microsecond after it. The
  // timer's reset only ever lowers the bit, so its assertion is never taken for a tick.
  always_ff @(posedge ref_clk) begin
    if (ref_rst) begin
      divider  <= '0;
      tick_bit <= 1'b0;
    end else begin
      if (divider == DIVIDER_W'(REF_TICK_DIV - 1)) begin
        divider  <= '0;
        tick_bit <= 1'b1;
      end else begin
        divider  <= divider + 1'b1;
      end
      if (divider == DIVIDER_W'(REF_TICK_DIV / 2 - 1)) begin
        tick_bit <= 1'b0;
      end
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
  // The first rising edge after core_rst only arms the detector, so a partial microsecond is never counted.
  assign rising = tick_bit_sync && !tick_bit_seen;

  always_ff @(posedge clk) begin
    tick_bit_seen <= tick_bit_sync;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      tick  <= 1'b0;
    end else begin
      armed <= armed || rising;
      tick  <= armed && rising;
    end
  end

endmodule
