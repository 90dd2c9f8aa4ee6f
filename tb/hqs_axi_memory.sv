// AXI4 memory with random ready and latency, and out-of-order responses across IDs
module hqs_axi_memory
  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;
(
  input  logic          clk,
  input  logic          aresetn,
  input  logic          awvalid,
  output logic          awready,
  input  logic [3:0]    awid,
  input  logic [47:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          wvalid,
  output logic          wready,
  input  logic [127:0]  wdata,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  input  logic          arvalid,
  output logic          arready,
  input  logic [3:0]    arid,
  input  logic [47:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  output logic          rvalid,
  input  logic          rready,
  output logic [3:0]    rid,
  output logic [127:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast
);

  // Readies and valids fall as soon as the fabric's reset is asserted, as AXI4 requires, so that no beat
  // transfers on an edge at which the memory has already dropped its transactions.
  logic       awready_q;
  logic       wready_q;
  logic       arready_q;
  logic       rvalid_q;
  logic       bvalid_q;

  assign awready = awready_q && aresetn;
  assign wready = wready_q && aresetn;
  assign arready = arready_q && aresetn;
  assign rvalid = rvalid_q && aresetn;
  assign bvalid = bvalid_q && aresetn;

  typedef struct {
    int         id;
    bit [47:0]  address;
    bit         stale;
    int         resets;
    longint     due;
    longint     issued;
    bit [1:0]   resp;
    int         error_beat;
    bit         align;
    bit [511:0] data;
  } read_t;

  typedef struct {
    int         id;
    bit [47:0]  address;
    bit         stale;
    int         resets;
    longint     issued;
  } write_t;

  typedef struct {
    int         id;
    bit [47:0]  address;
    bit         stale;
    int         resets;
    longint     issued;
    longint     due;
    bit [511:0] data;
    bit [1:0]   resp;
  } response_t;

  read_t      reads [$];
  write_t     write_addresses [$];
  bit [511:0] write_data [$];
  response_t  write_responses [$];

  bit [511:0] beat_buffer;
  int         beat_count;
  bit         read_active;
  int         read_beat;
  bit [511:0] read_data;
  read_t      read_burst;
  response_t  b_current;
  bit         b_active;
  bit         align_open;
  bit         last_held;
  bit         paired;
  int         outstanding_reads;
  int         outstanding_writes;
  bit         enabled;
  int         reset_edges;

  // previous cycle, for the hold checks
  bit         aw_waiting;
  bit [63:0]  aw_payload;
  bit         w_waiting;
  bit [128:0] w_payload;
  bit         ar_waiting;
  bit [63:0]  ar_payload;

  initial begin
    awready_q = 0;
    wready_q = 0;
    arready_q = 0;
    bvalid_q = 0;
    bid = 0;
    bresp = 0;
    rvalid_q = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    beat_buffer = '0;
    beat_count = 0;
    read_active = 0;
    read_beat = 0;
    read_data = '0;
    b_active = 0;
    align_open = 0;
    last_held = 0;
    paired = 0;
    outstanding_reads = 0;
    outstanding_writes = 0;
    enabled = 0;
    reset_edges = 0;
    aw_waiting = 0;
    aw_payload = 0;
    w_waiting = 0;
    w_payload = 0;
    ar_waiting = 0;
    ar_payload = 0;
  end

  // issued before or during a core reset that has happened since
  function automatic bit stale_now(bit stale, int resets);
    return stale || resets != core_resets;
  endfunction

  function automatic void drop_all();
    bursts_dropped += reads.size() + write_addresses.size() + write_responses.size() + read_active + b_active;
    reads.delete();
    write_addresses.delete();
    write_data.delete();
    write_responses.delete();
    beat_count = 0;
    read_active = 0;
    read_beat = 0;
    b_active = 0;
    align_open = 0;
    outstanding_reads = 0;
    outstanding_writes = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
  endfunction

  // oldest due entry of a random ID, so IDs overtake each other, or only reads of before a core reset
  function automatic int pick_read();
    int candidates [$];
    int stale [$];
    bit seen [16];
    for (int i = 0; i < 16; i++)
      seen[i] = 0;
    for (int i = 0; i < reads.size(); i++)
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1;
        if (reads[i].due <= cycle) begin
          candidates.push_back(i);
          if (stale_now(reads[i].stale, reads[i].resets))
            stale.push_back(i);
        end
      end
    if (stale_reads_only)
      return stale.size() > 0 ? stale[$urandom % stale.size()] : -1;
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom % candidates.size()];
  endfunction

  function automatic int pick_write();
    int candidates [$];
    bit seen [16];
    for (int i = 0; i < 16; i++)
      seen[i] = 0;
    for (int i = 0; i < write_responses.size(); i++)
      if (!seen[write_responses[i].id]) begin
        seen[write_responses[i].id] = 1;
        if (write_responses[i].due <= cycle)
          candidates.push_back(i);
      end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom % candidates.size()];
  endfunction

  // a write to the address whose response has not been delivered
  function automatic bit write_open(bit [47:0] address);
    foreach (write_addresses[i])
      if (write_addresses[i].address == address)
        return 1;
    foreach (write_responses[i])
      if (write_responses[i].address == address)
        return 1;
    return b_active && b_current.address == address;
  endfunction

  function automatic void check_burst(string channel, int id, bit [47:0] address, bit [7:0] len, bit [2:0] size,
                                      bit [1:0] burst);
    if (len != 8'd3 || size != 3'd4 || burst != 2'd1)
      model::fail({"axi_", channel}, $sformatf("len %0d size %0d burst %0d, expected 3, 4, 1", len, size, burst));
    if (id > 3)
      model::fail({"axi_", channel}, $sformatf("ID %0d beyond 0 to 3", id));
    if (address[5:0] != 0)
      model::fail({"axi_", channel}, $sformatf("address %h not 64-byte aligned", address));
  endfunction

  always @(posedge clk) begin
    int pick;
    read_t entry;
    response_t response;

    // fabric reset drops everything, as the port expects
    if (!aresetn) begin
      if (reset_edges >= (reset_bypass ? 1 : 3)) begin
        if (awvalid || wvalid || arvalid)
          model::fail("axi_reset_valid", $sformatf("valid high in AXI4 reset: aw %0d w %0d ar %0d", awvalid, wvalid, arvalid));
      end
      reset_edges <= reset_edges + 1;
      drop_all();
      awready_q <= 0;
      wready_q <= 0;
      arready_q <= 0;
      rvalid_q <= 0;
      bvalid_q <= 0;
      enabled = 0;
    end else begin
      reset_edges <= 0;
      if (enabled) begin

        // valid held and payload stable until ready
        if (aw_waiting && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst}))
          model::fail("axi_aw_hold", "awvalid or payload changed before awready_q");
        if (w_waiting && (!wvalid || w_payload != {wlast, wdata}))
          model::fail("axi_w_hold", "wvalid or payload changed before wready_q");
        if (ar_waiting && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst}))
          model::fail("axi_ar_hold", "arvalid or payload changed before arready_q");
        if ($isunknown({awvalid, wvalid, arvalid, rready, bready}))
          model::fail("axi_unknown", "unknown AXI4 control output");

        // A read address is checked when it is first offered, because it cannot be taken back.
        if (arvalid && !ar_waiting && write_open(araddr))
          model::fail("axi_read_after_save", $sformatf("descriptor %h read before the write response of its save", araddr));

        // read address
        if (arvalid && arready_q) begin
          check_burst("ar", arid, araddr, arlen, arsize, arburst);
          if (outstanding_reads >= 4)
            model::fail("axi_ar_outstanding", "fifth read outstanding");
          entry.id = arid;
          entry.address = araddr;
          entry.stale = core_in_reset;
          entry.resets = core_resets;
          entry.due = cycle + random_range(read_latency_min, read_latency_max);
          entry.issued = cycle;
          entry.resp = 2'b00;
          entry.error_beat = -1;
          entry.align = 0;

          // AXI4 orders a read after a write only once the write's response has been given, so the read
          // returns memory as it stands when its address is taken, and writes land with their response.
          entry.data = model::mem_read_desc(araddr);
          if (!entry.stale) begin
            int queue;
            if (model::queue_of_address(araddr, queue) && queue == error_read_queue) begin
              entry.resp = error_resp;
              entry.error_beat = error_read_beat;
              error_read_queue = -1;
              error_read_beat = -1;
            end
            if (model::queue_of_address(araddr, queue) && queue == align_queue) begin
              entry.align = 1;
              align_queue = -1;
              align_open = 1;
            end
          end
          model::on_fetch_issue(araddr, entry.stale);
          reads.push_back(entry);
          outstanding_reads++;
          axi_reads++;
        end

        // write address
        if (awvalid && awready_q) begin
          write_t w;
          check_burst("aw", awid, awaddr, awlen, awsize, awburst);
          if (outstanding_writes >= 4)
            model::fail("axi_aw_outstanding", "fifth write outstanding");
          w.id = awid;
          w.address = awaddr;
          w.stale = core_in_reset;
          w.resets = core_resets;
          w.issued = cycle;
          model::on_save_issue(awaddr, w.stale);
          write_addresses.push_back(w);
          outstanding_writes++;
          axi_writes++;
        end

        // write data, which may come ahead of its address
        if (wvalid && wready_q) begin
          beat_buffer[beat_count*128 +: 128] = wdata;
          if (wlast != (beat_count == 3))
            model::fail("axi_wlast", $sformatf("wlast %0d on beat %0d of a four-beat burst", wlast, beat_count + 1));
          if (beat_count == 3) begin
            write_data.push_back(beat_buffer);
            beat_count = 0;
          end else
            beat_count++;
        end

        // a burst with address and data is written and answered later
        while (write_addresses.size() > 0 && write_data.size() > 0) begin
          response.id = write_addresses[0].id;
          response.address = write_addresses[0].address;
          response.stale = write_addresses[0].stale;
          response.resets = write_addresses[0].resets;
          response.issued = write_addresses[0].issued;
          response.due = cycle + random_range(write_latency_min, write_latency_max);
          response.data = write_data[0];
          response.resp = 2'b00;
          if (!response.stale) begin
            int queue;
            if (model::queue_of_address(response.address, queue) && queue == error_write_queue) begin
              response.resp = error_resp;
              error_write_queue = -1;
            end
          end
          write_responses.push_back(response);
          void'(write_addresses.pop_front());
          void'(write_data.pop_front());
        end

        // read data, one burst at a time
        if (rvalid_q && rready) begin
          if (read_beat == 3 && read_burst.align && bvalid_q && bready)
            aligned_edges++;
          if (read_beat == 3) begin
            if (stale_now(read_burst.stale, read_burst.resets))
              stale_reads++;
            model::on_fetch(read_burst.address, read_data, stale_now(read_burst.stale, read_burst.resets));
            outstanding_reads--;
            read_active = 0;
            read_beat = 0;
          end else
            read_beat++;
        end
        if (!read_active && !hold_reads) begin
          pick = pick_read();
          if (pick >= 0) begin
            read_burst = reads[pick];
            reads.delete(pick);
            read_active = 1;
            read_beat = 0;
            read_data = read_burst.data;
          end
        end

        // An aligned burst holds its last beat until a write response is due, then both go out together.
        last_held = read_active && read_burst.align && read_beat == 3 && !(rvalid_q && !rready);
        paired = 0;
        if (last_held && !b_active && !hold_bresp) begin
          pick = pick_write();
          if (pick >= 0) begin
            b_current = write_responses[pick];
            write_responses.delete(pick);
            b_active = 1;
            last_held = 0;
            paired = 1;
            align_open = 0;
          end
        end
        if (!read_active || last_held)
          rvalid_q <= 0;
        else if (!(rvalid_q && !rready)) begin
          if (!paired && ($urandom % 100) < rvalid_gap_pct)
            rvalid_q <= 0;
          else begin
            rvalid_q <= 1;
            rid <= 4'(read_burst.id);
            rdata <= read_data[read_beat*128 +: 128];
            rresp <= (read_burst.error_beat < 0 || read_burst.error_beat == read_beat) ? read_burst.resp : 2'b00;
            rlast <= read_beat == 3;
          end
        end

        // write response
        if (bvalid_q && bready) begin
          if (stale_now(b_current.stale, b_current.resets))
            stale_writes++;
          model::on_save(b_current.address, b_current.data, b_current.issued, stale_now(b_current.stale, b_current.resets));
          outstanding_writes--;
          b_active = 0;
        end
        if (!b_active && !hold_bresp && !align_open && ($urandom % 100) >= bvalid_gap_pct) begin
          pick = pick_write();
          if (pick >= 0) begin
            b_current = write_responses[pick];
            write_responses.delete(pick);
            b_active = 1;
          end
        end
        bvalid_q <= b_active;
        bid <= 4'(b_current.id);
        bresp <= b_current.resp;

        // readies
        awready_q <= hold_address_ready ? 1'b0 : ready_value(axi_ready_mode, axi_ready_pct, awready_q);
        arready_q <= hold_address_ready ? 1'b0 : ready_value(axi_ready_mode, axi_ready_pct, arready_q);
        wready_q <= hold_wready ? 1'b0 : ready_value(axi_ready_mode, axi_ready_pct, wready_q);
      end else begin
        enabled = 1;
        awready_q <= 1;
        arready_q <= 1;
        wready_q <= 1;
      end

      aw_waiting = awvalid && !awready_q;
      aw_payload = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready_q;
      w_payload = {wlast, wdata};
      ar_waiting = arvalid && !arready_q;
      ar_payload = {arid, araddr, arlen, arsize, arburst};
    end

    axi_write_idle = write_addresses.size() == 0 && write_data.size() == 0 && write_responses.size() == 0 &&
                     beat_count == 0 && !b_active;
    axi_idle = axi_write_idle && reads.size() == 0 && !read_active;
  end

endmodule
