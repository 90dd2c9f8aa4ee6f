// Doorbell intake at the north centre. A doorbell is registered at the port, hashed to its bank and
// broadcast, and db_ready is held low while any bank's FIFO could overflow. Mapped results from the
// eight banks go onto the two update-bus registers oldest first, and a result that loses waits in its
// bank's pair of result registers. The intake also routes the engine's table requests, steps the table
// clear after reset, answers the drain query and rotates the work candidates. Deadlines travel with the write
// indices through the banks and onto the buses, and the intake keeps the microsecond time of the due times.
module hqs_doorbell_intake
  import hqs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_rst,
  input  logic                                     port_rst,
  input  logic                                     scan_en,
  input  logic                                     tick,
  input  logic                                     deadline_on,
  output logic [TIME_W-1:0]                        deadline_time,

  // doorbell port
  input  logic                                     db_valid,
  output logic                                     db_ready,
  input  logic [63:0]                              db_data,

  // update buses, bus 0 the older
  output logic [1:0]                               upd_valid,
  output logic [1:0][SLOT_W-1:0]                   upd_slot,
  output logic [1:0][QUEUE_W-1:0]                  upd_queue,
  output logic [1:0][INDEX_W-1:0]                  upd_windex,
  output logic [1:0][DEADLINE_W-1:0]               upd_deadline,
  output logic [1:0]                               upd_arm,

  // table port from the engine, fields held until the response
  input  logic                                     tbl_req_valid,
  output logic                                     tbl_req_ready,
  input  logic [QUEUE_W-1:0]                       tbl_req_queue,
  input  logic                                     tbl_req_map_op,
  input  logic                                     tbl_req_mapped,
  input  logic [SLOT_W-1:0]                        tbl_req_slot,
  output logic                                     tbl_rsp_valid,
  output logic [63:0]                              tbl_rsp_word,

  // drain query and work candidates
  input  logic [SLOT_W-1:0]                        drain_slot,
  output logic                                     drain_busy,
  output logic                                     work_valid,
  output logic [QUEUE_W-1:0]                       work_queue,
  input  logic                                     work_take,

  // table clear after reset
  output logic                                     clear_active,
  output logic [TABLE_ADDR_W-1:0]                  clear_addr,

  // doorbells to the banks
  output logic [NUM_BANKS-1:0]                     bank_db_valid,
  output logic [TABLE_ADDR_W-1:0]                  bank_db_addr,
  output logic [INDEX_W-1:0]                       bank_db_windex,
  output logic [DEADLINE_W-1:0]                    bank_db_deadline,
  input  logic [NUM_BANKS-1:0][FIFO_COUNT_W-1:0]   bank_fifo_count,
  output logic [NUM_BANKS-1:0][1:0]                bank_res_count,

  // bank read stages
  input  logic [NUM_BANKS-1:0]                     bank_rd_valid,
  input  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]   bank_rd_addr,
  input  logic [NUM_BANKS-1:0][INDEX_W-1:0]        bank_rd_windex,
  input  logic [NUM_BANKS-1:0][DEADLINE_W-1:0]     bank_rd_deadline,
  input  logic [NUM_BANKS-1:0]                     bank_tbl_rd_valid,
  input  logic [NUM_BANKS-1:0][63:0]               bank_table_word,

  // engine requests to the banks
  output logic [NUM_BANKS-1:0]                     bank_tbl_valid,

  // drain query and work candidates of the banks
  input  logic [NUM_BANKS-1:0]                     bank_drain_match,
  input  logic [NUM_BANKS-1:0]                     bank_work_valid,
  input  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]   bank_work_addr
);

  localparam int WORD_W = 64;
  localparam int AGE_W  = 4;

  logic [QUEUE_W-1:0]                              db_queue;
  logic                                            db_transfer;
  logic [BANK_W-1:0]                               db_bank;
  logic [NUM_BANKS-1:0][FIFO_COUNT_W:0]            bank_load;
  logic [NUM_BANKS-1:0]                            bank_full;
  logic [NUM_BANKS-1:0]                            bank_near;
  logic [NUM_BANKS-1:0]                            bank_hit;
  logic                                            bank_room;
  logic [AGE_W-1:0]                                now;

  logic [NUM_BANKS-1:0]                            arrive;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]                arrive_slot;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          arrive_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]               arrive_windex;
  logic [NUM_BANKS-1:0][DEADLINE_W-1:0]            arrive_deadline;
  logic [NUM_BANKS-1:0]                            arrive_arm;
  logic [63:0]                                     arrive_word;
  logic                                            inject;

  logic [NUM_BANKS-1:0][SLOT_W-1:0]                res_slot;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          res_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]               res_windex;
  logic [NUM_BANKS-1:0][DEADLINE_W-1:0]            res_deadline;
  logic [NUM_BANKS-1:0]                            res_arm;
  logic [NUM_BANKS-1:0][AGE_W-1:0]                 res_stamp;
  logic [NUM_BANKS-1:0][RESULT_DEPTH-1:0]          res_drain;
  logic [NUM_BANKS-1:0]                            res_head;
  logic [NUM_BANKS-1:0]                            res_pop;
  logic [NUM_BANKS-1:0]                            res_keep;

  logic [NUM_BANKS-1:0]                            held;
  logic [NUM_BANKS-1:0]                            fresh;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]                cand_slot;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          cand_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]               cand_windex;
  logic [NUM_BANKS-1:0][DEADLINE_W-1:0]            cand_deadline;
  logic [NUM_BANKS-1:0]                            cand_arm;
  logic [NUM_BANKS-1:0][AGE_W-1:0]                 held_age;
  logic [NUM_BANKS-1:0]                            older [NUM_BANKS];
  logic [NUM_BANKS-1:0]                            held_one;
  logic [NUM_BANKS-1:0]                            held_two;
  logic                                            held_any;
  logic                                            held_pair;
  logic [NUM_BANKS-1:0]                            fresh_one;
  logic [NUM_BANKS-1:0]                            fresh_two;
  logic [NUM_BANKS*(NUM_BANKS-1)/2-1:0]            fresh_pairs;
  logic [NUM_BANKS-1:0]                            grant_0;
  logic [NUM_BANKS-1:0]                            grant_1;
  logic [NUM_BANKS-1:0]                            bus_0;
  logic [NUM_BANKS-1:0]                            bus_1;
  logic [NUM_BANKS-1:0]                            granted;
  logic [1:0][SLOT_W-1:0]                          bus_slot;
  logic [1:0][QUEUE_W-1:0]                         bus_queue;
  logic [1:0][INDEX_W-1:0]                         bus_windex;
  logic [1:0][DEADLINE_W-1:0]                      bus_deadline;
  logic [1:0]                                      bus_arm;

  logic                                            tbl_accept;
  logic                                            tbl_answer;
  logic                                            tbl_busy;
  logic                                            tbl_busy_next;
  logic [WORD_W-1:0]                               answer_word;
  logic [WORD_W-1:0]                               answer_q;
  logic [WORD_W-1:0]                               answer_row;
  logic                                            answer_clk;

  logic [1:0]                                      region_valid;
  logic [1:0][SLOT_W-1:0]                          region_slot;
  logic                                            drain_hit;
  logic                                            drain_local;

  logic [BANK_W-1:0]                               work_bank;
  logic [BANK_W-1:0]                               work_next;
  logic [NUM_BANKS-1:0]                            work_pick;
  logic [QUEUE_W-1:0]                              work_offer;
  logic [NUM_BANKS-1:0]                            offer_valid;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          offer_addr;

  // port register
  // The data fields load every cycle, because the banks look at them only with a valid.
  assign db_queue    = db_data[DB_QUEUE_LSB +: QUEUE_W];
  assign db_bank     = bank_of(db_queue);
  assign db_transfer = db_valid && db_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_db_valid <= '0;
    end else begin
      bank_db_valid <= db_transfer ? NUM_BANKS'(1) << db_bank : '0;
    end
  end

  // The deadline field is dropped while the class is off, so that nothing downstream arms or records.
  always_ff @(posedge clk) begin
    bank_db_addr     <= db_queue[QUEUE_W-1 -: TABLE_ADDR_W];
    bank_db_windex   <= db_data[DB_WINDEX_LSB +: INDEX_W];
    bank_db_deadline <= deadline_on ? db_data[DB_DEADLINE_LSB +: DEADLINE_W] : '0;
  end

  // ready: the FIFO, the port register, this transfer and the next must all fit
  // The counts come from registers, so each bank's two limits are known before the doorbell's bank is.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_load[bank] = (FIFO_COUNT_W + 1)'(bank_fifo_count[bank]) + (FIFO_COUNT_W + 1)'(bank_db_valid[bank]);
      bank_full[bank] = bank_load[bank] > (FIFO_COUNT_W + 1)'(FIFO_DEPTH - 1);
      bank_near[bank] = bank_load[bank] > (FIFO_COUNT_W + 1)'(FIFO_DEPTH - 2);
      bank_hit[bank]  = db_transfer && db_bank == BANK_W'(bank);
    end
  end

  assign bank_room = bank_full == '0 && (bank_near & bank_hit) == '0;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= bank_room && !clear_active;
    end
  end

  // cycle count for the result ages
  always_ff @(posedge clk) begin
    if (core_rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // microsecond time of the due times
  always_ff @(posedge clk) begin
    if (core_rst) begin
      deadline_time <= '0;
    end else if (tick) begin
      deadline_time <= deadline_time + 1'b1;
    end
  end

  // table clear
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_active <= 1'b1;
      clear_addr   <= '0;
    end else if (clear_active) begin
      clear_active <= clear_addr != '1;
      clear_addr   <= clear_addr + 1'b1;
    end
  end

  // bank results
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      arrive_word           = bank_table_word[bank];
      arrive[bank]          = bank_rd_valid[bank] && arrive_word[TW_MAPPED_BIT];
      arrive_slot[bank]     = arrive_word[TW_SLOT_LSB +: SLOT_W];
      arrive_addr[bank]     = bank_rd_addr[bank];
      arrive_windex[bank]   = bank_rd_windex[bank];
      arrive_deadline[bank] = bank_rd_deadline[bank];
      arrive_arm[bank]      = bank_rd_deadline[bank] != '0;
    end
  end

  // recorded write index of a queue being mapped
  // A map request that sets the mapped bit also sends the recorded write index to the buses, because the
  // slot was loaded from an earlier read of the word. It takes bus 0 straight away and the bank results
  // move down a bus. Only doorbells older than the mapping can have recorded it, so it is the oldest.
  // Bus 0 is kept for it even when the word has no valid index, so that the arbitration does not wait
  // for the SRAM word; the bus then stays empty for that cycle. The result also carries the time left to
  // the word's due time, armed when one is recorded. Every access that records a due time also records
  // a write index, so an armed result is never dropped with an empty bus.
  assign inject = tbl_answer && tbl_req_map_op && tbl_req_mapped;

  // result registers, a pair for each bank
  // Every arriving result is written into the free register behind the head, and it is kept only if it
  // does not go straight onto a bus. So the register clock gates wait for no arbitration.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_result
    logic [RESULT_DEPTH-1:0][SLOT_W-1:0]       slot_q;
    logic [RESULT_DEPTH-1:0][TABLE_ADDR_W-1:0] addr_q;
    logic [RESULT_DEPTH-1:0][INDEX_W-1:0]      windex_q;
    logic [RESULT_DEPTH-1:0][DEADLINE_W-1:0]   deadline_q;
    logic [RESULT_DEPTH-1:0]                   arm_q;
    logic [RESULT_DEPTH-1:0][AGE_W-1:0]        stamp_q;
    logic                                      tail;

    assign tail = res_head[bank] ^ bank_res_count[bank][0];

    for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : g_entry
      logic                    fill_clk;
      logic [SLOT_W-1:0]       slot_r;
      logic [TABLE_ADDR_W-1:0] addr_r;
      logic [INDEX_W-1:0]      windex_r;
      logic [DEADLINE_W-1:0]   deadline_r;
      logic                    arm_r;
      logic [AGE_W-1:0]        stamp_r;

      hqs_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (arrive[bank] && tail == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always_ff @(posedge fill_clk) begin
        slot_r     <= arrive_slot[bank];
        addr_r     <= arrive_addr[bank];
        windex_r   <= arrive_windex[bank];
        deadline_r <= arrive_deadline[bank];
        arm_r      <= arrive_arm[bank];
        stamp_r    <= now;
      end

      assign slot_q[entry]     = slot_r;
      assign addr_q[entry]     = addr_r;
      assign windex_q[entry]   = windex_r;
      assign deadline_q[entry] = deadline_r;
      assign arm_q[entry]      = arm_r;
      assign stamp_q[entry]    = stamp_r;

      assign res_drain[bank][entry] = slot_r == drain_slot
                                   && (bank_res_count[bank] == 2'd2 || (bank_res_count[bank] == 2'd1 && res_head[bank] == 1'(entry)));
    end

    assign res_slot[bank]     = slot_q[res_head[bank]];
    assign res_addr[bank]     = addr_q[res_head[bank]];
    assign res_windex[bank]   = windex_q[res_head[bank]];
    assign res_deadline[bank] = deadline_q[res_head[bank]];
    assign res_arm[bank]      = arm_q[res_head[bank]];
    assign res_stamp[bank]    = stamp_q[res_head[bank]];
  end

  // candidates, one a bank
  // A bank's candidate is the head of its result registers if it has one, else the result arriving from
  // its SRAM, which is known to be mapped only late in the cycle.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      held[bank]     = bank_res_count[bank] != '0;
      fresh[bank]    = !held[bank] && arrive[bank];
      held_age[bank] = now - res_stamp[bank];
      if (held[bank]) begin
        cand_slot[bank]     = res_slot[bank];
        cand_addr[bank]     = res_addr[bank];
        cand_windex[bank]   = res_windex[bank];
        cand_deadline[bank] = res_deadline[bank];
        cand_arm[bank]      = res_arm[bank];
      end else begin
        cand_slot[bank]     = arrive_slot[bank];
        cand_addr[bank]     = arrive_addr[bank];
        cand_windex[bank]   = arrive_windex[bank];
        cand_deadline[bank] = arrive_deadline[bank];
        cand_arm[bank]      = arrive_arm[bank];
      end
    end
  end

  // oldest first
  // A result's age is the number of cycles since it reached the intake, and results of one age go in
  // bank order. The globally oldest result always leaves, so none waits more than 15 cycles, and the
  // 4-bit ages never wrap. A held result is at least a cycle old, so it goes ahead of every arriving
  // one. The order among held results comes from registers alone, and the late mapped bits of the
  // arriving results only count the arrivals of lower banks, as flat AND-OR terms.
  always_comb begin
    for (int row = 0; row < NUM_BANKS; row++) begin
      older[row][row] = 1'b0;
      for (int col = row + 1; col < NUM_BANKS; col++) begin
        older[row][col] = held_age[row] >= held_age[col];
        older[col][row] = !older[row][col];
      end
    end
    held_any  = 1'b0;
    held_pair = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      held_pair = held_pair || (held_any && held[bank]);
      held_any  = held_any || held[bank];
      held_one[bank] = 1'b0;
      held_two[bank] = 1'b0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (held[other] && older[other][bank]) begin
          held_two[bank] = held_one[bank];
          held_one[bank] = 1'b1;
        end
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fresh_pairs = '0;
      for (int high = 1; high < bank; high++) begin
        for (int low = 0; low < high; low++) begin
          fresh_pairs[high * (high - 1) / 2 + low] = fresh[high] && fresh[low];
        end
      end
      fresh_one[bank] = (fresh & ((NUM_BANKS'(1) << bank) - 1'b1)) != '0;
      fresh_two[bank] = fresh_pairs != '0;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (held[bank]) begin
        grant_0[bank] = !held_one[bank];
        grant_1[bank] = held_one[bank] && !held_two[bank];
      end else begin
        grant_0[bank] = fresh[bank] && !held_any && !fresh_one[bank];
        grant_1[bank] = fresh[bank] && (held_any ? !held_pair && !fresh_one[bank] : fresh_one[bank] && !fresh_two[bank]);
      end
    end
  end

  // update-bus registers
  assign bus_0   = inject ? '0 : grant_0;
  assign bus_1   = inject ? grant_0 : grant_1;
  assign granted = bus_0 | bus_1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= {|bus_1, (inject && answer_word[TW_WVALID_BIT]) || |bus_0};
    end
  end

  always_comb begin
    bus_slot     = '0;
    bus_queue    = '0;
    bus_windex   = '0;
    bus_deadline = '0;
    bus_arm      = '0;
    if (inject) begin
      bus_slot[0]     = tbl_req_slot;
      bus_queue[0]    = tbl_req_queue;
      bus_windex[0]   = answer_word[TW_WINDEX_LSB +: INDEX_W];
      bus_deadline[0] = time_left(answer_word[TW_DUE_LSB +: TIME_W], deadline_time);
      bus_arm[0]      = answer_word[TW_DVALID_BIT];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_slot[0]     |= {SLOT_W{bus_0[bank]}} & cand_slot[bank];
      bus_queue[0]    |= {QUEUE_W{bus_0[bank]}} & queue_of(BANK_W'(bank), cand_addr[bank]);
      bus_windex[0]   |= {INDEX_W{bus_0[bank]}} & cand_windex[bank];
      bus_deadline[0] |= {DEADLINE_W{bus_0[bank]}} & cand_deadline[bank];
      bus_arm[0]      |= bus_0[bank] && cand_arm[bank];
      bus_slot[1]     |= {SLOT_W{bus_1[bank]}} & cand_slot[bank];
      bus_queue[1]    |= {QUEUE_W{bus_1[bank]}} & queue_of(BANK_W'(bank), cand_addr[bank]);
      bus_windex[1]   |= {INDEX_W{bus_1[bank]}} & cand_windex[bank];
      bus_deadline[1] |= {DEADLINE_W{bus_1[bank]}} & cand_deadline[bank];
      bus_arm[1]      |= bus_1[bank] && cand_arm[bank];
    end
  end

  always_ff @(posedge clk) begin
    upd_slot     <= bus_slot;
    upd_queue    <= bus_queue;
    upd_windex   <= bus_windex;
    upd_deadline <= bus_deadline;
    upd_arm      <= bus_arm;
  end

  // result counts
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      res_pop[bank]  = granted[bank] && bank_res_count[bank] != '0;
      res_keep[bank] = arrive[bank] && (bank_res_count[bank] != '0 || !granted[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_res_count <= '0;
      res_head       <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_res_count[bank] <= bank_res_count[bank] - 2'(res_pop[bank]) + 2'(res_keep[bank]);
        assert (!(arrive[bank] && bank_res_count[bank] == 2'(RESULT_DEPTH)));
      end
      res_head <= res_head ^ res_pop;
    end
  end

  // engine table port, one request outstanding
  assign tbl_accept    = tbl_req_valid && tbl_req_ready;
  assign tbl_answer    = |bank_tbl_rd_valid;
  assign tbl_busy_next = tbl_accept || (tbl_busy && !tbl_answer);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tbl_busy       <= 1'b0;
      tbl_req_ready  <= 1'b0;
      tbl_rsp_valid  <= 1'b0;
      bank_tbl_valid <= '0;
    end else begin
      tbl_busy       <= tbl_busy_next;
      tbl_req_ready  <= !tbl_busy_next && !clear_active;
      tbl_rsp_valid  <= tbl_answer;
      bank_tbl_valid <= tbl_accept ? NUM_BANKS'(1) << bank_of(tbl_req_queue) : '0;
    end
  end

  // The response word holds until the next response, so the engine reads it there.
  always_comb begin
    answer_word = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      answer_row  = WORD_W'(bank_table_word[bank]);
      answer_word |= {WORD_W{bank_tbl_rd_valid[bank]}} & answer_row;
    end
  end

  hqs_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (tbl_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_q <= answer_word;
  end

  assign tbl_rsp_word = answer_q;

  // the regions' copies of the buses, a cycle behind them
  always_ff @(posedge clk) begin
    if (core_rst) begin
      region_valid <= '0;
    end else begin
      region_valid <= upd_valid;
    end
    region_slot <= upd_slot;
  end

  // drain query over the result registers, the buses and the regions' copies
  always_comb begin
    drain_hit = res_drain != '0;
    for (int bus = 0; bus < 2; bus++) begin
      if (upd_valid[bus] && upd_slot[bus] == drain_slot) begin
        drain_hit = 1'b1;
      end
      if (region_valid[bus] && region_slot[bus] == drain_slot) begin
        drain_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_local <= 1'b0;
      drain_busy  <= 1'b0;
    end else begin
      drain_local <= drain_hit;
      drain_busy  <= drain_local || |bank_drain_match;
    end
  end

  // work candidates, rotating over the banks
  // The banks' offers are registered here first: they come from the ends of the strip, and a candidate
  // one cycle older is as good, since the engine checks the table word before it maps.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= bank_work_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_addr <= bank_work_addr;
  end

  always_comb begin
    work_next = work_bank;
    if (work_take || !offer_valid[work_bank]) begin
      for (int step = NUM_BANKS - 1; step >= 1; step--) begin
        if (offer_valid[work_bank + BANK_W'(step)]) begin
          work_next = work_bank + BANK_W'(step);
        end
      end
    end
  end

  // The candidate leaves from the bank chosen on the last edge, so the rotation and the address
  // select sit in different cycles. The offer registers lie towards their banks, so the choice is also
  // kept one-hot, one select bit beside each offer.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      work_bank  <= '0;
      work_pick  <= NUM_BANKS'(1);
      work_valid <= 1'b0;
    end else begin
      work_bank  <= work_next;
      work_pick  <= NUM_BANKS'(1) << work_next;
      work_valid <= (work_pick & offer_valid) != '0;
    end
  end

  always_comb begin
    work_offer = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      work_offer |= {QUEUE_W{work_pick[bank]}} & queue_of(BANK_W'(bank), offer_addr[bank]);
    end
  end

  always_ff @(posedge clk) begin
    work_queue <= work_offer;
  end

endmodule
