// One bank of the doorbell table, with one SRAM word per queue, a merging FIFO in front and the vector of
// unmapped queues with work. Each doorbell costs one read, and a word that is not mapped is written back
// with the later write index on the next cycle, while a mapped one leaves through the intake to the buses.
// Engine requests go ahead of the FIFO as a read and a write on consecutive cycles, with no doorbell between.
module hqs_doorbell_bank
  import hqs_pkg::*;
#(
  parameter logic [BANK_W-1:0] BANK = '0
) (
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  // doorbells from the intake port register
  input  logic                    db_valid,
  input  logic [TABLE_ADDR_W-1:0] db_addr,
  input  logic [INDEX_W-1:0]      db_windex,
  input  logic [DB_SEQ_W-1:0]     db_seq,
  output logic [FIFO_COUNT_W-1:0] fifo_count,
  input  logic [1:0]              res_count,

  // SRAM read stage
  output logic                    rd_valid,
  output logic [TABLE_ADDR_W-1:0] rd_addr,
  output logic [INDEX_W-1:0]      rd_windex,
  output logic [DB_SEQ_W-1:0]     rd_seq,
  output logic                    tbl_rd_valid,
  output logic [63:0]             table_word,

  // engine request, fields held by the intake until the response
  input  logic                    tbl_valid,
  input  logic [TABLE_ADDR_W-1:0] tbl_addr,
  input  logic [1:0]              tbl_windex_op,
  input  logic [INDEX_W-1:0]      tbl_windex,
  input  logic                    tbl_map_op,
  input  logic                    tbl_mapped,
  input  logic [SLOT_W-1:0]       tbl_slot,
  input  logic                    tbl_attr_op,
  input  logic                    tbl_registered,
  input  logic [PRIO_W-1:0]       tbl_priority,
  input  logic [PROC_W-1:0]       tbl_process,
  input  logic [1:0]              tbl_vec_op,

  // table clear after reset
  input  logic                    clear_active,
  input  logic [TABLE_ADDR_W-1:0] clear_addr,

  // drain query and work candidate
  input  logic [QUEUE_W-1:0]      drain_queue,
  output logic                    drain_match,
  output logic                    work_valid,
  output logic [QUEUE_W-1:0]      work_queue
);

  localparam int TABLE_WORDS = 1 << TABLE_ADDR_W;
  localparam int PTR_W       = $clog2(FIFO_DEPTH);

  logic [FIFO_DEPTH-1:0][TABLE_ADDR_W-1:0] fifo_addr;
  logic [FIFO_DEPTH-1:0][INDEX_W-1:0]      fifo_windex;
  logic [FIFO_DEPTH-1:0][DB_SEQ_W-1:0]     fifo_seq;
  logic [PTR_W-1:0]                        fifo_head;
  logic [PTR_W-1:0]                        fifo_tail;
  logic [PTR_W-1:0]                        fifo_free;
  logic                                    fifo_empty;
  logic                                    fifo_clk;
  logic                                    push;
  logic                                    pop;
  logic                                    merge;

  logic                                    tbl_pending;
  logic                                    tbl_want;
  logic                                    tbl_issue;
  logic                                    tbl_write;
  logic                                    tbl_needs_result;
  logic                                    writeback;
  logic                                    port_busy;
  logic                                    result_room;
  logic                                    db_issue;
  logic [TABLE_ADDR_W-1:0]                 read_addr;
  logic [INDEX_W-1:0]                      read_windex;
  logic [DB_SEQ_W-1:0]                     read_seq;

  logic [INDEX_W-1:0]                      table_windex;
  logic                                    table_wvalid;
  logic [INDEX_W-1:0]                      offered_windex;
  logic [INDEX_W-1:0]                      later_windex;
  logic [63:0]                             writeback_word;
  logic [63:0]                             engine_word;

  logic                                    sram_ce;
  logic                                    sram_we;
  logic [TABLE_ADDR_W-1:0]                 sram_addr;
  logic [63:0]                             sram_wdata;

  logic [TABLE_WORDS-1:0]                  work;
  logic                                    work_clk;
  logic                                    vec_write;
  logic [TABLE_ADDR_W-1:0]                 vec_addr;
  logic                                    vec_value;
  logic [TABLE_WORDS-1:0]                  find_valid;
  logic [TABLE_WORDS-1:0][TABLE_ADDR_W-1:0] find_index;

  logic                                    drain_hit;

  // table word fields
  assign table_windex = table_word[TW_WINDEX_LSB +: INDEX_W];
  assign table_wvalid = table_word[TW_WVALID_BIT];

  // SRAM port priority
  // A read starts only if its result would still find a free result register when neither this read nor
  // the one in flight wins a bus, since the word cannot be held in the SRAM.
  assign writeback        = rd_valid && !table_word[TW_MAPPED_BIT];
  assign tbl_write        = tbl_rd_valid && (tbl_windex_op != WINDEX_KEEP || tbl_map_op || tbl_attr_op || tbl_vec_op != VEC_KEEP);
  assign port_busy        = clear_active || writeback || tbl_write;
  assign result_room      = (res_count == 2'd0) || (res_count == 2'd1 && !rd_valid && !tbl_rd_valid);
  assign tbl_want         = tbl_valid || tbl_pending;
  assign tbl_needs_result = tbl_map_op && tbl_mapped;
  assign tbl_issue        = tbl_want && !port_busy && (result_room || !tbl_needs_result);
  assign fifo_empty       = fifo_count == '0;
  assign db_issue         = (db_valid || !fifo_empty) && !port_busy && !tbl_want && result_room;

  // FIFO bypass, merge and push
  assign fifo_tail = fifo_head + PTR_W'(fifo_count - 1'b1);
  assign fifo_free = fifo_head + PTR_W'(fifo_count);
  assign pop       = db_issue && !fifo_empty;
  assign merge     = db_valid && !fifo_empty && fifo_addr[fifo_tail] == db_addr && !(pop && fifo_count == FIFO_COUNT_W'(1));
  assign push      = db_valid && !(db_issue && fifo_empty) && !merge;

  assign read_addr   = fifo_empty ? db_addr : fifo_addr[fifo_head];
  assign read_windex = fifo_empty ? db_windex : fifo_windex[fifo_head];
  assign read_seq    = fifo_empty ? db_seq : fifo_seq[fifo_head];

  hqs_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push || merge),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_addr[fifo_free]   <= db_addr;
      fifo_windex[fifo_free] <= db_windex;
      fifo_seq[fifo_free]    <= db_seq;
    end
    if (merge) begin
      fifo_windex[fifo_tail] <= db_windex;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fifo_head  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head  <= fifo_head + PTR_W'(pop);
      fifo_count <= fifo_count + FIFO_COUNT_W'(push) - FIFO_COUNT_W'(pop);
      assert (!(push && !pop && fifo_count == FIFO_COUNT_W'(FIFO_DEPTH)));
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_valid     <= 1'b0;
      tbl_rd_valid <= 1'b0;
      tbl_pending  <= 1'b0;
    end else begin
      rd_valid     <= db_issue;
      tbl_rd_valid <= tbl_issue;
      tbl_pending  <= tbl_want && !tbl_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (db_issue) begin
      rd_addr   <= read_addr;
      rd_windex <= read_windex;
      rd_seq    <= read_seq;
    end
  end

  // later write index, shared by the write-back and the engine
  assign offered_windex = rd_valid ? rd_windex : tbl_windex;
  assign later_windex   = table_wvalid && later(table_windex, offered_windex) ? table_windex : offered_windex;

  always_comb begin
    writeback_word                           = table_word;
    writeback_word[TW_WVALID_BIT]            = 1'b1;
    writeback_word[TW_WINDEX_LSB +: INDEX_W] = later_windex;
  end

  // engine update of the word it has just read
  always_comb begin
    engine_word = table_word;
    if (tbl_windex_op == WINDEX_LATER) begin
      engine_word[TW_WVALID_BIT]            = 1'b1;
      engine_word[TW_WINDEX_LSB +: INDEX_W] = later_windex;
    end
    if (tbl_windex_op == WINDEX_CLEAR) begin
      engine_word[TW_WVALID_BIT]            = 1'b0;
      engine_word[TW_WINDEX_LSB +: INDEX_W] = '0;
    end
    if (tbl_map_op) begin
      engine_word[TW_MAPPED_BIT]            = tbl_mapped;
      engine_word[TW_SLOT_LSB +: SLOT_W]    = tbl_slot;
    end
    if (tbl_attr_op) begin
      engine_word[TW_REG_BIT]               = tbl_registered;
      engine_word[TW_PRIO_LSB +: PRIO_W]    = tbl_priority;
      engine_word[TW_PROC_LSB +: PROC_W]    = tbl_process;
    end
  end

  // SRAM
  always_comb begin
    sram_ce    = clear_active || writeback || tbl_write || tbl_issue || db_issue;
    sram_we    = clear_active || writeback || tbl_write;
    sram_wdata = engine_word;
    if (clear_active) begin
      sram_addr  = clear_addr;
      sram_wdata = '0;
    end else if (writeback) begin
      sram_addr  = rd_addr;
      sram_wdata = writeback_word;
    end else if (tbl_write || tbl_issue) begin
      sram_addr  = tbl_addr;
    end else begin
      sram_addr  = read_addr;
    end
  end

  hqs_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (table_word)
  );

  // work vector of unmapped registered queues
  assign vec_write = (writeback && table_word[TW_REG_BIT]) || (tbl_rd_valid && tbl_vec_op != VEC_KEEP);
  assign vec_addr  = writeback ? rd_addr : tbl_addr;
  assign vec_value = writeback || tbl_vec_op == VEC_SET;

  hqs_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (vec_write || core_rst),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (core_rst) begin
      work <= '0;
    end else if (vec_write) begin
      work[vec_addr] <= vec_value;
    end
  end

  // lowest set bit, a tree of pairs
  always_comb begin
    find_valid = work;
    find_index = '0;
    for (int level = 0; level < TABLE_ADDR_W; level++) begin
      for (int node = 0; node < (TABLE_WORDS >> (level + 1)); node++) begin
        if (find_valid[2 * node]) begin
          find_index[node] = find_index[2 * node];
        end else begin
          find_index[node] = find_index[2 * node + 1] | TABLE_ADDR_W'(1 << level);
        end
        find_valid[node] = find_valid[2 * node] || find_valid[2 * node + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= find_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    work_queue <= queue_of(BANK, find_index[0]);
  end

  // drain query over the read stage
  // FIFO entries are left out: the engine's table write goes ahead of them, so they read the cleared
  // mapped bit and are recorded in the table. Counting them would let a queue that is rung every cycle
  // hold a save forever.
  assign drain_hit = rd_valid && rd_addr == drain_queue[QUEUE_W-1 -: TABLE_ADDR_W];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_match <= 1'b0;
    end else begin
      drain_match <= drain_hit && bank_of(drain_queue) == BANK;
    end
  end

endmodule
