--- a/tb/jishui_flm_tb.sv
+++ b/tb/jishui_flm_tb.sv
@@ -26,16 +26,22 @@
   localparam int MAX_STATES    = 8192;
 
   localparam logic [5:0]  RING_NODE = 6'h01;
-  localparam logic [31:0] ID_VALUE  = 32'h464C_4D01;
+  localparam logic [31:0] ID_VALUE  = 32'h464C_4D02;
 
-  localparam logic [7:0] REG_ID       = 8'h00;
-  localparam logic [7:0] REG_ENABLE   = 8'h01;
-  localparam logic [7:0] REG_EPOCH    = 8'h02;
-  localparam logic [7:0] REG_UNDERRUN = 8'h04;
-  localparam logic [7:0] REG_OVERRUN  = 8'h05;
-  localparam logic [7:0] REG_MISSED   = 8'h06;
-  localparam logic [7:0] REG_LATE     = 8'h07;
-  localparam logic [7:0] REG_INGRESS  = 8'h08;
+  // CAPABILITY at each size: users, users per slice and slices
+  localparam logic [31:0] CAPABILITY_8  = 32'h0000_4208;
+  localparam logic [31:0] CAPABILITY_12 = 32'h0000_430C;
+  localparam logic [31:0] CAPABILITY_16 = 32'h0000_4410;
+
+  localparam logic [7:0] REG_ID         = 8'h00;
+  localparam logic [7:0] REG_ENABLE     = 8'h01;
+  localparam logic [7:0] REG_EPOCH      = 8'h02;
+  localparam logic [7:0] REG_CAPABILITY = 8'h03;
+  localparam logic [7:0] REG_UNDERRUN   = 8'h04;
+  localparam logic [7:0] REG_OVERRUN    = 8'h05;
+  localparam logic [7:0] REG_MISSED     = 8'h06;
+  localparam logic [7:0] REG_LATE       = 8'h07;
+  localparam logic [7:0] REG_INGRESS    = 8'h08;
 
   localparam int ST_UNDERRUN  = 0;
   localparam int ST_OVERRUN   = 1;
@@ -177,6 +183,7 @@
   logic [15:0] all_users;
   int          phase_to_dac;
   int          epoch_latency;
+  logic [31:0] capability;
 
   // The sum tree has ceil(log2 U) adder levels between the spine capture and
   // the saturation register.
@@ -186,6 +193,11 @@
     all_users = 16'((32'd1 << count) - 1);
     phase_to_dac = PHASE_TO_LANE + 1 + $clog2(count) + 2;
     epoch_latency = SWAP_DELAY + phase_to_dac + 1;
+    case (count)
+      8:       capability = CAPABILITY_8;
+      12:      capability = CAPABILITY_12;
+      default: capability = CAPABILITY_16;
+    endcase
   endfunction
 
   // ===========================================================================
@@ -934,6 +946,7 @@
     reg_index = -1;
     case (addr)
       REG_ID: value = ID_VALUE;
+      REG_CAPABILITY: value = capability;
       REG_ENABLE: begin
         if (users == 0) begin
           care = 32'hFFFF_0000;
@@ -1103,6 +1116,98 @@
   endfunction
 
   // ===========================================================================
+  // Register reads through a reset
+  // ===========================================================================
+
+  // While the probe is on, a read of one register is posted at every ring
+  // edge and taken at the next, so one of them lands in the first ring cycle
+  // after a reset ends, whichever edge the synchronizers give.
+  bit         probe_on;
+  logic [7:0] probe_addr;
+  int         probe_seq    [$];
+  realtime    probe_post_t [$];
+
+  always @(posedge clk_ring) begin
+    int seq;
+    if (probe_on && ring_tx_q.size() == 0) begin
+      ring_post(2'd0, RING_NODE, probe_addr, 32'd0, seq);
+      probe_seq.push_back(seq);
+      probe_post_t.push_back($realtime);
+    end
+  end
+
+  task automatic probe_start(input logic [7:0] addr);
+    while (ring_tx_q.size() > 0) @(negedge clk_ring);
+    probe_seq.delete();
+    probe_post_t.delete();
+    probe_addr = addr;
+    probe_on = 1;
+  endtask
+
+  // A read posted at a ring edge is executed two edges later. Only a ring
+  // reset may drop reads, and its first beat taken is sampled at the 3rd
+  // ring edge after the pin rises (4th). The core and axis logic leave reset
+  // after the 2nd edge of their own clock, so the first read executed after
+  // that is the one in the first ring cycle after the reset ends.
+  task automatic probe_end(input int dom);
+    string       name;
+    string       reset;
+    realtime     rise;
+    realtime     ready_t;
+    realtime     exec_t;
+    realtime     first_t;
+    realtime     first_edge;
+    logic [31:0] expected;
+    logic [31:0] first_data;
+    logic [31:0] data;
+    bit          dropped;
+    name = probe_addr == REG_ID ? "ID" : "CAPABILITY";
+    reset = dom == DOM_CORE ? "core" : (dom == DOM_AXIS ? "axis" : "ring");
+    expected = probe_addr == REG_ID ? ID_VALUE : capability;
+    rise = pin_rise_t[dom];
+    if (dom == DOM_RING) begin
+      ready_t = rise;
+      while ($realtime < rise + 5.0 * ring_period) @(negedge clk_ring);
+    end else begin
+      ready_t = rise + 2.0 * dom_period(dom);
+      while ($realtime < rise + 4.0 * dom_period(dom) + ring_period) @(negedge clk_ring);
+    end
+    probe_on = 0;
+
+    if (probe_seq.size() == 0 || probe_post_t[0] + ring_period > rise) begin
+      fail($sformatf("bench: reads of %s through the %s reset started after its release", name, reset));
+      return;
+    end
+    first_t = NEVER;
+    first_edge = NEVER;
+    first_data = '0;
+    for (int i = 0; i < probe_seq.size(); i++) begin
+      ring_wait(probe_seq[i], data, dropped);
+      exec_t = probe_post_t[i] + 2.0 * ring_period;
+      if (i > 0 && probe_post_t[i] - probe_post_t[i - 1] > ring_period + 0.001) begin
+        fail($sformatf("bench: a ring cycle without a read of %s through the %s reset", name, reset));
+      end
+      if (first_edge == NEVER && probe_post_t[i] > rise) first_edge = probe_post_t[i];
+      if (dropped && (dom != DOM_RING || first_t != NEVER)) begin
+        fail($sformatf("%s read executed %0.3f ns after the %s reset pin rose was dropped", name, exec_t - rise, reset));
+      end
+      if (!dropped && first_t == NEVER && exec_t > ready_t) begin
+        first_t = exec_t;
+        first_data = data;
+      end
+    end
+
+    if (first_t == NEVER || (dom == DOM_RING && first_t > first_edge + 4.0 * ring_period + 0.001)) begin
+      fail($sformatf("no read of %s taken in the first ring cycle after the %s reset", name, reset));
+    end else if (first_data !== expected) begin
+      fail($sformatf("%s reads %h in the first ring cycle after the %s reset, expected %h", name, first_data, reset, expected));
+    end else begin
+      $display("%0.3f ns: %s read in every ring cycle through the %s reset, %h in the first after it, %0.3f ns after the pin rose",
+               $realtime, name, reset, first_data, first_t - rise);
+    end
+  endtask
+
+  // ===========================================================================
   // Strobe capture and loader model
   // ===========================================================================
 
@@ -2282,6 +2387,7 @@
     push_segment(3, user_segment(3, 8.0, (epoch_next + 1) & 255));
     wait_axis_idle();
     wait_core(40 + $urandom_range(0, 40));
+    probe_start(REG_CAPABILITY);
     #($urandom_range(0, 1666) / 1000.0);
     set_pin(DOM_AXIS, 1'b0);
     #(min_reset(DOM_AXIS) + $urandom_range(0, 8000) / 1000.0);
@@ -2293,6 +2399,7 @@
     wait_axis_idle();
     $display("first beat after the ingress reset accepted %0.3f ns after release", last_accept_t - rise);
     if (last_accept_t - rise > 4.0 * axis_period + 0.01) fail("first beat after the ingress reset accepted late");
+    probe_end(DOM_AXIS);
 
     #(kill_bound(DOM_AXIS));
     read_status();
@@ -2379,6 +2486,7 @@
     push_segment(3, user_segment(3, 8.0, (epoch_next + 1) & 255));
     wait_axis_idle();
     wait_core(40 + $urandom_range(0, 40));
+    probe_start(REG_CAPABILITY);
     #($urandom_range(0, 868) / 1000.0);
     set_pin(DOM_CORE, 1'b0);
     #(min_reset(DOM_CORE) + $urandom_range(0, 10000) / 1000.0);
@@ -2389,6 +2497,7 @@
     k = edge_after(rise) + 2;
     strobe_at(k, 1);
     if (epoch_next != 1) fail("bench: strobe after the core reset not counted");
+    probe_end(DOM_CORE);
     wait_ring(6);
     ring_read(REG_EPOCH, value);
     if (value !== 32'd1) fail($sformatf("EPOCH reads %0d after one strobe past the core reset", value));
@@ -2435,14 +2544,15 @@
     start_users(all_users, 12, 24, k);
     wait_core(400 + $urandom_range(0, 100));
 
-    #($urandom_range(0, 10000) / 1000.0);
-    set_pin(DOM_RING, 1'b0);
     // beats during the reset are dropped, and beats around the release are
     // answered from the first at_edge after the synchronizer lets go
-    for (int i = 0; i < 14; i++) ring_post(2'd0, RING_NODE, REG_ID, 32'd0, seq);
+    probe_start(REG_CAPABILITY);
+    #($urandom_range(0, 10000) / 1000.0);
+    set_pin(DOM_RING, 1'b0);
     #(min_reset(DOM_RING) + $urandom_range(0, 10000) / 1000.0);
-    for (int i = 0; i < 8; i++) ring_post(2'd0, RING_NODE, REG_ENABLE, 32'd0, seq);
     set_pin(DOM_RING, 1'b1);
+    probe_end(DOM_RING);
+    for (int i = 0; i < 8; i++) ring_post(2'd0, RING_NODE, REG_ENABLE, 32'd0, seq);
     while (ring_tx_q.size() > 0) @(negedge clk_ring);
     wait_ring(3);
     #(kill_bound(DOM_RING));
@@ -2466,9 +2576,11 @@
     // each reset alone at its minimum length, swept over a crossing
     for (int dom = 0; dom < 3; dom++) begin
       for (int offset = 0; offset < 6; offset++) begin
+        // ID and CAPABILITY take turns in the first ring cycle after the reset
         case (dom)
           DOM_AXIS: begin
             // write count crossing into the core
+            probe_start(offset % 2 == 0 ? REG_ID : REG_CAPABILITY);
             user = offset * 5 % users;
             push_chip(user, random_chip());
             wait_axis_idle();
@@ -2476,6 +2588,7 @@
           end
           DOM_CORE: begin
             // epoch count crossing into the ring, from a strobe with nothing staged
+            probe_start(offset % 2 == 0 ? REG_ID : REG_CAPABILITY);
             k = core_edges + 3;
             strobe_at(k, 1);
             t0 = edge_time(k) + offset * ring_period / 2.0;
@@ -2485,11 +2598,13 @@
             ring_post(2'd1, RING_NODE, REG_ENABLE, {16'd0, en_ring ^ (16'd1 << (offset * 7 % users))}, seq);
             while (!resp_done[seq & 255]) @(negedge clk_ring);
             t0 = ring_edge_t[(ring_edges - 1) & 63] + offset * 2.0 * core_period;
+            probe_start(offset % 2 == 0 ? REG_ID : REG_CAPABILITY);
           end
         endcase
         if ($realtime < t0) #(t0 - $realtime);
         $display("%0.3f ns: %s reset alone, offset %0d", $realtime, dom == DOM_CORE ? "core" : (dom == DOM_AXIS ? "axis" : "ring"), offset);
         pulse_reset(dom, min_reset(dom));
+        probe_end(dom);
         recover();
       end
     end
@@ -2499,6 +2614,7 @@
       wait_core($urandom_range(50, 400));
       push_segment(round * 3, user_segment(round * 3, 8.0, (epoch_next + 2) & 255));
       $display("%0.3f ns: all resets, round %0d", $realtime, round);
+      probe_start(round % 2 == 0 ? REG_CAPABILITY : REG_ID);
       fork
         begin
           #($urandom_range(0, 20000) / 1000.0);
@@ -2513,6 +2629,7 @@
           pulse_reset(DOM_RING, min_reset(DOM_RING));
         end
       join
+      probe_end(DOM_RING);
       recover();
     end
   endtask
@@ -3281,14 +3398,18 @@
     int seq;
     bit dropped;
     realtime t_event;
-    logic [7:0] unlisted [8];
+    logic [7:0] unlisted [12];
     logic [31:0] error_bit;
     logic [31:0] ingress_bits;
-    unlisted = '{8'h03, 8'h09, 8'h0A, 8'h10, 8'h41, 8'h7F, 8'h80, 8'hFF};
+
+    // Five of the unlisted addresses differ from 0x03 in one bit, so a
+    // partial decode of CAPABILITY answers at one of them.
+    unlisted = '{8'h09, 8'h0A, 8'h0B, 8'h10, 8'h13, 8'h23, 8'h41, 8'h43, 8'h7F, 8'h80, 8'h83, 8'hFF};
     error_bit = 32'd1 << (users < MAX_USERS ? BIT_BAD_DEST : BIT_FORMAT);
     ingress_bits = {16'd0, all_users} | (32'd1 << BIT_BAD_DEST) | (32'd1 << BIT_FORMAT);
 
     ring_read(REG_ID, value);
+    ring_read(REG_CAPABILITY, value);
     ring_write(REG_ENABLE, 32'hFFFF_FFFF);
     ring_read(REG_ENABLE, value);
     ring_write(REG_ENABLE, 32'h0000_0A5A);
@@ -3296,6 +3417,21 @@
     ring_write(REG_ENABLE, 32'h0);
     ring_write(REG_ID, 32'h1234_5678);
     ring_write(REG_EPOCH, 32'hFF);
+
+    // writes to the read-only registers, each answered with the value and
+    // read back in the next ring cycle
+    ring_post(2'd1, RING_NODE, REG_CAPABILITY, 32'hFFFF_FFFF, seq);
+    ring_post(2'd0, RING_NODE, REG_CAPABILITY, 32'd0, seq);
+    ring_post(2'd1, RING_NODE, REG_CAPABILITY, ~capability, seq);
+    ring_post(2'd0, RING_NODE, REG_CAPABILITY, 32'd0, seq);
+    ring_post(2'd1, RING_NODE, REG_ID, ~ID_VALUE, seq);
+    ring_post(2'd0, RING_NODE, REG_ID, 32'd0, seq);
+    ring_wait(seq, value, dropped);
+    ring_write(REG_CAPABILITY, 32'h0);
+    ring_read(REG_CAPABILITY, value);
+    if (value !== capability) fail($sformatf("CAPABILITY reads %h after writes to it, expected %h", value, capability));
+    ring_read(REG_ID, value);
+    if (value !== ID_VALUE) fail($sformatf("ID reads %h after writes to it, expected %h", value, ID_VALUE));
     foreach (unlisted[i]) begin
       ring_write(unlisted[i], 32'hFFFF_FFFF);
       ring_read(unlisted[i], value);
@@ -3624,6 +3760,7 @@
     end
     ring_seq = 0;
     ring_beats_checked = 0;
+    probe_on = 0;
     strobe_req = -1;
     strobe_len = 1;
     strobe_left = 0;
--- a/model/flm_model.py
+++ b/model/flm_model.py
@@ -5,8 +5,9 @@
 
 import bisect
 
+SLICES = 4
 USERS_PER_SLICE = 2
-USERS = 4 * USERS_PER_SLICE
+USERS = SLICES * USERS_PER_SLICE
 QUEUE_DEPTH = 8
 
 PHASE_BITS = 44
@@ -43,11 +44,12 @@
 WINDOW_MAX = 480
 FILLED_SAMPLES = 512
 
-ID_VALUE = 0x464C4D01
+ID_VALUE = 0x464C4D02
 
 REG_ID = 0x00
 REG_USER_ENABLE = 0x01
 REG_EPOCH = 0x02
+REG_CAPABILITY = 0x03
 REG_UNDERRUN = 0x04
 REG_OVERRUN = 0x05
 REG_MISSED_EPOCH = 0x06
@@ -55,6 +57,15 @@
 REG_INGRESS = 0x08
 
 
+def capability_value(users):
+    if users not in (8, 12, 16):
+        raise ValueError(f"{users} users: the block has four slices of 2 to 4 users")
+    return (SLICES << 12) | ((users // SLICES) << 8) | users
+
+
+CAPABILITY_VALUE = capability_value(USERS)
+
+
 # -----------------------------------------------------------------------------
 # Fixed-point helpers
 # -----------------------------------------------------------------------------
--- a/model/test_flm_model.py
+++ b/model/test_flm_model.py
@@ -100,6 +100,20 @@
         self.assertEqual(m.unpack_segment(word)["accel"], -1)
 
 
+class Registers(unittest.TestCase):
+
+    def test_identification(self):
+        self.assertEqual(m.ID_VALUE, 0x464C4D02)
+
+    def test_capability(self):
+        self.assertEqual(m.REG_CAPABILITY, 0x03)
+        self.assertEqual(m.capability_value(8), 0x00004208)
+        self.assertEqual(m.capability_value(12), 0x0000430C)
+        self.assertEqual(m.CAPABILITY_VALUE, 0x00004208)
+        with self.assertRaises(ValueError):
+            m.capability_value(10)
+
+
 class PhaseAndWindow(unittest.TestCase):
 
     def test_phase_steps(self):
--- a/tests/four_state_tb.v
+++ b/tests/four_state_tb.v
@@ -147,7 +147,9 @@
     end
 
     // Reads of every register, once before and once after the strobes
-    localparam [5:0] RING_NODE = 6'h01;
+    localparam [5:0]  RING_NODE        = 6'h01;
+    localparam [31:0] ID_VALUE         = 32'h464C_4D02;
+    localparam [31:0] CAPABILITY_VALUE = `FLM_USERS_PER_SLICE == 3 ? 32'h0000_430C : 32'h0000_4208;
     integer requests = 0;
     integer pass;
     integer address;
@@ -180,8 +182,10 @@
     `COUNTERS(ring_out_valid_low_in_reset)
     `COUNTERS(ring_out_data_known)
     `COUNTERS(ring_responses)
+    `COUNTERS(ring_capability)
     integer responses = 0;
     integer identities = 0;
+    integer capabilities = 0;
 
     always @(negedge clk_core) begin
         if (core_edges >= `REACT_EDGES) begin
@@ -212,8 +216,10 @@
             if (ring_out_valid === 1'b1) begin
                 `CHECK(ring_out_data_known, ^ring_out_data !== 1'bx, ring_out_data)
                 responses = responses + 1;
-                if (ring_out_data === {2'd2, RING_NODE, 8'h00, 32'h464C_4D01})
+                if (ring_out_data === {2'd2, RING_NODE, 8'h00, ID_VALUE})
                     identities = identities + 1;
+                if (ring_out_data === {2'd2, RING_NODE, 8'h03, CAPABILITY_VALUE})
+                    capabilities = capabilities + 1;
             end
         end
     end
@@ -221,6 +227,7 @@
     initial begin
         #(`END_PS);
         `CHECK(ring_responses, responses == requests && identities == 2, {responses[15:0], identities[15:0]})
+        `CHECK(ring_capability, capabilities == 2, capabilities[15:0])
         `REPORT(dac_known);
         `REPORT(dac_zero);
         `REPORT(dac_valid_low_in_reset);
@@ -232,7 +239,8 @@
         `REPORT(ring_out_valid_low_in_reset);
         `REPORT(ring_out_data_known);
         `REPORT(ring_responses);
-        $display("responses %0d of %0d requests, %0d identities", responses, requests, identities);
+        `REPORT(ring_capability);
+        $display("responses %0d of %0d requests, %0d identities, %0d capabilities", responses, requests, identities, capabilities);
         $display("DONE");
         $finish;
     end
