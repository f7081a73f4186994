Release 1.1: the clk_core side of the APB registers is in reset on every edge on which the gate
controller is, and the reset_core bench run sweeps rst_n across STATUS reads at both of its edges.
Applied by eco/core_side_reset.mk to a copy of rtl/ and tb/.

diff -ruN a/rtl/apb_core_side.sv b/rtl/apb_core_side.sv
--- a/rtl/apb_core_side.sv
+++ b/rtl/apb_core_side.sv
@@ -1,9 +1,10 @@
 // clk_core side of the APB registers. It performs one access for each change of the request
 // toggle, reading one register in a single cycle or clearing a counter or map bits, and holds
-// the answer with the acknowledge toggle until the next request. A request still pending in the
-// first cycle after rst_n is acknowledged with an error and never performed, and while presetn
-// holds the pclk side in reset the acknowledge follows the request toggle, so no request is
-// replayed after either reset.
+// the answer with the acknowledge toggle until the next request. It counts as in reset in every
+// cycle in which the gate controller is. A request still pending in the first cycle after that
+// is acknowledged with an error and never performed, and while presetn holds the pclk side in
+// reset the acknowledge follows the request toggle, so no request is replayed after either
+// reset.
 module apb_core_side #(
   parameter int SLICES = 20,
   parameter int WAKE_CYCLES = 8,
@@ -11,6 +12,7 @@
 ) (
   input  logic              clk_core,
   input  logic              core_rst_n,
+  input  logic              dfe_rst_n,
   input  logic              apb_rst_n,
   input  logic              request_toggle,
   input  logic [2:0]        request_index,
@@ -50,11 +52,13 @@
     .data_sync (apb_running)
   );
 
-  // rst_n asserts asynchronously. The handshake sees it two flops late, so the acknowledge and
-  // its held answer always decide on the same value.
+  // rst_n asserts asynchronously, so the acknowledge and its held answer decide on this flopped
+  // copy. Its clear is the gate controller's reset condition, taken on the same edges, so no
+  // request is performed while STATUS holds the controller's in-reset value. That covers the
+  // edge on which rst_n falls and a clk_dfe copy that releases later than the clk_core one.
   sync_bit u_local_reset_sync (
     .clk       (clk_core),
-    .reset_n   (1'b1),
+    .reset_n   (core_rst_n && dfe_rst_n),
     .data_async(core_rst_n),
     .data_sync (core_running)
   );
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -23,6 +23,7 @@
   output logic              apb_pslverr,
   input  logic              clk_core,
   input  logic              core_rst_n,
+  input  logic              dfe_rst_n,
   input  logic [1:0]        control_state,
   input  logic              tx_on_registered,
   input  logic              dac_valid,
@@ -122,6 +123,7 @@
   ) u_core (
     .clk_core          (clk_core),
     .core_rst_n        (core_rst_n),
+    .dfe_rst_n         (dfe_rst_n),
     .apb_rst_n         (apb_rst_n),
     .request_toggle    (request_toggle),
     .request_index     (request_index),
diff -ruN a/rtl/elmira_dsm.sv b/rtl/elmira_dsm.sv
--- a/rtl/elmira_dsm.sv
+++ b/rtl/elmira_dsm.sv
@@ -423,6 +423,7 @@
     .apb_pslverr     (apb_pslverr),
     .clk_core        (core_clock),
     .core_rst_n      (core_reset_n),
+    .dfe_rst_n       (dfe_reset_n),
     .control_state   (control_state),
     .tx_on_registered(tx_on_registered),
     .dac_valid       (dac_valid),
diff -ruN a/tb/elmira_dsm_tb.sv b/tb/elmira_dsm_tb.sv
--- a/tb/elmira_dsm_tb.sv
+++ b/tb/elmira_dsm_tb.sv
@@ -13,6 +13,8 @@
   localparam int COMPARE_OFFSET = 249;
   localparam int EVENT_DELAY = 16;
   localparam int RESET_MIN_CYCLES = 8;
+  localparam int RESET_SWEEP_CYCLES = 12;
+  localparam real PCLK_PERIOD_NS = 10.0;
   localparam logic [31:0] IDLE_WORD = 32'h9999_9999;
   localparam logic [31:0] ID_VALUE = 32'h454C_4D01;
 
@@ -54,9 +56,14 @@
   logic stray_core = 1'b0;
   logic stray_dfe = 1'b0;
 
+  // A withheld clk_dfe pulse keeps the DUT's clk_dfe low for one DFE cycle, while the bench's
+  // own clk_dfe runs on, so the DFE driver and the edge numbers keep their phase.
+  bit withhold_dfe_pulse = 1'b0;
+  bit dfe_pulse_withheld = 1'b0;
+
   elmira_dsm dut (
     .clk_core(clk_core | stray_core),
-    .clk_dfe(clk_dfe | stray_dfe),
+    .clk_dfe((clk_dfe & ~dfe_pulse_withheld) | stray_dfe),
     .pclk(pclk),
     .scan_clk(scan_clk),
     .rst_n(rst_n),
@@ -116,6 +123,10 @@
       cycle = cycle + 1;
       cycle_step_ns = $realtime - cycle_ns;
       cycle_ns = $realtime;
+      if (!clk_dfe) begin
+        dfe_pulse_withheld = withhold_dfe_pulse;
+        withhold_dfe_pulse = 1'b0;
+      end
       clk_core = 1'b1;
       clk_dfe = ~clk_dfe;
       #(period_ns / 2.0);
@@ -1208,6 +1219,135 @@
     end
   endtask
 
+  // rst_n falls across the arrival of a STATUS read in RUN
+  //
+  // A read may end normally only with the RUN value that STATUS showed before the fall. The
+  // in-reset value 32'h0000_3F00 is never a normal answer.
+  task automatic sweep_fall(int steps, real step_ns);
+    int refused = 0;
+    int normal = 0;
+
+    for (int step = 0; step < steps; step++) begin
+      apb_result_t result;
+      real delay_ns;
+      real fall_phase_ns;
+      int setup_pclk;
+      int setup_cycle;
+      int fall_cycle;
+      int rise_cycle;
+      logic [31:0] run_value;
+      string where;
+
+      delay_ns = 0.05 + step_ns * step;
+      while (!(control == CTL_RUN && cycle > burst_a))
+        @(negedge clk_core);
+
+      fork
+        begin
+          apb_read(ADDR_STATUS, result);
+        end
+        begin
+          wait_pclk(2);
+          setup_pclk = pclk_edges;
+          setup_cycle = cycle;
+          #(delay_ns);
+          if (!(control == CTL_RUN && cycle > burst_a))
+            fail("fall sweep left RUN before rst_n fell");
+          run_value = {18'h0, 6'h3F, 4'h0, dac_valid, 1'b1, 2'd2};
+          rst_n = 1'b0;
+          fall_cycle = cycle;
+          fall_phase_ns = $realtime - cycle_ns;
+          #(RESET_SWEEP_CYCLES * period_ns);
+          rst_n = 1'b1;
+          rise_cycle = cycle;
+        end
+      join
+
+      where = $sformatf("fall sweep: rst_n fell %0.2f ns after the setup edge of a STATUS read (clk_core edges between %0d, the last %0.2f ns before)",
+                        delay_ns, fall_cycle - setup_cycle, fall_phase_ns);
+      if (result.setup_edge != setup_pclk)
+        fail($sformatf("%s: setup phase sampled at pclk edge %0d, not %0d", where, result.setup_edge, setup_pclk));
+      if (result.waits == 0)
+        fail($sformatf("%s: read refused at once", where));
+      if (result.error) begin
+        refused++;
+        if (result.core_high <= rise_cycle)
+          fail($sformatf("%s: apb_pslverr before the core side left reset", where));
+      end else begin
+        normal++;
+        if (result.data !== run_value)
+          fail($sformatf("%s: read %08h without apb_pslverr, expected apb_pslverr or %08h", where, result.data, run_value));
+        if (fall_cycle == setup_cycle)
+          fail($sformatf("%s: ended normally with no clk_core edge before the fall", where));
+      end
+
+      // the next setup phase falls after the pclk side has seen rst_n rise
+      wait_pclk(2);
+    end
+
+    $display("fall sweep: %0d reads, %0d with apb_pslverr, %0d normal", steps, refused, normal);
+    if (refused == 0 || normal == 0)
+      fail("fall sweep did not cross the arrival of the request");
+  endtask
+
+  // STATUS reads set up 0 to 8 ns after rst_n rises, in OFF with tx_on low
+  //
+  // rst_n falls just after a pclk edge and the read is set up two edges later, while the pclk
+  // side's synchronizer still shows rst_n high, so every read is handed to the core side. tx_on
+  // stays low because a withheld clk_dfe pulse also moves Rd, which the expected controller
+  // doesn't follow.
+  task automatic sweep_release(bit withhold, int steps, real step_ns);
+    int refused = 0;
+    int normal = 0;
+    string label;
+
+    label = withhold ? "release sweep, first clk_dfe pulse withheld" : "release sweep";
+    for (int step = 0; step < steps; step++) begin
+      apb_result_t result;
+      real offset_ns;
+      real rise_phase_ns;
+      int rise_cycle;
+      string next_edge;
+      string where;
+
+      offset_ns = 0.05 + step_ns * step;
+      @(posedge pclk);
+      fork
+        begin
+          apb_read(ADDR_STATUS, result);
+        end
+        begin
+          #(2.0 * PCLK_PERIOD_NS - offset_ns - RESET_SWEEP_CYCLES * period_ns);
+          rst_n = 1'b0;
+          #(RESET_SWEEP_CYCLES * period_ns);
+          rst_n = 1'b1;
+          withhold_dfe_pulse = withhold;
+          rise_cycle = cycle;
+          rise_phase_ns = $realtime - cycle_ns;
+        end
+      join
+
+      next_edge = is_dfe_edge(rise_cycle + 1) ? "a DFE edge" : "not a DFE edge";
+      where = $sformatf("%s: STATUS set up %0.2f ns after rst_n rose %0.2f ns after edge %0d (next edge %s)",
+                        label, offset_ns, rise_phase_ns, rise_cycle, next_edge);
+      if (result.waits == 0)
+        fail($sformatf("%s: read refused at once", where));
+      if (result.error) begin
+        refused++;
+      end else begin
+        normal++;
+        if (result.data !== 32'h0)
+          fail($sformatf("%s: read %08h without apb_pslverr, expected apb_pslverr or 00000000", where, result.data));
+      end
+
+      check_status(2'd0, 1'b0, 1'b0, 6'h00, where);
+    end
+
+    $display("%s: %0d reads, %0d with apb_pslverr, %0d normal", label, steps, refused, normal);
+    if (refused == 0 || normal == 0)
+      fail($sformatf("%s did not cross the release", label));
+  endtask
+
   // rst_n alone: in mid-traffic with an access in flight, access after release, short pulse, in OFF
   task automatic run_reset_core();
     apb_result_t result;
@@ -1324,6 +1464,15 @@
       core_cycles(12);
     end
 
+    // STATUS reads across the release, with the clk_dfe synchronizer on time and one pulse late
+    wait_off(30);
+    sweep_release(1'b0, 20, 0.4);
+    sweep_release(1'b1, 80, 0.1);
+
+    // rst_n across the arrival of a STATUS read in RUN
+    start_tx();
+    sweep_fall(150, 0.2);
+
     start_tx();
     wait_dac();
     core_cycles(100);
@@ -1870,13 +2019,16 @@
 
   // Watchdog and verdict
   //
-  // The saturation run ends after about 125 us of simulated time, every other run within 9 us.
+  // The saturation run ends after about 125 us of simulated time, reset_core after about
+  // 29 us, every other run within 9 us.
   initial begin
     string test;
     real limit_ns;
     limit_ns = 30000.0;
     if ($value$plusargs("test=%s", test) && test == "saturation")
       limit_ns = 160000.0;
+    if ($value$plusargs("test=%s", test) && test == "reset_core")
+      limit_ns = 60000.0;
     #(limit_ns);
     fail("watchdog expired");
     $display("BENCH FAIL watchdog expired after %0.0f us", limit_ns / 1000.0);
