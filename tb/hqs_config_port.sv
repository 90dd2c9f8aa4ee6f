// Command processor side: sends configuration packets and checks their responses
module hqs_config_port
  import hqs_model_pkg::*;
  import hqs_tb_pkg::*;
(
  input  logic          clk,
  output logic          cfg_req_valid,
  input  logic          cfg_req_ready,
  output logic [63:0]   cfg_req_data,
  output logic          cfg_req_last,
  input  logic          cfg_rsp_valid,
  output logic          cfg_rsp_ready,
  input  logic [63:0]   cfg_rsp_data,
  input  logic          cfg_rsp_last
);

  bit         have;
  beat_t      current;
  bit         in_packet;
  bit         packet_cut;
  bit         was_pin_low;

  // response in progress
  int         rsp_beat;
  expect_t    rsp_expect;
  bit         rsp_checked;
  bit [63:0]  status_beat1;
  bit [63:0]  status_mask1;
  bit [63:0]  status_beat2;
  bit [63:0]  status_mask2;
  bit [15:0]  quantum_low;
  bit [15:0]  quantum_high;
  bit         left_checked;
  longint     left_low;
  longint     left_high;
  bit         count_checked;
  longint     count_low;
  longint     count_high;
  bit         rsp_waiting;
  bit [64:0]  rsp_payload;

  initial begin
    cfg_req_valid = 0;
    cfg_req_data = 0;
    cfg_req_last = 0;
    cfg_rsp_ready = 0;
    have = 0;
    in_packet = 0;
    packet_cut = 0;
    was_pin_low = 0;
    rsp_beat = 0;
    rsp_checked = 0;
    rsp_waiting = 0;
    rsp_payload = 0;
  end

  function automatic void accept(beat_t beat);
    expect_t e;
    if (!beat.has_expect)
      return;
    e = beat.expectation;
    e.accepted = cycle;
    tag_accepted[e.tag] = cycle;
    e.accepted_ref = ref_cycles;
    cfg_expect.push_back(e);
    if (e.kind == RSP_REGISTER)
      q_register_open[e.queue]++;
    if (e.kind == RSP_MAP)
      q_map_open[e.queue]++;
    if (e.kind == RSP_THRESHOLD)
      model::on_threshold_accept();
  endfunction

  function automatic void header_checks(bit [63:0] data, bit last);
    bit [3:0] status;
    int slot;
    status = data[39:36];
    slot = int'(data[5:0]);
    responses++;
    if (cfg_expect.size() == 0) begin
      model::fail("cfg_response", $sformatf("response %h with no packet waiting for one", data));
      rsp_checked = 0;
      return;
    end
    rsp_expect = cfg_expect.pop_front();
    rsp_checked = 1;
    if ((data & rsp_expect.header_mask) != (rsp_expect.header & rsp_expect.header_mask))
      model::fail("cfg_header", $sformatf("tag %0d header %h, expected %h under mask %h", rsp_expect.tag, data,
                                   rsp_expect.header, rsp_expect.header_mask));
    if (!rsp_expect.status_allowed[status])
      model::fail("cfg_status", $sformatf("tag %0d opcode %0d queue %0d status %0d, allowed %b", rsp_expect.tag,
                                   rsp_expect.header[62:59], rsp_expect.queue, status, rsp_expect.status_allowed));
    tag_done[rsp_expect.tag] = 1;
    tag_status[rsp_expect.tag] = status;
    tag_slot[rsp_expect.tag] = slot;
    tag_cycle[rsp_expect.tag] = cycle;
    rsp_beat = 0;
    if (rsp_expect.kind == RSP_STATUS && status == ST_DONE) begin
      if (last)
        model::fail("cfg_last", "read status header with cfg_rsp_last set");
      model::status_expect(rsp_expect.queue, rsp_expect.quiet, status_beat1, status_mask1, status_beat2, status_mask2,
                    quantum_low, quantum_high);
      model::deadline_status(rsp_expect.queue, rsp_expect.quiet, rsp_expect.accepted, rsp_expect.accepted_ref,
                             status_beat1, status_mask1, status_beat2, status_mask2, left_checked, left_low, left_high,
                             count_checked, count_low, count_high);
      rsp_beat = 1;
      tag_done[rsp_expect.tag] = 0;
    end else begin
      if (!last)
        model::fail("cfg_last", $sformatf("tag %0d header alone without cfg_rsp_last", rsp_expect.tag));
      if (data[5:0] != 0 && !(rsp_expect.kind == RSP_MAP && status == ST_DONE))
        model::fail("cfg_header", $sformatf("tag %0d slot field %0d, expected zero", rsp_expect.tag, data[5:0]));
    end
    if (rsp_expect.kind == RSP_MAP && (status == ST_DONE || status == ST_AXI_ERROR)) begin
      if (status == ST_AXI_ERROR && data[5:0] != 0)
        model::fail("cfg_header", $sformatf("tag %0d slot field %0d with status 6", rsp_expect.tag, data[5:0]));
      if (status == ST_DONE) begin
        model::on_map_response(rsp_expect.queue, slot, rsp_expect.accepted);
      end
    end
    if (rsp_expect.kind == RSP_REGISTER) begin
      q_register_open[rsp_expect.queue]--;
      if (status == ST_DONE)
        model::on_register(rsp_expect.queue, rsp_expect.attributes[7:4], rsp_expect.attributes[3:0],
                           rsp_expect.accepted);
    end
    if (rsp_expect.kind == RSP_MAP)
      q_map_open[rsp_expect.queue]--;
    if (rsp_expect.kind == RSP_THRESHOLD)
      model::on_threshold_response(status == ST_DONE, rsp_expect.argument[11:0]);
    if (rsp_expect.kind == RSP_UNMAP && (status == ST_DONE || status == ST_AXI_ERROR))
      model::on_unmap_response(rsp_expect.queue, rsp_expect.accepted);
  endfunction

  function automatic void data_checks(bit [63:0] data, bit last);
    if (rsp_beat == 1) begin
      tag_beat1[rsp_expect.tag] = data;
      if (last)
        model::fail("cfg_last", "read status data beat 1 with cfg_rsp_last set");
      if ((data & status_mask1) != (status_beat1 & status_mask1))
        model::fail("cfg_status_beat1", $sformatf("queue %0d beat %h, expected %h under mask %h", rsp_expect.queue, data,
                                           status_beat1, status_mask1));
      if (left_checked && (data[59:48] < left_low || data[59:48] > left_high))
        model::fail("cfg_status_due", $sformatf("queue %0d %0d us left to its due time, expected %0d to %0d",
                                                rsp_expect.queue, data[59:48], left_low, left_high));
      rsp_beat = 2;
    end else begin
      tag_beat2[rsp_expect.tag] = data;
      if (!last)
        model::fail("cfg_last", "read status data beat 2 without cfg_rsp_last");
      if ((data & status_mask2) != (status_beat2 & status_mask2))
        model::fail("cfg_status_beat2", $sformatf("queue %0d beat %h, expected %h under mask %h", rsp_expect.queue, data,
                                           status_beat2, status_mask2));
      if (status_mask1[38] && status_beat1[38] && (data[47:32] < quantum_low || data[47:32] > quantum_high))
        model::fail("cfg_status_quantum", $sformatf("queue %0d quantum %0d, expected %0d to %0d", rsp_expect.queue,
                                             data[47:32], quantum_low, quantum_high));
      if (count_checked && (data[59:48] < count_low || data[59:48] > count_high))
        model::fail("cfg_status_countdown", $sformatf("queue %0d countdown %0d, expected %0d to %0d", rsp_expect.queue,
                                                      data[59:48], count_low, count_high));

      // past threshold as the armed bit and count of the same beat give it
      if (tag_beat1[rsp_expect.tag][38] && data[61] != (data[60] && data[59:48] < threshold))
        model::fail("cfg_status_past", $sformatf("queue %0d armed %0d countdown %0d past %0d at threshold %0d", rsp_expect.queue,
                                                 data[60], data[59:48], data[61], threshold));
      tag_done[rsp_expect.tag] = 1;
      rsp_beat = 0;
    end
  endfunction

  always @(posedge clk) begin

    // a packet cut by a core reset gets no response
    if (core_reset_pin_low && !was_pin_low && in_packet)
      packet_cut = 1;
    if (was_pin_low && !core_reset_pin_low) begin
      cfg_expect.delete();
      rsp_beat = 0;
    end
    was_pin_low = core_reset_pin_low;

    // request beats
    if (cfg_req_valid && cfg_req_ready) begin
      if (!core_reset_pin_low && !packet_cut)
        accept(current);
      in_packet = !current.last;
      if (current.last)
        packet_cut = 0;
      have = 0;
    end
    if (!have && cfg_beats.size() > 0 && ($urandom % 100) >= cfg_req_gap_pct) begin
      current = cfg_beats.pop_front();
      have = 1;
    end
    cfg_req_valid <= have;
    cfg_req_data <= current.data;
    cfg_req_last <= current.last;

    // responses
    if (rsp_waiting && !core_reset_pin_low && (!cfg_rsp_valid || rsp_payload != {cfg_rsp_last, cfg_rsp_data}))
      model::fail("cfg_rsp_hold", "cfg_rsp_valid or data changed before cfg_rsp_ready");
    if (!core_in_reset && $isunknown({cfg_rsp_valid, cfg_req_ready}))
      model::fail("cfg_unknown", "unknown configuration handshake");
    if (cfg_rsp_valid && cfg_rsp_ready && !core_reset_pin_low) begin
      if (rsp_beat == 0) begin
        if (!cfg_rsp_data[63])
          model::fail("cfg_header", $sformatf("response beat %h without header bit where a header is due", cfg_rsp_data));
        header_checks(cfg_rsp_data, cfg_rsp_last);
      end else begin
        if (cfg_rsp_data[63])
          model::fail("cfg_status_beat", "read status data beat with bit 63 set");
        if (rsp_checked)
          data_checks(cfg_rsp_data, cfg_rsp_last);
      end
    end
    rsp_waiting = cfg_rsp_valid && !cfg_rsp_ready;
    rsp_payload = {cfg_rsp_last, cfg_rsp_data};
    cfg_rsp_ready <= ready_value(cfg_rsp_ready_mode, 50, cfg_rsp_ready);
  end

endmodule
