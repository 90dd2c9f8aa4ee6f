// Host doorbell writer: queued doorbells first, else a stream over the banks
module hqs_doorbell_driver
  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;
(
  input  logic          clk,
  output logic          db_valid,
  input  logic          db_ready,
  output logic [63:0]   db_data
);

  bit         have;
  doorbell_t  current;

  initial begin
    db_valid = 0;
    db_data = 0;
    have = 0;
    current.queue = 0;
    current.windex = 0;
    current.due = 0;
    current.deadline = 0;
  end

  // packets written and not yet requested
  function automatic longint backlog(int queue);
    return longint'(host_written[queue] - q_next[queue]);
  endfunction

  always @(posedge clk) begin
    int bank;
    int queue;

    if ($isunknown(db_ready) && !core_in_reset)
      model::fail("db_unknown", "unknown db_ready");

    // transfer
    if (db_valid && db_ready) begin
      doorbells++;
      last_doorbell_cycle[current.queue] = cycle;
      last_doorbell_ref[current.queue] = ref_cycles;
      if (!core_reset_pin_low)
        model::on_doorbell(current.queue, current.windex, db_data[54:43]);
      have = 0;
      queued_offered = 0;
    end

    // next offer
    if (!have) begin
      if (doorbell_queue.size() > 0) begin
        if (doorbell_queue[0].due <= cycle + 1) begin
          current = doorbell_queue.pop_front();
          have = 1;
          queued_offered = 1;
        end
      end else if (stream_enable) begin
        for (int i = 0; i < NUM_BANKS && !have; i++) begin
          bank = (stream_bank + i) % NUM_BANKS;
          if (stream_count[bank] > 0) begin
            queue = stream_list[bank][stream_next[bank] % stream_count[bank]];
            stream_next[bank]++;
            if (stream_balance)
              for (int k = 0; k < stream_count[bank]; k++)
                if (backlog(stream_list[bank][k]) < backlog(queue))
                  queue = stream_list[bank][k];
            current.queue = queue;
            current.windex = host_written[queue] + 32'(stream_increment);
            current.deadline = 0;
            host_written[queue] = current.windex;
            have = 1;
            stream_bank = (bank + 1) % NUM_BANKS;
          end
        end
      end
    end
    doorbell_offered = have;

    // Reserved bits are always random, and so is the deadline field while the threshold is zero, since the
    // block must ignore it then.
    db_valid <= have;
    if (have && !(db_valid && !db_ready))
      db_data <= {$urandom_range(511, 0) & 9'h1ff,
                  (deadline_class && (threshold != 0 || threshold_open > 0)) ? current.deadline : 12'($urandom),
                  11'(current.queue), current.windex};
  end

endmodule
