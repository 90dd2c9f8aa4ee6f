// The sequencer carries out configuration operations and victim swaps with their AXI4
// requests. It runs one job at a time, either a configuration packet or a mapping of its
// own for a waiting queue. A swap quiets and saves the victim in the fixed order (stop,
// clear mapped, drain, returns, later write index, write-back, free) while the new
// queue's descriptor is already being fetched, then restores it into the slot and marks
// the queue mapped in the table.
module hqs_swap_sequencer
  import hqs_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         core_rst,
  input  logic                         axi_rst,

  // packets and responses
  input  logic                         pkt_valid,
  input  logic                         pkt_malformed,
  input  logic [3:0]                   pkt_opcode,
  input  logic [QUEUE_W-1:0]           pkt_queue,
  input  logic [PRIO_W-1:0]            pkt_priority,
  input  logic [PROC_W-1:0]            pkt_process,
  input  logic [QUANTUM_W-1:0]         pkt_argument,
  input  logic [ADDR_W-1:6]            pkt_base,
  output logic                         pkt_take,
  input  logic                         rsp_room,
  output logic                         rsp_push,
  output logic [3:0]                   rsp_status,
  output logic [SLOT_W-1:0]            rsp_slot,
  output logic                         rsp_status_beats,
  output logic [47:0]                  rsp_beat_1,
  output logic [47:0]                  rsp_beat_2,

  // table port
  output logic                         tbl_req_valid,
  input  logic                         tbl_req_ready,
  output logic [QUEUE_W-1:0]           tbl_req_queue,
  output logic [1:0]                   tbl_req_windex_op,
  output logic [INDEX_W-1:0]           tbl_req_windex,
  output logic                         tbl_req_map_op,
  output logic                         tbl_req_mapped,
  output logic [SLOT_W-1:0]            tbl_req_slot,
  output logic                         tbl_req_attr_op,
  output logic [PRIO_W-1:0]            tbl_req_priority,
  output logic [PROC_W-1:0]            tbl_req_process,
  output logic [1:0]                   tbl_req_vec_op,
  input  logic                         tbl_rsp_valid,
  input  logic [63:0]                  tbl_rsp_word,

  // drain query and work candidates
  output logic [SLOT_W-1:0]            drain_slot,
  input  logic                         drain_busy,
  input  logic                         work_valid,
  input  logic [QUEUE_W-1:0]           work_queue,
  output logic                         work_take,

  // slots and pick
  output logic [NUM_SLOTS-1:0]         stop,
  input  logic [NUM_SLOTS-1:0]         quiet,
  input  logic [NUM_SLOTS-1:0]         slot_returned,
  output logic                         load_valid,
  output logic [SLOT_W-1:0]            load_slot,
  output logic [QUEUE_W-1:0]           load_queue,
  output logic [INDEX_W-1:0]           load_windex,
  output logic [INDEX_W-1:0]           load_rindex,
  output logic [PRIO_W-1:0]            load_priority,
  output logic [QUANTUM_W-1:0]         load_quantum,
  output logic [2:0]                   load_ahead,
  output logic                         free_valid,
  output logic [SLOT_W-1:0]            free_slot,
  output logic [SLOT_W-1:0]            sel_slot,
  input  logic [QUEUE_W-1:0]           sel_queue,
  input  logic [INDEX_W-1:0]           sel_windex,
  input  logic [INDEX_W-1:0]           sel_rindex,
  input  logic [QUANTUM_W-1:0]         sel_quantum,
  output logic [QUANTUM_W-1:0]         quantum_reload,

  // victim
  input  logic                         victim_valid,
  input  logic [SLOT_W-1:0]            victim_slot,
  input  logic                         victim_mapped,

  // descriptor mover
  output logic                         save_start,
  output logic                         restore_start,
  output logic                         fields_go,
  input  logic                         mover_busy,
  input  logic                         restore_fields,
  input  logic [INDEX_W-1:0]           desc_windex,
  input  logic [INDEX_W-1:0]           desc_rindex,
  input  logic [QUANTUM_W-1:0]         desc_quantum,
  input  logic [PRIO_W-1:0]            desc_priority,

  // AXI4 port
  output logic                         aw_push,
  output logic [1:0]                   aw_id,
  output logic [ADDR_W-1:6]            aw_addr,
  input  logic                         aw_room,
  output logic                         ar_push,
  output logic [1:0]                   ar_id,
  output logic [ADDR_W-1:6]            ar_addr,
  input  logic                         ar_room,
  input  logic [3:0]                   wr_busy,
  input  logic [3:0]                   rd_busy,
  input  logic                         wr_stale_any,
  input  logic                         wr_done,
  input  logic                         wr_error,
  input  logic                         rd_done,
  input  logic                         rd_error
);

  // Cycles after a load, a free or a table write that clears a work bit
  // (register, stale candidate, map) before the victim, quiet and work inputs
  // are trusted again. They come from registers in the slots, pick and banks.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // Cycles from a change of the selected slot until its fields are valid, and
  // from the table write that clears the mapped bit until the drain query is.
  localparam logic [2:0] SELECT_CYCLES = 3'd3;

  typedef enum logic [4:0] {
    S_IDLE,
    S_CHECK,
    S_REGISTER,
    S_STALE,
    S_STATUS,
    S_VICTIM,
    S_START,
    S_SAVE_QUIET,
    S_SAVE_CLEAR,
    S_SAVE_DRAIN,
    S_SAVE_RETURN,
    S_SAVE_FIELDS,
    S_SAVE_LATER,
    S_SAVE_STAGED,
    S_SAVE_WRITE,
    S_RESTORE_FETCH,
    S_RESTORE_COPY,
    S_RESTORE_LOAD,
    S_RESTORE_MAP,
    S_RESPOND
  } seq_state_t;

  // one AXI4 transaction per direction, reissued after the port's reset
  typedef enum logic [1:0] {
    X_IDLE,
    X_PUSH,
    X_WAIT,
    X_DONE
  } xfer_state_t;

  seq_state_t          state;
  xfer_state_t         read_state;
  xfer_state_t         write_state;

  logic [ADDR_W-1:6]   desc_base;
  logic                job_packet;
  logic                job_save;
  logic                job_fetch;
  logic [SLOT_W-1:0]   job_slot;
  logic [QUEUE_W-1:0]  map_queue;
  logic [QUEUE_W-1:0]  save_queue;
  logic [3:0]          status;
  logic                axi_error;
  logic                rd_error_seen;
  logic                wr_error_seen;
  logic                stop_on;
  logic [2:0]          delay;

  // write index of the check, kept for the restore
  logic [INDEX_W-1:0]  word_windex;
  logic                word_wvalid;
  logic                word_clk;
  logic                check_done;

  logic                fields_clk;

  // the job slot's quiet and returned bits, registered
  logic                quiet_job;
  logic                returned_job;

  logic [ADDR_W-1:6]   base_next;
  logic [ADDR_W-1:6]   desc_addr;
  logic                base_load;
  logic                base_clk;

  logic                rsp_mapped;
  logic                rsp_registered;
  logic                read_id_free;
  logic                write_id_free;
  logic [1:0]          read_id_first;
  logic [1:0]          write_id_first;
  logic                mover_idle;
  logic                status_ready;
  logic                unmap_packet;

  // The table's response word holds until the next response, so the check and
  // read status take its fields from there.
  // Both trackers can finish on one edge, so their errors are gathered into one assignment.
  assign rd_error_seen = read_state == X_WAIT && rd_done && rd_error;
  assign wr_error_seen = write_state == X_WAIT && wr_done && wr_error;

  assign rsp_mapped     = tbl_rsp_word[TW_MAPPED_BIT];
  assign rsp_registered = tbl_rsp_word[TW_REG_BIT];
  assign mover_idle     = !mover_busy && !save_start && !restore_start;
  assign unmap_packet   = job_packet && pkt_opcode == OP_UNMAP;

  // lowest free ID in each direction
  always_comb begin
    read_id_first  = 2'd0;
    write_id_first = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!rd_busy[i]) begin
        read_id_first = i[1:0];
      end
      if (!wr_busy[i]) begin
        write_id_first = i[1:0];
      end
    end
  end

  assign read_id_free  = rd_busy != 4'hf;
  assign write_id_free = wr_busy != 4'hf;

  // AXI4 requests. A fetch waits until the write-backs left from before a core
  // reset are done, so that it cannot overtake one of them. The two directions
  // share one address adder, and a write-back waits a cycle for a fetch.
  assign ar_push   = (read_state == X_PUSH) && ar_room && !wr_stale_any;
  assign aw_push   = (write_state == X_PUSH) && aw_room && !ar_push;
  assign desc_addr = desc_base + {{(ADDR_W-6-QUEUE_W){1'b0}}, ar_push ? map_queue : save_queue};
  assign ar_addr   = desc_addr;
  assign aw_addr   = desc_addr;

  // slot control outputs follow the job
  // At most one slot is stopped, the job's own.
  assign load_slot     = job_slot;
  assign load_queue    = map_queue;
  assign free_slot     = job_slot;
  assign sel_slot      = job_slot;
  assign drain_slot    = job_slot;

  // The stop leaves as one registered bit a slot, so the pick's eligibility sees no slot number decode. It
  // reaches the pick a cycle after stop_on, well inside the SELECT_CYCLES wait before quiet is read.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stop <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        stop[s] <= stop_on && job_slot == SLOT_W'(s);
      end
    end
  end

  // table requests
  // A request's fields follow from the state that waits for its response, and
  // they hold until that response as the table port requires.
  assign tbl_req_queue     = (state == S_SAVE_CLEAR || state == S_SAVE_LATER) ? save_queue : map_queue;
  assign tbl_req_windex    = sel_windex;
  assign tbl_req_map_op    = state == S_SAVE_CLEAR || state == S_RESTORE_MAP;
  assign tbl_req_mapped    = state == S_RESTORE_MAP;
  assign tbl_req_slot      = job_slot;
  assign tbl_req_attr_op   = state == S_REGISTER;
  assign tbl_req_priority  = pkt_priority;
  assign tbl_req_process   = pkt_process;

  always_comb begin
    tbl_req_windex_op = WINDEX_KEEP;
    tbl_req_vec_op    = VEC_KEEP;
    case (state)
      S_REGISTER,
      S_RESTORE_MAP: begin
        tbl_req_windex_op = WINDEX_CLEAR;
        tbl_req_vec_op    = VEC_CLEAR;
      end
      S_STALE: begin
        tbl_req_vec_op = VEC_CLEAR;
      end
      // An unmapped queue waits for its next doorbell; a preempted one with work
      // stays a candidate for mapping.
      S_SAVE_LATER: begin
        tbl_req_windex_op = WINDEX_LATER;
        if (sel_windex != sel_rindex && !unmap_packet) begin
          tbl_req_vec_op = VEC_SET;
        end
      end
      default: begin
      end
    endcase
  end

  // response
  assign status_ready     = !rsp_mapped || delay == '0;
  assign rsp_push         = rsp_room && ((state == S_RESPOND) || ((state == S_STATUS) && status_ready));
  assign pkt_take         = rsp_push;
  assign rsp_status_beats = state == S_STATUS;

  always_comb begin
    rsp_status = status;
    if ((status == ST_DONE) && axi_error) begin
      rsp_status = ST_AXI_ERROR;
    end
  end

  assign rsp_slot = ((pkt_opcode == OP_MAP) && (rsp_status == ST_DONE)) ? job_slot : '0;

  always_comb begin
    rsp_beat_1 = {tbl_rsp_word[TW_PROC_LSB +: PROC_W], tbl_rsp_word[TW_PRIO_LSB +: PRIO_W], rsp_registered, 1'b0,
                  {SLOT_W{1'b0}}, tbl_rsp_word[TW_WINDEX_LSB +: INDEX_W]};
    rsp_beat_2 = '0;
    if (rsp_mapped) begin
      rsp_beat_1 = {tbl_rsp_word[TW_PROC_LSB +: PROC_W], tbl_rsp_word[TW_PRIO_LSB +: PRIO_W], rsp_registered, 1'b1,
                    job_slot, sel_windex};
      rsp_beat_2 = {sel_quantum, sel_rindex};
    end
  end

  // The job slot's bits come from the pick and from slots across the strip, so the selected bit is
  // registered first. Both stay set once they are set while the slot is stopped, and each wait
  // takes a cycle longer.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      quiet_job    <= 1'b0;
      returned_job <= 1'b0;
    end else begin
      quiet_job    <= quiet[job_slot];
      returned_job <= slot_returned[job_slot];
    end
  end

  // write index of the check
  assign check_done = state == S_CHECK && tbl_rsp_valid;

  hqs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (check_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_windex <= tbl_rsp_word[TW_WINDEX_LSB +: INDEX_W];
    word_wvalid <= tbl_rsp_word[TW_WVALID_BIT];
  end

  // fields of the fetched descriptor for the slot load
  // A save merges the slot's own fields straight from the select path instead,
  // since a drained slot with all its returns in no longer moves its indices.
  hqs_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (restore_fields),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  // Only the sign of the difference picks the later write index, because equal
  // ones give the same result.
  always_ff @(posedge fields_clk) begin
    load_windex   <= (word_wvalid && $signed(word_windex - desc_windex) >= 0) ? word_windex : desc_windex;
    load_rindex   <= desc_rindex;
    load_quantum  <= (desc_quantum == '0) ? quantum_reload : desc_quantum;
    load_priority <= desc_priority;
  end

  // pending packets of the loaded slot, min(windex - rindex, 4)
  // Worked out a cycle after the fields, which are ready at least three cycles before the load.
  logic [INDEX_W-1:0] load_distance;

  assign load_distance = load_windex - load_rindex;

  always_ff @(posedge clk) begin
    load_ahead <= (load_distance[INDEX_W-1:2] != '0) ? 3'd4 : {1'b0, load_distance[1:0]};
  end

  // the fields have settled by the load
  always_ff @(posedge clk) begin
    if (!core_rst && load_valid) begin
      assert (load_ahead == ((load_distance[INDEX_W-1:2] != '0) ? 3'd4 : {1'b0, load_distance[1:0]}));
    end
  end

  // descriptor base
  assign base_load = core_rst || (state == S_IDLE && delay == '0 && pkt_valid && !pkt_malformed && pkt_opcode == OP_SET_DESC_BASE);
  assign base_next = core_rst ? '0 : pkt_base;

  hqs_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    desc_base <= base_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state          <= S_IDLE;
      read_state     <= X_IDLE;
      write_state    <= X_IDLE;
      quantum_reload <= QUANTUM_RESET;
      tbl_req_valid  <= 1'b0;
      stop_on        <= 1'b0;
      load_valid     <= 1'b0;
      free_valid     <= 1'b0;
      work_take      <= 1'b0;
      save_start     <= 1'b0;
      restore_start  <= 1'b0;
      fields_go      <= 1'b0;
      delay          <= '0;
      axi_error      <= 1'b0;
      job_packet     <= 1'b0;
      job_slot       <= '0;
    end else begin
      load_valid    <= 1'b0;
      free_valid    <= 1'b0;
      work_take     <= 1'b0;
      save_start    <= 1'b0;
      restore_start <= 1'b0;

      if (tbl_req_valid && tbl_req_ready) begin
        tbl_req_valid <= 1'b0;
      end
      if (delay != '0) begin
        delay <= delay - 3'd1;
      end

      // transaction trackers
      axi_error <= axi_error || rd_error_seen || wr_error_seen;

      case (read_state)
        X_PUSH: begin
          if (ar_push) begin
            read_state <= X_WAIT;
          end
        end
        X_WAIT: begin
          if (rd_done) begin
            read_state <= X_DONE;
          end else if (axi_rst) begin
            read_state <= X_PUSH;
          end
        end
        default: begin
        end
      endcase

      case (write_state)
        X_PUSH: begin
          if (aw_push) begin
            write_state <= X_WAIT;
          end
        end
        X_WAIT: begin
          if (wr_done) begin
            write_state <= X_DONE;
          end else if (axi_rst) begin
            write_state <= X_PUSH;
          end
        end
        default: begin
        end
      endcase

      case (state)
        S_IDLE: begin
          axi_error <= 1'b0;
          if (delay == '0) begin
            stop_on <= 1'b0;
            if (pkt_valid) begin
              job_packet <= 1'b1;
              map_queue  <= pkt_queue;
              status     <= ST_DONE;
              if (pkt_malformed) begin
                status <= ST_MALFORMED;
                state  <= S_RESPOND;
              end else begin
                case (pkt_opcode)
                  OP_SET_DESC_BASE: begin
                    state <= S_RESPOND;
                  end
                  OP_SET_QUANTUM: begin
                    quantum_reload <= pkt_argument;
                    state          <= S_RESPOND;
                  end
                  OP_REGISTER,
                  OP_MAP,
                  OP_UNMAP,
                  OP_READ_STATUS: begin
                    tbl_req_valid <= 1'b1;
                    state         <= S_CHECK;
                  end
                  default: begin
                    status <= ST_UNSUPPORTED;
                    state  <= S_RESPOND;
                  end
                endcase
              end
            end else if (work_valid && victim_valid) begin
              job_packet    <= 1'b0;
              map_queue     <= work_queue;
              work_take     <= 1'b1;
              tbl_req_valid <= 1'b1;
              state         <= S_CHECK;
            end
          end
        end

        // table word of the queue decides the operation
        S_CHECK: begin
          if (tbl_rsp_valid) begin
            job_slot <= tbl_rsp_word[TW_SLOT_LSB +: SLOT_W];
            if (!job_packet) begin
              if (rsp_registered && !rsp_mapped) begin
                state <= S_VICTIM;
              end else begin
                // stale candidate, whose work bit is cleared
                tbl_req_valid <= 1'b1;
                state         <= S_STALE;
              end
            end else begin
              case (pkt_opcode)
                OP_REGISTER: begin
                  if (rsp_mapped) begin
                    status <= ST_ALREADY_MAPPED;
                    state  <= S_RESPOND;
                  end else begin
                    tbl_req_valid <= 1'b1;
                    state         <= S_REGISTER;
                  end
                end
                OP_MAP: begin
                  if (!rsp_registered) begin
                    status <= ST_NOT_REGISTERED;
                    state  <= S_RESPOND;
                  end else if (rsp_mapped) begin
                    status <= ST_ALREADY_MAPPED;
                    state  <= S_RESPOND;
                  end else begin
                    state <= S_VICTIM;
                  end
                end
                OP_UNMAP: begin
                  if (!rsp_mapped) begin
                    status <= ST_NOT_MAPPED;
                    state  <= S_RESPOND;
                  end else begin
                    job_save  <= 1'b1;
                    job_fetch <= 1'b0;
                    state     <= S_START;
                  end
                end
                default: begin
                  delay <= SELECT_CYCLES;
                  state <= S_STATUS;
                end
              endcase
            end
          end
        end

        S_REGISTER: begin
          if (tbl_rsp_valid) begin
            delay <= SETTLE_CYCLES;
            state <= S_RESPOND;
          end
        end

        S_STALE: begin
          if (tbl_rsp_valid) begin
            delay <= SETTLE_CYCLES;
            state <= S_IDLE;
          end
        end

        S_STATUS: begin
          if (rsp_push) begin
            state <= S_IDLE;
          end
        end

        // A packet waits for a victim. A mapping of our own gives up, and its
        // queue keeps its work bit for a later try.
        S_VICTIM: begin
          if (victim_valid) begin
            job_slot  <= victim_slot;
            job_save  <= victim_mapped;
            job_fetch <= 1'b1;
            state     <= S_START;
          end else if (!job_packet) begin
            state <= S_IDLE;
          end
        end

        S_START: begin
          if ((read_id_free || !job_fetch) && (write_id_free || !job_save)) begin
            if (job_fetch) begin
              ar_id      <= read_id_first;
              read_state <= X_PUSH;
            end
            if (job_save) begin
              aw_id      <= write_id_first;
              save_start <= 1'b1;
              stop_on    <= 1'b1;
              delay      <= SELECT_CYCLES;
              state      <= S_SAVE_QUIET;
            end else begin
              state <= S_RESTORE_FETCH;
            end
          end
        end

        // save step 1, slot quiet
        S_SAVE_QUIET: begin
          if (delay == '0 && quiet_job) begin
            save_queue    <= sel_queue;
            tbl_req_valid <= 1'b1;
            state         <= S_SAVE_CLEAR;
          end
        end

        // save step 2, mapped bit cleared and doorbells drained
        S_SAVE_CLEAR: begin
          if (tbl_rsp_valid) begin
            delay <= SELECT_CYCLES;
            state <= S_SAVE_DRAIN;
          end
        end

        S_SAVE_DRAIN: begin
          if (delay == '0 && !drain_busy) begin
            state <= S_SAVE_RETURN;
          end
        end

        // save step 3, returns complete
        S_SAVE_RETURN: begin
          if (returned_job) begin
            delay <= SELECT_CYCLES;
            state <= S_SAVE_FIELDS;
          end
        end

        // save step 4, fields taken once the select path has caught up
        S_SAVE_FIELDS: begin
          if (delay == '0) begin
            fields_go     <= 1'b1;
            tbl_req_valid <= 1'b1;
            state         <= S_SAVE_LATER;
          end
        end

        S_SAVE_LATER: begin
          if (tbl_rsp_valid) begin
            state <= S_SAVE_STAGED;
          end
        end

        S_SAVE_STAGED: begin
          if (mover_idle) begin
            fields_go   <= 1'b0;
            write_state <= X_PUSH;
            state       <= S_SAVE_WRITE;
          end
        end

        // The stop stays on past the free, because the pick's report of pending
        // packets for this slot lags by two cycles.
        S_SAVE_WRITE: begin
          if (write_state == X_DONE) begin
            write_state <= X_IDLE;
            free_valid  <= 1'b1;
            if (job_fetch) begin
              state <= S_RESTORE_FETCH;
            end else begin
              delay <= SETTLE_CYCLES;
              state <= S_RESPOND;
            end
          end
        end

        S_RESTORE_FETCH: begin
          if (read_state == X_DONE) begin
            read_state    <= X_IDLE;
            restore_start <= 1'b1;
            state         <= S_RESTORE_COPY;
          end
        end

        // The slot is loaded before the table request that marks the queue
        // mapped, so that doorbells which find the queue mapped also find the
        // slot ready.
        S_RESTORE_COPY: begin
          if (mover_idle) begin
            load_valid <= 1'b1;
            stop_on    <= 1'b0;
            delay      <= 3'd2;
            state      <= S_RESTORE_LOAD;
          end
        end

        // The table forgets its write index while the queue is mapped. An old index
        // kept there could look later than the slot's after 2^31 packets.
        S_RESTORE_LOAD: begin
          if (delay == '0) begin
            tbl_req_valid <= 1'b1;
            state         <= S_RESTORE_MAP;
          end
        end

        S_RESTORE_MAP: begin
          if (tbl_rsp_valid) begin
            delay <= SETTLE_CYCLES;
            if (job_packet) begin
              state <= S_RESPOND;
            end else begin
              state <= S_IDLE;
            end
          end
        end

        S_RESPOND: begin
          if (rsp_push) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
