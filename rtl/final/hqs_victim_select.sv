// The victim is a free slot, else an idle slot, else the lowest-priority expired slot,
// the lowest slot number first in each case. A slot past the deadline threshold counts
// as a level above 15. The expired slots are swept one level a cycle from the lowest up
// to the deadline level, and the sweep starts again from level 0 at every hit. An expired
// victim is therefore at most 17 cycles behind a new expiry at a lower level, which is
// small against the 1 us tick, and it is dropped as soon as its slot is no longer expired
// or, when it was found below the deadline level, once its slot is past the threshold.
module hqs_victim_select
  import hqs_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic [NUM_SLOTS-1:0]              slot_mapped,
  input  logic [NUM_SLOTS-1:0]              slot_idle,
  input  logic [NUM_SLOTS-1:0]              slot_expired,
  input  logic [NUM_SLOTS-1:0][PRIO_W-1:0]  slot_priority,
  input  logic [NUM_SLOTS-1:0]              slot_deadline,
  output logic                              victim_valid,
  output logic [SLOT_W-1:0]                 victim_slot,
  output logic                              victim_mapped
);

  localparam int SPAN = 1 << SLOT_W;

  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[2:0];
      end
    end
    return index;
  endfunction

  // lowest set bit of 64, as two levels of eight
  function automatic logic [5:0] first_of_64(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_first[g] = first_of_8(bits[8*g +: 8]);
    end
    group = first_of_8(group_any);
    return {group, group_first[group]};
  endfunction

  logic [SPAN-1:0]    free_mask;
  logic [SPAN-1:0]    idle_mask;
  logic [SPAN-1:0]    expired_mask;
  logic [SPAN-1:0]    level_mask;
  logic [SPAN-1:0]    choice_mask;
  logic [SPAN-1:0]    deadline_mask;
  logic [LEVEL_W-1:0] sweep_level;
  logic               free_any;
  logic               idle_any;
  logic               level_hit;
  logic               victim_swept;
  logic               victim_deadline;
  logic               keep;
  logic [SLOT_W-1:0]  first;

  always_comb begin
    free_mask     = '0;
    idle_mask     = '0;
    expired_mask  = '0;
    deadline_mask = '0;
    level_mask    = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      free_mask[s]     = !slot_mapped[s];
      idle_mask[s]     = slot_idle[s];
      expired_mask[s]  = slot_expired[s];
      deadline_mask[s] = slot_deadline[s];
      level_mask[s]    = expired_mask[s] && ((slot_deadline[s] ? DEADLINE_LEVEL : {1'b0, slot_priority[s]}) == sweep_level);
    end
  end

  assign free_any  = free_mask != '0;
  assign idle_any  = idle_mask != '0;
  assign level_hit = level_mask != '0;

  always_comb begin
    if (free_any) begin
      choice_mask = free_mask;
    end else if (idle_any) begin
      choice_mask = idle_mask;
    end else begin
      choice_mask = level_mask;
    end
  end

  assign first = first_of_64(choice_mask);
  assign keep  = victim_valid && victim_swept && expired_mask[victim_slot] && (victim_deadline || !deadline_mask[victim_slot]);

  // sweep over the priority levels
  always_ff @(posedge clk) begin
    if (core_rst || level_hit || sweep_level == DEADLINE_LEVEL) begin
      sweep_level <= '0;
    end else begin
      sweep_level <= sweep_level + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      victim_valid    <= 1'b0;
      victim_swept    <= 1'b0;
      victim_deadline <= 1'b0;
      victim_slot     <= '0;
      victim_mapped   <= 1'b0;
    end else if (free_any || idle_any || level_hit) begin
      victim_valid    <= 1'b1;
      victim_swept    <= !free_any && !idle_any;
      victim_deadline <= sweep_level == DEADLINE_LEVEL;
      victim_slot     <= first;
      victim_mapped   <= !free_any;
    end else begin
      victim_valid <= keep;
    end
  end

endmodule
