module rotondo_hqs (
  // clocks, resets, test (west)
  input  logic          clk,
  input  logic          ref_clk,
  input  logic          rst_n,
  input  logic          ref_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // doorbells (north)
  input  logic          db_valid,
  output logic          db_ready,
  input  logic [63:0]   db_data,

  // configuration requests and responses (north)
  input  logic          cfg_req_valid,
  output logic          cfg_req_ready,
  input  logic [63:0]   cfg_req_data,
  input  logic          cfg_req_last,
  output logic          cfg_rsp_valid,
  input  logic          cfg_rsp_ready,
  output logic [63:0]   cfg_rsp_data,
  output logic          cfg_rsp_last,

  // AXI4 master (north)
  input  logic          axi_aresetn,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [47:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // dispatch requests and returns (south)
  output logic          disp_valid,
  input  logic          disp_ready,
  output logic [127:0]  disp_data,
  input  logic          rtn_valid,
  input  logic [31:0]   rtn_data
);

endmodule
