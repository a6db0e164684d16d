--- a/designs/tve_slice.json
+++ b/designs/tve_slice.json
@@ -77,7 +77,7 @@
       "+test=hold",
       "+test=faces",
       "+test=reuse",
-      "+test=edges",
+      "+test=reload",
       "+test=ring",
       "+test=resets +start=minimum +verilator+rand+reset+2",
       "+test=errors",
--- a/designs/tve_top.json
+++ b/designs/tve_top.json
@@ -81,7 +81,7 @@
       "+test=hold",
       "+test=faces",
       "+test=surface",
-      "+test=edges",
+      "+test=reload",
       "+test=ring",
       "+test=resets +start=minimum +verilator+rand+reset+2",
       "+test=errors",
--- a/tb/tve_meeting_count.sv
+++ b/tb/tve_meeting_count.sv
@@ -413,6 +413,146 @@
 
 endmodule
 
+// the reload of one slice station after rst_n, in clk cycles from the edge that first sees
+// reload_request set, and the ring writes around its answer in ring_clk cycles
+module tve_reload_meeting (
+  input logic clk,
+  input logic ring_clk,
+  input logic pin_rst_n,
+  input logic pin_ring_rst_n,
+  input logic rst_n,
+  input logic ring_rst_n,
+  input logic reload_wanted,
+  input logic reload_request,
+  input logic reload_ring,
+  input logic reload_answer,
+  input logic follow,
+  input logic request,
+  input logic pending,
+  input logic write_take,
+  input logic marked_offered,
+  input logic lane_ready
+);
+
+  localparam int SPAN = 64;
+  localparam int BEFORE = 3;
+  localparam int AFTER = 6;
+
+  int since = 0;
+  int shortest = SPAN;
+  bit open = 1'b0;
+  bit answered = 1'b0;
+  bit written = 1'b0;
+  bit stale = 1'b0;
+  longint now = 0;
+  longint cut = -SPAN;
+  bit request_before = 1'b0;
+  bit reload_request_before = 1'b0;
+  bit rst_n_before = 1'b1;
+  bit pin_ring_rst_n_before = 1'b1;
+  bit rst_n_asserted [SPAN];
+  bit ring_asserted [SPAN];
+  bit both_asserted [SPAN];
+  bit held_before = 1'b0;
+  longint held = 0;
+  longint freed_by_ring_reset = 0;
+
+  // rst_n is taken where the station sees it, ring_rst_n at the pin, because the station
+  // sees it only at ring_clk edges
+  always @(posedge clk) begin
+    now++;
+    if (open) since++;
+    // a request cut by rst_n can still be answered after the next release
+    if (rst_n_before && !rst_n && reload_request_before) cut = now;
+    if (reload_request && !reload_request_before) begin
+      open = 1'b1;
+      answered = 1'b0;
+      written = 1'b0;
+      stale = now - cut < SPAN;
+      since = 0;
+    end
+    if (open && since < SPAN) begin
+      if (rst_n_before && !rst_n && pin_ring_rst_n) rst_n_asserted[since] = 1'b1;
+      if (rst_n_before && !rst_n && !pin_ring_rst_n) both_asserted[since] = 1'b1;
+      if (pin_ring_rst_n_before && !pin_ring_rst_n && pin_rst_n) ring_asserted[since] = 1'b1;
+    end
+    if (!rst_n || (!pin_ring_rst_n && pin_rst_n)) begin
+      open = 1'b0;
+    end else if (open) begin
+      // the length is taken from reloads that no write or earlier request met
+      if (write_take) written = 1'b1;
+      if (request != request_before) answered = 1'b1;
+      if (answered && !pending && !reload_ring) begin
+        if (!written && !stale && since < shortest) shortest = since;
+        open = 1'b0;
+      end
+    end
+
+    // marked beats held in front of the lane input, and those let through by a ring reset
+    if (rst_n && marked_offered && !lane_ready && reload_wanted && !follow) held++;
+    if (rst_n && held_before && marked_offered && lane_ready && follow) freed_by_ring_reset++;
+    held_before = rst_n && marked_offered && !lane_ready && reload_wanted;
+
+    request_before = request;
+    reload_request_before = reload_request;
+    rst_n_before = rst_n;
+    pin_ring_rst_n_before = pin_ring_rst_n;
+  end
+
+  longint ring_cycle = 0;
+  longint answer_cycle = -SPAN;
+  longint write_cycle = -SPAN;
+  bit reload_ring_before = 1'b0;
+  bit write_at [BEFORE + AFTER + 1];
+  longint second_answers = 0;
+
+  always @(posedge ring_clk) begin
+    ring_cycle++;
+    if (!ring_rst_n) begin
+      answer_cycle = -SPAN;
+    end else begin
+      // the first edge that sees reload_ring high is the one that answers, unless a write
+      // is pending then
+      if (reload_ring && !reload_ring_before) begin
+        answer_cycle = ring_cycle;
+        if (ring_cycle - write_cycle <= BEFORE)
+          write_at[int'(write_cycle - ring_cycle) + BEFORE] = 1'b1;
+      end
+      if (write_take) begin
+        write_cycle = ring_cycle;
+        if (ring_cycle - answer_cycle <= AFTER)
+          write_at[int'(ring_cycle - answer_cycle) + BEFORE] = 1'b1;
+      end
+      if (reload_answer && !reload_wanted) second_answers++;
+    end
+    reload_ring_before = reload_ring && ring_rst_n;
+  end
+
+  function automatic string cycles(input bit hits [SPAN]);
+    string text = "";
+    for (int i = 0; i < SPAN; i++) begin
+      if (hits[i]) text = {text, $sformatf(" %0d", i)};
+    end
+    return text;
+  endfunction
+
+  final begin
+    string text = "";
+    for (int i = -BEFORE; i <= AFTER; i++) begin
+      if (write_at[i + BEFORE]) text = {text, $sformatf(" %0d", i)};
+    end
+    $display("MEETING reload_cycles %0d", shortest);
+    $display("MEETING reload_rst_n_asserted_at%s", cycles(rst_n_asserted));
+    $display("MEETING reload_ring_rst_n_asserted_at%s", cycles(ring_asserted));
+    $display("MEETING reload_both_asserted_at%s", cycles(both_asserted));
+    $display("MEETING reload_write_at%s", text);
+    $display("MEETING reload_marked_held %0d", held);
+    $display("MEETING reload_marked_freed_by_ring_reset %0d", freed_by_ring_reset);
+    $display("MEETING reload_second_answers %0d", second_answers);
+  end
+
+endmodule
+
 bind tve_merge tve_merge_meeting u_meeting (
   .clk           (clk),
   .rst_n         (rst_n),
@@ -524,3 +664,23 @@
                    | u_slice3.u_ring_station.out_valid | u_slice3.u_ring_station.skid_valid
                    | u_slice3.u_ring_station.pending)
 );
+
+bind tve_top tve_reload_meeting u_reload_meeting (
+  .clk            (root_clk),
+  .ring_clk       (root_ring_clk),
+  .pin_rst_n      (rst_n),
+  .pin_ring_rst_n (ring_rst_n),
+  .rst_n          (u_slice1.u_ring_station.rst_n),
+  .ring_rst_n     (u_slice1.u_ring_station.ring_rst_n),
+  .reload_wanted  (u_slice1.u_ring_station.g_handshake.g_reload.reload_wanted),
+  .reload_request (u_slice1.u_ring_station.g_handshake.g_reload.reload_request),
+  .reload_ring    (u_slice1.u_ring_station.g_handshake.g_reload.reload_ring),
+  .reload_answer  (u_slice1.u_ring_station.reload_answer),
+  .follow         (u_slice1.u_ring_station.g_handshake.follow),
+  .request        (u_slice1.u_ring_station.g_handshake.request),
+  .pending        (u_slice1.u_ring_station.pending),
+  .write_take     (u_slice1.u_ring_station.write_take),
+  .marked_offered (u_slice1.u_lane_in.pt_valid
+                   & u_slice1.u_lane_in.pt_data[tve_pkg::LANE_SWITCH]),
+  .lane_ready     (u_slice1.u_lane_in.pt_ready)
+);
--- a/tools/bench_checks.sh
+++ b/tools/bench_checks.sh
@@ -31,8 +31,9 @@
 runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/tve_top.json"))["bench"]["plusargs"]))') \
   || fail "no run list"
 mapfile -t runs <<< "$runs"
-# cases written for release 1.1, beyond the twelve runs of the top's signoff bench
-runs+=("+test=limit" "+test=exchange" "+test=reuse")
+# cases written for release 1.1, beyond the twelve runs of the top's signoff bench, and the
+# edges run, whose place in that bench the reload run takes
+runs+=("+test=limit" "+test=exchange" "+test=reuse" "+test=edges")
 period=$(python3 -c 'import json; print(json.load(open("designs/tve_top.json"))["clocks"][0]["period_ns"])') \
   || fail "no clock period"
 [ "${#runs[@]}" -gt 0 ] || fail "no runs"
--- a/tools/meeting_count.py
+++ b/tools/meeting_count.py
@@ -49,13 +49,26 @@
     ("commit_over_partial", None, False),
     ("commit_with_writes_in_ring", "test=resets", True),
     ("slice_writes_taken_in_rst", "test=resets", True),
+    ("reload_marked_held", "test=reload", True),
+    ("reload_marked_freed_by_ring_reset", "test=reload", True),
 ]
 
-# handshake cycles, from the first given, that the reset sweeps of the resets run must each hit;
-# a reset can reach the commit handshake no earlier than its third cycle, because the bench
-# starts it after the commit is taken
-SWEPT = [("slice_rst_n_asserted_at", "slice", 0), ("slice_rst_n_released_at", "slice", 0),
-         ("slice_both_asserted_at", "slice", 0), ("commit_rst_n_asserted_at", "commit", 2)]
+# handshake cycles, from the first given, that the reset sweeps of a run must each hit, and the
+# count that gives the handshake's length; a reset can reach the commit handshake no earlier
+# than its third cycle, because the bench starts it after the commit is taken
+SWEPT = [("test=resets", "slice_rst_n_asserted_at", "slice_handshake_cycles", 0),
+         ("test=resets", "slice_rst_n_released_at", "slice_handshake_cycles", 0),
+         ("test=resets", "slice_both_asserted_at", "slice_handshake_cycles", 0),
+         ("test=resets", "commit_rst_n_asserted_at", "commit_handshake_cycles", 2),
+         ("test=reload", "reload_rst_n_asserted_at", "reload_cycles", 0),
+         ("test=reload", "reload_ring_rst_n_asserted_at", "reload_cycles", 0),
+         ("test=reload", "reload_both_asserted_at", "reload_cycles", 0),
+         ("test=reload", "commit_rst_n_asserted_at", "commit_handshake_cycles", 2)]
+
+# ring writes to u_slice1 in ring_clk cycles from the reload's answer: those that the reload run
+# must take, and those that the station's pending handshake leaves to no run
+WRITES_REACHED = [-2, -1, 0, 3, 4]
+WRITES_BLOCKED = [1, 2]
 
 
 def fail(reason):
@@ -150,21 +163,49 @@
         else:
             print(f"PASS  {key}: {value} in {matches[0]}")
 
-    resets = [name for name in counts if name.startswith("test=resets")]
-    if len(resets) != 1:
-        fail("no single resets run")
-    found, cycles = counts[resets[0]]
-    for key, station, first in SWEPT:
-        length = found[f"{station}_handshake_cycles"]
+    def single(run):
+        matches = [name for name in counts if name.startswith(run)]
+        if len(matches) != 1:
+            fail(f"no single run named {run}")
+        return matches[0]
+
+    for run, key, length_key, first in SWEPT:
+        name = single(run)
+        found, cycles = counts[name]
+        length = found[length_key]
         missing = sorted(set(range(first, length)) - cycles[key])
         if length == 0 or length >= 64 or missing:
-            print(f"FAIL  {key}: handshake of {length} cycles, not hit at {missing}")
+            print(f"FAIL  {key}: {length}-cycle span in {name}, not hit at {missing}")
             failed = True
         else:
-            print(f"PASS  {key}: cycles {first} to {length - 1} of the {length}-cycle handshake")
+            print(f"PASS  {key}: cycles {first} to {length - 1} of the {length}-cycle span "
+                  f"in {name}")
+
+    reload = single("test=reload")
+    taken = counts[reload][1]["reload_write_at"]
+    missing = sorted(set(WRITES_REACHED) - taken)
+    if missing:
+        print(f"FAIL  reload_write_at: no write at {missing} in {reload}")
+        failed = True
+    else:
+        print(f"PASS  reload_write_at: writes at {WRITES_REACHED} in {reload}")
+    blocked = [name for name, (_, cycles) in counts.items()
+               if cycles["reload_write_at"] & set(WRITES_BLOCKED)]
+    if blocked:
+        print(f"FAIL  reload_write_at: a write at {WRITES_BLOCKED} in {', '.join(blocked)}")
+        failed = True
+    else:
+        print(f"PASS  reload_write_at: none at {WRITES_BLOCKED} in any run")
+
+    resets = single("test=resets")
     for key in ("commit_rst_n_released_at", "slice_ring_rst_n_asserted_at"):
-        print(f"      {key}: cycles {sorted(cycles[key])}")
-    print(f"      ring_out_valid_in_ring_rst: {found['ring_out_valid_in_ring_rst']}")
+        print(f"      {key}: cycles {sorted(counts[resets][1][key])}")
+    print(f"      commit_rst_n_released_at in {reload}: cycles "
+          f"{sorted(counts[reload][1]['commit_rst_n_released_at'])}")
+    print(f"      reload_write_at in {reload}: cycles {sorted(taken)}")
+    second = sum(found["reload_second_answers"] for found, _ in counts.values())
+    print(f"      reload_second_answers: {second}")
+    print(f"      ring_out_valid_in_ring_rst: {counts[resets][0]['ring_out_valid_in_ring_rst']}")
     return failed
 
 
