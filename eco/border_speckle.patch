--- a/rtl/dru_output.sv
+++ b/rtl/dru_output.sv
@@ -235,6 +235,8 @@
   logic                  load_second;
   logic [15:0]           frame_number;
   logic [22:0]           speckle_size;
+  logic [11:0]           frame_width;
+  logic [11:0]           frame_height;
 
   assign context_pop = send_trailer;
   assign load_first = frame_errors_valid && (context_count == 2'd0 || (context_count == 2'd1 && context_pop));
@@ -279,6 +281,8 @@
   // use the oldest frame without a trailer
   assign frame_number = context_count != 2'd0 ? context_frame[0] : cfg_frame;
   assign speckle_size = context_count != 2'd0 ? context_speckle[0] : cfg_speckle;
+  assign frame_width = context_count != 2'd0 ? context_width[0] : cfg_width;
+  assign frame_height = context_count != 2'd0 ? context_height[0] : cfg_height;
 
   // Record packer
 
@@ -433,6 +437,7 @@
   logic                  send_record;
   logic                  send_region;
   logic                  speckle;
+  logic                  on_border;
   logic [COUNT_BITS-1:0] regions_sent;
   logic [COUNT_BITS-1:0] records_sent;
   logic [2:0]            head_count;
@@ -496,7 +501,11 @@
   end
 
   // format the three kinds of beat
-  assign speckle = region_word[32:10] < speckle_size;
+  // A region that touches the frame border is cut by the field of view, so
+  // its pixel count never makes it a speckle.
+  assign on_border = region_word[44:33] == 12'd0 || region_word[56:45] == frame_width - 12'd1 ||
+                     region_word[68:57] == 12'd0 || region_word[80:69] == frame_height - 12'd1;
+  assign speckle = region_word[32:10] < speckle_size && !on_border;
 
   for (genvar s = 0; s < 4; s++) begin : g_slot
     assign record_slots[20*s +: 20] = head_count > 3'(s) ? head_word[20*s +: 20] : 20'd0;
diff --git a/design.json b/design.json
index cff30a6..b67f826 100644
--- a/design.json
+++ b/design.json
@@ -58,11 +58,11 @@
     "seconds": 40,
     "plusargs": [
       "+case=workload",
-      "+case=small,malformed,directed_pool,adjacent_merges,exhaustion,stale_alias,writeback_phase,gap_patch,stale_entry,wait_patch +stall=1 +seed=5",
+      "+case=small,malformed,directed_pool,adjacent_merges,exhaustion,stale_alias,writeback_phase,gap_patch,stale_entry,wait_patch,border_speckle +stall=1 +seed=5",
       "+case=small +reset=pix +seed=2",
       "+case=small +reset=fab +seed=3",
-      "+case=malformed,exhaustion,directed_bins,bypass_changes,tall,directed_merges,directed_pool,adjacent_merges,table_collisions,label_reuse,wide_checkerboard,pool_sink,trailer_order,stale_alias,writeback_phase,merge_stretch,bank_cycle,follow_stretch,follow_chain,stale_entry,wait_patch,alias_sweep",
-      "+case=held_trailers,pool_sink,reuse_order +desc_block=8000",
+      "+case=malformed,exhaustion,directed_bins,bypass_changes,tall,directed_merges,directed_pool,adjacent_merges,table_collisions,label_reuse,wide_checkerboard,pool_sink,trailer_order,stale_alias,writeback_phase,merge_stretch,bank_cycle,follow_stretch,follow_chain,stale_entry,wait_patch,alias_sweep,border_speckle",
+      "+case=held_trailers,pool_sink,reuse_order,border_queue,border_context +desc_block=8000",
       "+case=wide_checkerboard +desc_every=10",
       "+case=trailer_order +desc_every=50",
       "+case=restart +reset=pix_running +stall=1 +seed=2",
diff --git a/model/dru_model.py b/model/dru_model.py
index e25a106..e4c80be 100644
--- a/model/dru_model.py
+++ b/model/dru_model.py
@@ -596,8 +596,15 @@ def pixel_word(key, uniqueness_failed, lr_failed, overflow, label, labeled):
     return word
 
 
-def descriptor_word(label, entry, speckle_size, frame):
+def on_border(entry, width, height):
+    _, x_min, x_max, y_min, y_max, _ = entry
+    return x_min == 0 or x_max == width - 1 or y_min == 0 or y_max == height - 1
+
+
+def descriptor_word(label, entry, speckle_size, frame, width, height):
     count, x_min, x_max, y_min, y_max, total = entry
+    # a region cut by the frame border is never a speckle, whatever its count
+    speckle = count < speckle_size and not on_border(entry, width, height)
     word = label & 0x3FF
     word |= (count & COUNT_MASK) << 10
     word |= (x_min & 0xFFF) << 33
@@ -605,7 +612,7 @@ def descriptor_word(label, entry, speckle_size, frame):
     word |= (y_min & 0xFFF) << 57
     word |= (y_max & 0xFFF) << 69
     word |= (total & SUM_MASK) << 81
-    word |= (1 if count < speckle_size else 0) << 116
+    word |= (1 if speckle else 0) << 116
     word |= (frame & 0x1FF) << 117
     return word
 
@@ -725,7 +732,8 @@ def run(left_beats, right_beats, live_regions=LIVE_REGIONS_DEFAULT, one_level=Fa
                 desc_beats.append((0, word))
             for label, entry in descriptors:
                 desc_beats.append((0, descriptor_word(label, entry, header.speckle,
-                                                      header.frame)))
+                                                      header.frame, header.width,
+                                                      header.height)))
 
         labels = labeler.frame(header, filtered, on_row)
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7990fca..81bb0ad 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -964,6 +964,204 @@ def alias_sweep_frames(case, first_frame, live_regions):
     case.checks.append(check)
 
 
+# Speckle flag of regions that touch the frame border
+
+BORDER_LEGEND = {"s": HIGH, "n": HIGH}
+
+# Each frame gives its size, S, the width and height of a header to discard ahead of it, and
+# its rows, with s on a region that must be a speckle and n on one that must not.
+BORDER_FRAMES = [
+    ("a region below S on each border, one a pixel inside each border, and interior regions "
+     "of S - 1 and S pixels", 32, 8, 6, None,
+     ["..........nn....................",
+      ".s..................ss.........n",
+      ".s.............................n",
+      "..............sss.......nnn.....",
+      "..............ss........nnn.....",
+      "n.............................s.",
+      "n.............ss..............s.",
+      "..................nnnnn........."]),
+    ("three-pixel regions in the four corners and an interior pair", 16, 6, 4, None,
+     ["nn............nn",
+      "n..............n",
+      "................",
+      ".......ss.......",
+      "n..............n",
+      "nn............nn"]),
+    ("one pixel diagonally inside each corner", 16, 6, 4, None,
+     ["................",
+      ".s............s.",
+      "................",
+      "................",
+      ".s............s.",
+      "................"]),
+    ("a cross that spans the frame, S = 100, W/2 odd and H odd, with single pixels inside "
+     "and on the borders", 18, 7, 100, None,
+     ["........n.........",
+      "...s....n.......s.",
+      "........n.........",
+      "nnnnnnnnnnnnnnnnnn",
+      "........n.........",
+      "....s...n....s...n",
+      "..n.....n........."]),
+    ("after a header of W = 21, H = 4 and S = 1, discarded (1 error): pixels in column 20 "
+     "and row 3 are speckles, column 21 and row 4 are the border", 22, 5, 5, (21, 4),
+     ["......................",
+      "....................s.",
+      "......................",
+      "..........s..........n",
+      ".....n................"]),
+]
+
+# The second header is taken while the first frame's descriptors wait behind the held sink.
+# The ten columns of rows 0 and 1 close first and fill the FIFO and the registers beside it, so
+# the builder forms the beats of the regions that close after row 5, and of the last scan, after
+# the second header has changed the configuration. With a ready sink only the last scan comes
+# after that header.
+BORDER_QUEUE_FRAMES = [
+    ("ten regions that fill the FIFO, then regions in columns 10, 23 and 39 of rows 3 and 4, "
+     "closed after row 5, and on row 6, whose flags the W, H or S of the next frame would "
+     "change", 40, 7, 8, None,
+     [".n.n.n.n.n.n.n.n.n.n....................",
+      ".n.n.n.n.n.n.n.n.n.n....................",
+      "........................................",
+      "..........ss...........s...............n",
+      "..........ss...........s...............n",
+      "........................................",
+      "..............................nn........"]),
+    ("regions on the right and bottom borders and on both sides of S, taken while the previous "
+     "frame's descriptors wait", 24, 5, 3, None,
+     ["........................",
+      "..........s...nn.......n",
+      "..........s...nn.......n",
+      "........................",
+      ".....nn................."]),
+]
+
+# The ten speckles of row 1 fill the descriptor FIFO and the registers beside it while the sink
+# is held, so the pair of row 3, closed by the last scan, waits in the builder's region register
+# while the next frame runs to its flush line. Its beat is formed with both frame contexts kept.
+BORDER_CONTEXT_FRAMES = [
+    ("ten speckles on row 1, then an interior pair in columns 14 and 15 of row 3, S = 3, "
+     "which the W, H or S of the next frame would each make no speckle", 32, 5, 3, None,
+     ["................................",
+      ".s.s.s.s.s.s.s.s.s.s............",
+      "................................",
+      "..............ss................",
+      "................................"]),
+    ("a pixel on the bottom border, which the H of the previous frame would make a speckle",
+     16, 4, 2, None,
+     ["................",
+      "................",
+      "................",
+      ".....n.........."]),
+]
+
+
+def speckle_flag(key, width, height, speckle):
+    word = model.descriptor_word(0, list(key) + [0], speckle, 0, width, height)
+    return model.decode_descriptor(word)["speckle"]
+
+
+def border_flags(found):
+    """Speckle flag of each descriptor of a frame, by count and box."""
+    flags = {}
+    for _, word in found.desc_beats:
+        if word >> 126 == 0:
+            fields = model.decode_descriptor(word)
+            key = (fields["count"], fields["x_min"], fields["x_max"], fields["y_min"],
+                   fields["y_max"])
+            flags[key] = fields["speckle"]
+    return flags
+
+
+def border_frames(case, first_frame, frames):
+    first = len(case.notes)
+    for offset, (note, width, height, speckle, discarded, rows) in enumerate(frames):
+        if discarded is not None:
+            case.header(directed_header(first_frame + offset, discarded[0], discarded[1],
+                                        bin_width=2, speckle=1))
+        header = directed_header(first_frame + offset, width, height, bin_width=2,
+                                 speckle=speckle)
+        image = art_image(width, height, [(0, 0, rows)], BORDER_LEGEND)
+        case.image_frame(header, image, note)
+
+    def check(result):
+        for offset, (_, _, _, _, discarded, rows) in enumerate(frames):
+            found = result.frames[first + offset]
+            require(found.errors == (0 if discarded is None else 1),
+                    "%s frame %d: %d errors" % (case.name, offset, found.errors))
+            flags = border_flags(found)
+            regions, _ = model.flood_fill(found)
+            require(len(regions) == len(flags), "%s frame %d: %d regions, %d descriptors"
+                    % (case.name, offset, len(regions), len(flags)))
+            for pixels in regions:
+                letters = {rows[r][x] for r, x in pixels}
+                key = tuple(model.region_stats(pixels, found.filtered)[:5])
+                require(len(letters) == 1 and key in flags, "%s frame %d: region %s"
+                        % (case.name, offset, key))
+                require(flags[key] == (letters.pop() == "s"), "%s frame %d: region %s has "
+                        "speckle %d" % (case.name, offset, key, flags[key]))
+
+    case.checks.append(check)
+    return first
+
+
+def border_queue_check(case, first):
+    """Counts the descriptors of each frame whose flag the other frame's W, H or S would
+    change, and requires at least one for each of the three."""
+    def check(result):
+        pair = result.frames[first:first + 2]
+        for found, other in (pair, pair[::-1]):
+            own = found.header
+            changed = {}
+            flags = border_flags(found)
+            for name, size in (("W", (other.header.width, own.height, own.speckle)),
+                               ("H", (own.width, other.header.height, own.speckle)),
+                               ("S", (own.width, own.height, other.header.speckle)),
+                               ("W, H and S", (other.header.width, other.header.height,
+                                               other.header.speckle))):
+                changed[name] = sum(speckle_flag(key, *size) != value
+                                    for key, value in flags.items())
+                require(changed[name] > 0, "%s: no flag of frame %04x depends on the %s of "
+                        "frame %04x" % (case.name, own.frame, name, other.header.frame))
+            print("  %s: frame %04x has %d descriptors; under the other frame's W, H, S and "
+                  "all three, %d, %d, %d and %d flags change"
+                  % (case.name, own.frame, len(flags), changed["W"], changed["H"],
+                     changed["S"], changed["W, H and S"]), flush=True)
+
+    case.checks.append(check)
+
+
+def border_context_check(case, first):
+    """Requires that the W, H and S of the next frame each change the flag of the last region
+    of the first frame, which is the one formed with both contexts kept."""
+    def check(result):
+        found, other = result.frames[first:first + 2]
+        own = found.header
+        regions = [model.decode_descriptor(word) for _, word in found.desc_beats
+                   if word >> 126 == 0]
+        last = regions[-1]
+        key = tuple(last[name] for name in ("count", "x_min", "x_max", "y_min", "y_max"))
+        require(last["speckle"] == 1 and not model.on_border(list(key) + [0], own.width,
+                                                             own.height),
+                "%s: the last region %s of frame %04x is no interior speckle"
+                % (case.name, key, own.frame))
+        for name, size in (("W", (other.header.width, own.height, own.speckle)),
+                           ("H", (own.width, other.header.height, own.speckle)),
+                           ("S", (own.width, own.height, other.header.speckle))):
+            require(speckle_flag(key, *size) == 0, "%s: the %s of frame %04x leaves the flag "
+                    "of region %s" % (case.name, name, other.header.frame, key))
+        print("  %s: the last of %d regions of frame %04x, %d pixels in x %d..%d y %d..%d, "
+              "is a speckle at %d x %d and S = %d, and none under W = %d, H = %d or S = %d of "
+              "frame %04x" % (case.name, len(regions), own.frame, *key,
+                              own.width, own.height, own.speckle, other.header.width,
+                              other.header.height, other.header.speckle, other.header.frame),
+              flush=True)
+
+    case.checks.append(check)
+
+
 # Random fields at full width
 
 RANDOM_ROWS = 15
@@ -1646,6 +1844,26 @@ def trailer_order_case():
     return case
 
 
+def border_speckle_case():
+    case = Case("border_speckle")
+    border_frames(case, 0x2101, BORDER_FRAMES)
+    return case
+
+
+def border_queue_case():
+    case = Case("border_queue")
+    first = border_frames(case, 0x2201, BORDER_QUEUE_FRAMES)
+    border_queue_check(case, first)
+    return case
+
+
+def border_context_case():
+    case = Case("border_context")
+    first = border_frames(case, 0x2301, BORDER_CONTEXT_FRAMES)
+    border_context_check(case, first)
+    return case
+
+
 # Malformed input
 
 def malformed_case():
@@ -1869,6 +2087,9 @@ def main():
         stale_entry_case,
         lambda: wait_patch_case(args.live_regions),
         lambda: alias_sweep_case(args.live_regions),
+        border_speckle_case,
+        border_queue_case,
+        border_context_case,
     ]
     for build in builders:
         case = build()
diff --git a/model/test_model.py b/model/test_model.py
index 9076a57..96d1ed4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -347,16 +347,16 @@ def test_parser():
 
 def test_words():
     entry = [0x7FFFFF, 1, 4095, 2, 4094, (1 << 35) - 1]
-    word = model.descriptor_word(1023, entry, 1 << 22, 0x1234)
+    word = model.descriptor_word(1023, entry, 1 << 22, 0x1234, 3840, 2160)
     fields = model.decode_descriptor(word)
     check("descriptor fields", fields["label"] == 1023 and fields["count"] == 0x7FFFFF
           and fields["x_min"] == 1 and fields["x_max"] == 4095 and fields["y_min"] == 2
           and fields["y_max"] == 4094 and fields["sum"] == (1 << 35) - 1
           and fields["speckle"] == 0 and fields["frame"] == 0x34 and fields["kind"] == 0)
     check("speckle below S", model.decode_descriptor(
-        model.descriptor_word(1, [4, 0, 0, 0, 0, 0], 5, 0))["speckle"] == 1)
+        model.descriptor_word(1, [4, 3, 3, 2, 2, 0], 5, 0, 16, 8))["speckle"] == 1)
     check("no speckle at S", model.decode_descriptor(
-        model.descriptor_word(1, [5, 0, 0, 0, 0, 0], 5, 0))["speckle"] == 0)
+        model.descriptor_word(1, [5, 3, 3, 2, 2, 0], 5, 0, 16, 8))["speckle"] == 0)
     pairs = [(700, 3), (1023, 0), (1, 1022), (512, 511)]
     word = model.record_word(pairs, 2159, 0xBEEF)
     record = model.decode_record(word)
@@ -400,6 +400,68 @@ def test_words():
           model.pixel_word(0x1123, 0, 0, 1, 0, 0) == 0x1123 | 1 << 15)
 
 
+# Speckle flag at the frame border
+
+def speckle_flag(entry, speckle_size, width, height):
+    word = model.descriptor_word(5, entry, speckle_size, 1, width, height)
+    return model.decode_descriptor(word)["speckle"]
+
+
+def test_border_speckle():
+    width, height, size = 32, 8, 6
+    boxes = {
+        "left border": (0, 1, 3, 4),
+        "right border": (30, 31, 3, 4),
+        "top border": (10, 12, 0, 1),
+        "bottom border": (10, 12, 6, 7),
+        "top-left corner": (0, 0, 0, 0),
+        "top-right corner": (31, 31, 0, 0),
+        "bottom-left corner": (0, 0, 7, 7),
+        "bottom-right corner": (31, 31, 7, 7),
+    }
+    for name, (x_min, x_max, y_min, y_max) in boxes.items():
+        for count in (1, size - 1, size):
+            entry = [count, x_min, x_max, y_min, y_max, 0]
+            check("%s, count %d of S %d, is no speckle" % (name, count, size),
+                  speckle_flag(entry, size, width, height) == 0)
+
+    inside = {
+        "a pixel inside the left border": (1, 1, 3, 3),
+        "a pixel inside the right border": (30, 30, 3, 3),
+        "a pixel inside the top border": (10, 10, 1, 1),
+        "a pixel inside the bottom border": (10, 10, 6, 6),
+        "a box inside all four borders": (1, 30, 1, 6),
+    }
+    for name, (x_min, x_max, y_min, y_max) in inside.items():
+        below = [size - 1, x_min, x_max, y_min, y_max, 0]
+        at = [size, x_min, x_max, y_min, y_max, 0]
+        check("%s below S is a speckle" % name, speckle_flag(below, size, width, height) == 1)
+        check("%s at S is no speckle" % name, speckle_flag(at, size, width, height) == 0)
+
+    spanning = [width * height, 0, width - 1, 0, height - 1, 0]
+    check("a region spanning the frame is no speckle below S",
+          speckle_flag(spanning, width * height + 1, width, height) == 0)
+
+    # the same boxes against another frame's size
+    entry = [1, 17, 17, 2, 2, 0]
+    check("x_max 17 is the border at W 18 only",
+          speckle_flag(entry, 2, 18, 8) == 0 and speckle_flag(entry, 2, 32, 8) == 1)
+    entry = [1, 4, 4, 6, 6, 0]
+    check("y_max 6 is the border at H 7 only",
+          speckle_flag(entry, 2, 16, 7) == 0 and speckle_flag(entry, 2, 16, 8) == 1)
+
+    # the whole model takes W and H from each frame's header
+    case = gen_cases.Case("border")
+    for frame, frame_width in ((1, 18), (2, 16)):
+        image = [[None] * frame_width for _ in range(3)]
+        image[1][15] = gen_cases.HIGH
+        case.image_frame(model.Header(frame_width, 3, frame, 20, 15, 2, 4, 1), image, "")
+    flags = [model.decode_descriptor(word)["speckle"] for _, word in stream(case).desc_beats
+             if word >> 126 == 0]
+    check("a pixel in column 15 is a speckle at W 18 and none at W 16", flags == [1, 0],
+          str(flags))
+
+
 # Probe against flood fill
 
 def test_probe():
@@ -568,8 +630,8 @@ def test_cases():
 
 def main():
     for test in (test_fitter, test_lr_check, test_median, test_connectivity, test_resolution,
-                 test_pool, test_one_level_lookup, test_parser, test_words, test_probe,
-                 test_consumer_rule, test_cases):
+                 test_pool, test_one_level_lookup, test_parser, test_words, test_border_speckle,
+                 test_probe, test_consumer_rule, test_cases):
         print("-- %s" % test.__name__, flush=True)
         test()
     print("%d passed, %d failed" % (results["passed"], results["failed"]))
diff --git a/tb/README.rst b/tb/README.rst
index 764043d..fef8d2b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -115,8 +115,11 @@ event at the pixel's row or later, where a record that merges the label away lea
 label at the record's row, until a descriptor is reached. The records of one row apply in the order
 of their beats' arrival, and within a beat from slot 0 up to its count, so the result does not
 depend on how record beats and descriptors interleave. It checks that the region's bounding box
-holds the pixel and that the speckle flag equals ``count < S``. The number of
-pixels that miss their region must equal ``uncovered_pixels`` from ``meta.txt``. The kept label of
+holds the pixel. It also checks every descriptor's speckle flag, which must be set exactly when
+``count < S`` and the box touches no border of the frame (``x_min`` = 0, ``x_max`` = ``W`` - 1,
+``y_min`` = 0 or ``y_max`` = ``H`` - 1), with ``W``, ``H`` and ``S`` from the header of the frame
+whose trailer follows the descriptor. The number of pixels that miss their region must equal
+``uncovered_pixels`` from ``meta.txt``. The kept label of
 every record must be carried by a pixel of the record's row, because the merging pixel takes it.
 That ties each beat to the row that it names.
 
@@ -131,7 +134,8 @@ descriptor beat with ``+desc_every=N``), or when no port moves a beat for 50,000
 
 When a frame's trailer is accepted, the testbench counts the merge records of the next frame whose
 rows have already left ``m_pix`` whole, which the labeler has therefore made, and prints the count
-when it is not zero.
+when it is not zero. In runs without resets it also prints how many of the frame's region
+descriptors were accepted after the next frame's header had been taken, when there are any.
 
 Line time
 ---------
@@ -270,19 +274,20 @@ Runs
      - checks
    * - ``+case=workload``
      - two 3840 x 8 street scenes at full rate, ``line_cycles``, line slot and frame bound
-   * - ``+case=small,malformed,directed_pool,adjacent_merges,exhaustion,stale_alias,writeback_phase,gap_patch,stale_entry,wait_patch +stall=1 +seed=5``
+   * - ``+case=small,malformed,directed_pool,adjacent_merges,exhaustion,stale_alias,writeback_phase,gap_patch,stale_entry,wait_patch,border_speckle +stall=1 +seed=5``
      - random stalls on all four streams and resets released apart, with the input errors, the
        closings and merges of the pool and adjacent-merge cases, the pool exhaustion (R2), the
        lookups through labels merged away on the row (R12), the write-backs after a follow
        step (R21), window values held in a pipeline gap while a merge lands (``gap_patch``),
-       reused labels whose old region entry the region table still holds (``stale_entry``), and
-       the merges of ``wait_patch`` with the region queue drained in the gaps
+       reused labels whose old region entry the region table still holds (``stale_entry``), the
+       merges of ``wait_patch`` with the region queue drained in the gaps, and the speckle flags
+       of ``border_speckle``
    * - ``+case=small +reset=pix +seed=2``
      - ``rst_pix_n`` alone in mid-traffic (review finding R6)
    * - ``+case=small +reset=fab +seed=3``
      - ``rst_fab_n`` alone in mid-traffic (R6)
-   * - ``+case=malformed,exhaustion,directed_bins,...,stale_entry,wait_patch,alias_sweep``
-       (twenty-two cases)
+   * - ``+case=malformed,exhaustion,directed_bins,...,wait_patch,alias_sweep,border_speckle``
+       (twenty-three cases)
      - with ready sinks:
 
        * every input error of the specification with its trailer counts, a right source that
@@ -323,7 +328,10 @@ Runs
        * every label from 1 to 511 merged away and then looked up on the same row through a
          stored label that points at it (1 to 447 at least eight columns after the merge), so a
          single alias register that misses its update gives a pixel the retired label
-   * - ``+case=held_trailers,pool_sink,reuse_order +desc_block=8000``
+       * regions below ``S`` on each border and in each corner, which are no speckles, regions
+         one pixel inside them, which are, a region over the whole frame, frames with odd ``W/2``
+         and odd ``H``, and a header of odd ``W`` that is discarded ahead of a good frame
+   * - ``+case=held_trailers,pool_sink,reuse_order,border_queue,border_context +desc_block=8000``
      - in turn:
 
        * the context of two frames kept while their trailers wait, and issue held until one leaves
@@ -331,6 +339,12 @@ Runs
          400 regions and the turnover after row 2 wait, with the same outputs (R18)
        * a record beat of a reused label that overtakes the old allocation's descriptor, which the
          consumer must place by rows (R27)
+       * the descriptors of a frame held while the next header, with other ``W``, ``H`` and ``S``,
+         is taken, so that the builder forms the speckle flags of the held regions from the frame
+         context
+       * an interior region of a five-row frame held in the builder until the next frame, with
+         other ``W``, ``H`` and ``S``, has reached its flush line, so that its flag is formed while
+         two frame contexts are kept
    * - ``+case=wide_checkerboard +desc_every=10``
      - the 510 merge records, in 128 beats, against a sink that takes one beat in 10 cycles
    * - ``+case=trailer_order +desc_every=50``
diff --git a/tb/dru_tb.sv b/tb/dru_tb.sv
index c8ab1c9..43a4ef6 100644
--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -230,6 +230,7 @@ module dru_tb;
   // throughput
   longint       header_cycle[$];
   longint       trailer_cycle[$];
+  int           regions_late[$];
   longint       line_start_cycle = 0;
   int           line_cycles_max = 0;
   int           worst_line_slot = 0;
@@ -859,6 +860,7 @@ module dru_tb;
     frame_last.delete();
     header_cycle.delete();
     trailer_cycle.delete();
+    regions_late.delete();
     cons_pix_key.delete();
     cons_pix_word.delete();
     cons_desc_key.delete();
@@ -889,6 +891,7 @@ module dru_tb;
     for (int f = 0; f < frame_count; f++) begin
       header_cycle.push_back(0);
       trailer_cycle.push_back(0);
+      regions_late.push_back(0);
     end
     work = 20000 + 2 * (left_data.size() + right_data.size());
     for (int f = 0; f < frame_count; f++) work += longint'(frame_h[f] + 2) * longint'(frame_w[f] + 1400);
@@ -952,6 +955,7 @@ module dru_tb;
 
   function automatic void consume_frame(int key, int f);
     logic [127:0] d;
+    bit border;
     int e;
     int region;
     int row;
@@ -992,9 +996,12 @@ module dru_tb;
         record_beats++;
       end else begin
         add_event(int'(d[9:0]), int'(d[80:69]), 1'b1, 0, 0, d);
-        if (d[116] != (int'(d[32:10]) < frame_s[f]))
-          fail($sformatf("frame %0d: region of label %0d with %0d pixels has speckle %0d, S is %0d", f,
-                         d[9:0], d[32:10], d[116], frame_s[f]));
+        border = int'(d[44:33]) == 0 || int'(d[56:45]) == frame_w[f] - 1 || int'(d[68:57]) == 0 ||
+                 int'(d[80:69]) == frame_h[f] - 1;
+        if (d[116] != (int'(d[32:10]) < frame_s[f] && !border))
+          fail($sformatf("frame %0d: region of label %0d with %0d pixels in x %0d..%0d y %0d..%0d has speckle %0d, S is %0d, frame %0d x %0d",
+                         f, d[9:0], d[32:10], d[44:33], d[56:45], d[68:57], d[80:69], d[116], frame_s[f],
+                         frame_w[f], frame_h[f]));
       end
     end
     if (cons_trailer_records.exists(key) && cons_trailer_records[key] != record_total)
@@ -1676,6 +1683,8 @@ module dru_tb;
         record_previous_index = idx;
         record_previous = beat[127:0];
       end
+      if (kind == REGION && reset_mode == "none" && f + 1 < frame_count && header_cycle[f + 1] != 0)
+        regions_late[f]++;
       cons_desc_key.push_back(key);
       cons_desc_word.push_back(beat[127:0]);
     end else begin
@@ -1696,6 +1705,9 @@ module dru_tb;
                beat[31:16], beat[54:32], beat[101:79], beat[124:102]);
       found = records_made_ahead(f);
       if (found > 0) $display("[%0d] frame %0d: %0d merge records made before this trailer left", pix_cycle, f + 1, found);
+      if (regions_late[f] > 0)
+        $display("[%0d] frame %0d: %0d of %0d region descriptors left after the header of frame %0d was taken", pix_cycle,
+                 f, regions_late[f], frame_end(REGION, f) - (f > 0 ? frame_end(REGION, f - 1) : 0), f + 1);
       cons_desc_done[key] = 1'b1;
       try_consume(key, f);
     end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 15ccae6..0e2f645 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -470,3 +470,67 @@ of a label that is no longer live.
        merge's table write takes the alias. Label 0 is never merged away, because a merge keeps
        the smaller label
      - R12, alias registers
+   * - ``border_speckle``
+     - 2101
+     - 32 x 8
+     - regions below ``S`` = 6 on each border, which are no speckles, regions one pixel inside
+       each border, which are, and interior regions of 5 and 6 pixels. The pair inside the
+       bottom border ends in column 15, the last column of 2102, so a flag formed with the
+       next frame's ``W`` differs
+     - speckle flag at the border
+   * -
+     - 2102
+     - 16 x 6
+     - three-pixel regions in the four corners, ``S`` = 4, and an interior pair
+     - speckle flag at the border
+   * -
+     - 2103
+     - 16 x 6
+     - one pixel diagonally inside each corner, each a speckle
+     - speckle flag at the border
+   * -
+     - 2104
+     - 18 x 7
+     - a cross of 24 pixels over the whole frame, which is no speckle below ``S`` = 100, and
+       single pixels on and one pixel inside the right and bottom borders. ``W/2`` and ``H``
+       are odd
+     - speckle flag at the border
+   * -
+     - 2105
+     - 22 x 5
+     - follows a header with ``W`` = 21, ``H`` = 4 and ``S`` = 1, which is discarded (1 error).
+       Pixels in column 20 and row 3 are speckles, and pixels in column 21 and row 4 lie on the
+       border
+     - speckle flag at the border, header errors
+   * - ``border_queue``
+     - 2201
+     - 40 x 7
+     - ten regions on rows 0 and 1, ``S`` = 8, which close first and fill the descriptor FIFO
+       and the registers beside it while ``m_desc_tready`` is held, then regions in columns 10,
+       23 and 39 of rows 3 and 4, which close after row 5, and one on the last row. ``W``, ``H``
+       and ``S`` of 2202 each change the flag of one of them at least. Run it with
+       ``+desc_block=8000``: the header of 2202 is then taken before any descriptor of 2201
+       leaves, and the builder forms the beats of the regions of rows 3 to 6 after it. With a
+       ready sink only the region of row 6 is formed after that header
+     - frame context of ``W``, ``H`` and ``S``
+   * -
+     - 2202
+     - 24 x 5
+     - regions on the right and bottom borders and on both sides of ``S`` = 3, whose flags the
+       size or ``S`` of 2201 would change
+     - frame context of ``W``, ``H`` and ``S``
+   * - ``border_context``
+     - 2301
+     - 32 x 5
+     - ten one-pixel speckles on row 1, ``S`` = 3, which close after row 2 and fill the
+       descriptor FIFO and the registers beside it while ``m_desc_tready`` is held, then a pair in
+       columns 14 and 15 of row 3, which the last scan closes. Run it with ``+desc_block=8000``:
+       the pair then waits in the builder while 2302 runs to its flush line, and its beat is
+       formed while the contexts of both frames are kept. The pair is a speckle, and the ``W``,
+       the ``H`` or the ``S`` of 2302 alone would make it none
+     - R66, frame context with two frames kept
+   * -
+     - 2302
+     - 16 x 4
+     - a pixel on the bottom border, ``S`` = 2, which is no speckle
+     - R66, frame context with two frames kept
