// The decoder takes configuration packets in and sends their responses out. Beats are
// registered at the pin, then assembled into one packet that waits for the sequencer. A
// response is kept whole in a record and offered beat by beat to the output register, so
// a beat that did not go out is simply offered again.
module hqs_cfg_decoder
  import hqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 core_rst,
  input  logic                 port_rst,
  input  logic                 clear_active,

  // configuration pins
  input  logic                 cfg_req_valid,
  output logic                 cfg_req_ready,
  input  logic [63:0]          cfg_req_data,
  input  logic                 cfg_req_last,
  output logic                 cfg_rsp_valid,
  input  logic                 cfg_rsp_ready,
  output logic [63:0]          cfg_rsp_data,
  output logic                 cfg_rsp_last,

  // packet to the sequencer
  output logic                 pkt_valid,
  output logic                 pkt_malformed,
  output logic [3:0]           pkt_opcode,
  output logic [QUEUE_W-1:0]   pkt_queue,
  output logic [PRIO_W-1:0]    pkt_priority,
  output logic [PROC_W-1:0]    pkt_process,
  output logic [QUANTUM_W-1:0] pkt_argument,
  output logic [ADDR_W-1:6]    pkt_base,
  input  logic                 pkt_take,

  // response from the sequencer
  output logic                 rsp_room,
  input  logic                 rsp_push,
  input  logic [3:0]           rsp_status,
  input  logic [SLOT_W-1:0]    rsp_slot,
  input  logic                 rsp_status_beats,
  input  logic [61:0]          rsp_beat_1,
  input  logic [61:0]          rsp_beat_2
);

  // beat register at the pins
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_take;
  logic        accept;
  logic        beat_clk;

  assign accept = cfg_req_valid && cfg_req_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= !clear_active && !accept && !(beat_valid && !beat_take);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  hqs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cfg_req_data;
    beat_last <= cfg_req_last;
  end

  // packet assembly
  typedef enum logic [1:0] {
    D_HEAD,
    D_BODY,
    D_DROP
  } decode_state_t;

  decode_state_t decode_state;
  logic          beat_header;
  logic [1:0]    pkt_beats;
  logic          pkt_bad;
  logic [7:0]    pkt_tag;
  logic          header_take;
  logic          base_take;
  logic          header_clk;
  logic          base_clk;

  assign beat_header = beat_data[CFG_HEADER_BIT];

  // A header waits while the previous packet is still with the sequencer.
  assign beat_take = beat_valid && ((decode_state != D_HEAD) || !beat_header || !pkt_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      decode_state <= D_HEAD;
      pkt_valid    <= 1'b0;
    end else begin
      if (pkt_take) begin
        pkt_valid <= 1'b0;
      end
      if (beat_take) begin
        if (beat_last) begin
          decode_state <= D_HEAD;
        end else if ((decode_state == D_DROP) || ((decode_state == D_HEAD) && !beat_header)) begin
          decode_state <= D_DROP;
        end else begin
          decode_state <= D_BODY;
        end
        if ((decode_state == D_BODY) || ((decode_state == D_HEAD) && beat_header)) begin
          pkt_valid <= beat_last;
        end
      end
    end
  end

  assign header_take = beat_take && (decode_state == D_HEAD) && beat_header;
  assign base_take   = beat_take && (decode_state == D_BODY) && (pkt_beats == 2'd1);

  hqs_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  hqs_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_take),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge header_clk) begin
    pkt_opcode   <= beat_data[CFG_OP_LSB +: 4];
    pkt_queue    <= beat_data[CFG_QUEUE_LSB +: QUEUE_W];
    pkt_tag      <= beat_data[CFG_TAG_LSB +: 8];
    pkt_priority <= beat_data[CFG_PRIO_LSB +: PRIO_W];
    pkt_process  <= beat_data[CFG_PROC_LSB +: PROC_W];
    pkt_argument <= beat_data[QUANTUM_W-1:0];
  end

  always_ff @(posedge base_clk) begin
    pkt_base <= beat_data[ADDR_W-1:6];
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      pkt_beats <= 2'd1;
      pkt_bad   <= 1'b0;
    end
    if (beat_take && (decode_state == D_BODY)) begin
      if (pkt_beats != 2'd3) begin
        pkt_beats <= pkt_beats + 2'd1;
      end
      if (beat_header) begin
        pkt_bad <= 1'b1;
      end
    end
  end

  // length check against the opcode
  always_comb begin
    case (pkt_opcode)
      OP_SET_DESC_BASE: begin
        pkt_malformed = pkt_bad || (pkt_beats != 2'd2);
      end
      OP_REGISTER,
      OP_MAP,
      OP_UNMAP,
      OP_SET_QUANTUM,
      OP_READ_STATUS,
      OP_SET_THRESHOLD: begin
        pkt_malformed = pkt_bad || (pkt_beats != 2'd1);
      end
      default: begin
        pkt_malformed = pkt_bad;
      end
    endcase
  end

  // response record
  logic                 record_valid;
  logic [1:0]           record_beat;
  logic                 record_three;
  logic [3:0]           record_opcode;
  logic [QUEUE_W-1:0]   record_queue;
  logic [7:0]           record_tag;
  logic [3:0]           record_status;
  logic [SLOT_W-1:0]    record_slot;
  logic [61:0]          record_beat_1;
  logic [61:0]          record_beat_2;
  logic                 record_clk;

  assign rsp_room = !record_valid;

  hqs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rsp_push),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_three  <= rsp_status_beats;
    record_opcode <= pkt_opcode;
    record_queue  <= pkt_queue;
    record_tag    <= pkt_tag;
    record_status <= rsp_status;
    record_slot   <= rsp_slot;
    record_beat_1 <= rsp_beat_1;
    record_beat_2 <= rsp_beat_2;
  end

  // response output
  logic        offer;
  logic        offer_q;
  logic        out_valid_q;
  logic        ready_q;
  logic        taken;
  logic [1:0]  beat_now;
  logic [1:0]  beat_final;
  logic [63:0] offer_data;
  logic        out_load;
  logic        out_clk;

  // cfg_rsp_ready only holds the output register. Whether last cycle's beat went
  // in is known one cycle later from the registered copies.
  assign taken      = offer_q && (ready_q || !out_valid_q);
  assign beat_final = record_three ? 2'd2 : 2'd0;
  assign beat_now   = record_beat + {1'b0, taken};
  assign offer      = record_valid && !(taken && (record_beat == beat_final));

  always_comb begin
    case (beat_now)
      2'd0: begin
        offer_data = {1'b1, record_opcode, record_queue, record_tag, record_status, 30'd0, record_slot};
      end
      2'd1: begin
        offer_data = {2'd0, record_beat_1};
      end
      default: begin
        offer_data = {2'd0, record_beat_2};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= rsp_push || offer;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || rsp_push) begin
      record_beat <= 2'd0;
    end else begin
      record_beat <= beat_now;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_last  <= 1'b0;
      offer_q       <= 1'b0;
      out_valid_q   <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (cfg_rsp_ready || !cfg_rsp_valid) begin
        cfg_rsp_valid <= offer;
        cfg_rsp_last  <= offer && (beat_now == beat_final);
      end
      offer_q     <= offer;
      out_valid_q <= cfg_rsp_valid;
      ready_q     <= cfg_rsp_ready;
    end
  end

  assign out_load = (cfg_rsp_ready || !cfg_rsp_valid) && offer;

  hqs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cfg_rsp_data <= offer_data;
  end

endmodule
