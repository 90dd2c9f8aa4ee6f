// The mover copies a descriptor between the slot's two descriptor rows and a staging
// buffer. A save copies both rows into the four staged beats while the slot is still
// being quieted, then writes the index and quantum fields over them through the staging
// write mask once the sequencer has taken them from the quiet slot. A restore reads the
// beats in the order 0, 1, 3, 2, so that the desc_hi row can take its copy of bits 63:0
// from the low half of the row register.
module hqs_desc_mover
  import hqs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       core_rst,

  // job from the sequencer
  input  logic                       save_start,
  input  logic                       restore_start,
  input  logic [SLOT_W-1:0]          slot,
  input  logic [2:0]                 buffer,
  input  logic                       fields_go,
  input  logic [INDEX_W-1:0]         field_windex,
  input  logic [INDEX_W-1:0]         field_rindex,
  input  logic [QUANTUM_W-1:0]       field_quantum,
  output logic                       busy,
  output logic                       restore_fields,
  output logic [INDEX_W-1:0]         desc_windex,
  output logic [INDEX_W-1:0]         desc_rindex,
  output logic [QUANTUM_W-1:0]       desc_quantum,
  output logic [PRIO_W-1:0]          desc_priority,

  // descriptor port
  output logic                       desc_req_valid,
  output logic                       desc_req_hi,
  output logic                       desc_req_write,
  output logic [SLOT_W-1:0]          desc_req_slot,
  output logic [255:0]               desc_req_wdata,
  input  logic [255:0]               desc_rdata,

  // staging, behind the AXI port
  input  logic                       stage_rd_grant,
  output logic                       stage_ren,
  output logic [6:0]                 stage_raddr,
  input  logic [127:0]               stage_rdata,
  input  logic                       stage_wr_grant,
  output logic [1:0]                 stage_wen,
  output logic [1:0][6:0]            stage_waddr,
  output logic [1:0][63:0]           stage_wdata,
  output logic [1:0][63:0]           stage_wmask
);

  localparam logic [63:0] QUANTUM_MASK = {{(64-QUANTUM_W){1'b0}}, {QUANTUM_W{1'b1}}};

  typedef enum logic [2:0] {
    M_IDLE,
    M_SAVE_READ,
    M_SAVE_CAPTURE,
    M_SAVE_BEAT,
    M_SAVE_FIELDS,
    M_RESTORE_READ,
    M_RESTORE_CAPTURE,
    M_RESTORE_WRITE
  } mover_state_t;

  mover_state_t state;
  logic [1:0]   beat;
  logic [127:0] row_lo;
  logic [127:0] row_hi;
  logic         row_lo_load;
  logic         row_hi_load;
  logic         row_lo_clk;
  logic         row_hi_clk;

  // sequence
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state          <= M_IDLE;
      busy           <= 1'b0;
      beat           <= 2'd0;
      desc_req_valid <= 1'b0;
      desc_req_hi    <= 1'b0;
      desc_req_write <= 1'b0;
    end else begin
      desc_req_valid <= 1'b0;
      case (state)
        M_IDLE: begin
          if (save_start) begin
            busy           <= 1'b1;
            desc_req_valid <= 1'b1;
            desc_req_hi    <= 1'b0;
            desc_req_write <= 1'b0;
            state          <= M_SAVE_READ;
          end else if (restore_start) begin
            busy  <= 1'b1;
            beat  <= 2'd0;
            state <= M_RESTORE_READ;
          end
        end

        M_SAVE_READ: begin
          state <= M_SAVE_CAPTURE;
        end

        M_SAVE_CAPTURE: begin
          beat  <= {desc_req_hi, 1'b0};
          state <= M_SAVE_BEAT;
        end

        M_SAVE_BEAT: begin
          if (stage_wr_grant) begin
            beat <= beat + 2'd1;
            if (beat == 2'd1) begin
              desc_req_valid <= 1'b1;
              desc_req_hi    <= 1'b1;
              state          <= M_SAVE_READ;
            end else if (beat == 2'd3) begin
              state <= M_SAVE_FIELDS;
            end
          end
        end

        M_SAVE_FIELDS: begin
          if (fields_go && stage_wr_grant) begin
            busy  <= 1'b0;
            state <= M_IDLE;
          end
        end

        M_RESTORE_READ: begin
          if (stage_rd_grant) begin
            state <= M_RESTORE_CAPTURE;
          end
        end

        M_RESTORE_CAPTURE: begin
          case (beat)
            2'd0: begin
              beat  <= 2'd1;
              state <= M_RESTORE_READ;
            end
            2'd3: begin
              beat  <= 2'd2;
              state <= M_RESTORE_READ;
            end
            default: begin
              desc_req_valid <= 1'b1;
              desc_req_hi    <= beat == 2'd2;
              desc_req_write <= 1'b1;
              state          <= M_RESTORE_WRITE;
            end
          endcase
        end

        M_RESTORE_WRITE: begin
          if (desc_req_hi) begin
            busy  <= 1'b0;
            state <= M_IDLE;
          end else begin
            beat  <= 2'd3;
            state <= M_RESTORE_READ;
          end
        end

        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == M_IDLE) begin
      desc_req_slot <= slot;
    end
  end

  assign desc_req_wdata = {row_hi, row_lo};

  // row register, loaded whole on a save and by halves on a restore
  assign row_lo_load = (state == M_SAVE_CAPTURE) || ((state == M_RESTORE_CAPTURE) && !beat[0]);
  assign row_hi_load = (state == M_SAVE_CAPTURE) || ((state == M_RESTORE_CAPTURE) && beat[0]);

  hqs_clock_gate u_row_lo_gate (
    .clk         (clk),
    .enable      (row_lo_load),
    .test_enable (scan_en),
    .gated_clk   (row_lo_clk)
  );

  hqs_clock_gate u_row_hi_gate (
    .clk         (clk),
    .enable      (row_hi_load),
    .test_enable (scan_en),
    .gated_clk   (row_hi_clk)
  );

  always_ff @(posedge row_lo_clk) begin
    if (state == M_SAVE_CAPTURE) begin
      row_lo <= desc_rdata[127:0];
    end else begin
      row_lo <= stage_rdata;
    end
  end

  // Beat 3 carries the reserved descriptor bits 511:448, which are rebuilt from
  // bits 63:0 of beat 0, still held in the low half at that point.
  always_ff @(posedge row_hi_clk) begin
    if (state == M_SAVE_CAPTURE) begin
      row_hi <= desc_rdata[255:128];
    end else if (beat == 2'd3) begin
      row_hi <= {row_lo[63:0], stage_rdata[63:0]};
    end else begin
      row_hi <= stage_rdata;
    end
  end

  // fields of the fetched descriptor, while the row holds beats 0 and 1
  assign restore_fields = (state == M_RESTORE_WRITE) && !desc_req_hi;
  assign desc_windex    = row_lo[DS_WINDEX_LSB +: INDEX_W];
  assign desc_rindex    = row_lo[DS_RINDEX_LSB +: INDEX_W];
  assign desc_quantum   = row_hi[DS_QUANTUM_LSB-128 +: QUANTUM_W];
  assign desc_priority  = row_lo[DS_PRIO_LSB +: PRIO_W];

  // staging reads for a restore
  assign stage_ren   = (state == M_RESTORE_READ) && stage_rd_grant;
  assign stage_raddr = {2'b00, buffer, beat};

  // staging writes for a save
  always_comb begin
    stage_wen   = 2'b00;
    stage_waddr = {{2'b00, buffer, beat}, {2'b00, buffer, beat}};
    stage_wdata = beat[0] ? row_hi : row_lo;
    stage_wmask = {64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff};
    if ((state == M_SAVE_BEAT) && stage_wr_grant) begin
      stage_wen = 2'b11;
    end
    if ((state == M_SAVE_FIELDS) && fields_go && stage_wr_grant) begin
      stage_wen      = 2'b11;
      stage_waddr[0] = {2'b00, buffer, 2'd1};
      stage_waddr[1] = {2'b00, buffer, 2'd0};
      stage_wdata[0] = {{(64-QUANTUM_W){1'b0}}, field_quantum};
      stage_wdata[1] = {field_rindex, field_windex};
      stage_wmask[0] = QUANTUM_MASK;
    end
  end

endmodule
