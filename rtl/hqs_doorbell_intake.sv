// Doorbell intake at the north centre. A doorbell is registered at the port with a sequence number,
// hashed to its bank and broadcast, and db_ready is held low while any bank's FIFO could overflow.
// Mapped results from the eight banks go onto the two update-bus registers oldest first, and a result
// that loses waits in its bank's pair of result registers. The intake also routes the engine's table
// requests, steps the table clear after reset, answers the drain query and rotates the work candidates.
module hqs_doorbell_intake
  import hqs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_rst,
  input  logic                                     port_rst,

  // doorbell port
  input  logic                                     db_valid,
  output logic                                     db_ready,
  input  logic [63:0]                              db_data,

  // update buses, bus 0 the older
  output logic [1:0]                               upd_valid,
  output logic [1:0][SLOT_W-1:0]                   upd_slot,
  output logic [1:0][QUEUE_W-1:0]                  upd_queue,
  output logic [1:0][INDEX_W-1:0]                  upd_windex,

  // table port from the engine
  input  logic                                     tbl_req_valid,
  output logic                                     tbl_req_ready,
  input  logic [QUEUE_W-1:0]                       tbl_req_queue,
  input  logic [1:0]                               tbl_req_windex_op,
  input  logic [INDEX_W-1:0]                       tbl_req_windex,
  input  logic                                     tbl_req_map_op,
  input  logic                                     tbl_req_mapped,
  input  logic [SLOT_W-1:0]                        tbl_req_slot,
  input  logic                                     tbl_req_attr_op,
  input  logic                                     tbl_req_registered,
  input  logic [PRIO_W-1:0]                        tbl_req_priority,
  input  logic [PROC_W-1:0]                        tbl_req_process,
  input  logic [1:0]                               tbl_req_vec_op,
  output logic                                     tbl_rsp_valid,
  output logic [63:0]                              tbl_rsp_word,

  // drain query and work candidates
  input  logic [QUEUE_W-1:0]                       drain_queue,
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
  output logic [DB_SEQ_W-1:0]                      bank_db_seq,
  input  logic [NUM_BANKS-1:0][FIFO_COUNT_W-1:0]   bank_fifo_count,
  output logic [NUM_BANKS-1:0][1:0]                bank_res_count,

  // bank read stages
  input  logic [NUM_BANKS-1:0]                     bank_rd_valid,
  input  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]   bank_rd_addr,
  input  logic [NUM_BANKS-1:0][INDEX_W-1:0]        bank_rd_windex,
  input  logic [NUM_BANKS-1:0][DB_SEQ_W-1:0]       bank_rd_seq,
  input  logic [NUM_BANKS-1:0]                     bank_tbl_rd_valid,
  input  logic [NUM_BANKS-1:0][63:0]               bank_table_word,

  // engine requests to the banks
  output logic [NUM_BANKS-1:0]                     bank_tbl_valid,
  output logic [TABLE_ADDR_W-1:0]                  bank_tbl_addr,
  output logic [1:0]                               bank_tbl_windex_op,
  output logic [INDEX_W-1:0]                       bank_tbl_windex,
  output logic                                     bank_tbl_map_op,
  output logic                                     bank_tbl_mapped,
  output logic [SLOT_W-1:0]                        bank_tbl_slot,
  output logic                                     bank_tbl_attr_op,
  output logic                                     bank_tbl_registered,
  output logic [PRIO_W-1:0]                        bank_tbl_priority,
  output logic [PROC_W-1:0]                        bank_tbl_process,
  output logic [1:0]                               bank_tbl_vec_op,

  // drain query and work candidates of the banks
  output logic [QUEUE_W-1:0]                       bank_drain_queue,
  input  logic [NUM_BANKS-1:0]                     bank_drain_match,
  input  logic [NUM_BANKS-1:0]                     bank_work_valid,
  input  logic [NUM_BANKS-1:0][QUEUE_W-1:0]        bank_work_queue
);

  logic [QUEUE_W-1:0]                              db_queue;
  logic                                            db_transfer;
  logic [BANK_W-1:0]                               db_bank;
  logic [NUM_BANKS-1:0][FIFO_COUNT_W:0]            bank_load;
  logic                                            bank_room;
  logic [DB_SEQ_W-1:0]                             seq_next;

  logic [NUM_BANKS-1:0]                            arrive;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]                arrive_slot;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          arrive_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]               arrive_windex;
  logic [NUM_BANKS-1:0][DB_SEQ_W-1:0]              arrive_seq;

  logic [63:0]                                     arrive_word;
  logic [SLOT_W-1:0]                               res_slot [NUM_BANKS][RESULT_DEPTH];
  logic [TABLE_ADDR_W-1:0]                         res_addr [NUM_BANKS][RESULT_DEPTH];
  logic [INDEX_W-1:0]                              res_windex [NUM_BANKS][RESULT_DEPTH];
  logic [DB_SEQ_W-1:0]                             res_seq [NUM_BANKS][RESULT_DEPTH];
  logic [NUM_BANKS-1:0]                            res_pop;
  logic [NUM_BANKS-1:0]                            res_push;
  logic [1:0]                                      res_kept [NUM_BANKS];

  logic [NUM_BANKS-1:0]                            cand_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]                cand_slot;
  logic [NUM_BANKS-1:0][TABLE_ADDR_W-1:0]          cand_addr;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]               cand_windex;
  logic [NUM_BANKS-1:0][DB_SEQ_W-1:0]              cand_age;
  logic [NUM_BANKS-1:0]                            older [NUM_BANKS];
  logic [NUM_BANKS-1:0]                            ahead [NUM_BANKS];
  logic [NUM_BANKS-1:0]                            ahead_any;
  logic [NUM_BANKS-1:0]                            ahead_two;
  logic [NUM_BANKS-1:0]                            grant_0;
  logic [NUM_BANKS-1:0]                            grant_1;
  logic [1:0][SLOT_W-1:0]                          bus_slot;
  logic [1:0][QUEUE_W-1:0]                         bus_queue;
  logic [1:0][INDEX_W-1:0]                         bus_windex;

  logic                                            tbl_accept;
  logic                                            tbl_answer;
  logic                                            tbl_busy;
  logic                                            tbl_busy_next;
  logic [63:0]                                     answer_word;

  logic [BANK_W-1:0]                               drain_bank;
  logic [TABLE_ADDR_W-1:0]                         drain_addr;
  logic                                            drain_local;
  logic                                            drain_hit;

  logic [BANK_W-1:0]                               work_bank;
  logic [BANK_W-1:0]                               work_next;

  // port register
  assign db_queue    = db_data[DB_QUEUE_LSB +: QUEUE_W];
  assign db_bank     = bank_of(db_queue);
  assign db_transfer = db_valid && db_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_db_valid <= '0;
      seq_next      <= '0;
    end else begin
      bank_db_valid <= db_transfer ? NUM_BANKS'(1) << db_bank : '0;
      seq_next      <= seq_next + DB_SEQ_W'(db_transfer);
    end
  end

  always_ff @(posedge clk) begin
    if (db_transfer) begin
      bank_db_addr   <= db_queue[QUEUE_W-1 -: TABLE_ADDR_W];
      bank_db_windex <= db_data[DB_WINDEX_LSB +: INDEX_W];
      bank_db_seq    <= seq_next;
    end
  end

  // ready: the FIFO, the port register, this transfer and the next must all fit
  always_comb begin
    bank_room = 1'b1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_load[bank] = (FIFO_COUNT_W + 1)'(bank_fifo_count[bank])
                      + (FIFO_COUNT_W + 1)'(bank_db_valid[bank])
                      + (FIFO_COUNT_W + 1)'(db_transfer && db_bank == BANK_W'(bank));
      if (bank_load[bank] > (FIFO_COUNT_W + 1)'(FIFO_DEPTH - 1)) begin
        bank_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= bank_room && !clear_active;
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
  // A map request that sets the mapped bit also sends the recorded write index to the buses, because the
  // slot was loaded from an earlier read of the word. Its stamp is the newest sequence number.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      arrive_word  = bank_table_word[bank];
      arrive[bank] = (bank_rd_valid[bank] && arrive_word[TW_MAPPED_BIT])
                  || (bank_tbl_rd_valid[bank] && bank_tbl_map_op && bank_tbl_mapped && arrive_word[TW_WVALID_BIT]);
      if (bank_rd_valid[bank]) begin
        arrive_slot[bank]   = arrive_word[TW_SLOT_LSB +: SLOT_W];
        arrive_addr[bank]   = bank_rd_addr[bank];
        arrive_windex[bank] = bank_rd_windex[bank];
        arrive_seq[bank]    = bank_rd_seq[bank];
      end else begin
        arrive_slot[bank]   = bank_tbl_slot;
        arrive_addr[bank]   = bank_tbl_addr;
        arrive_windex[bank] = arrive_word[TW_WINDEX_LSB +: INDEX_W];
        arrive_seq[bank]    = seq_next - 1'b1;
      end
    end
  end

  // candidates, one a bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_res_count[bank] != '0) begin
        cand_valid[bank]  = 1'b1;
        cand_slot[bank]   = res_slot[bank][0];
        cand_addr[bank]   = res_addr[bank][0];
        cand_windex[bank] = res_windex[bank][0];
        cand_age[bank]    = res_seq[bank][0] - seq_next;
      end else begin
        cand_valid[bank]  = arrive[bank];
        cand_slot[bank]   = arrive_slot[bank];
        cand_addr[bank]   = arrive_addr[bank];
        cand_windex[bank] = arrive_windex[bank];
        cand_age[bank]    = arrive_seq[bank] - seq_next;
      end
    end
  end

  // oldest first
  // Stamps are compared after subtracting the next stamp, so the order stays total across the wrap and a
  // stamp that outlived the window only loses its place instead of stalling the buses.
  always_comb begin
    for (int row = 0; row < NUM_BANKS; row++) begin
      older[row][row] = 1'b0;
      for (int col = row + 1; col < NUM_BANKS; col++) begin
        older[row][col] = cand_age[row] <= cand_age[col];
        older[col][row] = !older[row][col];
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ahead_any[bank] = 1'b0;
      ahead_two[bank] = 1'b0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        ahead[bank][other] = cand_valid[other] && older[other][bank];
      end
      for (int first = 0; first < NUM_BANKS; first++) begin
        ahead_any[bank] = ahead_any[bank] || ahead[bank][first];
        for (int second = first + 1; second < NUM_BANKS; second++) begin
          ahead_two[bank] = ahead_two[bank] || (ahead[bank][first] && ahead[bank][second]);
        end
      end
      grant_0[bank] = cand_valid[bank] && !ahead_any[bank];
      grant_1[bank] = cand_valid[bank] && ahead_any[bank] && !ahead_two[bank];
    end
  end

  // update-bus registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= {|grant_1, |grant_0};
    end
  end

  always_comb begin
    bus_slot   = '0;
    bus_queue  = '0;
    bus_windex = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bus_slot[0]   |= {SLOT_W{grant_0[bank]}} & cand_slot[bank];
      bus_queue[0]  |= {QUEUE_W{grant_0[bank]}} & queue_of(BANK_W'(bank), cand_addr[bank]);
      bus_windex[0] |= {INDEX_W{grant_0[bank]}} & cand_windex[bank];
      bus_slot[1]   |= {SLOT_W{grant_1[bank]}} & cand_slot[bank];
      bus_queue[1]  |= {QUEUE_W{grant_1[bank]}} & queue_of(BANK_W'(bank), cand_addr[bank]);
      bus_windex[1] |= {INDEX_W{grant_1[bank]}} & cand_windex[bank];
    end
  end

  always_ff @(posedge clk) begin
    upd_slot   <= bus_slot;
    upd_queue  <= bus_queue;
    upd_windex <= bus_windex;
  end

  // result registers
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      res_pop[bank]  = (grant_0[bank] || grant_1[bank]) && bank_res_count[bank] != '0;
      res_push[bank] = arrive[bank] && (bank_res_count[bank] != '0 || !(grant_0[bank] || grant_1[bank]));
      res_kept[bank] = bank_res_count[bank] - 2'(res_pop[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_res_count <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_res_count[bank] <= res_kept[bank] + 2'(res_push[bank]);
        assert (!(res_push[bank] && res_kept[bank] == 2'(RESULT_DEPTH)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (res_pop[bank]) begin
        res_slot[bank][0]   <= res_slot[bank][1];
        res_addr[bank][0]   <= res_addr[bank][1];
        res_windex[bank][0] <= res_windex[bank][1];
        res_seq[bank][0]    <= res_seq[bank][1];
      end
      if (res_push[bank]) begin
        res_slot[bank][res_kept[bank][0]]   <= arrive_slot[bank];
        res_addr[bank][res_kept[bank][0]]   <= arrive_addr[bank];
        res_windex[bank][res_kept[bank][0]] <= arrive_windex[bank];
        res_seq[bank][res_kept[bank][0]]    <= arrive_seq[bank];
      end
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

  always_ff @(posedge clk) begin
    if (tbl_accept) begin
      bank_tbl_addr       <= tbl_req_queue[QUEUE_W-1 -: TABLE_ADDR_W];
      bank_tbl_windex_op  <= tbl_req_windex_op;
      bank_tbl_windex     <= tbl_req_windex;
      bank_tbl_map_op     <= tbl_req_map_op;
      bank_tbl_mapped     <= tbl_req_mapped;
      bank_tbl_slot       <= tbl_req_slot;
      bank_tbl_attr_op    <= tbl_req_attr_op;
      bank_tbl_registered <= tbl_req_registered;
      bank_tbl_priority   <= tbl_req_priority;
      bank_tbl_process    <= tbl_req_process;
      bank_tbl_vec_op     <= tbl_req_vec_op;
    end
  end

  always_comb begin
    answer_word = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      answer_word |= {64{bank_tbl_rd_valid[bank]}} & bank_table_word[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_answer) begin
      tbl_rsp_word <= answer_word;
    end
  end

  // drain query over the result registers and buses
  // The port register is left out for the reason given in the bank: its doorbell reads the table after
  // the engine's write.
  assign drain_bank = bank_of(bank_drain_queue);
  assign drain_addr = bank_drain_queue[QUEUE_W-1 -: TABLE_ADDR_W];

  always_comb begin
    drain_hit = 1'b0;
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      if (bank_res_count[drain_bank] > 2'(entry) && res_addr[drain_bank][entry] == drain_addr) begin
        drain_hit = 1'b1;
      end
    end
    for (int bus = 0; bus < 2; bus++) begin
      if (upd_valid[bus] && upd_queue[bus] == bank_drain_queue) begin
        drain_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_drain_queue <= drain_queue;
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
  always_comb begin
    work_next = work_bank;
    if (work_take || !bank_work_valid[work_bank]) begin
      for (int step = NUM_BANKS - 1; step >= 1; step--) begin
        if (bank_work_valid[work_bank + BANK_W'(step)]) begin
          work_next = work_bank + BANK_W'(step);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      work_bank  <= '0;
      work_valid <= 1'b0;
    end else begin
      work_bank  <= work_next;
      work_valid <= bank_work_valid[work_next];
    end
  end

  always_ff @(posedge clk) begin
    work_queue <= bank_work_queue[work_next];
  end

endmodule
