// Read multiplexers of one slot region. The engine's field read, the granted slot's dispatch index and queue,
// and the returned slot's dispatch index are each narrowed here to one value for the region, so the centre
// receives one copy of each field per region instead of one per slot. The selects are registered beside the
// slots, and only the return's value is registered after the multiplexer.
module hqs_region_mux
  import hqs_pkg::*;
#(
  parameter int FIRST = 0
) (
  input  logic                                    clk,

  input  logic [SLOT_W-1:0]                       sel_slot,
  input  logic [REGION_SLOTS-1:0]                 grant,
  input  logic [SLOT_W-1:0]                       rtn_slot,

  input  logic [REGION_SLOTS-1:0][QUEUE_W-1:0]    slot_queue_n,
  input  logic [REGION_SLOTS-1:0][INDEX_W-1:0]    slot_windex_n,
  input  logic [REGION_SLOTS-1:0][INDEX_W-1:0]    slot_dindex_n,
  input  logic [REGION_SLOTS-1:0][INDEX_W-1:0]    slot_rindex_n,
  input  logic [REGION_SLOTS-1:0][QUANTUM_W-1:0]  slot_quantum_n,
  input  logic [REGION_SLOTS-1:0][DEADLINE_W-1:0] slot_countdown_n,
  input  logic [REGION_SLOTS-1:0]                 slot_armed,

  output logic [QUEUE_W-1:0]                      sel_queue,
  output logic [INDEX_W-1:0]                      sel_windex,
  output logic [INDEX_W-1:0]                      sel_rindex,
  output logic [QUANTUM_W-1:0]                    sel_quantum,
  output logic [DEADLINE_W-1:0]                   sel_countdown,
  output logic                                    sel_armed,
  output logic [INDEX_W-1:0]                      grant_dindex,
  output logic [QUEUE_W-1:0]                      grant_queue,
  output logic [INDEX_W-1:0]                      rtn_dindex
);

  logic [REGION_SLOTS-1:0] chosen_q;
  logic [REGION_SLOTS-1:0] granted_q;
  logic [INDEX_W-1:0]      rtn_or;

  // selects
  // A region holds no slot of the select when the slot number lies outside it, and its outputs are zero.
  always_ff @(posedge clk) begin
    for (int member = 0; member < REGION_SLOTS; member++) begin
      chosen_q[member] <= sel_slot == SLOT_W'(FIRST + member);
    end
    granted_q <= grant;
  end

  // engine field read and granted slot
  always_comb begin
    sel_queue = '0;
    sel_windex = '0;
    sel_rindex = '0;
    sel_quantum = '0;
    sel_countdown = '0;
    sel_armed = 1'b0;
    grant_dindex = '0;
    grant_queue = '0;
    for (int member = 0; member < REGION_SLOTS; member++) begin
      sel_queue = sel_queue | ({QUEUE_W{chosen_q[member]}} & ~slot_queue_n[member]);
      sel_windex = sel_windex | ({INDEX_W{chosen_q[member]}} & ~slot_windex_n[member]);
      sel_rindex = sel_rindex | ({INDEX_W{chosen_q[member]}} & ~slot_rindex_n[member]);
      sel_quantum = sel_quantum | ({QUANTUM_W{chosen_q[member]}} & ~slot_quantum_n[member]);
      sel_countdown = sel_countdown | ({DEADLINE_W{chosen_q[member]}} & ~slot_countdown_n[member]);
      sel_armed = sel_armed | (chosen_q[member] & slot_armed[member]);
      grant_dindex = grant_dindex | ({INDEX_W{granted_q[member]}} & ~slot_dindex_n[member]);
      grant_queue = grant_queue | ({QUEUE_W{granted_q[member]}} & ~slot_queue_n[member]);
    end
  end

  // returned slot
  always_comb begin
    rtn_or = '0;
    for (int member = 0; member < REGION_SLOTS; member++) begin
      rtn_or = rtn_or | ({INDEX_W{rtn_slot == SLOT_W'(FIRST + member)}} & ~slot_dindex_n[member]);
    end
  end

  always_ff @(posedge clk) begin
    rtn_dindex <= rtn_or;
  end

endmodule
