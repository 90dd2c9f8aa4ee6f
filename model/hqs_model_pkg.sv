// Reference model of Rotondo-HQS as seen at its ports
package hqs_model_pkg;

  // sizes
  localparam int NUM_SLOTS  = 48;
  localparam int NUM_QUEUES = 2048;
  localparam int NUM_BANKS  = 8;
  localparam int HISTORY    = 16;
  localparam int MAX_ERRORS = 20;

  // A doorbell older than this, counted back from the save's write address,
  // must be in the saved write index. It covers the stop, the drain and the
  // wait for returns with the slowest responses the bench gives.
  localparam longint SAVE_MARGIN = 600;

  // A doorbell older than this, counted back from a register packet's acceptance, has reached the table
  // ahead of the register's write and is forgotten with it.
  localparam longint REGISTER_MARGIN = 200;

  // opcodes
  localparam bit [3:0] OP_REGISTER      = 4'd1;
  localparam bit [3:0] OP_SET_BASE      = 4'd2;
  localparam bit [3:0] OP_MAP           = 4'd3;
  localparam bit [3:0] OP_UNMAP         = 4'd4;
  localparam bit [3:0] OP_SET_QUANTUM   = 4'd5;
  localparam bit [3:0] OP_READ_STATUS   = 4'd6;
  localparam bit [3:0] OP_SET_DEADLINE  = 4'd7;

  // status codes
  localparam bit [3:0] ST_DONE          = 4'd0;
  localparam bit [3:0] ST_UNSUPPORTED   = 4'd1;
  localparam bit [3:0] ST_MALFORMED     = 4'd2;
  localparam bit [3:0] ST_NOT_REGISTERED = 4'd3;
  localparam bit [3:0] ST_NOT_MAPPED    = 4'd4;
  localparam bit [3:0] ST_ALREADY_MAPPED = 4'd5;
  localparam bit [3:0] ST_AXI_ERROR     = 4'd6;

  // queue phases as the bench sees them on AXI4 and dispatch
  localparam int UNMAPPED = 0;
  localparam int MAPPED   = 1;
  localparam int EVICTED  = 2;

  // response kinds
  localparam int RSP_PLAIN  = 0;
  localparam int RSP_MAP    = 1;
  localparam int RSP_UNMAP  = 2;
  localparam int RSP_STATUS = 3;
  localparam int RSP_REGISTER = 4;
  localparam int RSP_THRESHOLD = 5;

  // deadline state of a queue: its slot's countdown while mapped, its table due time while not
  localparam int DL_OFF   = 0;
  localparam int DL_ON    = 1;
  localparam int DL_MAYBE = 2;

  // ref_clk cycles in a microsecond tick, and the due-time range in ticks
  localparam longint TICK = 100;
  localparam longint DUE_RANGE = 16384;
  localparam longint DUE_AHEAD = 4096;

  typedef struct {
    bit [63:0] header;
    bit [63:0] header_mask;
    bit [15:0] status_allowed;
    int        kind;
    int        queue;
    bit        quiet;
    longint    accepted;
    longint    accepted_ref;
    bit [31:0] argument;
    int        tag;
    bit [7:0]  attributes;
  } expect_t;

  // run state
  longint     cycle;
  longint     ref_cycles;
  int         errors;
  int         core_resets;
  bit [47:0]  desc_base;
  bit [15:0]  reload;
  bit         epoch_known;
  bit [1:0]   epoch;
  longint     requests;
  longint     saves;
  longint     fetches;
  longint     returns_sent;
  longint     responses;
  bit         verbose;

  // queue rung by two producers, whose doorbells may arrive out of order
  int         unordered_queue;

  // deadline class: on in the final revision, with the threshold as the last response set it
  bit         deadline_class;
  bit [11:0]  threshold;
  int         threshold_open;
  longint     threshold_cycle;
  real        ref_per_core = 0.1111;
  longint     transfer_cycle [8];
  longint     transfer_ref   [8];
  longint     transfers;

  // per queue
  bit         q_active        [NUM_QUEUES];
  bit         q_registered    [NUM_QUEUES];
  int         q_register_open [NUM_QUEUES];
  int         q_map_open      [NUM_QUEUES];
  bit         q_wait_ended    [NUM_QUEUES];
  longint     q_last_doorbell [NUM_QUEUES];
  bit [3:0]   q_reg_priority  [NUM_QUEUES];
  bit [3:0]   q_reg_process   [NUM_QUEUES];
  bit         q_table_valid   [NUM_QUEUES];
  bit [31:0]  q_table_windex  [NUM_QUEUES];
  bit         q_host_valid    [NUM_QUEUES];
  bit [31:0]  q_host_windex   [NUM_QUEUES];
  longint     q_hist_cycle    [NUM_QUEUES][HISTORY];
  bit [31:0]  q_hist_value    [NUM_QUEUES][HISTORY];
  int         q_hist_count    [NUM_QUEUES];
  int         q_phase         [NUM_QUEUES];
  int         q_slot          [NUM_QUEUES];
  bit [511:0] q_desc          [NUM_QUEUES];
  bit [31:0]  q_next          [NUM_QUEUES];
  bit [31:0]  q_descw         [NUM_QUEUES];
  bit [15:0]  q_loaded_quantum [NUM_QUEUES];
  longint     q_fetch_cycle   [NUM_QUEUES];
  longint     q_fetch_ref     [NUM_QUEUES];
  bit         q_reload_live   [NUM_QUEUES];
  longint     q_save_cycle    [NUM_QUEUES];
  int         q_requests      [NUM_QUEUES];
  int         q_saves         [NUM_QUEUES];
  int         q_fetches       [NUM_QUEUES];
  longint     q_fetch_issue   [NUM_QUEUES];

  // A deadline is kept as the ref_clk cycle at which its count reaches zero, which stays the same whether the
  // count sits in a slot or as a due time in the table. The tick phase is not known, hence a range.
  int         q_dl_state      [NUM_QUEUES];
  longint     q_dl_zero_early [NUM_QUEUES];
  longint     q_dl_zero_late  [NUM_QUEUES];
  longint     q_dl_changed    [NUM_QUEUES];

  // state of mapped queues at the last core reset, for saves that finish after it
  bit         p_valid         [NUM_QUEUES];
  bit [511:0] p_desc          [NUM_QUEUES];
  bit [31:0]  p_next          [NUM_QUEUES];
  bit [31:0]  p_limit         [NUM_QUEUES];
  bit [31:0]  p_lower         [NUM_QUEUES];
  bit [15:0]  p_loaded_quantum [NUM_QUEUES];
  bit         p_reload_live   [NUM_QUEUES];

  int         slot_owner      [NUM_SLOTS];

  // descriptor memory, one entry per 16-byte beat
  bit [127:0] mem [bit [43:0]];

  // index arithmetic, modulo 2^32
  function automatic bit later(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference != 0 && difference < 32'h8000_0000;
  endfunction

  function automatic bit later_eq(bit [31:0] a, bit [31:0] b);
    return a == b || later(a, b);
  endfunction

  function automatic bit [31:0] latest(bit [31:0] a, bit [31:0] b);
    return later(a, b) ? a : b;
  endfunction

  // A queue's write index lies at most 2^31 - 1 past its dispatch index, so two of them are compared by their
  // distance from it. A plain compare would take a far doorbell for an old one when the other value is stale.
  function automatic bit [31:0] queue_latest(int queue, bit [31:0] a, bit [31:0] b);
    bit [31:0] ahead_a;
    bit [31:0] ahead_b;
    if (!q_active[queue])
      return latest(a, b);
    ahead_a = a - q_next[queue];
    ahead_b = b - q_next[queue];
    return $signed(ahead_a) >= $signed(ahead_b) ? a : b;
  endfunction

  function automatic int bank_of(int queue);
    bit [10:0] q;
    q = queue[10:0];
    return int'(q[2:0] ^ q[5:3] ^ q[8:6]);
  endfunction

  function automatic bit [47:0] packet_address(bit [47:0] ring_base, bit [4:0] log2_size, bit [31:0] index);
    bit [31:0] mask;
    bit [47:0] offset;
    mask = (32'd1 << log2_size) - 32'd1;
    offset = {16'd0, index & mask} << 6;
    return ring_base + offset;
  endfunction

  // descriptor fields
  function automatic bit [47:0] d_ring_base(bit [511:0] d); return d[47:0];    endfunction
  function automatic bit [4:0]  d_log2_size(bit [511:0] d); return d[52:48];   endfunction
  function automatic bit [3:0]  d_process(bit [511:0] d);   return d[59:56];   endfunction
  function automatic bit [3:0]  d_priority(bit [511:0] d);  return d[63:60];   endfunction
  function automatic bit [31:0] d_windex(bit [511:0] d);    return d[95:64];   endfunction
  function automatic bit [31:0] d_rindex(bit [511:0] d);    return d[127:96];  endfunction
  function automatic bit [15:0] d_quantum(bit [511:0] d);   return d[143:128]; endfunction

  // checks and bookkeeping, as class methods so that the simulator keeps them out of line
  class model;

    // reporting
    static function void fail(string check, string message);
      errors++;
      $display("BENCH FAIL: [%s] cycle %0d time %0t: %s", check, cycle, $time, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string message);
      if (verbose)
        $display("cycle %0d: %s", cycle, message);
    endfunction

    static function bit [511:0] make_descriptor(bit [47:0] ring_base, int log2_size, bit [3:0] process_id,
                                                   bit [3:0] priority_level, bit [31:0] windex, bit [31:0] rindex,
                                                   bit [15:0] quantum);
      bit [511:0] d;
      for (int i = 0; i < 16; i++)
        d[i*32 +: 32] = $urandom;
      d[47:0]    = {ring_base[47:6], 6'd0};
      d[52:48]   = log2_size[4:0];
      d[59:56]   = process_id;
      d[63:60]   = priority_level;
      d[95:64]   = windex;
      d[127:96]  = rindex;
      d[143:128] = quantum;
      return d;
    endfunction

    // memory
    static function bit [47:0] desc_address(int queue);
      return desc_base + (48'(queue) << 6);
    endfunction

    static function bit [127:0] mem_read(bit [47:0] address);
      if (mem.exists(address[47:4]))
        return mem[address[47:4]];
      return '0;
    endfunction

    static function bit [511:0] mem_read_desc(bit [47:0] address);
      bit [511:0] d;
      for (int i = 0; i < 4; i++)
        d[i*128 +: 128] = mem_read(address + 48'(i * 16));
      return d;
    endfunction

    static function void mem_write_desc(bit [47:0] address, bit [511:0] d);
      for (int i = 0; i < 4; i++)
        mem[(address + 48'(i * 16)) >> 4] = d[i*128 +: 128];
    endfunction

    static function bit queue_of_address(bit [47:0] address, output int queue);
      bit [47:0] offset;
      offset = address - desc_base;
      queue = int'(offset[16:6]);
      return offset[5:0] == 0 && offset < 48'(NUM_QUEUES * 64);
    endfunction

    // set up
    static function void init();
      cycle = 0;
      ref_cycles = 0;
      errors = 0;
      core_resets = 0;
      desc_base = '0;
      reload = 16'd100;
      epoch_known = 0;
      epoch = 0;
      requests = 0;
      saves = 0;
      fetches = 0;
      returns_sent = 0;
      responses = 0;
      verbose = 0;
      unordered_queue = -1;
      threshold = 0;
      threshold_open = 0;
      threshold_cycle = -1000;
      transfers = 0;
      for (int i = 0; i < 8; i++) begin
        transfer_cycle[i] = 0;
        transfer_ref[i] = 0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        q_active[q] = 0;
        q_registered[q] = 0;
        q_register_open[q] = 0;
        q_map_open[q] = 0;
        q_wait_ended[q] = 0;
        q_last_doorbell[q] = -1000000;
        q_reg_priority[q] = 0;
        q_reg_process[q] = 0;
        q_table_valid[q] = 0;
        q_table_windex[q] = 0;
        q_host_valid[q] = 0;
        q_host_windex[q] = 0;
        q_hist_count[q] = 0;
        for (int i = 0; i < HISTORY; i++) begin
          q_hist_cycle[q][i] = 0;
          q_hist_value[q][i] = 0;
        end
        q_phase[q] = UNMAPPED;
        q_slot[q] = -1;
        q_desc[q] = '0;
        q_next[q] = 0;
        q_descw[q] = 0;
        q_loaded_quantum[q] = 0;
        q_fetch_cycle[q] = 0;
        q_fetch_ref[q] = 0;
        q_reload_live[q] = 0;
        q_save_cycle[q] = -1;
        q_requests[q] = 0;
        q_saves[q] = 0;
        q_fetches[q] = 0;
        q_fetch_issue[q] = -1000;
        q_dl_state[q] = DL_OFF;
        q_dl_zero_early[q] = 0;
        q_dl_zero_late[q] = 0;
        q_dl_changed[q] = -1000;
        p_valid[q] = 0;
        p_desc[q] = '0;
        p_next[q] = 0;
        p_limit[q] = 0;
        p_lower[q] = 0;
        p_loaded_quantum[q] = 0;
        p_reload_live[q] = 0;
      end
      for (int s = 0; s < NUM_SLOTS; s++)
        slot_owner[s] = -1;
      mem.delete();
    endfunction

    // A queue's descriptor is placed in memory by the scenario, as software would.
    static function void create_queue(int queue, bit [511:0] d);
      mem_write_desc(desc_address(queue), d);
      q_active[queue] = 1;
      q_next[queue] = d_rindex(d);
      q_descw[queue] = d_windex(d);
    endfunction

    // write index that requests must stay below
    static function bit [31:0] request_limit(int queue);
      return q_host_valid[queue] ? queue_latest(queue, q_host_windex[queue], q_descw[queue]) : q_descw[queue];
    endfunction

    // write index the block should reach for the queue
    static function bit [31:0] drain_target(int queue);
      return q_table_valid[queue] ? queue_latest(queue, q_table_windex[queue], q_descw[queue]) : q_descw[queue];
    endfunction

    // latest doorbell since register that transferred at or before a cycle
    static function bit doorbell_before(int queue, longint limit_cycle, output bit [31:0] value);
      int count;
      int first;
      count = q_hist_count[queue];
      first = count > HISTORY ? count - HISTORY : 0;
      value = 0;
      for (int i = count - 1; i >= first; i--)
        if (q_hist_cycle[queue][i % HISTORY] <= limit_cycle) begin
          value = q_hist_value[queue][i % HISTORY];
          return 1;
        end
      return 0;
    endfunction

    static function void clear_history(int queue);
      q_hist_count[queue] = 0;
    endfunction

    // doorbell transferred
    static function void on_doorbell(int queue, bit [31:0] windex, bit [11:0] field = 0);
      if (q_host_valid[queue] && !later_eq(windex, q_host_windex[queue])) begin
        if (queue != unordered_queue)
          fail("scenario", $sformatf("queue %0d doorbell %h before %h", queue, windex, q_host_windex[queue]));
        windex = q_host_windex[queue];
      end
      q_host_valid[queue] = 1;
      q_host_windex[queue] = windex;
      q_last_doorbell[queue] = cycle;
      q_wait_ended[queue] = 0;
      q_hist_cycle[queue][q_hist_count[queue] % HISTORY] = cycle;
      q_hist_value[queue][q_hist_count[queue] % HISTORY] = windex;
      q_hist_count[queue]++;
      q_table_windex[queue] = q_table_valid[queue] ? queue_latest(queue, q_table_windex[queue], windex) : windex;
      q_table_valid[queue] = 1;

      // the intake forces the field to zero while the threshold is zero
      if (deadline_class && field != 0 && (threshold != 0 || threshold_open > 0))
        dl_arm(queue, field, threshold == 0 || threshold_open > 0);
    endfunction

    // A register packet takes effect, and the queue no longer waits for a slot. A doorbell within the margin
    // may still have been in its bank's FIFO at the table write, so the queue may wait again after it.
    static function void on_register(int queue, bit [3:0] priority_level, bit [3:0] process_id, longint accepted);
      q_registered[queue] = 1;
      q_wait_ended[queue] = q_last_doorbell[queue] + REGISTER_MARGIN < accepted;
      q_reg_priority[queue] = priority_level;
      q_reg_process[queue] = process_id;
      q_table_valid[queue] = 0;
      q_table_windex[queue] = 0;
      clear_history(queue);
      if (q_dl_state[queue] != DL_OFF)
        dl_set(queue, DL_OFF);
    endfunction

    // slot ownership
    static function void take_slot(int queue, int slot, string source);
      int owner;
      if (slot < 0 || slot >= NUM_SLOTS) begin
        fail(source, $sformatf("queue %0d given slot %0d, beyond the slots", queue, slot));
        return;
      end
      if (q_slot[queue] == slot)
        return;
      if (q_slot[queue] != -1) begin
        fail(source, $sformatf("queue %0d in slot %0d, expected its slot %0d", queue, slot, q_slot[queue]));
        return;
      end
      owner = slot_owner[slot];
      if (owner != -1 && owner != queue) begin
        if (q_phase[owner] == MAPPED) begin
          q_phase[owner] = EVICTED;
          note($sformatf("queue %0d leaves slot %0d for queue %0d", owner, slot, queue));
        end
        q_slot[owner] = -1;
      end
      slot_owner[slot] = queue;
      q_slot[queue] = slot;
    endfunction

    static function void release_slot(int queue);
      if (q_slot[queue] != -1 && slot_owner[q_slot[queue]] == queue)
        slot_owner[q_slot[queue]] = -1;
      q_slot[queue] = -1;
    endfunction

    // quantum that may remain after the ticks since the fetch
    static function void quantum_bounds(int queue, output bit [15:0] low, output bit [15:0] high);
      longint ticks;
      high = q_loaded_quantum[queue];
      low = high;
      if (q_reload_live[queue]) begin
        ticks = (ref_cycles - q_fetch_ref[queue]) / 100 + 2;
        low = (longint'(high) > ticks) ? 16'(longint'(high) - ticks) : 16'd0;
      end
    endfunction

    // read address issued
    static function void on_fetch_issue(bit [47:0] address, bit stale);
      int queue;
      if (stale)
        return;
      if (!queue_of_address(address, queue)) begin
        fail("axi_fetch", $sformatf("read address %h is no descriptor (base %h)", address, desc_base));
        return;
      end
      q_fetch_issue[queue] = cycle;
      if (!q_registered[queue] && q_register_open[queue] == 0)
        fail("axi_fetch", $sformatf("fetch of queue %0d, which is not registered", queue));
      if (q_wait_ended[queue] && q_map_open[queue] == 0)
        fail("axi_fetch_unrung", $sformatf("fetch of queue %0d with neither a doorbell nor a map packet since its register",
                                           queue));
      q_wait_ended[queue] = 0;
      if (q_phase[queue] != UNMAPPED)
        fail("axi_fetch", $sformatf("fetch of queue %0d while it is %s", queue,
                                    q_phase[queue] == MAPPED ? "mapped" : "not yet saved"));
    endfunction

    // read burst finished
    static function void on_fetch(bit [47:0] address, bit [511:0] d, bit stale);
      int queue;
      if (stale)
        return;
      if (!queue_of_address(address, queue))
        return;
      if (q_phase[queue] != UNMAPPED)
        return;

      // The read index in memory is where the queue's dispatch stopped. Any other value is an older copy,
      // and the queue would repeat or skip packets from it.
      if (d_rindex(d) != q_next[queue])
        fail("fetch_rindex", $sformatf("queue %0d fetched with read index %h, dispatched up to %h", queue, d_rindex(d),
                                       q_next[queue]));
      fetches++;
      q_fetches[queue]++;
      q_phase[queue] = MAPPED;
      q_desc[queue] = d;
      q_next[queue] = d_rindex(d);
      q_descw[queue] = d_windex(d);
      q_loaded_quantum[queue] = d_quantum(d) == 0 ? reload : d_quantum(d);
      q_fetch_cycle[queue] = cycle;
      q_fetch_ref[queue] = ref_cycles;
      q_reload_live[queue] = reload != 0;
      dl_map(queue, d);
      note($sformatf("queue %0d fetched, read index %h write index %h", queue, d_rindex(d), d_windex(d)));
    endfunction

    // write address issued
    static function void on_save_issue(bit [47:0] address, bit stale);
      int queue;
      if (!queue_of_address(address, queue)) begin
        fail("axi_save", $sformatf("write address %h is no descriptor (base %h)", address, desc_base));
        return;
      end
      if (stale) begin
        if (!p_valid[queue])
          fail("axi_save", $sformatf("save of queue %0d, which was not mapped before the reset", queue));
        return;
      end
      if (q_phase[queue] == UNMAPPED)
        fail("axi_save", $sformatf("save of queue %0d, which is not mapped", queue));
    endfunction

    // saved descriptor against the queue's state
    static function void check_saved(int queue, bit [511:0] d, bit [511:0] fetched, bit [31:0] next,
                                        bit [31:0] lower, bit [31:0] limit, bit [15:0] q_low, bit [15:0] q_high);
      string who;
      who = $sformatf("queue %0d", queue);
      if (d[63:0] != fetched[63:0])
        fail("save_static", $sformatf("%s bits 63:0 %h, fetched %h", who, d[63:0], fetched[63:0]));
      if (d[511:448] != fetched[63:0])
        fail("save_copy", $sformatf("%s bits 511:448 %h, expected copy %h", who, d[511:448], fetched[63:0]));
      if (d[447:144] != fetched[447:144])
        fail("save_context", $sformatf("%s context bits 447:144 changed", who));
      if (d_rindex(d) != next)
        fail("save_rindex", $sformatf("%s read index %h, dispatched up to %h", who, d_rindex(d), next));
      if (!later_eq(d_windex(d), lower) || !later_eq(limit, d_windex(d)) || !later_eq(d_windex(d), d_rindex(d)))
        fail("save_windex", $sformatf("%s write index %h, expected %h to %h", who, d_windex(d), lower, limit));
      if (d_quantum(d) < q_low || d_quantum(d) > q_high)
        fail("save_quantum", $sformatf("%s quantum %0d, expected %0d to %0d", who, d_quantum(d), q_low, q_high));
    endfunction

    // write burst acknowledged
    static function void on_save(bit [47:0] address, bit [511:0] d, longint issued, bit stale);
      int queue;
      bit [31:0] lower;
      bit [31:0] value;
      bit [15:0] q_low;
      bit [15:0] q_high;
      if (!queue_of_address(address, queue))
        return;
      mem_write_desc(address, d);
      saves++;
      q_saves[queue]++;
      if (stale) begin
        if (p_valid[queue]) begin
          q_low = p_reload_live[queue] ? 16'd0 : p_loaded_quantum[queue];
          check_saved(queue, d, p_desc[queue], p_next[queue], p_lower[queue], p_limit[queue],
                      q_low, p_loaded_quantum[queue]);
          p_valid[queue] = 0;
        end
        note($sformatf("queue %0d saved across the reset", queue));
        return;
      end
      if (q_phase[queue] == UNMAPPED) begin
        fail("axi_save", $sformatf("save of queue %0d, which is not mapped", queue));
        return;
      end
      lower = d_windex(q_desc[queue]);
      if (doorbell_before(queue, issued - SAVE_MARGIN, value))
        lower = queue_latest(queue, lower, value);
      quantum_bounds(queue, q_low, q_high);
      check_saved(queue, d, q_desc[queue], q_next[queue], lower, request_limit(queue), q_low, q_high);
      q_phase[queue] = UNMAPPED;
      q_save_cycle[queue] = cycle;
      q_descw[queue] = d_windex(d);
      q_table_windex[queue] = q_table_valid[queue] ? queue_latest(queue, q_table_windex[queue], d_windex(d)) : d_windex(d);
      q_table_valid[queue] = 1;
      dl_save(queue, issued);
      release_slot(queue);
      note($sformatf("queue %0d saved, read index %h write index %h quantum %0d", queue,
                     d_rindex(d), d_windex(d), d_quantum(d)));
    endfunction

    // dispatch request transferred
    static function void on_request(bit [127:0] r);
      int queue;
      int slot;
      bit [31:0] index;
      bit [31:0] limit;
      bit [511:0] d;
      longint first_cycle;
      longint first_ref;
      int past;
      queue = int'(r[58:48]);
      index = r[95:64];
      slot = int'(r[101:96]);
      requests++;
      grant_window(first_cycle, first_ref);
      transfer_cycle[transfers % 8] = cycle;
      transfer_ref[transfers % 8] = ref_cycles;
      transfers++;
      if (r[63:59] != 0 || r[127:113] != 0)
        fail("request_zero", $sformatf("zero fields set in %h", r));
      if (!epoch_known) begin
        epoch_known = 1;
        epoch = r[103:102];
      end else if (r[103:102] != epoch)
        fail("request_epoch", $sformatf("queue %0d index %h epoch %0d, expected %0d", queue, index, r[103:102], epoch));
      if (q_phase[queue] != MAPPED) begin
        fail("request_mapped", $sformatf("request for queue %0d index %h slot %0d while it is %s", queue, index, slot,
                                         q_phase[queue] == UNMAPPED ? "unmapped" : "moved out of its slot"));
        return;
      end
      take_slot(queue, slot, "request_slot");
      if (index != q_next[queue])
        fail("request_order", $sformatf("queue %0d index %h, expected %h (%s)", queue, index, q_next[queue],
                                        later(index, q_next[queue]) ? "skipped" : "repeated"));
      limit = request_limit(queue);
      if (!later(limit, index))
        fail("request_limit", $sformatf("queue %0d index %h at or past its write index %h", queue, index, limit));
      d = q_desc[queue];
      if (r[47:0] != packet_address(d_ring_base(d), d_log2_size(d), index))
        fail("request_address", $sformatf("queue %0d index %h address %h, expected %h", queue, index, r[47:0],
                                          packet_address(d_ring_base(d), d_log2_size(d), index)));
      if (r[107:104] != d_process(d))
        fail("request_process", $sformatf("queue %0d process %0d, expected %0d", queue, r[107:104], d_process(d)));
      if (r[111:108] != d_priority(d))
        fail("request_priority", $sformatf("queue %0d priority %0d, expected %0d", queue, r[111:108], d_priority(d)));
      past = past_expect(queue, first_cycle, first_ref);
      if (past >= 0 && r[112] != past[0])
        fail("request_deadline", $sformatf("queue %0d index %h bit 112 %0d, expected %0d (threshold %0d, deadline state %0d)",
                                           queue, index, r[112], past, threshold, q_dl_state[queue]));
      q_next[queue] = index + 1;
      q_requests[queue]++;

      // the countdown is disarmed once every packet of the slot is granted
      if (q_dl_state[queue] != DL_OFF) begin
        if (q_next[queue] == limit)
          dl_set(queue, DL_OFF);
        else if (q_dl_state[queue] == DL_ON && maybe_drained(queue, q_next[queue], first_cycle))
          dl_set(queue, DL_MAYBE);
      end
    endfunction

    // map response with status done
    static function void on_map_response(int queue, int slot, longint accepted);
      if (q_phase[queue] != MAPPED || q_fetch_cycle[queue] < accepted)
        fail("map_response", $sformatf("map of queue %0d answered before its descriptor was fetched", queue));
      take_slot(queue, slot, "map_slot");
    endfunction

    // unmap response with status done
    static function void on_unmap_response(int queue, longint accepted);
      if (q_phase[queue] != UNMAPPED || q_save_cycle[queue] < accepted)
        fail("unmap_response", $sformatf("unmap of queue %0d answered before its descriptor was saved", queue));
    endfunction

    // read status beats, with masks for what the state leaves open
    static function void status_expect(int queue, bit quiet, output bit [63:0] beat1, output bit [63:0] mask1,
                                          output bit [63:0] beat2, output bit [63:0] mask2,
                                          output bit [15:0] q_low, output bit [15:0] q_high);
      bit mapped;
      mapped = q_phase[queue] == MAPPED;
      beat1 = '0;
      mask1 = '1;
      beat2 = '0;
      mask2 = '1;
      q_low = 0;
      q_high = 0;
      beat1[38] = mapped;
      beat1[39] = q_registered[queue];
      beat1[43:40] = q_reg_priority[queue];
      beat1[47:44] = q_reg_process[queue];
      if (mapped) begin
        beat1[31:0] = drain_target(queue);
        if (q_slot[queue] != -1)
          beat1[37:32] = 6'(q_slot[queue]);
        else
          mask1[37:32] = '0;
        beat2[31:0] = q_next[queue];
        quantum_bounds(queue, q_low, q_high);
        mask2[47:32] = '0;
      end else begin
        mask1[37:32] = '0;
        beat1[31:0] = q_table_valid[queue] ? q_table_windex[queue] : 32'd0;
      end
      if (!quiet) begin
        mask1[31:0] = '0;
        mask2[31:0] = '0;
        mask2[47:32] = '0;
        mask1[38] = 0;
        mask1[37:32] = '0;
      end
    endfunction

    // core reset: the block forgets its slots and table, software keeps memory
    static function void on_core_reset();
      bit [31:0] value;
      core_resets++;
      if (epoch_known)
        epoch = epoch + 2'd1;
      desc_base = '0;
      reload = 16'd100;
      threshold = 0;
      threshold_open = 0;
      threshold_cycle = cycle;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (q_dl_state[q] != DL_OFF)
          dl_set(q, DL_OFF);
        if (q_phase[q] != UNMAPPED) begin
          p_valid[q] = 1;
          p_desc[q] = q_desc[q];
          p_next[q] = q_next[q];
          p_limit[q] = request_limit(q);
          p_lower[q] = d_windex(q_desc[q]);
          if (doorbell_before(q, cycle - SAVE_MARGIN, value))
            p_lower[q] = queue_latest(q, p_lower[q], value);
          p_loaded_quantum[q] = q_loaded_quantum[q];
          p_reload_live[q] = q_reload_live[q];
        end else
          p_valid[q] = 0;
        q_registered[q] = 0;
        q_register_open[q] = 0;
        q_map_open[q] = 0;
        q_wait_ended[q] = 0;
        q_reg_priority[q] = 0;
        q_reg_process[q] = 0;
        q_table_valid[q] = 0;
        q_table_windex[q] = 0;
        q_host_valid[q] = 0;
        q_hist_count[q] = 0;
        q_phase[q] = UNMAPPED;
        q_slot[q] = -1;
      end
      for (int s = 0; s < NUM_SLOTS; s++)
        slot_owner[s] = -1;
    endfunction

    // after the owed writes of a reset have landed, software state follows memory
    static function void resync(bit [47:0] base);
      bit [511:0] d;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_active[q]) begin
          d = mem_read_desc(base + (48'(q) << 6));
          q_next[q] = d_rindex(d);
          q_descw[q] = d_windex(d);
        end
    endfunction

    // queues whose written packets have not all been requested; without a report, one miss is enough, since
    // the waits call this every cycle
    static function int drain_misses(bit report);
      int misses;
      misses = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_active[q] && q_registered[q] && q_next[q] != drain_target(q)) begin
          if (!report)
            return 1;
          misses++;
          if (report)
            fail("drain", $sformatf("queue %0d requested up to %h of %h (%s)", q, q_next[q], drain_target(q),
                                    q_phase[q] == MAPPED ? "mapped" : q_phase[q] == EVICTED ? "not yet saved" : "unmapped"));
        end
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_phase[q] == EVICTED) begin
          if (!report)
            return 1;
          misses++;
          if (report)
            fail("drain", $sformatf("queue %0d left its slot and was never saved", q));
        end
      return misses;
    endfunction

    // deadline class

    // ref_clk cycles of doubt in a count: where the tick falls, and the core cycles from a port to the slot
    static function longint dl_slack();
      return TICK + longint'(24.0 * ref_per_core) + 1;
    endfunction

    static function longint core_to_ref(longint cycles);
      return longint'(real'(cycles) * ref_per_core) + 1;
    endfunction

    static function longint ceil_ticks(longint span);
      return span <= 0 ? 0 : (span + TICK - 1) / TICK;
    endfunction

    static function longint count_at(longint zero_ref, longint ref_now);
      longint count;
      count = ceil_ticks(zero_ref - ref_now);
      return count > 4095 ? 4095 : count;
    endfunction

    // Time left as the table reads a due time: modulo 16,384 us, and 4,096 or more counts as passed.
    static function longint left_at(longint zero_ref, longint ref_now);
      longint elapsed;
      longint value;
      if (zero_ref > ref_now)
        return count_at(zero_ref, ref_now);
      elapsed = (ref_now - zero_ref) / TICK;
      value = (DUE_RANGE - elapsed % DUE_RANGE) % DUE_RANGE;
      return value >= DUE_AHEAD ? 0 : value;
    endfunction

    static function void count_range(int queue, longint ref_first, longint ref_last, output longint low,
                                     output longint high);
      low = count_at(q_dl_zero_early[queue] - dl_slack(), ref_last);
      high = count_at(q_dl_zero_late[queue] + dl_slack(), ref_first);
    endfunction

    static function void left_range(int queue, longint ref_first, longint ref_last, output longint low,
                                    output longint high);
      low = left_at(q_dl_zero_early[queue] - dl_slack(), ref_last);
      high = left_at(q_dl_zero_late[queue] + dl_slack(), ref_first);
      if (low > high) begin
        low = 0;
        high = 4095;
      end
    endfunction

    static function void dl_set(int queue, int state);
      q_dl_state[queue] = state;
      q_dl_changed[queue] = cycle;
    endfunction

    // A field arms the countdown or records a due time, and either way keeps the earlier deadline. Where it
    // may or may not have counted, the state becomes a maybe that covers both.
    static function void dl_arm(int queue, bit [11:0] field, bit uncertain);
      longint early;
      longint late;
      early = ref_cycles + (longint'(field) - 1) * TICK;
      late = ref_cycles + longint'(field) * TICK;
      case (q_dl_state[queue])
        DL_OFF: begin
          q_dl_zero_early[queue] = early;
          q_dl_zero_late[queue] = late;
          q_dl_state[queue] = uncertain ? DL_MAYBE : DL_ON;
        end
        DL_ON: begin
          q_dl_zero_early[queue] = early < q_dl_zero_early[queue] ? early : q_dl_zero_early[queue];
          if (!uncertain && late < q_dl_zero_late[queue])
            q_dl_zero_late[queue] = late;
        end
        default: begin
          q_dl_zero_early[queue] = early < q_dl_zero_early[queue] ? early : q_dl_zero_early[queue];
          if (!uncertain) begin
            q_dl_zero_late[queue] = late;
            q_dl_state[queue] = DL_ON;
          end else if (late > q_dl_zero_late[queue])
            q_dl_zero_late[queue] = late;
        end
      endcase
      q_dl_changed[queue] = cycle;
      note($sformatf("queue %0d deadline field %0d, state %0d", queue, field, q_dl_state[queue]));
    endfunction

    static function void on_threshold_accept();
      threshold_open++;
    endfunction

    static function void on_threshold_response(bit done, bit [11:0] value);
      threshold_open--;
      if (!done)
        return;
      threshold = value;
      threshold_cycle = cycle;
      if (value == 0)
        for (int q = 0; q < NUM_QUEUES; q++)
          if (q_phase[q] != UNMAPPED && q_dl_state[q] != DL_OFF)
            dl_set(q, DL_OFF);
      note($sformatf("deadline threshold %0d", value));
    endfunction

    // A map takes the due time, wrapped as the table reads it, and arms only when the queue has packets.
    static function void dl_map(int queue, bit [511:0] d);
      longint wrap_span;
      longint elapsed_least;
      longint elapsed_most;
      bit racing;
      if (q_dl_state[queue] == DL_OFF)
        return;
      if (threshold == 0) begin
        dl_set(queue, threshold_open > 0 ? DL_MAYBE : DL_OFF);
        return;
      end
      racing = q_hist_count[queue] > 0 &&
               q_hist_cycle[queue][(q_hist_count[queue] - 1) % HISTORY] + 20 >= q_fetch_issue[queue];
      if (drain_target(queue) == d_rindex(d)) begin
        dl_set(queue, racing ? DL_MAYBE : DL_OFF);
        return;
      end
      wrap_span = (DUE_RANGE - DUE_AHEAD) * TICK;
      elapsed_least = ref_cycles - q_dl_zero_late[queue] - dl_slack();
      elapsed_most = ref_cycles - q_dl_zero_early[queue] + dl_slack();
      if (elapsed_least > wrap_span) begin
        q_dl_zero_early[queue] += DUE_RANGE * TICK;
        q_dl_zero_late[queue] += DUE_RANGE * TICK;
      end else if (elapsed_most > wrap_span)
        q_dl_zero_late[queue] += DUE_RANGE * TICK;
      q_dl_changed[queue] = cycle;
    endfunction

    // The save records the count from its own time, so a count already at zero becomes a due time of now.
    static function void dl_save(int queue, longint issued);
      longint record_first;
      if (q_dl_state[queue] == DL_OFF)
        return;
      record_first = ref_cycles - core_to_ref(cycle - issued + 50);
      if (q_dl_zero_early[queue] < record_first - TICK)
        q_dl_zero_early[queue] = record_first - TICK;
      if (q_dl_zero_late[queue] < ref_cycles)
        q_dl_zero_late[queue] = ref_cycles;
      q_dl_changed[queue] = cycle;
    endfunction

    // The slot's write index at the grant may have been one the queue was rung to, with the next doorbell
    // still on its way, and the countdown then disarmed.
    static function bit maybe_drained(int queue, bit [31:0] value, longint first_cycle);
      int count;
      int first;
      bit matched;
      count = q_hist_count[queue];
      first = count > HISTORY ? count - HISTORY : 0;
      matched = value == q_descw[queue];
      for (int i = first; i < count; i++)
        if (q_hist_value[queue][i % HISTORY] == value)
          matched = 1;
      if (!matched)
        return 0;
      for (int i = first; i < count; i++)
        if (q_hist_cycle[queue][i % HISTORY] + 8 >= first_cycle && later(q_hist_value[queue][i % HISTORY], value))
          return 1;
      return 0;
    endfunction

    // earliest cycle, and its ref_clk count, at which a request transferred now can have been granted
    static function void grant_window(output longint first_cycle, output longint first_ref);
      if (transfers < 8) begin
        first_cycle = 0;
        first_ref = 0;
        return;
      end
      first_cycle = transfer_cycle[transfers % 8] - 16;
      first_ref = transfer_ref[transfers % 8] - core_to_ref(16);
    endfunction

    // Request bit 112 where the pick's deadline flag is certain over the whole grant window: 1 or 0, else -1.
    static function int past_expect(int queue, longint first_cycle, longint first_ref);
      longint low;
      longint high;
      if (!deadline_class)
        return 0;
      if (threshold_open > 0 || threshold_cycle + 2 >= first_cycle)
        return -1;
      if (threshold == 0)
        return 0;
      if (q_dl_changed[queue] + 12 >= first_cycle)
        return -1;
      if (q_dl_state[queue] == DL_OFF)
        return 0;
      high = count_at(q_dl_zero_late[queue] + dl_slack(), first_ref);
      low = count_at(q_dl_zero_early[queue] - dl_slack(), ref_cycles);
      if (q_dl_state[queue] == DL_ON && high < threshold)
        return 1;
      if (low >= threshold)
        return 0;
      return -1;
    endfunction

    // whether a mapped queue is past the threshold now, as far as the model can tell: 1, 0 or -1
    static function int past_now(int queue);
      return past_expect(queue, cycle, ref_cycles);
    endfunction

    // Deadline fields of read status, beat 1 bits 60:48 and beat 2 bits 61:48. Counts are given as ranges
    // with the field's mask bits cleared.
    static function void deadline_status(int queue, bit quiet, longint accepted, longint accepted_ref,
                                         inout bit [63:0] beat1, inout bit [63:0] mask1,
                                         inout bit [63:0] beat2, inout bit [63:0] mask2,
                                         output bit range1, output longint low1, output longint high1,
                                         output bit range2, output longint low2, output longint high2);
      int state;
      bit settled;
      range1 = 0;
      range2 = 0;
      low1 = 0;
      high1 = 0;
      low2 = 0;
      high2 = 0;
      beat1[63:48] = '0;
      beat2[63:48] = '0;
      state = q_dl_state[queue];
      settled = q_dl_changed[queue] + 12 < accepted && threshold_cycle + 2 < accepted && threshold_open == 0;
      if (!deadline_class || (state == DL_OFF && settled))
        return;
      if (!quiet || !settled || q_phase[queue] == EVICTED) begin
        mask1[60:48] = '0;
        mask2[61:48] = '0;
        return;
      end
      if (q_phase[queue] == MAPPED) begin
        range2 = 1;
        mask2[59:48] = '0;
        count_range(queue, accepted_ref, ref_cycles, low2, high2);
        if (state == DL_MAYBE) begin
          low2 = 0;
          mask2[60] = 0;
        end else
          beat2[60] = 1;
        if (state == DL_ON && high2 < threshold)
          beat2[61] = 1;
        else if (low2 < threshold)
          mask2[61] = 0;
      end else begin
        range1 = 1;
        mask1[59:48] = '0;
        left_range(queue, accepted_ref, ref_cycles, low1, high1);
        if (state == DL_MAYBE) begin
          low1 = 0;
          mask1[60] = 0;
        end else
          beat1[60] = 1;
      end
    endfunction

  endclass

endpackage
