// Simulation model of the kit's fakeram_256x64, written for this project because the kit's
// own model ORs each write into the old word. Ports follow the kit's LEF and Liberty.
// A read returns the word before a write to the same address; rd_out holds between reads.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
