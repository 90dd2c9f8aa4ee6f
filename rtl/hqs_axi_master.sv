// AXI4 master port of the map engine, on its own reset. Descriptor bursts move between
// memory and the staging buffers, one buffer per direction and ID. Write data is read
// from staging as the W channel takes it and read again when an offered beat did not go
// in, so staging serves as the skid buffer. Every outstanding ID carries a stale flag,
// set by the core reset, that drops its response while a write burst already addressed
// is still finished.
module hqs_axi_master
  import hqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 axi_rst,
  input  logic                 core_rst,

  // AXI4 pins
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [3:0]           axi_awid,
  output logic [ADDR_W-1:0]    axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [127:0]         axi_wdata,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [3:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [3:0]           axi_arid,
  output logic [ADDR_W-1:0]    axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [3:0]           axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  // requests from the sequencer
  input  logic                 aw_push,
  input  logic [1:0]           aw_id,
  input  logic [ADDR_W-1:6]    aw_addr,
  output logic                 aw_room,
  input  logic                 ar_push,
  input  logic [1:0]           ar_id,
  input  logic [ADDR_W-1:6]    ar_addr,
  output logic                 ar_room,

  // ID state and completions
  output logic [3:0]           wr_busy,
  output logic [3:0]           rd_busy,
  output logic                 wr_stale_any,
  output logic                 wr_done,
  output logic                 wr_error,
  output logic                 rd_done,
  output logic                 rd_error,

  // staging, ahead of the sequencer on both ports
  output logic                 port_ren,
  output logic [6:0]           port_raddr,
  input  logic [127:0]         stage_rdata,
  output logic                 port_wen,
  output logic [6:0]           port_waddr,
  output logic [127:0]         port_wdata
);

  // fixed burst shape: four beats of 16 bytes, incrementing
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // Address channels. Each request waits in its output register until taken, and
  // the sequencer pushes a new one only into an empty register.
  logic              aw_xfer_q;
  logic [1:0]        aw_out_id;
  logic [1:0]        ar_out_id;
  logic [ADDR_W-1:6] aw_out_addr;
  logic [ADDR_W-1:6] ar_out_addr;
  logic              aw_clk;
  logic              ar_clk;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      axi_awvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      aw_xfer_q   <= 1'b0;
    end else begin
      if (aw_push) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (ar_push) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      aw_xfer_q <= axi_awvalid && axi_awready;
    end
  end

  // The IDs reset so that the port shows no unknown ID, the addresses need not.
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      aw_out_id <= '0;
      ar_out_id <= '0;
    end else begin
      if (aw_push) begin
        aw_out_id <= aw_id;
      end
      if (ar_push) begin
        ar_out_id <= ar_id;
      end
    end
  end

  hqs_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_push),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  hqs_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_out_addr <= aw_addr;
  end

  always_ff @(posedge ar_clk) begin
    ar_out_addr <= ar_addr;
  end

  assign aw_room    = !axi_awvalid && !axi_rst;
  assign ar_room    = !axi_arvalid && !axi_rst;
  assign axi_awid   = {2'b00, aw_out_id};
  assign axi_arid   = {2'b00, ar_out_id};
  assign axi_awaddr = {aw_out_addr, 6'd0};
  assign axi_araddr = {ar_out_addr, 6'd0};

  // response intake registers
  logic [3:0]   rd_stale;
  logic [3:0]   wr_stale;
  logic         r_known;
  logic         r_live;
  logic         b_known;
  logic         b_live;
  logic         r_id_ours;
  logic         b_id_ours;
  logic         b_capture;
  logic [1:0]   r_id;
  logic         r_resp_error;
  logic         r_last;
  logic [127:0] r_data;
  logic [1:0]   b_id;
  logic         b_resp_error;
  logic         r_capture;
  logic         r_clk;

  assign r_capture = axi_rvalid && axi_rready;

  // Staging takes every live beat on the cycle after it arrives, so both readies
  // stay high whenever the port is out of reset. Each response is sorted into
  // known and live as it is registered, so the staging write enable comes
  // straight from a register.
  assign b_capture = axi_bvalid && axi_bready;
  assign r_id_ours = axi_rid[3:2] == 2'b00;
  assign b_id_ours = axi_bid[3:2] == 2'b00;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      r_known    <= 1'b0;
      r_live     <= 1'b0;
      b_known    <= 1'b0;
      b_live     <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
      r_known    <= r_capture && r_id_ours && rd_busy[axi_rid[1:0]];
      r_live     <= r_capture && r_id_ours && rd_busy[axi_rid[1:0]] && !rd_stale[axi_rid[1:0]];
      b_known    <= b_capture && b_id_ours && wr_busy[axi_bid[1:0]];
      b_live     <= b_capture && b_id_ours && wr_busy[axi_bid[1:0]] && !wr_stale[axi_bid[1:0]];
    end
  end

  // The response fields are looked at only with r_known or b_known, so they load every cycle.
  always_ff @(posedge clk) begin
    r_id         <= axi_rid[1:0];
    r_resp_error <= axi_rresp[1];
    r_last       <= axi_rlast;
    b_id         <= axi_bid[1:0];
    b_resp_error <= axi_bresp[1];
  end

  hqs_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_capture),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= axi_rdata;
  end

  // ID table
  logic [3:0][1:0] rd_beat;
  logic [3:0]      rd_error_seen;
  logic [3:0]      rd_busy_next;
  logic [3:0]      wr_busy_next;

  always_comb begin
    rd_busy_next = rd_busy;
    wr_busy_next = wr_busy;
    if (ar_push) begin
      rd_busy_next[ar_id] = 1'b1;
    end
    if (r_known && r_last) begin
      rd_busy_next[r_id] = 1'b0;
    end
    if (aw_push) begin
      wr_busy_next[aw_id] = 1'b1;
    end
    if (b_known) begin
      wr_busy_next[b_id] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      rd_busy  <= '0;
      wr_busy  <= '0;
      rd_stale <= '0;
      wr_stale <= '0;
    end else begin
      rd_busy <= rd_busy_next;
      wr_busy <= wr_busy_next;
      if (core_rst) begin
        rd_stale <= rd_busy_next;
        wr_stale <= wr_busy_next;
      end else begin
        rd_stale <= rd_stale & rd_busy_next;
        wr_stale <= wr_stale & wr_busy_next;
      end
    end
  end

  assign wr_stale_any = |wr_stale;

  // the sequencer only pushes a request on a free ID
  always_ff @(posedge clk) begin
    if (!axi_rst) begin
      assert (!(ar_push && rd_busy[ar_id]));
      assert (!(aw_push && wr_busy[aw_id]));
    end
  end

  // read beats into staging
  assign port_wen   = r_live;
  assign port_waddr = {2'b00, 1'b0, r_id, rd_beat[r_id]};
  assign port_wdata = r_data;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      rd_beat[ar_id]       <= 2'd0;
      rd_error_seen[ar_id] <= 1'b0;
    end
    if (r_live) begin
      rd_beat[r_id]       <= rd_beat[r_id] + 2'd1;
      rd_error_seen[r_id] <= rd_error_seen[r_id] || r_resp_error;
    end
  end

  // completions of live transactions
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      rd_done <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      rd_done <= r_live && r_last;
      wr_done <= b_live;
    end
  end

  always_ff @(posedge clk) begin
    rd_error <= rd_error_seen[r_id] || r_resp_error;
    wr_error <= b_resp_error;
  end

  // write bursts owed, in address order
  logic [3:0][1:0] job_id;
  logic [1:0]      job_head;
  logic [1:0]      job_tail;
  logic [2:0]      job_count;
  logic            job_active;

  assign job_active = job_count != 3'd0;

  // W channel state
  logic        w_offer;
  logic        w_offer_q;
  logic        w_valid_q;
  logic        w_ready_q;
  logic        w_taken;
  logic [2:0]  w_next;
  logic [2:0]  w_next_now;
  logic        w_burst_done;
  logic [2:0]  w_issue_beat;
  logic        w_issue;
  logic        w_read_valid;
  logic [1:0]  w_read_beat;
  logic        w_load;
  logic        w_clk;

  // The beat offered last cycle went into the output register if it was free
  // or draining. A beat that did not go in is read again from staging.
  assign w_taken      = w_offer_q && (w_ready_q || !w_valid_q);
  assign w_next_now   = w_next + {2'b00, w_taken};
  assign w_burst_done = w_next_now[2];
  assign w_offer      = w_read_valid && !w_burst_done && (w_read_beat == w_next_now[1:0]);
  assign w_issue_beat = w_next_now + {2'b00, w_offer};
  assign w_issue      = job_active && !w_burst_done && !w_issue_beat[2] && !(axi_wvalid && !w_ready_q);
  assign w_load       = (axi_wready || !axi_wvalid) && w_offer;

  assign port_ren   = w_issue;
  assign port_raddr = {2'b00, 1'b1, job_id[job_head], w_issue_beat[1:0]};

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      job_head     <= 2'd0;
      job_tail     <= 2'd0;
      job_count    <= 3'd0;
      w_next       <= 3'd0;
      w_read_valid <= 1'b0;
      w_offer_q    <= 1'b0;
      w_valid_q    <= 1'b0;
      w_ready_q    <= 1'b0;
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
    end else begin
      if (aw_xfer_q) begin
        job_tail <= job_tail + 2'd1;
      end
      if (w_burst_done) begin
        job_head <= job_head + 2'd1;
        w_next   <= 3'd0;
      end else begin
        w_next <= w_next_now;
      end
      job_count    <= job_count + {2'b00, aw_xfer_q} - {2'b00, w_burst_done};
      w_read_valid <= w_issue;
      w_offer_q    <= w_offer;
      w_valid_q    <= axi_wvalid;
      w_ready_q    <= axi_wready;
      if (axi_wready || !axi_wvalid) begin
        axi_wvalid <= w_offer;
      end
      if (w_load) begin
        axi_wlast <= w_read_beat == 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_xfer_q) begin
      job_id[job_tail] <= aw_out_id;
    end
    if (w_issue) begin
      w_read_beat <= w_issue_beat[1:0];
    end
  end

  hqs_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    axi_wdata <= stage_rdata;
  end

endmodule
