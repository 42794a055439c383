diff -ruN -x __pycache__ a/model/bvsp_model.py b/model/bvsp_model.py
--- a/model/bvsp_model.py
+++ b/model/bvsp_model.py
@@ -3,6 +3,7 @@
 # bvsp_model.py : reference model of the BVSP unit
 # ============================================================================
 
+import collections
 import dataclasses
 import sys
 
@@ -348,6 +349,124 @@
 
 
 # ============================================================================
+# Texture-cache statistics
+# ============================================================================
+
+CACHE_WAYS = 4
+
+
+def list_tiles(scene, view, x_ref, y_sub, width):
+    """Tiles (view, tile_x, tile_y) that the texture cache probes for one list
+    of a sub-block: the luma window x_ref - 3 to x_ref + width + 3, each end
+    clamped into the picture on its own, and one tile of each column parity
+    at most. A row below the picture probes nothing."""
+    tile_y = y_sub // TILE_HEIGHT
+    if tile_y > (scene.height - 1) // TILE_HEIGHT:
+        return ()
+    last = (scene.width - 1) // TILE_WIDTH
+    reach = width + 3
+
+    if x_ref < 3:
+        left = 0
+    elif x_ref > scene.width + 2:
+        left = last
+    else:
+        left = (x_ref - 3) // TILE_WIDTH
+    if x_ref < -reach:
+        right = 0
+    elif x_ref > scene.width - reach - 1:
+        right = last
+    else:
+        right = (x_ref + reach) // TILE_WIDTH
+    assert right - left in (0, 1), f"window of x_ref {x_ref} spans columns {left} to {right}"
+
+    # one tile of each parity, left first
+    if left % 2 == right % 2:
+        return ((view, left, tile_y),)
+    return ((view, left, tile_y), (view, right, tile_y))
+
+
+def texture_probes(scene, command):
+    """Tiles that the texture cache looks up for a command, one tuple of lists
+    a sub-block, in the order in which the lists commit: regions in raster
+    order, sub-block 0 before 1, list 0 before list 1."""
+    probes = []
+    for x_region, y_region in command.regions(scene):
+        split, first, second = split_and_maxima(depth_block(scene, command, x_region, y_region))
+        for maximum, (x_sub, y_sub, width, _) in zip((first, second), sub_blocks(split, x_region, y_region)):
+            lists = []
+            for _, view in command.lists():
+                x_ref = x_sub + (int(scene.table[maximum][view]) >> 2)
+                lists.append(list_tiles(scene, view, x_ref, y_sub, width))
+            probes.append(tuple(lists))
+    return probes
+
+
+class TextureStatistics:
+    """TEXTURE_PROBES and bounds on TEXTURE_MISSES for lists probed in order.
+
+    A line is {view, tile_y, tile_x} in the set {tile_y[1:0], tile_x[2:0]} of
+    four ways. Without error beats an invalid way is never pinned, so a miss
+    fills an invalid way while there is one. In a full set the victim follows
+    the pins of the queued requests and the pseudo-LRU bits, which depend on
+    timing, so the model lets a miss evict any line but one that the same
+    sub-block has just named. For each set it keeps every content that the
+    lines can reach with the fewest and most misses on the way there. While no
+    set holds more than four lines, one content remains and the bounds meet.
+    Error beats are not modelled."""
+
+    def __init__(self):
+        self.sets = collections.defaultdict(lambda: {frozenset(): (0, 0)})
+        self.probes = 0
+
+    def invalidate(self):
+        self.sets.clear()
+
+    def clear(self):
+        self.probes = 0
+        for contents in self.sets.values():
+            for lines in contents:
+                contents[lines] = (0, 0)
+
+    def probe(self, tiles, pinned=()):
+        for tile in tiles:
+            _, tile_x, tile_y = tile
+            contents = self.sets[(tile_y % 4, tile_x % 8)]
+            reached = {}
+
+            def reach(lines, fewest, most):
+                if lines in reached:
+                    fewest = min(fewest, reached[lines][0])
+                    most = max(most, reached[lines][1])
+                reached[lines] = (fewest, most)
+
+            for lines, (fewest, most) in contents.items():
+                if tile in lines:
+                    reach(lines, fewest, most)
+                elif len(lines) < CACHE_WAYS:
+                    reach(lines | {tile}, fewest + 1, most + 1)
+                else:
+                    for victim in lines - set(pinned):
+                        reach(lines - {victim} | {tile}, fewest + 1, most + 1)
+            contents.clear()
+            contents.update(reached)
+            self.probes += 1
+
+    def probe_sub_block(self, lists):
+        """Lists of one sub-block. The lines of an earlier list stay pinned by
+        the sub-block's own queue entry while a later list commits."""
+        named = []
+        for tiles in lists:
+            self.probe(tiles, named)
+            named += tiles
+
+    def words(self):
+        fewest = sum(min(counts[0] for counts in contents.values()) for contents in self.sets.values())
+        most = sum(max(counts[1] for counts in contents.values()) for contents in self.sets.values())
+        return [min(count, 0xFFFFFFFF) for count in (self.probes, fewest, most)]
+
+
+# ============================================================================
 # Tiled memory layout
 # ============================================================================
 
@@ -573,6 +692,40 @@
     check("tiled cr byte", image[chroma_sample_address(scene, 0, 9, 6, "cr")], 2)
     check("beat word order", beat_words(bytes(range(16)))[0] & 0xFFFF, 0x0100)
 
+    # texture probes on a picture of nine tile columns
+    scene = flat_scene(0, width=136, height=16)
+    check("probe inside one tile", list_tiles(scene, 2, 20, 8, 8), ((2, 1, 1),))
+    check("probe across two tiles", list_tiles(scene, 2, 28, 8, 8), ((2, 1, 1), (2, 2, 1)))
+    check("narrow probe across two tiles", list_tiles(scene, 2, 28, 12, 4), ((2, 1, 1), (2, 2, 1)))
+    check("narrow probe inside one tile", list_tiles(scene, 2, 24, 12, 4), ((2, 1, 1),))
+    check("window end one sample into the next tile", list_tiles(scene, 2, 21, 8, 8), ((2, 1, 1), (2, 2, 1)))
+    check("window start one sample before the tile", list_tiles(scene, 0, 18, 0, 8), ((0, 0, 0), (0, 1, 0)))
+    check("probe left of the picture", list_tiles(scene, 0, -5, 0, 8), ((0, 0, 0),))
+    check("probe right of the picture", list_tiles(scene, 0, 300, 0, 8), ((0, 8, 0),))
+    check("probe at the right edge", list_tiles(scene, 0, 126, 0, 8), ((0, 7, 0), (0, 8, 0)))
+    check("narrow probe at the right edge", list_tiles(scene, 0, 130, 0, 4), ((0, 7, 0), (0, 8, 0)))
+    check("probe below the picture", list_tiles(scene, 0, 20, 16, 8), ())
+
+    # statistics of five lines in one set
+    statistics = TextureStatistics()
+    for tile in ((0, 0, 0), (1, 0, 0), (2, 0, 0), (3, 0, 0), (0, 0, 0)):
+        statistics.probe((tile,))
+    check("four lines of a set", statistics.words(), [5, 4, 4])
+    statistics.probe(((0, 8, 0),))
+    statistics.probe(((0, 0, 0),))
+    check("a fifth line of a set", statistics.words(), [7, 5, 6])
+    statistics.probe(((0, 1, 0), (0, 2, 0)))
+    check("two tiles of a list", statistics.words(), [9, 7, 8])
+    statistics.invalidate()
+    statistics.clear()
+    statistics.probe(((0, 0, 0),))
+    check("a probe after an invalidate", statistics.words(), [1, 1, 1])
+    for tile in ((1, 0, 0), (2, 0, 0), (3, 0, 0)):
+        statistics.probe((tile,))
+    statistics.probe_sub_block((((0, 0, 0),), ((0, 8, 0),)))
+    statistics.probe(((0, 0, 0),))
+    check("list 1 keeps the line of list 0", statistics.words(), [7, 5, 5])
+
     return len(passes), failures
 
 
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -78,6 +78,22 @@
               [len(beats)] + beats, 50)
 
 
+def write_statistics(name, description, scene, commands, statistics):
+    """TEXTURE_PROBES and the lowest and highest TEXTURE_MISSES of a case,
+    counted from a clear at its first command. The cache starts in the state
+    that statistics holds, which the caller invalidates where the bench does."""
+    statistics.clear()
+    for command in commands:
+        for lists in model.texture_probes(scene, command):
+            statistics.probe_sub_block(lists)
+    words = statistics.words()
+    write_hex(f"{name}_statistics.hex",
+              f"{description}: TEXTURE_PROBES, then TEXTURE_MISSES at least and at most, without error beats",
+              words, 8)
+    print(f"{name}: {words[0]} texture probes, {words[1]} to {words[2]} misses")
+    return words
+
+
 def write_table(name, description, table):
     write_hex(f"{name}_table.hex", f"{description}, 256 words, view v at bits 16v+15:16v",
               [model.table_word(entry) for entry in table], 16)
@@ -480,6 +496,14 @@
     assert max(ways.values()) <= 4 and max(lines.values()) == 1, "the workload window does not stay resident"
     print(f"workload: {len(texture)} texture lines, at most {max(ways.values())} in a set, {len(depth)} depth lines")
     write_case("workload", "workload, bi-predicted over a resident window", scene_a, commands)
+    statistics = model.TextureStatistics()
+    probes, misses_min, misses_max = write_statistics("workload", "workload, one pass from an empty cache",
+                                                      scene_a, commands, statistics)
+    assert misses_min == misses_max, "the workload misses depend on timing"
+    again = write_statistics("workload_again", "workload, a pass on the resident window", scene_a, commands,
+                             statistics)
+    assert again == [probes, 0, 0], "the workload window does not stay resident for the probes"
+    (HERE / "workload_again_statistics.hex").unlink()
 
     # memory test
     write_case("mbist", "commands around the memory test", scene_a,
@@ -488,10 +512,14 @@
     # random
     for seed in (1, 2):
         generator = np.random.default_rng(seed)
-        write_case(f"random{seed}_a", f"random commands, seed {seed}, scene a", scene_a,
-                   random_commands(generator, scene_a, 32))
-        write_case(f"random{seed}_b", f"random commands, seed {seed}, scene b", scene_b,
-                   random_commands(generator, scene_b, 16))
+        commands = random_commands(generator, scene_a, 32)
+        write_case(f"random{seed}_a", f"random commands, seed {seed}, scene a", scene_a, commands)
+        write_statistics(f"random{seed}_a", f"random commands, seed {seed}, scene a, from an empty cache", scene_a,
+                         commands, model.TextureStatistics())
+        commands = random_commands(generator, scene_b, 16)
+        write_case(f"random{seed}_b", f"random commands, seed {seed}, scene b", scene_b, commands)
+        write_statistics(f"random{seed}_b", f"random commands, seed {seed}, scene b, from the empty cache that "
+                         "its picture size write leaves", scene_b, commands, model.TextureStatistics())
 
     # edges
     commands = edge_commands_a(scene_a)
@@ -499,9 +527,15 @@
                  Command(pu_x=300, pu_y=1, pu_width=0, pu_height=0, **bi(1, 2))]
     write_case("edges_a", "picture edges and extreme fields, scene a, the last two right of the picture",
                scene_a, commands)
+    statistics = model.TextureStatistics()
+    write_statistics("edges_a", "picture edges, scene a, from an empty cache", scene_a, commands, statistics)
     write_case("edges_b", "picture edges and extreme fields, scene b", scene_b, edge_commands_b(scene_b))
     commands = overrun_commands(scene_a)
     write_case("overrun", "commands that reach below the picture", scene_a, commands)
+    write_statistics("overrun", "commands below the picture, with the lines that edges_a leaves", scene_a, commands,
+                     statistics)
+    write_statistics("edges_b", "picture edges, scene b, from the empty cache that its picture size write leaves",
+                     scene_b, edge_commands_b(scene_b), model.TextureStatistics())
 
     # registers
     write_case("registers_unloaded", "a command before the table is loaded", scene_a,
@@ -555,6 +589,9 @@
     assert len({(tile_y & 7, tile_x & 7) for _, tile_x, tile_y in depth}) == len(depth) == 64, "depth lines"
     write_table("resident", "disparity table of the cache sweep", resident.table)
     write_case("resident", "every texture and depth line once, scene a with the sweep table", resident, commands)
+    words = write_statistics("resident", "the sweep, one pass from an empty cache", resident, commands,
+                             model.TextureStatistics())
+    assert words[1:] == [len(every_line)] * 2, "the sweep misses other than every line once"
 
     # error beats on lines of their own
     commands = error_line_commands()
