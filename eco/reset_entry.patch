Release 1.2: the second stage of each reset synchronizer loses its asynchronous set, so every
synchronized reset falls on a clock edge as it rises on one, and every register that takes it,
the gate controller and the clk_core side of the APB registers among them, enters reset on the
same edge whatever the wire delays from the reset pin. The testbench gains the reset skew run
and follows the later entry. Applied by eco/reset_entry.mk to a copy of rtl/ and tb/ after
eco/core_side_reset.patch.

diff -ruN a/rtl/apb_core_side.sv b/rtl/apb_core_side.sv
--- a/rtl/apb_core_side.sv
+++ b/rtl/apb_core_side.sv
@@ -52,10 +52,10 @@
     .data_sync (apb_running)
   );
 
-  // rst_n asserts asynchronously, so the acknowledge and its held answer decide on this flopped
-  // copy. Its clear is the gate controller's reset condition, taken on the same edges, so no
-  // request is performed while STATUS holds the controller's in-reset value. That covers the
-  // edge on which rst_n falls and a clk_dfe copy that releases later than the clk_core one.
+  // The acknowledge and its held answer decide on this flopped copy. Its clear is the gate
+  // controller's reset condition, taken on the same edges, so no request is performed while
+  // STATUS holds the controller's in-reset value. That covers the edge on which the reset
+  // arrives and a clk_dfe copy that releases later than the clk_core one.
   sync_bit u_local_reset_sync (
     .clk       (clk_core),
     .reset_n   (core_rst_n && dfe_rst_n),
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,4 +1,4 @@
-// Reset synchronizer, asynchronous assert and synchronous release
+// Reset synchronizer, assert and release on clock edges
 module reset_sync (
   input  logic clk,
   input  logic reset_n_async,
@@ -8,8 +8,12 @@
   logic first_stage_n;
 
   // The kit flop with set and reset has only QN. The first stage is preset, so its QN is high
-  // in reset and falls one edge after release. The second stage is cleared, so reset_n is low in
-  // reset and follows the inverted first stage, which saves an inverter between the two.
+  // in reset and falls one edge after release. reset_n follows the inverted first stage, which
+  // saves an inverter between the two.
+  //
+  // The second stage has no set, so reset_n falls on the first edge after the first stage is
+  // preset. Every register that takes reset_n, wherever it lies, then enters reset on the same
+  // edge, as it leaves it on the same edge.
   DFFASRHQNx1_ASAP7_75t_L u_first_stage (
     .CLK   (clk),
     .D     (1'b1),
@@ -22,7 +26,7 @@
     .CLK   (clk),
     .D     (first_stage_n),
     .RESETN(1'b1),
-    .SETN  (reset_n_async),
+    .SETN  (1'b1),
     .QN    (reset_n)
   );
 
diff -ruN a/tb/elmira_dsm_reset_skew_tb.sv b/tb/elmira_dsm_reset_skew_tb.sv
--- a/tb/elmira_dsm_reset_skew_tb.sv
+++ b/tb/elmira_dsm_reset_skew_tb.sv
@@ -0,0 +1,393 @@
+// STATUS reads across an rst_n fall that reaches the clk_core side of the APB registers late
+
+`timescale 1ns/1ps
+
+module elmira_dsm_reset_skew_tb;
+
+  localparam int OFFSET_EARLY = 100;
+  localparam int OFFSET_LATE = -20;
+  localparam int OFFSET_STEP = 10;
+  localparam int FIRST_EDGE_MARGIN = 20;
+  localparam int POINTS = 3 + (OFFSET_EARLY - OFFSET_LATE) / OFFSET_STEP + 1;
+  localparam int RESET_CYCLES = 12;
+  localparam int APB_TIMEOUT = 50;
+  localparam int RUN_POLLS = 20;
+  localparam real WATCHDOG_NS = 30_000.0;
+  localparam logic [11:0] STATUS = 12'h008;
+  localparam logic [31:0] IN_RESET_STATUS = 32'h0000_3F00;
+
+  `include "dut_ports.svh"
+
+  // clk_dfe rises with every other clk_core edge
+  initial begin
+    clk_core = 1'b0;
+    clk_dfe = 1'b0;
+    forever begin
+      #0.4705882;
+      clk_core = 1'b1;
+      clk_dfe = ~clk_dfe;
+      #0.4705882;
+      clk_core = 1'b0;
+    end
+  end
+
+  initial begin
+    pclk = 1'b0;
+    #3.217;
+    forever begin
+      pclk = 1'b1;
+      #5.0;
+      pclk = 1'b0;
+      #5.0;
+    end
+  end
+
+  realtime last_core_edge;
+
+  always @(posedge clk_core)
+    last_core_edge = $realtime;
+
+  // Zero DFE words while tx_on is high
+  // The data are zero to keep the run short. The read outcomes depend on the control path alone.
+  always @(posedge clk_dfe) begin
+    #0.1;
+    dfe_valid <= tx_on;
+    dfe_data <= '0;
+  end
+
+  // Late copy of the core-side clear
+  // The copy is a transport delay, so every edge of the clear arrives skew_ns later, the fall
+  // included. Only the clear input of u_local_reset_sync is forced. The gate controller and the
+  // rest of the core side keep their own connection to the synchronizers.
+  wire core_clear = dut.u_apb.u_core.core_rst_n && dut.u_apb.u_core.dfe_rst_n;
+  wire control_clear = dut.u_control.core_reset_n && dut.u_control.dfe_reset_n;
+  logic core_clear_late = 1'b1;
+  realtime skew_ns = 0.0;
+
+  always @(core_clear)
+    core_clear_late <= #(skew_ns) core_clear;
+
+  // Reset edges seen by each side
+  realtime rst_fall_time;
+  realtime core_clear_fall_time;
+  realtime core_clear_rise_time;
+  realtime control_clear_fall_time;
+  realtime control_clear_rise_time;
+  realtime local_clear_fall_time;
+  realtime local_clear_rise_time;
+
+  always @(negedge core_clear)
+    core_clear_fall_time = $realtime;
+
+  always @(posedge core_clear)
+    core_clear_rise_time = $realtime;
+
+  always @(negedge control_clear)
+    control_clear_fall_time = $realtime;
+
+  always @(posedge control_clear)
+    control_clear_rise_time = $realtime;
+
+  always @(negedge dut.u_apb.u_core.u_local_reset_sync.reset_n)
+    local_clear_fall_time = $realtime;
+
+  always @(posedge dut.u_apb.u_core.u_local_reset_sync.reset_n)
+    local_clear_rise_time = $realtime;
+
+  always @(negedge rst_n)
+    rst_fall_time = $realtime;
+
+  // Arrival of the request on clk_core
+  realtime request_seen_time;
+
+  always @(dut.u_apb.u_core.request_seen)
+    request_seen_time = $realtime;
+
+  function automatic bit same_time(input realtime first, input realtime second);
+    return first - second < 0.0005 && second - first < 0.0005;
+  endfunction
+
+  function automatic bit is_run(input logic [31:0] status);
+    return status[1:0] === 2'd2 && status[2] === 1'b1 && status[13:8] === 6'h3F;
+  endfunction
+
+  // APB read, ended by apb_pready or by the timeout
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
+                          output bit ended);
+    int waits;
+    @(posedge pclk);
+    #1.0;
+    apb_paddr = address;
+    apb_pwrite = 1'b0;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    @(posedge pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    waits = 0;
+    @(posedge pclk);
+    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
+      waits++;
+      @(posedge pclk);
+    end
+    ended = (apb_pready === 1'b1);
+    data = apb_prdata;
+    error = apb_pslverr;
+    #1.0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // STATUS polled until the controller is back in RUN
+  logic [31:0] run_status;
+  bit aborted = 1'b0;
+
+  task automatic wait_for_run();
+    logic [31:0] data;
+    logic error;
+    bit ended;
+    for (int poll = 0; poll < RUN_POLLS; poll++) begin
+      apb_read(STATUS, data, error, ended);
+      if (ended && error === 1'b0 && is_run(data)) begin
+        run_status = data;
+        return;
+      end
+    end
+    $display("RESET_SKEW FAIL no RUN in STATUS after %0d reads at %0.3f ns, last %h pslverr %b",
+             RUN_POLLS, $realtime, data, error);
+    aborted = 1'b1;
+  endtask
+
+  // Sweep offsets, in ps before C2
+  // The first three points put the fall around C1 instead. A design whose synchronized resets
+  // fall on a clock edge enters reset one edge later, so its reads are refused only for a fall
+  // before C1, and the points near C2 alone would all read normally.
+  realtime core_period;
+
+  function automatic int offset_of(input int point);
+    int period_ps;
+    period_ps = int'(core_period * 1000.0);
+    if (point < 3)
+      return period_ps + FIRST_EDGE_MARGIN * (1 - point);
+    return OFFSET_EARLY - (point - 3) * OFFSET_STEP;
+  endfunction
+
+  // One point of the sweep
+  // T is the pclk edge that samples the setup phase, and C1, C2 are the clk_core edges after it.
+  // The request synchronizer's output changes on C2. A clk_core edge at the time of T is not C1,
+  // because the request toggle changes only in that edge's update region. T is chosen with C1
+  // at least 100 ps after it, so that a fall before C1 still comes after T.
+  typedef enum {REFUSED, NORMAL, WRONG} outcome_t;
+
+  int failures = 0;
+
+  task automatic sweep_point(input int skew_ps, input int offset_ps, output outcome_t outcome);
+    realtime setup_edge;
+    realtime first_edge;
+    realtime second_edge;
+    realtime sampled_edge;
+    logic [31:0] data;
+    logic error;
+    bit ended;
+    int waits;
+
+    // Setup phase
+    do begin
+      @(posedge pclk);
+      setup_edge = $realtime + 10.0;
+      first_edge = last_core_edge + core_period;
+      while (first_edge < setup_edge + 0.0005)
+        first_edge += core_period;
+    end while (first_edge - setup_edge < 0.1);
+    second_edge = first_edge + core_period;
+
+    #1.0;
+    apb_paddr = STATUS;
+    apb_pwrite = 1'b0;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+
+    // Access and rst_n pulse
+    fork
+      begin
+        @(posedge pclk);
+        sampled_edge = $realtime;
+        #1.0;
+        apb_penable = 1'b1;
+        waits = 0;
+        @(posedge pclk);
+        while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
+          waits++;
+          @(posedge pclk);
+        end
+        ended = (apb_pready === 1'b1);
+        data = apb_prdata;
+        error = apb_pslverr;
+        #1.0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+      end
+      begin
+        #(second_edge - offset_ps / 1000.0 - $realtime);
+        rst_n = 1'b0;
+        repeat (RESET_CYCLES) @(posedge clk_core);
+        @(negedge clk_core);
+        rst_n = 1'b1;
+      end
+    join
+
+    // Outcome
+    if (!ended) begin
+      outcome = WRONG;
+      $display("RESET_SKEW FAIL skew %0d ps offset %0d ps: no apb_pready", skew_ps, offset_ps);
+    end else if (error === 1'b1) begin
+      outcome = REFUSED;
+    end else if (data === run_status) begin
+      outcome = NORMAL;
+    end else begin
+      outcome = WRONG;
+      $display("RESET_SKEW FAIL skew %0d ps offset %0d ps: prdata %h pslverr %b, expected %h%0s",
+               skew_ps, offset_ps, data, error, run_status,
+               data === IN_RESET_STATUS ? " (in-reset STATUS)" : "");
+    end
+
+    // Alignment and reset paths
+    if (!same_time(sampled_edge, setup_edge) || !same_time(request_seen_time, second_edge)) begin
+      outcome = WRONG;
+      $display("RESET_SKEW FAIL skew %0d ps offset %0d ps: setup at %0.3f ns, request seen at %0.3f ns, C2 at %0.3f ns",
+               skew_ps, offset_ps, sampled_edge, request_seen_time, second_edge);
+    end
+    if (core_clear_fall_time < rst_fall_time ||
+        !same_time(control_clear_fall_time, core_clear_fall_time) ||
+        !same_time(control_clear_rise_time, core_clear_rise_time)) begin
+      outcome = WRONG;
+      $display("RESET_SKEW FAIL skew %0d ps offset %0d ps: controller clear %0.3f-%0.3f ns, core side %0.3f-%0.3f ns",
+               skew_ps, offset_ps, control_clear_fall_time, control_clear_rise_time,
+               core_clear_fall_time, core_clear_rise_time);
+    end
+    if (!same_time(local_clear_fall_time, core_clear_fall_time + skew_ps / 1000.0) ||
+        !same_time(local_clear_rise_time, core_clear_rise_time + skew_ps / 1000.0)) begin
+      outcome = WRONG;
+      $display("RESET_SKEW FAIL skew %0d ps offset %0d ps: late clear %0.3f-%0.3f ns, core side %0.3f-%0.3f ns",
+               skew_ps, offset_ps, local_clear_fall_time, local_clear_rise_time,
+               core_clear_fall_time, core_clear_rise_time);
+    end
+
+    if (outcome == WRONG)
+      failures++;
+  endtask
+
+  // Watchdog
+  initial begin
+    #(WATCHDOG_NS);
+    $display("RESET_SKEW FAIL watchdog: no end after %0.0f ns", WATCHDOG_NS);
+    $finish;
+  end
+
+  // Reset, first burst, then one sweep without the force and one per skew
+  int skews[3] = '{0, 20, 50};
+  outcome_t unforced[POINTS];
+
+  initial begin
+    realtime edge_time;
+    outcome_t outcome;
+    int reads;
+    int refused;
+    int normal;
+    int wrong;
+    bit crossed;
+
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = 16'd0;
+    scan_clk = 1'b0;
+    tx_on = 1'b0;
+    dfe_valid = 1'b0;
+    dfe_data = '0;
+    apb_paddr = 12'd0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_pwdata = 32'd0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    crossed = 1'b1;
+
+    @(posedge clk_core);
+    edge_time = $realtime;
+    @(posedge clk_core);
+    core_period = $realtime - edge_time;
+
+    repeat (16) @(negedge clk_core);
+    rst_n = 1'b1;
+    repeat (2) @(negedge pclk);
+    presetn = 1'b1;
+    repeat (8) @(negedge pclk);
+
+    @(negedge clk_core);
+    tx_on = 1'b1;
+    wait_for_run();
+
+    for (int sweep = -1; sweep < $size(skews) && !aborted; sweep++) begin
+      int skew_ps;
+
+      skew_ps = sweep < 0 ? 0 : skews[sweep];
+      skew_ns = skew_ps / 1000.0;
+      if (sweep < 0)
+        release dut.u_apb.u_core.u_local_reset_sync.reset_n;
+      else
+        force dut.u_apb.u_core.u_local_reset_sync.reset_n = core_clear_late;
+
+      reads = 0;
+      refused = 0;
+      normal = 0;
+      wrong = 0;
+      for (int point = 0; point < POINTS && !aborted; point++) begin
+        int offset_ps;
+
+        offset_ps = offset_of(point);
+        sweep_point(skew_ps, offset_ps, outcome);
+        reads++;
+        case (outcome)
+          REFUSED: refused++;
+          NORMAL: normal++;
+          default: wrong++;
+        endcase
+
+        // A zero skew must give the outcome of the sweep without the force.
+        if (sweep < 0) begin
+          unforced[point] = outcome;
+        end else if (skew_ps == 0 && outcome != WRONG && outcome != unforced[point]) begin
+          wrong++;
+          failures++;
+          $display("RESET_SKEW FAIL skew 0 ps offset %0d ps: %0s, without the force %0s",
+                   offset_ps, outcome == REFUSED ? "refused" : "normal",
+                   unforced[point] == REFUSED ? "refused" : "normal");
+        end
+
+        wait_for_run();
+      end
+
+      if (sweep < 0)
+        $display("RESET_SKEW SUMMARY unforced: reads %0d, refused %0d, normal %0d, failures %0d",
+                 reads, refused, normal, wrong);
+      else
+        $display("RESET_SKEW SUMMARY skew %0d ps: reads %0d, refused %0d, normal %0d, failures %0d",
+                 skew_ps, reads, refused, normal, wrong);
+      if (!aborted && (refused == 0 || normal == 0)) begin
+        crossed = 1'b0;
+        if (sweep < 0)
+          $display("RESET_SKEW FAIL unforced: the sweep did not cross the arrival of the request");
+        else
+          $display("RESET_SKEW FAIL skew %0d ps: the sweep did not cross the arrival of the request", skew_ps);
+      end
+    end
+
+    if (failures == 0 && crossed && !aborted)
+      $display("RESET_SKEW PASS");
+    else
+      $display("RESET_SKEW FAIL %0d failed reads", failures);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/elmira_dsm_tb.sv b/tb/elmira_dsm_tb.sv
--- a/tb/elmira_dsm_tb.sv
+++ b/tb/elmira_dsm_tb.sv
@@ -591,12 +591,12 @@
     bit expect_valid;
     bit free_cycle;
 
-    if (control == CTL_RESET && reset_low_edges >= 2)
+    if (control == CTL_RESET && reset_low_edges >= 3)
       monitor_on = 1'b1;
 
     // a burst without a real word shows nothing
     expect_valid = burst_live && burst_real_words > 0 && burst_e0 + LATENCY <= cycle && cycle < burst_end;
-    free_cycle = (control == CTL_RESET && reset_low_edges == 1);
+    free_cycle = (control == CTL_RESET && reset_low_edges <= 2);
 
     if (monitor_on && !free_cycle) begin
       if (dac_valid !== expect_valid)
@@ -636,7 +636,7 @@
     ready_seen = apb_pready;
     error_seen = apb_pslverr;
     read_seen = apb_prdata;
-    if (!presetn && presetn_low_edges > 0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
+    if (!presetn && presetn_low_edges > 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
       fail($sformatf("apb_pready %0b apb_pslverr %0b while presetn is low", apb_pready, apb_pslverr));
   end
 
