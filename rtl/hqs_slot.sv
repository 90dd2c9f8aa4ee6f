// A slot holds the indices, priority and quantum of the queue mapped into it. It takes the later write index
// from the update buses, advances its dispatch index on a grant and reports min(windex - dindex, 3) to the
// pick, computed from the values after the edge so the report and the indices move together. Returns arrive
// from the pick already extended to 32 bits.
module hqs_slot
  import hqs_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             scan_en,
  input  logic                             tick,
  input  logic [QUANTUM_W-1:0]             quantum_reload,

  input  logic [1:0]                       upd_valid,
  input  logic [1:0][SLOT_W-1:0]           upd_slot,
  input  logic [1:0][QUEUE_W-1:0]          upd_queue,
  input  logic [1:0][INDEX_W-1:0]          upd_windex,

  input  logic                             grant,
  output logic [1:0]                       pending,

  input  logic                             return_valid,
  input  logic [SLOT_W-1:0]                return_slot,
  input  logic [INDEX_W-1:0]               return_rindex,

  input  logic                             load_valid,
  input  logic [SLOT_W-1:0]                load_slot,
  input  logic [QUEUE_W-1:0]               load_queue,
  input  logic [INDEX_W-1:0]               load_windex,
  input  logic [INDEX_W-1:0]               load_rindex,
  input  logic [PRIO_W-1:0]                load_priority,
  input  logic [QUANTUM_W-1:0]             load_quantum,
  input  logic                             free_valid,
  input  logic [SLOT_W-1:0]                free_slot,

  output logic                             mapped,
  output logic                             idle,
  output logic                             expired,
  output logic                             returned,
  output logic [PRIO_W-1:0]                priority_level,
  output logic [QUEUE_W-1:0]               queue_id,
  output logic [INDEX_W-1:0]               windex,
  output logic [INDEX_W-1:0]               dindex,
  output logic [INDEX_W-1:0]               rindex,
  output logic [QUANTUM_W-1:0]             quantum
);

  localparam logic [SLOT_W-1:0] SLOT_ID = SLOT_W'(SLOT);

  // min(distance, 4) of a distance known not to be negative
  function automatic logic [2:0] saturate4(input logic [INDEX_W-1:0] distance);
    return (distance[INDEX_W-1:2] != '0) ? 3'd4 : {1'b0, distance[1:0]};
  endfunction

  logic                 mapped_q;
  logic [QUEUE_W-1:0]   queue_q;
  logic [PRIO_W-1:0]    priority_q;
  logic [INDEX_W-1:0]   windex_q;
  logic [INDEX_W-1:0]   dindex_q;
  logic [INDEX_W-1:0]   rindex_q;
  logic [QUANTUM_W-1:0] quantum_q;
  logic [1:0]           pending_q;
  logic                 idle_q;
  logic                 returned_q;
  logic                 expired_q;

  // engine commands
  logic load_hit;
  logic free_hit;
  logic stays_mapped;

  assign load_hit = load_valid && load_slot == SLOT_ID;
  assign free_hit = free_valid && free_slot == SLOT_ID;
  assign stays_mapped = mapped_q && !load_hit && !free_hit;

  // update buses
  // Each bank puts at most one result a cycle on the buses and a queue lives in one bank, so at most one bus
  // matches a slot in a cycle. The slot compares only that bus with its write index.
  logic [1:0]         upd_here;
  logic [1:0]         upd_hit;
  logic               upd_match;
  logic [INDEX_W-1:0] upd_index;
  logic [INDEX_W-1:0] distance;
  logic               take;

  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign upd_here[b] = upd_valid[b] && upd_slot[b] == SLOT_ID;
    assign upd_hit[b] = mapped_q && upd_here[b] && upd_queue[b] == queue_q;
  end

  // the slot number alone picks the bus, keeping the queue compare off the subtraction's path
  assign upd_match = upd_hit != 2'b00;
  assign upd_index = upd_here[1] ? upd_windex[1] : upd_windex[0];
  assign distance = upd_index - windex_q;
  assign take = upd_match && distance != '0 && !distance[INDEX_W-1];

  // pending report after this edge
  logic [2:0] ahead;
  logic [2:0] step;
  logic [3:0] total;
  logic [1:0] pending_next;

  assign ahead = saturate4(windex_q - dindex_q);
  assign step = take ? saturate4(distance) : 3'd0;
  assign total = {1'b0, ahead} + {1'b0, step};
  assign pending_next = (total >= 4'd4) ? 2'd3 : (total[1:0] - {1'b0, grant});

  // returns
  logic return_hit;

  assign return_hit = mapped_q && return_valid && return_slot == SLOT_ID;

  // quantum countdown
  logic reload_on;
  logic drained;
  logic count_down;

  assign reload_on = quantum_reload != '0;
  assign drained = ahead == 3'd0 && rindex_q == dindex_q;
  assign count_down = mapped_q && tick && reload_on && quantum_q != '0 && !drained;

  // state and status
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mapped_q <= 1'b0;
      pending_q <= 2'd0;
      idle_q <= 1'b0;
      returned_q <= 1'b0;
      expired_q <= 1'b0;
    end else begin
      if (load_hit) begin
        mapped_q <= 1'b1;
      end else if (free_hit) begin
        mapped_q <= 1'b0;
      end
      pending_q <= stays_mapped ? pending_next : 2'd0;
      idle_q <= stays_mapped && drained;
      returned_q <= stays_mapped && rindex_q == dindex_q;
      expired_q <= stays_mapped && quantum_q == '0 && reload_on;
    end
  end

  // gated field registers
  logic clk_attr;
  logic clk_windex;
  logic clk_dindex;
  logic clk_rindex;
  logic clk_quantum;

  hqs_clock_gate u_gate_attr (
    .clk         (clk),
    .enable      (load_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_attr)
  );

  hqs_clock_gate u_gate_windex (
    .clk         (clk),
    .enable      (load_hit || take),
    .test_enable (scan_en),
    .gated_clk   (clk_windex)
  );

  hqs_clock_gate u_gate_dindex (
    .clk         (clk),
    .enable      (load_hit || grant),
    .test_enable (scan_en),
    .gated_clk   (clk_dindex)
  );

  hqs_clock_gate u_gate_rindex (
    .clk         (clk),
    .enable      (load_hit || return_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_rindex)
  );

  hqs_clock_gate u_gate_quantum (
    .clk         (clk),
    .enable      (load_hit || count_down),
    .test_enable (scan_en),
    .gated_clk   (clk_quantum)
  );

  always_ff @(posedge clk_attr) begin
    queue_q <= load_queue;
    priority_q <= load_priority;
  end

  always_ff @(posedge clk_windex) begin
    windex_q <= load_hit ? load_windex : upd_index;
  end

  always_ff @(posedge clk_dindex) begin
    dindex_q <= load_hit ? load_rindex : dindex_q + 1'b1;
  end

  always_ff @(posedge clk_rindex) begin
    rindex_q <= load_hit ? load_rindex : return_rindex;
  end

  always_ff @(posedge clk_quantum) begin
    quantum_q <= load_hit ? load_quantum : quantum_q - 1'b1;
  end

  // outputs
  assign pending = pending_q;
  assign mapped = mapped_q;
  assign idle = idle_q;
  assign expired = expired_q;
  assign returned = returned_q;
  assign priority_level = priority_q;
  assign queue_id = queue_q;
  assign windex = windex_q;
  assign dindex = dindex_q;
  assign rindex = rindex_q;
  assign quantum = quantum_q;

  // never granted past the write index, never two buses at once
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!grant || (mapped_q && ahead != 3'd0));
      assert (upd_here != 2'b11);
    end
  end

endmodule
