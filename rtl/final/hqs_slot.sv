// A slot holds the indices and quantum of the queue mapped into it. It takes the later write index from its
// region's copy of the update buses, advances its dispatch index on a grant and reports min(windex - dindex, 3)
// to the pick as a thermometer code, computed from the values after the edge so the report and the indices move
// together. The region has already matched the bus and command slot numbers, so each arrives here as one bit.
// Returns arrive from the pick already extended to 32 bits, and the pick keeps the slot's priority. A deadline
// countdown runs beside the report: an armed bus result arms it or keeps the smaller count, each tick takes
// one off, and it is disarmed once nothing is pending. The deadline flag follows it one edge later.
module hqs_slot
  import hqs_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic                             scan_en,
  input  logic                             quantum_on,
  input  logic                             quantum_tick,
  input  logic                             tick,
  input  logic                             deadline_on,
  input  logic [DEADLINE_W-1:0]            threshold,

  input  logic [1:0]                       upd_here,
  input  logic [1:0][INDEX_W-1:0]          upd_windex,
  input  logic [1:0][DEADLINE_W-1:0]       upd_deadline,
  input  logic [1:0]                       upd_arm,

  input  logic                             grant,
  output logic [2:0]                       report,

  input  logic                             return_valid,
  input  logic [SLOT_W-1:0]                return_slot,
  input  logic [INDEX_W-1:0]               return_rindex,
  input  logic                             return_same,

  input  logic                             load_hit,
  input  logic [QUEUE_W-1:0]               load_queue,
  input  logic [INDEX_W-1:0]               load_windex,
  input  logic [INDEX_W-1:0]               load_rindex,
  input  logic [QUANTUM_W-1:0]             load_quantum,
  input  logic [2:0]                       load_ahead,
  input  logic                             free_hit,

  output logic                             mapped,
  output logic                             idle,
  output logic                             expired,
  output logic                             returned,
  output logic                             armed,
  output logic                             deadline,
  output logic [QUEUE_W-1:0]               queue_n,
  output logic [INDEX_W-1:0]               windex_n,
  output logic [INDEX_W-1:0]               dindex_n,
  output logic [INDEX_W-1:0]               rindex_n,
  output logic [QUANTUM_W-1:0]             quantum_n,
  output logic [DEADLINE_W-1:0]            countdown_n
);

  localparam logic [SLOT_W-1:0] SLOT_ID = SLOT_W'(SLOT);

  logic                 mapped_q;
  logic [QUEUE_W-1:0]   queue_q;
  logic [INDEX_W-1:0]   windex_q;
  logic [INDEX_W-1:0]   dindex_q;
  logic [INDEX_W-1:0]   rindex_q;
  logic [QUANTUM_W-1:0] quantum_q;
  logic [2:0]           ahead_q;
  logic [2:0]           ahead_d;
  logic [2:0]           report_q;
  logic                 idle_q;
  logic                 returned_q;
  logic                 same_q;
  logic                 expired_q;

  // engine commands
  logic stays_mapped;

  assign stays_mapped = mapped_q && !load_hit && !free_hit;

  // update buses
  // A bus result names a slot only while the table maps its queue there, and a save drains every result of
  // the victim's queue before the slot is freed, so the slot number alone identifies the queue. Each bank puts
  // at most one result a cycle on the buses and a queue lives in one bank, so at most one bus matches.
  logic [INDEX_W-1:0] bus_windex;
  logic [INDEX_W-1:0] windex_in;

  // The sources of each field register never meet in one cycle, because a load only hits a free slot, which
  // has no bus result, grant, return or quantum count. So they are ORed under their own strobes, not muxed.
  assign bus_windex = ({INDEX_W{upd_here[0]}} & upd_windex[0])
                    | ({INDEX_W{upd_here[1]}} & upd_windex[1]);
  assign windex_in = ({INDEX_W{load_hit}} & load_windex) | bus_windex;

  // write index distance and pending packets, saturated at 4
  // ahead_q is min(windex - dindex, 4). Below 4 it is exact and follows every step. From 4, a grant leaves 4
  // unless windex was exactly 4 ahead, and a taken update can only move it further ahead.
  logic [INDEX_W-1:0] distance;
  logic               take;
  logic [2:0]         step;
  logic [3:0]         sum;
  logic               four_ahead;
  logic [2:0]         from_take;
  logic [2:0]         from_grant;
  logic [2:0]         ahead_next;

  // The distance leaves the load out: a load sets ahead_q from load_ahead, so the engine's broadcast never
  // reaches the subtraction.
  assign distance = bus_windex - windex_q;
  assign take = mapped_q && upd_here != 2'b00 && distance != '0 && !distance[INDEX_W-1];
  assign step = (distance[INDEX_W-1:2] != '0) ? 3'd4 : {1'b0, distance[1:0]};
  assign sum = {1'b0, ahead_q} + {1'b0, step} - {3'b000, grant};
  assign four_ahead = windex_q == dindex_q + 32'd4;

  assign from_take = (sum >= 4'd4) ? 3'd4 : sum[2:0];
  assign from_grant = ahead_q[2] ? ((grant && four_ahead) ? 3'd3 : 3'd4) : (ahead_q - {2'b00, grant});
  assign ahead_next = take ? from_take : from_grant;

  // returns
  // same_q follows rindex == dindex. The pick compares the return with the dispatch index it extended it
  // against, and a grant in the same cycle moves the dispatch index on.
  logic return_hit;

  assign return_hit = mapped_q && return_valid && return_slot == SLOT_ID;

  // quantum countdown
  logic drained;
  logic count_down;

  assign drained = ahead_q == 3'd0 && same_q;
  assign count_down = mapped_q && quantum_tick && quantum_q != '0 && !drained;

  always_comb begin
    if (load_hit) begin
      ahead_d = load_ahead;
    end else if (stays_mapped) begin
      ahead_d = ahead_next;
    end else begin
      ahead_d = 3'd0;
    end
  end

  // deadline countdown
  // A result armed with a deadline arms the countdown on the edge that takes its write index, or keeps
  // the smaller count after this edge's tick. The countdown is disarmed on a load, a free, while the class
  // is off, and on any edge at which nothing is pending and no armed result arrives.
  logic [DEADLINE_W-1:0] countdown_q;
  logic                  armed_q;
  logic                  deadline_q;
  logic                  arm_here;
  logic [DEADLINE_W-1:0] arm_count;
  logic                  count_step;
  logic [DEADLINE_W-1:0] ticked;
  logic                  count_load;
  logic                  disarm;

  assign arm_here = mapped_q && ((upd_here[0] && upd_arm[0]) || (upd_here[1] && upd_arm[1]));
  assign arm_count = ({DEADLINE_W{upd_here[0]}} & upd_deadline[0]) | ({DEADLINE_W{upd_here[1]}} & upd_deadline[1]);
  assign count_step = armed_q && tick && countdown_q != '0;
  assign ticked = count_step ? countdown_q - 1'b1 : countdown_q;
  assign count_load = arm_here || count_step;
  assign disarm = load_hit || free_hit || !deadline_on || (ahead_q == 3'd0 && !arm_here);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed_q <= 1'b0;
      deadline_q <= 1'b0;
    end else begin
      if (disarm) begin
        armed_q <= 1'b0;
      end else if (arm_here) begin
        armed_q <= 1'b1;
      end
      deadline_q <= armed_q && countdown_q < threshold;
    end
  end

  // state and status
  // The report is a thermometer of min(count, 3), registered here so that the pick's eligibility after the
  // long wire is a single select by its grant in flight.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mapped_q <= 1'b0;
      ahead_q <= 3'd0;
      report_q <= 3'd0;
      idle_q <= 1'b0;
      returned_q <= 1'b0;
      expired_q <= 1'b0;
      same_q <= 1'b1;
    end else begin
      if (load_hit) begin
        mapped_q <= 1'b1;
      end else if (free_hit) begin
        mapped_q <= 1'b0;
      end
      ahead_q <= ahead_d;
      report_q <= {ahead_d >= 3'd3, ahead_d >= 3'd2, ahead_d != 3'd0};
      idle_q <= stays_mapped && drained;
      if (load_hit) begin
        same_q <= 1'b1;
      end else if (return_hit) begin
        same_q <= return_same && !grant;
      end else if (grant) begin
        same_q <= 1'b0;
      end
      returned_q <= stays_mapped && same_q;
      expired_q <= stays_mapped && quantum_q == '0 && quantum_on;
    end
  end

  // gated field registers
  logic clk_queue;
  logic clk_windex;
  logic clk_dindex;
  logic clk_rindex;
  logic clk_quantum;
  logic clk_countdown;

  hqs_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (load_hit),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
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

  hqs_clock_gate u_gate_countdown (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (clk_countdown)
  );

  always_ff @(posedge clk_queue) begin
    queue_q <= load_queue;
  end

  always_ff @(posedge clk_windex) begin
    windex_q <= windex_in;
  end

  always_ff @(posedge clk_dindex) begin
    dindex_q <= ({INDEX_W{load_hit}} & load_rindex) | ({INDEX_W{grant}} & (dindex_q + 1'b1));
  end

  always_ff @(posedge clk_rindex) begin
    rindex_q <= ({INDEX_W{load_hit}} & load_rindex) | ({INDEX_W{return_hit}} & return_rindex);
  end

  always_ff @(posedge clk_quantum) begin
    quantum_q <= ({QUANTUM_W{load_hit}} & load_quantum) | ({QUANTUM_W{count_down}} & (quantum_q - 1'b1));
  end

  always_ff @(posedge clk_countdown) begin
    countdown_q <= (arm_here && (!armed_q || arm_count < ticked)) ? arm_count : ticked;
  end

  // outputs
  assign report = report_q;
  assign mapped = mapped_q;
  assign idle = idle_q;
  assign expired = expired_q;
  assign returned = returned_q;
  assign armed = armed_q;
  assign deadline = deadline_q;

  // complemented fields
  // The library's flops have only an inverted output, so the fields leave complemented, straight from it, to
  // save an inverter a bit. Their readers take the complement back inside their AND-OR trees.
  assign queue_n = ~queue_q;
  assign windex_n = ~windex_q;
  assign dindex_n = ~dindex_q;
  assign rindex_n = ~rindex_q;
  assign quantum_n = ~quantum_q;
  assign countdown_n = ~countdown_q;

  // never granted past the write index, never two sources of a field at once
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!grant || (mapped_q && ahead_q != 3'd0));
      assert (upd_here != 2'b11);
      assert (!load_hit || (!mapped_q && upd_here == 2'b00 && !grant));
      assert (!mapped_q || same_q == (rindex_q == dindex_q));
    end
  end

endmodule
