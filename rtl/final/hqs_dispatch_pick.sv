// Dispatch pick: grant loop, descriptor read, request queue and the dispatch and return ports. A grant reads the
// slot's dispatch fields from whichever descriptor SRAM the engine leaves free, while the slot sends back its
// advanced dispatch index, and the request enters a four-entry queue two edges after the grant. The output
// register takes the queue head with its packet address, and disp_ready drives only that register's hold, so
// the queue pops one edge later from a registered copy. The loop grants only while the queue can take every
// request already in flight, and returns are extended here before they go to the slots. A grant made at the
// deadline level carries request bit 112 along with it.
module hqs_dispatch_pick
  import hqs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 port_rst,
  input  logic                                 scan_en,
  input  logic [EPOCH_W-1:0]                   epoch,

  input  logic [NUM_SLOTS-1:0][2:0]            slot_report,
  input  logic [NUM_SLOTS-1:0]                 slot_deadline,
  output logic [NUM_SLOTS-1:0]                 deadline,
  output logic [NUM_SLOTS-1:0]                 grant,
  input  logic [NUM_REGIONS-1:0][INDEX_W-1:0]  region_grant_dindex,
  input  logic [NUM_REGIONS-1:0][QUEUE_W-1:0]  region_grant_queue,
  output logic [SLOT_W-1:0]                    rtn_slot,
  input  logic [NUM_REGIONS-1:0][INDEX_W-1:0]  region_rtn_dindex,
  output logic                                 return_valid,
  output logic [SLOT_W-1:0]                    return_slot,
  output logic [INDEX_W-1:0]                   return_rindex,
  output logic                                 return_same,

  input  logic [NUM_SLOTS-1:0]                 stop,
  output logic [NUM_SLOTS-1:0]                 quiet,
  output logic [NUM_SLOTS-1:0][PRIO_W-1:0]     slot_priority,
  input  logic                                 load_valid,
  input  logic [SLOT_W-1:0]                    load_slot,
  input  logic [PRIO_W-1:0]                    load_priority,
  input  logic                                 desc_req_valid,
  input  logic                                 desc_req_hi,
  input  logic                                 desc_req_write,
  input  logic [SLOT_W-1:0]                    desc_req_slot,
  output logic [255:0]                         desc_rdata,

  output logic                                 desc_lo_ce,
  output logic                                 desc_lo_we,
  output logic [SLOT_W-1:0]                    desc_lo_addr,
  input  logic [255:0]                         desc_lo_rdata,
  output logic                                 desc_hi_ce,
  output logic                                 desc_hi_we,
  output logic [SLOT_W-1:0]                    desc_hi_addr,
  input  logic [255:0]                         desc_hi_rdata,

  output logic                                 disp_valid,
  input  logic                                 disp_ready,
  output logic [127:0]                         disp_data,
  input  logic                                 rtn_valid,
  input  logic [31:0]                          rtn_data
);

  localparam int DEPTH = 4;
  localparam int LINE_W = ADDR_W - 6;
  localparam int RING_W = 24;
  localparam int COPY = DS_COPY_LSB - 256;

  typedef struct packed {
    logic [LINE_W-1:0]      base;
    logic [DS_LOG2SZ_W-1:0] log2_size;
    logic [INDEX_W-1:0]     index;
    logic [QUEUE_W-1:0]     queue_id;
    logic [SLOT_W-1:0]      slot;
    logic [PROC_W-1:0]      process;
    logic [PRIO_W-1:0]      level;
    logic                   deadline;
  } request_t;

  // grant loop
  logic room;
  logic grant_any;
  logic grant_deadline;

  hqs_pick_arbiter u_arbiter (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .slot_report    (slot_report),
    .stop           (stop),
    .slot_deadline  (slot_deadline),
    .room           (room),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_priority  (load_priority),
    .grant          (grant),
    .grant_any      (grant_any),
    .grant_deadline (grant_deadline),
    .deadline       (deadline),
    .quiet          (quiet),
    .slot_priority  (slot_priority)
  );

  logic [SLOT_W-1:0] grant_slot;

  always_comb begin
    grant_slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (grant[s]) begin
        grant_slot = grant_slot | SLOT_W'(s);
      end
    end
  end

  // descriptor SRAMs
  // The engine keeps the SRAM it names, and the grant reads the other one.
  logic engine_lo;
  logic engine_hi;

  assign engine_lo = desc_req_valid && !desc_req_hi;
  assign engine_hi = desc_req_valid && desc_req_hi;

  assign desc_lo_ce = engine_lo || grant_any;
  assign desc_lo_we = engine_lo && desc_req_write;
  assign desc_lo_addr = engine_lo ? desc_req_slot : grant_slot;
  assign desc_hi_ce = engine_hi || (grant_any && engine_lo);
  assign desc_hi_we = engine_hi && desc_req_write;
  assign desc_hi_addr = engine_hi ? desc_req_slot : grant_slot;

  // The select registers come in pairs, one for each SRAM, so each data bit is a plain AND-OR.
  logic                 read_valid_q;
  logic [SLOT_W-1:0]    read_slot_q;
  logic                 read_deadline_q;
  logic                 read_lo_q;
  logic                 read_hi_q;
  logic                 engine_lo_q;
  logic                 engine_hi_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= grant_any;
    end
    read_slot_q <= grant_slot;
    read_deadline_q <= grant_deadline;
    read_lo_q <= !engine_lo;
    read_hi_q <= engine_lo;
    engine_lo_q <= !desc_req_hi;
    engine_hi_q <= desc_req_hi;
  end

  assign desc_rdata = ({256{engine_hi_q}} & desc_hi_rdata) | ({256{engine_lo_q}} & desc_lo_rdata);

  // request assembly
  // The granted slot's dispatch index has already advanced past the packet, and its region has selected it
  // with its own copy of the grant. The dispatch fields are descriptor bits 63:0, which desc_hi also holds in
  // its top quarter.
  logic [INDEX_W-1:0] advanced_index;
  logic [QUEUE_W-1:0] granted_queue;
  request_t           incoming;

  always_comb begin
    advanced_index = '0;
    granted_queue = '0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      advanced_index = advanced_index | region_grant_dindex[region];
      granted_queue = granted_queue | region_grant_queue[region];
    end
  end

  assign incoming.base = ({LINE_W{read_hi_q}} & desc_hi_rdata[COPY+DS_BASE_LSB+6 +: LINE_W])
                       | ({LINE_W{read_lo_q}} & desc_lo_rdata[DS_BASE_LSB+6 +: LINE_W]);
  assign incoming.log2_size = ({DS_LOG2SZ_W{read_hi_q}} & desc_hi_rdata[COPY+DS_LOG2SZ_LSB +: DS_LOG2SZ_W])
                            | ({DS_LOG2SZ_W{read_lo_q}} & desc_lo_rdata[DS_LOG2SZ_LSB +: DS_LOG2SZ_W]);
  assign incoming.index = advanced_index - 1'b1;
  assign incoming.queue_id = granted_queue;
  assign incoming.slot = read_slot_q;
  assign incoming.deadline = read_deadline_q;
  assign incoming.process = ({PROC_W{read_hi_q}} & desc_hi_rdata[COPY+DS_PROC_LSB +: PROC_W])
                          | ({PROC_W{read_lo_q}} & desc_lo_rdata[DS_PROC_LSB +: PROC_W]);
  assign incoming.level = ({PRIO_W{read_hi_q}} & desc_hi_rdata[COPY+DS_PRIO_LSB +: PRIO_W])
                        | ({PRIO_W{read_lo_q}} & desc_lo_rdata[DS_PRIO_LSB +: PRIO_W]);

  // request queue
  // The write and read pointers are one-hot, so the head is an AND-OR of the entries.
  logic [DEPTH-1:0]     write_q;
  logic [DEPTH-1:0]     read_q;
  logic [2:0]           count_q;
  request_t [DEPTH-1:0] entry_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic clk_entry;

    hqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid_q && write_q[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    request_t entry;

    always_ff @(posedge clk_entry) begin
      entry <= incoming;
    end

    assign entry_q[i] = entry;
  end

  // output register
  // taken means the head went into the output register on the last edge.
  logic             ready_q;
  logic             shown_q;
  logic             offered_q;
  logic             taken;
  logic [DEPTH-1:0] head_at;
  logic             offer;
  request_t         head;

  assign taken = offered_q && (!shown_q || ready_q);
  assign head_at = taken ? {read_q[DEPTH-2:0], read_q[DEPTH-1]} : read_q;
  assign offer = count_q > {2'b00, taken};

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({$bits(request_t){head_at[i]}} & entry_q[i]);
    end
  end

  logic [RING_W-1:0] ring_mask;
  logic [LINE_W-1:0] packet_line;
  logic [127:0]      request_word;

  for (genvar i = 0; i < RING_W; i++) begin : g_ring_mask
    assign ring_mask[i] = head.log2_size > DS_LOG2SZ_W'(i);
  end

  assign packet_line = head.base + LINE_W'(head.index[RING_W-1:0] & ring_mask);

  always_comb begin
    request_word = '0;
    request_word[RQ_ADDR_LSB +: ADDR_W] = {packet_line, 6'b000000};
    request_word[RQ_QUEUE_LSB +: QUEUE_W] = head.queue_id;
    request_word[RQ_DINDEX_LSB +: INDEX_W] = head.index;
    request_word[RQ_SLOT_LSB +: SLOT_W] = head.slot;
    request_word[RQ_EPOCH_LSB +: EPOCH_W] = epoch;
    request_word[RQ_PROC_LSB +: PROC_W] = head.process;
    request_word[RQ_PRIO_LSB +: PRIO_W] = head.level;
    request_word[RQ_DEADLINE_BIT] = head.deadline;
  end

  // disp_ready holds the output register through its clock gate
  logic output_load;
  logic clk_output;

  assign output_load = !disp_valid || disp_ready;

  hqs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk) begin
    if (port_rst) begin
      disp_valid <= 1'b0;
    end else if (output_load) begin
      disp_valid <= offer;
    end
  end

  always_ff @(posedge clk_output) begin
    disp_data <= request_word;
  end

  // queue bookkeeping from the registered ready
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
      offered_q <= 1'b0;
      write_q <= DEPTH'(1);
      read_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      ready_q <= disp_ready;
      shown_q <= disp_valid;
      offered_q <= offer;
      if (read_valid_q) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      read_q <= head_at;
      count_q <= count_q + {2'b00, read_valid_q} - {2'b00, taken};
    end
  end

  // grant throttle
  // A grant made now lands in the queue two edges later, behind the reads and grant already made, and the
  // queue may never be popped again before then.
  logic [2:0] committed;

  assign committed = count_q - {2'b00, taken} + {2'b00, read_valid_q} + {2'b00, grant_any};
  assign room = committed < 3'(DEPTH);

  // return intake
  logic        rtn_valid_q;
  logic [31:0] rtn_data_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rtn_valid_q <= 1'b0;
    end else begin
      rtn_valid_q <= rtn_valid;
    end
    rtn_data_q <= rtn_data;
  end

  // return extension
  // The returned slot's region registers that slot's dispatch index one edge after the return arrived, and
  // the 24 returned bits are extended against it on the next. The index may have advanced since, but it is
  // still at or past the return and less than 2^24 ahead of it, which is all the extension needs.
  logic [RT_RINDEX_W-1:0] rtn_low;
  logic                   rtn_valid_q2;
  logic [SLOT_W-1:0]      rtn_slot_q2;
  logic [RT_RINDEX_W-1:0] rtn_low_q2;
  logic [INDEX_W-1:0]     rtn_dindex;
  logic                   rtn_behind;

  assign rtn_slot = rtn_data_q[RT_SLOT_LSB +: SLOT_W];
  assign rtn_low = rtn_data_q[RT_RINDEX_LSB +: RT_RINDEX_W];

  always_comb begin
    rtn_dindex = '0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      rtn_dindex = rtn_dindex | region_rtn_dindex[region];
    end
  end

  assign rtn_behind = rtn_low_q2 > rtn_dindex[RT_RINDEX_W-1:0];

  // The return meets the dispatch index when it equals the index read, unless a grant of the slot made since
  // the read moves that index on. Grants in the two cycles up to this register are checked here, and the
  // slot checks the one in the cycle it takes the return, so it keeps this instead of comparing 32 bits.
  logic rtn_granted;
  logic rtn_granted_q2;
  logic rtn_granted_now;

  always_comb begin
    rtn_granted = 1'b0;
    rtn_granted_now = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      rtn_granted = rtn_granted | (grant[s] && rtn_slot == SLOT_W'(s));
      rtn_granted_now = rtn_granted_now | (grant[s] && rtn_slot_q2 == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rtn_valid_q2 <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      rtn_valid_q2 <= rtn_valid_q && rtn_data_q[RT_EPOCH_LSB +: EPOCH_W] == epoch;
      return_valid <= rtn_valid_q2;
    end
    rtn_slot_q2 <= rtn_slot;
    rtn_low_q2 <= rtn_low;
    rtn_granted_q2 <= rtn_granted;
    return_slot <= rtn_slot_q2;
    return_same <= rtn_low_q2 == rtn_dindex[RT_RINDEX_W-1:0] && !rtn_granted_q2 && !rtn_granted_now;
    return_rindex <= {rtn_dindex[INDEX_W-1:RT_RINDEX_W] - (INDEX_W-RT_RINDEX_W)'(rtn_behind), rtn_low_q2};
  end

  // the queue never overflows
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (count_q + {2'b00, read_valid_q} - {2'b00, taken} <= 3'(DEPTH));
    end
  end

endmodule
