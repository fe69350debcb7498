diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -27,7 +27,8 @@
 bits 63:32 the cycle of the event's trk_first word or all ones for an empty window, bits 31:0
 the cycle of its first jet word) and sixteen words: eight of kind 0x02 and eight alternatives of
 kind 0x03. The alternatives differ only for an event whose weight set the pins can't fix, and the
-bench accepts either list but not a mix. Kind 0xFF ends the file.
+bench accepts either list but not a mix. In a burst that a core reset cuts, the words from the
+first one that is not sent are of kind 0x04 in both lists. Kind 0xFF ends the file.
 
 Cycles are counted from the first rising edge of clk (cycle n starts at rising edge n). The bench
 drives every input at the falling edge, so a word driven in cycle n is sampled at edge n + 1.
@@ -77,7 +78,7 @@
 # REGISTERS
 ID_VALUE = 0x544A4201
 ID, CTRL, WADDR, WDATA_LO, WDATA_HI, STATUS, ERRORS0, ERRORS1 = range(8)
-COUNTERS = ("missing_first", "missing_last", "extra_word", "first_off_frame", "valid_outside")
+COUNTERS = model.COUNTERS
 
 # ring random kinds
 PASS, DONE, READS, WRITE_OTHER, WRITE_ADDR, WRITE_HI, WRITE_CTRL = (1 << k for k in range(7))
@@ -199,11 +200,7 @@
 
 
 @dataclass
-class Event:
-    index: int
-    source: object = None
-    tracks: list = field(default_factory=list)
-    open: bool = False
+class Event(model.WindowEvent):
     sets: frozenset = None
     weights: dict = None
     accepted: bool = False
@@ -261,7 +258,7 @@
         self.window = 0
         self.pulled = frozenset({(0, 1)})
         self.applied = frozenset({(0, 1)})
-        self.events = {}
+        self.frame = model.TrackFrame(Event)
         self.transfers = []
         self.last_request = -1e9
         self.cut_time = None
@@ -269,6 +266,10 @@
         self.edge_events = []
         self.bursts = []
 
+    @property
+    def events(self):
+        return self.frame.events
+
     @staticmethod
     def reset_status():
         status = {"in_use": frozenset({0xFF}), "done": frozenset({0}), "overflow": frozenset({0}),
@@ -326,10 +327,13 @@
         self.push(base + WINDOW + 0.8, "boundary", self.epoch, k + 1)
 
     def on_core_fall(self, time, cycle):
+        # The reset takes effect in the jet output registers RESET_SYNC cycles after the fall, so the
+        # words on the pins until then stay as sent and the rest of the burst is not sent.
+        cut = cycle + RESET_SYNC + 1
         for burst in self.bursts:
-            if cycle - 8 <= burst["cycle"] <= cycle + 8:
-                self.fail(f"jet burst at {burst['cycle']} meets the core reset", cycle)
-        self.bursts = [b for b in self.bursts if b["cycle"] < cycle]
+            if burst["cycle"] <= cut < burst["cycle"] + 8:
+                burst["sent"] = cut - burst["cycle"]
+        self.bursts = [b for b in self.bursts if b["cycle"] <= cut]
         for transfer in self.transfers:
             if transfer.time - 5 <= cycle <= transfer.time + self.SETTLE and not transfer.resolved:
                 transfer.cut = True
@@ -348,7 +352,7 @@
         self.in_reset = True
         self.core_random = False
         self.epoch += 1
-        self.events = {}
+        self.frame.reset()
         self.phased = False
         self.origin = None
         self.pulled = frozenset({(0, 1)})
@@ -388,43 +392,18 @@
         if not valid or not self.accepting(time):
             return
         cycle = time - 1
-        if not self.phased:
-            if first:
-                self.start_counter(cycle, True)
-                self.applied = ANY if self.applied is ANY or self.pulled is ANY else self.applied | self.pulled
-                self.open_event(0, cycle, data, last)
-            else:
-                self.count("valid_outside", time)
-            return
-        k, offset = divmod(cycle - self.origin, WINDOW)
-        event = self.events.get(k)
-        if first and offset != 0:
-            self.count("first_off_frame", time)
-        elif offset == 0 and not first:
-            self.count("missing_first", time)
-        elif offset == 0:
-            self.open_event(k, cycle, data, last)
-        elif event is not None and event.open:
-            if len(event.tracks) == model.MAX_TRACKS:
-                self.count("extra_word", time)
-            else:
-                event.tracks.append(model.decode_track(data))
-            if last:
-                event.open = False
-        else:
-            self.count("valid_outside", time)
-
-    def open_event(self, k, cycle, data, last):
-        event = self.events.setdefault(k, Event(k))
-        event.source = cycle
-        event.tracks = [model.decode_track(data)]
-        event.open = not last
+        phased = self.frame.phased
+        name = self.frame.word(cycle, first, last, data)
+        if not phased and self.frame.phased:
+            self.start_counter(cycle, True)
+            self.applied = ANY if self.applied is ANY or self.pulled is ANY else self.applied | self.pulled
+        if name:
+            self.count(name, time)
 
     def on_window_end(self, time, epoch, k):
-        event = self.events.get(k)
-        if epoch == self.epoch and self.phased and event is not None and event.open:
-            self.count("missing_last", time)
-            event.open = False
+        name = self.frame.close(k) if epoch == self.epoch else None
+        if name:
+            self.count(name, time)
 
     def on_boundary(self, time, epoch, k):
         if epoch != self.epoch:
@@ -434,7 +413,7 @@
         self.schedule_window(k)
         if not self.phased:
             return
-        self.events.setdefault(k, Event(k))
+        self.frame.window(k)
         if k - 1 in self.events:
             self.take_weights(self.events[k - 1], time)
         if k - 3 in self.events:
@@ -467,17 +446,19 @@
     def emit(self, event, time):
         if self.applied is ANY or len({e for _, e in self.applied}) != 1:
             self.fail(f"jet_enable of the event from {event.source} is not fixed", time)
-        if not next(iter(self.applied))[1]:
-            return
+        enable = next(iter(self.applied))[1]
         lists = []
         for number in sorted(event.sets):
-            words = self.jets(event, number)[0]
-            if words not in lists:
+            words = model.sent_words(self.jets(event, number)[0], event.damaged, enable)
+            if words and words not in lists:
                 lists.append(words)
+        if not lists:
+            return
         if len(lists) > 2:
             self.fail(f"event from {event.source} has {len(lists)} possible results", time)
         self.bursts.append({"cycle": self.origin + WINDOW * event.index + JET_LATENCY, "source": event.source,
-                            "words": lists, "sets": sorted(event.sets), "tracks": len(event.tracks)})
+                            "words": lists, "sets": sorted(event.sets), "tracks": len(event.tracks),
+                            "sent": model.JETS})
 
     # SETTINGS TRANSFER
 
@@ -1095,7 +1076,8 @@
 
 def run_protocol(cache):
     rng = random.Random(606)
-    run = Run("protocol", "every protocol error of the track stream, and windows with no trk_first")
+    run = Run("protocol", "every protocol error of the track stream, windows with no trk_first, and the "
+                          "damaged-event flag of every error, of jet_enable and of the core reset")
     ready = startup(run)
     weights = physics_weights(rng)
     run.load_set(1, weights, ready + 20)
@@ -1165,7 +1147,85 @@
     run.read(ERRORS1)
     run.event(at(13), physics_event(rng, 32))
     run.event(at(14), physics_event(rng, 32))
-    end_after(run, o, 14)
+
+    # counters of the first part, then a core reset after its last jets
+    run.read(STATUS, quiet(o, 17, 300))
+    run.read(ERRORS0)
+    run.read(ERRORS1)
+    restart = run.core_reset(at(18, 300))
+
+    # damaged-event flags
+    # The flag cases keep a seed and a weight set of their own, so their events and jets do not
+    # depend on the first part.
+    rng = random.Random(1010)
+    run.load_set(2, physics_weights(rng), restart + 20)
+    run.select(2)
+    base = run.ring_free_cycle() + 200
+
+    # words before phasing, around a window boundary of the free-running counter and just before trk_first
+    boundary = base + (restart - base) % WINDOW
+    for cycle in (boundary - 2, boundary - 1, boundary, boundary + 1, boundary + 40):
+        run.word(cycle, uniform_event(rng, 1)[0].word(), 1, 0, int(cycle == boundary + 1))
+    o = boundary + 200
+    run.word(o - 1, uniform_event(rng, 1)[0].word())
+
+    def clean(k, count=12):
+        return run.event(at(k), physics_event(rng, count))
+
+    # windows 0 to 12, flags 0 1 0 1 0 1 0 1 1 0 1 1 0
+    clean(0)
+    run.event(at(1), uniform_event(rng, 33))
+    clean(2)
+    clean(3, 10)
+    run.word(at(3, 250), uniform_event(rng, 1)[0].word())
+    run.word(at(3, 503), uniform_event(rng, 1)[0].word(), 1, 0, 1)
+    clean(4)
+    run.word(at(5), uniform_event(rng, 1)[0].word())
+    clean(6)
+    run.word(at(7, 100), uniform_event(rng, 1)[0].word(), 1, 1, 1)
+    run.event(at(8, 1), physics_event(rng, 8))
+    clean(9)
+    clean(10)
+    early = physics_event(rng, 9)
+    run.word(at(10, 503), early[0].word(), 1, 1, 0)
+    for j, track in enumerate(early[1:]):
+        run.word(at(11, j), track.word(), 1, 0, int(j == 7))
+    clean(12)
+    run.read(ERRORS0, quiet(o, 12))
+    run.read(ERRORS1)
+
+    # a damaged event with jet_enable 0, then a damaged event sent
+    clean(13, 6)
+    run.word(at(13, 40), uniform_event(rng, 1)[0].word())
+    run.write(CTRL, 0x2, quiet(o, 14))
+    run.write(CTRL, 0xA, quiet(o, 15))
+    tracks = physics_event(rng, 16)
+    for j, track in enumerate(tracks[:8]):
+        run.word(at(14, j), track.word(), 1, int(j == 0), 0)
+    run.word(at(14, 20), uniform_event(rng, 1)[0].word(), 1, 1, 1)
+    for j, track in enumerate(tracks[8:]):
+        run.word(at(14, 30 + j), track.word(), 1, 0, int(j == 7))
+
+    # damaged events in flight at the core reset, and an error in the cycle before it
+    tracks = physics_event(rng, 10)
+    for j, track in enumerate(tracks):
+        run.word(at(16, 20 * j), track.word(), 1, int(j == 0), 0)
+    clean(17, 10)
+    reset = at(17, 300)
+    run.word(reset - 1, uniform_event(rng, 1)[0].word())
+    ignored_words(run, rng, reset, reset + CORE_RESET_MIN + RESET_SYNC)
+    restart = run.core_reset(reset)
+
+    # words before phasing from the first accepted cycle, then events flagged 0 1 0
+    for cycle in range(restart, restart + 4):
+        run.word(cycle, uniform_event(rng, 1)[0].word(), 1, 0, int(cycle == restart + 3))
+    o = restart + 30
+    clean(0)
+    tracks = physics_event(rng, 10)
+    for j, track in enumerate(tracks):
+        run.word(at(1, 40 * j), track.word(), 1, int(j == 0), 0)
+    clean(2)
+    end_after(run, o, 2)
     return run
 
 
@@ -1399,9 +1459,25 @@
     return restart
 
 
+def burst_cell(run, rng, origin, sent, damaged):
+    """An event at once after the previous reset, damaged by a word after its trk_last or clean, and
+    full events behind it. The core reset then falls so that the first event's burst is cut after the
+    given number of words, and the events behind it are never sent."""
+    run.event(origin, physics_event(rng, 32))
+    if damaged:
+        run.word(origin + 120, uniform_event(rng, 1)[0].word())
+    for k in range(1, 4):
+        run.event(origin + WINDOW * k, physics_event(rng, 32))
+    reset = origin + JET_LATENCY + sent - RESET_SYNC - 1
+    restart = reset + CORE_RESET_MIN + RESET_SYNC
+    ignored_words(run, rng, reset + 1, restart)
+    run.core_reset(reset)
+    return restart
+
+
 def run_reset_core(cache):
     rng = random.Random(1001)
-    run = Run("reset_core", "rst_n alone, at its minimum length, across a settings transfer")
+    run = Run("reset_core", "rst_n alone, at its minimum length, across a settings transfer and inside jet bursts")
     run.exact = True
     ready = startup(run)
     run.track_random(ready, 900)
@@ -1424,6 +1500,10 @@
     # core reset in every cycle of a transfer, each followed at once by an event that must take set 3
     for offset in TRANSFER_SWEEP:
         origin = transfer_cell(run, rng, origin, offset, sets, 3)
+
+    # core reset inside a burst of a damaged event and of a clean one
+    origin = burst_cell(run, rng, origin, 5, True)
+    origin = burst_cell(run, rng, origin, 2, False)
     for k in range(2):
         run.event(origin + WINDOW * k, physics_event(rng, 32))
     end_after(run, origin, 1)
@@ -1524,10 +1604,9 @@
         source = 0xFFFFFFFF if burst["source"] is None else burst["source"]
         jets.append(f"01{source:08x}{burst['cycle']:08x}")
         words = burst["words"]
-        for word in words[0]:
-            jets.append(f"02{word:016x}")
-        for word in words[-1]:
-            jets.append(f"03{word:016x}")
+        for kind, choice in ((0x02, words[0]), (0x03, words[-1])):
+            for index, word in enumerate(choice):
+                jets.append(f"{kind:02x}{word:016x}" if index < burst["sent"] else f"04{0:016x}")
     jets.append(f"ff{0:016x}")
     return {f"{run.name}_track.hex": "\n".join(track) + "\n",
             f"{run.name}_ring.hex": "\n".join(ring) + "\n",
@@ -1559,8 +1638,10 @@
         files.update(render(run, bursts))
         real = sum(1 for b in bursts if b["source"] is not None)
         double = sum(1 for b in bursts if len(b["words"]) > 1)
+        cut = sum(1 for b in bursts if b["sent"] < model.JETS)
         summary.append(f"{run.name} ({run.note}): {run.end_cycle} cycles, {len(bursts)} bursts ({real} events, "
-                       f"{double} with two results), {len(run.ring)} ring commands")
+                       f"{double} with two results" + (f", {cut} cut by a core reset" if cut else "")
+                       + f"), {len(run.ring)} ring commands")
     return files, summary
 
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -4,8 +4,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
-from tjb_model import (Track, WeightSet, decode_jet, decode_track, distance, event_jets, features,
-                       jet_word, neighbour_lists, requantize, run_event)
+from tjb_model import (WINDOW, Track, TrackFrame, WeightSet, decode_jet, decode_track, distance, event_jets,
+                       features, jet_word, neighbour_lists, requantize, run_event, sent_words)
 
 
 def plain_weights(threshold):
@@ -158,7 +158,8 @@
 
     def test_jet_fields(self):
         fields = decode_jet(event_jets(self.tracks, plain_weights(33))[0])
-        self.assertEqual(fields, {"pt_sum": 1300, "eta": 80, "phi": -16, "tracks": 2, "label": 0, "upper": 0})
+        self.assertEqual(fields, {"pt_sum": 1300, "eta": 80, "phi": -16, "tracks": 2, "label": 0, "damaged": 0,
+                                  "upper": 0})
 
 
 class Thresholds(unittest.TestCase):
@@ -214,5 +215,176 @@
                          [jet_word(5, -1, -2, 1, 0)] + [0] * 7)
 
 
+# DAMAGED FLAG
+
+ORIGIN = 1000
+
+
+def at(k, offset=0):
+    return ORIGIN + WINDOW * k + offset
+
+
+def event(k, count, offset=0, last=True):
+    return [(at(k, offset + j), int(j == 0), int(last and j == count - 1)) for j in range(count)]
+
+
+def stream(words, windows):
+    """Feeds (cycle, first, last) words to a frame, closing each window once its cycle 503 has passed,
+    and returns the frame with windows 0 to windows - 1 closed."""
+    frame = TrackFrame()
+    closed = 0
+    for cycle, first, last in sorted(words):
+        while frame.phased and cycle >= frame.origin + WINDOW * (closed + 1):
+            frame.close(closed)
+            closed += 1
+        frame.word(cycle, first, last, Track(100 + cycle % 50, cycle % 300, 0).word())
+    while frame.phased and closed < windows:
+        frame.close(closed)
+        closed += 1
+    return frame
+
+
+def flags(frame, windows):
+    return [int(frame.window(k).damaged) for k in range(windows)]
+
+
+def counted(frame):
+    return {name: count for name, count in frame.counts.items() if count}
+
+
+class DamagedFlag(unittest.TestCase):
+    def test_clean_events(self):
+        frame = stream(event(0, 5) + event(1, 32) + event(3, 1), 4)
+        self.assertEqual(flags(frame, 4), [0, 0, 0, 0])
+        self.assertEqual(counted(frame), {})
+        self.assertEqual([len(frame.window(k).tracks) for k in range(4)], [5, 32, 0, 1])
+
+    def test_each_counter_alone(self):
+        cases = {
+            "first_off_frame": event(1, 6) + [(at(1, 3), 1, 1)],
+            "missing_first": [(at(1), 0, 0)],
+            "extra_word": event(1, 33),
+            "valid_outside": [(at(1, 250), 0, 0)],
+            "missing_last": event(1, 10, last=False),
+        }
+        for name, words in cases.items():
+            with self.subTest(name):
+                frame = stream(event(0, 4) + words + event(2, 4), 3)
+                self.assertEqual(counted(frame), {name: 1})
+                self.assertEqual(flags(frame, 3), [0, 1, 0])
+
+    def test_first_off_frame_without_an_open_event(self):
+        frame = stream(event(0, 4) + event(1, 3) + [(at(1, 100), 1, 0)] + event(2, 4), 3)
+        self.assertEqual(counted(frame), {"first_off_frame": 1})
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+        frame = stream(event(0, 4) + [(at(1, 100), 1, 1)], 3)
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+        self.assertEqual(frame.window(1).tracks, [])
+
+    def test_two_errors_set_one_flag(self):
+        frame = stream(event(0, 34) + [(at(0, 40), 1, 0), (at(0, 41), 0, 0)], 2)
+        self.assertEqual(counted(frame), {"extra_word": 2, "first_off_frame": 1, "valid_outside": 1})
+        self.assertEqual(flags(frame, 2), [1, 0])
+        self.assertEqual(len(frame.window(0).tracks), 32)
+
+    def test_missing_last_flags_the_event_it_closes(self):
+        words = event(0, 4) + [(at(1), 1, 0), (at(1, 503), 0, 0)] + event(2, 4)
+        frame = stream(words, 3)
+        self.assertEqual(counted(frame), {"missing_last": 1})
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+        self.assertEqual(len(frame.window(1).tracks), 2)
+
+    def test_missing_last_then_an_error_in_cycle_0(self):
+        frame = stream(event(0, 6, last=False) + [(at(1), 0, 0)] + event(2, 3), 3)
+        self.assertEqual(counted(frame), {"missing_last": 1, "missing_first": 1})
+        self.assertEqual(flags(frame, 3), [1, 1, 0])
+
+    def test_error_in_cycle_503_stays_in_its_window(self):
+        frame = stream(event(0, 4) + [(at(0, 503), 0, 1)] + event(1, 4), 2)
+        self.assertEqual(counted(frame), {"valid_outside": 1})
+        self.assertEqual(flags(frame, 2), [1, 0])
+
+    def test_missing_first_flags_only_the_new_window(self):
+        frame = stream(event(0, 4) + [(at(1), 0, 1)] + event(2, 4), 3)
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+        self.assertEqual(frame.window(1).tracks, [])
+
+    def test_first_word_a_cycle_late(self):
+        frame = stream(event(0, 4) + event(1, 8, offset=1) + event(2, 4), 3)
+        self.assertEqual(counted(frame), {"first_off_frame": 1, "valid_outside": 7})
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+
+    def test_first_word_a_cycle_early(self):
+        words = event(0, 4) + event(1, 8, offset=-1) + event(2, 4)
+        frame = stream(words, 3)
+        self.assertEqual(counted(frame), {"first_off_frame": 1, "missing_first": 1, "valid_outside": 6})
+        self.assertEqual(flags(frame, 3), [1, 1, 0])
+        self.assertEqual(len(frame.window(0).tracks), 4)
+
+    def test_words_after_last(self):
+        frame = stream(event(0, 4) + event(1, 5) + [(at(1, 10), 0, 0), (at(1, 11), 0, 1)] + event(2, 4), 3)
+        self.assertEqual(counted(frame), {"valid_outside": 2})
+        self.assertEqual(flags(frame, 3), [0, 1, 0])
+        self.assertEqual(len(frame.window(1).tracks), 5)
+
+    def test_valid_outside_before_phasing(self):
+        words = [(ORIGIN - 300, 0, 0), (ORIGIN - 2, 0, 1), (ORIGIN - 1, 0, 0)] + event(0, 4) + event(1, 4)
+        frame = stream(words, 2)
+        self.assertEqual(frame.origin, ORIGIN)
+        self.assertEqual(counted(frame), {"valid_outside": 3})
+        self.assertEqual(flags(frame, 2), [0, 0])
+        self.assertEqual(sorted(frame.events), [0, 1])
+
+    def test_core_reset_drops_flags(self):
+        frame = stream(event(0, 4, last=False) + [(at(1), 0, 0)] + event(2, 33), 3)
+        self.assertEqual(flags(frame, 3), [1, 1, 1])
+        frame.reset()
+        self.assertFalse(frame.phased)
+        self.assertEqual(frame.events, {})
+        self.assertEqual(counted(frame), {})
+        restart = at(3, 11)
+        frame.word(restart, 0, 0, 0)
+        for k in range(3):
+            frame.word(restart + 20 + WINDOW * k, 1, 1, Track(50, 0, 0).word())
+            frame.close(k)
+        self.assertEqual(frame.counts["valid_outside"], 1)
+        self.assertEqual(flags(frame, 3), [0, 0, 0])
+
+    def test_counters_wrap(self):
+        frame = stream(event(0, 4) + [(at(0, 10 + j), 0, 0) for j in range(257)], 1)
+        self.assertEqual(counted(frame), {"valid_outside": 1})
+        self.assertEqual(flags(frame, 1), [1])
+
+
+class SentWords(unittest.TestCase):
+    jets = [jet_word(1300, 80, -16, 2, 0), jet_word(300, 88, 8, 1, 1)] + [0] * 6
+
+    def test_flag_in_every_word(self):
+        words = sent_words(self.jets, True)
+        self.assertEqual(len(words), 8)
+        self.assertEqual([w >> 52 for w in words], [1] * 8)
+        self.assertEqual([w & (1 << 52) - 1 for w in words], self.jets)
+        self.assertEqual(words[2:], [1 << 52] * 6)
+        self.assertEqual(decode_jet(words[0])["damaged"], 1)
+        self.assertEqual(decode_jet(words[7]), {"pt_sum": 0, "eta": 0, "phi": 0, "tracks": 0, "label": 0,
+                                                "damaged": 1, "upper": 0})
+
+    def test_clean_event(self):
+        self.assertEqual(sent_words(self.jets, False), self.jets)
+        self.assertEqual(sent_words([0] * 8, False), [0] * 8)
+
+    def test_empty_damaged_event(self):
+        self.assertEqual(sent_words([0] * 8, True), [1 << 52] * 8)
+
+    def test_jet_output_disabled(self):
+        self.assertEqual(sent_words(self.jets, True, enable=False), [])
+        self.assertEqual(sent_words(self.jets, False, enable=False), [])
+
+    def test_upper_bits_stay_zero(self):
+        tracks = [Track(16383, 1023, 1023, 511, 15)] * 32
+        for word in sent_words(event_jets(tracks, all_edges_weights()), True):
+            self.assertEqual(word >> 53, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
