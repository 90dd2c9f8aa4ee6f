// Field read of one slot for the map engine, from the regions' multiplexers
module hqs_slot_select
  import hqs_pkg::*;
(
  input  logic                                    clk,
  input  logic [NUM_REGIONS-1:0][QUEUE_W-1:0]     region_queue,
  input  logic [NUM_REGIONS-1:0][INDEX_W-1:0]     region_windex,
  input  logic [NUM_REGIONS-1:0][INDEX_W-1:0]     region_rindex,
  input  logic [NUM_REGIONS-1:0][QUANTUM_W-1:0]   region_quantum,
  input  logic [NUM_REGIONS-1:0][DEADLINE_W-1:0]  region_countdown,
  input  logic [NUM_REGIONS-1:0]                  region_armed,
  output logic [QUEUE_W-1:0]                      sel_queue,
  output logic [INDEX_W-1:0]                      sel_windex,
  output logic [INDEX_W-1:0]                      sel_rindex,
  output logic [QUANTUM_W-1:0]                    sel_quantum,
  output logic [DEADLINE_W-1:0]                   sel_countdown,
  output logic                                    sel_armed
);

  logic [QUEUE_W-1:0]    queue_or;
  logic [INDEX_W-1:0]    windex_or;
  logic [INDEX_W-1:0]    rindex_or;
  logic [QUANTUM_W-1:0]  quantum_or;
  logic [DEADLINE_W-1:0] countdown_or;
  logic                  armed_or;

  always_comb begin
    queue_or = '0;
    windex_or = '0;
    rindex_or = '0;
    quantum_or = '0;
    countdown_or = '0;
    armed_or = 1'b0;
    for (int region = 0; region < NUM_REGIONS; region++) begin
      queue_or = queue_or | region_queue[region];
      windex_or = windex_or | region_windex[region];
      rindex_or = rindex_or | region_rindex[region];
      quantum_or = quantum_or | region_quantum[region];
      countdown_or = countdown_or | region_countdown[region];
      armed_or = armed_or | region_armed[region];
    end
  end

  always_ff @(posedge clk) begin
    sel_queue <= queue_or;
    sel_windex <= windex_or;
    sel_rindex <= rindex_or;
    sel_quantum <= quantum_or;
    sel_countdown <= countdown_or;
    sel_armed <= armed_or;
  end

endmodule
