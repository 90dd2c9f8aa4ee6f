// Grant loop of the dispatch pick. The stage in front turns the pending reports into each slot's eligibility
// with and without a grant on the last edge, and into membership of the two highest levels with eligible slots.
// The last grant can only empty its own level, so the loop takes the higher of those two levels that still has
// an eligible slot, with a round-robin find-first run in both in parallel. The pointers of all levels live in
// one mask of the slots past their level's last grant. Slots past the deadline threshold leave their priority
// level for a deadline level above 15, whose membership comes from the registered flags only.
module hqs_pick_arbiter
  import hqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,
  input  logic [NUM_SLOTS-1:0][2:0]     slot_report,
  input  logic [NUM_SLOTS-1:0]          stop,
  input  logic [NUM_SLOTS-1:0]          slot_deadline,
  input  logic                          room,
  input  logic                          load_valid,
  input  logic [SLOT_W-1:0]             load_slot,
  input  logic [PRIO_W-1:0]             load_priority,
  output logic [NUM_SLOTS-1:0]          grant,
  output logic                          grant_any,
  output logic                          grant_deadline,
  output logic [NUM_SLOTS-1:0]          deadline,
  output logic [NUM_SLOTS-1:0]          quiet,
  output logic [NUM_SLOTS-1:0][PRIO_W-1:0] slot_priority
);

  localparam int LEVELS = (1 << PRIO_W) + 1;

  // inclusive prefix OR from slot 0 upwards, six stages for 64 slots
  function automatic logic [NUM_SLOTS-1:0] prefix_or(input logic [NUM_SLOTS-1:0] bits);
    logic [NUM_SLOTS-1:0] result;
    result = bits;
    for (int span = 1; span < NUM_SLOTS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [NUM_SLOTS-1:0][PRIO_W-1:0] priority_q;
  logic [NUM_SLOTS-1:0]             grant_q;
  logic                             grant_any_q;
  logic                             grant_deadline_q;
  logic [NUM_SLOTS-1:0]             deadline_q;
  logic                             top_deadline_q;
  logic [NUM_SLOTS-1:0]             elig_q;
  logic [NUM_SLOTS-1:0]             elig_regrant_q;
  logic [NUM_SLOTS-1:0]             first_level_q;
  logic [NUM_SLOTS-1:0]             second_level_q;
  logic [NUM_SLOTS-1:0]             stopped_q;
  logic [NUM_SLOTS-1:0]             past_q;

  // slot priorities
  // No reset, because a slot's priority is read only while the slot is mapped, and a load sets it first.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_priority
    logic clk_priority;

    hqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid && load_slot == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (clk_priority)
    );

    logic [PRIO_W-1:0] level;

    always_ff @(posedge clk_priority) begin
      level <= load_priority;
    end

    assign priority_q[s] = level;
  end

  // deadline flags
  // The slots' flags are registered here first, so that a flag crossing the strip never meets the
  // pending reports in the level stage.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      deadline_q <= '0;
    end else begin
      deadline_q <= slot_deadline;
    end
  end

  logic [NUM_SLOTS-1:0][LEVEL_W-1:0] level_of;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_level_of
    assign level_of[s] = deadline_q[s] ? DEADLINE_LEVEL : {1'b0, priority_q[s]};
  end

  // eligibility one cycle ahead
  // grant_q is the grant that will be two edges old when the loop uses these bits. Bit k of a slot's
  // report says that more than k packets are pending.
  logic [NUM_SLOTS-1:0] elig_next;
  logic [NUM_SLOTS-1:0] elig_regrant_next;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_elig
    assign elig_next[s] = !stop[s] && (grant_q[s] ? slot_report[s][1] : slot_report[s][0]);
    assign elig_regrant_next[s] = !stop[s] && (grant_q[s] ? slot_report[s][2] : slot_report[s][1]);
  end

  // two highest levels with eligible slots
  logic [LEVELS-1:0]    level_any;
  logic [LEVELS-1:0]    one_above;
  logic [LEVELS-1:0]    two_above;
  logic [LEVELS-1:0]    top_level;
  logic [LEVELS-1:0]    second_level;
  logic [NUM_SLOTS-1:0] first_level_next;
  logic [NUM_SLOTS-1:0] second_level_next;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam logic [LEVELS-1:0] ABOVE = ({LEVELS{1'b1}} << l) << 1;

    logic [NUM_SLOTS-1:0] members;

    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_member
      assign members[s] = level_of[s] == LEVEL_W'(l);
    end

    assign level_any[l] = (elig_next & members) != '0;
    assign one_above[l] = (level_any & ABOVE) != '0;
    assign two_above[l] = (level_any & one_above & ABOVE) != '0;
    assign top_level[l] = level_any[l] && !one_above[l];
    assign second_level[l] = level_any[l] && one_above[l] && !two_above[l];
  end

  logic [LEVEL_W-1:0] top_number;
  logic [LEVEL_W-1:0] second_number;

  always_comb begin
    top_number = '0;
    second_number = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (top_level[l]) begin
        top_number = top_number | LEVEL_W'(l);
      end
      if (second_level[l]) begin
        second_number = second_number | LEVEL_W'(l);
      end
    end
  end

  // a level with no eligible slot leaves the number at zero, which eligibility masks later
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_in_level
    assign first_level_next[s] = level_of[s] == top_number;
    assign second_level_next[s] = level_of[s] == second_number;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      elig_q <= '0;
      elig_regrant_q <= '0;
      stopped_q <= '0;
    end else begin
      elig_q <= elig_next;
      elig_regrant_q <= elig_regrant_next;
      stopped_q <= stop;
    end
    first_level_q <= first_level_next;
    second_level_q <= second_level_next;
    top_deadline_q <= top_level[LEVELS-1];
  end

  // grant loop
  logic [NUM_SLOTS-1:0] eligible;
  logic [NUM_SLOTS-1:0] first_all;
  logic [NUM_SLOTS-1:0] second_all;
  logic [NUM_SLOTS-1:0] first_past;
  logic [NUM_SLOTS-1:0] second_past;
  logic [NUM_SLOTS-1:0] first_all_upto;
  logic [NUM_SLOTS-1:0] second_all_upto;
  logic [NUM_SLOTS-1:0] first_past_upto;
  logic [NUM_SLOTS-1:0] second_past_upto;
  logic [NUM_SLOTS-1:0] chosen;
  logic [NUM_SLOTS-1:0] below_chosen;
  logic [NUM_SLOTS-1:0] chosen_level;
  logic                 found;
  logic [NUM_SLOTS-1:0] grant_next;
  logic                 grant_any_next;

  assign eligible = (grant_q & elig_regrant_q) | (~grant_q & elig_q);

  assign first_all = eligible & first_level_q;
  assign second_all = eligible & second_level_q;
  assign first_past = first_all & past_q;
  assign second_past = second_all & past_q;

  assign first_all_upto = prefix_or(first_all);
  assign second_all_upto = prefix_or(second_all);
  assign first_past_upto = prefix_or(first_past);
  assign second_past_upto = prefix_or(second_past);

  // A level's slots past its pointer go first, then the level from slot 0.
  always_comb begin
    if (first_all_upto[NUM_SLOTS-1]) begin
      chosen_level = first_level_q;
      if (first_past_upto[NUM_SLOTS-1]) begin
        chosen = first_past & ~(first_past_upto << 1);
        below_chosen = first_past_upto << 1;
      end else begin
        chosen = first_all & ~(first_all_upto << 1);
        below_chosen = first_all_upto << 1;
      end
    end else begin
      chosen_level = second_level_q;
      if (second_past_upto[NUM_SLOTS-1]) begin
        chosen = second_past & ~(second_past_upto << 1);
        below_chosen = second_past_upto << 1;
      end else begin
        chosen = second_all & ~(second_all_upto << 1);
        below_chosen = second_all_upto << 1;
      end
    end
  end

  assign found = first_all_upto[NUM_SLOTS-1] || second_all_upto[NUM_SLOTS-1];
  assign grant_next = room ? chosen : '0;
  assign grant_any_next = room && found;

  // The deadline level is always the highest, so only the first of the two levels can be it.
  logic grant_deadline_next;

  assign grant_deadline_next = room && first_all_upto[NUM_SLOTS-1] && top_deadline_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      grant_q <= '0;
      grant_any_q <= 1'b0;
      grant_deadline_q <= 1'b0;
      past_q <= '0;
    end else begin
      grant_q <= grant_next;
      grant_any_q <= grant_any_next;
      grant_deadline_q <= grant_deadline_next;
      if (grant_any_next) begin
        past_q <= (chosen_level & below_chosen) | (~chosen_level & past_q);
      end
    end
  end

  assign grant = grant_q;
  assign grant_any = grant_any_q;
  assign grant_deadline = grant_deadline_q;
  assign deadline = deadline_q;
  assign slot_priority = priority_q;

  assign quiet = stopped_q & ~grant_q;

  // a slot is loaded only while nothing of it is in flight
  always_ff @(posedge clk) begin
    if (!core_rst && load_valid) begin
      assert (!grant_q[load_slot] && !elig_q[load_slot]);
    end
  end

endmodule
