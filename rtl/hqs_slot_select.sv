// Read mux of one slot's fields for the map engine, from the complemented slot outputs
module hqs_slot_select
  import hqs_pkg::*;
(
  input  logic                                  clk,
  input  logic [SLOT_W-1:0]                     sel_slot,
  input  logic [NUM_SLOTS-1:0][QUEUE_W-1:0]     slot_queue_n,
  input  logic [NUM_SLOTS-1:0][INDEX_W-1:0]     slot_windex_n,
  input  logic [NUM_SLOTS-1:0][INDEX_W-1:0]     slot_rindex_n,
  input  logic [NUM_SLOTS-1:0][QUANTUM_W-1:0]   slot_quantum_n,
  output logic [QUEUE_W-1:0]                    sel_queue,
  output logic [INDEX_W-1:0]                    sel_windex,
  output logic [INDEX_W-1:0]                    sel_rindex,
  output logic [QUANTUM_W-1:0]                  sel_quantum
);

  logic [NUM_SLOTS-1:0]  chosen_q;
  logic [QUEUE_W-1:0]    queue_or;
  logic [INDEX_W-1:0]    windex_or;
  logic [INDEX_W-1:0]    rindex_or;
  logic [QUANTUM_W-1:0]  quantum_or;

  always_comb begin
    queue_or = '0;
    windex_or = '0;
    rindex_or = '0;
    quantum_or = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      queue_or = queue_or | ({QUEUE_W{chosen_q[s]}} & ~slot_queue_n[s]);
      windex_or = windex_or | ({INDEX_W{chosen_q[s]}} & ~slot_windex_n[s]);
      rindex_or = rindex_or | ({INDEX_W{chosen_q[s]}} & ~slot_rindex_n[s]);
      quantum_or = quantum_or | ({QUANTUM_W{chosen_q[s]}} & ~slot_quantum_n[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      chosen_q[s] <= sel_slot == SLOT_W'(s);
    end
    sel_queue <= queue_or;
    sel_windex <= windex_or;
    sel_rindex <= rindex_or;
    sel_quantum <= quantum_or;
  end

endmodule
