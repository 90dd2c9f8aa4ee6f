// The mover copies a descriptor between the slot's two descriptor rows and a staging
// buffer. A save reads a row once for each of its two beats and writes the half it
// needs straight into staging while the slot is still being quieted, then writes the
// index and quantum fields over them through the staging write mask once the sequencer
// has taken them from the quiet slot. A restore keeps beat 0 and beat 2 in a register
// and writes each row as its second beat comes out of staging.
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
  input  logic [1:0]                 save_id,
  input  logic [1:0]                 fetch_id,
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
    M_SAVE_WAIT,
    M_SAVE_WRITE,
    M_SAVE_FIELDS,
    M_RESTORE_READ,
    M_RESTORE_DATA
  } mover_state_t;

  mover_state_t state;
  logic [1:0]   beat;
  logic [1:0]   beat_next;
  logic         save_written;
  logic [127:0] held_beat;
  logic [63:0]  held_copy;
  logic         held_load;
  logic         copy_load;
  logic         held_clk;
  logic         copy_clk;

  assign beat_next    = beat + 2'd1;
  assign save_written = state == M_SAVE_WRITE && stage_wr_grant;

  // sequence
  // A save beat that staging could not take is read again, because the row is on
  // the SRAM output for one cycle only.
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
          beat <= 2'd0;
          if (save_start) begin
            busy           <= 1'b1;
            desc_req_valid <= 1'b1;
            desc_req_hi    <= 1'b0;
            desc_req_write <= 1'b0;
            state          <= M_SAVE_WAIT;
          end else if (restore_start) begin
            busy  <= 1'b1;
            state <= M_RESTORE_READ;
          end
        end

        M_SAVE_WAIT: begin
          state <= M_SAVE_WRITE;
        end

        M_SAVE_WRITE: begin
          if (save_written && beat == 2'd3) begin
            state <= M_SAVE_FIELDS;
          end else begin
            desc_req_valid <= 1'b1;
            desc_req_hi    <= save_written ? beat_next[1] : beat[1];
            state          <= M_SAVE_WAIT;
          end
          if (save_written) begin
            beat <= beat_next;
          end
        end

        M_SAVE_FIELDS: begin
          if (fields_go && stage_wr_grant) begin
            busy  <= 1'b0;
            state <= M_IDLE;
          end
        end

        // The second beat of each row goes out to the row in the cycle it leaves staging.
        M_RESTORE_READ: begin
          if (stage_rd_grant) begin
            desc_req_valid <= beat[0];
            desc_req_hi    <= beat[1];
            desc_req_write <= 1'b1;
            state          <= M_RESTORE_DATA;
          end
        end

        M_RESTORE_DATA: begin
          beat <= beat_next;
          if (beat == 2'd3) begin
            busy  <= 1'b0;
            state <= M_IDLE;
          end else begin
            state <= M_RESTORE_READ;
          end
        end

        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  assign desc_req_slot = slot;

  // beats 0 and 2 held for their rows, and bits 63:0 of beat 0 for the copy in the high row
  assign held_load = state == M_RESTORE_DATA && !beat[0];
  assign copy_load = state == M_RESTORE_DATA && beat == 2'd0;

  hqs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  hqs_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge held_clk) begin
    held_beat <= stage_rdata;
  end

  always_ff @(posedge copy_clk) begin
    held_copy <= stage_rdata[63:0];
  end

  // Descriptor bits 511:448 are rebuilt from bits 63:0 on the way into the high row.
  assign desc_req_wdata = {desc_req_hi ? held_copy : stage_rdata[127:64], stage_rdata[63:0], held_beat};

  // fields of the fetched descriptor, while beat 1 leaves staging
  assign restore_fields = state == M_RESTORE_DATA && beat == 2'd1;
  assign desc_windex    = held_beat[DS_WINDEX_LSB +: INDEX_W];
  assign desc_rindex    = held_beat[DS_RINDEX_LSB +: INDEX_W];
  assign desc_quantum   = stage_rdata[DS_QUANTUM_LSB-128 +: QUANTUM_W];
  assign desc_priority  = held_beat[DS_PRIO_LSB +: PRIO_W];

  // staging reads for a restore
  assign stage_ren   = state == M_RESTORE_READ && stage_rd_grant;
  assign stage_raddr = {2'b00, 1'b0, fetch_id, beat};

  // staging writes for a save
  always_comb begin
    stage_wen   = 2'b00;
    stage_waddr = {{2'b00, 1'b1, save_id, beat}, {2'b00, 1'b1, save_id, beat}};
    stage_wdata = beat[0] ? desc_rdata[255:128] : desc_rdata[127:0];
    stage_wmask = {64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff};
    if (save_written) begin
      stage_wen = 2'b11;
    end
    if (state == M_SAVE_FIELDS && fields_go && stage_wr_grant) begin
      stage_wen      = 2'b11;
      stage_waddr[0] = {2'b00, 1'b1, save_id, 2'd1};
      stage_waddr[1] = {2'b00, 1'b1, save_id, 2'd0};
      stage_wdata[0][QUANTUM_W-1:0] = field_quantum;
      stage_wdata[1] = {field_rindex, field_windex};
      stage_wmask[0] = QUANTUM_MASK;
    end
  end

endmodule
