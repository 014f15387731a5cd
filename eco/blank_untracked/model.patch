--- a/model/mcr_model.py
+++ b/model/mcr_model.py
@@ -61,9 +61,11 @@
 STATUS_FIFO_OVERRUN = 6
 STATUS_PEAK_EDGE = 7
 
+CTRL_BLANK_UNTRACKED = 12
+
 # read-write registers: reset value and writable bits
 WRITABLE = {
-    CTRL: (0, 0x00000171),
+    CTRL: (0, 0x00001171),
     FRAME_SIZE: (0x04000400, 0x07FF07FF),
     RESP_SCALE: (0, 0xFFFFFFFF),
     DET_THRESHOLD: (0, 0xFFFFFFFF),
@@ -141,6 +143,7 @@
         self.ended = {}
         self.overlay = None
         self.overlay_phase = 0
+        self.overlay_untracked = 0
         self.busy_until_ns = 0.0
         self.pending_jobs = []
 
@@ -222,7 +225,6 @@
         beats = height * (width // 4) + (height - 1) * line_gap
         end_ns = self.time_ns + beats * PIX_NS
         self.last_line_ns = end_ns
-        self.overlay_phase = phase
         if not self.registers[CTRL] & 1:
             self.time_ns = end_ns
             return None
@@ -230,6 +232,8 @@
         self.store.frame_start(self.settings(), phase)
         before = len(self.store.frame_ends)
         self.store.frame(filtered)
+        self.overlay_phase = phase
+        self.overlay_untracked = int(not self.store.frame_ends[-1]["tracked"])
         row_ns = (width // 4 + line_gap) * PIX_NS
         for end in self.store.frame_ends[before:]:
             self.frames += 1
@@ -348,6 +352,9 @@
             self.settle()
             size = self.registers[FRAME_SIZE]
             entry = self.table.entries[self.overlay_phase].pack()
+            # a blanked overlay frame takes the entry as empty
+            if (self.registers[CTRL] >> CTRL_BLANK_UNTRACKED) & 1 and self.overlay_untracked:
+                entry &= ~(1 << (warp.ENTRY_WIDTH - 1))
             self.overlay = warp.Frame(entry, size & 0x7FF, (size >> 16) & 0x7FF,
                                       self.registers[ROADMAP_BASE], self.registers[ROADMAP_PHASE],
                                       self.registers[ROADMAP_ROW], self.overlay_phase,
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -37,6 +37,11 @@
 OVERLAY_DURING_FETCH = 4
 OVERLAY_PIPELINED = 8
 OVERLAY_FETCHES = 16
+OVERLAY_BLANK = 32
+OVERLAY_RECORD = 64
+OVERLAY_COMPARE = 128
+OVERLAY_LAST_ROW = 256
+OVERLAY_WRITE_CTRL = 512
 
 HOOK_PIX_RESET_AT_BEAT = 1
 HOOK_PIX_RESET_IN_TRANSFER = 2
@@ -47,6 +52,13 @@
 HOOK_PIX_RESET_SECOND_FRAME = 7
 HOOK_CORE_RESETS_IN_TRANSFER = 8
 HOOK_LITE_RESET_AFTER_CLEARS = 9
+HOOK_RESET_IN_OVERLAY = 10
+
+RESET_LITE = 1
+RESET_PIX = 2
+
+BLANK = 1 << m.CTRL_BLANK_UNTRACKED
+ZERO_TILE = m.tile_crc([0] * 256)
 
 ALL = 0xFFFFFFFF
 IDENTITY = (4096, 0, 0, 4096, 0, 0)
@@ -185,6 +197,34 @@
         self.op(OP_OVERLAY, len(tiles), flags, *words)
         self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + len(tiles) * 256 * m.CORE_NS + 500
 
+    def overlay_last_row(self, phase, mode):
+        """A background frame whose first tile is requested at its last row.
+
+        mode 0 is a step of the bench's search for the cycle in which the overlay hold rises,
+        mode 1 offers the request in that cycle. The tile must be the same whether the request
+        latches the frame before or is held for this one.
+        """
+        _, before = self.engine.tile(0, 0, True)
+        self.frame(phase, background=True)
+        _, after = self.engine.tile(0, 0, True)
+        if before != after:
+            raise SystemExit(f"{self.name}: the last-row tile depends on the frame that it latches")
+        self.op(OP_OVERLAY, 1, OVERLAY_LAST_ROW, mode, 1 << 16, after)
+        self.wait_pixels()
+        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + 256 * m.CORE_NS + 500
+
+    def overlay_write_ctrl(self, x, y, value, delta):
+        """First tile requested against a CTRL write whose response rises delta cycles after the
+        start of the acceptance cycle; the request takes the new value for delta at most 0."""
+        if delta <= 0:
+            self.engine.write(m.CTRL, value)
+        _, crc = self.engine.tile(x, y, True)
+        if delta > 0:
+            self.engine.write(m.CTRL, value)
+        self.op(OP_OVERLAY, 1, OVERLAY_WRITE_CTRL, value, delta, x | (y << 8) | (1 << 16), crc)
+        self.clock_ns = max(self.clock_ns, self.engine.busy_until_ns) + 256 * m.CORE_NS + 500
+        return crc
+
     def raster(self, start=(0, 0), count=None):
         size = self.engine.registers[m.FRAME_SIZE]
         columns = ((size & 0x7FF) + 31) // 32
@@ -577,6 +617,17 @@
 def case_untracked():
     s = Script("untracked", 8000)
     setup(s)
+
+    # the cycle in which the overlay hold rises, searched on 64 x 64 frames in phase 15, whose
+    # entry stays empty, then the timing of zero tiles from that empty entry
+    s.note(5)
+    s.write(m.FRAME_SIZE, (64 << 16) | 64)
+    for _ in range(6):
+        s.overlay_last_row(15, 0)
+    tiles = [(0, 0, True), (1, 0, False), (0, 1, False)]
+    s.overlay(tiles, OVERLAY_RECORD, fetched=[])
+    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
+    s.write(m.STATUS, 0xFF)
     s.markers(small_markers())
     place(s, TEMPLATES[2:3])
     reference(s, 1)
@@ -592,6 +643,61 @@
         s.frame(10, translation(0.25 * n, 0.0), background=True)
     s.wait_pixels()
     s.check_frame(10, [0])
+    if not s.engine.overlay_untracked or not s.engine.table.entries[10].valid:
+        raise SystemExit("untracked: the last frame of phase 10 must be untracked with a valid entry")
+
+    # the same frame with blank_untracked set: zero tiles with the empty entry's timing, no read
+    # and no event
+    s.note(6)
+    s.write(m.CTRL, 1 | BLANK)
+    s.overlay(tiles, OVERLAY_BLANK | OVERLAY_COMPARE, fetched=[])
+    s.read(m.STATUS, 0xFF)
+
+    # CTRL written against a first-tile request: a response that rises at the start of the
+    # acceptance cycle applies to it, one a cycle later only to the next overlay frame
+    s.note(7)
+    if s.overlay_write_ctrl(0, 0, 1, 0) == ZERO_TILE:
+        raise SystemExit("untracked: tile (0, 0) of phase 10 is zero")
+    s.overlay_write_ctrl(0, 0, 1 | BLANK, 1)
+
+    # a write during an overlay frame waits for the next first tile
+    s.overlay(tiles[1:])
+    s.overlay(tiles[:1], OVERLAY_BLANK)
+    s.write(m.CTRL, 1)
+    s.overlay(tiles[1:], OVERLAY_BLANK)
+    s.overlay(tiles[:1])
+
+    # lite reset alone during a blanked overlay frame, then the first access: the frame stays
+    # blank, the field reads 0 and the next overlay frame is drawn
+    s.note(8)
+    s.write(m.CTRL, 1 | BLANK)
+    s.hook(HOOK_RESET_IN_OVERLAY, RESET_LITE | (100 << 8))
+    s.overlay(tiles, OVERLAY_BLANK, fetched=[])
+    s.engine.reset_lite()
+    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
+    s.read(m.CTRL)
+    setup(s)
+    place(s, TEMPLATES[2:3])
+    enable_windows(s, 1)
+    s.overlay(tiles[:1])
+
+    # pixel reset alone during a blanked overlay frame, then the first access: the flag and
+    # the latched blank are kept
+    s.note(9)
+    s.write(m.CTRL, 1 | BLANK)
+    s.hook(HOOK_RESET_IN_OVERLAY, RESET_PIX | (100 << 8))
+    s.overlay(tiles, OVERLAY_BLANK, fetched=[])
+    s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
+    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
+    s.check_counters()
+
+    # a first tile accepted in the cycle in which the next frame's last row arrives latches the
+    # untracked frame before it, so it is blank. Held, it latches the new frame of phase 15,
+    # whose entry is empty. The search above found that cycle.
+    s.note(10)
+    s.write(m.FRAME_SIZE, (64 << 16) | 64)
+    s.overlay_last_row(15, 1)
+    s.write(m.FRAME_SIZE, (SMALL << 16) | SMALL)
 
     # frames at 1.25 times the stated interval are all tracked
     s.note(2)
@@ -600,6 +706,7 @@
         s.frame(11, translation(-0.5 * n, 0.25), background=True, gap_before=slow)
     s.wait_pixels()
     s.check_frame(11, [0])
+    s.write(m.CTRL, 1)
 
     # at half the stated interval every other frame is lost
     s.note(3)
@@ -608,6 +715,19 @@
         s.frame(12, translation(0.25, -0.5 * n), background=True, gap_before=fast)
     s.wait_pixels()
     s.check_frame(12, [0])
+    if not s.engine.overlay_untracked:
+        raise SystemExit("untracked: the last frame of phase 12 must be untracked")
+
+    # the engine disabled after that untracked frame: the overlay is blank, a frame sent while
+    # disabled changes neither phase nor flag, and the tracked frame after the enable is drawn
+    s.note(11)
+    s.write(m.CTRL, BLANK)
+    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
+    s.frame(11, translation(0.5, 0.5))
+    s.delay(2000)
+    s.overlay(tiles[:1], OVERLAY_BLANK, fetched=[])
+    s.check_counters()
+    s.write(m.CTRL, 1 | BLANK)
 
     # a frame 80 wide right after one 1,024 wide overruns the pixel FIFO while the filter
     # flushes: its beats are lost from the first full FIFO on, its fifth row never completes,
@@ -639,6 +759,7 @@
 
     # pixel reset alone in the middle of a frame: aborted and untracked
     s.note(1)
+    s.write(m.CTRL, 1 | BLANK)
     s.frame(2, translation(1.0, 1.0), background=True, model=False)
     s.hook(HOOK_PIX_RESET_AT_BEAT, 20 * 32)
     s.wait_pixels()
@@ -646,6 +767,18 @@
     s.delay(2000)
     s.check_counters()
 
+    # a frame cut in its third line by a pixel reset is untracked, but the overlay with
+    # blank_untracked set stays that of the fitted frame before it
+    s.frame(2, translation(1.0, 1.0), background=True, model=False)
+    s.hook(HOOK_PIX_RESET_AT_BEAT, 2 * 32 + 10)
+    s.wait_pixels()
+    s.engine.abort_frame(translation(1.0, 1.0), 2 * 32 + 10, phase=2)
+    if s.engine.store.frame_ends[-1]["tracked"]:
+        raise SystemExit("resets: the frame cut in its third line must be untracked")
+    s.delay(2000)
+    s.check_counters()
+    s.overlay(s.raster(count=2))
+
     # frames cut short by the next start of frame: one after two lines, before its first
     # filtered row, is untracked, and one after 40 lines is fitted without its window, which
     # had not completed. The start of frame that aborts each frame begins the next one.
@@ -668,12 +801,15 @@
     place(s, TEMPLATES[2:3])
     live(s, 1, 3, translation(0.5, -0.75))
 
-    # core reset alone in the middle of a tile: the phase table and counters are cleared
+    # core reset alone in the middle of a tile: the phase table and counters are cleared,
+    # CTRL with blank_untracked is kept
     s.note(3)
+    s.write(m.CTRL, 1 | BLANK)
     s.hook(HOOK_CORE_RESET_IN_TILE, 40)
     s.engine.reset_core()
     s.engine.write(m.DET_THRESHOLD, 0x13579BDF)
     s.check_counters()
+    s.read(m.CTRL)
     for phase in (1, 2, 3):
         s.read(m.PHASE_BASE + 32 * phase + 24)
     s.read(m.RESULT_BASE)
