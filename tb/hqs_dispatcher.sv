// Workgroup dispatcher: takes requests, returns read indices with the echoed epoch
module hqs_dispatcher
  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;
(
  input  logic          clk,
  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic [127:0]  disp_data,
  output logic          rtn_valid,
  output logic [31:0]   rtn_data
);

  typedef struct {
    int        queue;
    bit [31:0] rindex;
    bit [1:0]  epoch;
    longint    due;
  } return_t;

  // One return queue for every value of the 6-bit slot field, so that no index can fall out of range. With an
  // index that might, Verilator runs push_back and delete on a temporary that is never loaded from the element
  // and then copies it back, which loses returns when NUM_SLOTS is not a power of two.
  return_t    pending [64][$];
  int         next_slot;
  bit         waiting;
  bit [127:0] waiting_data;
  int         reset_marker;

  initial begin
    disp_ready = 0;
    rtn_valid = 0;
    rtn_data = 0;
    next_slot = 0;
    waiting = 0;
    waiting_data = 0;
    reset_marker = 0;
  end

  // returns of an older epoch, past a queue's hold point, or of any queue but the released one while all
  // are held, wait while others pass
  function automatic bit held(return_t entry);
    if (hold_stale_returns && (!epoch_known || entry.epoch != epoch))
      return 1;
    if (hold_returns && entry.queue != released_queue)
      return 1;
    return entry.queue == hold_queue && later(entry.rindex, hold_index);
  endfunction

  always @(posedge clk) begin
    return_t entry;
    bit [5:0] slot;
    bit [31:0] value;
    bit [1:0] value_epoch;
    bit found;

    // held request and stable data, unless a reset came between
    if (waiting && reset_marker == core_resets && !core_reset_pin_low) begin
      if (!disp_valid)
        model::fail("disp_hold", "disp_valid fell before disp_ready");
      else if (disp_data != waiting_data)
        model::fail("disp_hold", $sformatf("disp_data changed from %h to %h before disp_ready", waiting_data, disp_data));
    end
    if (!core_in_reset && $isunknown({disp_valid, disp_ready}))
      model::fail("disp_unknown", "unknown disp_valid");

    // first sight of a watched packet
    if (disp_valid && watch_queue >= 0 && watch_cycle < 0 && int'(disp_data[58:48]) == watch_queue &&
        disp_data[95:64] == watch_index)
      watch_cycle = cycle;

    // request transfer, from the first reset on: before it the port registers hold their power-up
    // values, which a random start can make a valid request to a slot that does not exist
    if (disp_valid && disp_ready && core_reset_acted) begin
      requests_seen++;
      if (!core_reset_pin_low)
        model::on_request(disp_data);
      slot = disp_data[101:96];
      entry.queue = int'(disp_data[58:48]);
      entry.rindex = disp_data[95:64] + 32'd1;
      entry.epoch = disp_data[103:102];
      entry.due = cycle + random_range(return_delay_min, return_delay_max);
      pending[slot].push_back(entry);
      pending_returns++;
    end
    waiting = disp_valid && !disp_ready;
    waiting_data = disp_data;
    reset_marker = core_resets;

    // one return a cycle, several packets of one slot folded into it
    rtn_valid <= 0;
    if (($urandom % 100) >= return_gap_pct) begin
      found = 0;
      for (int i = 0; i < NUM_SLOTS && !found; i++) begin
        int first;
        slot = (next_slot + i) % NUM_SLOTS;
        first = -1;
        for (int k = 0; k < pending[slot].size() && first < 0; k++)
          if (!held(pending[slot][k]))
            first = k;
        if (first >= 0 && pending[slot][first].due <= cycle) begin
          found = 1;
          value = pending[slot][first].rindex;
          value_epoch = pending[slot][first].epoch;
          pending[slot].delete(first);
          pending_returns--;
          while (first < pending[slot].size() && pending[slot][first].due <= cycle &&
                 pending[slot][first].epoch == value_epoch && !held(pending[slot][first])) begin
            value = pending[slot][first].rindex;
            pending[slot].delete(first);
            pending_returns--;
          end
          rtn_valid <= 1;
          rtn_data <= {value[23:0], value_epoch, 6'(slot)};
          slot_returned[slot] = value;
          slot_return_cycle[slot] = cycle + 1;
          returns_sent++;
          if (epoch_known && value_epoch != epoch)
            stale_returns++;
          next_slot = (slot + 1) % NUM_SLOTS;
        end
      end
    end

    disp_ready <= ready_value(disp_ready_mode, disp_ready_pct, disp_ready);
  end

endmodule
