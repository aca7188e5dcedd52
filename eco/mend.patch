diff --git a/design.json b/design.json
index 995e5c5..4666beb 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=limits +seed=6",
       "+test=ring +seed=7",
       "+test=resets +seed=8",
-      "+test=reset_sweep +seed=9"
+      "+test=reset_sweep +seed=9",
+      "+test=reset_access +seed=10"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/nru_ring_node.sv b/rtl/nru_ring_node.sv
index 44baf0b..067b00a 100644
--- a/rtl/nru_ring_node.sv
+++ b/rtl/nru_ring_node.sv
@@ -2,7 +2,8 @@
 // a frame to this node byte 1 becomes the response and bytes 2 to 5 the data
 // of the last completed read. The sixth byte starts a request to the register
 // file over a four-phase handshake, unless the node is busy or the core is in
-// reset, and the request's address and data stay stable until it is over.
+// reset, and the request's address and data stay stable until it is over. A
+// core reset drops a request that the core has not yet acknowledged.
 module nru_ring_node #(
   parameter logic [7:0] RING_NODE = 8'h4E
 ) (
@@ -74,12 +75,15 @@ module nru_ring_node #(
   assign take = ours && (position == 3'd5) && !busy && core_ready;
   assign complete = request && acknowledge;
 
+  // Our copy of core_ready falls within two ring_clk edges of a core reset, and
+  // the reset lasts at least 160 ns, so the request is gone before the core
+  // leaves reset. Left standing, it would be performed after the reset.
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       request <= 1'b0;
     end else if (take) begin
       request <= 1'b1;
-    end else if (complete) begin
+    end else if (complete || !core_ready) begin
       request <= 1'b0;
     end
   end
@@ -153,4 +157,7 @@ module nru_ring_node #(
   request_held_for_acknowledge: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
     !take || !request);
 
+  request_dropped_in_core_reset: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
+    !core_ready |=> !request);
+
 endmodule
diff --git a/tb/nru_bench_pkg.sv b/tb/nru_bench_pkg.sv
index 6f5c3e1..7bd9bd3 100644
--- a/tb/nru_bench_pkg.sv
+++ b/tb/nru_bench_pkg.sv
@@ -2301,6 +2301,105 @@ package nru_bench_pkg;
       check_counters("after the reset sweep");
     endtask
 
+    // Register writes across a core reset
+
+    // Time of the clk edge at which the core takes a request whose sixth byte is sampled
+    // at the given ring_clk edge; 0 when the two edges nearly coincide
+    function realtime access_time(realtime sampled);
+      /* verilator no_inline_task */
+      longint passed = longint'($floor((sampled - clock_origin) / clock_period));
+      realtime lead = sampled - (clock_origin + passed * clock_period);
+      if (lead < 0.3 || clock_period - lead < 0.3) return 0;
+      return clock_origin + (passed + 3) * clock_period;
+    endfunction
+
+    function string access_order(realtime fall, realtime taken);
+      /* verilator no_inline_task */
+      if (taken == 0 || (fall > taken - 0.3 && fall < taken + 0.3)) return "near the core's access edge";
+      return (fall < taken) ? "before the core's access edge" : "after the core's access edge";
+    endfunction
+
+    // Sends a write and pulls rst_n low offset_ns from the ring_clk edge that samples the
+    // sixth byte, negative for before it; returns that edge and the fall once the block is open
+    task write_across_reset(int index, bit [31:0] value, real offset_ns, real length_ns,
+                            output realtime sampled, output realtime fall);
+      /* verilator no_inline_task */
+      bit [7:0] response;
+      bit [31:0] data;
+      realtime sample_edge, fall_time;
+      fork
+        own_frame({1'b1, 7'(index)}, value, 6, response, data);
+        begin
+          // byte 3 goes out at the fourth falling edge
+          repeat (4) @(negedge vif.ring_clk);
+          sample_edge = $realtime + 2 * ring_period + ring_rise_delay;
+          #(sample_edge + offset_ns - $realtime);
+          fall_time = $realtime;
+          set_core_reset(0);
+          #(length_ns);
+          set_core_reset(1);
+        end
+      join
+      sampled = sample_edge;
+      fall = fall_time;
+      wait_open();
+    endtask
+
+    task test_reset_access();
+      /* verilator no_inline_task */
+      int writable [4] = '{REG_STRINGS, REG_INSERTS + 1, REG_ERRORS + LANES - 1, REG_STALL};
+      real leads [8] = '{2.0, 6.0, 13.0, 27.0, 38.0, 43.0, 59.0, 78.0};
+      realtime sampled, fall, taken;
+      bit [7:0] response;
+      bit [31:0] data;
+      int checked = 0;
+
+      set_traffic(100, 100, 100);
+      measure_clocks();
+
+      // write sampled with the core in reset
+      foreach (leads[i]) begin
+        int index = writable[i % 4];
+        real length = 160.0 + 20.0 * (i % 6);
+        write_across_reset(index, 32'h5AFECF4D, -leads[i], length, sampled, fall);
+        expect_register(index, 0, $sformatf("case 1, rst_n fell %0.1f ns before the sixth byte's edge for %0.0f ns",
+                                            leads[i], length));
+      end
+
+      // write taken, then cut by a core reset
+      for (int k = 0; k < 8; k++) begin
+        real offset = 0.8 + k * period_ns / 2.0;
+        write_across_reset(REG_STRINGS, 32'h5AFECF4D, offset, 160.0, sampled, fall);
+        taken = access_time(sampled);
+        expect_register(REG_STRINGS, 0, $sformatf("case 2, rst_n fell %0.1f ns after the sixth byte's edge, %s",
+                                                  offset, access_order(fall, taken)));
+      end
+
+      // CLEAR cut the same way
+      for (int k = 0; k < 8; k++) begin
+        real offset = 0.8 + k * period_ns / 2.0;
+        string where;
+        write_across_reset(REG_CONTROL, 32'h1, offset, 160.0, sampled, fall);
+        taken = access_time(sampled);
+        where = $sformatf("CLEAR cut %0.1f ns after the sixth byte's edge, %s", offset, access_order(fall, taken));
+        own_frame({1'b0, 7'(REG_ID)}, '0, 6, response, data);
+        if (response[2:1] !== 2'b00) fail($sformatf("case 2, %s: response %02x once the block is open", where, response));
+
+        // The last completed request was the ID read that ended the step before, so a
+        // CLEAR the core never took must leave that read reported with its data.
+        if (taken > 0 && fall < taken - 0.3) begin
+          checked++;
+          if (response[3:0] !== 4'b0001 || data !== ID_VALUE)
+            fail($sformatf("case 2, %s: response %02x with data %08x, expected 81 with %08x",
+                           where, response, data, ID_VALUE));
+        end
+        ring_wait(RING_GAP);
+        expect_register(REG_STATUS, 0, $sformatf("case 2, STATUS after a %s", where));
+        if (vif.name_ready !== '1) fail($sformatf("case 2, %s: name_ready %b after the block opened", where, vif.name_ready));
+      end
+      if (checked == 0) fail("case 2: no CLEAR was cut before the core's access edge");
+    endtask
+
     // Run
 
     function new(virtual nru_bench_if vif);
@@ -2355,15 +2454,16 @@ package nru_bench_pkg;
       ring_wait(4);
 
       case (test_name)
-        "workload":    test_workload();
-        "random":      test_random();
-        "directed":    test_directed();
-        "clear":       test_clear();
-        "limits":      test_limits();
-        "ring":        test_ring();
-        "resets":      test_resets();
-        "reset_sweep": test_reset_sweep();
-        default:       fail({"unknown test ", test_name});
+        "workload":     test_workload();
+        "random":       test_random();
+        "directed":     test_directed();
+        "clear":        test_clear();
+        "limits":       test_limits();
+        "ring":         test_ring();
+        "resets":       test_resets();
+        "reset_sweep":  test_reset_sweep();
+        "reset_access": test_reset_access();
+        default:        fail({"unknown test ", test_name});
       endcase
 
       wait_idle();
