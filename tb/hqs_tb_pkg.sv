// Settings and queues shared by the bench's drivers and monitors
package hqs_tb_pkg;

  import hqs_model_pkg::*;

  // ready and valid patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  int        disp_ready_mode;
  int        disp_ready_pct;
  int        axi_ready_mode;
  int        axi_ready_pct;
  int        cfg_rsp_ready_mode;
  int        cfg_req_gap_pct;
  int        rvalid_gap_pct;
  int        bvalid_gap_pct;
  int        return_gap_pct;

  // memory and dispatcher timing
  int        read_latency_min;
  int        read_latency_max;
  int        write_latency_min;
  int        write_latency_max;
  int        return_delay_min;
  int        return_delay_max;

  // holds for the reset runs
  bit        hold_reads;
  bit        hold_wready;
  bit        hold_bresp;
  bit        hold_stale_returns;
  bit        hold_address_ready;
  bit        stale_reads_only;
  int        hold_queue;
  bit [31:0] hold_index;

  // returns of every queue but one held back
  bit        hold_returns;
  int        released_queue;

  // error responses, on every beat of the read unless a beat is named
  int        error_read_queue;
  int        error_read_beat;
  int        error_write_queue;
  bit [1:0]  error_resp;

  // the fetch of this queue gives its last beat on the edge of a write response
  int        align_queue;
  longint    aligned_edges;

  // reset state seen at the pins, and test mode, in which a reset acts from the first edge
  bit        core_reset_pin_low;
  bit        core_in_reset;
  bit        reset_bypass;
  // Set once the first core reset has had three edges to reach the port registers. Before that the
  // flops hold whatever they powered up with, so no output is judged and no transfer is recorded.
  bit        core_reset_acted;

  // doorbells, each queued one transferred no earlier than its due cycle
  typedef struct {
    int        queue;
    bit [31:0] windex;
    longint    due;
    bit [11:0] deadline;
  } doorbell_t;

  doorbell_t doorbell_queue [$];
  bit        stream_enable;
  int        stream_increment;
  bit        stream_balance;
  int        stream_list  [NUM_BANKS][256];
  int        stream_count [NUM_BANKS];
  int        stream_next  [NUM_BANKS];
  int        stream_bank;
  longint    doorbells;
  bit        doorbell_offered;
  bit        queued_offered;
  longint    last_doorbell_cycle [NUM_QUEUES];
  longint    last_doorbell_ref   [NUM_QUEUES];
  bit [31:0] host_written [NUM_QUEUES];

  // configuration packets
  typedef struct {
    bit [63:0] data;
    bit        last;
    bit        has_expect;
    expect_t   expectation;
  } beat_t;

  beat_t     cfg_beats [$];
  expect_t   cfg_expect [$];
  int        next_tag;
  bit        tag_done   [256];
  bit [3:0]  tag_status [256];
  int        tag_slot   [256];
  bit [63:0] tag_beat1  [256];
  bit [63:0] tag_beat2  [256];
  longint    tag_cycle  [256];
  longint    tag_accepted [256];

  // dispatcher
  longint    requests_seen;
  int        watch_queue;
  bit [31:0] watch_index;
  longint    watch_cycle;
  longint    pending_returns;
  bit [31:0] slot_returned [64];
  longint    slot_return_cycle [64];

  // queues of the run and the descriptor base software uses
  int        run_queues [$];
  bit [47:0] base_address;

  // memory
  bit        axi_idle;
  bit        axi_write_idle;
  longint    axi_reads;
  longint    axi_writes;
  longint    stale_reads;
  longint    stale_writes;
  longint    stale_returns;
  longint    bursts_dropped;

  function automatic void tb_init();
    disp_ready_mode = READY_ALWAYS;
    disp_ready_pct = 100;
    axi_ready_mode = READY_RANDOM;
    axi_ready_pct = 80;
    cfg_rsp_ready_mode = READY_ALWAYS;
    cfg_req_gap_pct = 0;
    rvalid_gap_pct = 10;
    bvalid_gap_pct = 10;
    return_gap_pct = 0;
    read_latency_min = 4;
    read_latency_max = 30;
    write_latency_min = 4;
    write_latency_max = 30;
    return_delay_min = 2;
    return_delay_max = 24;
    hold_reads = 0;
    hold_wready = 0;
    hold_bresp = 0;
    hold_stale_returns = 0;
    hold_address_ready = 0;
    stale_reads_only = 0;
    hold_queue = -1;
    hold_index = 0;
    hold_returns = 0;
    released_queue = -1;
    error_read_queue = -1;
    error_read_beat = -1;
    error_write_queue = -1;
    error_resp = 2'b10;
    align_queue = -1;
    aligned_edges = 0;
    core_reset_pin_low = 0;
    core_in_reset = 0;
    core_reset_acted = 0;
    reset_bypass = 0;
    doorbell_queue.delete();
    stream_enable = 0;
    stream_increment = 1;
    stream_balance = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      stream_count[b] = 0;
      stream_next[b] = 0;
      for (int i = 0; i < 256; i++)
        stream_list[b][i] = 0;
    end
    stream_bank = 0;
    doorbells = 0;
    doorbell_offered = 0;
    queued_offered = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      last_doorbell_cycle[q] = -1;
      last_doorbell_ref[q] = -1;
      host_written[q] = 0;
    end
    cfg_beats.delete();
    cfg_expect.delete();
    next_tag = 1;
    for (int t = 0; t < 256; t++) begin
      tag_done[t] = 0;
      tag_status[t] = 0;
      tag_slot[t] = 0;
      tag_beat1[t] = 0;
      tag_beat2[t] = 0;
      tag_cycle[t] = -1;
      tag_accepted[t] = -1;
    end
    requests_seen = 0;
    watch_queue = -1;
    watch_index = 0;
    watch_cycle = -1;
    pending_returns = 0;
    for (int s = 0; s < 64; s++) begin
      slot_returned[s] = 0;
      slot_return_cycle[s] = -1;
    end
    axi_idle = 1;
    axi_write_idle = 1;
    axi_reads = 0;
    axi_writes = 0;
    stale_reads = 0;
    stale_writes = 0;
    stale_returns = 0;
    bursts_dropped = 0;
  endfunction

  // memory timing, set aside while the bench fills or empties the slots
  typedef struct {
    int read_min;
    int read_max;
    int write_min;
    int write_max;
    int ready_mode;
    int rvalid_gap;
    int bvalid_gap;
  } memory_timing_t;

  function automatic memory_timing_t memory_timing_fast();
    memory_timing_t kept;
    kept = '{read_latency_min, read_latency_max, write_latency_min, write_latency_max, axi_ready_mode, rvalid_gap_pct,
             bvalid_gap_pct};
    read_latency_min = 4;
    read_latency_max = 4;
    write_latency_min = 4;
    write_latency_max = 4;
    axi_ready_mode = READY_ALWAYS;
    rvalid_gap_pct = 0;
    bvalid_gap_pct = 0;
    return kept;
  endfunction

  function automatic void memory_timing_restore(memory_timing_t kept);
    read_latency_min = kept.read_min;
    read_latency_max = kept.read_max;
    write_latency_min = kept.write_min;
    write_latency_max = kept.write_max;
    axi_ready_mode = kept.ready_mode;
    rvalid_gap_pct = kept.rvalid_gap;
    bvalid_gap_pct = kept.bvalid_gap;
  endfunction

  function automatic bit ready_value(int mode, int pct, bit previous);
    case (mode)
      READY_ALWAYS: return 1;
      READY_TOGGLE: return !previous;
      READY_RANDOM: return ($urandom % 100) < pct;
      default:      return 0;
    endcase
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction


  // scenario steps that need no clock
  class host;

    static function int new_tag();
      int tag;
      tag = next_tag;
      next_tag = next_tag % 255 + 1;
      tag_done[tag] = 0;
      return tag;
    endfunction

    static function bit [63:0] header(bit [3:0] opcode, int queue, int tag, bit [3:0] priority_level, bit [3:0] process_id,
                                         bit [31:0] argument);
      return {1'b1, opcode, 11'(queue), 8'(tag), priority_level, process_id, argument};
    endfunction

    static function expect_t make_expect(bit [3:0] opcode, int queue, int tag, bit [15:0] allowed, int kind);
      expect_t e;
      e.header = {1'b1, opcode, 11'(queue), 8'(tag), 4'd0, 30'd0, 6'd0};
      e.header_mask = {1'b1, 4'hf, 11'h7ff, 8'hff, 4'h0, 30'h3fff_ffff, 6'h00};
      e.status_allowed = allowed;
      e.kind = kind;
      e.queue = queue;
      e.quiet = 0;
      e.accepted = 0;
      e.accepted_ref = 0;
      e.argument = 0;
      e.tag = tag;
      return e;
    endfunction

    static function bit [15:0] status_set(bit [3:0] a, bit [3:0] b = 4'hf);
      bit [15:0] set;
      set = '0;
      set[a] = 1;
      if (b != 4'hf)
        set[b] = 1;
      return set;
    endfunction

    static function void send_packet(bit [63:0] beats [$], bit has_expect, expect_t e);
      beat_t beat;
      for (int i = 0; i < beats.size(); i++) begin
        beat.data = beats[i];
        beat.last = i == beats.size() - 1;
        beat.has_expect = has_expect && beat.last;
        beat.expectation = e;
        cfg_beats.push_back(beat);
      end
    endfunction

    static function int cfg_simple(bit [3:0] opcode, int queue, bit [15:0] allowed, int kind, bit [31:0] argument = 0);
      int tag;
      bit [63:0] beats [$];
      tag = new_tag();
      beats.push_back(header(opcode, queue, tag, 4'($urandom), 4'($urandom), argument));
      send_packet(beats, 1, make_expect(opcode, queue, tag, allowed, kind));
      return tag;
    endfunction

    static function int cfg_threshold(bit [11:0] value, bit [15:0] allowed = 16'h0001);
      int tag;
      int queue;
      bit [31:0] argument;
      bit [63:0] beats [$];
      expect_t e;
      tag = new_tag();
      queue = $urandom % NUM_QUEUES;
      argument = {20'($urandom), value};
      beats.push_back(header(OP_SET_DEADLINE, queue, tag, 4'($urandom), 4'($urandom), argument));
      e = make_expect(OP_SET_DEADLINE, queue, tag, allowed, RSP_THRESHOLD);
      e.argument = argument;
      send_packet(beats, 1, e);
      return tag;
    endfunction

    static function int cfg_register(int queue, bit [3:0] priority_level, bit [3:0] process_id,
                                        bit [15:0] allowed = 16'h0001);
      int tag;
      bit [63:0] beats [$];
      expect_t e;
      tag = new_tag();
      beats.push_back(header(OP_REGISTER, queue, tag, priority_level, process_id, $urandom));
      e = make_expect(OP_REGISTER, queue, tag, allowed, RSP_REGISTER);
      e.attributes = {priority_level, process_id};
      send_packet(beats, 1, e);
      return tag;
    endfunction

    static function int cfg_map(int queue, bit [15:0] allowed = 16'h0001);
      int tag;
      bit [63:0] beats [$];
      expect_t e;
      tag = new_tag();
      beats.push_back(header(OP_MAP, queue, tag, 4'($urandom), 4'($urandom), $urandom));
      e = make_expect(OP_MAP, queue, tag, allowed, RSP_MAP);
      send_packet(beats, 1, e);
      return tag;
    endfunction

    static function int cfg_unmap(int queue, bit [15:0] allowed = 16'h0001);
      return cfg_simple(OP_UNMAP, queue, allowed, RSP_UNMAP, $urandom);
    endfunction

    static function int cfg_read_status(int queue, bit quiet);
      int tag;
      bit [63:0] beats [$];
      expect_t e;
      tag = new_tag();
      beats.push_back(header(OP_READ_STATUS, queue, tag, 4'($urandom), 4'($urandom), $urandom));
      e = make_expect(OP_READ_STATUS, queue, tag, status_set(ST_DONE), RSP_STATUS);
      e.quiet = quiet;
      send_packet(beats, 1, e);
      return tag;
    endfunction

    static function void new_queue(int queue, bit [3:0] priority_level, int log2_size, bit [31:0] rindex,
                                       int backlog = 0, bit [15:0] quantum = 0, bit [47:0] ring_base = 0);
      bit [511:0] d;
      if (ring_base == 0)
        ring_base = {4'h1, 32'($urandom), 12'd0};
      d = model::make_descriptor(ring_base, log2_size, 4'($urandom), priority_level, rindex + 32'(backlog), rindex, quantum);
      model::create_queue(queue, d);
      host_written[queue] = d_windex(d);
      run_queues.push_back(queue);
    endfunction

    // queues of one bank, counting up from a start
    static function void bank_queues(int bank, int count, int start, ref int list [$]);
      int q;
      q = start;
      while (count > 0 && q < NUM_QUEUES) begin
        if (bank_of(q) == bank && !q_active[q]) begin
          list.push_back(q);
          count--;
        end
        q++;
      end
    endfunction

    static function void ring(int queue, bit [31:0] windex, longint due = 0, bit [11:0] deadline = 0);
      doorbell_t d;
      d.queue = queue;
      d.windex = windex;
      d.due = due;
      d.deadline = deadline;
      doorbell_queue.push_back(d);
      if (later(windex, host_written[queue]))
        host_written[queue] = windex;
    endfunction

    static function void ring_add(int queue, int count, longint due = 0, bit [11:0] deadline = 0);
      ring(queue, host_written[queue] + 32'(count), due, deadline);
    endfunction

    static function void stream_clear();
      for (int b = 0; b < NUM_BANKS; b++) begin
        stream_count[b] = 0;
        stream_next[b] = 0;
      end
    endfunction

    static function void stream_add(int queue);
      int bank;
      bank = bank_of(queue);
      stream_list[bank][stream_count[bank]] = queue;
      stream_count[bank]++;
    endfunction

    static function int idle_misses(bit returns_held);
      return model::drain_misses(0) + (pending_returns > 0 && !returns_held) + !axi_idle + (doorbell_queue.size() > 0) + doorbell_offered +
             (cfg_expect.size() > 0) + (cfg_beats.size() > 0);
    endfunction

    // a queue the bench sees mapped, or -1
    static function int any_mapped(int skip = -1);
      int candidates [$];
      foreach (run_queues[i])
        if (q_phase[run_queues[i]] == MAPPED && q_slot[run_queues[i]] >= 0 && run_queues[i] != skip)
          candidates.push_back(run_queues[i]);
      if (candidates.size() == 0)
        return -1;
      return candidates[$urandom % candidates.size()];
    endfunction

    static function int mapped_count();
      int count;
      count = 0;
      foreach (run_queues[i])
        if (q_phase[run_queues[i]] == MAPPED)
          count++;
      return count;
    endfunction

    static function int mapped_with_work();
      int count;
      count = 0;
      foreach (run_queues[i])
        if (q_phase[run_queues[i]] == MAPPED && remaining(run_queues[i]) > 0)
          count++;
      return count;
    endfunction

    static function int remaining(int queue);
      return int'(model::request_limit(queue) - q_next[queue]);
    endfunction
  endclass

endpackage
