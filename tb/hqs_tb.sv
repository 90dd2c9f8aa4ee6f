// Self-checking top-level bench of rotondo_hqs
module hqs_tb;

  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;

  // revision under test
`ifdef HQS_FINAL
  localparam bit FINAL_REVISION = 1;
`else
  localparam bit FINAL_REVISION = 0;
`endif

  // clocks and resets
  logic          clk;
  logic          ref_clk;
  logic          rst_n;
  logic          ref_rst_n;
  logic          axi_aresetn;
  logic          test_mode;
  real           period_ns;
  real           ref_half_ns;

  // ports
  logic [15:0]   scan_out;
  logic          db_valid;
  logic          db_ready;
  logic [63:0]   db_data;
  logic          cfg_req_valid;
  logic          cfg_req_ready;
  logic [63:0]   cfg_req_data;
  logic          cfg_req_last;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready;
  logic [63:0]   cfg_rsp_data;
  logic          cfg_rsp_last;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [3:0]    axi_awid;
  logic [47:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [127:0]  axi_wdata;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [47:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [127:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          disp_valid;
  logic          disp_ready;
  logic [127:0]  disp_data;
  logic          rtn_valid;
  logic [31:0]   rtn_data;

  rotondo_hqs dut (
    .clk            (clk),
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .ref_rst_n      (ref_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_req_data   (cfg_req_data),
    .cfg_req_last   (cfg_req_last),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_last   (cfg_rsp_last),
    .axi_aresetn    (axi_aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .rtn_valid      (rtn_valid),
    .rtn_data       (rtn_data)
  );

  hqs_axi_memory u_memory (
    .clk      (clk),
    .aresetn  (axi_aresetn),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awsize   (axi_awsize),
    .awburst  (axi_awburst),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .wdata    (axi_wdata),
    .wlast    (axi_wlast),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .bid      (axi_bid),
    .bresp    (axi_bresp),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arsize   (axi_arsize),
    .arburst  (axi_arburst),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rid      (axi_rid),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast)
  );

  hqs_dispatcher u_dispatcher (
    .clk         (clk),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .rtn_valid   (rtn_valid),
    .rtn_data    (rtn_data)
  );

  hqs_doorbell_driver u_doorbells (
    .clk       (clk),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .db_data   (db_data)
  );

  hqs_config_port u_config (
    .clk            (clk),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_req_data   (cfg_req_data),
    .cfg_req_last   (cfg_req_last),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_last   (cfg_rsp_last)
  );

  // run state
  string         test_name;
  longint        watchdog_cycles;

  // clocks: the core from +period_ns, the timer at 100 MHz with its own phase
  initial begin
    clk = 0;
    ref_clk = 0;
    period_ns = 1.111;
    ref_half_ns = 5.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    ref_per_core = period_ns / (2.0 * ref_half_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.7;
        forever #(ref_half_ns) ref_clk = ~ref_clk;
      end
    join_none
  end

  // Scenarios that wait for ticks run the timer faster, so that a microsecond takes 90 core cycles rather
  // than 900. The tick bit still holds each value for several core cycles.
  localparam real NORMAL_REF_NS = 10.0;
  localparam real DEADLINE_REF_NS = 1.0;

  task automatic set_ref_period(real ref_period_ns);
    @(negedge ref_clk);
    ref_half_ns = ref_period_ns / 2.0;
    ref_per_core = period_ns / ref_period_ns;
  endtask

  always @(negedge clk)
    cycle++;

  always @(posedge ref_clk)
    if (ref_rst_n)
      ref_cycles++;

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      model::fail("watchdog", $sformatf("run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  // reset table of the core reset
  int     core_low_edges;
  int     core_high_edges;
  bit     core_wait_ready;
  bit     db_ready_rose;
  bit     cfg_ready_rose;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_wait_ready = 0;
    db_ready_rose = 0;
    cfg_ready_rose = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= 3 && (db_ready || cfg_req_ready || disp_valid || cfg_rsp_valid))
        model::fail("reset_ports", $sformatf("%0d edges into rst_n: db_ready %0d cfg_req_ready %0d disp_valid %0d cfg_rsp_valid %0d",
                                      core_low_edges, db_ready, cfg_req_ready, disp_valid, cfg_rsp_valid));
      if (core_low_edges >= 3)
        core_reset_acted = 1;
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      core_wait_ready <= 1;
      db_ready_rose <= 0;
      cfg_ready_rose <= 0;
    end else if (core_wait_ready) begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
      if (db_ready && !db_ready_rose) begin
        db_ready_rose <= 1;
        if (core_high_edges - 1 < 256 || core_high_edges - 1 > 270)
          model::fail("reset_ready_time", $sformatf("db_ready rose %0d cycles after rst_n, expected 256 to 270", core_high_edges - 1));
      end
      if (cfg_req_ready && !cfg_ready_rose) begin
        cfg_ready_rose <= 1;
        if (core_high_edges - 1 < 256 || core_high_edges - 1 > 270)
          model::fail("reset_ready_time", $sformatf("cfg_req_ready rose %0d cycles after rst_n, expected 256 to 270", core_high_edges - 1));
      end
      if (!(db_ready_rose || db_ready) || !(cfg_ready_rose || cfg_req_ready)) begin
        if (disp_valid || cfg_rsp_valid)
          model::fail("reset_ports", "disp_valid or cfg_rsp_valid high before the table was clear");
        if (core_high_edges > 275)
          model::fail("reset_ready_time", "db_ready or cfg_req_ready still low 275 cycles after rst_n");
      end
      if ((db_ready_rose || db_ready) && (cfg_ready_rose || cfg_req_ready)) begin
        core_wait_ready <= 0;
        core_in_reset = 0;
      end
    end
  end

  // unknown values on control outputs once out of reset
  always @(posedge clk)
    if (!core_in_reset && rst_n && $isunknown({db_ready, cfg_req_ready, cfg_rsp_valid, disp_valid, axi_awvalid,
                                               axi_wvalid, axi_arvalid, axi_bready, axi_rready}))
      model::fail("unknown_output", "unknown control output after reset");

  // scenario steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // pins change between edges, since they are asynchronous
  task automatic core_reset_assert();
    @(negedge clk);
    #0.2;
    rst_n = 0;
    core_reset_pin_low = 1;
    core_in_reset = 1;
    model::on_core_reset();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.2;
    rst_n = 1;
    core_reset_pin_low = 0;
  endtask

  task automatic wait_core_ready();
    int limit;
    limit = 400;
    while (core_in_reset && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (core_in_reset)
      model::fail("reset_ready_time", "ports did not come out of reset");
  endtask

  task automatic reset_all();
    rst_n = 0;
    ref_rst_n = 0;
    axi_aresetn = 0;
    core_reset_pin_low = 1;
    core_in_reset = 1;
    wait_cycles(60);
    @(negedge clk);
    #0.3;
    axi_aresetn = 1;
    ref_rst_n = 1;
    core_reset_release();
    wait_core_ready();
  endtask

  task automatic wait_tag(int tag, int limit = 20000);
    while (!tag_done[tag] && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (!tag_done[tag])
      model::fail("cfg_response", $sformatf("no response to tag %0d", tag));
  endtask

  task automatic wait_cfg_idle(int limit = 20000);
    while ((cfg_beats.size() > 0 || cfg_expect.size() > 0 || cfg_req_valid) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      model::fail("cfg_response", $sformatf("%0d packets still without a response", cfg_expect.size()));
  endtask

  task automatic set_base(bit [47:0] base);
    int tag;
    bit [63:0] beats [$];
    tag = host::new_tag();
    beats.push_back(host::header(OP_SET_BASE, 0, tag, 0, 0, 0));
    beats.push_back({16'h0000, base});
    host::send_packet(beats, 1, host::make_expect(OP_SET_BASE, 0, tag, host::status_set(ST_DONE), RSP_PLAIN));
    wait_tag(tag);
    desc_base = {base[47:6], 6'd0};
  endtask

  task automatic set_quantum(bit [15:0] value);
    int tag;
    tag = host::cfg_simple(OP_SET_QUANTUM, 0, host::status_set(ST_DONE), RSP_PLAIN, {16'($urandom), value});
    wait_tag(tag);
    reload = value;
    if (value != 0)
      for (int q = 0; q < NUM_QUEUES; q++)
        if (q_phase[q] == MAPPED)
          q_reload_live[q] = 1;
  endtask

  task automatic wait_doorbells(int limit = 5000);
    while ((doorbell_queue.size() > 0 || queued_offered || (db_valid && !stream_enable)) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      model::fail("doorbell_port", "doorbells not taken");
  endtask

  task automatic wait_drained(int limit, bit returns_held = 0);
    while (host::idle_misses(returns_held) > 0 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) begin
      void'(model::drain_misses(1));
      if (pending_returns > 0 && !returns_held)
        model::fail("drain", $sformatf("%0d returns never sent", pending_returns));
      if (!axi_idle)
        model::fail("drain", "AXI4 transactions still open");
      if (cfg_expect.size() > 0)
        model::fail("drain", $sformatf("%0d configuration packets without a response", cfg_expect.size()));
    end
  endtask

  task automatic register_all(bit [3:0] priority_fixed = 0, bit random_priority = 1);
    foreach (run_queues[i])
      void'(host::cfg_register(run_queues[i], random_priority ? 4'($urandom) : priority_fixed, 4'($urandom)));
    wait_cfg_idle();
  endtask

  task automatic bring_up(bit [15:0] quantum);
    reset_all();
    base_address = 48'h0a5c_0000_0000 | (48'($urandom) << 12);
    set_base(base_address);
    if (quantum != 16'd100)
      set_quantum(quantum);
  endtask

  // request latency of a doorbell to a mapped queue
  task automatic measure_latency(int queue, string label, output int latency);
    bit [31:0] first;
    longint rung;
    first = host_written[queue];
    watch_queue = queue;
    watch_index = first;
    watch_cycle = -1;
    rung = last_doorbell_cycle[queue];
    host::ring_add(queue, 1);
    for (int i = 0; i < 100 && (watch_cycle < 0 || last_doorbell_cycle[queue] == rung); i++)
      @(posedge clk);
    latency = watch_cycle < 0 ? 999 : int'(watch_cycle - 1 - last_doorbell_cycle[queue]);
    $display("latency %s: queue %0d index %h doorbell at %0d, disp_valid from %0d: %0d cycles", label, queue, first,
             last_doorbell_cycle[queue], watch_cycle - 1, latency);
    if (latency > 9)
      model::fail("latency", $sformatf("%s: %0d cycles from doorbell to disp_valid, at most 9", label, latency));
    watch_queue = -1;
  endtask

  task automatic finish_run();
    wait_drained(20000);
    if (core_in_reset)
      model::fail("reset_ready_time", "run ended in reset");
    $display("summary: %0d doorbells, %0d requests, %0d returns, %0d fetches, %0d saves, %0d responses, %0d cycles",
             doorbells, requests, returns_sent, fetches, saves, responses, cycle);
    $display("across resets: %0d read and %0d write responses of older transactions, %0d returns of an older epoch, %0d AXI4 transactions dropped",
             stale_reads, stale_writes, stale_returns, bursts_dropped);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // workload run

  longint window_cycles;
  longint window_doorbells;
  longint window_requests;
  longint window_host_idle;
  longint window_idle_with_work;
  longint window_starved;
  bit     window_active;

  initial begin
    window_active = 0;
    window_cycles = 0;
    window_doorbells = 0;
    window_requests = 0;
    window_host_idle = 0;
    window_idle_with_work = 0;
    window_starved = 0;
  end

  always @(posedge clk)
    if (window_active) begin
      window_cycles++;
      if (db_valid && db_ready)
        window_doorbells++;
      if (!db_valid)
        window_host_idle++;
      if (disp_valid && disp_ready)
        window_requests++;
      if (host::mapped_with_work() == 0)
        window_starved++;
      if (!(disp_valid && disp_ready)) begin
        if (host::mapped_with_work() > 0)
          window_idle_with_work++;
        if (window_cycles - window_requests < 12)
          $display("no request at cycle %0d: disp_valid %0d, %0d mapped queues with work", cycle, disp_valid,
                   host::mapped_with_work());
      end
    end

  task automatic test_workload();
    int list [$];
    int queue;
    int tag;
    real doorbell_rate;
    real dispatch_rate;
    real start_ns;
    longint window_saves;
    longint window_fetches;
    watchdog_cycles = 40000;
    disp_ready_mode = READY_ALWAYS;
    bring_up(16'd1);

    // 96 queues, 12 in each bank
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 12, 16 + b * 3, list);
    foreach (list[i])
      host::new_queue(list[i], 4'(2 + $urandom % 10), 10 + $urandom % 7, $urandom);
    register_all();

    // backlog, then a doorbell every cycle to the least-loaded queue of the next bank
    foreach (list[i])
      host::ring_add(list[i], 64);
    host::stream_clear();
    foreach (list[i])
      host::stream_add(list[i]);
    stream_increment = 1;
    stream_balance = 1;
    stream_enable = 1;
    wait_doorbells();
    for (int i = 0; i < 8000 && host::mapped_count() < NUM_SLOTS; i++)
      @(posedge clk);
    if (host::mapped_count() < NUM_SLOTS)
      model::fail("workload_setup", $sformatf("only %0d queues mapped before the window", host::mapped_count()));
    wait_cycles(200);

    start_ns = $realtime;
    window_saves = saves;
    window_fetches = fetches;
    window_active = 1;
    for (int step = 0; step < 6; step++) begin
      wait_cycles(200);
      queue = host::any_mapped();
      if (queue >= 0) begin
        tag = host::cfg_unmap(queue, host::status_set(ST_DONE, ST_NOT_MAPPED));
        wait_cycles(200);
        tag = host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED));
      end else
        wait_cycles(200);
    end
    window_active = 0;
    stream_enable = 0;
    window_saves = saves - window_saves;
    window_fetches = fetches - window_fetches;

    doorbell_rate = 100.0 * real'(window_doorbells) / real'(window_cycles);
    dispatch_rate = 100.0 * real'(window_requests) / real'(window_cycles);
    $display("window: %0d cycles, %0d doorbells, %0d requests, %0d cycles without a host doorbell", window_cycles,
             window_doorbells, window_requests, window_host_idle);
    $display("window: %0d cycles without a request while mapped queues had work", window_idle_with_work);
    $display("FIGURE doorbell_rate_pct %0.2f", doorbell_rate);
    $display("FIGURE dispatch_rate_pct %0.2f", dispatch_rate);
    $display("FIGURE window_saves %0d", window_saves);
    $display("FIGURE window_fetches %0d", window_fetches);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (window_host_idle > 0)
      model::fail("workload_host", "the bench left cycles without a doorbell in the window");
    if (window_starved > 0)
      model::fail("workload_host", $sformatf("the bench left %0d cycles with no mapped queue holding work", window_starved));
    if (window_doorbells < window_cycles)
      model::fail("doorbell_rate", $sformatf("doorbell rate %0.2f%%, required 100", doorbell_rate));
    if (window_requests < window_cycles)
      model::fail("dispatch_rate", $sformatf("dispatch rate %0.2f%%, required 100", dispatch_rate));
    if (window_saves < 2 || window_fetches < 2)
      model::fail("workload_swaps", $sformatf("%0d saves and %0d fetches in the window, swaps were not running",
                                              window_saves, window_fetches));
    finish_run();
  endtask

  // latency run

  // round-robin and priority of the pick
  int     policy_a;
  int     policy_b;
  int     policy_high;
  int     policy_last;
  int     policy_run;
  bit     policy_seen_a;
  bit     policy_seen_b;
  bit     policy_high_seen;
  longint policy_checked;

  initial begin
    policy_a = -1;
    policy_b = -1;
    policy_high = -1;
    policy_last = -1;
    policy_run = 0;
    policy_seen_a = 0;
    policy_seen_b = 0;
    policy_high_seen = 0;
    policy_checked = 0;
  end

  always @(posedge clk)
    if (disp_valid && disp_ready && !core_reset_pin_low) begin
      int queue;
      int other;
      queue = int'(disp_data[58:48]);
      if (policy_a >= 0 && (queue == policy_a || queue == policy_b)) begin
        other = queue == policy_a ? policy_b : policy_a;
        policy_run = policy_last == queue ? policy_run + 1 : 1;
        if (policy_run > 4 && host::remaining(other) > 3)
          model::fail("pick_round_robin", $sformatf("queue %0d served %0d times in a row while queue %0d of its level waits",
                                                    queue, policy_run, other));
        if (policy_seen_a && policy_seen_b && policy_last == queue && host::remaining(other) > 3) begin
          model::fail("pick_round_robin", $sformatf("queue %0d twice in a row while queue %0d of its level waits with %0d",
                                             queue, other, host::remaining(other)));
        end
        policy_checked++;
        if (queue == policy_a)
          policy_seen_a = 1;
        else
          policy_seen_b = 1;
      end
      if (policy_high >= 0) begin
        if (queue == policy_high)
          policy_high_seen = 1;
        else if (policy_high_seen && host::remaining(policy_high) > 0)
          model::fail("pick_priority", $sformatf("queue %0d served while queue %0d of higher priority waits with %0d",
                                          queue, policy_high, host::remaining(policy_high)));
      end
      policy_last = queue;
    end

  // lone busy slot

  // From the first request of a burst until the queue has nothing left, every cycle must carry a request of
  // that queue, since disp_ready is held high and no other slot has work.
  int        lone_queue;
  bit        lone_started;
  longint    lone_first;
  longint    lone_cycles;
  longint    lone_requests;
  longint    lone_gaps;
  bit [31:0] lone_next;
  real       lone_worst_rate;

  initial begin
    lone_queue = -1;
    lone_started = 0;
    lone_first = 0;
    lone_cycles = 0;
    lone_requests = 0;
    lone_gaps = 0;
    lone_next = 0;
    lone_worst_rate = 100.0;
  end

  always @(posedge clk)
    if (lone_queue >= 0 && !core_reset_pin_low) begin
      bit hit;
      hit = disp_valid && disp_ready && int'(disp_data[58:48]) == lone_queue;
      if (disp_valid && disp_ready && !hit)
        model::fail("lone_slot", $sformatf("queue %0d requested while queue %0d should be busy alone",
                                           int'(disp_data[58:48]), lone_queue));
      if (hit && !lone_started) begin
        lone_started = 1;
        lone_first = cycle;
        lone_next = disp_data[95:64];
      end
      if (lone_started && later(host_written[lone_queue], lone_next)) begin
        lone_cycles++;
        if (hit) begin
          lone_requests++;
          lone_next = disp_data[95:64] + 32'd1;
        end else begin
          lone_gaps++;
          if (lone_gaps == 1)
            model::fail("lone_slot_gap", $sformatf("queue %0d: no request at cycle %0d, first request at %0d, index %h next (disp_valid %0d, disp_ready %0d)",
                                                   lone_queue, cycle, lone_first, lone_next, disp_valid,
                                                   disp_ready));
        end
      end
    end

  // One queue alone is rung with count packets. With extra above zero, a second doorbell of extra packets
  // is rung once the first batch has had requests_before requests.
  task automatic lone_burst(int queue, int count, int extra, int requests_before, string label);
    longint first_doorbell;
    longint second_doorbell;
    longint limit;
    real rate;
    if (host::mapped_with_work() != 0 || doorbell_queue.size() > 0 || db_valid)
      model::fail("lone_slot_scenario", $sformatf("%s: other work present before the burst", label));
    lone_started = 0;
    lone_cycles = 0;
    lone_requests = 0;
    lone_gaps = 0;
    lone_queue = queue;
    host::ring_add(queue, count);
    for (int i = 0; i < 100 && (!lone_started || lone_requests < requests_before); i++)
      @(posedge clk);
    if (!lone_started)
      model::fail("lone_slot", $sformatf("%s: no request within 100 cycles of the doorbell", label));
    first_doorbell = last_doorbell_cycle[queue];

    // The second doorbell's first request is due, at the latency limit of 9 cycles, before the first
    // batch runs out, so the stream must not break. A later doorbell would allow a gap, and the burst then
    // fails as a scenario fault rather than pass on a weaker check.
    second_doorbell = -1;
    if (extra > 0) begin
      host::ring_add(queue, extra);
      for (int i = 0; i < 20 && last_doorbell_cycle[queue] == first_doorbell; i++)
        @(posedge clk);
      second_doorbell = last_doorbell_cycle[queue];
      if (second_doorbell == first_doorbell || second_doorbell + 1 + 9 > lone_first + count)
        model::fail("lone_slot_scenario", $sformatf("%s: second doorbell at cycle %0d, too late for a first request at %0d and %0d packets",
                                                    label, second_doorbell, lone_first, count));
      else
        $display("lone slot %s: second doorbell %0d cycles after the first request, due %0d cycles before the first batch runs out",
                 label, second_doorbell - lone_first, lone_first + count - second_doorbell - 1 - 9);
    end

    limit = 400;
    while (later(host_written[queue], lone_next) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    wait_cycles(12);
    lone_queue = -1;

    rate = lone_cycles > 0 ? 100.0 * real'(lone_requests) / real'(lone_cycles) : 0.0;
    lone_worst_rate = rate < lone_worst_rate ? rate : lone_worst_rate;
    $display("lone slot %s: queue %0d slot %0d, first request %0d cycles after the doorbell, %0d requests in %0d cycles, %0d without one, rate %0.1f%%",
             label, queue, q_slot[queue], lone_first - 1 - first_doorbell, lone_requests, lone_cycles, lone_gaps, rate);
    if (lone_requests != count + extra)
      model::fail("lone_slot", $sformatf("%s: %0d requests of %0d packets", label, lone_requests, count + extra));
    if (lone_gaps > 0 || lone_requests != lone_cycles)
      model::fail("lone_slot", $sformatf("%s: rate %0.1f%%, one request a cycle expected", label, rate));
  endtask

  task automatic test_latency();
    int bank2 [$];
    int others [$];
    int spread [$];
    int fill [$];
    int a;
    int b;
    int c;
    int d;
    int tag;
    int latency;
    int worst;
    memory_timing_t kept;
    watchdog_cycles = 20000;
    return_delay_min = 2;
    return_delay_max = 8;
    bring_up(16'd0);

    host::bank_queues(2, 10, 100, bank2);
    host::bank_queues(5, 1, 300, others);
    host::bank_queues(6, 1, 400, others);
    a = bank2[0];
    b = bank2[1];
    c = others[0];
    d = others[1];
    host::new_queue(a, 4'd8, 12, $urandom);
    host::new_queue(b, 4'd8, 12, $urandom);
    host::new_queue(c, 4'd3, 12, $urandom);
    host::new_queue(d, 4'd12, 12, $urandom);
    register_all();
    foreach (run_queues[i])
      void'(host::cfg_map(run_queues[i]));
    wait_cfg_idle();
    worst = 0;

    // alone
    for (int i = 0; i < 4; i++) begin
      wait_cycles(30);
      measure_latency(a, "alone", latency);
      worst = latency > worst ? latency : worst;
    end

    // after a burst to the same bank, once the backlog has drained
    for (int i = 2; i < 8; i++)
      host::ring(bank2[i], 32'(100 + i));
    host::ring_add(b, 1);
    wait_doorbells();
    wait_cycles(16);
    measure_latency(a, "after a bank burst", latency);
    worst = latency > worst ? latency : worst;

    // the same with doorbells to the other banks in every cycle
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (bank != 2)
        host::bank_queues(bank, 2, 600, spread);
    host::stream_clear();
    foreach (spread[i])
      host::stream_add(spread[i]);
    stream_enable = 1;
    for (int i = 2; i < 8; i++)
      host::ring(bank2[i], 32'(200 + i));
    wait_doorbells();
    wait_cycles(16);
    measure_latency(a, "after a bank burst, other banks busy", latency);
    worst = latency > worst ? latency : worst;
    stream_enable = 0;
    wait_doorbells();
    wait_cycles(40);

    // a lower-priority slot busy
    host::ring_add(c, 300);
    wait_cycles(40);
    measure_latency(a, "lower priority busy", latency);
    worst = latency > worst ? latency : worst;
    measure_latency(d, "higher priority", latency);
    worst = latency > worst ? latency : worst;
    wait_drained(2000);
    $display("FIGURE latency_cycles %0d", worst);

    // two busy slots of one level alternate, a higher one takes every cycle
    policy_a = a;
    policy_b = b;
    host::ring_add(a, 60);
    host::ring_add(b, 60);
    wait_cycles(40);
    policy_high = d;
    host::ring_add(d, 30);
    wait_drained(2000);
    if (policy_checked < 100 || !policy_high_seen)
      model::fail("pick_round_robin", "the pick was not exercised");
    policy_a = -1;
    policy_high = -1;

    // one slot busy alone, granted every cycle
    wait_cycles(20);
    lone_burst(a, 64, 0, 0, "64 packets");
    wait_cycles(20);
    lone_burst(d, 64, 0, 0, "64 packets, another slot");
    for (int count = 3; count <= 5; count++) begin
      wait_cycles(20);
      lone_burst(a, count, 0, 0, $sformatf("%0d packets", count));
    end
    wait_cycles(20);
    lone_burst(a, 16, 16, 0, "16 packets, 16 more at the first request");
    wait_cycles(20);
    lone_burst(a, 24, 8, 10, "24 packets, 8 more after 10 requests");

`ifdef HQS_FINAL
    deadline_pick();
`endif

    // every other slot filled by map packets, then each slot busy alone in turn
    for (int bank = 0; bank < NUM_BANKS; bank++)
      host::bank_queues(bank, NUM_SLOTS / NUM_BANKS, 1000, fill);
    while (fill.size() > NUM_SLOTS - run_queues.size())
      void'(fill.pop_back());
    kept = memory_timing_fast();
    foreach (fill[i]) begin
      host::new_queue(fill[i], 4'($urandom), 10, $urandom);
      void'(host::cfg_register(fill[i], 4'($urandom), 4'($urandom)));
      void'(host::cfg_map(fill[i]));
    end
    wait_cfg_idle();
    memory_timing_restore(kept);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (slot_owner[slot] < 0) begin
        model::fail("lone_slot_scenario", $sformatf("slot %0d holds no queue after %0d maps", slot, run_queues.size()));
        continue;
      end
      wait_cycles(8);
      lone_burst(slot_owner[slot], 8, 0, 0, $sformatf("8 packets in slot %0d", slot));
    end
    $display("FIGURE lone_dispatch_rate_pct %0.1f", lone_worst_rate);
    finish_run();
  endtask

  // toggle run

  task automatic test_toggle();
    int list [$];
    int queue;
    int tag;
    watchdog_cycles = 60000;
    bring_up(16'd1);
    disp_ready_mode = READY_TOGGLE;
    axi_ready_mode = READY_TOGGLE;
    cfg_rsp_ready_mode = READY_TOGGLE;
    rvalid_gap_pct = 30;
    bvalid_gap_pct = 30;
    return_gap_pct = 25;
    cfg_req_gap_pct = 30;

    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 10, 40 + b, list);
    foreach (list[i])
      host::new_queue(list[i], 4'(1 + $urandom % 6), 4 + $urandom % 12, $urandom);
    register_all();
    foreach (list[i])
      host::ring_add(list[i], 16);
    host::stream_clear();
    foreach (list[i])
      host::stream_add(list[i]);
    stream_increment = 1;
    stream_enable = 1;
    for (int step = 0; step < 10; step++) begin
      wait_cycles(250);
      queue = host::any_mapped();
      if (queue >= 0) begin
        void'(host::cfg_unmap(queue, host::status_set(ST_DONE, ST_NOT_MAPPED)));
        void'(host::cfg_read_status(queue, 0));
        void'(host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
      end
    end
    stream_enable = 0;
    if (saves < 4)
      model::fail("toggle_swaps", $sformatf("only %0d saves, swaps were not running", saves));
    finish_run();
  endtask

  // wrap run

  function automatic bit wraps_has(int wraps [$], int queue);
    foreach (wraps[i])
      if (wraps[i] == queue)
        return 1;
    return 0;
  endfunction

  task automatic test_wrap();
    int list [$];
    int wraps [$];
    int queue;
    int tag;
    watchdog_cycles = 60000;
    bring_up(16'd1);
    return_delay_min = 10;
    return_delay_max = 60;

    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 9, 700 + b * 5, list);
    for (int i = 0; i < 6; i++)
      wraps.push_back(list[i * 9]);

    // rings of 2 to 2^24 packets across 2^24, 2^31 and 2^32
    host::new_queue(wraps[0], 4'd7, 1, 32'hffff_fff0);
    host::new_queue(wraps[1], 4'd7, 3, 32'hffff_ff00);
    host::new_queue(wraps[2], 4'd6, 24, 32'h00ff_fff0, 0, 0, 48'hffff_c000_0000);
    host::new_queue(wraps[3], 4'd6, 5, 32'h7fff_fff0);
    host::new_queue(wraps[4], 4'd5, 2, 32'hffff_fffe, 6);
    host::new_queue(wraps[5], 4'd5, 24, 32'hfeff_fff8, 0, 0, 48'h0000_0000_0040);
    foreach (list[i])
      if (!q_active[list[i]])
        host::new_queue(list[i], 4'(1 + $urandom % 5), 6 + $urandom % 8, $urandom);
    register_all();

    foreach (wraps[i])
      void'(host::cfg_map(wraps[i]));
    wait_cfg_idle();
    foreach (list[i])
      if (!wraps_has(wraps, list[i]))
        host::ring_add(list[i], 12);

    // each wrap queue saved and restored just short of its boundary, then just past it
    for (int step = 0; step < 2; step++) begin
      if (step == 1) begin
        set_quantum(16'd0);
        hold_queue = wraps[0];
        hold_index = 32'hffff_fffe;
      end
      foreach (wraps[i])
        host::ring_add(wraps[i], 12);
      wait_cycles(120);

      // a read index short of 2^32 returned while the dispatch index is past it
      if (step == 1) begin
        wait_cycles(100);
        tag = host::cfg_read_status(wraps[0], 0);
        wait_tag(tag);
        if (tag_beat2[tag][31:0] != hold_index)
          model::fail("wrap_return", $sformatf("queue %0d read index %h, last return %h with dispatch index %h",
                                               wraps[0], tag_beat2[tag][31:0], hold_index, q_next[wraps[0]]));
        hold_queue = -1;
        set_quantum(16'd1);
      end
      foreach (wraps[i])
        void'(host::cfg_unmap(wraps[i], host::status_set(ST_DONE, ST_NOT_MAPPED)));
      wait_cfg_idle();
      foreach (wraps[i])
        void'(host::cfg_map(wraps[i], host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
      wait_cfg_idle();
    end

    // then small steps, with preemption around them
    for (int round = 0; round < 12; round++) begin
      foreach (wraps[i])
        host::ring_add(wraps[i], 3 + $urandom % 6);
      if (round % 4 == 3) begin
        queue = wraps[$urandom % wraps.size()];
        void'(host::cfg_unmap(queue, host::status_set(ST_DONE, ST_NOT_MAPPED)));
        wait_cycles(100);
        void'(host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
      end
      wait_cycles(150);
    end
    wait_drained(30000);
    foreach (wraps[i])
      $display("wrap queue %0d: read index now %h, %0d requests, %0d saves", wraps[i], q_next[wraps[i]],
               q_requests[wraps[i]], q_saves[wraps[i]]);
    if (q_next[wraps[0]] > 32'h1000 || q_next[wraps[4]] > 32'h1000)
      model::fail("wrap_scenario", "the 32-bit wrap was not crossed");
    finish_run();
  endtask

  // preempt run

  // doorbell transfers of one watched queue
  int     db_watch_queue;
  longint db_watch_cycles [$];

  initial
    db_watch_queue = -1;

  always @(posedge clk)
    if (db_valid && db_ready && db_watch_queue >= 0 && int'(db_data[42:32]) == db_watch_queue)
      db_watch_cycles.push_back(cycle);

  // count new queues spread over the banks, numbered from start up
  function automatic void spread_queues(int count, int start, ref int list [$]);
    int found [$];
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, (count + NUM_BANKS - 1) / NUM_BANKS, start, found);
    while (found.size() > count)
      void'(found.pop_back());
    foreach (found[i])
      list.push_back(found[i]);
  endfunction

  task automatic register_and_map(int list [$]);
    memory_timing_t kept;
    kept = memory_timing_fast();
    foreach (list[i])
      void'(host::cfg_register(list[i], 4'($urandom), 4'($urandom)));
    wait_cfg_idle();
    foreach (list[i])
      void'(host::cfg_map(list[i]));
    wait_cfg_idle();
    memory_timing_restore(kept);
  endtask

  // Every slot is emptied by unmap packets once the mapped queues have no work left. Queues that wait with
  // work take the freed slots, so the loop repeats until nothing is mapped and nothing waits. The memory
  // answers at once meanwhile, because the 48 saves are most of the time of a scenario.
  task automatic clear_slots();
    memory_timing_t kept;
    disp_ready_mode = READY_ALWAYS;
    kept = memory_timing_fast();
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20000 && (host::mapped_with_work() > 0 || pending_returns > 0 || !axi_idle ||
                                     doorbell_queue.size() > 0 || cfg_expect.size() > 0); i++)
        @(posedge clk);
      if (host::mapped_count() == 0 && model::drain_misses(0) == 0)
        break;
      foreach (run_queues[i])
        if (q_phase[run_queues[i]] == MAPPED)
          void'(host::cfg_unmap(run_queues[i], host::status_set(ST_DONE, ST_NOT_MAPPED)));
      wait_cfg_idle();

      // until a waiting queue's fetch starts, or nothing waits
      for (int i = 0; i < 300 && axi_idle && host::mapped_with_work() == 0 && model::drain_misses(0) > 0; i++)
        @(posedge clk);
    end
    wait_drained(20000);
    memory_timing_restore(kept);
    if (host::mapped_count() != 0)
      model::fail("scenario", $sformatf("%0d queues still mapped after the slots were emptied", host::mapped_count()));
  endtask

  // a mapped queue whose packets have all been requested and returned
  function automatic bit queue_idle(int queue, longint since);
    int slot;
    slot = q_slot[queue];
    if (q_phase[queue] != MAPPED || slot < 0)
      return 0;
    return q_next[queue] == model::request_limit(queue) && slot_returned[slot] == q_next[queue] &&
           slot_return_cycle[slot] > since;
  endfunction

  // Queue Q holds packets 60 to 99 behind busier queues and has a quantum of one tick, so it is the victim
  // for queue W, which comes to wait either before or after Q's quantum runs out. Nothing rings Q again.
  // Queue X, with five ticks, expires later and must give its slot to Q, which then requests 60 to 99.
  task automatic preempt_pending_remap(bit waits_first);
    int busy [$];
    int mapped [$];
    int queue;
    int later_victim;
    int waiting;
    bit [31:0] base;
    longint saved;
    bit [511:0] d;
    clear_slots();
    set_quantum(16'd100);
    spread_queues(NUM_SLOTS + 1, 200, busy);
    queue = busy.pop_back();
    later_victim = busy.pop_back();
    waiting = busy.pop_front();
    foreach (busy[i])
      host::new_queue(busy[i], 4'd6, 8, $urandom, 0, 16'd30000);
    base = $urandom;
    host::new_queue(queue, 4'd2, 8, base + 32'd60, 0, 16'd1);
    host::new_queue(later_victim, 4'd3, 8, $urandom, 0, 16'd5);
    host::new_queue(waiting, 4'd6, 8, $urandom, 0, 16'd30000);
    mapped = busy;
    mapped.push_back(queue);
    mapped.push_back(later_victim);
    void'(host::cfg_register(waiting, 4'd6, 4'd1));
    register_and_map(mapped);

    // nothing is taken, so Q is never granted
    disp_ready_mode = READY_LOW;
    foreach (busy[i])
      host::ring_add(busy[i], 4);
    host::ring_add(later_victim, 4);
    host::ring(queue, base + 32'd100);
    wait_doorbells();
    if (!waits_first) begin
      set_ref_period(DEADLINE_REF_NS);
      wait_ticks(3);
      if (q_saves[queue] != 0)
        model::fail("preempt_pending_scenario", $sformatf("queue %0d saved before any queue waited", queue));
    end
    host::ring_add(waiting, 4);
    for (int i = 0; i < 2500 && q_saves[queue] == 0; i++)
      @(posedge clk);
    if (q_saves[queue] == 0)
      model::fail("preempt_pending_scenario", $sformatf("queue %0d with an expired quantum was not the victim of queue %0d",
                                                        queue, waiting));
    saved = cycle;
    d = model::mem_read_desc(model::desc_address(queue));
    if (d_windex(d) != base + 32'd100 || d_rindex(d) != base + 32'd60)
      model::fail("preempt_pending_save", $sformatf("queue %0d saved with write index %h and read index %h, expected %h and %h",
                                                    queue, d_windex(d), d_rindex(d), base + 32'd100, base + 32'd60));

    // no doorbell from here on, and X's quantum decides the remap
    set_ref_period(DEADLINE_REF_NS);
    for (int i = 0; i < 6000 && q_fetches[queue] < 2; i++)
      @(posedge clk);
    if (q_fetches[queue] < 2)
      model::fail("preempt_pending_remap", $sformatf("queue %0d saved at cycle %0d with packets %h to %h left, not mapped again in %0d cycles",
                                                     queue, saved, base + 32'd60, base + 32'd99, cycle - saved));
    else
      $display("preempt with packets left: queue %0d saved at cycle %0d, mapped again %0d cycles later", queue, saved,
               q_fetch_cycle[queue] - saved);
    disp_ready_mode = READY_ALWAYS;
    for (int i = 0; i < 3000 && q_next[queue] != base + 32'd100; i++)
      @(posedge clk);
    if (q_next[queue] != base + 32'd100)
      model::fail("preempt_pending_remap", $sformatf("queue %0d requested up to %h of %h after its preemption", queue,
                                                     q_next[queue], base + 32'd100));
    set_ref_period(NORMAL_REF_NS);
    clear_slots();
  endtask

  // Every slot holds an idle queue, so queue W's doorbell takes one of them. The victim's slot is learnt
  // once, and each trial rings the queue that holds it a few cycles after W. A doorbell that reaches the
  // slot before the save leaves packets in the saved descriptor, and the queue must be mapped again with
  // no further doorbell.
  task automatic preempt_idle_victim_rung();
    int fill [$];
    int waiting;
    int victim;
    int victim_slot;
    int moved;
    int hits;
    int tag;
    int saves_before [NUM_SLOTS];
    int slots_before [NUM_SLOTS];
    string hit_delays;
    bit [511:0] d;
    memory_timing_t kept;
    clear_slots();
    set_quantum(16'd0);
    spread_queues(NUM_SLOTS + 1, 260, fill);
    waiting = fill.pop_back();
    foreach (fill[i])
      host::new_queue(fill[i], 4'd4, 8, $urandom);
    host::new_queue(waiting, 4'd4, 8, $urandom);
    void'(host::cfg_register(waiting, 4'd4, 4'd1));
    register_and_map(fill);
    victim_slot = -1;
    hits = 0;
    hit_delays = "";

    for (int delay = 0; delay <= 45; delay++) begin
      wait_drained(5000);
      foreach (fill[i]) begin
        saves_before[i] = q_saves[fill[i]];
        slots_before[i] = q_slot[fill[i]];
      end

      // the first trial rings W alone and finds the victim's slot
      victim = victim_slot >= 0 ? slot_owner[victim_slot] : -1;
      host::ring_add(waiting, 2, cycle + 3);
      if (victim >= 0)
        host::ring_add(victim, 2, cycle + 3 + delay);
      wait_doorbells();
      for (int i = 0; i < 2000 && q_phase[waiting] != MAPPED; i++)
        @(posedge clk);
      if (q_phase[waiting] != MAPPED)
        model::fail("idle_victim_scenario", $sformatf("queue %0d not mapped with every slot idle", waiting));
      moved = -1;
      for (int i = 0; i < 2000 && moved < 0; i++) begin
        @(posedge clk);
        foreach (fill[k])
          if (q_saves[fill[k]] != saves_before[k] && moved < 0) begin
            moved = fill[k];
            if (victim_slot < 0)
              victim_slot = slots_before[k];
          end
      end

      // a victim saved with packets left is mapped again on its own
      if (victim >= 0 && moved == victim) begin
        d = model::mem_read_desc(model::desc_address(victim));
        if (d_windex(d) != d_rindex(d)) begin
          hits++;
          hit_delays = {hit_delays, $sformatf(" %0d", delay)};
        end
      end
      for (int i = 0; i < 3000 && model::drain_misses(0) > 0; i++)
        @(posedge clk);
      if (victim >= 0 && q_next[victim] != host_written[victim])
        model::fail("idle_victim_remap", $sformatf("queue %0d rung %0d cycles after queue %0d, saved from slot %0d with %0d packets left, not mapped again",
                                                   victim, delay, waiting, victim_slot, host_written[victim] - q_next[victim]));

      // W leaves, unless it went idle and was moved out itself, and the queue it moved out comes back
      wait_drained(5000);
      kept = memory_timing_fast();
      tag = host::cfg_unmap(waiting, host::status_set(ST_DONE, ST_NOT_MAPPED));
      wait_tag(tag);
      foreach (fill[i])
        if (q_phase[fill[i]] == UNMAPPED)
          void'(host::cfg_map(fill[i]));
      wait_cfg_idle();
      memory_timing_restore(kept);
    end
    $display("idle victim rung: %0d trials with packets in the saved descriptor, at delays%s", hits, hit_delays);
    if (hits == 0)
      model::fail("idle_victim_scenario", "no doorbell reached the victim's slot ahead of its save");
    clear_slots();
  endtask

  // The host rings queue Q every cycle while Q is saved for queue W. Doorbells behind the save's table
  // write go to the table, so the save, W's fetch and a read status sent behind W's doorbell must all finish
  // within RUNG_SAVE_BOUND cycles of that doorbell, while the port takes a doorbell every cycle.
  localparam int RUNG_SAVE_BOUND = 400;
  localparam int RUNG_CYCLES = 500;

  task automatic preempt_rung_victim();
    int busy [$];
    int mapped [$];
    int queue;
    int waiting;
    int tags [4];
    longint start;
    longint saved_at;
    longint fetched_at;
    longint answered_at [4];
    int gaps;
    clear_slots();
    set_quantum(16'd100);
    spread_queues(NUM_SLOTS + 1, 330, busy);
    waiting = busy.pop_front();
    queue = busy.pop_back();
    foreach (busy[i])
      host::new_queue(busy[i], 4'd6, 8, $urandom, 0, 16'd30000);
    host::new_queue(queue, 4'd2, 12, $urandom, 0, 16'd1);
    host::new_queue(waiting, 4'd6, 8, $urandom, 0, 16'd30000);
    mapped = busy;
    mapped.push_back(queue);
    void'(host::cfg_register(waiting, 4'd6, 4'd1));
    register_and_map(mapped);
    disp_ready_mode = READY_LOW;
    foreach (busy[i])
      host::ring_add(busy[i], 4);
    host::ring_add(queue, 8);
    wait_doorbells();
    set_ref_period(DEADLINE_REF_NS);
    wait_ticks(3);
    set_ref_period(NORMAL_REF_NS);

    // W's doorbell, then one to Q in every cycle
    start = cycle + 4;
    host::ring_add(waiting, 4, start);
    for (int i = 1; i <= RUNG_CYCLES; i++)
      host::ring_add(queue, 1, start + i);
    db_watch_queue = queue;
    db_watch_cycles.delete();

    // read status packets every 20 cycles, so that some arrive while the swap runs
    saved_at = -1;
    fetched_at = -1;
    for (int i = 0; i < 4; i++)
      answered_at[i] = -1;
    while (cycle < start + RUNG_CYCLES + 10) begin
      @(posedge clk);
      if (cycle - start < 80 && (cycle - start) % 20 == 10)
        tags[(cycle - start) / 20] = host::cfg_read_status((cycle - start) / 20 % 2 ? waiting : queue, 0);
      if (saved_at < 0 && q_saves[queue] != 0)
        saved_at = cycle;
      if (fetched_at < 0 && q_fetches[waiting] != 0)
        fetched_at = cycle;
      for (int i = 0; i < 4; i++)
        if (cycle - start > i * 20 + 10 && answered_at[i] < 0 && tag_done[tags[i]])
          answered_at[i] = cycle;
    end
    db_watch_queue = -1;
    $display("rung victim: doorbell of queue %0d at cycle %0d, save of queue %0d answered at %0d, fetch at %0d, read status sent at +10, +30, +50, +70 answered at %0d, %0d, %0d, %0d",
             waiting, start, queue, saved_at, fetched_at, answered_at[0], answered_at[1], answered_at[2], answered_at[3]);
    if (saved_at < 0 || saved_at - start > RUNG_SAVE_BOUND)
      model::fail("rung_victim_save", $sformatf("queue %0d rung every cycle: its save not done %0d cycles after queue %0d waited",
                                                queue, RUNG_SAVE_BOUND, waiting));
    if (fetched_at < 0 || fetched_at - start > RUNG_SAVE_BOUND)
      model::fail("rung_victim_swap", $sformatf("queue %0d not fetched %0d cycles after its doorbell, queue %0d rung every cycle",
                                                waiting, RUNG_SAVE_BOUND, queue));
    for (int i = 0; i < 4; i++)
      if (answered_at[i] < 0 || answered_at[i] - start > RUNG_SAVE_BOUND)
        model::fail("rung_victim_config", $sformatf("read status sent %0d cycles into the swap not answered %0d cycles after it began",
                                                    i * 20 + 10, RUNG_SAVE_BOUND));
    gaps = 0;
    for (int i = 1; i < db_watch_cycles.size(); i++)
      if (db_watch_cycles[i] != db_watch_cycles[i - 1] + 1)
        gaps++;
    if (db_watch_cycles.size() != RUNG_CYCLES || gaps != 0)
      model::fail("rung_victim_port", $sformatf("%0d of %0d doorbells to queue %0d taken by cycle %0d, %0d gaps", db_watch_cycles.size(),
                                                RUNG_CYCLES, queue, cycle, gaps));
    clear_slots();
  endtask

  // A queue waits with every slot busy and no quantum that can expire. Once a slot goes idle, the queue
  // must be mapped within IDLE_MAP_BOUND cycles with no other event, then again with the timer held in
  // reset. Between the two, W leaves and the queue it moved out comes back, so that the same queues fill
  // every slot.
  localparam int IDLE_MAP_BOUND = 300;

  task automatic preempt_idle_slot(int start);
    int fill [$];
    int waiting;
    int idle_queue;
    int idle_count;
    int fetched;
    int tag;
    longint released;
    longint first_idle;
    longint mapped_at;
    string timer_note;
    memory_timing_t kept;
    clear_slots();
    set_quantum(16'd100);
    spread_queues(NUM_SLOTS + 1, start, fill);
    waiting = fill.pop_back();
    foreach (fill[i])
      host::new_queue(fill[i], 4'(3 + i % 8), 8, $urandom, 0, 16'd30000);
    host::new_queue(waiting, 4'd5, 8, $urandom);
    void'(host::cfg_register(waiting, 4'd5, 4'd1));
    register_and_map(fill);

    for (int timer_held = 0; timer_held < 2; timer_held++) begin
      timer_note = timer_held ? ", timer in reset" : "";
      if (timer_held) begin
        wait_drained(5000);
        kept = memory_timing_fast();
        tag = host::cfg_unmap(waiting, host::status_set(ST_DONE, ST_NOT_MAPPED));
        wait_tag(tag);
        foreach (fill[i])
          if (q_phase[fill[i]] == UNMAPPED)
            void'(host::cfg_map(fill[i]));
        wait_cfg_idle();
        wait_drained(5000);
        memory_timing_restore(kept);
        if (host::mapped_count() != fill.size() || q_phase[waiting] != UNMAPPED)
          model::fail("idle_slot_scenario", $sformatf("%0d queues mapped and queue %0d %s before the second round",
                                                      host::mapped_count(), waiting,
                                                      q_phase[waiting] == UNMAPPED ? "unmapped" : "not unmapped"));
      end
      fetched = q_fetches[waiting];
      disp_ready_mode = READY_LOW;
      foreach (fill[i])
        host::ring_add(fill[i], 6);
      wait_doorbells();
      wait_cycles(40);
      if (timer_held) begin
        @(negedge ref_clk);
        ref_rst_n = 0;
      end
      host::ring_add(waiting, 5);
      wait_doorbells();
      wait_cycles(400);
      if (q_fetches[waiting] != fetched)
        model::fail("victim_rule", $sformatf("queue %0d mapped while every slot had packets and no quantum had expired%s",
                                             waiting, timer_note));

      // the slots drain, and the first to go idle must take the waiting queue
      disp_ready_mode = READY_ALWAYS;
      released = cycle;
      first_idle = -1;
      mapped_at = -1;
      idle_queue = -1;
      for (int i = 0; i < 4000 && mapped_at < 0; i++) begin
        @(posedge clk);
        if (first_idle < 0)
          foreach (fill[k])
            if (first_idle < 0 && queue_idle(fill[k], released)) begin
              first_idle = cycle;
              idle_queue = fill[k];
            end
        if (q_fetches[waiting] != fetched)
          mapped_at = cycle;
        if (first_idle >= 0 && cycle > first_idle + IDLE_MAP_BOUND)
          break;
      end
      idle_count = 0;
      foreach (fill[k])
        idle_count += queue_idle(fill[k], released);
      if (first_idle < 0)
        model::fail("idle_slot_scenario", $sformatf("no slot went idle%s", timer_note));
      else if (mapped_at < 0)
        model::fail("idle_slot_map", $sformatf("queue %0d waiting, not mapped %0d cycles after slot %0d (queue %0d) went idle at cycle %0d; %0d of %0d slots idle%s",
                                               waiting, cycle - first_idle, q_slot[idle_queue], idle_queue, first_idle, idle_count,
                                               fill.size(), timer_note));
      else
        $display("idle slot%s: queue %0d mapped %0d cycles after slot %0d went idle", timer_note, waiting,
                 mapped_at - first_idle, q_slot[idle_queue]);
      if (timer_held) begin
        @(negedge ref_clk);
        ref_rst_n = 1;
      end
    end
    clear_slots();
  endtask

  task automatic test_preempt();
    int list [$];
    int fill [$];
    int low;
    int waiting;
    int queue;
    int tag;
    int first_saves;
    int lowest_slot;
    int expected;
    memory_timing_t kept;
    watchdog_cycles = 150000;
    bring_up(16'd1);

    // more queues than slots, quantum of one tick
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 9, 900 + b * 7, list);
    foreach (list[i])
      host::new_queue(list[i], 4'(3 + $urandom % 4), 8 + $urandom % 4, $urandom, 0,
                      i % 2 ? 16'(300 + $urandom % 600) : 16'd0);
    register_all();
    foreach (list[i])
      host::ring_add(list[i], 30);
    for (int step = 0; step < 8; step++) begin
      wait_cycles(250);
      for (int i = 0; i < 10; i++)
        host::ring_add(list[$urandom % list.size()], 1 + $urandom % 8);
      queue = host::any_mapped();
      if (queue >= 0) begin
        host::ring_add(queue, 20);
        wait_doorbells();
        void'(host::cfg_unmap(queue, host::status_set(ST_DONE, ST_NOT_MAPPED)));
        wait_cycles(120);
        void'(host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
      end
    end
    wait_drained(30000);
    if (saves < 10)
      model::fail("preempt_swaps", $sformatf("only %0d saves", saves));
    kept = memory_timing_fast();
    foreach (list[i])
      void'(host::cfg_unmap(list[i], host::status_set(ST_DONE, ST_NOT_MAPPED)));
    wait_cfg_idle();
    wait_drained(5000);

    // victim choice with every slot busy and expired
    set_quantum(16'd2);
    host::bank_queues(1, 1, 1500, fill);
    low = fill[0];
    host::new_queue(low, 4'd2, 8, $urandom);
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 8, 1600 + b * 9, fill);
    while (fill.size() > NUM_SLOTS)
      void'(fill.pop_back());
    for (int i = 1; i < fill.size(); i++)
      host::new_queue(fill[i], 4'd5, 8, $urandom);
    host::bank_queues(3, 1, 1900, fill);
    waiting = fill[fill.size() - 1];
    host::new_queue(waiting, 4'd7, 8, $urandom);
    foreach (fill[i])
      void'(host::cfg_register(fill[i], 4'($urandom), 4'($urandom)));
    wait_cfg_idle();
    disp_ready_mode = READY_LOW;
    for (int i = 0; i < NUM_SLOTS; i++)
      void'(host::cfg_map(fill[i]));
    wait_cfg_idle();
    memory_timing_restore(kept);

    // the low queue gets work last, so it is never granted ahead of the others
    for (int i = 1; i < NUM_SLOTS; i++)
      host::ring_add(fill[i], 4);
    wait_doorbells();
    wait_cycles(20);
    host::ring_add(low, 4);
    wait_doorbells();
    set_ref_period(DEADLINE_REF_NS);
    wait_ticks(4);
    wait_cycles(200);

    first_saves = q_saves[low];
    host::ring_add(waiting, 4);
    for (int i = 0; i < 3000 && q_saves[low] == first_saves; i++)
      @(posedge clk);
    if (q_saves[low] == first_saves)
      model::fail("victim_priority", $sformatf("queue %0d of the lowest priority was not the victim", low));
    for (int i = 1; i < NUM_SLOTS; i++)
      if (q_saves[fill[i]] != 0)
        model::fail("victim_priority", $sformatf("queue %0d saved before the lowest-priority queue %0d", fill[i], low));

    // the queue just moved out waits, so the lowest expired slot of priority 5 goes next
    lowest_slot = NUM_SLOTS;
    expected = -1;
    for (int i = 1; i < NUM_SLOTS; i++)
      if (q_slot[fill[i]] >= 0 && q_slot[fill[i]] < lowest_slot) begin
        lowest_slot = q_slot[fill[i]];
        expected = fill[i];
      end
    // the victim may still owe requests held by the low disp_ready, so let them out after it was chosen
    wait_cycles(400);
    disp_ready_mode = READY_ALWAYS;
    for (int i = 0; i < 3000 && q_saves[expected] == 0; i++)
      @(posedge clk);
    for (int i = 1; i < NUM_SLOTS; i++)
      if (q_saves[fill[i]] != 0 && fill[i] != expected)
        model::fail("victim_slot", $sformatf("queue %0d saved, expected queue %0d in the lowest slot %0d", fill[i], expected,
                                      lowest_slot));
    if (q_saves[expected] == 0)
      model::fail("victim_slot", $sformatf("queue %0d in the lowest slot %0d was not the victim", expected, lowest_slot));
    disp_ready_mode = READY_ALWAYS;
    wait_drained(30000);
    set_ref_period(NORMAL_REF_NS);

    preempt_pending_remap(1);
    preempt_pending_remap(0);
    preempt_idle_victim_rung();
    preempt_rung_victim();
    preempt_idle_slot(600);
`ifdef HQS_FINAL
    deadline_preempt();
`endif
    finish_run();
  endtask

  // reset runs

  task automatic traffic_start(int count, int start);
    int list [$];
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, count, start + b * 4, list);
    foreach (list[i])
      host::new_queue(list[i], 4'(2 + $urandom % 5), 8 + $urandom % 6, $urandom);
    register_all();
    foreach (list[i])
      host::ring_add(list[i], 24);
    host::stream_clear();
    foreach (list[i])
      host::stream_add(list[i]);
    stream_increment = 1;
  endtask

  // after a core reset, software sets the block up again from memory
  task automatic restart_queues();
    set_base(base_address);
    model::resync(base_address);
    foreach (run_queues[i])
      if (q_active[run_queues[i]])
        void'(host::cfg_register(run_queues[i], 4'($urandom), 4'($urandom)));
    wait_cfg_idle();
    foreach (run_queues[i])
      if (q_active[run_queues[i]])
        host::ring(run_queues[i], host_written[run_queues[i]]);
  endtask

  // a write address accepted without all of its data
  function automatic bit write_owed();
    return u_memory.write_addresses.size() > u_memory.write_data.size() || u_memory.beat_count > 0;
  endfunction

  task automatic test_reset_core();
    int z;
    int zero_queue;
    int spare [$];
    beat_t cut;
    int tag;
    longint writes;
    bit [31:0] value;
    bit [63:0] beats [$];
    expect_t e;
    watchdog_cycles = 60000;
    bring_up(16'd1);
    traffic_start(9, 1100);
    stream_enable = 1;
    wait_cycles(1500);

    // a read open when the reset comes, its data held until after it
    hold_reads = 1;
    for (int i = 0; i < 4000 && u_memory.reads.size() == 0; i++)
      @(posedge clk);
    if (u_memory.reads.size() == 0)
      model::fail("reset_scenario", "no fetch in flight to cut");
    hold_stale_returns = 1;
    wait_cycles(3);
    z = host::any_mapped();
    stream_enable = 0;
    core_reset_assert();
    wait_cycles(6);

    // doorbell to a queue mapped before the reset, and a packet, both in the first cycle of the ports
    value = host_written[z] + 32'd100;
    host::ring(z, value);
    tag = host::cfg_read_status(z, 0);
    core_reset_release();
    wait_core_ready();
    if (tag_done[tag])
      model::fail("reset_first", "response before the port came out of reset");
    wait_tag(tag);
    for (int i = 0; i < 300 && !axi_write_idle; i++)
      @(posedge clk);
    if (!axi_write_idle)
      model::fail("reset_owed_write", "write burst owed at the reset was not finished");
    wait_cycles(10);
    tag = host::cfg_read_status(z, 1);
    wait_tag(tag);
    if (tag_beat1[tag][31:0] != value || tag_beat1[tag][39:38] != 2'b00)
      model::fail("reset_first", $sformatf("doorbell of the first cycle to queue %0d: status beat %h", z, tag_beat1[tag]));

    // descriptor base and quantum reload are back at zero and 100
    host::bank_queues(4, 1, 1990, spare);
    zero_queue = spare[0];
    host::new_queue(zero_queue, 4'd9, 6, $urandom, 0, 16'd0);
    void'(host::cfg_register(zero_queue, 4'd1, 4'd2));

    // The old read answers alone, while the new fetch waits on another ID, and must not complete it.
    tag = host::cfg_map(zero_queue);
    wait_cycles(30);
    stale_reads_only = 1;
    hold_reads = 0;
    for (int i = 0; i < 500 && stale_reads == 0; i++)
      @(posedge clk);
    wait_cycles(100);
    if (stale_reads == 0 || tag_done[tag])
      model::fail("reset_stale_read", $sformatf("%0d reads of before the reset answered, map of queue %0d %s", stale_reads,
                                                zero_queue, tag_done[tag] ? "answered before its fetch" : "waiting"));
    stale_reads_only = 0;
    wait_tag(tag);
    tag = host::cfg_read_status(zero_queue, 1);
    wait_tag(tag);
    if (tag_beat2[tag][47:32] != 16'd100)
      model::fail("reset_reload", $sformatf("quantum %0d after map, expected the reset reload value 100", tag_beat2[tag][47:32]));
    tag = host::cfg_unmap(zero_queue);
    wait_tag(tag);
    q_registered[zero_queue] = 0;
    q_active[zero_queue] = 0;

    // software starts again
    for (int i = 0; i < 300 && !axi_idle; i++)
      @(posedge clk);
    restart_queues();
    stream_enable = 1;
    wait_cycles(600);
    stream_enable = 0;
    wait_drained(20000, 1);

    // returns of the old epoch come now, to slots that hold other queues
    hold_stale_returns = 0;
    wait_cycles(100);
    foreach (run_queues[i])
      if (q_phase[run_queues[i]] == MAPPED && q_slot[run_queues[i]] >= 0)
        void'(host::cfg_read_status(run_queues[i], 1));
    wait_cfg_idle();

    // a packet cut by the reset, and a write burst owed at it
    stream_enable = 1;
    wait_cycles(300);
    hold_wready = 1;
    if (host::any_mapped() >= 0)
      void'(host::cfg_unmap(host::any_mapped(), host::status_set(ST_DONE, ST_NOT_MAPPED)));
    for (int i = 0; i < 4000 && !write_owed(); i++)
      @(posedge clk);
    if (!write_owed())
      model::fail("reset_scenario", "no save in flight to cut");
    cut.data = host::header(OP_SET_BASE, 0, host::new_tag(), 0, 0, 0);
    cut.last = 0;
    cut.has_expect = 0;
    cfg_beats.push_back(cut);
    while (cfg_beats.size() > 0 || cfg_req_valid)
      @(posedge clk);
    wait_cycles(2);
    stream_enable = 0;
    core_reset_assert();
    wait_cycles(3);
    hold_wready = 0;
    wait_cycles(3);
    beats.push_back({16'h0000, 48'h0000_dead_0000});
    host::send_packet(beats, 0, e);
    tag = host::cfg_read_status(run_queues[0], 0);
    core_reset_release();
    wait_core_ready();
    wait_tag(tag);
    for (int i = 0; i < 300 && !axi_write_idle; i++)
      @(posedge clk);
    if (!axi_write_idle)
      model::fail("reset_owed_write", "write burst owed at the reset was not finished");
    restart_queues();
    wait_drained(20000);
    if (stale_reads == 0 || stale_writes == 0 || stale_returns == 0)
      model::fail("reset_scenario", "no response of before a reset was delivered after it");
`ifdef HQS_FINAL
    deadline_reset_core();
`endif
    finish_run();
  endtask

  task automatic test_reset_ref();
    int fill [$];
    int high;
    int waiting;
    int probe;
    int tag;
    bit [15:0] held_start;
    bit [15:0] held_end;
    bit [15:0] resumed;
    longint reads;
    longint writes;
    longint served;
    memory_timing_t kept;
    watchdog_cycles = 60000;
    bring_up(16'd6);

    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 8, 1200 + b * 3, fill);
    high = fill[0];
    host::new_queue(high, 4'd15, 12, $urandom);
    for (int i = 1; i < NUM_SLOTS; i++)
      host::new_queue(fill[i], 4'd4, 8, $urandom);
    host::bank_queues(0, 1, 1800, fill);
    waiting = fill[NUM_SLOTS];
    host::new_queue(waiting, 4'd4, 8, $urandom);
    probe = fill[5];
    foreach (fill[i])
      void'(host::cfg_register(fill[i], 4'($urandom), 4'($urandom)));
    wait_cfg_idle();
    kept = memory_timing_fast();
    for (int i = 0; i < NUM_SLOTS; i++)
      void'(host::cfg_map(fill[i]));
    wait_cfg_idle();
    memory_timing_restore(kept);

    // every slot has work, only the top one is served, slowly
    disp_ready_mode = READY_RANDOM;
    disp_ready_pct = 10;
    host::ring_add(high, 900);
    for (int i = 1; i < NUM_SLOTS; i++)
      host::ring_add(fill[i], 6);
    wait_doorbells();
    wait_cycles(100);

    // timer reset: quanta hold and no swap starts, dispatch goes on
    @(negedge ref_clk);
    ref_rst_n = 0;
    wait_cycles(40);
    tag = host::cfg_read_status(probe, 0);
    wait_tag(tag);
    held_start = tag_beat2[tag][47:32];
    reads = axi_reads;
    writes = axi_writes;
    served = requests_seen;
    host::ring_add(waiting, 5);
    wait_cycles(2600);
    tag = host::cfg_read_status(probe, 0);
    wait_tag(tag);
    held_end = tag_beat2[tag][47:32];
    if (held_end != held_start)
      model::fail("ref_reset_quantum", $sformatf("quantum of queue %0d went from %0d to %0d in the timer reset", probe, held_start,
                                          held_end));
    if (axi_reads != reads || axi_writes != writes)
      model::fail("ref_reset_quantum", "a swap started while the timer was in reset");
    if (requests_seen - served < 50)
      model::fail("ref_reset_dispatch", "dispatch stopped in the timer reset");
    @(negedge ref_clk);
    ref_rst_n = 1;
    host::ring_add(high, 1);
    tag = host::cfg_read_status(probe, 0);

    // ticks again: the quantum counts and the waiting queue gets a slot
    wait_cycles(2500);
    tag = host::cfg_read_status(probe, 0);
    wait_tag(tag);
    resumed = tag_beat2[tag][47:32];
    $display("quantum of queue %0d: %0d before the timer reset, %0d at its end, %0d after", probe, held_start, held_end, resumed);
    if (!(resumed < held_end && held_end - resumed <= 3))
      model::fail("ref_reset_quantum", $sformatf("quantum went from %0d to %0d in 2.8 us after the timer reset", held_end, resumed));
    for (int i = 0; i < 6000 && q_fetches[waiting] == 0; i++)
      @(posedge clk);
    if (q_fetches[waiting] == 0)
      model::fail("ref_reset_quantum", "the waiting queue was never mapped after the timer reset");
    disp_ready_mode = READY_ALWAYS;
    wait_drained(20000);
    reset_ref_after_tick();
`ifdef HQS_FINAL
    deadline_reset_ref();
`endif
    finish_run();
  endtask

  // The timer's reset must not count as a tick. One queue dispatches 200,000 packets with the dispatcher
  // taking every request. Each trial polls read status until the quantum has just dropped, so that no tick is
  // on its way, asserts ref_rst_n and reads the quantum again 3 us later, before the release. In the final
  // revision the countdown, armed far above the threshold, must hold the same way.
  localparam int REF_RESET_TRIALS = 10;

  task automatic reset_ref_after_tick();
    int list [$];
    int queue;
    int tag;
    int hold_cycles;
    longint sent;
    longint gap;
    longint worst_gap;
    bit [63:0] previous1;
    bit [63:0] previous2;
    bit [63:0] current1;
    bit [63:0] current2;
    bit [63:0] held1;
    bit [63:0] held2;
    host::bank_queues(2, 1, 1960, list);
    queue = list[0];
    set_quantum(16'd2000);
    host::new_queue(queue, 4'd9, 12, $urandom, 0, 16'd2000);
    void'(host::cfg_register(queue, 4'd9, 4'd1));
    tag = host::cfg_map(queue);
    wait_tag(tag);
    if (FINAL_REVISION)
      set_threshold(12'd100);
    disp_ready_mode = READY_ALWAYS;
    host::ring_add(queue, 200000, 0, FINAL_REVISION ? 12'd4000 : 12'd0);
    wait_doorbells();
    wait_cycles(100);
    hold_cycles = int'(3000.0 / period_ns);
    worst_gap = 0;

    for (int trial = 0; trial < REF_RESET_TRIALS; trial++) begin
      sent = cycle;
      read_status(queue, previous1, previous2, 0);
      for (int i = 0; i < 200; i++) begin
        longint asked;
        asked = cycle;
        read_status(queue, current1, current2, 0);
        if (current2[47:32] != previous2[47:32])
          break;
        sent = asked;
        previous1 = current1;
        previous2 = current2;
      end
      if (current2[47:32] != previous2[47:32] - 16'd1 || !current1[38])
        model::fail("ref_reset_scenario", $sformatf("trial %0d: queue %0d quantum went from %0d to %0d, mapped %0d", trial, queue,
                                                    previous2[47:32], current2[47:32], current1[38]));

      @(negedge ref_clk);
      ref_rst_n = 0;
      gap = cycle - sent;
      worst_gap = gap > worst_gap ? gap : worst_gap;
      wait_cycles(hold_cycles);
      read_status(queue, held1, held2, 0);
      @(negedge ref_clk);
      ref_rst_n = 1;

      if (held2[47:32] != current2[47:32])
        model::fail("ref_reset_tick", $sformatf("trial %0d: queue %0d quantum %0d after a tick, %0d after 3 us of ref_rst_n asserted within %0d cycles of it",
                                                trial, queue, current2[47:32], held2[47:32], gap));
      if (FINAL_REVISION && (held2[60] != 1 || current2[60] != 1 || held2[59:48] != current2[59:48]))
        model::fail("ref_reset_tick", $sformatf("trial %0d: queue %0d countdown %0d armed %0d after a tick, %0d armed %0d after 3 us of ref_rst_n",
                                                trial, queue, current2[59:48], current2[60], held2[59:48], held2[60]));
    end
    $display("timer reset after a tick: %0d trials, ref_rst_n asserted at most %0d cycles after the last status that showed the old quantum",
             REF_RESET_TRIALS, worst_gap);
    if (worst_gap > 400)
      model::fail("ref_reset_scenario", $sformatf("ref_rst_n asserted up to %0d cycles after a tick", worst_gap));

    // The queue still holds most of its packets, so it is unmapped and left out of the drain check.
    tag = host::cfg_unmap(queue);
    wait_tag(tag);
    q_active[queue] = 0;
    if (FINAL_REVISION)
      set_threshold(12'd0);
  endtask

  // the fabric's holds end with its reset
  task automatic axi_reset_pulse(int length);
    @(negedge clk);
    #0.4;
    axi_aresetn = 0;
    wait_cycles(length);
    hold_reads = 0;
    hold_wready = 0;
    hold_address_ready = 0;
    @(negedge clk);
    #0.4;
    axi_aresetn = 1;
  endtask

  task automatic test_reset_axi();
    int queue;
    int tag;
    longint fetched;
    watchdog_cycles = 60000;
    bring_up(16'd1);
    axi_ready_mode = READY_RANDOM;
    axi_ready_pct = 50;
    traffic_start(9, 1300);
    stream_enable = 1;
    wait_cycles(1200);

    // cut a write burst after its second beat
    for (int i = 0; i < 4000 && u_memory.beat_count != 2; i++)
      @(posedge clk);
    if (u_memory.beat_count != 2)
      model::fail("axi_reset_scenario", "no write burst to cut");
    hold_wready = 1;
    hold_reads = 1;
    hold_address_ready = 1;
    queue = host::any_mapped();
    if (queue >= 0)
      tag = host::cfg_unmap(queue, host::status_set(ST_DONE, ST_NOT_MAPPED));
    wait_cycles(20);
    axi_reset_pulse(6);
    wait_cycles(800);

    // cut a read burst after its first beat
    for (int i = 0; i < 4000 && !(u_memory.read_active && u_memory.read_beat >= 1); i++)
      @(posedge clk);
    if (!(u_memory.read_active && u_memory.read_beat >= 1))
      model::fail("axi_reset_scenario", "no read burst to cut");
    fetched = fetches;
    axi_reset_pulse(5);
    wait_cycles(600);
    if (fetches == fetched)
      model::fail("axi_reset_reissue", "no fetch finished after the AXI4 reset");

    // reset while an address waits for its ready, the second time in test mode, where the pin acts at once
    for (int bypass = 0; bypass < 2; bypass++) begin
      hold_address_ready = 1;
      for (int i = 0; i < 4000 && !axi_arvalid && !axi_awvalid; i++)
        @(posedge clk);
      if (!axi_arvalid && !axi_awvalid)
        model::fail("axi_reset_scenario", "no address waiting to cut");
      wait_cycles(2);
      @(negedge clk);
      test_mode = bypass;
      reset_bypass = bypass;
      axi_reset_pulse(6);

      // Test mode ends only once the synchronizer has let the reset go as well, or the port would be reset
      // a second time by the switch back and drop an address that the memory has already taken.
      wait_cycles(4);
      @(negedge clk);
      test_mode = 0;
      reset_bypass = 0;
      wait_cycles(600);
    end
    stream_enable = 0;
    wait_drained(20000);
`ifdef HQS_FINAL
    deadline_reset_axi();
`endif
    finish_run();
  endtask

  // configuration run

  // first cycle at which a read of one descriptor is offered
  bit        read_watch_on;
  bit [47:0] read_watch_address;
  longint    read_watch_cycle;

  initial begin
    read_watch_on = 0;
    read_watch_address = 0;
    read_watch_cycle = -1;
  end

  always @(posedge clk)
    if (read_watch_on && read_watch_cycle < 0 && axi_arvalid && axi_araddr == read_watch_address)
      read_watch_cycle = cycle;

  // Queue R waits for a slot while all of them hold packets whose returns are held back, with preemption off.
  // An unmap frees one slot, and a register of R goes in behind it while the unmap waits for those returns.
  // The register ends R's wait, so nothing may be fetched into the freed slot until R is rung again or mapped
  // by a packet. Each round frees another slot, and the rounds end the wait by doorbell and by map in turn.
  localparam int REGISTER_ROUNDS = 4;
  localparam int REGISTER_QUIET = 2000;

  task automatic register_ends_wait();
    int fill [$];
    int queue;
    int victim;
    int slot;
    int unmap_tag;
    int register_tag;
    int tag;
    int requests;
    longint sent;
    longint reads;
    bit [31:0] start;
    bit [31:0] written;
    bit [63:0] beat1;
    bit [63:0] beat2;
    memory_timing_t kept;
    watchdog_cycles += 30000;
    queue = 2000;
    if (q_active[queue] || host::mapped_count() != 0)
      model::fail("bench", $sformatf("queue %0d in use, or %0d queues mapped", queue, host::mapped_count()));

    // every slot mapped, R registered and not mapped
    set_quantum(16'd0);
    disp_ready_mode = READY_ALWAYS;
    spread_queues(NUM_SLOTS, 1300, fill);
    foreach (fill[i])
      host::new_queue(fill[i], 4'd5, 8, $urandom);
    host::new_queue(queue, 4'd3, 8, 32'd999);
    void'(host::cfg_register(queue, 4'd3, 4'd3));
    register_and_map(fill);
    if (host::mapped_count() != NUM_SLOTS)
      model::fail("register_wait_scenario", $sformatf("%0d of %0d slots mapped", host::mapped_count(), NUM_SLOTS));
    return_delay_min = 2;
    return_delay_max = 4;
    read_watch_address = model::desc_address(queue);

    for (int round = 0; round < REGISTER_ROUNDS; round++) begin
      slot = 2 + round * 15;
      victim = slot_owner[slot];
      start = host_written[queue];
      written = start + 32'd5;

      // two packets requested in every slot, none returned
      hold_returns = 1;
      released_queue = -1;
      foreach (fill[i])
        host::ring_add(fill[i], 2);
      wait_doorbells();
      for (int i = 0; i < 2000 && pending_returns < 2 * NUM_SLOTS; i++)
        @(posedge clk);
      if (pending_returns != 2 * NUM_SLOTS || victim < 0)
        model::fail("register_wait_scenario", $sformatf("round %0d: %0d returns held, slot %0d holds queue %0d", round,
                                                        pending_returns, slot, victim));

      // R rung, with no slot free, idle or expired
      read_watch_cycle = -1;
      read_watch_on = 1;
      host::ring(queue, written);
      wait_doorbells();
      wait_cycles(REGISTER_QUIET);
      if (read_watch_cycle >= 0)
        model::fail("register_wait_victim", $sformatf("round %0d: queue %0d fetched at cycle %0d with returns outstanding in every slot and preemption off",
                                                      round, queue, read_watch_cycle));

      // the unmap waits for the victim's returns while the register is taken in behind it
      sent = cycle;
      reads = axi_reads;
      read_watch_cycle = -1;
      unmap_tag = host::cfg_unmap(victim);
      register_tag = host::cfg_register(queue, 4'd3, 4'd3, host::status_set(ST_DONE, ST_ALREADY_MAPPED));
      wait_cycles(100);
      if (tag_done[unmap_tag] || tag_accepted[register_tag] < sent)
        model::fail("register_wait_scenario", $sformatf("round %0d: unmap of queue %0d %s, register of queue %0d %s", round,
                                                        victim, tag_done[unmap_tag] ? "answered" : "waiting", queue,
                                                        tag_accepted[register_tag] < sent ? "not taken" : "taken"));
      released_queue = victim;
      wait_tag(register_tag);
      wait_cycles(REGISTER_QUIET);
      if (tag_status[register_tag] != ST_DONE)
        model::fail("register_wait_scenario", $sformatf("round %0d: queue %0d mapped before its register ran (status %0d)",
                                                        round, queue, tag_status[register_tag]));
      if (read_watch_cycle >= 0)
        model::fail("register_wait", $sformatf("round %0d: queue %0d rung to %h, then registered behind the unmap of queue %0d from slot %0d: descriptor read at cycle %0d, %0d cycles after the register's response, with no doorbell or map since",
                                               round, queue, written, victim, slot, read_watch_cycle,
                                               read_watch_cycle - tag_cycle[register_tag]));
      if (axi_reads != reads)
        model::fail("register_wait_slot", $sformatf("round %0d: %0d descriptors read within %0d cycles of the unmap that freed slot %0d, with no queue waiting",
                                                    round, axi_reads - reads, cycle - sent, slot));
      read_status(queue, beat1, beat2);
      if (beat1[38] || !beat1[39] || beat1[31:0] != 0)
        model::fail("register_wait_status", $sformatf("round %0d: queue %0d after its register: mapped %0d registered %0d write index %h, expected 0, 1 and 0",
                                                      round, queue, beat1[38], beat1[39], beat1[31:0]));
      read_watch_on = 0;

      // R rung again, or mapped by packet with nothing to request until it is rung
      requests = q_requests[queue];
      if (round % 2 == 1) begin
        tag = host::cfg_map(queue);
        wait_tag(tag);
        if (tag_slot[tag] != slot)
          model::fail("register_wait_map", $sformatf("round %0d: queue %0d mapped into slot %0d, slot %0d was the free one",
                                                     round, queue, tag_slot[tag], slot));
        wait_cycles(200);
        if (q_requests[queue] != requests)
          model::fail("register_wait_map", $sformatf("round %0d: queue %0d mapped by packet made %0d requests, its write index forgotten by the register",
                                                     round, queue, q_requests[queue] - requests));
      end
      host::ring(queue, written);
      wait_doorbells();
      for (int i = 0; i < 2000 && q_next[queue] != written; i++)
        @(posedge clk);
      if (q_next[queue] != written)
        model::fail("register_wait_rung", $sformatf("round %0d: queue %0d rung again to %h, requested up to %h",
                                                    round, queue, written, q_next[queue]));
      read_status(queue, beat1, beat2, 0);
      if (!beat1[38] || beat1[37:32] != 6'(slot))
        model::fail("register_wait_rung", $sformatf("round %0d: queue %0d rung again: mapped %0d in slot %0d, expected slot %0d",
                                                    round, queue, beat1[38], beat1[37:32], slot));

      // R leaves and the victim comes back to its slot
      hold_returns = 0;
      released_queue = -1;
      wait_drained(3000);
      kept = memory_timing_fast();
      tag = host::cfg_unmap(queue);
      wait_tag(tag);
      tag = host::cfg_map(victim);
      wait_tag(tag);
      memory_timing_restore(kept);
    end
    return_delay_min = 2;
    return_delay_max = 24;
    clear_slots();
  endtask

  task automatic test_config();
    int list [$];
    int fill [$];
    int q1;
    int q2;
    int q3;
    int q4;
    int q5;
    int unused;
    int tag;
    int slot;
    int owners [NUM_SLOTS];
    int owner_saves [NUM_SLOTS];
    int errored [$];
    longint writes;
    longint edges;
    bit [63:0] beats [$];
    expect_t e;
    memory_timing_t kept;
    watchdog_cycles = 40000;
    bring_up(16'd0);
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 1, 50 + b * 11, list);
    q1 = list[0];
    q2 = list[1];
    q3 = list[2];
    q4 = list[3];
    q5 = list[4];
    unused = list[5];
    host::new_queue(q1, 4'd3, 8, $urandom);
    host::new_queue(q2, 4'd6, 8, $urandom, 0, 16'd777);
    host::new_queue(q3, 4'd6, 8, $urandom, 0, 16'd0);
    host::new_queue(q4, 4'd9, 4, $urandom);
    host::new_queue(q5, 4'd9, 4, $urandom, 0, 16'd5);

    // unsupported opcodes, and the deadline threshold, reserved in the base revision
    void'(host::cfg_simple(4'd0, q1, host::status_set(ST_UNSUPPORTED), RSP_PLAIN));
    if (FINAL_REVISION) begin
      void'(host::cfg_threshold(12'h123));
      void'(host::cfg_threshold(12'h000));
    end else
      void'(host::cfg_simple(OP_SET_DEADLINE, q1, host::status_set(ST_UNSUPPORTED), RSP_PLAIN, 32'h0000_0123));
    void'(host::cfg_simple(4'd8, q1, host::status_set(ST_UNSUPPORTED), RSP_PLAIN));
    void'(host::cfg_simple(4'd15, q2, host::status_set(ST_UNSUPPORTED), RSP_PLAIN));

    // malformed: lengths off the table, a header bit after the first beat
    tag = host::new_tag();
    beats = '{host::header(OP_REGISTER, q1, tag, 4'd1, 4'd1, 0), 64'h0000_0000_0000_0001};
    host::send_packet(beats, 1, host::make_expect(OP_REGISTER, q1, tag, host::status_set(ST_MALFORMED), RSP_PLAIN));
    tag = host::new_tag();
    beats = '{host::header(OP_SET_BASE, 0, tag, 0, 0, 0)};
    host::send_packet(beats, 1, host::make_expect(OP_SET_BASE, 0, tag, host::status_set(ST_MALFORMED), RSP_PLAIN));
    tag = host::new_tag();
    beats = '{host::header(OP_SET_BASE, 0, tag, 0, 0, 0), 64'h0000_0bad_0000_0000, 64'h0};
    host::send_packet(beats, 1, host::make_expect(OP_SET_BASE, 0, tag, host::status_set(ST_MALFORMED), RSP_PLAIN));
    tag = host::new_tag();
    beats = '{host::header(OP_SET_BASE, 0, tag, 0, 0, 0), 64'h8000_0bad_0000_0000};
    host::send_packet(beats, 1, host::make_expect(OP_SET_BASE, 0, tag, host::status_set(ST_MALFORMED), RSP_PLAIN));
    tag = host::new_tag();
    beats = '{host::header(OP_READ_STATUS, q1, tag, 0, 0, 0), 64'h0};
    host::send_packet(beats, 1, host::make_expect(OP_READ_STATUS, q1, tag, host::status_set(ST_MALFORMED), RSP_PLAIN));

    // beats without a header are dropped up to their last beat
    beats = '{64'h0000_0000_0000_0001, 64'h0000_0000_0000_0002};
    host::send_packet(beats, 0, e);
    beats = '{host::header(OP_REGISTER, q1, 0, 4'd1, 4'd1, 0) & ~64'h8000_0000_0000_0000};
    host::send_packet(beats, 0, e);
    void'(host::cfg_read_status(q1, 1));
    wait_cfg_idle();

    // unregistered queue: the doorbell is recorded, and register forgets it
    host::ring(q1, 32'h0000_0100);
    wait_doorbells();
    wait_cycles(20);
    void'(host::cfg_read_status(q1, 1));
    void'(host::cfg_register(q1, 4'd3, 4'd5));
    void'(host::cfg_read_status(q1, 1));
    void'(host::cfg_read_status(unused, 1));

    // refusals
    void'(host::cfg_map(q2, host::status_set(ST_NOT_REGISTERED)));
    void'(host::cfg_unmap(q1, host::status_set(ST_NOT_MAPPED)));
    void'(host::cfg_unmap(q3, host::status_set(ST_NOT_MAPPED)));
    wait_cfg_idle();
    void'(host::cfg_register(q2, 4'd11, 4'd12));
    wait_cfg_idle();
    writes = axi_writes;
    tag = host::cfg_map(q2);
    wait_tag(tag);
    if (axi_writes != writes)
      model::fail("map_victim", "a save ran although free slots were left");
    void'(host::cfg_map(q2, host::status_set(ST_ALREADY_MAPPED)));
    void'(host::cfg_register(q2, 4'd1, 4'd1, host::status_set(ST_ALREADY_MAPPED)));
    void'(host::cfg_read_status(q2, 1));
    wait_cfg_idle();

    // a descriptor quantum of zero loads the reload value
    set_quantum(16'd50);
    void'(host::cfg_register(q3, 4'd2, 4'd2));
    void'(host::cfg_map(q3));
    void'(host::cfg_read_status(q3, 1));
    wait_cfg_idle();
    set_quantum(16'd0);

    // traffic, then the indices in status and in the saved descriptor
    host::ring_add(q2, 10);
    wait_drained(2000);
    void'(host::cfg_read_status(q2, 1));
    wait_cycles(SAVE_MARGIN + 10);
    void'(host::cfg_unmap(q2));
    void'(host::cfg_read_status(q2, 1));
    wait_cfg_idle();

    // packets that arrive during a swap wait for it
    void'(host::cfg_register(q4, 4'd4, 4'd4));
    wait_cfg_idle();
    host::ring_add(q4, 5);
    for (int i = 0; i < 500 && q_phase[q4] == UNMAPPED && u_memory.reads.size() == 0; i++)
      @(posedge clk);
    tag = host::cfg_read_status(q4, 0);
    wait_tag(tag);
    if (!tag_beat1[tag][38] || tag_beat1[tag][31:0] != host_written[q4])
      model::fail("cfg_during_swap", $sformatf("status of queue %0d during its swap: %h", q4, tag_beat1[tag]));
    wait_drained(2000);
    void'(host::cfg_unmap(q4));
    tag = host::cfg_read_status(q4, 0);
    wait_tag(tag);
    if (tag_beat1[tag][38])
      model::fail("cfg_during_swap", $sformatf("queue %0d still mapped in the status after its unmap", q4));

    // AXI4 error responses: done, with status 6
    void'(host::cfg_register(q5, 4'd7, 4'd7));
    wait_cfg_idle();
    error_resp = 2'b11;
    error_read_queue = q5;
    void'(host::cfg_map(q5, host::status_set(ST_AXI_ERROR)));
    wait_cfg_idle();
    host::ring_add(q5, 3);
    wait_drained(2000);
    error_resp = 2'b10;
    error_write_queue = q5;
    wait_cycles(SAVE_MARGIN + 10);
    void'(host::cfg_unmap(q5, host::status_set(ST_AXI_ERROR)));
    wait_cfg_idle();

    // every slot taken by an idle queue: the map takes one of them
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, 8, 1000 + b * 13, fill);
    foreach (fill[i])
      host::new_queue(fill[i], 4'(1 + $urandom % 9), 6, $urandom);
    for (int i = 0; i < NUM_SLOTS; i++)
      void'(host::cfg_register(fill[i], 4'd1, 4'd1));
    wait_cfg_idle();
    kept = memory_timing_fast();
    for (int i = 0; i < NUM_SLOTS - 1; i++)
      void'(host::cfg_map(fill[i]));
    wait_cfg_idle();
    memory_timing_restore(kept);
    writes = axi_writes;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      owners[s] = slot_owner[s];
      owner_saves[s] = owners[s] >= 0 ? q_saves[owners[s]] : 0;
    end
    tag = host::cfg_map(fill[NUM_SLOTS - 1]);
    wait_tag(tag);
    if (axi_writes == writes)
      model::fail("map_victim", "a map with every slot taken saved no victim");
    slot = tag_slot[tag];
    if (owners[slot] < 0 || q_saves[owners[slot]] == owner_saves[slot])
      model::fail("map_victim", $sformatf("slot %0d given to queue %0d before its queue %0d was saved", slot,
                                          fill[NUM_SLOTS - 1], owners[slot]));

    // Every slot still idle, and a map whose victim is saved. Beat 2 of the new descriptor carries the error,
    // and its last beat comes on the edge of the victim's write response.
    for (int k = 0; k < 2; k++) begin
      int queue;
      queue = fill[NUM_SLOTS + k];
      void'(host::cfg_register(queue, 4'd1, 4'd1));
      wait_cfg_idle();
      kept = memory_timing_fast();
      writes = axi_writes;
      edges = aligned_edges;
      error_resp = k ? 2'b11 : 2'b10;
      error_read_queue = queue;
      error_read_beat = 2;
      align_queue = queue;
      tag = host::cfg_map(queue, host::status_set(ST_AXI_ERROR));
      wait_tag(tag);
      memory_timing_restore(kept);
      if (axi_writes == writes || aligned_edges == edges)
        model::fail("map_error_scenario", $sformatf("map of queue %0d: %0d saves, last read beat %s the write response",
                                                    queue, axi_writes - writes, aligned_edges == edges ? "not on the edge of" : "with"));
      if (tag_status[tag] != ST_AXI_ERROR || tag_slot[tag] != 0)
        model::fail("map_read_error", $sformatf("map of queue %0d, %s on read beat 2, last beat with the victim's write response: status %0d slot %0d, expected 6 and 0",
                                                queue, k ? "DECERR" : "SLVERR", tag_status[tag], tag_slot[tag]));
      errored.push_back(queue);
    end
    error_resp = 2'b10;

    foreach (fill[i])
      if (q_phase[fill[i]] == MAPPED && q_slot[fill[i]] >= 0)
        void'(host::cfg_unmap(fill[i]));
    foreach (errored[i])
      void'(host::cfg_unmap(errored[i], host::status_set(ST_DONE, ST_NOT_MAPPED)));
    void'(host::cfg_unmap(q3));
    wait_cfg_idle();
    wait_drained(5000);
    register_ends_wait();
`ifdef HQS_FINAL
    deadline_config();
    deadline_status_moment();
`endif
    finish_run();
  endtask

  // protocol run

  // Table index older than half the index range at the save. The queue records W0 while unmapped, is mapped,
  // returns a few packets and is then rung 2^31 - 1 past its read index, so that W0 looks later than the
  // slot's write index. A table that kept W0 from the map would win the save's compare.
  task automatic protocol_far_doorbell();
    int list [$];
    int queue;
    int tag;
    bit [31:0] first;
    bit [31:0] far;
    bit [31:0] saved_rindex;
    bit [511:0] d;
    int earlier_requests;
    host::bank_queues(1, 1, 60, list);
    queue = list[0];
    first = $urandom;
    host::new_queue(queue, 4'd3, 4, first);
    void'(host::cfg_register(queue, 4'd3, 4'd1));
    wait_cfg_idle();

    // recorded while unmapped, then a few packets dispatched and returned
    host::ring(queue, first + 32'd1);
    wait_doorbells();
    void'(host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
    wait_cfg_idle();
    host::ring(queue, first + 32'd4);
    wait_drained(3000);
    if (q_next[queue] != first + 32'd4)
      model::fail("protocol_scenario", $sformatf("queue %0d not dispatched up to %h", queue, first + 32'd4));

    // far doorbell, then the unmap once it is well inside the save's window
    far = first + 32'd4 + 32'h7fff_ffff;
    host::ring(queue, far);
    wait_doorbells();
    wait_cycles(SAVE_MARGIN + 20);
    tag = host::cfg_unmap(queue);
    wait_tag(tag);
    d = model::mem_read_desc(model::desc_address(queue));
    saved_rindex = d_rindex(d);
    if (d_windex(d) != far)
      model::fail("protocol_far_save", $sformatf("queue %0d saved write index %h, rung %h", queue, d_windex(d), far));
    tag = host::cfg_read_status(queue, 1);
    wait_tag(tag);
    if (tag_beat1[tag][31:0] != far || tag_beat1[tag][38])
      model::fail("protocol_far_table", $sformatf("queue %0d unmapped with table write index %h, rung %h", queue,
                                                  tag_beat1[tag][31:0], far));

    // the remap takes the far index and goes on from the saved read index
    earlier_requests = q_requests[queue];
    tag = host::cfg_map(queue);
    wait_tag(tag);
    tag = host::cfg_read_status(queue, 0);
    wait_tag(tag);
    if (tag_beat1[tag][31:0] != far || !tag_beat1[tag][38])
      model::fail("protocol_far_remap", $sformatf("queue %0d remapped with write index %h, expected %h", queue,
                                                  tag_beat1[tag][31:0], far));
    wait_cycles(50);
    if (q_requests[queue] - earlier_requests < 20)
      model::fail("protocol_far_remap", $sformatf("queue %0d made %0d requests from %h after its remap", queue,
                                                  q_requests[queue] - earlier_requests, saved_rindex));

    // The queue holds 2^31 packets, so it is unmapped and left out of the drain check.
    tag = host::cfg_unmap(queue);
    wait_tag(tag);
    q_active[queue] = 0;
    wait_drained(3000);
  endtask

  // Three doorbells to one unmapped queue in consecutive cycles. The third comes while the bank reads the
  // FIFO entry of the second, and must not be merged into it. Zero to three doorbells to other queues of the
  // bank go first, which leaves the FIFO at each depth and moves the merge over its entries.
  task automatic fifo_merge_round(int bank, int lead, int start, bit registered);
    int list [$];
    int queue;
    int tag;
    bit [31:0] base;
    host::bank_queues(bank, lead + 1, start, list);
    queue = list[0];
    base = $urandom;
    if (registered) begin
      host::new_queue(queue, 4'd4, 6, base);
      void'(host::cfg_register(queue, 4'd4, 4'd2));
      wait_cfg_idle();
    end
    for (int i = 1; i <= lead; i++)
      host::ring(list[i], $urandom);
    db_watch_queue = queue;
    db_watch_cycles.delete();
    for (int i = 1; i <= 3; i++)
      host::ring(queue, base + 32'(i));
    wait_doorbells();
    wait_cycles(30);
    db_watch_queue = -1;
    if (db_watch_cycles.size() != 3)
      model::fail("protocol_scenario", $sformatf("%0d doorbells to queue %0d seen", db_watch_cycles.size(), queue));
    else if (lead == 0 && (db_watch_cycles[1] != db_watch_cycles[0] + 1 || db_watch_cycles[2] != db_watch_cycles[1] + 1))
      model::fail("protocol_scenario", $sformatf("doorbells to queue %0d at cycles %0d, %0d and %0d", queue,
                                                 db_watch_cycles[0], db_watch_cycles[1], db_watch_cycles[2]));

    // the table, or the slot of the map that follows, holds the newest index
    if (registered) begin
      void'(host::cfg_map(queue, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
      wait_drained(3000);
      if (q_next[queue] != base + 32'd3)
        model::fail("protocol_fifo_merge", $sformatf("queue %0d dispatched up to %h after doorbells to %h", queue,
                                                     q_next[queue], base + 32'd3));
    end else begin
      tag = host::cfg_read_status(queue, 1);
      wait_tag(tag);
      if (tag_beat1[tag][31:0] != base + 32'd3)
        model::fail("protocol_fifo_merge", $sformatf("queue %0d table write index %h after doorbells to %h", queue,
                                                     tag_beat1[tag][31:0], base + 32'd3));
      for (int i = 1; i <= lead; i++)
        void'(host::cfg_read_status(list[i], 1));
      wait_cfg_idle();
    end
  endtask

  task automatic protocol_fifo_merge();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int lead = 0; lead < 4; lead++)
        fifo_merge_round(bank, lead, 1100 + lead * 64, 0);
    fifo_merge_round(3, 0, 1400, 1);
    fifo_merge_reordered();
  endtask

  // Queue 90 is rung by two producers, to 1020 and then to 1008, behind doorbells to queues 0 and 9 of its
  // bank. Neither of those is registered, so each costs the bank a write-back, and the two doorbells to 90
  // are merged in the FIFO. The slot must keep 1020.
  task automatic fifo_merge_reordered();
    int queue;
    int tag;
    queue = 90;
    if (q_active[queue] || q_registered[0] || q_registered[9] || bank_of(0) != bank_of(queue) || bank_of(9) != bank_of(queue))
      model::fail("bench", $sformatf("queue %0d in use, or queues 0 and 9 registered or not of its bank", queue));
    host::new_queue(queue, 4'd4, 10, 32'd1000);
    void'(host::cfg_register(queue, 4'd4, 4'd2));
    void'(host::cfg_map(queue));
    wait_cfg_idle();
    return_delay_min = 2;
    return_delay_max = 4;
    unordered_queue = queue;
    wait_cycles(20);

    db_watch_queue = queue;
    db_watch_cycles.delete();
    host::ring(0, host_written[0] + 32'd1);
    host::ring(9, host_written[9] + 32'd1);
    host::ring(queue, 32'd1020);
    host::ring(queue, 32'd1008);
    wait_doorbells();
    wait_cycles(2);
    db_watch_queue = -1;
    if (db_watch_cycles.size() != 2 || last_doorbell_cycle[9] != last_doorbell_cycle[0] + 1 ||
        db_watch_cycles[0] != last_doorbell_cycle[9] + 1 || db_watch_cycles[1] != db_watch_cycles[0] + 1)
      model::fail("protocol_scenario", $sformatf("doorbells to queues 0, 9 and %0d not on consecutive edges", queue));

    for (int i = 0; i < 300 && q_next[queue] != 32'd1020; i++)
      @(posedge clk);
    if (q_next[queue] != 32'd1020)
      model::fail("protocol_fifo_reordered", $sformatf("queue %0d rung to 1020 and then 1008 in one bank FIFO: packets 1000 to %0d requested, expected 1000 to 1019",
                                                       queue, q_next[queue] - 32'd1));
    wait_drained(3000);
    tag = host::cfg_unmap(queue);
    wait_tag(tag);
    unordered_queue = -1;
    return_delay_min = 2;
    return_delay_max = 24;
  endtask

  // Unmap and at once map again, with the write response of the save held back. The fetch must wait for it,
  // or it reads the read index of before the save and repeats packets.
  task automatic protocol_save_then_fetch();
    int list [$];
    int queue;
    int unmap_tag;
    int map_tag;
    bit [47:0] address;
    bit saw_write;
    host::bank_queues(6, 1, 300, list);
    queue = list[0];
    host::new_queue(queue, 4'd5, 5, $urandom);
    void'(host::cfg_register(queue, 4'd5, 4'd3));
    void'(host::cfg_map(queue));
    wait_cfg_idle();
    host::ring_add(queue, 40);
    wait_drained(3000);
    address = model::desc_address(queue);

    hold_bresp = 1;
    host::ring_add(queue, 8);
    unmap_tag = host::cfg_unmap(queue);
    map_tag = host::cfg_map(queue);
    saw_write = 0;
    for (int i = 0; i < 2000 && !saw_write; i++) begin
      @(posedge clk);
      foreach (u_memory.write_responses[k])
        if (u_memory.write_responses[k].address == address)
          saw_write = 1;
    end
    if (!saw_write)
      model::fail("protocol_scenario", $sformatf("no save of queue %0d reached the memory", queue));

    // nothing of the queue is read, and neither packet is answered, while the response is held
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (axi_arvalid && axi_araddr == address)
        model::fail("protocol_fetch_order", $sformatf("queue %0d descriptor read with its save unanswered", queue));
    end
    if (tag_done[unmap_tag] || tag_done[map_tag])
      model::fail("protocol_fetch_order", $sformatf("queue %0d unmap or map answered with its save unanswered", queue));
    hold_bresp = 0;
    wait_tag(unmap_tag);
    wait_tag(map_tag);
    host::ring_add(queue, 12);
    wait_drained(3000);
    if (q_next[queue] != host_written[queue])
      model::fail("protocol_fetch_order", $sformatf("queue %0d dispatched up to %h of %h after its remap", queue,
                                                    q_next[queue], host_written[queue]));
  endtask

  // A queue rung only while unmapped, mapped by the block and preempted before any dispatch. Nothing rings it
  // again, so the save itself must leave it a candidate. Busy queues of a higher priority fill every slot and
  // keep it from being granted, and quanta of one tick make it the victim.
  task automatic protocol_preempt_unmapped();
    int fill [$];
    int list [$];
    int queue;
    int other;
    int mapped;
    bit [31:0] written;
    memory_timing_t kept;
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, NUM_SLOTS / NUM_BANKS, 400 + b * 40, fill);
    foreach (fill[i])
      host::new_queue(fill[i], 4'd6, 10, $urandom);
    host::bank_queues(5, 1, 1700, list);
    host::bank_queues(2, 1, 1700, list);
    queue = list[0];
    other = list[1];
    host::new_queue(queue, 4'd2, 6, $urandom);
    host::new_queue(other, 4'd6, 6, $urandom);
    foreach (fill[i])
      void'(host::cfg_register(fill[i], 4'd6, 4'd4));
    void'(host::cfg_register(queue, 4'd2, 4'd5));
    void'(host::cfg_register(other, 4'd6, 4'd5));
    wait_cfg_idle();

    // every slot busy first, with preemption off and nothing taken by the dispatcher
    disp_ready_mode = READY_LOW;
    kept = memory_timing_fast();
    foreach (fill[i])
      host::ring_add(fill[i], 60);
    mapped = 0;
    for (int i = 0; i < 6000 && mapped < NUM_SLOTS; i++) begin
      @(posedge clk);
      mapped = 0;
      foreach (fill[k])
        mapped += q_phase[fill[k]] == MAPPED;
    end
    memory_timing_restore(kept);
    if (mapped < NUM_SLOTS)
      model::fail("protocol_scenario", $sformatf("only %0d of %0d busy queues mapped", mapped, NUM_SLOTS));
    disp_ready_mode = READY_ALWAYS;
    set_quantum(16'd1);
    set_ref_period(DEADLINE_REF_NS);

    // doorbells while unmapped, and none after
    for (int i = 1; i <= 3; i++)
      host::ring_add(queue, 2);
    wait_doorbells();
    written = host_written[queue];

    // once the queue has a slot and its quantum of one tick has run out, another queue comes to wait
    for (int i = 0; i < 6000 && q_phase[queue] != MAPPED; i++)
      @(posedge clk);
    wait_ticks(3);
    host::ring_add(other, 6);
    for (int i = 0; i < 12000 && q_saves[queue] == 0; i++)
      @(posedge clk);
    set_ref_period(NORMAL_REF_NS);
    if (q_saves[queue] == 0 || q_requests[queue] != 0)
      model::fail("protocol_scenario", $sformatf("queue %0d: %0d saves, %0d requests before the first save", queue,
                                                 q_saves[queue], q_requests[queue]));
    wait_drained(20000);
    if (q_next[queue] != written)
      model::fail("protocol_preempted", $sformatf("queue %0d preempted before dispatch, then requested up to %h of %h",
                                                  queue, q_next[queue], written));
    set_quantum(16'd0);
  endtask

  // Indices that cross 2^31 or 2^32 in one mapping while the table holds no index of the queue. A map or a
  // save that took the table's cleared index for a write index would find it later than the slot's, and
  // the queue would show packets that the host never wrote.
  task automatic protocol_half_range();
    bit [31:0] starts [3];
    int list [$];
    int queue;
    int tag;
    int earlier_requests;
    bit [31:0] last;
    bit [511:0] d;
    starts = '{32'h7fff_ffc0, 32'h8000_0100, 32'hffff_ffc0};
    foreach (starts[k]) begin
      list.delete();
      host::bank_queues(k + 2, 1, 1800, list);
      queue = list[0];
      last = starts[k] + 32'h80;
      host::new_queue(queue, 4'd5, 10, starts[k]);
      void'(host::cfg_register(queue, 4'd5, 4'd1));
      tag = host::cfg_map(queue);
      wait_tag(tag);
      void'(host::cfg_read_status(queue, 1));
      wait_cycles(100);
      if (q_requests[queue] != 0)
        model::fail("half_range_map", $sformatf("queue %0d mapped at index %h with no packets made %0d requests", queue,
                                                starts[k], q_requests[queue]));

      // across the boundary, then unmapped with no further doorbell
      host::ring(queue, starts[k] + 32'h40);
      host::ring(queue, last);
      wait_drained(3000);
      wait_cycles(SAVE_MARGIN + 10);
      tag = host::cfg_unmap(queue);
      wait_tag(tag);
      d = model::mem_read_desc(model::desc_address(queue));
      if (d_windex(d) != last || d_rindex(d) != last)
        model::fail("half_range_save", $sformatf("queue %0d saved with write index %h and read index %h, the slot had %h",
                                                 queue, d_windex(d), d_rindex(d), last));
      tag = host::cfg_read_status(queue, 1);
      wait_tag(tag);
      if (tag_beat1[tag][31:0] != last)
        model::fail("half_range_table", $sformatf("queue %0d unmapped with table write index %h, last doorbell %h", queue,
                                                  tag_beat1[tag][31:0], last));

      // mapped again: nothing to request
      earlier_requests = q_requests[queue];
      tag = host::cfg_map(queue);
      wait_tag(tag);
      wait_cycles(200);
      if (q_requests[queue] != earlier_requests)
        model::fail("half_range_phantom", $sformatf("queue %0d remapped at %h made %0d requests with no doorbell", queue, last,
                                                    q_requests[queue] - earlier_requests));
      tag = host::cfg_read_status(queue, 1);
      wait_tag(tag);
      if (tag_beat1[tag][31:0] != last || tag_beat2[tag][31:0] != last)
        model::fail("half_range_remap", $sformatf("queue %0d remapped with write index %h and read index %h, expected %h",
                                                  queue, tag_beat1[tag][31:0], tag_beat2[tag][31:0], last));
      tag = host::cfg_unmap(queue);
      wait_tag(tag);
    end
  endtask

  // Queue Q is moved out of an idle slot at write index 100 while memory still holds read index 60, with
  // the write response of the save held back. Q is rung as soon as the save's address is out, and the only
  // victim left for it is the other idle queue. Memory answers a read with what it holds when the read's
  // address is taken, so a fetch of Q ahead of the response would bring back 60.
  task automatic protocol_fetch_behind_save();
    int busy [$];
    int mapped [$];
    int idle [2];
    int waiting;
    int queue;
    int other;
    int held_reads;
    bit [31:0] base [2];
    bit [47:0] address [2];
    longint evicted_at;
    clear_slots();
    set_quantum(16'd0);
    spread_queues(NUM_SLOTS + 1, 500, busy);
    waiting = busy.pop_front();
    idle[0] = busy.pop_back();
    idle[1] = busy.pop_back();
    foreach (busy[i])
      host::new_queue(busy[i], 4'd6, 8, $urandom);
    foreach (idle[i]) begin
      base[i] = $urandom;
      host::new_queue(idle[i], 4'd3, 8, base[i]);
      address[i] = model::desc_address(idle[i]);
    end
    host::new_queue(waiting, 4'd6, 8, $urandom);
    mapped = busy;
    mapped.push_back(idle[0]);
    mapped.push_back(idle[1]);
    void'(host::cfg_register(waiting, 4'd6, 4'd1));
    register_and_map(mapped);

    // the two idle queues take their packets 60 to 99, the others get work that is not taken
    foreach (idle[i])
      host::ring(idle[i], base[i] + 32'd40);
    wait_drained(3000);
    disp_ready_mode = READY_LOW;
    foreach (busy[i])
      host::ring_add(busy[i], 4);
    wait_doorbells();
    wait_cycles(40);

    hold_bresp = 1;
    host::ring_add(waiting, 4);
    queue = -1;
    for (int i = 0; i < 3000 && queue < 0; i++) begin
      @(posedge clk);
      foreach (idle[k]) begin
        foreach (u_memory.write_addresses[w])
          if (u_memory.write_addresses[w].address == address[k])
            queue = k;
        foreach (u_memory.write_responses[w])
          if (u_memory.write_responses[w].address == address[k])
            queue = k;
      end
    end
    if (queue < 0) begin
      model::fail("fetch_order_scenario", $sformatf("no idle queue saved for queue %0d", waiting));
      hold_bresp = 0;
      clear_slots();
      return;
    end
    other = idle[1 - queue];
    queue = idle[queue];
    evicted_at = cycle;
    host::ring_add(queue, 6);

    // nothing of Q may be read while its response is held
    held_reads = 0;
    for (int i = 0; i < 1500; i++) begin
      @(posedge clk);
      if (axi_arvalid && axi_araddr == model::desc_address(queue))
        held_reads++;
    end
    $display("fetch behind save: queue %0d saved at cycle %0d, rung, %0d cycles of reads of it offered with the response held",
             queue, evicted_at, held_reads);
    if (held_reads > 0)
      model::fail("fetch_order", $sformatf("queue %0d descriptor read offered for %0d cycles before its save was answered", queue,
                                           held_reads));
    hold_bresp = 0;
    for (int i = 0; i < 3000 && q_fetches[queue] < 2; i++)
      @(posedge clk);
    if (q_fetches[queue] < 2)
      model::fail("fetch_order_remap", $sformatf("queue %0d rung after its save, not mapped again", queue));
    disp_ready_mode = READY_ALWAYS;
    clear_slots();
    if (q_requests[queue] != 46)
      model::fail("fetch_order", $sformatf("queue %0d made %0d requests for 46 packets", queue, q_requests[queue]));
  endtask

  // A doorbell to queue Q starts its map into a free slot, and a second doorbell follows it 1 to 72 cycles
  // later, which sweeps it across the table write that sets the mapped bit. The memory answers in a fixed
  // time, so each delay meets the map at the same step. The second doorbell also goes in behind two
  // doorbells that cost their bank a write each, or between doorbells to a mapped queue of the bank.
  localparam int DOORBELL_SWEEP = 72;

  task automatic protocol_doorbell_meets_map();
    int list [$];
    int spare [$];
    int queue;
    int neighbour;
    int tag;
    int fetched;
    int requests;
    longint first;
    longint due;
    longint answered;
    memory_timing_t kept;
    clear_slots();
    set_quantum(16'd0);
    kept = memory_timing_fast();
    read_latency_min = 6;
    read_latency_max = 6;
    return_delay_min = 2;
    return_delay_max = 4;
    host::bank_queues(4, 2, 1960, list);
    queue = list[0];
    neighbour = list[1];
    host::bank_queues(4, 2, 1000, spare);
    host::new_queue(queue, 4'd5, 12, $urandom);
    host::new_queue(neighbour, 4'd5, 12, $urandom);
    void'(host::cfg_register(queue, 4'd5, 4'd1));
    void'(host::cfg_register(neighbour, 4'd5, 4'd1));
    void'(host::cfg_map(neighbour));
    wait_cfg_idle();

    // where the map falls after a lone doorbell
    fetched = q_fetches[queue];
    requests = q_requests[queue];
    first = cycle + 3;
    host::ring_add(queue, 2, first);
    for (int i = 0; i < 1000 && q_requests[queue] == requests; i++)
      @(posedge clk);
    $display("doorbell meets map: lone doorbell at cycle %0d, fetched by %0d, first request at %0d", first,
             q_fetch_cycle[queue], cycle);
    wait_drained(3000);
    tag = host::cfg_unmap(queue);
    wait_tag(tag);

    for (int load = 0; load < 3; load++)
      for (int delay = 1; delay <= DOORBELL_SWEEP; delay++) begin
        fetched = q_fetches[queue];
        first = cycle + 4;
        host::ring_add(queue, 2, first);
        if (load == 1) begin
          due = delay >= 3 ? first + delay - 2 : first - 3;
          host::ring(spare[0], host_written[spare[0]] + 32'd1, due);
          host::ring(spare[1], host_written[spare[1]] + 32'd1, due + 1);
        end
        if (load == 2)
          for (int i = 1; i < delay; i++)
            host::ring_add(neighbour, 1, first + i);
        host::ring_add(queue, 3, first + delay);
        if (load == 2)
          for (int i = 1; i <= 4; i++)
            host::ring_add(neighbour, 1, first + delay + i);
        doorbell_queue.sort() with (item.due);
        db_watch_queue = queue;
        db_watch_cycles.delete();
        wait_doorbells();
        wait_cycles(2);
        db_watch_queue = -1;
        if (db_watch_cycles.size() != 2 || db_watch_cycles[0] != first || db_watch_cycles[1] != first + delay)
          model::fail("doorbell_map_scenario", $sformatf("doorbells to queue %0d not at cycles %0d and %0d", queue, first,
                                                          first + delay));
        wait_drained(3000);
        if (q_fetches[queue] != fetched + 1)
          model::fail("doorbell_map", $sformatf("queue %0d fetched %0d times for one map, second doorbell %0d cycles after the first, load %0d",
                                                queue, q_fetches[queue] - fetched, delay, load));
        tag = host::cfg_unmap(queue);
        wait_tag(tag);
      end
    memory_timing_restore(kept);
    return_delay_min = 2;
    return_delay_max = 24;
  endtask

  task automatic test_protocol();
    watchdog_cycles = 150000;
    bring_up(16'd0);
    protocol_far_doorbell();
    protocol_fifo_merge();
    protocol_save_then_fetch();
    protocol_preempt_unmapped();
    protocol_half_range();
    protocol_fetch_behind_save();
    protocol_doorbell_meets_map();
`ifdef HQS_FINAL
    deadline_merge();
    deadline_meets_unmap_map();
`endif
    finish_run();
  endtask

  // slots run

  // A request may not pass a mapped queue of a higher priority that still has packets. With no doorbell
  // arriving, every packet of that queue was granted ahead of the request, so none may be left.
  bit priority_watch;

  initial
    priority_watch = 0;

  always @(posedge clk)
    if (priority_watch && disp_valid && disp_ready && !core_reset_pin_low) begin
      int queue;
      int other;
      queue = int'(disp_data[58:48]);
      foreach (run_queues[i]) begin
        other = run_queues[i];
        if (other != queue && q_phase[other] == MAPPED && d_priority(q_desc[other]) > disp_data[111:108] &&
            host::remaining(other) > 0)
          model::fail("pick_priority", $sformatf("queue %0d of priority %0d requested while queue %0d of priority %0d has %0d packets",
                                                 queue, disp_data[111:108], other, d_priority(q_desc[other]),
                                                 host::remaining(other)));
      end
    end

  // A mapping of the block's own finds an idle victim, and the victim's queue is rung while the table is
  // read, so the victim is gone when the swap would start. The mapping gives up, and a packet that arrives
  // meanwhile must be answered for its own queue. Every other trial sends a register of a busy mapped queue,
  // which must be refused, ahead of the read status. Each trial registers its new queue first, and the
  // offsets of the victim's doorbell and the packet are swept, because the window is a few cycles wide.
  task automatic slots_lost_victim();
    int fresh [$];
    int probes [$];
    int victim;
    int busy;
    int queue;
    int probe;
    int tag;
    for (int b = 0; b < NUM_BANKS; b++) begin
      host::bank_queues(b, 8, 1300 + b * 40, fresh);
      host::bank_queues(b, 8, 1700 + b * 40, probes);
    end
    foreach (fresh[i])
      host::new_queue(fresh[i], 4'(1 + $urandom % 14), 6, $urandom);
    foreach (probes[i])
      host::ring(probes[i], $urandom);
    wait_doorbells();

    // No trial holds a return open, and each begins by waiting for all of them, so returns come quickly here.
    return_delay_min = 2;
    return_delay_max = 4;
    for (int trial = 0; trial < fresh.size(); trial++) begin
      disp_ready_mode = READY_ALWAYS;
      wait_drained(5000);

      // every slot busy but one
      disp_ready_mode = READY_LOW;
      victim = -1;
      busy = -1;
      foreach (run_queues[i])
        if (run_queues[i] != fresh[trial] && q_phase[run_queues[i]] == MAPPED) begin
          if (victim < 0) begin
            victim = run_queues[i];
          end else begin
            busy = run_queues[i];
            host::ring_add(run_queues[i], 2);
          end
        end
      wait_doorbells();
      wait_cycles(30);
      queue = fresh[trial];
      probe = probes[trial];
      void'(host::cfg_register(queue, 4'd2, 4'd3));
      wait_cfg_idle();

      host::ring_add(queue, 2);
      wait_doorbells();
      wait_cycles(trial / 2 % 8);
      host::ring_add(victim, 2);
      wait_cycles(trial / 16 * 2);
      if (trial % 2 == 1)
        void'(host::cfg_register(busy, 4'($urandom), 4'($urandom), host::status_set(ST_ALREADY_MAPPED)));
      tag = host::cfg_read_status(probe, 1);
      wait_tag(tag);
    end
    disp_ready_mode = READY_ALWAYS;
    wait_drained(8000);
    return_delay_min = 2;
    return_delay_max = 24;
  endtask

  task automatic test_slots();
    int list [$];
    int queue;
    int mapped;
    int tag;
    memory_timing_t kept;
    watchdog_cycles = 80000;
    bring_up(16'd0);
`ifdef HQS_FINAL
    deadline_slot_reuse();
    deadline_victim_unmapped();
`endif

    // every slot mapped, three at each priority level, with the dispatcher held
    for (int b = 0; b < NUM_BANKS; b++)
      host::bank_queues(b, NUM_SLOTS / NUM_BANKS, 80 + b * 50, list);
    foreach (list[i])
      host::new_queue(list[i], 4'(i % 16), 8, $urandom);
    register_all();
    disp_ready_mode = READY_LOW;
    kept = memory_timing_fast();
    foreach (list[i])
      host::ring_add(list[i], 20);
    mapped = 0;
    for (int i = 0; i < 8000 && mapped < NUM_SLOTS; i++) begin
      @(posedge clk);
      mapped = host::mapped_count();
    end
    memory_timing_restore(kept);
    if (mapped < NUM_SLOTS)
      model::fail("slots_scenario", $sformatf("only %0d of %0d queues mapped", mapped, NUM_SLOTS));

    // the levels drain from the top, whichever slots hold them
    disp_ready_mode = READY_RANDOM;
    disp_ready_pct = 70;
    wait_cycles(40);
    priority_watch = 1;
    wait_drained(8000);
    priority_watch = 0;
    disp_ready_mode = READY_ALWAYS;

    // Each slot in turn is unmapped while it dispatches and its returns are slow, so that the save sees
    // partial returns before the last one.
    return_delay_min = 20;
    return_delay_max = 60;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      queue = slot_owner[s];
      if (queue < 0) begin
        model::fail("slots_scenario", $sformatf("slot %0d holds no queue", s));
        continue;
      end
      host::ring_add(queue, 40);
      wait_doorbells();
      wait_cycles(30);
      if (pending_returns < 10)
        model::fail("slots_scenario", $sformatf("slot %0d unmapped with %0d returns open", s, pending_returns));
      tag = host::cfg_unmap(queue);
      wait_tag(tag);
    end

    // the packets left behind by the unmaps go out after a map
    kept = memory_timing_fast();
    foreach (list[i])
      void'(host::cfg_map(list[i]));
    wait_drained(8000);
    memory_timing_restore(kept);
    slots_lost_victim();
    finish_run();
  endtask

  // banks run

  // one queue for a slice of a bank's work vector, at a varying place within it
  function automatic int slice_queue(int bank, int slice);
    bit [7:0] address;
    address = {4'(slice), 4'(bank * 5 + slice)};
    return int'({address, 3'(bank) ^ address[2:0] ^ address[5:3]});
  endfunction

  task automatic test_banks();
    int sweep [$];
    int mapped [$];
    int spare [$];
    int order [$];
    int queue;
    memory_timing_t kept;
    watchdog_cycles = 60000;
    bring_up(16'd0);

    // A registered queue from every slice of every bank, rung once while unmapped, must be mapped by the
    // block and drained.
    for (int b = 0; b < NUM_BANKS; b++)
      for (int slice = 0; slice < 16; slice++) begin
        queue = slice_queue(b, slice);
        if (bank_of(queue) != b)
          model::fail("bench", $sformatf("queue %0d is not of bank %0d", queue, b));
        sweep.push_back(queue);
        host::new_queue(queue, 4'(1 + $urandom % 14), 6, $urandom);
      end
    register_all();
    kept = memory_timing_fast();
    foreach (sweep[i])
      host::ring_add(sweep[i], 3);
    wait_drained(30000);
    foreach (sweep[i])
      if (q_fetches[sweep[i]] == 0)
        model::fail("banks_candidates", $sformatf("queue %0d of bank %0d was never mapped", sweep[i], bank_of(sweep[i])));
    foreach (sweep[i])
      if (q_phase[sweep[i]] == MAPPED)
        void'(host::cfg_unmap(sweep[i]));
    wait_cfg_idle();

    // Results of several banks that meet in one cycle all reach their slots. Mapped queues get one doorbell
    // a round, and doorbells to unregistered queues hold their banks for a write-back each.
    for (int b = 0; b < NUM_BANKS; b++) begin
      host::bank_queues(b, 3, 1200 + b * 60, mapped);
      host::bank_queues(b, 4, 1700 + b * 40, spare);
    end
    foreach (mapped[i])
      host::new_queue(mapped[i], 4'(1 + $urandom % 14), 8, $urandom);
    foreach (mapped[i]) begin
      void'(host::cfg_register(mapped[i], 4'd1, 4'd1));
      void'(host::cfg_map(mapped[i]));
    end
    wait_cfg_idle();
    memory_timing_restore(kept);

    // Three write-backs ahead in one bank, one in a second and none in a third bring a mapped result of
    // each out of its SRAM in the same cycle, one more than the two buses take. Results of one age leave in
    // bank order, so every bank from 2 up is made the one that waits, in each of the three roles.
    for (int step = 0; step < 3 * (NUM_BANKS - 2); step++) begin
      int x;
      int y;
      int z;
      int last;
      last = 2 + step / 3;
      case (step % 3)
        0: begin
          x = last;
          y = last - 1;
          z = last - 2;
        end
        1: begin
          x = last - 2;
          y = last;
          z = last - 1;
        end
        default: begin
          x = last - 2;
          y = last - 1;
          z = last;
        end
      endcase
      for (int i = 0; i < 3; i++)
        host::ring(spare[x * 4 + i], host_written[spare[x * 4 + i]] + 32'd1);
      host::ring_add(mapped[x * 3], 1);
      host::ring(spare[y * 4], host_written[spare[y * 4]] + 32'd1);
      host::ring_add(mapped[y * 3], 1);
      for (int i = 0; i < 3; i++)
        host::ring_add(mapped[z * 3 + i], 1);
      wait_doorbells();
      wait_drained(3000);
    end

    // the same with random mixes
    for (int round = 0; round < 20; round++) begin
      order.delete();
      foreach (mapped[i])
        order.push_back(mapped[i]);
      for (int i = 0; i < 24; i++)
        order.push_back(-1 - (i % spare.size()));
      order.shuffle();
      foreach (order[i])
        if (order[i] >= 0)
          host::ring_add(order[i], 1 + $urandom % 3);
        else
          host::ring(spare[-1 - order[i]], host_written[spare[-1 - order[i]]] + 32'd1);
      wait_doorbells();
      wait_drained(3000);
    end
    finish_run();
  endtask
  // deadline class of the final revision

  // The scenarios run the timer at 1 ns, a tick every 90 core cycles. A sweep that must cover a whole tick,
  // and a wait of many ticks, run it at 0.4 ns (36 cycles), and steps that only read or set fields between
  // them go back to 10 ns. A ref_clk edge costs the simulator about as much as a core edge, so below 0.4 ns
  // a tick gets little cheaper. The wrap scenario's 12,500 ticks therefore cost over 100 s at any timer
  // rate and it runs only on its own, as +test=deadline_wrap.
  localparam real SWEEP_REF_NS = 0.4;
  localparam real WRAP_REF_NS = 0.05;

  typedef struct {
    longint cycle;
    longint ref_count;
    int     queue;
    bit     deadline;
  } request_note_t;

  request_note_t request_log [$];
  bit            request_logging;

  initial
    request_logging = 0;

  always @(posedge clk)
    if (request_logging && disp_valid && disp_ready && !core_reset_pin_low) begin
      request_note_t note;
      note.cycle = cycle;
      note.ref_count = ref_cycles;
      note.queue = int'(disp_data[58:48]);
      note.deadline = disp_data[112];
      request_log.push_back(note);
    end

  task automatic set_threshold(bit [11:0] value);
    int tag;
    tag = host::cfg_threshold(value);
    wait_tag(tag);
  endtask

  task automatic read_status(int queue, output bit [63:0] beat1, output bit [63:0] beat2, input bit quiet = 1);
    int tag;
    tag = host::cfg_read_status(queue, quiet);
    wait_tag(tag);
    beat1 = tag_beat1[tag];
    beat2 = tag_beat2[tag];
  endtask

  // countdown of a mapped queue in read status; past -1 leaves the past bit to the model
  task automatic expect_countdown(string check, int queue, bit armed, int low, int high, int past,
                                  output int count);
    bit [63:0] beat1;
    bit [63:0] beat2;
    read_status(queue, beat1, beat2);
    count = int'(beat2[59:48]);
    if (beat2[60] != armed || (armed && (count < low || count > high)) || (!armed && count != 0) ||
        (past >= 0 && beat2[61] != past[0]) || beat1[60] != 0)
      model::fail(check, $sformatf("queue %0d countdown %0d armed %0d past %0d due %0d, expected %0d to %0d armed %0d past %0d",
                                   queue, count, beat2[60], beat2[61], beat1[60], low, high, armed, past));
  endtask

  // due time of an unmapped queue in read status
  task automatic expect_due(string check, int queue, bit recorded, int low, int high, output int left);
    bit [63:0] beat1;
    bit [63:0] beat2;
    read_status(queue, beat1, beat2);
    left = int'(beat1[59:48]);
    if (beat1[60] != recorded || (recorded && (left < low || left > high)) || (!recorded && left != 0) ||
        beat2[61:48] != 0)
      model::fail(check, $sformatf("queue %0d due time recorded %0d with %0d us left, expected %0d with %0d to %0d",
                                   queue, beat1[60], left, recorded, low, high));
  endtask

  task automatic wait_requested(int queue, int limit, string check);
    while (q_next[queue] != host_written[queue] && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (q_next[queue] != host_written[queue])
      model::fail(check, $sformatf("queue %0d requested up to %h of %h", queue, q_next[queue], host_written[queue]));
  endtask

  task automatic wait_ticks(int ticks);
    longint target;
    target = ref_cycles + longint'(ticks) * TICK;
    while (ref_cycles < target)
      @(posedge clk);
  endtask

  // one queue rung every cycle with a backlog, so that it always has work
  task automatic busy_start(int queue);
    host::ring_add(queue, 64);
    host::stream_clear();
    host::stream_add(queue);
    stream_increment = 1;
    stream_balance = 0;
    stream_enable = 1;
  endtask

  task automatic busy_stop();
    stream_enable = 0;
    wait_doorbells();
  endtask

  // new queues, one from each listed bank, registered and mapped
  task automatic deadline_queues(int banks [$], int start, bit [3:0] levels [$], ref int list [$], input bit map = 1);
    int found [$];
    foreach (banks[i])
      host::bank_queues(banks[i], 1, start, found);
    foreach (found[i]) begin
      host::new_queue(found[i], levels[i], 12, $urandom);
      void'(host::cfg_register(found[i], levels[i], 4'd1));
      if (map)
        void'(host::cfg_map(found[i]));
      list.push_back(found[i]);
    end
    wait_cfg_idle();
  endtask

  // Status fields and threshold changes. Queues A and U are registered, A mapped by packet and U by the
  // block, and both are held pending with the dispatcher stopped. N and M are never registered.
  task automatic deadline_config();
    int list [$];
    int a;
    int u;
    int n;
    int m;
    int value;
    int tag;
    watchdog_cycles += 20000;
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{1, 2}, 1500, '{4'd3, 4'd3}, list, 0);
    a = list[0];
    u = list[1];
    host::bank_queues(3, 1, 1500, list);
    host::bank_queues(4, 1, 1500, list);
    n = list[2];
    m = list[3];
    void'(host::cfg_map(a));
    wait_cfg_idle();

    // class on, nothing armed
    set_threshold(12'd100);
    expect_countdown("deadline_status", a, 0, 0, 0, 0, value);

    // armed above the threshold, then the threshold moved over the count and back
    disp_ready_mode = READY_LOW;
    host::ring_add(a, 20, 0, 12'd300);
    wait_doorbells();
    wait_cycles(40);
    expect_countdown("deadline_status", a, 1, 290, 300, 0, value);
    set_threshold(12'd400);
    expect_countdown("deadline_threshold_change", a, 1, 280, 300, 1, value);
    set_threshold(12'd100);
    expect_countdown("deadline_threshold_change", a, 1, 270, 300, 0, value);

    // a due time of a queue never registered, forgotten by register
    host::ring(n, 32'd16, 0, 12'd150);
    wait_doorbells();
    wait_cycles(30);
    expect_due("deadline_status_due", n, 1, 140, 150, value);
    void'(host::cfg_register(n, 4'd3, 4'd1));
    wait_cfg_idle();
    expect_due("deadline_register", n, 0, 0, 0, value);

    // a registered queue rung with a deadline: the block maps it and arms it from the due time
    host::ring_add(u, 4, 0, 12'd200);
    wait_doorbells();
    for (int i = 0; i < 2000 && q_phase[u] != MAPPED; i++)
      @(posedge clk);
    wait_cycles(40);
    expect_countdown("deadline_map_due", u, 1, 180, 200, 0, value);

    // the unmap of an armed slot records its count as a due time
    tag = host::cfg_unmap(a);
    wait_cycles(40);
    disp_ready_mode = READY_ALWAYS;
    wait_tag(tag);
    disp_ready_mode = READY_LOW;
    wait_cycles(40);
    expect_due("deadline_unmap_due", a, 1, 250, 300, value);
    // U drained while the unmap waited, so it is rung with more packets than the request queue takes.
    host::ring(m, 32'd16, 0, 12'd150);
    host::ring_add(u, 8, 0, 12'd200);
    wait_doorbells();
    wait_cycles(40);
    expect_countdown("deadline_status", u, 1, 190, 200, 0, value);

    // Zero turns the class off: countdowns disarmed, due times kept, and fields ignored. The driver puts
    // random fields on doorbells while the threshold is zero.
    set_threshold(12'd0);
    expect_countdown("deadline_off", u, 0, 0, 0, 0, value);
    expect_due("deadline_off_due", m, 1, 100, 150, value);
    expect_due("deadline_off_due", a, 1, 200, 300, value);
    host::ring_add(u, 4);
    host::ring(m, 32'd17);
    wait_doorbells();
    wait_cycles(40);
    expect_countdown("deadline_off_field", u, 0, 0, 0, 0, value);

    // a map while the class is off clears the due time without arming
    tag = host::cfg_map(a);
    wait_tag(tag);
    wait_cycles(40);
    expect_countdown("deadline_off_map", a, 0, 0, 0, 0, value);

    // on again, nothing comes back
    set_threshold(12'd100);
    expect_countdown("deadline_on_again", a, 0, 0, 0, 0, value);
    expect_countdown("deadline_on_again", u, 0, 0, 0, 0, value);

    // a doorbell in the cycle after the response sees the new threshold
    tag = host::cfg_threshold(12'd120);
    wait_tag(tag);
    host::ring_add(a, 4, cycle + 1, 12'd60);
    wait_doorbells();
    wait_cycles(40);
    expect_countdown("deadline_threshold_order", a, 1, 54, 60, 1, value);

    // the last packet requested disarms the countdown
    disp_ready_mode = READY_ALWAYS;
    wait_drained(3000);
    wait_cycles(10);
    expect_countdown("deadline_drained", a, 0, 0, 0, 0, value);
    void'(host::cfg_unmap(a));
    void'(host::cfg_unmap(u));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // Pick order with the deadline level. H is priority 15, P and R priority 8 and E priority 1.
  task automatic deadline_pick();
    int list [$];
    int h;
    int p;
    int r;
    int e;
    int value;
    int run;
    int last;
    int done [3];
    int trio [3];
    int seen_early;
    bit flagged;
    longint rung;
    longint rung_ref;
    longint start;
    longint finish;
    longint all_from;
    longint base_ref;
    watchdog_cycles += 40000;
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{0, 2, 4, 6}, 1800, '{4'd15, 4'd8, 4'd8, 4'd1}, list);
    h = list[0];
    p = list[1];
    r = list[2];
    e = list[3];
    set_threshold(12'd100);
    request_logging = 1;

    // Below the threshold at once: every request presented from the 11th edge after E's doorbell, and so
    // transferred from the 12th, is E's with bit 112.
    busy_start(h);
    wait_cycles(30);
    request_log.delete();
    host::ring_add(e, 40, 0, 12'd50);
    wait_doorbells();
    rung = last_doorbell_cycle[e];
    wait_requested(e, 400, "deadline_pick_scenario");
    wait_cycles(20);
    finish = -1;
    foreach (request_log[i])
      if (request_log[i].queue == e)
        finish = request_log[i].cycle;
    value = 0;
    foreach (request_log[i]) begin
      if (request_log[i].queue == e) begin
        value++;
        if (!request_log[i].deadline)
          model::fail("deadline_pick_level", $sformatf("queue %0d past the threshold, request at cycle %0d without bit 112",
                                                       e, request_log[i].cycle));
      end else if (request_log[i].cycle >= rung + 12 && request_log[i].cycle <= finish)
        model::fail("deadline_pick_level", $sformatf("queue %0d requested at cycle %0d, %0d after the deadline doorbell of queue %0d",
                                                     request_log[i].queue, request_log[i].cycle, request_log[i].cycle - rung, e));
    end
    if (value != 40)
      model::fail("deadline_pick_level", $sformatf("queue %0d made %0d requests for 40 packets", e, value));
    $display("deadline pick: queue %0d of priority 1 past the threshold, %0d requests from cycle %0d to %0d after its doorbell at %0d",
             e, value, finish - value + 1, finish, rung);

    // Three slots past the threshold share the grants round-robin whatever their priorities, and H waits.
    request_log.delete();
    trio = '{p, r, e};
    foreach (trio[k])
      host::ring_add(trio[k], 60, 0, 12'd50);
    wait_doorbells();
    start = last_doorbell_cycle[e] + 12;
    foreach (trio[k])
      wait_requested(trio[k], 600, "deadline_pick_scenario");
    done = '{0, 0, 0};
    last = -1;
    run = 0;
    foreach (request_log[i]) begin
      int k;
      k = -1;
      foreach (trio[j])
        if (request_log[i].queue == trio[j])
          k = j;
      if (k < 0) begin
        if (request_log[i].cycle >= start && (done[0] < 60 || done[1] < 60 || done[2] < 60))
          model::fail("deadline_pick_level", $sformatf("queue %0d requested at cycle %0d while slots past the threshold had packets",
                                                       request_log[i].queue, request_log[i].cycle));
        continue;
      end
      done[k]++;
      if (!request_log[i].deadline)
        model::fail("deadline_pick_level", $sformatf("queue %0d request at cycle %0d without bit 112", trio[k],
                                                     request_log[i].cycle));
      run = last == k ? run + 1 : 1;
      last = k;
      if (request_log[i].cycle >= start + 6 && run > 1 && 60 - done[0] > 3 && 60 - done[1] > 3 && 60 - done[2] > 3)
        model::fail("deadline_pick_round_robin", $sformatf("queue %0d granted twice in a row at cycle %0d while the other slots past the threshold wait",
                                                           trio[k], request_log[i].cycle));
    end

    // D - T: no bit 112 before 4 us, and from 5 us and 20 cycles every request is P's with bit 112.
    busy_stop();
    wait_drained(3000);
    request_log.delete();
    busy_start(r);
    wait_cycles(30);
    host::ring_add(p, 500, 0, 12'd104);
    wait_doorbells();
    rung = last_doorbell_cycle[p];
    rung_ref = last_doorbell_ref[p];
    wait_requested(p, 3000, "deadline_pick_scenario");
    busy_stop();
    finish = last_request_cycle(p);
    all_from = -1;
    seen_early = 0;
    foreach (request_log[i]) begin
      if (request_log[i].cycle <= rung)
        continue;
      if (request_log[i].queue == p && !request_log[i].deadline)
        seen_early++;
      if (request_log[i].queue == p && request_log[i].deadline && request_log[i].ref_count < rung_ref + 4 * TICK)
        model::fail("deadline_pick_timing", $sformatf("queue %0d request with bit 112 %0d ref_clk cycles after its doorbell of 104 us at threshold 100",
                                                      p, request_log[i].ref_count - rung_ref));
      if (request_log[i].ref_count >= rung_ref + 5 * TICK && all_from < 0)
        all_from = request_log[i].cycle + 20;
      if (all_from >= 0 && request_log[i].cycle >= all_from && request_log[i].cycle <= finish &&
          (request_log[i].queue != p || !request_log[i].deadline))
        model::fail("deadline_pick_timing", $sformatf("queue %0d request %0d at cycle %0d, 5 us and 20 cycles after the doorbell of queue %0d",
                                                      request_log[i].queue, request_log[i].deadline, request_log[i].cycle, p));
    end
    if (seen_early < 50)
      model::fail("deadline_pick_timing", $sformatf("queue %0d made %0d requests at its own level before its deadline", p, seen_early));
    $display("deadline pick: queue %0d with 104 us at threshold 100, %0d requests shared with queue %0d before it went ahead",
             p, seen_early, r);
    wait_drained(4000);

    // An escalation outlives the packets that set it and ends when the slot drains. H is served again at once.
    busy_start(h);
    wait_cycles(30);
    request_log.delete();
    host::ring_add(e, 10, 0, 12'd50);
    host::ring_add(e, 300);
    wait_doorbells();
    rung = last_doorbell_cycle[e];
    wait_requested(e, 1000, "deadline_drain_scenario");
    wait_cycles(30);
    finish = last_request_cycle(e);
    value = 0;
    start = -1;
    foreach (request_log[i]) begin
      if (request_log[i].queue == e) begin
        value++;
        if (!request_log[i].deadline)
          model::fail("deadline_drain", $sformatf("queue %0d request at cycle %0d without bit 112 before it drained", e,
                                                  request_log[i].cycle));
      end else if (request_log[i].cycle >= rung + 12 && request_log[i].cycle <= finish)
        model::fail("deadline_drain", $sformatf("queue %0d requested at cycle %0d while queue %0d still escalated",
                                                request_log[i].queue, request_log[i].cycle, e));
      else if (request_log[i].queue == h && request_log[i].cycle > finish && start < 0)
        start = request_log[i].cycle;
    end
    if (value != 310 || start < 0 || start > finish + 20)
      model::fail("deadline_drain", $sformatf("queue %0d made %0d of 310 requests, priority 15 served again at cycle %0d after %0d",
                                              e, value, start, finish));
    disp_ready_mode = READY_LOW;
    wait_cycles(40);
    expect_countdown("deadline_drain", e, 0, 0, 0, 0, value);
    disp_ready_mode = READY_ALWAYS;

    // rung again without a deadline, the slot stays at priority 1 behind H
    request_log.delete();
    host::ring_add(e, 20);
    wait_cycles(200);
    finish = cycle;
    busy_stop();
    wait_requested(e, 3000, "deadline_drain_scenario");
    value = 0;
    foreach (request_log[i])
      if (request_log[i].queue == e) begin
        if (request_log[i].deadline)
          model::fail("deadline_drain", $sformatf("queue %0d request with bit 112 after it drained", e));
        if (request_log[i].cycle < finish)
          value++;
      end
    if (value != 0)
      model::fail("deadline_drain", $sformatf("queue %0d of priority 1 made %0d requests while priority 15 was busy", e, value));
    wait_drained(4000);

    // A count at zero stays armed and past every nonzero threshold until the slot drains.
    disp_ready_mode = READY_LOW;
    host::ring_add(e, 100, 0, 12'd2);
    wait_doorbells();
    wait_ticks(4);
    expect_countdown("deadline_zero", e, 1, 0, 0, 1, value);
    set_threshold(12'd1);
    expect_countdown("deadline_zero", e, 1, 0, 0, 1, value);
    request_log.delete();
    disp_ready_mode = READY_ALWAYS;
    wait_requested(e, 1000, "deadline_zero_scenario");

    // The request queue and output register hold up to five requests granted with the dispatcher stopped,
    // the first of them before E went past the threshold. Bit 112, once set, stays set.
    flagged = 0;
    foreach (request_log[i])
      if (request_log[i].queue == e) begin
        if (request_log[i].deadline)
          flagged = 1;
        else if (i >= 5 || flagged)
          model::fail("deadline_zero", $sformatf("queue %0d at zero, request at cycle %0d without bit 112", e, request_log[i].cycle));
      end
    wait_cycles(10);
    disp_ready_mode = READY_LOW;
    wait_cycles(30);
    expect_countdown("deadline_zero", e, 0, 0, 0, 0, value);
    set_threshold(12'd100);

    // A deadline doorbell and a tick at one slot: the slot counts from 300 and takes a field of 200 at each
    // offset over one tick period, counted from the same ref_clk phase, so one trial meets the tick.
    // E is given packets enough to fill the request queue first, so that it keeps some pending and armed.
    host::ring_add(e, 8);
    wait_doorbells();
    for (int offset = 0; offset < 38; offset++) begin
      host::ring_add(e, 2, 0, 12'd300);
      wait_doorbells();
      set_ref_period(SWEEP_REF_NS);
      base_ref = (ref_cycles / TICK + 1) * TICK;
      while (ref_cycles < base_ref)
        @(posedge clk);
      host::ring_add(e, 2, cycle + 1 + offset, 12'd200);
      wait_doorbells();
      wait_cycles(8);
      set_ref_period(NORMAL_REF_NS);
      expect_countdown("deadline_tick_doorbell", e, 1, 198, 200, 0, value);
      set_threshold(12'd0);
      set_threshold(12'd100);
    end
    disp_ready_mode = READY_ALWAYS;
    wait_drained(3000);
    request_logging = 0;
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // A read status whose header is transferred about offset cycles before a doorbell that brings count packets
  // with a deadline of 191 us. The measured distance comes back, with the second data beat.
  task automatic status_beside_doorbell(int queue, int offset, int count, output bit [63:0] beat2, output int measured);
    longint header;
    int tag;
    header = cycle + 16;
    host::ring_add(queue, count, header + offset, 12'd191);
    while (cycle < header - 2)
      @(posedge clk);
    tag = host::cfg_read_status(queue, 0);
    wait_doorbells();
    wait_tag(tag);
    beat2 = tag_beat2[tag];
    measured = int'(last_doorbell_cycle[queue] - tag_accepted[tag]);
  endtask

  typedef struct {
    string name;
    int    misses;
    int    armed;
    int    clear;
    string first;
    string pattern;
  } moment_tally_t;

  function automatic void moment_note(ref moment_tally_t tally, input bit [63:0] beat2, input int count, input int measured);
    tally.pattern = {tally.pattern, $sformatf(" %0d:%0d", measured, beat2[60])};
    if (beat2[60])
      tally.armed++;
    else
      tally.clear++;
    if (beat2[61] != (beat2[60] && beat2[59:48] < 12'd400)) begin
      string side;
      side = measured < 0 ? $sformatf("%0d cycles before", -measured) : $sformatf("%0d cycles after", measured);
      if (tally.misses == 0)
        tally.first = $sformatf("%0d packets, doorbell %s the header: armed %0d countdown %0d past %0d", count, side,
                                beat2[60], beat2[59:48], beat2[61]);
      tally.misses++;
    end
  endfunction

  function automatic void moment_verdict(moment_tally_t tally);
    $display("deadline status moment, %s: doorbell cycles after the header and armed bit:%s", tally.name, tally.pattern);
    if (tally.misses > 0)
      model::fail("deadline_status_moment", $sformatf("%s: %0d reports whose past bit is not armed with countdown below 400, first with %s",
                                                      tally.name, tally.misses, tally.first));
    if (tally.armed == 0 || tally.clear == 0)
      model::fail("deadline_status_scenario", $sformatf("%s: %0d reports armed and %0d not, the sweep missed the edge",
                                                        tally.name, tally.armed, tally.clear));
  endfunction

  // The past bit of read status must belong to the moment of the armed bit and count beside it. Q of priority
  // 0 waits behind H of priority 12 until a doorbell of 191 us at threshold 400 puts it past the threshold. The
  // doorbell that arms Q, and the last grant that disarms it, are swept over the packet's sampling edge, one
  // cycle a trial, so that one trial of each sweep samples the edge itself.
  task automatic deadline_status_moment();
    int list [$];
    int h;
    int q;
    int measured;
    bit [63:0] beat2;
    moment_tally_t tally;
    watchdog_cycles += 20000;
    deadline_queues('{0, 5}, 1700, '{4'd12, 4'd0}, list);
    h = list[0];
    q = list[1];
    set_threshold(12'd400);
    disp_ready_mode = READY_ALWAYS;
    busy_start(h);
    wait_cycles(30);

    // armed while it waits with packets
    tally = '{"arming doorbell", 0, 0, 0, "", ""};
    for (int offset = -2; offset <= 10; offset++) begin
      host::ring_add(q, 8);
      wait_doorbells();
      wait_cycles(30);
      status_beside_doorbell(q, offset, 2, beat2, measured);
      moment_note(tally, beat2, 2, measured);
      wait_requested(q, 500, "deadline_status_scenario");
      wait_cycles(10);
    end
    moment_verdict(tally);

    // disarmed by the grant of its last packet
    tally = '{"last grant", 0, 0, 0, "", ""};
    for (int count = 2; count <= 6; count++)
      for (int offset = -10; offset <= 0; offset++) begin
        status_beside_doorbell(q, offset, count, beat2, measured);
        moment_note(tally, beat2, count, measured);
        wait_requested(q, 500, "deadline_status_scenario");
        wait_cycles(10);
      end
    moment_verdict(tally);

    busy_stop();
    wait_requested(h, 4000, "deadline_status_scenario");
    void'(host::cfg_unmap(h));
    void'(host::cfg_unmap(q));
    wait_cfg_idle();
    set_threshold(12'd0);
  endtask

  // first logged request of a queue, with bit 112 if asked
  function automatic longint first_request_cycle(int queue, bit deadline_only);
    foreach (request_log[i])
      if (request_log[i].queue == queue && (request_log[i].deadline || !deadline_only))
        return request_log[i].cycle;
    return -1;
  endfunction

  function automatic longint last_request_cycle(int queue);
    longint found;
    found = -1;
    foreach (request_log[i])
      if (request_log[i].queue == queue)
        found = request_log[i].cycle;
    return found;
  endfunction

  // D2: two deadline doorbells to one queue next to each other in a bank FIFO behind four write-backs.
  // The merged entry must carry the smaller nonzero field, for a mapped queue and for queues not registered.
  // Each doorbell brings eight packets, more than the request queue takes with the dispatcher stopped, so
  // that the mapped queue keeps packets pending and its countdown armed.
  task automatic deadline_merge();
    int list [$];
    int spare [$];
    int loose [$];
    int queue;
    int value;
    bit [11:0] pairs [3][2];
    pairs = '{'{12'd40, 12'd0}, '{12'd0, 12'd40}, '{12'd60, 12'd40}};
    watchdog_cycles += 10000;
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{5}, 1900, '{4'd4}, list);
    host::bank_queues(5, 4, 600, spare);
    host::bank_queues(5, 3, 1200, loose);
    set_threshold(12'd20);
    disp_ready_mode = READY_LOW;
    for (int mapped = 0; mapped < 2; mapped++)
      for (int k = 0; k < 3; k++) begin
        queue = mapped ? list[0] : loose[k];
        foreach (spare[i])
          host::ring(spare[i], host_written[spare[i]] + 32'd1);
        host::ring_add(queue, 8, 0, pairs[k][0]);
        host::ring_add(queue, 8, 0, pairs[k][1]);
        wait_doorbells();
        wait_cycles(30);
        if (mapped) begin
          expect_countdown("deadline_merge", queue, 1, 37, 40, 0, value);
          set_threshold(12'd0);
          set_threshold(12'd20);
        end else
          expect_due("deadline_merge", queue, 1, 37, 40, value);
      end
    disp_ready_mode = READY_ALWAYS;
    wait_drained(3000);
    void'(host::cfg_unmap(list[0]));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // A deadline doorbell swept over the table write of an unmap, and over that of a map by the block. H keeps
  // every other slot from the grants, so Q stays pending and armed. Either way the earlier deadline is kept
  // and the next map arms the countdown with what is left of it.
  // The unmap's table write falls 11 to 12 cycles after its packet, and the map's about 35 to 45 cycles
  // after the doorbell that starts it (base revision), so the sweeps cover those with a margin. The checks
  // are on which deadline wins, not on the rate of the count, so the timer runs at its own 100 MHz here.
  localparam int UNMAP_SWEEP = 24;
  localparam int MAP_SWEEP_FIRST = 26;
  localparam int MAP_SWEEP_LAST = 53;

  task automatic deadline_meets_unmap_map();
    int list [$];
    int h;
    int q;
    int u;
    int tag;
    int value;
    longint first;
    string in_slot;
    memory_timing_t kept;
    watchdog_cycles += 40000;
    deadline_queues('{0, 3}, 1960, '{4'd15, 4'd2}, list);
    deadline_queues('{6}, 1960, '{4'd2}, list, 0);
    h = list[0];
    q = list[1];
    u = list[2];
    set_threshold(12'd100);
    kept = memory_timing_fast();
    read_latency_min = 6;
    read_latency_max = 6;
    busy_start(h);

    // The doorbell arrives after the save has started in some trials, and the block then maps Q again on
    // its own, so the map packet may find it mapped. The saved write index shows which side of the save
    // the doorbell fell on.
    in_slot = "";
    for (int delay = 0; delay < UNMAP_SWEEP; delay++) begin
      host::ring_add(q, 4, 0, 12'd500);
      wait_doorbells();
      wait_cycles(20);
      tag = host::cfg_unmap(q);
      host::ring_add(q, 2, cycle + 2 + delay, 12'd300);
      wait_tag(tag);
      if (d_windex(model::mem_read_desc(model::desc_address(q))) == host_written[q])
        in_slot = {in_slot, $sformatf(" %0d", delay)};
      tag = host::cfg_map(q, host::status_set(ST_DONE, ST_ALREADY_MAPPED));
      wait_tag(tag);
      wait_doorbells();
      wait_cycles(40);
      expect_countdown("deadline_meets_unmap", q, 1, 280, 300, 0, value);
      set_threshold(12'd0);
      set_threshold(12'd100);
    end
    $display("deadline meets unmap: doorbell in the saved write index at delays%s", in_slot);

    for (int delay = MAP_SWEEP_FIRST; delay <= MAP_SWEEP_LAST; delay++) begin
      first = cycle + 3;
      host::ring_add(u, 2, first, 12'd400);
      host::ring_add(u, 2, first + delay, 12'd300);
      wait_doorbells();
      for (int i = 0; i < 1000 && q_phase[u] != MAPPED; i++)
        @(posedge clk);
      wait_cycles(40);
      expect_countdown("deadline_meets_map", u, 1, 280, 300, 0, value);
      tag = host::cfg_unmap(u);
      wait_tag(tag);
      tag = host::cfg_register(u, 4'd2, 4'd1);
      wait_tag(tag);
    end
    busy_stop();
    void'(host::cfg_map(u, host::status_set(ST_DONE, ST_ALREADY_MAPPED)));
    wait_drained(6000);
    foreach (list[i])
      void'(host::cfg_unmap(list[i]));
    wait_cfg_idle();
    memory_timing_restore(kept);
    set_threshold(12'd0);
  endtask

  // D4: an armed slot unmapped, held unmapped for 50 us and mapped again. The due time read while unmapped,
  // and the count after the map, are the count at the unmap less the time since. The timer runs at 1 ns
  // here, so that a read status packet spans a third of a tick, and at 0.4 ns while the queue waits.
  task automatic deadline_preempt();
    int list [$];
    int h;
    int q;
    int tag;
    int first_count;
    int left;
    int after;
    longint ref_before;
    longint ref_left;
    longint ref_after;
    longint expected;
    watchdog_cycles += 20000;
    set_ref_period(1.0);
    deadline_queues('{2, 5}, 1940, '{4'd15, 4'd2}, list);
    h = list[0];
    q = list[1];
    set_threshold(12'd100);
    busy_start(h);
    host::ring_add(q, 6, 0, 12'd400);
    wait_doorbells();
    wait_cycles(40);
    ref_before = ref_cycles;
    expect_countdown("deadline_preempt", q, 1, 396, 400, 0, first_count);
    tag = host::cfg_unmap(q);
    wait_tag(tag);
    set_ref_period(SWEEP_REF_NS);
    wait_ticks(50);
    set_ref_period(1.0);
    ref_left = ref_cycles;
    expect_due("deadline_preempt", q, 1, 330, 351, left);
    tag = host::cfg_map(q);
    wait_tag(tag);
    wait_cycles(20);
    ref_after = ref_cycles;
    expect_countdown("deadline_preempt", q, 1, 330, 351, 0, after);
    busy_stop();
    // One for the read windows, one for a tick during the save or the map.
    for (int k = 0; k < 2; k++) begin
      longint mark;
      int seen;
      mark = k == 0 ? ref_left : ref_after;
      seen = k == 0 ? left : after;
      expected = longint'(first_count) - (mark - ref_before) / TICK;
      if (longint'(seen) > expected + 2 || longint'(seen) < expected - 2)
        model::fail("deadline_preempt", $sformatf("queue %0d counted %0d, then %0d %s %0d us later, expected %0d within two",
                                                  q, first_count, seen, k == 0 ? "left unmapped" : "after the map",
                                                  (mark - ref_before) / TICK, expected));
    end
    $display("deadline preempt: queue %0d count %0d, %0d left after %0d us unmapped, %0d after the map", q, first_count, left,
             (ref_left - ref_before) / TICK, after);
    wait_drained(6000);
    foreach (list[i])
      void'(host::cfg_unmap(list[i]));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // D5: a slot freed with its countdown armed near zero is given to a queue without a deadline.
  task automatic deadline_slot_reuse();
    int list [$];
    int q;
    int r;
    int tag;
    int slot;
    int value;
    bit flagged;
    watchdog_cycles += 10000;
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{1, 7}, 1920, '{4'd4, 4'd4}, list, 0);
    q = list[0];
    r = list[1];
    set_threshold(12'd100);
    tag = host::cfg_map(q);
    wait_tag(tag);
    slot = tag_slot[tag];
    disp_ready_mode = READY_LOW;
    host::ring_add(q, 20, 0, 12'd3);
    wait_doorbells();
    wait_cycles(30);
    expect_countdown("deadline_slot_reuse", q, 1, 0, 3, 1, value);

    // the save waits for the requests already granted
    tag = host::cfg_unmap(q);
    wait_cycles(40);
    disp_ready_mode = READY_ALWAYS;
    wait_tag(tag);
    expect_due("deadline_slot_reuse", q, 1, 0, 3, value);
    tag = host::cfg_map(r);
    wait_tag(tag);
    if (tag_slot[tag] != slot)
      model::fail("deadline_slot_reuse_scenario", $sformatf("queue %0d mapped into slot %0d, not the freed slot %0d", r,
                                                           tag_slot[tag], slot));
    request_logging = 1;
    request_log.delete();
    disp_ready_mode = READY_LOW;
    host::ring_add(r, 10);
    wait_doorbells();
    wait_cycles(30);
    expect_countdown("deadline_slot_reuse", r, 0, 0, 0, 0, value);
    disp_ready_mode = READY_ALWAYS;
    wait_requested(r, 500, "deadline_slot_reuse_scenario");
    foreach (request_log[i])
      if (request_log[i].queue == r && request_log[i].deadline)
        model::fail("deadline_slot_reuse", $sformatf("queue %0d in the reused slot %0d, request at cycle %0d with bit 112", r,
                                                     slot, request_log[i].cycle));

    // Q comes back past the threshold, since its due time has passed. The slot is loaded and dispatches a
    // few cycles before the table write that arms it. Every request presented from the 8th edge after
    // cfg_rsp_valid rises with the map's response, and so transferred from the 8th edge after the
    // response's own transfer, has bit 112.
    request_log.delete();
    tag = host::cfg_map(q);
    wait_tag(tag);
    wait_requested(q, 1000, "deadline_slot_reuse_scenario");
    flagged = 0;
    foreach (request_log[i])
      if (request_log[i].queue == q) begin
        if (request_log[i].deadline)
          flagged = 1;
        else if (request_log[i].cycle >= tag_cycle[tag] + 8 || flagged)
          model::fail("deadline_slot_reuse", $sformatf("queue %0d mapped after its due time, request at cycle %0d without bit 112, map response at %0d",
                                                       q, request_log[i].cycle, tag_cycle[tag]));
      end
    if (!flagged)
      model::fail("deadline_slot_reuse", $sformatf("queue %0d mapped after its due time, no request with bit 112", q));
    $display("deadline slot reuse: queue %0d mapped again, response at cycle %0d, first request at %0d, first with bit 112 at %0d",
             q, tag_cycle[tag], first_request_cycle(q, 0), first_request_cycle(q, 1));
    request_logging = 0;
    wait_drained(3000);
    void'(host::cfg_unmap(q));
    void'(host::cfg_unmap(r));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // D3 and D9. Every slot holds a queue with packets and the dispatcher is stopped. U is rung with a
  // deadline of 10 us while unmapped and must wait. Once quanta expire, the lowest priority slot L (2) is
  // past the threshold, so M (3) is the victim. U then comes in past the threshold at once.
  task automatic deadline_victim_unmapped();
    int fill [$];
    int found [$];
    int low;
    int victim;
    int waiting;
    int value;
    int others;
    int first_saved;
    longint last_deadline;
    watchdog_cycles += 30000;
    spread_queues(NUM_SLOTS + 1, 1960 - NUM_SLOTS * 8, fill);
    waiting = fill.pop_back();
    low = fill[0];
    victim = fill[1];
    foreach (fill[i])
      host::new_queue(fill[i], i == 0 ? 4'd2 : i == 1 ? 4'd3 : 4'd5, 8, $urandom);
    host::new_queue(waiting, 4'd4, 8, $urandom);
    void'(host::cfg_register(waiting, 4'd4, 4'd1));
    register_and_map(fill);
    set_ref_period(DEADLINE_REF_NS);
    set_threshold(12'd100);
    disp_ready_mode = READY_LOW;
    for (int i = 2; i < fill.size(); i++)
      host::ring_add(fill[i], 4);
    host::ring_add(low, 4, 0, 12'd20);
    host::ring_add(victim, 4, 0, 12'd400);
    wait_doorbells();

    // D9: the due time passes while every slot is busy and no quantum can expire
    host::ring_add(waiting, 4, 0, 12'd10);
    wait_doorbells();
    wait_ticks(14);
    if (q_fetches[waiting] != 0)
      model::fail("deadline_unmapped", $sformatf("queue %0d mapped while every slot had packets and no quantum could expire",
                                                 waiting));
    expect_due("deadline_unmapped", waiting, 1, 0, 0, value);
    expect_countdown("deadline_victim", low, 1, 0, 20, 1, value);
    expect_countdown("deadline_victim", victim, 1, 360, 400, 0, value);

    // D3: every quantum runs out, and the victim is the lowest priority slot that is not past the threshold
    set_quantum(16'd2);
    first_saved = -1;
    for (int i = 0; i < 3000 && first_saved < 0; i++) begin
      @(posedge clk);
      foreach (fill[k])
        if (q_saves[fill[k]] != 0 && first_saved < 0)
          first_saved = fill[k];
    end
    if (first_saved != victim)
      model::fail("deadline_victim", $sformatf("queue %0d saved first, expected queue %0d of priority 3 while queue %0d of priority 2 is past the threshold",
                                               first_saved, victim, low));
    for (int i = 0; i < 2000 && q_phase[waiting] != MAPPED; i++)
      @(posedge clk);
    set_quantum(16'd0);
    wait_cycles(60);
    if (q_saves[low] != 0)
      model::fail("deadline_victim", $sformatf("queue %0d past the threshold was preempted", low));
    expect_countdown("deadline_unmapped", waiting, 1, 0, 0, 1, value);
    if (q_phase[victim] == UNMAPPED && axi_idle)
      expect_due("deadline_victim", victim, 1, 340, 400, value);

    // the two slots past the threshold are served first once the dispatcher takes requests
    request_logging = 1;
    request_log.delete();
    disp_ready_mode = READY_ALWAYS;
    wait_requested(waiting, 1000, "deadline_unmapped_scenario");
    wait_requested(low, 1000, "deadline_unmapped_scenario");
    last_deadline = -1;
    foreach (request_log[i])
      if (request_log[i].queue == waiting || request_log[i].queue == low)
        last_deadline = request_log[i].cycle;
    others = 0;
    foreach (request_log[i])
      if (request_log[i].queue != waiting && request_log[i].queue != low && request_log[i].cycle < last_deadline)
        others++;
    if (others > 6)
      model::fail("deadline_unmapped", $sformatf("%0d requests of other queues went ahead of the slots past the threshold", others));
    request_logging = 0;
    wait_drained(10000);
    set_ref_period(NORMAL_REF_NS);
    clear_slots();
    set_threshold(12'd0);
  endtask

  // D8: a queue unmapped with 100 us left and held unmapped for 12,500 us reads its due time as one still
  // to come, 16,384 - 12,400 us ahead, and is mapped again at that count. It brings eight packets, more
  // than the request queue takes once it is mapped again with the dispatcher stopped.
  task automatic deadline_wrap();
    int list [$];
    int h;
    int q;
    int tag;
    int value;
    longint target;
    watchdog_cycles += 100000;
    set_ref_period(DEADLINE_REF_NS);
    set_quantum(16'd0);
    deadline_queues('{4, 7}, 1990, '{4'd15, 4'd2}, list);
    h = list[0];
    q = list[1];
    set_threshold(12'd50);
    busy_start(h);
    host::ring_add(q, 8, 0, 12'd100);
    wait_doorbells();
    wait_cycles(20);
    tag = host::cfg_unmap(q);
    wait_tag(tag);
    target = ref_cycles + 12500 * TICK;
    expect_due("deadline_wrap", q, 1, 95, 100, value);
    busy_stop();
    wait_requested(h, 4000, "deadline_wrap_scenario");
    set_ref_period(WRAP_REF_NS);
    while (ref_cycles < target)
      @(posedge clk);
    set_ref_period(DEADLINE_REF_NS);
    expect_due("deadline_wrap", q, 1, 3960, 4000, value);
    disp_ready_mode = READY_LOW;
    tag = host::cfg_map(q);
    wait_tag(tag);
    wait_cycles(30);
    expect_countdown("deadline_wrap", q, 1, 3950, 4000, 0, value);
    disp_ready_mode = READY_ALWAYS;
    $display("deadline wrap: queue %0d mapped with count %0d after 12,500 us unmapped with 100 us left", q, value);
    wait_drained(3000);
    foreach (list[i])
      void'(host::cfg_unmap(list[i]));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // Armed slot A held pending and a due time for N, never registered, ahead of each reset alone.
  task automatic deadline_armed_pair(int start, ref int list [$]);
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{3}, start, '{4'd2}, list);
    host::bank_queues(6, 1, start, list);
    set_threshold(12'd100);
    disp_ready_mode = READY_LOW;
    host::ring_add(list[0], 10, 0, 12'd300);
    host::ring(list[1], $urandom, 0, 12'd300);
    wait_doorbells();
    wait_cycles(30);
  endtask

  // rst_n clears the threshold, countdowns and due times. A threshold packet taken in the first cycle
  // of the port turns the class on again.
  task automatic deadline_reset_core();
    int list [$];
    int a;
    int n;
    int tag;
    int value;
    watchdog_cycles += 20000;
    deadline_armed_pair(1930, list);
    a = list[0];
    n = list[1];
    expect_countdown("deadline_reset_core", a, 1, 290, 300, 0, value);
    expect_due("deadline_reset_core", n, 1, 290, 300, value);
    core_reset_assert();
    wait_cycles(6);
    disp_ready_mode = READY_ALWAYS;
    tag = host::cfg_threshold(12'd100);
    core_reset_release();
    wait_core_ready();
    wait_tag(tag);
    set_base(base_address);
    model::resync(base_address);
    expect_due("deadline_reset_core", n, 0, 0, 0, value);
    tag = host::cfg_register(a, 4'd2, 4'd1);
    wait_tag(tag);
    tag = host::cfg_map(a);
    wait_tag(tag);
    disp_ready_mode = READY_LOW;
    wait_cycles(30);
    expect_countdown("deadline_reset_core", a, 0, 0, 0, 0, value);
    host::ring_add(a, 2, 0, 12'd50);
    wait_doorbells();
    wait_cycles(30);
    expect_countdown("deadline_reset_core", a, 1, 45, 50, 1, value);
    disp_ready_mode = READY_ALWAYS;
    wait_requested(a, 2000, "deadline_reset_core_scenario");
    void'(host::cfg_unmap(a));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // ref_rst_n holds countdowns and due times. A deadline doorbell in the first cycle after the release
  // takes the smaller count.
  task automatic deadline_reset_ref();
    int list [$];
    int a;
    int n;
    int held [2];
    int frozen [2];
    int resumed [2];
    watchdog_cycles += 20000;
    deadline_armed_pair(1930, list);
    a = list[0];
    n = list[1];
    expect_countdown("deadline_reset_ref", a, 1, 290, 300, 0, held[0]);
    expect_due("deadline_reset_ref", n, 1, 290, 300, held[1]);
    @(negedge ref_clk);
    ref_rst_n = 0;
    wait_cycles(10 * 90);
    expect_countdown("deadline_reset_ref", a, 1, 280, 300, 0, frozen[0]);
    expect_due("deadline_reset_ref", n, 1, 280, 300, frozen[1]);
    @(negedge ref_clk);
    ref_rst_n = 1;
    host::ring_add(a, 2, cycle + 1, 12'd250);
    wait_doorbells();
    wait_ticks(10);
    expect_countdown("deadline_reset_ref", a, 1, 235, 250, 0, resumed[0]);
    expect_due("deadline_reset_ref", n, 1, 270, 295, resumed[1]);
    for (int k = 0; k < 2; k++)
      if (frozen[k] > held[k] || held[k] - frozen[k] > 2 || frozen[k] - resumed[k] < 8)
        model::fail("deadline_reset_ref", $sformatf("%s %0d before the timer reset, %0d at its end, %0d 10 us after",
                                                    k == 0 ? "countdown" : "due time", held[k], frozen[k], resumed[k]));
    disp_ready_mode = READY_ALWAYS;
    wait_requested(a, 2000, "deadline_reset_ref_scenario");
    void'(host::cfg_unmap(a));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // axi_aresetn in the middle of a save leaves the threshold, countdowns and due times as they were. The
  // slots are emptied first, so that no map takes an idle slot from another queue of the scenario. Z has
  // its packets requested before A is armed, and H of priority 15 then takes every grant, so that A keeps
  // its packets pending while the dispatcher runs for the save.
  task automatic deadline_reset_axi();
    int list [$];
    int pair [$];
    int a;
    int n;
    int z;
    int h;
    int tag;
    int value;
    watchdog_cycles += 20000;
    clear_slots();
    set_ref_period(DEADLINE_REF_NS);
    deadline_queues('{5, 0}, 1930, '{4'd6, 4'd15}, list);
    z = list[0];
    h = list[1];
    disp_ready_mode = READY_ALWAYS;
    host::ring_add(z, 6);
    wait_requested(z, 500, "deadline_reset_axi_scenario");
    busy_start(h);
    deadline_armed_pair(1930, pair);
    a = pair[0];
    n = pair[1];
    disp_ready_mode = READY_ALWAYS;
    tag = host::cfg_unmap(z);
    for (int i = 0; i < 500 && !axi_awvalid; i++)
      @(posedge clk);
    if (!axi_awvalid)
      model::fail("deadline_reset_axi_scenario", $sformatf("no save of queue %0d to cut", z));
    axi_reset_pulse(6);
    wait_tag(tag);
    wait_cycles(30);
    expect_countdown("deadline_reset_axi", a, 1, 270, 300, 0, value);
    expect_due("deadline_reset_axi", n, 1, 270, 300, value);
    disp_ready_mode = READY_LOW;
    host::ring_add(a, 2, 0, 12'd50);
    wait_doorbells();
    wait_cycles(30);
    expect_countdown("deadline_reset_axi", a, 1, 45, 50, 1, value);
    busy_stop();
    disp_ready_mode = READY_ALWAYS;
    wait_requested(a, 2000, "deadline_reset_axi_scenario");
    wait_requested(h, 4000, "deadline_reset_axi_scenario");
    void'(host::cfg_unmap(a));
    void'(host::cfg_unmap(h));
    wait_cfg_idle();
    set_threshold(12'd0);
    set_ref_period(NORMAL_REF_NS);
  endtask

  // one deadline scenario alone, for debugging; the runs above carry them all
  task automatic test_deadline(string name);
    watchdog_cycles = 20000;
    bring_up(16'd0);
    case (name)
      "deadline_config":          deadline_config();
      "deadline_pick":            deadline_pick();
      "deadline_merge":           deadline_merge();
      "deadline_meets_unmap_map": deadline_meets_unmap_map();
      "deadline_preempt":         deadline_preempt();
      "deadline_slot_reuse":      deadline_slot_reuse();
      "deadline_victim_unmapped": deadline_victim_unmapped();
      "deadline_wrap":            deadline_wrap();
      "deadline_reset_core":      deadline_reset_core();
      "deadline_reset_ref":       deadline_reset_ref();
      default:                    deadline_reset_axi();
    endcase
    finish_run();
  endtask

  // run selection

  initial begin
    rst_n = 0;
    ref_rst_n = 0;
    axi_aresetn = 0;
    test_mode = 0;
    model::init();
    tb_init();
    deadline_class = FINAL_REVISION;
    watchdog_cycles = 100000;
    base_address = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("verbose"))
      verbose = 1;
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "toggle":     test_toggle();
      "wrap":       test_wrap();
      "preempt":    test_preempt();
      "reset_core": test_reset_core();
      "reset_ref":  test_reset_ref();
      "reset_axi":  test_reset_axi();
      "config":     test_config();
      "protocol":   test_protocol();
      "slots":      test_slots();
      "banks":      test_banks();
`ifdef HQS_FINAL
      "deadline_config", "deadline_pick", "deadline_merge", "deadline_meets_unmap_map", "deadline_preempt",
      "deadline_slot_reuse", "deadline_victim_unmapped", "deadline_wrap", "deadline_reset_core",
      "deadline_reset_ref", "deadline_reset_axi":
        test_deadline(test_name);
`endif
      default: begin
        model::fail("bench", $sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
