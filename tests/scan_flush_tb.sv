// Scan flush of every chain of the stitched elmira_dsm netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam int CHECKED_BITS = 96;
  localparam int REPORT_LIMIT = 10;

  `include "dut_ports.svh"

  // Chain lengths, one hexadecimal number a line, from the flow's chain report
  int unsigned length [CHAINS];
  logic [LONGEST + CHECKED_BITS - 1:0] pattern [CHAINS];
  logic [31:0] lfsr [CHAINS];

  int longest;
  int errors = 0;
  int checked = 0;
  int cycle;

  initial begin
    string file;

    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN_FLUSH FAIL no +chains file");
      $finish;
    end
    $readmemh(file, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] > LONGEST) begin
        $display("SCAN_FLUSH FAIL chain %0d has no usable length in %0s", chain, file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end

    // Functional clocks stopped, shift on scan_clk through the muxes and the gates' test enables
    clk_core = 1'b0;
    clk_dfe = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    dfe_data = '0;
    dfe_valid = 1'b0;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    tx_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #20;

    // Each chain gets its own pseudo-random bits, so a crossed or shortened chain shows.
    // Output bit t equals input bit t - length, inverted when the length is odd, since
    // every SDFH passes its scan input on inverted.
    for (cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED_BITS) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0])) begin
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ length[chain][0]);
          end
        end
      end
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    $display("FIGURE scan_flush_chains %0d", CHAINS);
    $display("FIGURE scan_flush_longest_chain %0d", longest);
    $display("FIGURE scan_flush_checked_bits %0d", checked);
    $display("FIGURE scan_flush_mismatches %0d", errors);
    if (errors == 0 && checked == CHAINS * CHECKED_BITS)
      $display("SCAN_FLUSH PASS");
    else
      $display("SCAN_FLUSH FAIL");
    $finish;
  end

endmodule
