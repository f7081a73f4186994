// Icarus four-state run of elmira_dsm from an unknown start: no control output unknown after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam int BURST_CYCLES = 400;
  localparam int DRAIN_CYCLES = 300;
  localparam int APB_TIMEOUT = 50;
  localparam int REPORT_LIMIT = 10;

  `include "dut_ports.svh"

  // clk_dfe rises with every other clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_dfe = 1'b0;
    forever begin
      #0.4705882;
      clk_core = 1'b1;
      clk_dfe = ~clk_dfe;
      #0.4705882;
      clk_core = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Unknown outputs, counted from the second edge of their clock after their reset
  logic dac_armed = 1'b0;
  logic apb_armed = 1'b0;
  int unknown_samples = 0;
  int dac_words = 0;

  // Codes while dac_valid is high are data, not control. A netlist started from all-X can keep
  // unknown codes after the loop clear because the simulator does not resolve c | ~c through
  // the mapped clear logic, so on a netlist (+netlist) they are counted and printed but do not
  // fail the run. On the RTL they fail it like a control output.
  int unknown_data_samples = 0;
  bit data_unknown_allowed = $test$plusargs("netlist");

  always @(negedge clk_core) begin
    if (dac_armed) begin
      if ($isunknown(dac_valid) || (dac_valid !== 1'b1 && $isunknown(dac_lane))) begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT)
          $display("UNKNOWN at %0.3f ns: dac_valid %b dac_lane %h", $realtime, dac_valid, dac_lane);
      end else if ($isunknown(dac_lane)) begin
        unknown_data_samples++;
        if (!data_unknown_allowed)
          unknown_samples++;
        if (!data_unknown_allowed && unknown_samples <= REPORT_LIMIT)
          $display("UNKNOWN at %0.3f ns: dac_valid %b dac_lane %h", $realtime, dac_valid, dac_lane);
      end else if (dac_valid) begin
        dac_words++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed && ^{apb_pready, apb_pslverr} === 1'bx) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("UNKNOWN at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  // DFE words while tx_on is high
  logic dfe_running = 1'b0;

  always @(posedge clk_dfe) begin
    #0.1;
    dfe_valid <= dfe_running;
    for (int sample = 0; sample < 32; sample++)
      dfe_data[10 * sample +: 10] <= dfe_running ? 10'($urandom_range(600)) - 10'd300 : 10'd0;
  end

  // APB access, ended by apb_pready or by the timeout
  int apb_failures = 0;

  task automatic apb_access(input logic write, input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = 32'd0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      apb_failures++;
      $display("APB %0s 0x%03h got no apb_pready", write ? "write" : "read", address);
    end else begin
      $display("APB %0s 0x%03h: %0d wait states, pslverr %b, prdata %h", write ? "write" : "read",
               address, waits, apb_pslverr, apb_prdata);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset from an unknown start, register accesses, one burst
  initial begin
    bit skip_reset;
    bit skip_apb_reset;
    int dac_reset_edges;

    skip_reset = $test$plusargs("skip_reset");
    skip_apb_reset = $test$plusargs("skip_apb_reset");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    scan_clk = 1'b0;
    tx_on = 1'b0;
    dfe_valid = 1'b0;
    dfe_data = '0;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    rst_n = 1'bx;
    presetn = 1'bx;

    repeat (4) @(negedge clk_core);

    // The bad cases leave both resets, or presetn alone, high, so nothing sets that state.
    if (skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end else if (skip_apb_reset) begin
      rst_n = 1'b0;
      presetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    // The DAC outputs are judged from the edge after rst_n falls that the specification gives
    // (+dac_reset_edges, 2 unless set).
    if (!$value$plusargs("dac_reset_edges=%d", dac_reset_edges))
      dac_reset_edges = 2;
    fork
      begin
        repeat (dac_reset_edges) @(posedge clk_core);
        dac_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        apb_armed = 1'b1;
      end
    join
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);

    apb_access(1'b0, 12'h000);
    apb_access(1'b0, 12'h008);
    apb_access(1'b0, 12'h01C);
    apb_access(1'b1, 12'h00C);

    @(negedge clk_core);
    tx_on = 1'b1;
    dfe_running = 1'b1;
    repeat (BURST_CYCLES) @(negedge clk_core);
    tx_on = 1'b0;
    dfe_running = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk_core);

    apb_access(1'b0, 12'h018);
    apb_access(1'b0, 12'h008);

    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    $display("FIGURE four_state_dac_words %0d", dac_words);
    $display("FIGURE four_state_unknown_data_samples %0d", unknown_data_samples);
    if (unknown_samples == 0 && apb_failures == 0 && dac_words > 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
