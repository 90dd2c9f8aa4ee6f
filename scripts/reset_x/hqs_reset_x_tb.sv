// Four-state reset simulation of rotondo_hqs in Icarus Verilog: no control output unknown after reset
`timescale 1ns/1ps

module hqs_reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int DEFINED_EDGE = 3;
  localparam int READY_EARLIEST = 256;
  localparam int READY_LATEST = 270;
  localparam int NUM_CONTROL = 9;
  localparam int NUM_DATA = 6;

  logic          clk;
  logic          ref_clk;
  logic          rst_n;
  logic          ref_rst_n;
  logic          axi_aresetn;

  logic [15:0]   scan_out;
  logic          db_ready;
  logic          cfg_req_ready;
  logic          cfg_rsp_valid;
  logic [63:0]   cfg_rsp_data;
  logic          cfg_rsp_last;
  logic          axi_awvalid;
  logic [3:0]    axi_awid;
  logic [47:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic [127:0]  axi_wdata;
  logic          axi_wlast;
  logic          axi_bready;
  logic          axi_arvalid;
  logic [3:0]    axi_arid;
  logic [47:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rready;
  logic          disp_valid;
  logic [127:0]  disp_data;

  // Inputs idle: every valid low, every ready high, and data unknown, which the interface allows
  // while its valid is low.
  rotondo_hqs dut (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .ref_rst_n     (ref_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .db_valid      (1'b0),
    .db_ready      (db_ready),
    .db_data       ({64{1'bx}}),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  ({64{1'bx}}),
    .cfg_req_last  (1'bx),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b1),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (4'bxxxx),
    .axi_bresp     (2'bxx),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       (4'bxxxx),
    .axi_rdata     ({128{1'bx}}),
    .axi_rresp     (2'bxx),
    .axi_rlast     (1'bx),
    .disp_valid    (disp_valid),
    .disp_ready    (1'b1),
    .disp_data     (disp_data),
    .rtn_valid     (1'b0),
    .rtn_data      ({32{1'bx}})
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = !clk;
  end

  initial begin
    ref_clk = 1'b0;
    #0.3;
    forever #5.0 ref_clk = !ref_clk;
  end

  // resets
  // All three start low at power-up and are held for the interface's minimum of four cycles of
  // their own clock. Pins change between edges, since they are asynchronous.
  int clk_edges = 0;
  int ref_edges = 0;
  int release_edge = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  // The units' core reset is known from the edge after DEFINED_EDGE, so the RTL's own assertions
  // are judged from there.
  int assertions_from_ps = 0;

  always @(posedge clk) begin
    if (clk_edges == DEFINED_EDGE) begin
      assertions_from_ps = $rtoi($realtime * 1000.0);
    end
  end
  always @(posedge ref_clk) ref_edges <= ref_edges + 1;

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait (clk_edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    release_edge = RESET_CYCLES + 1;
  end

  initial begin
    ref_rst_n = 1'b0;
    wait (ref_edges == RESET_CYCLES);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
  end

  // sampling
  string control_name [NUM_CONTROL] = '{"db_ready", "cfg_req_ready", "cfg_rsp_valid", "axi_awvalid",
                                         "axi_wvalid", "axi_arvalid", "axi_rready", "axi_bready",
                                         "disp_valid"};
  string data_name [NUM_DATA] = '{"disp_data", "cfg_rsp_data, cfg_rsp_last", "axi_aw id, addr, len, size, burst",
                                   "axi_wdata, axi_wlast", "axi_ar id, addr, len, size, burst", "scan_out"};
  string data_valid_name [NUM_DATA] = '{"disp_valid", "cfg_rsp_valid", "axi_awvalid", "axi_wvalid",
                                         "axi_arvalid", "none (scan_en low)"};

  logic [NUM_CONTROL-1:0] control;
  logic [NUM_DATA-1:0] data_unknown;
  logic [NUM_DATA-1:0] data_valid;

  assign control = {disp_valid, axi_bready, axi_rready, axi_arvalid, axi_wvalid, axi_awvalid,
                    cfg_rsp_valid, cfg_req_ready, db_ready};
  assign data_unknown = {$isunknown(scan_out),
                         $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
                         $isunknown({axi_wdata, axi_wlast}),
                         $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
                         $isunknown({cfg_rsp_data, cfg_rsp_last}),
                         $isunknown(disp_data)};
  assign data_valid = {1'b0, axi_arvalid, axi_wvalid, axi_awvalid, cfg_rsp_valid, disp_valid};

  int control_unknown [NUM_CONTROL];
  int control_first [NUM_CONTROL];
  int control_high [NUM_CONTROL];
  int control_rose [NUM_CONTROL];
  int data_unknown_idle [NUM_DATA];
  int data_unknown_valid [NUM_DATA];
  int data_last_unknown [NUM_DATA];
  int epoch_unknown = 0;
  int epoch_last_unknown = 0;
  int judged = 0;
  int last_judged = 0;
  int misses = 0;
  string edge_text;

  initial begin
    for (int i = 0; i < NUM_CONTROL; i++) begin
      control_unknown[i] = 0;
      control_first[i] = 0;
      control_high[i] = 0;
      control_rose[i] = 0;
    end
    for (int i = 0; i < NUM_DATA; i++) begin
      data_unknown_idle[i] = 0;
      data_unknown_valid[i] = 0;
      data_last_unknown[i] = 0;
    end
  end

  // Outputs settle after each rising edge and are judged at the falling edge.
  always @(negedge clk) begin
    if (clk_edges >= DEFINED_EDGE) begin
      judged++;
      last_judged = clk_edges;
      for (int i = 0; i < NUM_CONTROL; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          control_unknown[i]++;
          if (control_first[i] == 0) begin
            control_first[i] = clk_edges;
          end
        end else if (control[i]) begin
          control_high[i]++;
          if (control_rose[i] == 0) begin
            control_rose[i] = clk_edges;
          end
        end
      end
      for (int i = 0; i < NUM_DATA; i++) begin
        if (data_unknown[i]) begin
          data_last_unknown[i] = clk_edges;
          if (data_valid[i] === 1'b1) begin
            data_unknown_valid[i]++;
          end else begin
            data_unknown_idle[i]++;
          end
        end
      end
      if ($isunknown(dut.epoch)) begin
        epoch_unknown++;
        epoch_last_unknown = clk_edges;
      end
    end
  end

  // report
  initial begin
    wait (release_edge != 0);
    wait (clk_edges == release_edge + RUN_CYCLES);
    @(negedge clk);
    #0.1;

    $display("reset-x: rst_n and axi_aresetn low for %0d clk cycles, ref_rst_n low for %0d ref_clk cycles, inputs idle",
             RESET_CYCLES, RESET_CYCLES);
    $display("reset-x: outputs judged after rising edges %0d to %0d (%0d cycles); rst_n sampled high at edge %0d",
             DEFINED_EDGE, last_judged, judged, release_edge);
    $display("reset-x: RTL assertions judged from %0d ps (edge %0d)", assertions_from_ps, DEFINED_EDGE + 1);
    $display("%-15s %8s %8s %10s %s", "control output", "unknown", "high", "first X/Z", "result");
    for (int i = 0; i < NUM_CONTROL; i++) begin
      edge_text = "none";
      if (control_first[i]) begin
        edge_text = $sformatf("edge %0d", control_first[i]);
      end
      $display("%-15s %8d %8d %10s %s", control_name[i], control_unknown[i], control_high[i], edge_text,
               control_unknown[i] ? "FAIL" : "PASS");
      if (control_unknown[i]) begin
        misses++;
      end
    end

    // db_ready and cfg_req_ready rise once the table clear is done; a run in which they never rise
    // judges nothing after reset.
    for (int i = 0; i < 2; i++) begin
      int after;
      after = control_rose[i] - release_edge;
      if (control_rose[i] == 0) begin
        $display("%s never rose: FAIL", control_name[i]);
        misses++;
      end else begin
        $display("%s rose at edge %0d, %0d cycles after rst_n was sampled high (%0d to %0d): %s",
                 control_name[i], control_rose[i], after, READY_EARLIEST, READY_LATEST,
                 (after >= READY_EARLIEST && after <= READY_LATEST) ? "PASS" : "FAIL");
        if (after < READY_EARLIEST || after > READY_LATEST) begin
          misses++;
        end
      end
    end

    $display("%-34s %-20s %12s %12s %s", "data output", "valid", "X, valid low", "X, valid high", "last X");
    for (int i = 0; i < NUM_DATA; i++) begin
      edge_text = "none";
      if (data_last_unknown[i]) begin
        edge_text = $sformatf("edge %0d", data_last_unknown[i]);
      end
      $display("%-34s %-20s %12d %12d %s", data_name[i], data_valid_name[i], data_unknown_idle[i],
               data_unknown_valid[i], edge_text);
      if (data_unknown_valid[i]) begin
        $display("%s unknown while %s is high: FAIL", data_name[i], data_valid_name[i]);
        misses++;
      end
    end

    $display("reset epoch (no reset): unknown in %0d of %0d cycles, value at the end %b", epoch_unknown, judged, dut.epoch);
    $display("reset-x: %0d misses", misses);
    $display("reset-x: %s", misses ? "FAIL" : "PASS");
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("reset-x: watchdog at 5000 ns");
    $display("reset-x: FAIL");
    $finish;
  end

endmodule
