--- a/model/tve_model.py
+++ b/model/tve_model.py
@@ -1,6 +1,6 @@
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 COORD_BITS = 6
 STRIPS = 4
@@ -60,6 +60,50 @@
                 raise ValueError(f"{name} {value} outside {low} to {high}")
 
 
+SLICE_REGISTERS = ("frame_log2", "edge_log2", "threshold", "vertex_bits")
+
+
+class Stations:
+    """Ring registers and shadow copies of the four slice stations in release 1.2.
+
+    After rst_n each station reloads its shadow copy from its ring registers at its next load,
+    the reload's answer or a write. Where a ring reset meets the reload, the caller applies
+    settle() first if the answer's load came before the ring reset."""
+
+    def __init__(self):
+        self.ring = [Config() for _ in range(STRIPS)]
+        self.shadow = [Config() for _ in range(STRIPS)]
+        self.reloading = [False] * STRIPS
+
+    def load(self, strip):
+        # every load copies all four ring registers of the station
+        self.shadow[strip] = replace(self.ring[strip])
+        self.reloading[strip] = False
+
+    def write(self, strip, register, value):
+        setattr(self.ring[strip], register, value)
+        self.load(strip)
+
+    def reset(self, main=True, ring=False):
+        if ring:
+            self.ring = [Config() for _ in range(STRIPS)]
+        if main:
+            self.shadow = [Config() for _ in range(STRIPS)]
+            self.reloading = [True] * STRIPS
+
+    def settle(self):
+        for strip in range(STRIPS):
+            if self.reloading[strip]:
+                self.load(strip)
+
+    def committed(self):
+        """The configuration that a commit switches every slice to, once the reloads have loaded."""
+        self.settle()
+        if any(copy != self.shadow[0] for copy in self.shadow[1:]):
+            raise ValueError(f"slices disagree at a commit: {self.shadow}")
+        return replace(self.shadow[0])
+
+
 @dataclass
 class Result:
     beats: list = field(default_factory=list)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -310,3 +310,58 @@
     assert [tve.morton_key(*position) for position in positions] == [1, 2, 4, 8]
     assert tve.morton_key(63, 63, 63) == (1 << 18) - 1
     assert [tve.plane_key(y, z) for y, z in ((1, 0), (0, 1), (2, 0), (0, 2))] == [1, 2, 4, 8]
+
+
+# configuration through resets
+
+def written_stations(**values):
+    stations = tve.Stations()
+    for strip in range(tve.STRIPS):
+        for register, value in values.items():
+            stations.write(strip, register, value)
+    return stations
+
+
+def test_rst_n_reloads_ring_registers():
+    stations = written_stations(edge_log2=2, threshold=3)
+    stations.reset()
+    assert stations.shadow[0] == tve.Config()
+    assert stations.committed() == tve.Config(edge_log2=2, threshold=3)
+
+
+def test_write_after_rst_n_keeps_other_registers():
+    stations = written_stations(edge_log2=2, threshold=3)
+    stations.reset()
+    for strip in range(tve.STRIPS):
+        stations.write(strip, "vertex_bits", 1)
+    assert stations.committed() == tve.Config(edge_log2=2, threshold=3, vertex_bits=1)
+
+
+def test_ring_reset_before_reload_gives_reset_values():
+    stations = written_stations(threshold=3)
+    stations.reset()
+    stations.reset(main=False, ring=True)
+    assert stations.committed() == tve.Config()
+
+
+def test_ring_reset_after_reload_keeps_shadow():
+    stations = written_stations(threshold=3)
+    stations.reset()
+    stations.settle()
+    stations.reset(main=False, ring=True)
+    assert stations.ring[2] == tve.Config()
+    assert stations.committed() == tve.Config(threshold=3)
+
+
+def test_both_resets_give_reset_values():
+    stations = written_stations(frame_log2=3, vertex_bits=3)
+    stations.reset(main=True, ring=True)
+    assert stations.committed() == tve.Config()
+
+
+def test_commit_needs_equal_slices():
+    stations = tve.Stations()
+    stations.write(1, "threshold", 0)
+    with pytest.raises(ValueError):
+        stations.committed()
+
