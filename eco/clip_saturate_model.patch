Saturating clip counters and metal revision 1, model: the change from release 1.4 to the ECO, written by make eco-patches from an edited copy.
diff -u a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -546,11 +546,12 @@
 
 def rails():
     """Clipped inputs at both rails, saturating estimates and a full-scale residual block,
-    then the clip counters."""
+    then the clip counters, and after a reset one count held at 0xFFFF."""
     s = Scenario("rails", 4, 2240)
     released = s.reset(0, 6)
     cycle = s.write(released + 4, ADDR_MU_SHIFT, 0)
     cycle = s.write(cycle, ADDR_RESID_DELAY, 0)
+    id_reads = [cycle]
 
     low, high = -32768, 32767
 
@@ -606,9 +607,21 @@
     for band in range(BANDS):
         s.band(band, first + 300, len(s) - 10, rail_pattern)
     clip = clip_counters(s, len(s) + 10)
+    id_reads += clip_saturation(s, clip, len(s))
+
+    # ID read early, so the metal revision shows first. It is placed after the
+    # rest so that every random draw before it keeps its release 1.4 value.
+    s.read(id_reads[0], ADDR_ID)
+
     s.run()
     expect(len(s.events("update")) == 2, "rails: two updates expected")
     clip.check()
+    clip.check_edges()
+    answers = dict(s.statuses())
+    revision = OK << 28 | 1 << 24 | 0x4C4E00 + TAPS
+    for cycle in id_reads:
+        answer = answers.get(cycle + Timing.RESPONSE)
+        expect(answer == revision, f"rails: ID read in cycle {cycle} answered {answer}")
     return s
 
 
@@ -675,9 +688,9 @@
             if not after_reset:
                 base.setdefault(band, value - count)
                 count += base[band]
-            expect(value == count & 0xFFFF,
+            expect(value == min(count, 0xFFFF),
                    f"{s.name}: CLIP_COUNT[{band}] read in cycle {cycle} gave {value}, "
-                   f"planned {count & 0xFFFF}")
+                   f"planned {min(count, 0xFFFF)}")
         for cycle in self.writes:
             answer = answers.get(cycle + Timing.RESPONSE)
             expect(answer == READ_ONLY << 28, f"{s.name}: CLIP_COUNT write in cycle {cycle} "
@@ -692,8 +705,10 @@
                 expect(s.engine.in_use[band].at(first + Timing.MULTIPLY + 1) == expected,
                        f"{s.name}: the clip set is not in use for the pair in cycle {first}")
 
-        # Every band must see each edge of the saturation on valid pairs, and
-        # invalid pairs that would clamp at either rail.
+    def check_edges(self):
+        """Every band saw each edge of the saturation on valid pairs, and invalid pairs
+        that would clamp at either rail."""
+        s = self.s
         seen = s.engine.saturations
         valid_kinds = [("high", "inside"), ("inside", "low"), ("low", "inside"),
                        ("inside", "high"), ("high", "high"), ("low", "low"), ("high", "low"),
@@ -708,7 +723,7 @@
 
 def clip_counters(s, cycle):
     """Directed clamps on every band, the read cycle rule, CLIP_COUNT writes, invalid pairs
-    that would clamp, a reset in a stream of clamps and a wrap of every count."""
+    that would clamp, a reset in a stream of clamps and every count held at 0xFFFF."""
     low, high = -32768, 32767
     top, over, bottom, under = clip_samples(CLIP_OWN)
     plan = ClipPlan(s)
@@ -863,7 +878,7 @@
     # The set again after the initialization. Band b clamps in every cycle
     # from S + 8b, with reads as its count passes 0x7FFF. At 0xFFFF the band
     # pauses for a few pairs, so the count is read while it holds all ones,
-    # and then wraps.
+    # and then clamps again, which leaves it there.
     cycle = released + READY + 1
     for band in range(BANDS):
         cycle = s.coef(cycle, band, word_index(0, 1, 0), CLIP_OWN)
@@ -915,6 +930,100 @@
         cycle = plan.read(cycle, band, final[band])
     del s.cycles[cycle + 20:]
     return plan
+
+
+def clip_saturation(s, plan, begin):
+    """Band 2 clamped for more than 65,536 pairs from a reset at begin, its count held at
+    0xFFFF through more clamps, reads and a write while the other bands count, a reset that
+    clears it, and an ID read after each reset. Returns the cycles of the ID reads."""
+    low, high = -32768, 32767
+    saturating = 2
+    others = [band for band in range(BANDS) if band != saturating]
+    s.grow(begin + 200)
+    released = s.reset(begin, 6)
+    plan.reset()
+    id_reads = [released + Timing.RESET_DELAY]
+    s.read(id_reads[0], ADDR_ID)
+
+    # Clamped pairs as band_in spans, from which every planned count is taken
+    spans = {band: [] for band in range(BANDS)}
+
+    def clamp_pairs(band, start, stop):
+        s.band(band, start, stop, lambda _: (high, low))
+        spans[band].append((start, stop))
+
+    def count(band, read_cycle, since=0):
+        """Clamped pairs of the band in corr_out from cycle since up to p+1 for a read in p."""
+        total = 0
+        for start, stop in spans[band]:
+            first = max(start + CLIP_OUT, since)
+            last = min(stop - 1 + CLIP_OUT, read_cycle + 1)
+            total += max(0, last - first + 1)
+        return total
+
+    # Directed set on every band, valid zeros around the clamps
+    cycle = released + READY + 1
+    for band in range(BANDS):
+        cycle = s.coef(cycle, band, word_index(0, 1, 0), CLIP_OWN)
+    coefficients = [[0] * SET_WORDS for _ in range(BANDS)]
+    for band in range(BANDS):
+        coefficients[band][word_index(0, 1, 0)] = CLIP_OWN
+    start = cycle + 30
+    plan.sets.append((start, coefficients))
+    first_out = start + CLIP_OUT
+    full = first_out + 0xFFFE           # corr_out cycle of the pair that makes 0xFFFF
+    after = 300                         # clamped pairs beyond 0xFFFF before the pause
+    pause = 40
+    resume = full + after + pause + 1 - CLIP_OUT
+    resumed = 5
+    stop = resume + resumed + 80
+    s.grow(stop)
+    for band in range(BANDS):
+        s.band(band, released + 10, stop, lambda _: (0, 0))
+    clamp_pairs(saturating, start, full + after + 1 - CLIP_OUT)
+    clamp_pairs(saturating, resume, resume + resumed)
+    for index, band in enumerate(others):
+        clamp_pairs(band, start + 4 + 4 * index, start + 6 + 5 * index)
+        clamp_pairs(band, full + 1 - CLIP_OUT, full + 2 - CLIP_OUT)
+        clamp_pairs(band, resume + index, resume + index + 2)
+
+    # Early counts, then band 2 read as it reaches 0xFFFF, with a clamped
+    # pair on every other band in the cycle of its first pair beyond it
+    early = [(first_out + 20 + band, band) for band in range(BANDS)]
+    edge = [(full - 3 + step, saturating) for step in range(5)]
+    edge += [(full + 2 + index, band) for index, band in enumerate(others)]
+    s.repeat(early[-1][0] + Timing.RESPONSE + 2, full + 1 - CLIP_OUT)
+    s.repeat(edge[-1][0] + Timing.RESPONSE + 2, full + after + 1 - CLIP_OUT)
+
+    # Beyond 0xFFFF, in the pause, and after a write; the next clamped pairs
+    # arrive while the count holds all ones.
+    held = full + after + 10
+    late = [(held, saturating), (held + 1, saturating), (held + 3, saturating)]
+    plan.write(held + 2, saturating, 0x0000)
+    late += [(resume + CLIP_OUT - 1, saturating), (resume + CLIP_OUT + 2, saturating)]
+    late += [(resume + CLIP_OUT + 8 + band, band) for band in range(BANDS)]
+    for read_cycle, band in early + edge + late:
+        plan.read(read_cycle, band, count(band, read_cycle))
+    held_pairs = count(saturating, stop)
+    expect(held_pairs >= 0x10001, f"{s.name}: band {saturating} clamped {held_pairs} pairs")
+
+    # A reset clears the held count, and band 2 counts again from 0.
+    released = s.reset(stop - 40, 3)
+    plan.reset()
+    since = released + Timing.RESET_DELAY
+    id_reads.append(since)
+    s.read(since, ADDR_ID)
+    for band in range(BANDS):
+        plan.read(since + 1 + band, band, 0)
+    cycle = released + READY + 1
+    s.grow(cycle + 100)
+    s.band(saturating, stop, len(s), lambda _: (0, 0))
+    cycle = s.coef(cycle, saturating, word_index(0, 1, 0), CLIP_OWN)
+    clamp_pairs(saturating, cycle + 30, cycle + 33)
+    read_cycle = cycle + 30 + CLIP_OUT + 4
+    plan.read(read_cycle, saturating, count(saturating, read_cycle, since))
+    del s.cycles[read_cycle + Timing.RESPONSE + 4:]
+    return id_reads
 
 
 def capture_discard():
diff -u a/model/nlc_model.py b/model/nlc_model.py
--- a/model/nlc_model.py
+++ b/model/nlc_model.py
@@ -14,7 +14,9 @@
 COEF_MASK = (1 << COEF_BITS) - 1
 TERM_SHIFT = 15
 ROUND_SHIFT = 26
-ID_VALUE = 0x4C4E00 + TAPS
+METAL_REVISION = 1
+ID_VALUE = (METAL_REVISION << 24) + 0x4C4E00 + TAPS
+CLIP_COUNT_MAX = 0xFFFF
 
 # OPCODES, STATUS CODES AND STATES
 OP_WRITE = 1
@@ -796,7 +798,7 @@
             self.clip_counts = [0] * BANDS
         else:
             for band in clamped:
-                self.clip_counts[band] = (self.clip_counts[band] + 1) & 0xFFFF
+                self.clip_counts[band] = min(self.clip_counts[band] + 1, CLIP_COUNT_MAX)
         self.clip_after[cycle] = tuple(self.clip_counts)
         self.clip_after.pop(cycle - 2 * Timing.RESPONSE, None)
 
