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

  import hqs_pkg::*;

  logic                                   port_rst_early;
  logic                                   core_rst_delayed;
  logic                                   core_rst;
  logic                                   port_rst;
  logic                                   intake_core_rst;
  logic [NUM_BANKS-1:0]                   bank_core_rst;
  logic [NUM_SLOTS-1:0]                   slot_core_rst;
  logic                                   pick_core_rst;
  logic                                   engine_core_rst;
  logic                                   axi_rst;
  logic                                   ref_rst;
  logic [EPOCH_W-1:0]                     epoch;
  logic                                   tick;
  logic [TIME_W-1:0]                      deadline_time;

  // intake and banks
  logic [1:0]                             upd_valid;
  logic [1:0][SLOT_W-1:0]                 upd_slot;
  logic [1:0][QUEUE_W-1:0]                upd_queue;
  logic [1:0][INDEX_W-1:0]                upd_windex;
  logic [1:0][DEADLINE_W-1:0]             upd_deadline;
  logic [1:0]                             upd_arm;
  logic                                   clear_active;
  logic [TABLE_ADDR_W-1:0]                clear_addr;
  logic [NUM_BANKS-1:0]                   bank_db_valid;
  logic [TABLE_ADDR_W-1:0]                bank_db_addr;
  logic [INDEX_W-1:0]                     bank_db_windex;
  logic [DEADLINE_W-1:0]                  bank_db_deadline;
  logic [NUM_BANKS-1:0][FIFO_COUNT_W-1:0] bank_fifo_count;
  logic [NUM_BANKS-1:0][1:0]              bank_res_count;
  logic [NUM_BANKS-1:0]                   bank_rd_valid;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0] bank_rd_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]      bank_rd_windex;
  logic [NUM_BANKS-1:0][DEADLINE_W-1:0]   bank_rd_deadline;
  logic [NUM_BANKS-1:0]                   bank_tbl_rd_valid;
  logic [NUM_BANKS-1:0][63:0]             bank_table_word;
  logic [NUM_BANKS-1:0]                   bank_tbl_valid;
  logic [NUM_BANKS-1:0]                   bank_drain_match;
  logic [NUM_BANKS-1:0]                   bank_work_valid;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0] bank_work_addr;

  // engine to table
  logic                                   tbl_req_valid;
  logic                                   tbl_req_ready;
  logic [QUEUE_W-1:0]                     tbl_req_queue;
  logic [1:0]                             tbl_req_windex_op;
  logic [INDEX_W-1:0]                     tbl_req_windex;
  logic                                   tbl_req_map_op;
  logic                                   tbl_req_mapped;
  logic [SLOT_W-1:0]                      tbl_req_slot;
  logic                                   tbl_req_attr_op;
  logic [PRIO_W-1:0]                      tbl_req_priority;
  logic [PROC_W-1:0]                      tbl_req_process;
  logic [1:0]                             tbl_req_vec_op;
  logic [1:0]                             tbl_req_due_op;
  logic [DEADLINE_W-1:0]                  tbl_req_due_count;
  logic                                   tbl_rsp_valid;
  logic [63:0]                            tbl_rsp_word;
  logic [SLOT_W-1:0]                      drain_slot;
  logic                                   drain_busy;
  logic                                   work_valid;
  logic [QUEUE_W-1:0]                     work_queue;
  logic                                   work_take;

  // engine to slots and pick
  logic [NUM_SLOTS-1:0]                   stop;
  logic [NUM_SLOTS-1:0]                   quiet;
  logic                                   load_valid;
  logic [SLOT_W-1:0]                      load_slot;
  logic [QUEUE_W-1:0]                     load_queue;
  logic [INDEX_W-1:0]                     load_windex;
  logic [INDEX_W-1:0]                     load_rindex;
  logic [PRIO_W-1:0]                      load_priority;
  logic [QUANTUM_W-1:0]                   load_quantum;
  logic                                   free_valid;
  logic [SLOT_W-1:0]                      free_slot;
  logic [QUANTUM_W-1:0]                   quantum_reload;
  logic [SLOT_W-1:0]                      sel_slot;
  logic [QUEUE_W-1:0]                     sel_queue;
  logic [INDEX_W-1:0]                     sel_windex;
  logic [INDEX_W-1:0]                     sel_rindex;
  logic [QUANTUM_W-1:0]                   sel_quantum;
  logic [DEADLINE_W-1:0]                  sel_countdown;
  logic                                   sel_armed;
  logic [DEADLINE_W-1:0]                  threshold;
  logic                                   threshold_on;

  // slot state
  logic                                   quantum_on;
  logic                                   quantum_tick;
  logic [2:0]                             load_ahead;
  logic [NUM_SLOTS-1:0]                   slot_mapped;
  logic [NUM_SLOTS-1:0]                   slot_idle;
  logic [NUM_SLOTS-1:0]                   slot_expired;
  logic [NUM_SLOTS-1:0]                   slot_returned;
  logic [NUM_SLOTS-1:0][PRIO_W-1:0]       slot_priority;
  logic [NUM_SLOTS-1:0][QUEUE_W-1:0]      slot_queue_n;
  logic [NUM_SLOTS-1:0][INDEX_W-1:0]      slot_windex_n;
  logic [NUM_SLOTS-1:0][INDEX_W-1:0]      slot_rindex_n;
  logic [NUM_SLOTS-1:0][QUANTUM_W-1:0]    slot_quantum_n;
  logic [NUM_SLOTS-1:0][DEADLINE_W-1:0]   slot_countdown_n;
  logic [NUM_SLOTS-1:0]                   slot_armed;
  logic [NUM_SLOTS-1:0]                   slot_deadline;
  logic [NUM_SLOTS-1:0]                   pick_deadline;
  logic [NUM_SLOTS-1:0][2:0]              slot_report;
  logic [NUM_SLOTS-1:0]                   grant;
  logic [NUM_SLOTS-1:0][INDEX_W-1:0]      slot_dindex_n;
  logic                                   return_valid;
  logic [SLOT_W-1:0]                      return_slot;
  logic [INDEX_W-1:0]                     return_rindex;
  logic                                   return_same;

  // descriptor SRAMs
  logic                                   desc_req_valid;
  logic                                   desc_req_hi;
  logic                                   desc_req_write;
  logic [SLOT_W-1:0]                      desc_req_slot;
  logic [255:0]                           desc_req_wdata;
  logic [255:0]                           desc_rdata;
  logic                                   desc_lo_ce;
  logic                                   desc_lo_we;
  logic [SLOT_W-1:0]                      desc_lo_addr;
  logic [255:0]                           desc_lo_rdata;
  logic                                   desc_hi_ce;
  logic                                   desc_hi_we;
  logic [SLOT_W-1:0]                      desc_hi_addr;
  logic [255:0]                           desc_hi_rdata;

  // resets
  // Port ready and valid registers take port_rst, which asserts a cycle ahead of core_rst and releases
  // with it, so no port accepts a transfer while the logic behind it is in reset.
  hqs_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (port_rst_early)
  );

  always_ff @(posedge clk) begin
    core_rst_delayed <= port_rst_early;
  end

  assign core_rst = test_mode ? port_rst_early : core_rst_delayed;
  assign port_rst = port_rst_early || core_rst;

  // Each unit takes its own register copy of the core reset, equal in timing to core_rst, so that the
  // reset reaches about 14,000 flops through short local nets instead of one net across the strip.
  hqs_reset_stage u_intake_rst (
    .clk       (clk),
    .rst_early (port_rst_early),
    .test_mode (test_mode),
    .rst       (intake_core_rst)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_rst
    hqs_reset_stage u_rst (
      .clk       (clk),
      .rst_early (port_rst_early),
      .test_mode (test_mode),
      .rst       (bank_core_rst[bank])
    );
  end

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot_rst
    hqs_reset_stage u_rst (
      .clk       (clk),
      .rst_early (port_rst_early),
      .test_mode (test_mode),
      .rst       (slot_core_rst[slot])
    );
  end

  hqs_reset_stage u_pick_rst (
    .clk       (clk),
    .rst_early (port_rst_early),
    .test_mode (test_mode),
    .rst       (pick_core_rst)
  );

  hqs_reset_stage u_engine_rst (
    .clk       (clk),
    .rst_early (port_rst_early),
    .test_mode (test_mode),
    .rst       (engine_core_rst)
  );

  hqs_reset_sync u_axi_rst_sync (
    .clk       (clk),
    .rst_n     (axi_aresetn),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  hqs_reset_sync u_ref_rst_sync (
    .clk       (ref_clk),
    .rst_n     (ref_rst_n),
    .test_mode (test_mode),
    .rst       (ref_rst)
  );

  // reset epoch
  // No reset, so that returns to requests from before a core reset can be told apart and dropped.
  always_ff @(posedge clk) begin
    if (port_rst_early && !core_rst_delayed) begin
      epoch <= epoch + 1'b1;
    end
  end

  // reference timer
  hqs_ref_timer u_timer (
    .ref_clk  (ref_clk),
    .ref_rst  (ref_rst),
    .clk      (clk),
    .core_rst (core_rst),
    .tick     (tick)
  );

  // doorbell intake
  hqs_doorbell_intake u_intake (
    .clk               (clk),
    .core_rst          (intake_core_rst),
    .port_rst          (port_rst),
    .scan_en           (scan_en),
    .tick              (tick),
    .deadline_on       (threshold_on),
    .deadline_time     (deadline_time),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_data           (db_data),
    .upd_valid         (upd_valid),
    .upd_slot          (upd_slot),
    .upd_queue         (upd_queue),
    .upd_windex        (upd_windex),
    .upd_deadline      (upd_deadline),
    .upd_arm           (upd_arm),
    .tbl_req_valid     (tbl_req_valid),
    .tbl_req_ready     (tbl_req_ready),
    .tbl_req_queue     (tbl_req_queue),
    .tbl_req_map_op    (tbl_req_map_op),
    .tbl_req_mapped    (tbl_req_mapped),
    .tbl_req_slot      (tbl_req_slot),
    .tbl_rsp_valid     (tbl_rsp_valid),
    .tbl_rsp_word      (tbl_rsp_word),
    .drain_slot        (drain_slot),
    .drain_busy        (drain_busy),
    .work_valid        (work_valid),
    .work_queue        (work_queue),
    .work_take         (work_take),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .bank_db_valid     (bank_db_valid),
    .bank_db_addr      (bank_db_addr),
    .bank_db_windex    (bank_db_windex),
    .bank_db_deadline  (bank_db_deadline),
    .bank_fifo_count   (bank_fifo_count),
    .bank_res_count    (bank_res_count),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_windex    (bank_rd_windex),
    .bank_rd_deadline  (bank_rd_deadline),
    .bank_tbl_rd_valid (bank_tbl_rd_valid),
    .bank_table_word   (bank_table_word),
    .bank_tbl_valid    (bank_tbl_valid),
    .bank_drain_match  (bank_drain_match),
    .bank_work_valid   (bank_work_valid),
    .bank_work_addr    (bank_work_addr)
  );

  // doorbell table
  // The engine holds its request fields until the response, so they reach the banks without a copy.
  hqs_doorbell_bank u_bank_0 (
    .clk            (clk),
    .core_rst       (bank_core_rst[0]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[0]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[0]),
    .res_count      (bank_res_count[0]),
    .rd_valid       (bank_rd_valid[0]),
    .rd_addr        (bank_rd_addr[0]),
    .rd_windex      (bank_rd_windex[0]),
    .rd_deadline    (bank_rd_deadline[0]),
    .tbl_rd_valid   (bank_tbl_rd_valid[0]),
    .table_word     (bank_table_word[0]),
    .tbl_valid      (bank_tbl_valid[0]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[0]),
    .work_valid     (bank_work_valid[0]),
    .work_addr      (bank_work_addr[0])
  );

  hqs_doorbell_bank u_bank_1 (
    .clk            (clk),
    .core_rst       (bank_core_rst[1]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[1]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[1]),
    .res_count      (bank_res_count[1]),
    .rd_valid       (bank_rd_valid[1]),
    .rd_addr        (bank_rd_addr[1]),
    .rd_windex      (bank_rd_windex[1]),
    .rd_deadline    (bank_rd_deadline[1]),
    .tbl_rd_valid   (bank_tbl_rd_valid[1]),
    .table_word     (bank_table_word[1]),
    .tbl_valid      (bank_tbl_valid[1]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[1]),
    .work_valid     (bank_work_valid[1]),
    .work_addr      (bank_work_addr[1])
  );

  hqs_doorbell_bank u_bank_2 (
    .clk            (clk),
    .core_rst       (bank_core_rst[2]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[2]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[2]),
    .res_count      (bank_res_count[2]),
    .rd_valid       (bank_rd_valid[2]),
    .rd_addr        (bank_rd_addr[2]),
    .rd_windex      (bank_rd_windex[2]),
    .rd_deadline    (bank_rd_deadline[2]),
    .tbl_rd_valid   (bank_tbl_rd_valid[2]),
    .table_word     (bank_table_word[2]),
    .tbl_valid      (bank_tbl_valid[2]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[2]),
    .work_valid     (bank_work_valid[2]),
    .work_addr      (bank_work_addr[2])
  );

  hqs_doorbell_bank u_bank_3 (
    .clk            (clk),
    .core_rst       (bank_core_rst[3]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[3]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[3]),
    .res_count      (bank_res_count[3]),
    .rd_valid       (bank_rd_valid[3]),
    .rd_addr        (bank_rd_addr[3]),
    .rd_windex      (bank_rd_windex[3]),
    .rd_deadline    (bank_rd_deadline[3]),
    .tbl_rd_valid   (bank_tbl_rd_valid[3]),
    .table_word     (bank_table_word[3]),
    .tbl_valid      (bank_tbl_valid[3]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[3]),
    .work_valid     (bank_work_valid[3]),
    .work_addr      (bank_work_addr[3])
  );

  hqs_doorbell_bank u_bank_4 (
    .clk            (clk),
    .core_rst       (bank_core_rst[4]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[4]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[4]),
    .res_count      (bank_res_count[4]),
    .rd_valid       (bank_rd_valid[4]),
    .rd_addr        (bank_rd_addr[4]),
    .rd_windex      (bank_rd_windex[4]),
    .rd_deadline    (bank_rd_deadline[4]),
    .tbl_rd_valid   (bank_tbl_rd_valid[4]),
    .table_word     (bank_table_word[4]),
    .tbl_valid      (bank_tbl_valid[4]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[4]),
    .work_valid     (bank_work_valid[4]),
    .work_addr      (bank_work_addr[4])
  );

  hqs_doorbell_bank u_bank_5 (
    .clk            (clk),
    .core_rst       (bank_core_rst[5]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[5]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[5]),
    .res_count      (bank_res_count[5]),
    .rd_valid       (bank_rd_valid[5]),
    .rd_addr        (bank_rd_addr[5]),
    .rd_windex      (bank_rd_windex[5]),
    .rd_deadline    (bank_rd_deadline[5]),
    .tbl_rd_valid   (bank_tbl_rd_valid[5]),
    .table_word     (bank_table_word[5]),
    .tbl_valid      (bank_tbl_valid[5]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[5]),
    .work_valid     (bank_work_valid[5]),
    .work_addr      (bank_work_addr[5])
  );

  hqs_doorbell_bank u_bank_6 (
    .clk            (clk),
    .core_rst       (bank_core_rst[6]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[6]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[6]),
    .res_count      (bank_res_count[6]),
    .rd_valid       (bank_rd_valid[6]),
    .rd_addr        (bank_rd_addr[6]),
    .rd_windex      (bank_rd_windex[6]),
    .rd_deadline    (bank_rd_deadline[6]),
    .tbl_rd_valid   (bank_tbl_rd_valid[6]),
    .table_word     (bank_table_word[6]),
    .tbl_valid      (bank_tbl_valid[6]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[6]),
    .work_valid     (bank_work_valid[6]),
    .work_addr      (bank_work_addr[6])
  );

  hqs_doorbell_bank u_bank_7 (
    .clk            (clk),
    .core_rst       (bank_core_rst[7]),
    .scan_en        (scan_en),
    .db_valid       (bank_db_valid[7]),
    .db_addr        (bank_db_addr),
    .db_windex      (bank_db_windex),
    .db_deadline    (bank_db_deadline),
    .deadline_time  (deadline_time),
    .fifo_count     (bank_fifo_count[7]),
    .res_count      (bank_res_count[7]),
    .rd_valid       (bank_rd_valid[7]),
    .rd_addr        (bank_rd_addr[7]),
    .rd_windex      (bank_rd_windex[7]),
    .rd_deadline    (bank_rd_deadline[7]),
    .tbl_rd_valid   (bank_tbl_rd_valid[7]),
    .table_word     (bank_table_word[7]),
    .tbl_valid      (bank_tbl_valid[7]),
    .tbl_addr       (tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W]),
    .tbl_windex_op  (tbl_req_windex_op),
    .tbl_windex     (tbl_req_windex),
    .tbl_map_op     (tbl_req_map_op),
    .tbl_mapped     (tbl_req_mapped),
    .tbl_slot       (tbl_req_slot),
    .tbl_attr_op    (tbl_req_attr_op),
    .tbl_priority   (tbl_req_priority),
    .tbl_process    (tbl_req_process),
    .tbl_vec_op     (tbl_req_vec_op),
    .tbl_due_op     (tbl_req_due_op),
    .tbl_due_count  (tbl_req_due_count),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drain_slot     (drain_slot),
    .drain_match    (bank_drain_match[7]),
    .work_valid     (bank_work_valid[7]),
    .work_addr      (bank_work_addr[7])
  );

  // slot regions
  // Each region of REGION_SLOTS neighbouring slots gets its own registered copy of the update buses and of
  // the engine's load and free commands, with the slot numbers already matched. This is the doorbell path's
  // spare stage: the broadcasts cross the strip once to each region, and every slot starts from a register
  // beside it. The drain query also covers the bus copies held here. Each region also copies the deadline
  // threshold, on the same edge in every region, so that every slot compares with a new threshold at once.
  logic [NUM_SLOTS-1:0][1:0]                   slot_upd_here;
  logic [NUM_SLOTS-1:0]                        slot_load_hit;
  logic [NUM_SLOTS-1:0]                        slot_free_hit;
  logic [NUM_REGIONS-1:0][1:0][INDEX_W-1:0]    region_windex;
  logic [NUM_REGIONS-1:0][1:0][DEADLINE_W-1:0] region_deadline;
  logic [NUM_REGIONS-1:0][1:0]                 region_arm;
  logic [NUM_REGIONS-1:0][DEADLINE_W-1:0]      region_threshold;
  logic [NUM_REGIONS-1:0]                      region_deadline_on;
  logic [NUM_REGIONS-1:0][QUEUE_W-1:0]         region_load_queue;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_load_windex;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_load_rindex;
  logic [NUM_REGIONS-1:0][QUANTUM_W-1:0]       region_load_quantum;
  logic [NUM_REGIONS-1:0][2:0]                 region_load_ahead;
  logic [NUM_REGIONS-1:0][QUEUE_W-1:0]         region_sel_queue;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_sel_windex;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_sel_rindex;
  logic [NUM_REGIONS-1:0][QUANTUM_W-1:0]       region_sel_quantum;
  logic [NUM_REGIONS-1:0][DEADLINE_W-1:0]      region_sel_countdown;
  logic [NUM_REGIONS-1:0]                      region_sel_armed;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_grant_dindex;
  logic [NUM_REGIONS-1:0][QUEUE_W-1:0]         region_grant_queue;
  logic [NUM_REGIONS-1:0][INDEX_W-1:0]         region_rtn_dindex;
  logic [SLOT_W-1:0]                           rtn_slot;

  for (genvar region = 0; region < NUM_REGIONS; region++) begin : g_region
    localparam int FIRST = region * REGION_SLOTS;

    for (genvar bus = 0; bus < 2; bus++) begin : g_bus
      logic                  bus_clk;
      logic [INDEX_W-1:0]    windex;
      logic [DEADLINE_W-1:0] deadline;
      logic                  arm;

      hqs_clock_gate u_gate (
        .clk         (clk),
        .enable      (upd_valid[bus]),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
      );

      always_ff @(posedge bus_clk) begin
        windex   <= upd_windex[bus];
        deadline <= upd_deadline[bus];
        arm      <= upd_arm[bus];
      end

      assign region_windex[region][bus]   = windex;
      assign region_deadline[region][bus] = deadline;
      assign region_arm[region][bus]      = arm;
    end

    // The engine's threshold register is reset, so the copies follow it out of reset without one.
    always_ff @(posedge clk) begin
      region_threshold[region]   <= threshold;
      region_deadline_on[region] <= threshold_on;
    end

    logic load_clk;

    hqs_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_valid),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      region_load_queue[region]   <= load_queue;
      region_load_windex[region]  <= load_windex;
      region_load_rindex[region]  <= load_rindex;
      region_load_quantum[region] <= load_quantum;
      region_load_ahead[region]   <= load_ahead;
    end

    // The region's control bits take the reset copy of its first slot.
    for (genvar member = 0; member < REGION_SLOTS; member++) begin : g_member
      localparam int SLOT = FIRST + member;

      always_ff @(posedge clk) begin
        if (slot_core_rst[FIRST]) begin
          slot_upd_here[SLOT] <= '0;
          slot_load_hit[SLOT] <= 1'b0;
          slot_free_hit[SLOT] <= 1'b0;
        end else begin
          for (int bus = 0; bus < 2; bus++) begin
            slot_upd_here[SLOT][bus] <= upd_valid[bus] && upd_slot[bus] == SLOT_W'(SLOT);
          end
          slot_load_hit[SLOT] <= load_valid && load_slot == SLOT_W'(SLOT);
          slot_free_hit[SLOT] <= free_valid && free_slot == SLOT_W'(SLOT);
        end
      end
    end

    // The slots' fields go to the centre through one multiplexer a region.
    hqs_region_mux #(
      .FIRST (FIRST)
    ) u_mux (
      .clk              (clk),
      .sel_slot         (sel_slot),
      .grant            (grant[FIRST +: REGION_SLOTS]),
      .rtn_slot         (rtn_slot),
      .slot_queue_n     (slot_queue_n[FIRST +: REGION_SLOTS]),
      .slot_windex_n    (slot_windex_n[FIRST +: REGION_SLOTS]),
      .slot_dindex_n    (slot_dindex_n[FIRST +: REGION_SLOTS]),
      .slot_rindex_n    (slot_rindex_n[FIRST +: REGION_SLOTS]),
      .slot_quantum_n   (slot_quantum_n[FIRST +: REGION_SLOTS]),
      .slot_countdown_n (slot_countdown_n[FIRST +: REGION_SLOTS]),
      .slot_armed       (slot_armed[FIRST +: REGION_SLOTS]),
      .sel_queue        (region_sel_queue[region]),
      .sel_windex       (region_sel_windex[region]),
      .sel_rindex       (region_sel_rindex[region]),
      .sel_quantum      (region_sel_quantum[region]),
      .sel_countdown    (region_sel_countdown[region]),
      .sel_armed        (region_sel_armed[region]),
      .grant_dindex     (region_grant_dindex[region]),
      .grant_queue      (region_grant_queue[region]),
      .rtn_dindex       (region_rtn_dindex[region])
    );
  end

  // slots
  // The quantum switch is the same for every slot, so it is worked out once here.
  assign quantum_on = quantum_reload != '0;
  assign quantum_tick = tick && quantum_on;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    hqs_slot #(
      .SLOT (slot)
    ) u_slot (
      .clk            (clk),
      .core_rst       (slot_core_rst[slot]),
      .scan_en        (scan_en),
      .quantum_on     (quantum_on),
      .quantum_tick   (quantum_tick),
      .tick           (tick),
      .deadline_on    (region_deadline_on[slot / REGION_SLOTS]),
      .threshold      (region_threshold[slot / REGION_SLOTS]),
      .upd_here       (slot_upd_here[slot]),
      .upd_windex     (region_windex[slot / REGION_SLOTS]),
      .upd_deadline   (region_deadline[slot / REGION_SLOTS]),
      .upd_arm        (region_arm[slot / REGION_SLOTS]),
      .grant          (grant[slot]),
      .report         (slot_report[slot]),
      .return_valid   (return_valid),
      .return_slot    (return_slot),
      .return_rindex  (return_rindex),
      .return_same    (return_same),
      .load_hit       (slot_load_hit[slot]),
      .load_queue     (region_load_queue[slot / REGION_SLOTS]),
      .load_windex    (region_load_windex[slot / REGION_SLOTS]),
      .load_rindex    (region_load_rindex[slot / REGION_SLOTS]),
      .load_quantum   (region_load_quantum[slot / REGION_SLOTS]),
      .load_ahead     (region_load_ahead[slot / REGION_SLOTS]),
      .free_hit       (slot_free_hit[slot]),
      .mapped         (slot_mapped[slot]),
      .idle           (slot_idle[slot]),
      .expired        (slot_expired[slot]),
      .returned       (slot_returned[slot]),
      .armed          (slot_armed[slot]),
      .deadline       (slot_deadline[slot]),
      .queue_n        (slot_queue_n[slot]),
      .windex_n       (slot_windex_n[slot]),
      .dindex_n       (slot_dindex_n[slot]),
      .rindex_n       (slot_rindex_n[slot]),
      .quantum_n      (slot_quantum_n[slot]),
      .countdown_n    (slot_countdown_n[slot])
    );
  end

  hqs_slot_select u_slot_select (
    .clk              (clk),
    .region_queue     (region_sel_queue),
    .region_windex    (region_sel_windex),
    .region_rindex    (region_sel_rindex),
    .region_quantum   (region_sel_quantum),
    .region_countdown (region_sel_countdown),
    .region_armed     (region_sel_armed),
    .sel_queue        (sel_queue),
    .sel_windex       (sel_windex),
    .sel_rindex       (sel_rindex),
    .sel_quantum      (sel_quantum),
    .sel_countdown    (sel_countdown),
    .sel_armed        (sel_armed)
  );

  // dispatch pick
  hqs_dispatch_pick u_pick (
    .clk              (clk),
    .core_rst         (pick_core_rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .epoch            (epoch),
    .slot_report      (slot_report),
    .slot_deadline    (slot_deadline),
    .deadline         (pick_deadline),
    .grant            (grant),
    .region_grant_dindex (region_grant_dindex),
    .region_grant_queue  (region_grant_queue),
    .rtn_slot         (rtn_slot),
    .region_rtn_dindex   (region_rtn_dindex),
    .return_valid     (return_valid),
    .return_slot      (return_slot),
    .return_rindex    (return_rindex),
    .return_same      (return_same),
    .stop             (stop),
    .quiet            (quiet),
    .slot_priority    (slot_priority),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_priority    (load_priority),
    .desc_req_valid   (desc_req_valid),
    .desc_req_hi      (desc_req_hi),
    .desc_req_write   (desc_req_write),
    .desc_req_slot    (desc_req_slot),
    .desc_rdata       (desc_rdata),
    .desc_lo_ce       (desc_lo_ce),
    .desc_lo_we       (desc_lo_we),
    .desc_lo_addr     (desc_lo_addr),
    .desc_lo_rdata    (desc_lo_rdata),
    .desc_hi_ce       (desc_hi_ce),
    .desc_hi_we       (desc_hi_we),
    .desc_hi_addr     (desc_hi_addr),
    .desc_hi_rdata    (desc_hi_rdata),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_data        (disp_data),
    .rtn_valid        (rtn_valid),
    .rtn_data         (rtn_data)
  );

  // descriptor SRAMs
  hqs_sram_64x256 u_desc_lo (
    .clk   (clk),
    .ce    (desc_lo_ce),
    .we    (desc_lo_we),
    .addr  (desc_lo_addr),
    .wdata (desc_req_wdata),
    .rdata (desc_lo_rdata)
  );

  hqs_sram_64x256 u_desc_hi (
    .clk   (clk),
    .ce    (desc_hi_ce),
    .we    (desc_hi_we),
    .addr  (desc_hi_addr),
    .wdata (desc_req_wdata),
    .rdata (desc_hi_rdata)
  );

  // map engine
  hqs_map_engine u_engine (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_rst           (engine_core_rst),
    .port_rst           (port_rst),
    .axi_rst            (axi_rst),
    .clear_active       (clear_active),
    .deadline_time      (deadline_time),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_req_data       (cfg_req_data),
    .cfg_req_last       (cfg_req_last),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_last       (cfg_rsp_last),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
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
    .slot_mapped        (slot_mapped),
    .slot_idle          (slot_idle),
    .slot_expired       (slot_expired),
    .slot_returned      (slot_returned),
    .slot_priority      (slot_priority),
    .slot_deadline      (pick_deadline),
    .quantum_reload     (quantum_reload),
    .threshold          (threshold),
    .threshold_on       (threshold_on),
    .desc_req_valid     (desc_req_valid),
    .desc_req_hi        (desc_req_hi),
    .desc_req_write     (desc_req_write),
    .desc_req_slot      (desc_req_slot),
    .desc_req_wdata     (desc_req_wdata),
    .desc_rdata         (desc_rdata)
  );

  // a bus result always carries the queue of the mapped slot it names
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      for (int bus = 0; bus < 2; bus++) begin
        if (upd_valid[bus] && int'(upd_slot[bus]) < NUM_SLOTS && slot_mapped[upd_slot[bus]]) begin
          assert (upd_queue[bus] == ~slot_queue_n[upd_slot[bus]]);
        end
      end
    end
  end

  // scan chains
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
