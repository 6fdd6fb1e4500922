--- a/model/bzura_model.py
+++ b/model/bzura_model.py
@@ -17,10 +17,15 @@
 
 # READINGS OF THE SPECIFICATION
 
-# Expectations never rest on the exact edge at which a reset or a re-lock
-# meets a score word, so the generator keeps this many cycles clear.
+# Most runs keep this many cycles between a reset or a re-lock and any score
+# word, so that no expectation rests on the exact edge.
 EDGE_MARGIN = 6
 
+# The directed edge runs rest on the exact edge. A score word due at edge x
+# is dropped by a re-lock word or a first low reset sample at x - 3 or
+# earlier, and sent when that comes at x - 2 or later.
+STOP_DELAY = 3
+
 EVENT_CLOSE = 768
 
 # Frames taken within this many ring cycles after a ring reset ends, or after
@@ -51,7 +56,8 @@
     return 2 * APPLY_RING_CYCLES * ring_period_ps + 2 * CNN_CYCLES * CORE_PERIOD_PS
 
 # An event opened by a new crossing on a slot boundary of the held frame
-# re-locks nothing, so it abandons no jet of the earlier event.
+# re-locks nothing, so it abandons no jet of the earlier event. That slot and
+# the later ones belong to the new event.
 
 
 def atan_table(units):
@@ -493,22 +499,35 @@
     pass
 
 
-def core_framing(reset_n, valid, data):
+def core_framing(reset_n, valid, data, exact_edges=False):
     jets = []
     notes = []
     locked = False
     base = 0
     event = None
+    events = 0
     reset_start = None
 
     def cancel(edge, reason):
         for jet in jets:
-            if jet["status"] != "live" or jet["score_edge"] < edge - EDGE_MARGIN:
+            if jet["status"] != "live":
+                continue
+            if exact_edges:
+                if jet["score_edge"] >= edge + STOP_DELAY:
+                    jet["status"] = reason
+                continue
+            if jet["score_edge"] < edge - EDGE_MARGIN:
                 continue
             if abs(jet["score_edge"] - edge) <= EDGE_MARGIN:
                 raise Ambiguous(f"{reason} at {edge} meets the score word of the jet at {jet['slot']}")
             jet["status"] = reason
 
+    def add_jet(slot, index):
+        jet = new_jet(slot, index, event["crossing"], event["number"])
+        jets.append(jet)
+        event["jets"][index] = jet
+        return jet
+
     for e in range(len(valid)):
         if e == 0 or not reset_n[e - 1]:
             if reset_start is None:
@@ -518,44 +537,47 @@
             event = None
             continue
         reset_start = None
-        if not valid[e]:
-            continue
-        word = int(data[e])
-        fields = decode_word(word)
-        index = fields["jet"]
-
         if event is not None and event_closed(event, e):
             event = None
 
-        # EVENT OPENING
-        if event is None or fields["crossing"] != event["crossing"]:
-            relock = not locked or (e - base) % EVENT_CYCLES != SLOT_CYCLES * index
-            if relock:
-                cancel(e, "abandoned")
-                locked = True
-                base = e - SLOT_CYCLES * index
-                notes.append((e, f"re-lock by jet {index} word, crossing {fields['crossing']}"))
-            frame_start = e - SLOT_CYCLES * index
-            event = {"crossing": fields["crossing"], "start": frame_start,
-                     "close": frame_start + EVENT_CLOSE, "jets": {}}
-            jet = new_jet(e, index, fields["crossing"])
-            jet["words"].append(word)
-            jets.append(jet)
-            event["jets"][index] = jet
-            continue
-
-        # WINDOW AND WORD COUNT
-        slot = event["start"] + SLOT_CYCLES * index
-        jet = event["jets"].get(index)
-        inside = slot <= e < slot + WINDOW_CYCLES
-        if not inside or (jet is not None and len(jet["words"]) >= MAX_WORDS):
-            notes.append((e, f"word of jet {index} dropped"))
-            continue
-        if jet is None:
-            jet = new_jet(slot, index, fields["crossing"])
-            jets.append(jet)
-            event["jets"][index] = jet
-        jet["words"].append(word)
+        if valid[e]:
+            word = int(data[e])
+            fields = decode_word(word)
+            index = fields["jet"]
+
+            # EVENT OPENING
+            if event is None or fields["crossing"] != event["crossing"]:
+                relock = not locked or (e - base) % EVENT_CYCLES != SLOT_CYCLES * index
+                if relock:
+                    cancel(e, "abandoned")
+                    locked = True
+                    base = e - SLOT_CYCLES * index
+                    notes.append((e, f"re-lock by jet {index} word, crossing {fields['crossing']}"))
+                frame_start = e - SLOT_CYCLES * index
+                event = {"crossing": fields["crossing"], "start": frame_start, "number": events,
+                         "close": frame_start + EVENT_CLOSE, "jets": {}}
+                events += 1
+                add_jet(e, index)["words"].append(word)
+
+            # WINDOW AND WORD COUNT
+            else:
+                slot = event["start"] + SLOT_CYCLES * index
+                jet = event["jets"].get(index)
+                inside = slot <= e < slot + WINDOW_CYCLES
+                if not inside or (jet is not None and len(jet["words"]) >= MAX_WORDS):
+                    notes.append((e, f"word of jet {index} dropped"))
+                else:
+                    if jet is None:
+                        jet = add_jet(slot, index)
+                    jet["words"].append(word)
+
+        # SLOT MEMBERSHIP
+        # A slot whose first cycle finds an event open belongs to that event
+        # and sends a word even when it takes no constituent.
+        if locked and event is not None and (e - base) % SLOT_CYCLES == 0:
+            index = (e - base) % EVENT_CYCLES // SLOT_CYCLES
+            if index not in event["jets"]:
+                add_jet(e, index)
 
     for jet in jets:
         if jet["status"] == "live":
@@ -563,9 +585,9 @@
     return jets, notes
 
 
-def new_jet(slot, index, crossing):
+def new_jet(slot, index, crossing, event):
     return {"slot": slot, "index": index, "crossing": crossing, "words": [], "status": "live",
-            "cnn_start": slot + CNN_OFFSET, "score_edge": slot + SCORE_OFFSET}
+            "event": event, "cnn_start": slot + CNN_OFFSET, "score_edge": slot + SCORE_OFFSET}
 
 
 # WEIGHT STORE AND ACTIVE SET
@@ -600,7 +622,8 @@
     # and at the slipped core period, and the later time is kept.
     busy = np.zeros(core_cycles + 2 * CNN_CYCLES + 2 * SLOT_CYCLES, dtype=bool)
     for jet in jets:
-        busy[jet["cnn_start"] + 2:jet["cnn_start"] + CNN_CYCLES] = True
+        if jet["words"]:
+            busy[jet["cnn_start"] + 2:jet["cnn_start"] + CNN_CYCLES] = True
     for period in (CORE_PERIOD_PS, CORE_PERIOD_PS + CLOCK_SLIP_PS):
         previous = -1
         for entry in entries:
@@ -719,9 +742,9 @@
 # WHOLE BLOCK
 
 def simulate(core_reset_n, core_valid, core_data, ring_reset_n, ring_valid, ring_data, ring_period_ps,
-             core_start_ps=0):
+             core_start_ps=0, exact_edges=False):
     core_cycles = len(core_valid)
-    jets, notes = core_framing(core_reset_n, core_valid, core_data)
+    jets, notes = core_framing(core_reset_n, core_valid, core_data, exact_edges)
     core_resets = reset_intervals(core_reset_n)
     ring_resets = reset_intervals(ring_reset_n)
     entries = ring_frames(ring_reset_n, ring_valid, ring_data)
@@ -733,6 +756,14 @@
     for jet in jets:
         if jet["status"] != "sent":
             continue
+
+        # An empty slot reads no weights and sends five zero scores.
+        if not jet["words"]:
+            word = score_word([0] * 5, jet["index"], jet["crossing"])
+            jet["output"] = (word, word)
+            outputs.append((jet["score_edge"], word, word))
+            continue
+
         constituents = [decode_word(word) for word in jet["words"]]
         image = jet_image(constituents)
         new_store, old_store, new_set, old_set = weight_choices(jet, entries, ring_resets, ring_period_ps,
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import functools
 import os
 import sys
 import zlib
@@ -9,7 +10,7 @@
 import bzura_data as data  # noqa: E402
 import bzura_model as model  # noqa: E402
 
-CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
+CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "eco1")
 CAPACITY = 150000
 TRAILER = 64
 BANNER = "// generated by model/gen_cases.py, do not edit"
@@ -43,6 +44,7 @@
         self.ring_data = [0] * ring_cycles
         self.notes = []
         self.min_end = 0
+        self.exact_edges = False
 
     def note(self, cycle, text):
         self.notes.append((cycle, text))
@@ -93,14 +95,14 @@
         return cycle
 
 
-def begin(name, ring_period_ps):
+def begin(name, ring_period_ps, weights=None):
     # Both resets for five ring cycles, then set 0 over the ring while the
     # datapath is idle, so that every entry applies at once.
     run = Run(name, ring_period_ps)
     run.ring_reset(0, 4)
     run.core_reset(0, run.core_at_ring(5))
     start = 5 + model.HANDSHAKE_RING_CYCLES + 4
-    end = run.frames(start, model.set_frames(WEIGHTS[0], 0))
+    end = run.frames(start, model.set_frames(WEIGHTS[0] if weights is None else weights, 0))
     run.load_end = end
     run.traffic = run.core_at_ring(end + 12) + 40
     run.note(0, f"set 0 loaded over ring cycles {start} to {end - 2}")
@@ -122,6 +124,25 @@
 
 # OUTPUT FILES
 
+def event_lines(jets):
+    # first and last score edge, crossing, and the masks of sent and of empty
+    # slots of every event that sends a word
+    events = {}
+    for jet in jets:
+        if jet["status"] != "sent":
+            continue
+        first, last, crossing, sent, empty = events.get(jet["event"], (jet["score_edge"], 0, jet["crossing"], 0, 0))
+        assert crossing == jet["crossing"]
+        sent |= 1 << jet["index"]
+        if not jet["words"]:
+            empty |= 1 << jet["index"]
+        events[jet["event"]] = (min(first, jet["score_edge"]), max(last, jet["score_edge"]), crossing, sent, empty)
+    lines = sorted(events.values())
+    for earlier, later in zip(lines, lines[1:]):
+        assert earlier[1] < later[0], "events overlap on the score stream"
+    return lines
+
+
 def changes(values):
     lines = []
     previous = None
@@ -150,13 +171,13 @@
     ring_end = (core_start_ps + end * P) // run.period + 3
     return model.simulate(run.core_reset_n[:end], run.core_valid[:end], run.core_data[:end],
                           run.ring_reset_n[:ring_end], run.ring_valid[:ring_end], run.ring_data[:ring_end],
-                          run.period, core_start_ps), ring_end
+                          run.period, core_start_ps, run.exact_edges), ring_end
 
 
 def finish(run):
     arrays = (run.core_reset_n, run.core_valid, run.core_data,
               run.ring_reset_n, run.ring_valid, run.ring_data)
-    result = model.simulate(*arrays, run.period, run.core_start)
+    result = model.simulate(*arrays, run.period, run.core_start, run.exact_edges)
     sent = [jet["score_edge"] for jet in result["jets"] if jet["status"] == "sent"]
     last_word = max([c for c in range(CAPACITY) if run.core_valid[c]] + [0])
     last_ring = max([r for r in range(len(run.ring_valid)) if run.ring_valid[r] or not run.ring_reset_n[r]] + [0])
@@ -181,6 +202,10 @@
               [f"{c:08X}{(r << 1 | v):02X}{d:08X}" for c, (r, v, d) in ring], 18)
     write_hex(os.path.join(folder, "out.hex"),
               [f"{c:08X}{new:016X}{old:016X}" for c, new, old in result["outputs"]], 40)
+    events = event_lines(result["jets"])
+    write_hex(os.path.join(folder, "events.hex"),
+              [f"{first:08X}{last:08X}{crossing:03X}{sent:X}{empty:X}" for first, last, crossing, sent, empty in events],
+              21)
     ring_out = ring_out_lines(result, ring_end)
     write_hex(os.path.join(folder, "ringout.hex"), [f"{c:08X}{v:02X}{d:08X}" for c, (v, d) in ring_out], 18)
 
@@ -198,8 +223,10 @@
     for jet in result["jets"]:
         statuses[jet["status"]] = statuses.get(jet["status"], 0) + 1
     both = sum(1 for _, new, old in result["outputs"] if new != old)
+    empty = sum(1 for jet in result["jets"] if jet["status"] == "sent" and not jet["words"])
     summary = {"name": run.name, "cycles": end, "ring_period": run.period, "ring_cycles": ring_end,
-               "jets": statuses, "either": both, "entries": len(result["entries"]),
+               "jets": statuses, "empty": empty, "events": len(events), "either": both,
+               "entries": len(result["entries"]),
                "lines": (len(core), len(ring), len(result["outputs"]), len(ring_out))}
     return summary, result
 
@@ -620,8 +647,208 @@
     return run
 
 
+# DIRECTED CASES
+# Each case places its words from a given core cycle on, so that it can run
+# alone or after other cases in one run.
+
+def relock2(run, first):
+    start = [first + EVENT * k for k in range(5)]
+
+    # after its window, slot 3 empty
+    run.event(start[0], 0x310, count=(12, 32), indices=(0, 1))
+    relock = start[0] + 2 * SLOT + 78
+    run.jet(relock, 2, 0x311, data.realistic_jet(run.rng, 20))
+    run.note(relock, "jet 2 word of crossing 0x311 at slot 2 offset 78 re-locks, slot 3 empty")
+
+    # inside its window, slot 3 with words
+    run.event(start[2], 0x312, count=(12, 32), indices=(0, 1))
+    relock = start[2] + 2 * SLOT + 5
+    run.jet(relock, 2, 0x313, data.realistic_jet(run.rng, 12))
+    run.jet(relock + SLOT, 3, 0x313, data.realistic_jet(run.rng, 16))
+    run.note(relock, "jet 2 word of crossing 0x313 at slot 2 offset 5 re-locks, slot 3 with words")
+
+    run.event(start[4], 0x314, count=(12, 32), indices=(0, 2))
+    run.note(start[4], "back on the grid, re-lock")
+
+
+def relockempty(run, first):
+    start = [first + EVENT * k for k in range(3)]
+    run.jet(start[0], 0, 0x320, data.realistic_jet(run.rng, 24))
+    stray = start[0] + SLOT + 4
+    run.jet(stray, 1, 0x555, data.realistic_jet(run.rng, 1))
+    run.note(stray, "stray jet 1 word of crossing 0x555 in slot 1's window re-locks")
+    run.event(start[1], 0x321, count=(12, 32), indices=(0, 1))
+    run.note(start[1], "next event on the old grid re-locks again")
+
+
+def resetevent(run, first):
+    start = [first + EVENT * k for k in range(5)]
+
+    # reset ahead of jet 2, whose words open the event again
+    run.event(start[0], 0x330, count=(12, 32), indices=(0, 2))
+    run.core_reset(start[0] + 300, start[0] + 301)
+    run.note(start[0] + 300, "core reset at frame cycle 300, jet 2 words reopen the event")
+
+    # reset after the first score word
+    run.event(start[1], 0x331, count=(12, 32), indices=(0,))
+    run.core_reset(start[1] + 500, start[1] + 501)
+    run.note(start[1] + 500, "core reset at frame cycle 500, after the jet 0 score word")
+
+    run.event(start[2], 0x332, count=(12, 32), indices=(0, 1))
+
+    # word in the first cycle after a reset
+    run.core_reset(start[3] - 3, start[3] - 2)
+    run.jet(start[3] - 1, 0, 0x333, data.realistic_jet(run.rng, 20))
+    run.event(start[3], 0x333, count=(12, 32), indices=(2,))
+    run.note(start[3] - 3, "core reset, jet 0 word at the first edge after it not taken, the next one opens")
+
+
+def samecrossing(run, first):
+    start = [first + EVENT * k for k in range(4)]
+    crossing = 0x340
+    run.event(start[0], crossing, count=(12, 32), indices=(0, 2))
+    run.jet(start[0] + 2 * SLOT + 40, 1, crossing, data.realistic_jet(run.rng, 1))
+    run.note(start[0] + 2 * SLOT + 40, "jet 1 word of the open crossing outside its window, dropped")
+    run.event(start[1], crossing, count=(12, 32), indices=(0,))
+    run.event(start[2], crossing, count=(12, 32), indices=(1,))
+    run.event(start[3], crossing, count=(12, 32), indices=(3,))
+    run.note(start[1], "crossing 0x340 again in three frames, opening at slots 0, 1 and 3")
+
+
+def afterclose(run, first):
+    start = [first + EVENT * k for k in range(7)]
+    run.event(start[0], 0x350, count=(12, 32), indices=(0,))
+    run.event(start[1], 0x351, count=(12, 32), indices=(1,))
+    run.note(start[1] + SLOT, "no word at slot 0, event opens at slot 1 on the held frame")
+
+    late = start[2] + 2 * SLOT + 3
+    run.jet(late, 2, 0x352, data.realistic_jet(run.rng, 20))
+    run.note(late, "event opens 3 cycles into slot 2 and re-locks")
+    run.event(start[3] + 3, 0x353, count=(12, 32), indices=(0, 1))
+
+    gap = start[3] + 3 + 800
+    run.jet(gap, 0, 0x354, data.realistic_jet(run.rng, 8))
+    run.note(gap, "jet 0 word at frame cycle 800 opens an event and re-locks")
+    run.event(start[6], 0x355, count=(12, 32), indices=(0, 1, 2, 3))
+
+
+def supersede(run, first):
+    start = [first + EVENT * k for k in range(5)]
+    run.event(start[0], 0x360, count=(12, 32), indices=(0, 1))
+    run.jet(start[0] + 2 * SLOT, 2, 0x361, data.realistic_jet(run.rng, 16))
+    run.note(start[0] + 2 * SLOT, "jet 2 word of crossing 0x361 at the first cycle of slot 2 opens an event")
+
+    run.event(start[1], 0x362, count=(12, 32), indices=(0,))
+    run.jet(start[1] + SLOT, 1, 0x363, data.realistic_jet(run.rng, 10))
+    run.note(start[1] + SLOT, "crossing 0x363 at slot 1")
+
+    run.event(start[2], 0x364, count=(12, 32), indices=(0, 1, 2))
+    run.jet(start[2] + 3 * SLOT, 3, 0x365, data.realistic_jet(run.rng, 10))
+    run.note(start[2] + 3 * SLOT, "crossing 0x365 at slot 3")
+
+    run.event(start[3], 0x366, count=(12, 32), indices=(0,))
+    run.jet(start[3] + 2 * SLOT, 2, 0x367, data.realistic_jet(run.rng, 1))
+    run.note(start[3] + 2 * SLOT, "crossing 0x367 at slot 2 after an empty slot 1")
+
+    run.event(start[4], 0x368, count=(12, 32), indices=(0, 1))
+    run.jet(start[4] + 2 * SLOT, 1, 0x368, data.realistic_jet(run.rng, 1))
+    run.note(start[4] + 2 * SLOT, "jet 1 word of the open crossing at the first cycle of slot 2, dropped")
+
+
+def edge_events(run, first, disturb, label):
+    # A word due at x, from an empty slot 1 and then from a jet 1 with
+    # words, against a disturbance at each edge from x - 7 to x + 1.
+    start = first
+    crossing = 0x390
+    for kind, indices in (("empty", (0,)), ("non-empty", (0, 1))):
+        for offset in range(-7, 2):
+            run.event(start, crossing, count=(12, 32), indices=indices)
+            due = start + SLOT + model.SCORE_OFFSET
+            disturb(due + offset)
+            run.note(due + offset, f"{label} at x {offset:+d}, x = {due}, {kind} jet 1")
+            start += 2 * EVENT
+            crossing += 1
+    run.exact_edges = True
+
+
+def relockedge(run, first):
+    edge_events(run, first, lambda cycle: run.jet(cycle, 3, 900, data.realistic_jet(run.rng, 1)), "re-lock word")
+
+
+def resetedge(run, first):
+    edge_events(run, first, lambda cycle: run.core_reset(cycle, cycle + 1), "core reset")
+
+
+def zeroscore(run, first):
+    start = [first + EVENT * k for k in range(2)]
+    run.jet(start[0], 0, 0x370, [(20, 0, 0, 0)])
+    run.jet(start[0] + 2 * SLOT, 2, 0x370, data.realistic_jet(run.rng, 20))
+    run.jet(start[0] + 3 * SLOT, 3, 0x370, [(12, 3, 40, -40), (8, 9, -40, 40)])
+    run.note(start[0], "jets 0 and 3 with a zero image, slot 1 empty")
+    run.event(start[1], 0x371, count=(12, 32), indices=(1, 2))
+
+
+def zero_biases():
+    # Zero biases give zero scores for a jet whose image is zero, so its word
+    # equals that of an empty slot but for the jet index.
+    weights = dict(WEIGHTS[0])
+    for key in ("b1", "b2", "b3", "b4"):
+        weights[key] = np.zeros_like(weights[key])
+    return weights
+
+
+CASE_WEIGHTS = {zeroscore: zero_biases()}
+
+
+def single(case):
+    run = begin(case.__name__, 5000, CASE_WEIGHTS.get(case))
+    case(run, run.traffic)
+    return run
+
+
+def restart(run, weights):
+    # Core reset once every score word of the cases before is out, then set 0
+    # written again while the datapath is idle if the next case needs other
+    # weights.
+    jets, _ = model.core_framing(run.core_reset_n, run.core_valid, run.core_data, run.exact_edges)
+    used = np.flatnonzero(run.core_valid | (run.core_reset_n == 0))
+    reset = max([jet["score_edge"] for jet in jets] + [int(used[-1])]) + TRAILER
+    run.core_reset(reset, reset + 7)
+    run.note(reset, "core reset between cases")
+    first = reset + 8 + SLOT
+    if weights is not None:
+        start = run.ring_at_core(reset + 8) + model.HANDSHAKE_RING_CYCLES + 4
+        end = run.frames(start, model.set_frames(weights, 0))
+        run.note(run.core_at_ring(start), f"set 0 loaded again over ring cycles {start} to {end - 2}")
+        first = run.core_at_ring(end + 12) + 40
+    return first
+
+
+def gathered(name, cases):
+    # Each case draws from the random stream of its own run, so that it sends
+    # the same words as there, only later.
+    loaded = CASE_WEIGHTS.get(cases[0], WEIGHTS[0])
+    run = begin(name, 5000, loaded)
+    first = run.traffic
+    for case in cases:
+        weights = CASE_WEIGHTS.get(case, WEIGHTS[0])
+        if case is not cases[0]:
+            first = restart(run, None if weights is loaded else weights)
+            loaded = weights
+        run.rng = np.random.default_rng(zlib.crc32(case.__name__.encode()))
+        run.note(first, f"case {case.__name__}")
+        case(run, first)
+    return run
+
+
+DIRECTED = [relock2, relockempty, resetevent, samecrossing, afterclose, supersede, relockedge, resetedge, zeroscore]
+FRAMING = [relock2, relockempty, resetevent, samecrossing, afterclose, supersede, zeroscore]
+EDGES = [relockedge, resetedge]
+
 RUNS = [workload, empty, onejet, collide, protocol, reload, ringreset, corereset, fiforeset, random_run, powerup,
         lateclock]
+RUNS += [functools.partial(single, case) for case in DIRECTED]
+RUNS += [functools.partial(gathered, "framing", FRAMING), functools.partial(gathered, "edges", EDGES)]
 
 
 def main():
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -215,8 +215,8 @@
     words = full_jets(10, 0, count=33, indices=(1,)) + [(10 + 216 + 40, model.encode_word(1, 1, 0, 0, 2, 0))]
     words += full_jets(874, 0, indices=(0,))
     jets, _ = model.core_framing(*stream(2000, words))
-    expect([len(j["words"]) for j in jets] == [32, 32], "33rd word dropped")
-    expect([j["slot"] for j in jets] == [226, 874], "same crossing reopens at the frame wrap")
+    expect([len(j["words"]) for j in jets if j["words"]] == [32, 32], "33rd word dropped")
+    expect([j["slot"] for j in jets if j["words"]] == [226, 874], "same crossing reopens at the frame wrap")
 
     # reset ending at window offset 10, word in the first cycle after it
     words = full_jets(10, 3) + full_jets(874, 4)
@@ -227,6 +227,54 @@
     expect(status[4] == (236 + 432, "abandoned", 22), "re-lock abandons the late jet 3")
 
 
+def slots(jets):
+    return [(j["slot"], j["index"], j["crossing"], j["event"], j["status"], len(j["words"])) for j in jets]
+
+
+def check_slots():
+    # empty slots up to slot 3, none before the opening slot
+    words = full_jets(10, 5, indices=(0,)) + full_jets(874, 6, indices=(1,))
+    jets, _ = model.core_framing(*stream(2200, words))
+    expect(slots(jets) == [(10, 0, 5, 0, "sent", 32), (226, 1, 5, 0, "sent", 0), (442, 2, 5, 0, "sent", 0),
+                           (658, 3, 5, 0, "sent", 0), (1090, 1, 6, 1, "sent", 32), (1306, 2, 6, 1, "sent", 0),
+                           (1522, 3, 6, 1, "sent", 0)], "empty slots of events opening at slots 0 and 1")
+
+    # a new crossing on the first cycle of slot 2 of the held frame
+    words = full_jets(10, 100, indices=(0, 1)) + full_jets(10, 101, count=4, indices=(2,))
+    jets, _ = model.core_framing(*stream(1200, words))
+    expect(slots(jets) == [(10, 0, 100, 0, "sent", 32), (226, 1, 100, 0, "sent", 32),
+                           (442, 2, 101, 1, "sent", 4), (658, 3, 101, 1, "sent", 0)], "supersede at slot 2")
+
+    # re-lock in slot 1's window abandons the empty slots
+    words = full_jets(10, 100, indices=(0,)) + [(230, model.encode_word(1, 1, 0, 0, 1, 555))]
+    jets, _ = model.core_framing(*stream(1200, words))
+    expect(slots(jets) == [(10, 0, 100, 0, "abandoned", 32), (226, 1, 100, 0, "abandoned", 0),
+                           (230, 1, 555, 1, "sent", 1), (446, 2, 555, 1, "sent", 0),
+                           (662, 3, 555, 1, "sent", 0)], "re-lock in slot 1 abandons the empty slots")
+
+    # the same crossing at frame cycle 768 opens an event after the close and re-locks
+    for edge, opened in [(777, False), (778, True)]:
+        words = full_jets(10, 5, indices=(0,)) + [(edge, model.encode_word(1, 1, 0, 0, 0, 5))]
+        jets, _ = model.core_framing(*stream(1400, words))
+        expected = [(10, 0, 5, 0, "sent", 32), (226, 1, 5, 0, "sent", 0)]
+        if opened:
+            expected += [(442, 2, 5, 0, "abandoned", 0), (658, 3, 5, 0, "abandoned", 0), (778, 0, 5, 1, "sent", 1),
+                         (994, 1, 5, 1, "sent", 0)]
+        else:
+            expected += [(442, 2, 5, 0, "sent", 0), (658, 3, 5, 0, "sent", 0)]
+        expect(slots(jets)[:len(expected)] == expected, f"word of the closed crossing at {edge}")
+
+    # exact edges around the empty slot 1 word due at 616
+    for edge, status in [(613, "abandoned"), (614, "sent")]:
+        words = full_jets(10, 100, indices=(0,)) + [(edge, model.encode_word(1, 1, 0, 0, 3, 900))]
+        jets, _ = model.core_framing(*stream(1200, words), exact_edges=True)
+        expect(jets[1]["slot"] == 226 and jets[1]["status"] == status, f"re-lock at {edge}, word due at 616")
+    for edge, status in [(613, "reset"), (614, "sent")]:
+        jets, _ = model.core_framing(*stream(1200, full_jets(10, 100, indices=(0,)), resets=[(edge, edge + 1)]),
+                                     exact_edges=True)
+        expect(jets[1]["slot"] == 226 and jets[1]["status"] == status, f"reset at {edge}, word due at 616")
+
+
 def check_ring():
     frame = model.cw_frame(9, 0x1122334455667788)
     reset_n = np.ones(60, dtype=np.int64)
@@ -373,6 +421,8 @@
         model.pack_weights = pack
     elif name == "framing":
         model.event_closed = lambda event, edge: edge > event["close"]
+    elif name == "edges":
+        model.STOP_DELAY = 2
     elif name == "parser":
         model.parser_open = lambda reset_n, e: e >= 1 and reset_n[e - 1]
     elif name == "slip":
@@ -396,7 +446,7 @@
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--plant", help="plant an error: post, rotation, layout, framing, parser, switch, slip, "
-                        "ringedge, start or handshake")
+                        "ringedge, start, handshake or edges")
     args = parser.parse_args()
     if args.plant:
         plant(args.plant)
@@ -409,6 +459,7 @@
     check_cnn(rng)
     check_layout(rng)
     check_framing()
+    check_slots()
     check_ring()
     check_ring_reset_frames()
     check_reset_sets()
