--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -87,6 +87,7 @@
     bit  data_free;
     int  status;
     bit  status_free;
+    bit  status_either;
     bit  no_return;
     int  line;
   } packet_t;
@@ -97,6 +98,7 @@
   } ring_reset_t;
 
   string         case_name       = "";
+  string         case_folder     = "tests/cases";
   string         stimulus_path   = "";
   string         expected_path   = "";
   real           period_ns       = 8.333;
@@ -152,6 +154,7 @@
   bit            reset_pulsed     = 1'b0;
   bit            aborted          = 1'b0;
   bit            completed        = 1'b0;
+  int            reply_windows    = 0;
 
   // ----------------------------------------------------------------------
   // Reporting
@@ -312,16 +315,17 @@
       field_problem = {"bad access '", fields[2], "'"};
       return;
     end
-    packet.crossing    = decimal(fields[1]);
-    packet.write       = (fields[2] == "w");
-    packet.hop         = decimal(fields[3]);
-    packet.address     = int'(hexadecimal(fields[4]));
-    packet.data_free   = is_free(fields[5]);
-    packet.data        = packet.data_free ? 0 : int'(hexadecimal(fields[5]));
-    packet.no_return   = (fields[6] == "none");
-    packet.status_free = is_free(fields[6]) || packet.no_return;
-    packet.status      = packet.status_free ? 0 : int'(hexadecimal(fields[6]));
-    packet.line        = 0;
+    packet.crossing      = decimal(fields[1]);
+    packet.write         = (fields[2] == "w");
+    packet.hop           = decimal(fields[3]);
+    packet.address       = int'(hexadecimal(fields[4]));
+    packet.data_free     = is_free(fields[5]);
+    packet.data          = packet.data_free ? 0 : int'(hexadecimal(fields[5]));
+    packet.no_return     = (fields[6] == "none");
+    packet.status_either = (fields[6] == "01/02");
+    packet.status_free   = is_free(fields[6]) || packet.no_return || packet.status_either;
+    packet.status        = packet.status_free ? 0 : int'(hexadecimal(fields[6]));
+    packet.line          = 0;
     if (packet.hop < 0 || packet.hop > 7 || packet.address > 255 ||
         packet.data > 255 || packet.status > 255)
       field_problem = "ring packet field out of range";
@@ -621,7 +625,7 @@
     if (words[1] !== 8'(packet.address))
       mismatch($sformatf("crossing %0d: %s address expected 0x%02x, seen 0x%02x",
                          crossing, name, 8'(packet.address), words[1]));
-    if (!packet.data_free && words[2] !== 8'(packet.data)) begin
+    if (!packet.data_free && !(packet.status_either && !packet.write) && words[2] !== 8'(packet.data)) begin
       mismatch($sformatf("crossing %0d: %s data expected 0x%02x, seen 0x%02x",
                          crossing, name, 8'(packet.data), words[2]));
       if (packet.line == 0 && words[2][3:0] !== 4'(slots))
@@ -631,6 +635,16 @@
     if (!packet.status_free && words[3] !== 8'(packet.status))
       mismatch($sformatf("crossing %0d: %s status expected 0x%02x, seen 0x%02x",
                          crossing, name, 8'(packet.status), words[3]));
+
+    // A read's data word is free with status 0x02
+    if (packet.status_either) begin
+      if (words[3] !== 8'h01 && words[3] !== 8'h02)
+        mismatch($sformatf("crossing %0d: %s status expected 0x01 or 0x02, seen 0x%02x",
+                           crossing, name, words[3]));
+      else if (words[3] === 8'h01 && !packet.write && !packet.data_free && words[2] !== 8'(packet.data))
+        mismatch($sformatf("crossing %0d: %s data expected 0x%02x with status 0x01, seen 0x%02x",
+                           crossing, name, 8'(packet.data), words[2]));
+    end
   endfunction
 
   // A packet that a ring reset is meant to drop stays outstanding for its
@@ -887,8 +901,9 @@
     // settings and case files
     if (!$value$plusargs("case=%s", case_name))
       abort("no +case=NAME given");
-    stimulus_path = {"tests/cases/", case_name, ".stim"};
-    expected_path = {"tests/cases/", case_name, ".exp"};
+    void'($value$plusargs("cases=%s", case_folder));
+    stimulus_path = {case_folder, "/", case_name, ".stim"};
+    expected_path = {case_folder, "/", case_name, ".exp"};
     load_stimulus(stimulus_path);
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
@@ -952,16 +967,17 @@
     // quarter identity and slot count
     for (int hop = 1; hop <= 4; hop++) begin
       packet_t packet;
-      packet.crossing    = crossing_of(cycle);
-      packet.write       = 1'b0;
-      packet.hop         = hop;
-      packet.address     = 'h60;
-      packet.data        = (4 - hop) * 64 + slots;
-      packet.data_free   = 1'b0;
-      packet.status      = 'h01;
-      packet.status_free = 1'b0;
-      packet.no_return   = 1'b0;
-      packet.line        = 0;
+      packet.crossing      = crossing_of(cycle);
+      packet.write         = 1'b0;
+      packet.hop           = hop;
+      packet.address       = 'h60;
+      packet.data          = (4 - hop) * 64 + slots;
+      packet.data_free     = 1'b0;
+      packet.status        = 'h01;
+      packet.status_free   = 1'b0;
+      packet.status_either = 1'b0;
+      packet.no_return     = 1'b0;
+      packet.line          = 0;
       packets.push_back(packet);
     end
     while (packets_done < packets.size())
@@ -981,6 +997,9 @@
   // The verdict is printed last, after every process has finished its time
   // step.
   final begin
+`ifdef REPLY_WINDOW_CHECK
+    $display("REPLY WINDOW %0d windows checked in the ring nodes", reply_windows);
+`endif
     if (completed) begin
       $display("RESULT %s: %0d stub crossings, %0d frames (%0d correct), %0d ring packets, %0d mismatches",
                case_name, stubs_checked, frames_seen, frames_correct, packets_done, mismatches);
@@ -996,3 +1015,50 @@
   end
 
 endmodule
+
+`ifdef REPLY_WINDOW_CHECK
+
+// ----------------------------------------------------------------------
+// Reply window check
+// ----------------------------------------------------------------------
+
+// The sign-off's bench must not reach inside the design, so the check is
+// built only with REPLY_WINDOW_CHECK defined. It is bound into every RTL
+// ring node, and a node inside a gate-level netlist is left out. The window
+// opens at the ring_clk edge that synchronizes acknowledge while the node
+// waits in ACCESS with request high, and closes at the next edge, which
+// takes the reply.
+module reply_window_check (
+  input logic       ring_clk,
+  input logic       waiting,
+  input logic [7:0] read_data,
+  input logic [7:0] status
+);
+
+  bit moved = 1'b0;
+
+  always @(posedge waiting)
+    moved = 1'b0;
+
+  always @(read_data or status)
+    if (waiting)
+      moved = 1'b1;
+
+  always @(posedge ring_clk)
+    if (waiting) begin
+      correlator_tb.reply_windows++;
+      if (moved)
+        correlator_tb.mismatch($sformatf("crossing %0d: %m: reply registers moved inside the reply window, taken as status 0x%02x, read data 0x%02x",
+                                         correlator_tb.crossing_of(correlator_tb.cycle), status, read_data));
+    end
+
+endmodule
+
+bind ring_node reply_window_check u_reply_window_check (
+  .ring_clk  (ring_clk),
+  .waiting   (state == ACCESS && request && acknowledge_seen),
+  .read_data (read_data),
+  .status    (status)
+);
+
+`endif
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,11 +8,13 @@
 Each case is a pair of text files: ``NAME.stim`` (stimulus, read by the
 testbench) and ``NAME.exp`` (expected results, read by the testbench).
 ``model/make_cases.py`` writes every case from the reference model, and
-those files must not be edited by hand. Two cases are written by hand:
+those files must not be edited by hand. Three cases are written by hand:
 ``test_reset``, because the reference model has no ``test_mode``, and
-``reply_reset``, because it has no timing of ring replies around a core
-reset. Lines hold whitespace-separated
+``reply_reset`` and ``reply_window``, because it has no timing of ring
+replies around a core reset. Lines hold whitespace-separated
 fields, numbers are decimal unless marked hex, and ``#`` starts a comment.
+The testbench reads the cases from ``tests/cases``, or from the folder that
+``+cases=DIR`` names.
 
 Crossing numbers
 ----------------
@@ -72,7 +74,9 @@
                                      ``--`` for either means the value is free,
                                      and STATUS ``none`` means that no packet
                                      returns (a ring reset drops it; the master
-                                     abandons it when that reset ends)
+                                     abandons it when that reset ends);
+                                     STATUS ``01/02`` accepts 01 with DATA or
+                                     02, whose read data is free
 ``W n``                              every queued ring packet must have returned
                                      before crossing n starts
 ===================================  ============================================
@@ -133,6 +137,17 @@
 around core resets and moved ``crossing_sync`` pulses hold only without
 reserve registers.
 
+Reply window check
+------------------
+
+With ``REPLY_WINDOW_CHECK`` defined, the testbench binds a check into every
+RTL ring node. It fails the run when ``status`` or ``read_data`` changes
+between the ``ring_clk`` edge that raises the synchronized ``acknowledge``
+and the next edge, which takes the reply, and it prints the number of
+windows checked. The check reaches inside the design, so the sign-off's
+bench does not define it, and a ring node inside a gate-level netlist is
+not checked.
+
 Layout case
 -----------
 
--- a/tests/cases/reply_window.stim
+++ b/tests/cases/reply_window.stim
@@ -0,0 +1,359 @@
+# Written by hand, since the reference model has no reply timing around resets.
+# Core resets around the ring_clk edge that takes a reply, at the top (hop 0),
+# in u_quarter_0 (hop 4), in u_quarter_2 (hop 2) and once in u_quarter_3 (hop 1),
+# then resets ahead of the access and between two packets at hops 0 and 4
+slots 6
+end 10000
+
+# ring_clk is exactly 12 clk periods, so every ring_clk edge falls 1.25 ns
+# after a falling clk edge, where C and P lines start the reset.
+ring_period_ns 99.996
+
+# A packet queued at crossing n is taken by its node at the ring_clk edge E
+# in cycle 3n+102 at hop 0, 3n+114 at hop 1, 3n+126 at hop 2 and 3n+150 at
+# hop 4. The ring side synchronizes acknowledge at E-1, 12 cycles earlier,
+# and the reply window runs from E-1 to E. The core side answers the
+# still-high request again at the third rising clk edge after the reset
+# ends, and the rising edge of cycle E comes 5.4 ns before E.
+#
+# The expected status follows from where the reset falls:
+#   02     the ring side samples the reset at E-2, or the reset comes before
+#          the reply is loaded
+#   01/02  the reset starts after E-2 and the core side answers again before E-1
+#   01     the reset starts after E-2 and the core side would answer again at
+#          E-1 or later, so the reply registers must hold the data loaded
+#          before the reset
+# Each access is followed by a read-back of the reset value, which shows that
+# no answer after the reset wrote again.
+
+# Top write, two cycles, ending in the cycle before the core side sees the request
+R 0 w 0 0a 33 02
+C 21 2 2
+W 100
+R 100 r 0 0a f4 01
+
+# Top read, before the core side takes the request, one cycle
+W 200
+R 200 w 0 0a 0c 01
+W 300
+R 300 r 0 0a -- 02
+C 322 2 1
+W 400
+R 400 r 0 0a f4 01
+
+# Top read, after the core side takes the request, one cycle, before the reply
+W 500
+R 500 w 0 0a 0c 01
+W 600
+R 600 r 0 0a -- 02
+C 623 0 1
+W 700
+R 700 r 0 0a f4 01
+
+# Top read, 1.25 ns before E-2, one cycle
+W 800
+R 800 w 0 0a 0c 01
+W 900
+R 900 r 0 0a -- 02
+C 926 0 1
+W 1000
+R 1000 r 0 0a f4 01
+
+# Top read, 7.1 ns after E-2, one cycle, answered again before E-1
+W 1100
+R 1100 w 0 0a 0c 01
+W 1200
+R 1200 r 0 0a 0c 01/02
+C 1226 1 1
+W 1300
+R 1300 r 0 0a f4 01
+
+# Top read, before E-1, one cycle, answered again in the window
+W 1400
+R 1400 w 0 0a 0c 01
+W 1500
+R 1500 r 0 0a 0c 01
+C 1529 0 1
+W 1600
+R 1600 r 0 0a f4 01
+
+# Top read, 1.25 ns before E-1, one cycle
+W 1700
+R 1700 w 0 0a 0c 01
+W 1800
+R 1800 r 0 0a 0c 01
+C 1830 0 1
+W 1900
+R 1900 r 0 0a f4 01
+
+# Top write, in the window, one cycle
+W 2000
+R 2000 w 0 0a 33 01
+C 2031 1 1
+W 2100
+R 2100 r 0 0a f4 01
+
+# Top read, pulse in the window
+W 2200
+R 2200 w 0 0a 0c 01
+W 2300
+R 2300 r 0 0a 0c 01
+P 2332 1
+W 2400
+R 2400 r 0 0a f4 01
+
+# Top read, in the window, one cycle, answered again 5.4 ns before E
+W 2500
+R 2500 w 0 0a 0c 01
+W 2600
+R 2600 r 0 0a 0c 01
+C 2632 2 1
+W 2700
+R 2700 r 0 0a f4 01
+
+# Top read, pulse 17.9 ns before E
+W 2800
+R 2800 w 0 0a 0c 01
+W 2900
+R 2900 r 0 0a 0c 01
+P 2933 1
+W 3000
+R 3000 r 0 0a f4 01
+
+# Top write, in the window, 30 cycles
+W 3100
+R 3100 w 0 0a 33 01
+C 3130 1 30
+W 3200
+R 3200 r 0 0a f4 01
+
+# Top read, 1.25 ns before E, one cycle
+W 3300
+R 3300 w 0 0a 0c 01
+W 3400
+R 3400 r 0 0a 0c 01
+C 3434 0 1
+W 3500
+R 3500 r 0 0a f4 01
+
+# u_quarter_0 write, two cycles, ending in the cycle before the core side sees the request
+W 3600
+R 3600 w 4 45 06 02
+C 3637 2 2
+W 3700
+R 3700 r 4 45 03 01
+
+# u_quarter_0 read, before the core side takes the request, one cycle
+W 3800
+R 3800 w 4 45 05 01
+W 3900
+R 3900 r 4 45 -- 02
+C 3938 2 1
+W 4000
+R 4000 r 4 45 03 01
+
+# u_quarter_0 read, after the core side takes the request, one cycle, before the reply
+W 4100
+R 4100 w 4 45 05 01
+W 4200
+R 4200 r 4 45 -- 02
+C 4239 0 1
+W 4300
+R 4300 r 4 45 03 01
+
+# u_quarter_0 read, 1.25 ns before E-2, one cycle
+W 4400
+R 4400 w 4 45 05 01
+W 4500
+R 4500 r 4 45 -- 02
+C 4542 0 1
+W 4600
+R 4600 r 4 45 03 01
+
+# u_quarter_0 read, after E-2, two cycles, answered again before E-1
+W 4700
+R 4700 w 4 45 05 01
+W 4800
+R 4800 r 4 45 05 01/02
+C 4843 1 2
+W 4900
+R 4900 r 4 45 03 01
+
+# u_quarter_0 read, pulse 1.25 ns before E-1
+W 5000
+R 5000 w 4 45 05 01
+W 5100
+R 5100 r 4 45 05 01
+P 5146 0
+W 5200
+R 5200 r 4 45 03 01
+
+# u_quarter_0 read, before E-1, one cycle, answered again in the window
+W 5300
+R 5300 w 4 45 05 01
+W 5400
+R 5400 r 4 45 05 01
+C 5445 2 1
+W 5500
+R 5500 r 4 45 03 01
+
+# u_quarter_0 write, in the window, two cycles
+W 5600
+R 5600 w 4 45 06 01
+C 5646 2 2
+W 5700
+R 5700 r 4 45 03 01
+
+# u_quarter_0 read, in the window, one cycle
+W 5800
+R 5800 w 4 45 05 01
+W 5900
+R 5900 r 4 45 05 01
+C 5948 0 1
+W 6000
+R 6000 r 4 45 03 01
+
+# u_quarter_0 read, pulse in the window, answered again 5.4 ns before E
+W 6100
+R 6100 w 4 45 05 01
+W 6200
+R 6200 r 4 45 05 01
+P 6249 0
+W 6300
+R 6300 r 4 45 03 01
+
+# u_quarter_0 write, 9.6 ns before E, 30 cycles
+W 6400
+R 6400 w 4 45 06 01
+C 6449 2 30
+W 6500
+R 6500 r 4 45 03 01
+
+# u_quarter_2 read, after E-2, one cycle, answered again before E-1
+W 6600
+R 6600 w 2 44 01 01
+W 6700
+R 6700 r 2 44 01 01/02
+C 6734 1 1
+W 6800
+R 6800 r 2 44 03 01
+
+# u_quarter_2 read, in the window, one cycle
+W 6900
+R 6900 w 2 44 01 01
+W 7000
+R 7000 r 2 44 01 01
+C 7039 0 1
+W 7100
+R 7100 r 2 44 03 01
+
+# u_quarter_2 write, pulse in the window
+W 7200
+R 7200 w 2 44 02 01
+P 7239 2
+W 7300
+R 7300 r 2 44 03 01
+
+# u_quarter_2 read, in the window, one cycle, answered again 5.4 ns before E
+W 7400
+R 7400 w 2 44 01 01
+W 7500
+R 7500 r 2 44 01 01
+C 7540 2 1
+W 7600
+R 7600 r 2 44 03 01
+
+# u_quarter_2 write, 1.25 ns before E-2, one cycle
+W 7700
+R 7700 w 2 44 02 02
+C 7734 0 1
+W 7800
+R 7800 r 2 44 03 01
+
+# u_quarter_2 read, in the window, one cycle, across E
+W 7900
+R 7900 w 2 44 01 01
+W 8000
+R 8000 r 2 44 01 01
+C 8041 0 1
+W 8100
+R 8100 r 2 44 03 01
+
+# u_quarter_3 write, two cycles, ending in the cycle before the core side sees the request
+W 8200
+R 8200 w 1 45 06 02
+C 8225 2 2
+W 8300
+R 8300 r 1 45 03 01
+
+# ----------------------------------------------------------------------
+# Resets ahead of the access
+# ----------------------------------------------------------------------
+# The node enters ACCESS at E-4 and raises request at E-3. The ring side
+# acts on core_rst_n as sampled two ring_clk edges earlier, so a reset that
+# no edge from E-5 to E-2 samples is not seen there. A second packet queued
+# in the same crossing raises its request 204 cycles after the first, in
+# cycle 3n+270 at hop 0 and 3n+318 at hop 4.
+
+# Top, reset train between two reads. The pin falls 7.1 ns after the first
+# read is taken and is released for four cycles before each of E-5 and E-4
+# of the second read, and for good before its E-3. The synchronized reset
+# rises 5.4 ns before each of these edges and falls again after two clk
+# edges, so the ring side sees no reset and the core side's request
+# synchronizer never shows request low. The second read must not return the
+# first one's data with 0x01 (design review E1).
+W 8400
+R 8400 w 0 0a 0c 01
+W 8500
+R 8500 r 0 0a 0c 01
+R 8500 r 0 0b 01 01/02
+C 8534 1 141
+C 8582 2 8
+C 8586 2 8
+W 8700
+R 8700 r 0 0a f4 01
+
+# u_quarter_0, reset train between two reads
+W 8800
+R 8800 w 4 45 05 01
+W 8900
+R 8900 r 4 45 05 01
+R 8900 r 4 60 06 01/02
+C 8950 1 141
+C 8998 2 8
+C 9002 2 8
+W 9100
+R 9100 r 4 45 03 01
+
+# Top read, pulse with no request pending, reset released 22 ns before E-4.
+# Release 1.1 then raises a short acknowledge, E-4 samples it, and the ring
+# side takes the reply at E-2 while the core side loads it (design review
+# E7). The read gives the reset value, so the access came after the reset.
+W 9200
+R 9200 w 0 0a 0c 01
+W 9300
+R 9300 r 0 0a f4 01
+P 9316 2
+
+# u_quarter_0 read, pulse with no request pending, reset released 22 ns before E-4
+W 9400
+R 9400 w 4 45 05 01
+W 9500
+R 9500 r 4 45 03 01
+P 9532 2
+
+# Top write, pulse 9.6 ns before E-4. The ring side sees the reset at E-4
+# and ends the access with 0x02 at E-2, but the core side is out of reset
+# 97 ns before E-3 and makes the write, which interface section 5.1 keeps.
+W 9600
+R 9600 w 0 0a 33 02
+P 9617 2
+W 9700
+R 9700 r 0 0a 33 01
+
+# u_quarter_0 write, three cycles from 34.6 ns before E-4, kept with 0x02
+W 9800
+R 9800 w 4 45 06 02
+C 9832 2 3
+W 9900
+R 9900 r 4 45 06 01
--- a/tests/cases/reply_window.exp
+++ b/tests/cases/reply_window.exp
@@ -0,0 +1,3 @@
+# Written by hand, since the reference model has no reply timing around resets.
+# No triggers, so no frames; the stub lanes are free.
+frames 0
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -133,6 +133,16 @@
   int lane_edges;
   int frame_edges;
 
+`ifdef RESET_X_NETLIST
+  // A layout netlist keeps the gate cells' names, not those of the gated nets
+  always @(posedge dut.\u_stub_merge.u_lane_gate.u_cell .GCLK) begin
+    if (checking && check_phase == "after release") lane_edges++;
+  end
+
+  always @(posedge dut.\u_l1_readout.u_derandomizer.u_control_gate.u_cell .GCLK) begin
+    if (checking && check_phase == "after release") frame_edges++;
+  end
+`else
   always @(posedge dut.u_stub_merge.lane_clk) begin
     if (checking && check_phase == "after release") lane_edges++;
   end
@@ -140,6 +150,7 @@
   always @(posedge dut.u_l1_readout.u_derandomizer.control_clk) begin
     if (checking && check_phase == "after release") frame_edges++;
   end
+`endif
 
   always @(posedge clk) begin
     if (checking) sample_all();
