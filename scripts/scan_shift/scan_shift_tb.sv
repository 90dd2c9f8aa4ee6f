// Scan shift through every chain of a rotondo_hqs netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Shift mode: scan_en and test_mode high, every reset pin released, the other inputs low
  rotondo_hqs dut (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .rst_n         (1'b1),
    .ref_rst_n     (1'b1),
    .axi_aresetn   (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .db_valid      (1'b0),
    .db_data       (64'd0),
    .cfg_req_valid (1'b0),
    .cfg_req_data  (64'd0),
    .cfg_req_last  (1'b0),
    .cfg_rsp_ready (1'b0),
    .axi_awready   (1'b0),
    .axi_wready    (1'b0),
    .axi_bvalid    (1'b0),
    .axi_bid       (4'd0),
    .axi_bresp     (2'd0),
    .axi_arready   (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rid       (4'd0),
    .axi_rdata     (128'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .disp_ready    (1'b0),
    .rtn_valid     (1'b0),
    .rtn_data      (32'd0)
  );

  // Both clocks at the 100 MHz shift rate
  always #5 clk = ~clk;
  always #5 ref_clk = ~ref_clk;

  int lengths [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + COMPARED];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Chain lengths, one a line in chain order, taken from the chain report
  initial begin
    string file_name;
    int file;
    int longest;
    int failed;
    int lfsr;

    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "no usable length for chain %0d in %s", chain, file_name);
      end
    end
    $fclose(file);
    longest = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // A different pseudo-random stream for each chain
    lfsr = 32'h1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < lengths[chain] + COMPARED; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // Input k goes in before rising edge k. After edge j, scan_out shows input j - length + 1,
    // inverted once for each flop because SDFH has only QN.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < lengths[chain] + COMPARED) ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain] + 1;
        if (source >= 0 && source < COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ (lengths[chain] % 2 == 1))) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: output %0d is %b, expected %b", chain, source, scan_out[chain],
                       pattern[chain][source] ^ (lengths[chain] % 2 == 1));
            end
            mismatches[chain]++;
          end
        end
      end
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, lengths[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != COMPARED) begin
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
