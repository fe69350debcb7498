diff -ruN a/model/tjb_model.py b/model/tjb_model.py
--- a/model/tjb_model.py
+++ b/model/tjb_model.py
@@ -1,10 +1,12 @@
 """Bit-exact reference model of the track-jet builder, from the interface note."""
 
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 
 MAX_TRACKS = 32
 NEIGHBOURS = 6
 JETS = 8
+WINDOW = 504
+DAMAGED_BIT = 52
 SET_WORDS = 16
 SET_BYTES = 128
 SETS = 8
@@ -202,7 +204,16 @@
             "phi": signed(word >> 30, 11),
             "tracks": (word >> 41) & 0x3F,
             "label": (word >> 47) & 0x1F,
-            "upper": word >> 52}
+            "damaged": (word >> DAMAGED_BIT) & 1,
+            "upper": word >> 53}
+
+
+def sent_words(jets, damaged, enable=True):
+    """The words that an event sends: its eight jet words with bit 52 set in each when it is damaged,
+    empty-jet words included, or none when jet_enable is 0."""
+    if not enable:
+        return []
+    return [word | int(damaged) << DAMAGED_BIT for word in jets]
 
 
 @dataclass
@@ -249,6 +260,96 @@
     return run_event(tracks, weights).jets
 
 
+# TRACK STREAM
+
+COUNTERS = ("missing_first", "missing_last", "extra_word", "first_off_frame", "valid_outside")
+
+
+@dataclass
+class WindowEvent:
+    index: int
+    source: int = None     # cycle of the trk_first word
+    tracks: list = field(default_factory=list)
+    open: bool = False
+    damaged: bool = False
+
+
+class TrackFrame:
+    """Window counter, protocol rules and damaged flags of the track stream. Cycles are those in which
+    a word is on the pins. The caller passes only words with trk_valid that the core accepts, so words
+    sampled in the core reset or in the three cycles after it never reach the frame, and calls reset()
+    when the core reset takes effect."""
+
+    def __init__(self, event=WindowEvent):
+        self.make_event = event
+        self.reset()
+
+    def reset(self):
+        """The counter becomes unphased, and the events in flight are dropped with their flags."""
+        self.origin = None
+        self.events = {}
+        self.counts = dict.fromkeys(COUNTERS, 0)
+
+    @property
+    def phased(self):
+        return self.origin is not None
+
+    def window(self, k):
+        if k not in self.events:
+            self.events[k] = self.make_event(k)
+        return self.events[k]
+
+    def count(self, name, k=None):
+        """Counts one error. Once the counter is phased it also flags the event of the window in which
+        the error is counted."""
+        self.counts[name] = (self.counts[name] + 1) % 256
+        if k is not None:
+            self.window(k).damaged = True
+        return name
+
+    def open(self, k, cycle, data, last):
+        event = self.window(k)
+        event.source = cycle
+        event.tracks = [decode_track(data)]
+        event.open = not last
+
+    def word(self, cycle, first, last, data):
+        """Applies the protocol rules in their order to one word. Returns the counter that the word
+        adds to, or None."""
+        if not self.phased:
+            if not first:
+                return self.count("valid_outside")
+            self.origin = cycle
+            self.open(0, cycle, data, last)
+            return None
+
+        k, offset = divmod(cycle - self.origin, WINDOW)
+        event = self.window(k)
+        if first and offset != 0:
+            return self.count("first_off_frame", k)
+        if offset == 0 and not first:
+            return self.count("missing_first", k)
+        if offset == 0:
+            self.open(k, cycle, data, last)
+            return None
+        if not event.open:
+            return self.count("valid_outside", k)
+        if last:
+            event.open = False
+        if len(event.tracks) == MAX_TRACKS:
+            return self.count("extra_word", k)
+        event.tracks.append(decode_track(data))
+        return None
+
+    def close(self, k):
+        """End of window cycle 503 of window k."""
+        event = self.events.get(k)
+        if not self.phased or event is None or not event.open:
+            return None
+        event.open = False
+        return self.count("missing_last", k)
+
+
 # SETTINGS TRANSFER
 
 PULL_HOLDOFF = 40   # cycles after the core reset ends before the first request
