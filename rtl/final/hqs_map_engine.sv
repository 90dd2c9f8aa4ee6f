// The map engine holds the configuration decoder, the victim choice, the descriptor
// mover and the AXI4 master. Its sequencer runs one job at a time and drives the table,
// slot and descriptor ports. Descriptors pass through the staging pair, used side by
// side as 128-bit beats, where the AXI4 port has both the read and the write port first.
// The sequencer also keeps the deadline threshold, which goes out to the slot regions and
// the intake.
module hqs_map_engine
  import hqs_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              core_rst,
  input  logic                              port_rst,
  input  logic                              axi_rst,
  input  logic                              clear_active,
  input  logic [TIME_W-1:0]                 deadline_time,

  // configuration port
  input  logic                              cfg_req_valid,
  output logic                              cfg_req_ready,
  input  logic [63:0]                       cfg_req_data,
  input  logic                              cfg_req_last,
  output logic                              cfg_rsp_valid,
  input  logic                              cfg_rsp_ready,
  output logic [63:0]                       cfg_rsp_data,
  output logic                              cfg_rsp_last,

  // AXI4 master
  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [3:0]                        axi_awid,
  output logic [ADDR_W-1:0]                 axi_awaddr,
  output logic [7:0]                        axi_awlen,
  output logic [2:0]                        axi_awsize,
  output logic [1:0]                        axi_awburst,
  output logic                              axi_wvalid,
  input  logic                              axi_wready,
  output logic [127:0]                      axi_wdata,
  output logic                              axi_wlast,
  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [3:0]                        axi_bid,
  input  logic [1:0]                        axi_bresp,
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [3:0]                        axi_arid,
  output logic [ADDR_W-1:0]                 axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [3:0]                        axi_rid,
  input  logic [127:0]                      axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // table port
  output logic                              tbl_req_valid,
  input  logic                              tbl_req_ready,
  output logic [QUEUE_W-1:0]                tbl_req_queue,
  output logic [1:0]                        tbl_req_windex_op,
  output logic [INDEX_W-1:0]                tbl_req_windex,
  output logic                              tbl_req_map_op,
  output logic                              tbl_req_mapped,
  output logic [SLOT_W-1:0]                 tbl_req_slot,
  output logic                              tbl_req_attr_op,
  output logic [PRIO_W-1:0]                 tbl_req_priority,
  output logic [PROC_W-1:0]                 tbl_req_process,
  output logic [1:0]                        tbl_req_vec_op,
  output logic [1:0]                        tbl_req_due_op,
  output logic [DEADLINE_W-1:0]             tbl_req_due_count,
  input  logic                              tbl_rsp_valid,
  input  logic [63:0]                       tbl_rsp_word,

  // drain query and work candidates
  output logic [SLOT_W-1:0]                 drain_slot,
  input  logic                              drain_busy,
  input  logic                              work_valid,
  input  logic [QUEUE_W-1:0]                work_queue,
  output logic                              work_take,

  // slots and pick
  output logic [NUM_SLOTS-1:0]              stop,
  input  logic [NUM_SLOTS-1:0]              quiet,
  output logic                              load_valid,
  output logic [SLOT_W-1:0]                 load_slot,
  output logic [QUEUE_W-1:0]                load_queue,
  output logic [INDEX_W-1:0]                load_windex,
  output logic [INDEX_W-1:0]                load_rindex,
  output logic [PRIO_W-1:0]                 load_priority,
  output logic [QUANTUM_W-1:0]              load_quantum,
  output logic [2:0]                        load_ahead,
  output logic                              free_valid,
  output logic [SLOT_W-1:0]                 free_slot,
  output logic [SLOT_W-1:0]                 sel_slot,
  input  logic [QUEUE_W-1:0]                sel_queue,
  input  logic [INDEX_W-1:0]                sel_windex,
  input  logic [INDEX_W-1:0]                sel_rindex,
  input  logic [QUANTUM_W-1:0]              sel_quantum,
  input  logic [DEADLINE_W-1:0]             sel_countdown,
  input  logic                              sel_armed,
  input  logic [NUM_SLOTS-1:0]              slot_mapped,
  input  logic [NUM_SLOTS-1:0]              slot_idle,
  input  logic [NUM_SLOTS-1:0]              slot_expired,
  input  logic [NUM_SLOTS-1:0][PRIO_W-1:0]  slot_priority,
  input  logic [NUM_SLOTS-1:0]              slot_returned,
  input  logic [NUM_SLOTS-1:0]              slot_deadline,
  output logic [QUANTUM_W-1:0]              quantum_reload,
  output logic [DEADLINE_W-1:0]             threshold,
  output logic                              threshold_on,

  // descriptor port
  output logic                              desc_req_valid,
  output logic                              desc_req_hi,
  output logic                              desc_req_write,
  output logic [SLOT_W-1:0]                 desc_req_slot,
  output logic [255:0]                      desc_req_wdata,
  input  logic [255:0]                      desc_rdata
);

  // decoder to sequencer
  logic                 pkt_valid;
  logic                 pkt_malformed;
  logic [3:0]           pkt_opcode;
  logic [QUEUE_W-1:0]   pkt_queue;
  logic [PRIO_W-1:0]    pkt_priority;
  logic [PROC_W-1:0]    pkt_process;
  logic [QUANTUM_W-1:0] pkt_argument;
  logic [ADDR_W-1:6]    pkt_base;
  logic                 pkt_take;
  logic                 rsp_room;
  logic                 rsp_push;
  logic [3:0]           rsp_status;
  logic [SLOT_W-1:0]    rsp_slot;
  logic                 rsp_status_beats;
  logic [61:0]          rsp_beat_1;
  logic [61:0]          rsp_beat_2;

  // victim
  logic                 victim_valid;
  logic [SLOT_W-1:0]    victim_slot;
  logic                 victim_mapped;

  // sequencer to mover
  logic                 save_start;
  logic                 restore_start;
  logic                 fields_go;
  logic                 mover_busy;
  logic                 restore_fields;
  logic [INDEX_W-1:0]   desc_windex;
  logic [INDEX_W-1:0]   desc_rindex;
  logic [QUANTUM_W-1:0] desc_quantum;
  logic [PRIO_W-1:0]    desc_priority;

  // sequencer to AXI4 port
  logic                 aw_push;
  logic [1:0]           aw_id;
  logic [ADDR_W-1:6]    aw_addr;
  logic                 aw_room;
  logic                 ar_push;
  logic [1:0]           ar_id;
  logic [ADDR_W-1:6]    ar_addr;
  logic                 ar_room;
  logic [3:0]           wr_busy;
  logic [3:0]           rd_busy;
  logic                 wr_stale_any;
  logic                 wr_done;
  logic                 wr_error;
  logic                 rd_done;
  logic                 rd_error;

  // staging ports
  logic                 port_ren;
  logic [6:0]           port_raddr;
  logic                 port_wen;
  logic [6:0]           port_waddr;
  logic [127:0]         port_wdata;
  logic                 mover_ren;
  logic [6:0]           mover_raddr;
  logic [1:0]           mover_wen;
  logic [1:0][6:0]      mover_waddr;
  logic [1:0][63:0]     mover_wdata;
  logic [1:0][63:0]     mover_wmask;
  logic [127:0]         stage_rdata;

  hqs_cfg_decoder u_cfg_decoder (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .port_rst         (port_rst),
    .clear_active     (clear_active),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_req_data     (cfg_req_data),
    .cfg_req_last     (cfg_req_last),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_last     (cfg_rsp_last),
    .pkt_valid        (pkt_valid),
    .pkt_malformed    (pkt_malformed),
    .pkt_opcode       (pkt_opcode),
    .pkt_queue        (pkt_queue),
    .pkt_priority     (pkt_priority),
    .pkt_process      (pkt_process),
    .pkt_argument     (pkt_argument),
    .pkt_base         (pkt_base),
    .pkt_take         (pkt_take),
    .rsp_room         (rsp_room),
    .rsp_push         (rsp_push),
    .rsp_status       (rsp_status),
    .rsp_slot         (rsp_slot),
    .rsp_status_beats (rsp_status_beats),
    .rsp_beat_1       (rsp_beat_1),
    .rsp_beat_2       (rsp_beat_2)
  );

  hqs_victim_select u_victim_select (
    .clk            (clk),
    .core_rst       (core_rst),
    .slot_mapped    (slot_mapped),
    .slot_idle      (slot_idle),
    .slot_expired   (slot_expired),
    .slot_priority  (slot_priority),
    .slot_deadline  (slot_deadline),
    .victim_valid   (victim_valid),
    .victim_slot    (victim_slot),
    .victim_mapped  (victim_mapped)
  );

  hqs_swap_sequencer u_sequencer (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_rst           (core_rst),
    .axi_rst            (axi_rst),
    .deadline_time      (deadline_time),
    .pkt_valid          (pkt_valid),
    .pkt_malformed      (pkt_malformed),
    .pkt_opcode         (pkt_opcode),
    .pkt_queue          (pkt_queue),
    .pkt_priority       (pkt_priority),
    .pkt_process        (pkt_process),
    .pkt_argument       (pkt_argument),
    .pkt_base           (pkt_base),
    .pkt_take           (pkt_take),
    .rsp_room           (rsp_room),
    .rsp_push           (rsp_push),
    .rsp_status         (rsp_status),
    .rsp_slot           (rsp_slot),
    .rsp_status_beats   (rsp_status_beats),
    .rsp_beat_1         (rsp_beat_1),
    .rsp_beat_2         (rsp_beat_2),
    .tbl_req_valid      (tbl_req_valid),
    .tbl_req_ready      (tbl_req_ready),
    .tbl_req_queue      (tbl_req_queue),
    .tbl_req_windex_op  (tbl_req_windex_op),
    .tbl_req_windex     (tbl_req_windex),
    .tbl_req_map_op     (tbl_req_map_op),
    .tbl_req_mapped     (tbl_req_mapped),
    .tbl_req_slot       (tbl_req_slot),
    .tbl_req_attr_op    (tbl_req_attr_op),
    .tbl_req_priority   (tbl_req_priority),
    .tbl_req_process    (tbl_req_process),
    .tbl_req_vec_op     (tbl_req_vec_op),
    .tbl_req_due_op     (tbl_req_due_op),
    .tbl_req_due_count  (tbl_req_due_count),
    .tbl_rsp_valid      (tbl_rsp_valid),
    .tbl_rsp_word       (tbl_rsp_word),
    .drain_slot         (drain_slot),
    .drain_busy         (drain_busy),
    .work_valid         (work_valid),
    .work_queue         (work_queue),
    .work_take          (work_take),
    .stop               (stop),
    .quiet              (quiet),
    .slot_returned      (slot_returned),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_queue         (load_queue),
    .load_windex        (load_windex),
    .load_rindex        (load_rindex),
    .load_priority      (load_priority),
    .load_quantum       (load_quantum),
    .load_ahead         (load_ahead),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .sel_slot           (sel_slot),
    .sel_queue          (sel_queue),
    .sel_windex         (sel_windex),
    .sel_rindex         (sel_rindex),
    .sel_quantum        (sel_quantum),
    .sel_countdown      (sel_countdown),
    .sel_armed          (sel_armed),
    .quantum_reload     (quantum_reload),
    .threshold          (threshold),
    .threshold_on       (threshold_on),
    .victim_valid       (victim_valid),
    .victim_slot        (victim_slot),
    .victim_mapped      (victim_mapped),
    .save_start         (save_start),
    .restore_start      (restore_start),
    .fields_go          (fields_go),
    .mover_busy         (mover_busy),
    .restore_fields     (restore_fields),
    .desc_windex        (desc_windex),
    .desc_rindex        (desc_rindex),
    .desc_quantum       (desc_quantum),
    .desc_priority      (desc_priority),
    .aw_push            (aw_push),
    .aw_id              (aw_id),
    .aw_addr            (aw_addr),
    .aw_room            (aw_room),
    .ar_push            (ar_push),
    .ar_id              (ar_id),
    .ar_addr            (ar_addr),
    .ar_room            (ar_room),
    .wr_busy            (wr_busy),
    .rd_busy            (rd_busy),
    .wr_stale_any       (wr_stale_any),
    .wr_done            (wr_done),
    .wr_error           (wr_error),
    .rd_done            (rd_done),
    .rd_error           (rd_error)
  );

  hqs_desc_mover u_mover (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_rst       (core_rst),
    .save_start     (save_start),
    .restore_start  (restore_start),
    .slot           (load_slot),
    .save_id        (aw_id),
    .fetch_id       (ar_id),
    .fields_go      (fields_go),
    .field_windex   (sel_windex),
    .field_rindex   (sel_rindex),
    .field_quantum  (sel_quantum),
    .busy           (mover_busy),
    .restore_fields (restore_fields),
    .desc_windex    (desc_windex),
    .desc_rindex    (desc_rindex),
    .desc_quantum   (desc_quantum),
    .desc_priority  (desc_priority),
    .desc_req_valid (desc_req_valid),
    .desc_req_hi    (desc_req_hi),
    .desc_req_write (desc_req_write),
    .desc_req_slot  (desc_req_slot),
    .desc_req_wdata (desc_req_wdata),
    .desc_rdata     (desc_rdata),
    .stage_rd_grant (!port_ren),
    .stage_ren      (mover_ren),
    .stage_raddr    (mover_raddr),
    .stage_rdata    (stage_rdata),
    .stage_wr_grant (!port_wen),
    .stage_wen      (mover_wen),
    .stage_waddr    (mover_waddr),
    .stage_wdata    (mover_wdata),
    .stage_wmask    (mover_wmask)
  );

  hqs_axi_master u_axi_master (
    .clk          (clk),
    .scan_en      (scan_en),
    .axi_rst      (axi_rst),
    .core_rst     (core_rst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .aw_push      (aw_push),
    .aw_id        (aw_id),
    .aw_addr      (aw_addr),
    .aw_room      (aw_room),
    .ar_push      (ar_push),
    .ar_id        (ar_id),
    .ar_addr      (ar_addr),
    .ar_room      (ar_room),
    .wr_busy      (wr_busy),
    .rd_busy      (rd_busy),
    .wr_stale_any (wr_stale_any),
    .wr_done      (wr_done),
    .wr_error     (wr_error),
    .rd_done      (rd_done),
    .rd_error     (rd_error),
    .port_ren     (port_ren),
    .port_raddr   (port_raddr),
    .stage_rdata  (stage_rdata),
    .port_wen     (port_wen),
    .port_waddr   (port_waddr),
    .port_wdata   (port_wdata)
  );

  // staging pair, low and high halves of each beat
  hqs_sram_2p_128x64 u_stage_0 (
    .clk   (clk),
    .ren   (port_ren || mover_ren),
    .raddr (port_ren ? port_raddr : mover_raddr),
    .rdata (stage_rdata[63:0]),
    .wen   (port_wen || mover_wen[0]),
    .waddr (port_wen ? port_waddr : mover_waddr[0]),
    .wdata (port_wen ? port_wdata[63:0] : mover_wdata[0]),
    .wmask (port_wen ? {64{1'b1}} : mover_wmask[0])
  );

  hqs_sram_2p_128x64 u_stage_1 (
    .clk   (clk),
    .ren   (port_ren || mover_ren),
    .raddr (port_ren ? port_raddr : mover_raddr),
    .rdata (stage_rdata[127:64]),
    .wen   (port_wen || mover_wen[1]),
    .waddr (port_wen ? port_waddr : mover_waddr[1]),
    .wdata (port_wen ? port_wdata[127:64] : mover_wdata[1]),
    .wmask (port_wen ? {64{1'b1}} : mover_wmask[1])
  );

endmodule
