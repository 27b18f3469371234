--- a/model/iso_model.py
+++ b/model/iso_model.py
@@ -1,6 +1,7 @@
 """Reference model of the isolation engine"""
 
 from dataclasses import dataclass
+from typing import NamedTuple
 
 PT_MAX = (1 << 14) - 1
 CLAMP = 127
@@ -8,6 +9,7 @@
 REGION_CANDIDATES = 16
 REGION_PARTICLES = 128
 RESET_THRESHOLD = (0, 69 * 69)
+RESET_PT_MIN = 0
 
 
 @dataclass(frozen=True)
@@ -44,9 +46,10 @@
     return deta * deta + dphi * dphi
 
 
-def passes(particle, candidate, thresholds):
+def passes(particle, candidate, thresholds, pt_min=None):
     inner, outer = thresholds[particle.kind]
-    return particle.present and inner < delta_r2(particle, candidate) <= outer
+    least = RESET_PT_MIN if pt_min is None else pt_min[particle.kind]
+    return particle.present and particle.pt >= least and inner < delta_r2(particle, candidate) <= outer
 
 
 def ratio(cone_sum, pt):
@@ -55,14 +58,18 @@
     return (128 * cone_sum) // pt
 
 
-def region_results(particles, candidates, thresholds):
-    """Results of one region: 128 particles, 16 candidates, 8 (inner, outer) pairs."""
+def region_results(particles, candidates, thresholds, pt_min=None):
+    """Results of one region: 128 particles, 16 candidates, 8 (inner, outer) pairs.
+
+    pt_min holds the least pT of each class, all at the reset value 0 when not given.
+    """
     assert len(particles) == REGION_PARTICLES
     assert len(candidates) == REGION_CANDIDATES
     assert len(thresholds) == CLASSES
+    assert pt_min is None or len(pt_min) == CLASSES
     results = []
     for index, candidate in enumerate(candidates):
-        cone_sum = sum(p.pt for p in particles if passes(p, candidate, thresholds))
+        cone_sum = sum(p.pt for p in particles if passes(p, candidate, thresholds, pt_min))
         results.append(Result(index, cone_sum, ratio(cone_sum, candidate.pt)))
     return results
 
@@ -126,6 +133,10 @@
     return value & 0x7FFF, (value >> 16) & 0x7FFF
 
 
+def pt_min_from_register(value):
+    return value & PT_MAX
+
+
 # Stream timing and counters
 
 CLK_PERIOD_PS = 891
@@ -144,6 +155,7 @@
 RESET_OLD_CYCLES = 32
 RESET_NEW_CYCLES = 41
 THRESHOLD_BASE = 0x010
+PT_MIN_BASE = 0x018
 
 
 @dataclass(frozen=True)
@@ -307,7 +319,8 @@
 
     request_ps is the reg_clk edge that takes the request and ack_ps the edge at
     which reg_ack rises, or None for a write that a register reset aborted.
-    Writes to other addresses than THRESHOLD_0 to THRESHOLD_7 change nothing.
+    Writes to other addresses than THRESHOLD_0 to THRESHOLD_7 and PT_MIN_0 to
+    PT_MIN_7 change nothing.
     """
     request_ps: int
     ack_ps: object
@@ -344,6 +357,25 @@
     return []
 
 
+def pt_min_updates(event):
+    """The (class, least pT) pairs that one event would set."""
+    if isinstance(event, RegisterReset):
+        return [(c, RESET_PT_MIN) for c in range(CLASSES)]
+    c = event.address - PT_MIN_BASE
+    if 0 <= c < CLASSES:
+        return [(c, pt_min_from_register(event.data))]
+    return []
+
+
+def setting_updates(event):
+    """The (register, value) pairs that one event would set.
+
+    Registers 0 to 7 are THRESHOLD_0 to THRESHOLD_7 as (inner, outer) pairs and
+    8 to 15 are PT_MIN_0 to PT_MIN_7.
+    """
+    return threshold_updates(event) + [(CLASSES + c, value) for c, value in pt_min_updates(event)]
+
+
 def event_time(event):
     return event.fall_ps if isinstance(event, RegisterReset) else event.request_ps
 
@@ -376,20 +408,28 @@
     return "either"
 
 
-def threshold_sets(result_ps, events, initial=None):
-    """Every complete set of eight thresholds a region may use.
-
-    result_ps is the time its first result leaves and initial the thresholds
-    before the first event (the reset values by default). Each write applies or
-    not on its own, by its own window, and a register reset applies to all eight
-    classes together. Within one register the later applied event wins. The
-    first set is the one with none of the undecided events applied. Because a
-    change applies from a region boundary, a later region never goes back to a
-    value that an earlier region has left. The sets here are per region and do
-    not enforce that, so a checker that wants it must track the choice itself.
+class Settings(NamedTuple):
+    """The thresholds and least pT values of all eight classes at one instant."""
+    thresholds: tuple
+    pt_min: tuple
+
+
+def setting_sets(result_ps, events, initial=None, initial_pt_min=None):
+    """Every complete set of thresholds and least pT values a region may use.
+
+    result_ps is the time its first result leaves, initial the thresholds and
+    initial_pt_min the least pT values before the first event (the reset values
+    by default). Each write applies or not on its own, by its own window, and a
+    register reset applies to all sixteen registers together. Within one
+    register the later applied event wins. The first set is the one with none
+    of the undecided events applied. Because a change applies from a region
+    boundary, a later region never goes back to a value that an earlier region
+    has left. The sets here are per region and do not enforce that, so a
+    checker that wants it must track the choice itself.
     """
-    start = tuple(initial) if initial is not None else (RESET_THRESHOLD,) * CLASSES
-    ordered = [e for e in ordered_events(events) if threshold_updates(e)]
+    start = list(initial) if initial is not None else [RESET_THRESHOLD] * CLASSES
+    start += list(initial_pt_min) if initial_pt_min is not None else [RESET_PT_MIN] * CLASSES
+    ordered = [e for e in ordered_events(events) if setting_updates(e)]
     status = [event_status(e, result_ps) for e in ordered]
     undecided = [i for i, s in enumerate(status) if s == "either"]
     sets = []
@@ -398,10 +438,20 @@
         values = list(start)
         for index, event in enumerate(ordered):
             if status[index] == "new" or index in chosen:
-                for c, value in threshold_updates(event):
-                    values[c] = value
-        if tuple(values) not in sets:
-            sets.append(tuple(values))
+                for register, value in setting_updates(event):
+                    values[register] = value
+        settings = Settings(tuple(values[:CLASSES]), tuple(values[CLASSES:]))
+        if settings not in sets:
+            sets.append(settings)
+    return sets
+
+
+def threshold_sets(result_ps, events, initial=None):
+    """Every complete set of eight thresholds a region may use, as setting_sets gives them."""
+    sets = []
+    for settings in setting_sets(result_ps, events, initial):
+        if settings.thresholds not in sets:
+            sets.append(settings.thresholds)
     return sets
 
 
@@ -425,8 +475,35 @@
     return choices
 
 
+def pt_min_choices(result_times_ps, events, initial_pt_min=None):
+    """For each region, by the time its first result leaves, the allowed least pT per class.
+
+    Returns one list per region of eight tuples, each holding the distinct least
+    pT values that class may use, the older value first.
+    """
+    choices = []
+    for result_ps in result_times_ps:
+        sets = setting_sets(result_ps, events, initial_pt_min=initial_pt_min)
+        per_class = []
+        for c in range(CLASSES):
+            values = []
+            for settings in sets:
+                if settings.pt_min[c] not in values:
+                    values.append(settings.pt_min[c])
+            per_class.append(tuple(values))
+        choices.append(per_class)
+    return choices
+
+
 # Expected result stream
 
+class Choice(NamedTuple):
+    """Results under one complete set: thresholds, results and least pT values."""
+    thresholds: tuple
+    results: tuple
+    pt_min: tuple
+
+
 @dataclass(frozen=True)
 class RegionOutcome:
     index: int
@@ -461,15 +538,16 @@
         return status_register(self.particle.count, self.candidate.count)
 
 
-def expected_stream(particle_transfers, candidate_transfers, events=(), initial=None, clk_origin_ps=0):
+def expected_stream(particle_transfers, candidate_transfers, events=(), initial=None, clk_origin_ps=0,
+                    initial_pt_min=None):
     """Expected result beats for both ports' transfers after one compute reset.
 
     Transfers go to frame_port, events are ThresholdWrite and RegisterReset records
     with times in picoseconds, and clk edge n is at clk_origin_ps + 891 * n.
     Every paired region is listed with its drain edge and its alternatives, each
-    a (thresholds, results) pair. Every result beat carries its drive edge and
-    its choices, each a (thresholds, (even result, odd result)) pair, one per
-    threshold set the region may use.
+    a Choice of thresholds, the 16 results and least pT values. Every result
+    beat carries its drive edge and its choices, each a Choice whose results are
+    (even result, odd result), one per complete set the region may use.
     """
     particle = frame_port(particle_transfers, PARTICLE_LANES)
     candidate = frame_port(candidate_transfers, CANDIDATE_LANES)
@@ -484,14 +562,16 @@
         allowed = gives_results(drain, error_edge)
         alternatives = ()
         if allowed:
-            sets = threshold_sets(first_result_ps(drain, clk_origin_ps), events, initial)
+            sets = setting_sets(first_result_ps(drain, clk_origin_ps), events, initial, initial_pt_min)
             alternatives = tuple(
-                (thresholds, tuple(region_results(region_particles(particles),
-                                                  region_candidates(candidates), thresholds)))
-                for thresholds in sets)
+                Choice(settings.thresholds,
+                       tuple(region_results(region_particles(particles), region_candidates(candidates),
+                                            settings.thresholds, settings.pt_min)),
+                       settings.pt_min)
+                for settings in sets)
             for beat, edge in enumerate(result_edges(drain)):
-                choices = tuple((thresholds, (results[2 * beat], results[2 * beat + 1]))
-                                for thresholds, results in alternatives)
+                choices = tuple(Choice(thresholds, (results[2 * beat], results[2 * beat + 1]), pt_min)
+                                for thresholds, results, pt_min in alternatives)
                 beats.append(ResultBeat(edge, index, beat, choices))
         regions.append(RegionOutcome(index, particles, candidates, drain, allowed, alternatives))
     return Stream(particle, candidate, tuple(regions), tuple(beats))
