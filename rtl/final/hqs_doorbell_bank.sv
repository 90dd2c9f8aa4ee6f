// One bank of the doorbell table, with one SRAM word per queue, a merging FIFO in front and the vector of
// unmapped queues with work. Each doorbell costs one read, and a word that is not mapped is written back
// with the later write index on the next cycle, while a mapped one leaves through the intake to the buses.
// Engine requests go ahead of the FIFO as a read and a write on consecutive cycles, with no doorbell between.
// Doorbell deadlines ride along with the write index, and a deadline doorbell to an unmapped queue leaves a
// due time in the word, which the engine's save, map and register requests also set or clear.
module hqs_doorbell_bank
  import hqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst,
  input  logic                    scan_en,

  // doorbells from the intake port register
  input  logic                    db_valid,
  input  logic [TABLE_ADDR_W-1:0] db_addr,
  input  logic [INDEX_W-1:0]      db_windex,
  input  logic [DEADLINE_W-1:0]   db_deadline,
  input  logic [TIME_W-1:0]       deadline_time,
  output logic [FIFO_COUNT_W-1:0] fifo_count,
  input  logic [1:0]              res_count,

  // SRAM read stage
  output logic                    rd_valid,
  output logic [TABLE_ADDR_W-1:0] rd_addr,
  output logic [INDEX_W-1:0]      rd_windex,
  output logic [DEADLINE_W-1:0]   rd_deadline,
  output logic                    tbl_rd_valid,
  output logic [63:0]             table_word,

  // engine request, fields held by the engine until the response
  input  logic                    tbl_valid,
  input  logic [TABLE_ADDR_W-1:0] tbl_addr,
  input  logic [1:0]              tbl_windex_op,
  input  logic [INDEX_W-1:0]      tbl_windex,
  input  logic                    tbl_map_op,
  input  logic                    tbl_mapped,
  input  logic [SLOT_W-1:0]       tbl_slot,
  input  logic                    tbl_attr_op,
  input  logic [PRIO_W-1:0]       tbl_priority,
  input  logic [PROC_W-1:0]       tbl_process,
  input  logic [1:0]              tbl_vec_op,
  input  logic [1:0]              tbl_due_op,
  input  logic [DEADLINE_W-1:0]   tbl_due_count,

  // table clear after reset
  input  logic                    clear_active,
  input  logic [TABLE_ADDR_W-1:0] clear_addr,

  // drain query and work candidate
  input  logic [SLOT_W-1:0]       drain_slot,
  output logic                    drain_match,
  output logic                    work_valid,
  output logic [TABLE_ADDR_W-1:0] work_addr
);

  localparam int TABLE_WORDS = 1 << TABLE_ADDR_W;
  localparam int PTR_W       = $clog2(FIFO_DEPTH);
  localparam int WORD_W      = 64;
  localparam int SLICE_W     = 16;
  localparam int SLICES      = TABLE_WORDS / SLICE_W;
  localparam int SCAN_W      = $clog2(SLICES);
  localparam int FIRST_W     = $clog2(SLICE_W);

  logic [FIFO_DEPTH-1:0][TABLE_ADDR_W-1:0] fifo_addr;
  logic [FIFO_DEPTH-1:0][INDEX_W-1:0]      fifo_windex;
  logic [FIFO_DEPTH-1:0][DEADLINE_W-1:0]   fifo_deadline;
  logic [PTR_W-1:0]                        fifo_head;
  logic [PTR_W-1:0]                        fifo_tail;
  logic [PTR_W-1:0]                        fifo_free;
  logic                                    fifo_empty;
  logic                                    push;
  logic                                    pop;
  logic                                    merge;

  logic                                    tbl_pending;
  logic                                    tbl_want;
  logic                                    tbl_issue;
  logic                                    tbl_write;
  logic                                    tbl_vec;
  logic                                    writeback;
  logic                                    port_busy;
  logic                                    result_room;
  logic                                    db_issue;
  logic [TABLE_ADDR_W-1:0]                 read_addr;
  logic [INDEX_W-1:0]                      read_windex;
  logic [INDEX_W-1:0]                      tail_windex;
  logic                                    merge_later;
  logic [DEADLINE_W-1:0]                   read_deadline;
  logic [DEADLINE_W-1:0]                   tail_deadline;
  logic                                    merge_earlier;
  logic [DEADLINE_W-1:0]                   merge_deadline;

  logic [INDEX_W-1:0]                      table_windex;
  logic                                    table_wvalid;
  logic [INDEX_W-1:0]                      offered_windex;
  logic [INDEX_W-1:0]                      later_windex;
  logic                                    take_later;
  logic                                    clear_windex;
  logic [WORD_W-1:0]                       new_word;

  logic [TIME_W-1:0]                       table_due;
  logic                                    table_dvalid;
  logic [DEADLINE_W-1:0]                   offered_count;
  logic [TIME_W-1:0]                       offered_due;
  logic                                    record_due;
  logic                                    clear_due;
  logic                                    keep_due;

  logic                                    sram_ce;
  logic                                    sram_we;
  logic [TABLE_ADDR_W-1:0]                 sram_addr;
  logic [WORD_W-1:0]                       sram_wdata;

  logic [TABLE_WORDS-1:0]                  work;
  logic                                    vec_write_next;
  logic [TABLE_ADDR_W-1:0]                 vec_addr_next;
  logic                                    vec_value_next;
  logic                                    vec_write;
  logic [TABLE_ADDR_W-1:0]                 vec_addr;
  logic                                    vec_value;
  logic [SLICE_W-1:0]                      vec_set;
  logic [SLICE_W-1:0]                      vec_clear;
  logic [SCAN_W-1:0]                       scan;
  logic [SLICE_W-1:0]                      slice;
  logic [FIRST_W-1:0]                      first;

  // table word fields
  assign table_windex = table_word[TW_WINDEX_LSB +: INDEX_W];
  assign table_wvalid = table_word[TW_WVALID_BIT];

  // SRAM port priority
  // A read starts only if its result would still find a free result register when neither this read nor
  // the one in flight wins a bus, since the word cannot be held in the SRAM.
  assign writeback        = rd_valid && !table_word[TW_MAPPED_BIT];
  assign port_busy        = clear_active || writeback || tbl_write;
  assign result_room      = (res_count == 2'd0) || (res_count == 2'd1 && !rd_valid);
  assign tbl_want         = tbl_valid || tbl_pending;
  assign tbl_issue        = tbl_want && !port_busy;
  assign fifo_empty       = fifo_count == '0;
  assign db_issue         = (db_valid || !fifo_empty) && !port_busy && !tbl_want && result_room;

  // FIFO bypass, merge and push
  assign fifo_tail = fifo_head + PTR_W'(fifo_count - 1'b1);
  assign fifo_free = fifo_head + PTR_W'(fifo_count);
  assign pop       = db_issue && !fifo_empty;
  assign merge     = db_valid && !fifo_empty && fifo_addr[fifo_tail] == db_addr && !(pop && fifo_count == FIFO_COUNT_W'(1));
  assign push      = db_valid && !(db_issue && fifo_empty) && !merge;

  assign read_addr     = fifo_empty ? db_addr : fifo_addr[fifo_head];
  assign read_windex   = fifo_empty ? db_windex : fifo_windex[fifo_head];
  assign read_deadline = fifo_empty ? db_deadline : fifo_deadline[fifo_head];

  // A merge keeps the later write index, since two producers can deliver their doorbells out of order.
  assign tail_windex = fifo_windex[fifo_tail];
  assign merge_later = merge && later(db_windex, tail_windex);

  // A merge keeps the smaller nonzero deadline, because zero means none.
  assign tail_deadline  = fifo_deadline[fifo_tail];
  assign merge_earlier  = tail_deadline == '0 || (db_deadline != '0 && db_deadline < tail_deadline);
  assign merge_deadline = merge_earlier ? db_deadline : tail_deadline;

  // FIFO entries, a clock gate each for the address, the merged deadline and the later write index
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                    fill;
    logic                    refresh;
    logic                    renew;
    logic                    fill_clk;
    logic                    refresh_clk;
    logic                    renew_clk;
    logic [TABLE_ADDR_W-1:0] addr_r;
    logic [INDEX_W-1:0]      windex_r;
    logic [DEADLINE_W-1:0]   deadline_r;

    assign fill    = push && fifo_free == PTR_W'(entry);
    assign refresh = fill || (merge && fifo_tail == PTR_W'(entry));
    assign renew   = fill || (merge_later && fifo_tail == PTR_W'(entry));

    hqs_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    hqs_clock_gate u_refresh_gate (
      .clk         (clk),
      .enable      (refresh),
      .test_enable (scan_en),
      .gated_clk   (refresh_clk)
    );

    hqs_clock_gate u_renew_gate (
      .clk         (clk),
      .enable      (renew),
      .test_enable (scan_en),
      .gated_clk   (renew_clk)
    );

    always_ff @(posedge fill_clk) begin
      addr_r <= db_addr;
    end

    always_ff @(posedge refresh_clk) begin
      deadline_r <= fill ? db_deadline : merge_deadline;
    end

    always_ff @(posedge renew_clk) begin
      windex_r <= db_windex;
    end

    assign fifo_addr[entry]     = addr_r;
    assign fifo_windex[entry]   = windex_r;
    assign fifo_deadline[entry] = deadline_r;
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
  // The doorbell fields are used only in the cycle after the read starts, so they load every cycle.
  // The engine's request fields come from across the strip, so what its write will touch is
  // registered with the read.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_valid     <= 1'b0;
      tbl_rd_valid <= 1'b0;
      tbl_write    <= 1'b0;
      tbl_vec      <= 1'b0;
      tbl_pending  <= 1'b0;
    end else begin
      rd_valid     <= db_issue;
      tbl_rd_valid <= tbl_issue;
      tbl_write    <= tbl_issue && (tbl_windex_op != WINDEX_KEEP || tbl_map_op || tbl_attr_op || tbl_vec_op != VEC_KEEP
                                    || tbl_due_op != DUE_KEEP);
      tbl_vec      <= tbl_issue && tbl_vec_op != VEC_KEEP;
      tbl_pending  <= tbl_want && !tbl_issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr     <= read_addr;
    rd_windex   <= read_windex;
    rd_deadline <= read_deadline;
  end

  // later write index, shared by the write-back and the engine
  // Only the sign of the difference decides, because equal indices give the same result either way.
  assign offered_windex = rd_valid ? rd_windex : tbl_windex;
  assign later_windex   = table_wvalid && $signed(table_windex - offered_windex) >= 0 ? table_windex : offered_windex;

  // SRAM write data
  // A write-back happens only with a doorbell in the read stage and an engine write only without one, so
  // the read stage alone tells which of the two applies. The clear after reset writes zero.
  assign take_later = rd_valid || tbl_windex_op == WINDEX_LATER;
  assign clear_windex = !rd_valid && tbl_windex_op == WINDEX_CLEAR;

  // due time, the earlier of the recorded one and the offered count from now
  // A recorded due time that has passed has no time left, so it is always the earlier. The offered due time
  // comes from registers only, and the SRAM word meets it in a 12-bit compare.
  assign table_due     = table_word[TW_DUE_LSB +: TIME_W];
  assign table_dvalid  = table_word[TW_DVALID_BIT];
  assign offered_count = rd_valid ? rd_deadline : tbl_due_count;
  assign offered_due   = deadline_time + TIME_W'(offered_count);
  assign record_due    = rd_valid ? rd_deadline != '0 : tbl_due_op == DUE_EARLIER;
  assign clear_due     = !rd_valid && tbl_due_op == DUE_CLEAR;
  assign keep_due      = table_dvalid && time_left(table_due, deadline_time) <= offered_count;

  always_comb begin
    new_word = table_word;
    if (take_later) begin
      new_word[TW_WVALID_BIT]            = 1'b1;
      new_word[TW_WINDEX_LSB +: INDEX_W] = later_windex;
    end
    if (clear_windex) begin
      new_word[TW_WVALID_BIT]            = 1'b0;
      new_word[TW_WINDEX_LSB +: INDEX_W] = '0;
    end
    if (!rd_valid && tbl_map_op) begin
      new_word[TW_MAPPED_BIT]            = tbl_mapped;
      new_word[TW_SLOT_LSB +: SLOT_W]    = tbl_slot;
    end
    if (!rd_valid && tbl_attr_op) begin
      new_word[TW_REG_BIT]               = 1'b1;
      new_word[TW_PRIO_LSB +: PRIO_W]    = tbl_priority;
      new_word[TW_PROC_LSB +: PROC_W]    = tbl_process;
    end
    if (record_due && !keep_due) begin
      new_word[TW_DVALID_BIT]            = 1'b1;
      new_word[TW_DUE_LSB +: TIME_W]     = offered_due;
    end
    if (clear_due) begin
      new_word[TW_DVALID_BIT]            = 1'b0;
      new_word[TW_DUE_LSB +: TIME_W]     = '0;
    end
  end

  assign sram_wdata = clear_active ? '0 : new_word;

  // SRAM port
  assign sram_ce = clear_active || writeback || tbl_write || tbl_issue || db_issue;
  assign sram_we = clear_active || writeback || tbl_write;

  always_comb begin
    if (clear_active) begin
      sram_addr = clear_addr;
    end else if (writeback) begin
      sram_addr = rd_addr;
    end else if (tbl_write || tbl_issue) begin
      sram_addr = tbl_addr;
    end else begin
      sram_addr = read_addr;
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
  // It has no reset of its own, because the table clear after reset walks it to zero along with the SRAM.
  assign vec_write_next = clear_active || (writeback && table_word[TW_REG_BIT]) || tbl_vec;
  assign vec_value_next = !clear_active && (writeback || tbl_vec_op == VEC_SET);

  always_comb begin
    if (clear_active) begin
      vec_addr_next = clear_addr;
    end else if (writeback) begin
      vec_addr_next = rd_addr;
    end else begin
      vec_addr_next = tbl_addr;
    end
  end

  // The update is registered before it reaches the slices: it depends on the SRAM word, which arrives
  // late in the cycle. Updates keep their order, and a candidate one cycle older changes nothing, since
  // the engine checks the table word before it maps.
  always_ff @(posedge clk) begin
    vec_write <= vec_write_next;
    vec_addr  <= vec_addr_next;
    vec_value <= vec_value_next;
  end

  // A clock gate for each slice of the vector leaves one bit to set or clear inside the slice. The slices
  // hold the inverted bits, because the kit's flops have only an inverted output and the update then
  // needs no inverter in each bit's feedback.
  for (genvar position = 0; position < SLICE_W; position++) begin : g_position
    assign vec_set[position]   = vec_addr[FIRST_W-1:0] == FIRST_W'(position) && vec_value;
    assign vec_clear[position] = vec_addr[FIRST_W-1:0] == FIRST_W'(position) && !vec_value;
  end

  for (genvar group = 0; group < SLICES; group++) begin : g_work
    logic [SLICE_W-1:0] idle_bits;
    logic               work_clk;

    hqs_clock_gate u_work_gate (
      .clk         (clk),
      .enable      (vec_write && vec_addr[TABLE_ADDR_W-1 -: SCAN_W] == SCAN_W'(group)),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
      idle_bits <= (idle_bits & ~vec_set) | vec_clear;
    end

    assign work[group * SLICE_W +: SLICE_W] = ~idle_bits;
  end

  // work candidate, one slice of the vector a cycle
  // The scan stays on a slice while it has work, so the lowest queue there is offered until its bit clears.
  always_comb begin
    slice = '0;
    for (int group = 0; group < SLICES; group++) begin
      slice |= {SLICE_W{scan == SCAN_W'(group)}} & work[group * SLICE_W +: SLICE_W];
    end
  end

  always_comb begin
    first = '0;
    for (int bit_index = SLICE_W - 1; bit_index >= 0; bit_index--) begin
      if (slice[bit_index]) begin
        first = FIRST_W'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scan       <= '0;
      work_valid <= 1'b0;
    end else begin
      scan       <= scan + SCAN_W'(slice == '0 && !clear_active);
      work_valid <= slice != '0 && !clear_active;
    end
  end

  always_ff @(posedge clk) begin
    work_addr <= {scan, first};
  end

  // drain query over the read stage
  // A read that finds the word mapped to the drained slot is the only one that can still reach it. FIFO
  // entries are left out: the engine's table write goes ahead of them, so they read the cleared mapped bit.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_match <= 1'b0;
    end else begin
      drain_match <= rd_valid && table_word[TW_MAPPED_BIT] && table_word[TW_SLOT_LSB +: SLOT_W] == drain_slot;
    end
  end

endmodule
