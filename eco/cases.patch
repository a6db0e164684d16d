--- a/tools/make_cases.py
+++ b/tools/make_cases.py
@@ -4,6 +4,7 @@
 import math
 import random
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 root = Path(__file__).resolve().parent.parent
@@ -55,7 +56,7 @@
 REG_STATUS = 8
 REG_FRAMES = 8
 STATION_PACKETS = 2
-SLICE_REGISTERS = ("frame_log2", "edge_log2", "threshold", "vertex_bits")
+SLICE_REGISTERS = model.SLICE_REGISTERS
 DEFAULT = model.Config()
 
 
@@ -80,8 +81,7 @@
         self.records = []
         self.expect = []
         self.ops = 0
-        self.shadow = {(hop, register): getattr(DEFAULT, register)
-                       for hop in range(1, 5) for register in SLICE_REGISTERS}
+        self.stations = model.Stations()
         self.active = model.Config()
         self.frames = []
         self.lane_beats = [0] * 4
@@ -96,7 +96,7 @@
     def write(self, hop, address, data, expect_wait=False):
         self.op(OP_PACKET, packet(hop, address, 1, data) | int(expect_wait) << 25)
         if 1 <= hop <= 4 and address < len(SLICE_REGISTERS):
-            self.shadow[(hop, SLICE_REGISTERS[address])] = data
+            self.stations.write(hop - 1, SLICE_REGISTERS[address], data)
 
     def read(self, hop, address, expect=None):
         check = expect is not None
@@ -141,6 +141,7 @@
     def reset(self, main=True, ring=False, clk_cycles=8, ring_cycles=8, background=False):
         self.op(OP_RESET, int(main) | int(ring) << 1 | int(background) << 2
                 | clk_cycles << 16 | ring_cycles << 32)
+        self.stations.reset(main, ring)
 
     # lanes
     def lane_records(self, lane, beats):
@@ -167,7 +168,7 @@
         for register in SLICE_REGISTERS:
             value = getattr(config, register)
             for hop in range(4, 0, -1):
-                if self.shadow[(hop, register)] != value:
+                if getattr(self.stations.ring[hop - 1], register) != value:
                     self.write(hop, SLICE_REGISTERS.index(register), value)
 
     def write_every(self, config):
@@ -197,12 +198,7 @@
         self.active = config
 
     def shadow_config(self):
-        values = {}
-        for register in SLICE_REGISTERS:
-            found = {self.shadow[(hop, register)] for hop in range(1, 5)}
-            assert len(found) == 1, f"slices disagree on {register}"
-            values[register] = found.pop()
-        return model.Config(**values)
+        return self.stations.committed()
 
     def frame(self, lanes, config=None):
         config = config or self.active
@@ -249,7 +245,6 @@
         self.reset(True, ring, clk_cycles, ring_cycles, background)
         self.records.append((TAG_SEGMENT, 0))
         self.expect.append((TAG_SEGMENT, 0))
-        self.shadow = {entry: getattr(DEFAULT, entry[1]) for entry in self.shadow}
         self.active = model.Config()
         return result
 
@@ -786,11 +781,11 @@
     case.wait_responses()
 
     # rst_n reaches slice 3 in the clk cycle in which it would load a write, so the slice loads
-    # all its ring registers after the reset; it takes no further write, and the others match it
+    # all its ring registers after the reset; it takes no further write, and the others are
+    # written to match it, which the reload of release 1.2 makes redundant
     case.wait_output(len(model.run(case.frames).beats))
     case.write(slice_hop(3), SLICE_REGISTERS.index("vertex_bits"), 3)
-    reloaded = model.Config(**{register: case.shadow[(slice_hop(3), register)]
-                               for register in SLICE_REGISTERS})
+    reloaded = replace(case.stations.ring[3])
     case.wait_ring(4)
     case.segment_reset()
     for hop in range(1, 4):
@@ -800,9 +795,7 @@
     case.commit()
     case.barrier()
     case.gate_all()
-    for register in SLICE_REGISTERS:
-        case.shadow[(slice_hop(3), register)] = getattr(reloaded, register)
-    case.active = reloaded
+    case.active = case.shadow_config()
     case.point_frame(small(0.6, reloaded))
     return case
 
@@ -921,8 +914,8 @@
         case.commit()
         case.barrier()
         case.gate_all()
-        case.shadow = {entry: getattr(config, entry[1]) for entry in case.shadow}
-        case.active = config
+        case.active = case.shadow_config()
+        assert case.active == config
         case.point_frame(nodes_points(rng, all_nodes(config), config, 1, 3))
         case.wait_output(len(model.run(case.frames).beats))
 
@@ -970,8 +963,9 @@
         case.wait_responses()
     load_threshold(2, DEFAULT)
 
-    # rst_n alone across the commit handshake; a commit loaded again after the reset
-    # switches to the shadow copies, which rst_n has set to the reset values
+    # rst_n alone across the commit handshake. A commit loaded again after the release comes
+    # after the frame offered across it has started, so it marks a frame that the next
+    # step's reset discards
     for step in range(24):
         case.commit()
         case.wait_clk(step)
@@ -1184,11 +1178,220 @@
     return case
 
 
+def long_node(position, count):
+    """One lane's frame of a single node whose points repeat one offset."""
+    beats = [model.lane_beat(*position, 1, 2, 3, first=1)]
+    beats += [model.lane_beat(*position, 1, 2, 3)] * (count - 2)
+    beats += [model.lane_beat(*position, 1, 2, 3, last=1, frame_end=1)]
+    return beats
+
+
+def reload_case():
+    case = Case("reload")
+    rng = random.Random(35)
+    written = model.Config(frame_log2=3, edge_log2=2, threshold=2, vertex_bits=3)
+    other = model.Config(frame_log2=3, edge_log2=1, threshold=3, vertex_bits=1)
+    threshold = SLICE_REGISTERS.index("threshold")
+    hop = slice_hop(1)
+
+    def small(config):
+        return nodes_points(rng, rng.sample(all_nodes(config), 4), config, 1, 2)
+
+    def wait_all_output():
+        case.wait_output(len(model.run(case.frames).beats))
+
+    def check_commit():
+        case.commit()
+        case.barrier()
+        case.gate_all()
+        case.active = case.shadow_config()
+        case.point_frame(small(case.active))
+        wait_all_output()
+
+    def rewrite(config):
+        case.write_every(config)
+        case.barrier()
+
+    def after_commit_reset(loaded, settle):
+        # The empty frame is offered across the release, so it has started before the west
+        # station can load a commit, and a commit loaded after the release marks the gated frame.
+        case.point_frame([])
+        case.wait_clk(settle)
+        case.gate_all()
+        if loaded:
+            case.active = case.shadow_config()
+        case.point_frame(small(case.active))
+        case.wait_beats(case.segment_beats())
+        check_commit()
+
+    rewrite(written)
+    check_commit()
+
+    # first segment
+    case.segment_reset()
+    case.point_frame(small(DEFAULT))
+    case.wait_clk(100)
+    check_commit()
+
+    # second segment
+    # rst_n reaches u_slice1 before its load at clk 0, and after it at the other delays
+    for step, clk in enumerate((0, 1, 2, 4, 8, 16, 24)):
+        value = (0, 3)[step % 2]
+        for target in (4, 3, 1):
+            case.write(target, threshold, value)
+        case.barrier()
+        case.write(hop, threshold, value)
+        case.wait_ring(2)
+        case.wait_clk(clk)
+        case.segment_reset()
+        case.wait_clk(100)
+        check_commit()
+
+    # third segment
+    case.segment_reset()
+    case.wait_clk(100)
+    check_commit()
+    for target in range(4, 0, -1):
+        case.write(target, SLICE_REGISTERS.index("vertex_bits"), 1)
+    case.barrier()
+    check_commit()
+
+    # fourth segment and rst_n sweep
+    # Started 0.3 to 1.2 ns after the ring edge R0, rst_n sets reload_request at R0 + 16 to 17 ns
+    # and gets its answer at R0 + 40 ns. Gaps up to 33 cycles end before the load.
+    rewrite(written)
+    check_commit()
+    for gap in range(1, 61):
+        case.wait_ring(1)
+        case.segment_reset()
+        case.wait_clk(gap)
+        case.segment_reset()
+        case.wait_clk(100)
+        check_commit()
+
+    # fifth segment
+    # the gate holds the marked frame until the west station has the commit, and its first beat
+    # still reaches the slices before the reload has loaded
+    for phase, delay in ((0, 4), (2500, 8), (5000, 4), (7500, 12), (1200, 20), (8800, 6)):
+        case.wait_ring(1)
+        case.wait_ps(phase)
+        case.segment_reset()
+        case.point_frame(small(DEFAULT))
+        case.commit()
+        case.gate_all(delay)
+        case.active = case.shadow_config()
+        case.point_frame(small(case.active))
+        case.barrier()
+        wait_all_output()
+
+    # sixth segment
+    # The west station loads a commit at the third clk edge after taking it, and only a reset
+    # started at the first edge reaches it before that. A reset started before the take holds
+    # the load until after the release, which falls in each cycle of the handshake here.
+    for step in range(21):
+        case.commit()
+        case.wait_clk(step)
+        case.segment_reset()
+        after_commit_reset(step == 0, 16)
+    for length in range(12, 40):
+        case.wait_ring(1)
+        case.wait_ps(1000)
+        case.segment_reset(clk_cycles=length, background=True)
+        case.commit()
+        after_commit_reset(True, 60)
+
+    # seventh segment
+    # The ring reset reaches the slices at R0 + 40 ns, in the cycle of the answer, which is lost.
+    # The long nodes keep the run busy for 11 us of the 25 us ring reset, so that the bench's
+    # watchdog stops it if the marked frame waits for the ring's release.
+    case.wait_ring(1)
+    case.segment_reset()
+    case.point_frame(small(DEFAULT))
+    case.commit()
+    case.gate_all(4)
+    case.wait_ps(11000)
+    case.reset(main=False, ring=True, ring_cycles=2500)
+    case.active = case.shadow_config()
+    case.point_frame(small(case.active))
+    case.frame([long_node((lane, 1, 2), 12000) for lane in range(4)])
+    case.read_every(DEFAULT)
+    case.wait_responses()
+    check_commit()
+
+    # ring_rst_n sweep
+    # The ring reset starts R0 + 8.8 + 0.94 * (gap - 1) ns to 0.94 ns later. It reaches the
+    # stations after the answer from gap 35 on and before it up to gap 33. Gap 34 may fall on
+    # either side, so an rst_n follows it and the reload then loads the reset values either way.
+    for step, gap in enumerate(range(9, 58)):
+        rewrite((written, other)[step % 2])
+        case.wait_ring(1)
+        case.segment_reset()
+        case.wait_clk(gap)
+        case.wait_ps(300)
+        if gap > 34:
+            case.stations.settle()
+        case.reset(main=False, ring=True)
+        if gap == 34:
+            case.segment_reset()
+        check_commit()
+
+    # both resets sweep, the last three with ring_rst_n released while rst_n is asserted
+    gaps = list(range(6, 56))
+    for step, gap in enumerate(gaps + [10, 30, 50]):
+        rewrite((written, other)[step % 2])
+        case.wait_ring(1)
+        case.segment_reset()
+        case.wait_clk(gap)
+        case.segment_reset(ring=True, clk_cycles=8 if step < len(gaps) else 120)
+        check_commit()
+
+    # ring writes to u_slice1 around the answer
+    # u_slice1 takes a write 30 ns after the bench offers it, unless a station is busy. Started
+    # at R0, R0 + 8 or R0 + 20 ns, rst_n gets its answer at R0 + 40, 50 or 60 ns. The two
+    # cycles after the answer cannot be reached, because the station's ring ready is low then.
+    rewrite(written)
+    check_commit()
+    for step in range(10):
+        value = (0, 3)[step % 2]
+        offset = (-2, -1, 0, 3, 4)[step % 5]
+        for target in (4, 3, 1):
+            case.write(target, threshold, value)
+        case.barrier()
+        case.wait_ring(1)
+        if offset == -2:
+            case.wait_ps(1000)
+            case.write(hop, threshold, value)
+            case.segment_reset()
+        elif offset == -1:
+            case.wait_ps(8000)
+            case.segment_reset(background=True)
+            case.write(hop, threshold, value)
+        else:
+            case.segment_reset()
+            if offset > 0:
+                case.wait_ring(offset - 2)
+                case.wait_ps(1000)
+            case.write(hop, threshold, value)
+        case.barrier()
+        check_commit()
+
+    # a write taken under rst_n, whose load after the release is the reload
+    case.wait_ring(1)
+    case.wait_ps(1000)
+    case.write(hop, threshold, 2)
+    case.segment_reset(clk_cycles=40)
+    for target in (4, 3, 1):
+        case.write(target, threshold, 2)
+    case.barrier()
+    check_commit()
+    return case
+
+
 def main():
     CASE_DIR.mkdir(parents=True, exist_ok=True)
     makers = [workload_case, large_case, stalls_case, faces_case, surface_case, edges_case,
               ring_case, resets_case, errors_case, scan_case, pressure_case, hold_case, limit_case,
-              exchange_case, reuse_case]
+              exchange_case, reuse_case, reload_case]
     # named cases only, so that the files of the other cases stay as they are
     wanted = sys.argv[1:]
     cases = [maker() for maker in makers if not wanted or maker.__name__[:-len("_case")] in wanted]
