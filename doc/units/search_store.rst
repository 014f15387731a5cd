Search store
============

The search store captures the eight 80 x 80 search windows and the eight
32 x 32 templates from the filtered pixel stream, holds them in 29 SRAM
macros, and serves them to the correlation array eight pixels a read. It
also keeps the per-frame settings in two context slots, decides whether a
frame is tracked, orders the scoring jobs and reports the end of each frame
to the fit unit. Every pixel is stored as the 8-bit offset-binary code that
the pre-filter delivers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``cfg_window_*``, ``cfg_template_*``
     - in
     - Register settings, latched at ``frame_start``.
   * - ``cmd_capture_template[7:0]``
     - in
     - One-cycle pulse per template k to capture.
   * - ``frame_start``, ``frame_phase``
     - in
     - Start of a tracked-candidate frame and its ECG phase bin.
   * - ``flt_*``
     - in
     - Filtered rows, four pixels a beat, at most one beat a cycle, no
       back-pressure.
   * - ``job_valid``, ``job_ready``, ``job_window``, ``job_slot``
     - out, in, out, out
     - A window ready for scoring and the context slot of its frame.
   * - ``rd_valid``, ``rd_ready``, ``rd_template``, ``rd_index``,
       ``rd_addr``
     - in, out, in, in, in
     - Word read. ``rd_addr`` is the window word (0 to 799) or the template
       word (0 to 127) of window or template ``rd_index``.
   * - ``rd_data_valid``, ``rd_data``
     - out
     - Read data, in request order.
   * - ``tpl_sum[k]``, ``tpl_sumsq[k]``
     - out
     - Sum of template k's pixels (18 bits) and of their squares (26 bits).
   * - ``res_valid``, ``res_window``, ``res_slot``
     - in
     - A result, which frees the window.
   * - ``fe_valid``, ``fe_slot``, ``fe_tracked``, ``fe_complete``,
       ``fe_phase``
     - out
     - End of a frame's capture.
   * - ``ctx_*[s]``
     - out
     - Settings of context slot s.
   * - ``fit_done_valid``, ``fit_done_slot``
     - in
     - The fit of the frame in that slot is done, which frees the slot.
   * - ``evt_untracked``
     - out
     - One-cycle pulse for every untracked frame, with its ``fe_valid``.

Memory map
----------

All 29 macros are 256 x 64 single-port SRAMs behind the memory wrapper. A
word holds eight pixels of one row, column c % 8 of the block in bits
[8(c % 8) + 7 : 8(c % 8)]. Window word n (row * 10 + column / 8, 0 to 799)
and template word n (row * 4 + column / 8, 0 to 127) are placed as follows.

.. list-table::
   :header-rows: 1

   * - Block
     - Location of word n
   * - Window k
     - global word g = 800 k + n, window macro g / 256, address g % 256
   * - Template k
     - template macro k / 2, address 128 (k % 2) + n

The 6,400 window words fill the 25 window macros exactly, so no word is
wasted. Each window spans four macros, and seven macros are shared by two
windows, the last rows of window k - 1 and the first rows of window k.

.. list-table::
   :header-rows: 1

   * - Window
     - First word (macro, address)
     - Last word (macro, address)
   * - 0
     - 0, 0
     - 3, 31
   * - 1
     - 3, 32
     - 6, 63
   * - 2
     - 6, 64
     - 9, 95
   * - 3
     - 9, 96
     - 12, 127
   * - 4
     - 12, 128
     - 15, 159
   * - 5
     - 15, 160
     - 18, 191
   * - 6
     - 18, 192
     - 21, 223
   * - 7
     - 21, 224
     - 24, 255

The shared window macros are 3, 6, 9, 12, 15, 18 and 21, and every template
macro is shared by two templates. A word that has never been captured reads
as whatever the macro holds.

Clamping
--------

At the first beat of a frame the store takes the frame's width W and height
H from ``flt_width`` and ``flt_height`` and clamps every position of the
frame's context slot:

* window x = min(x, W - 80), window y = min(y, H - 80);
* template x = min(x, W - 32), template y = min(y, H - 32).

A frame narrower or lower than 80 pixels captures no window, and its
window positions in the slot are left as written. ``ctx_window_x``,
``ctx_window_y``, ``ctx_template_x`` and ``ctx_template_y`` hold the clamped
positions from two cycles after the frame's first filtered beat until the
slot is freed, and the positions as written before that.

Capture
-------

The stream passes through four registered stages. Stage 0 registers the
beat, and the frame control tags it with its frame (open, tracked, slot and
phase). Stage 1 compares the beat with the clamped position of each window
and template of the tagged slot. Stage 2 writes the completed words and
advances the word counters. Stage 3 adds the beat to the template sums.

A block at column x starts in beat b0 = x / 4 of a row with shift
s = x % 4. Its word j (eight pixels from column x + 8j) is complete with
beat b0 + 2j + 1 when s is 0 and with beat b0 + 2j + 2 otherwise, so a block
completes at most one word every two beats. The word is taken from the
last three beats, twelve pixels with the oldest in the low bytes, starting
at byte 4 when s is 0 and at byte s otherwise. This is the byte realignment,
and it is the same for every block with the same shift, so only the
selection differs between writers. A row of a block is in the frame rows y
to y + 79 (window) or y to y + 31 (template). The word address is a counter
per block that starts at the frame's first beat and steps with every
complete word, so a block's words are written in word order.

A block's last word is the one that completes with its last row. A window
whose last word has been written is complete. A template whose last word has
been written has been captured.

A beat that arrives in the cycle of ``flt_abort`` is not captured.

Template sums
-------------

Sum t and Sum t² are formed from the stream while the template is captured.
Stage 1 computes the four squares of the beat, and stage 2 the total and the
prefix and suffix sums of its four pixels and of their squares. Each captured
template adds the whole beat, or at its first beat the pixels from column s
and at its ninth beat (when s is not 0) the pixels below column s. The sums
restart at the frame's first beat and are exact, because 1,024 x 255 is below
2^18 and 1,024 x 255² is below 2^26. A template is captured only while no
earlier frame needs it, and a window's job waits for its own template, so
``tpl_sum[k]`` and ``tpl_sumsq[k]`` do not move while a job uses template k.
After a capture that did not finish the sums are partial until the template
is captured again.

Store arbiter
-------------

Every macro takes one access a cycle. Capture writes come first, because the
stream cannot be stalled, and a read waits for a cycle in which its macro has
no write.

.. list-table::
   :header-rows: 1

   * - Requests that meet on one macro
     - Outcome
   * - One capture write and a read
     - The write is made and the read is issued in a later cycle.
   * - Two capture writes (a shared macro, both writers complete a word with
       the same beat)
     - The lower-numbered writer (window k - 1, or the even template) writes
       at once, the other is held in the macro's hold register and written in
       the next cycle. No writer can complete again in that cycle.
   * - A held write and a read
     - The write is made, the read waits.
   * - A capture write and a read of the same word
     - The read returns the word as it was before the write when it was
       issued first, and the new word otherwise. The correlation array never
       reads a window before its job, so this does not arise in operation.

Reads enter a two-entry queue (``rd_ready`` is high while it has room), then
an issue register that holds the macro and the address. A read is issued in
the first cycle in which its macro has no write, and every read goes to one
macro, so responses come back in request order. ``rd_data_valid`` follows
an unstalled request by six cycles. With no capture the store takes a read
every cycle.

Frames and context slots
------------------------

A frame has a record from ``frame_start`` until its ``fe_valid``. At
``frame_start`` the store takes a free context slot, the lower-numbered first,
and latches into it every window's position, enable, diaphragm flag and
weight and every template's position, sampling the settings in the cycle
after ``frame_start``. The frame's phase and the set of pending template
commands are latched with ``frame_start`` itself. A slot stays taken until the
fit unit gives ``fit_done_valid`` for it after its frame's ``fe_valid``, so a
later frame's settings never reach an earlier frame's scoring or fit. A
``fit_done_valid`` for a slot whose frame has not ended is ignored. A
frame that finds no free slot is untracked. The slot of a frame that an abort
drops is free from the second cycle after ``flt_abort``.

At the frame's first filtered beat the store decides whether it is tracked.
A frame is untracked when it has no slot or when an enabled window of it is
still held by an earlier frame, that is, captured and not yet freed by a
result or by being left out. An untracked frame captures nothing, its slot
is freed at once and its template commands stay pending. A tracked frame
captures its enabled windows (when W and H are at least 80) and holds them.
Rows that arrive with no frame record (a frame that ``CTRL.enable`` 0 kept
from ``frame_start``) are ignored.

A frame may start while the previous frame is still being captured, because
every beat carries the tag of its own frame and the slots are separate.

Template capture
----------------

A command for template k is pending until a tracked frame captures the
template. The frame latches the commands pending at its ``frame_start``,
including one in the same cycle. At the first beat, template k is captured
unless window k is held by an earlier frame, in which case the command stays
pending for a later frame. Two commands before one frame give one capture. A
template capture that an abort cuts short is pending again from the cycle of
``flt_abort``, and so are the commands of a frame that the abort drops. A
frame whose ``frame_start`` comes in any later cycle therefore takes them,
although the abort leaves the pipeline three cycles after ``flt_abort``. A
``frame_start`` in the cycle of ``flt_abort`` starts a frame that this abort
drops.

Jobs
----

Window k of a tracked frame is ready when it is complete and, if the frame
captures template k, the template has been captured too. Ready windows are
offered on ``job_*`` oldest first, and windows that become ready with the
same beat in window order. A job is offered only while no held write is
pending, so its data is in the macros. The window stays held until a
``res_valid`` for it, which must name a held window and its slot.

End of frame
------------

At the frame's ``flt_eof``, or at ``flt_abort``, ``fe_valid`` is given one
cycle after the end reaches stage 2. ``fe_complete`` holds the windows that
are or will be offered as jobs. Windows that did not complete, or whose
template capture did not finish, are left out and freed. A tracked frame
then waits in its slot for the fit. For an untracked frame ``fe_tracked`` is
0, ``fe_complete`` is 0, ``fe_slot`` is 0 and carries no meaning, and the fit
unit gives no ``fit_done_valid`` for it. ``fe_phase`` is the frame's phase bin
in both cases.

``flt_abort`` ends every open frame: the frame being captured, with the
windows it completed, and a frame that has had ``frame_start`` but no
filtered row, which is then untracked and ends one cycle after the other.

Frame rate for tracking
-----------------------

Every frame is tracked when each frame's windows have been scored before the
next frame's first filtered row. In the worst case every window ends on a
frame's last row, so the eight jobs start at its end. A job takes
P(L) = (2,304 / L + R) x (1,024 + 64) cycles, with R refinement passes (three
for Ly = 1, two for Ly = 2, one for Ly = 4). Every frame is therefore tracked
when the time from a frame's last input line to the next start of frame is
at least 8 P(L). The next frame's first four input rows, which come before
its first filtered row, cover the flush of the last rows and the store's
latency of a few cycles. The shortest frame interval is the frame's input
time, H x W / 4 pixel-clock cycles (8 core cycles each), plus 8 P(L).

.. list-table::
   :header-rows: 1

   * - L (Lx x Ly)
     - P(L), cycles
     - 8 P(L), cycles
     - 8 P(L), ms
     - interval at 1024 x 1024, ms
     - interval at 512 x 512, ms
   * - 16 (16 x 1)
     - 159,936
     - 1,279,488
     - 0.914
     - 2.411
     - 1.288
   * - 24 (24 x 1)
     - 107,712
     - 861,696
     - 0.615
     - 2.113
     - 0.990
   * - 32 (16 x 2)
     - 80,512
     - 644,096
     - 0.460
     - 1.957
     - 0.834
   * - 48 (48 x 1)
     - 55,488
     - 443,904
     - 0.317
     - 1.814
     - 0.691
   * - 64 (16 x 4)
     - 40,256
     - 322,048
     - 0.230
     - 1.727
     - 0.604

Windows that end higher in the frame are scored during its capture, and
frames then track at shorter intervals. The slot rule adds no limit, because
a frame's fit follows its last result and is done long before the frame
after next starts. Faster frames are untracked and counted.

Reset
-----

The core reset empties both slots, every frame record, every held window and
pending command, the read queue and the job order, and clears the template
sums. The macros, the slot settings and the word counters are not reset.
After a reset every template must be captured again before its sums and
contents have a meaning.

Assertions in the RTL check that a held write never meets a new one, that no
read is issued with a write, that ``frame_start`` does not come while a frame
waits for its first row, that a result names a held window of its slot, and
that a frame's first beat does not arrive while the previous one is open.

Size
----

Synthesis of the unit alone at the SS corner with LVT cells and a 714 ps
clock gives 32,126 cells including the 29 macros, 7,410 of them registers
(revision a38115d, before the wrapper clock gates and the scored bits of the
end report). The macro banks take 15,657 of them (428 cells for a bank with one writer and
723 for one with two), because each memory wrapper holds 140 registers with
load enables. The rest is the capture pipeline, the per-writer byte
selection, the template sums, the context slots and the read path. The
synthesis estimate of the layout meets the clock with no margin. Its longest
paths are the row compare into the last-word flags and the high fan-out of
the hold select in a shared bank, whose buffers are left to placement. In the
block's synthesis of the frozen RTL (973a021, ``make synth``) the unit has
7,402 registers and 87 clock gates.

Model and verification
----------------------

The reference model (the search store part of the model) keeps the macro
contents word by word, the sums, the slot and window state and the pending
commands, and gives for each frame its end report and its jobs in order.
The unit testbench streams the model's frames into the RTL, plays the
correlation array and the fit unit, and checks every captured word through
the read port, the sums at each job and at the end, the context slots, the
job order and slots, the end reports and the untracked count. Its cases are:

* capture: every shift, windows and templates clamped at the right and
  bottom edges, then a smaller frame with one window disabled;
* abort: an abort in row 90 with incomplete windows and templates, the
  recapture of those templates, and an abort before the first filtered row;
* untracked: unscored windows, both slots taken, a deferred template and a
  window whose job waits for a template below it;
* overlap: one beat a cycle, a start of frame inside the previous frame,
  reads of window 4 timed to meet the writes of window 3's last rows in
  macro 12 (the bench checks that reads waited), and a frame without
  ``frame_start``;
* edges: windows ending on the last row and column at every shift, and a
  frame of 64 x 72 that captures templates only;
* reset: a core reset in mid-frame with every window held and both slots
  taken, then a frame that is tracked in slot 0 and captures everything;
* early: a window answered near row 85 of a 160-row frame, while the stream
  goes on, must still be in ``fe_complete`` at the frame end;
* order: window 5 waiting ahead of window 0, windows 2 and 5 ready with the
  same beat ahead of window 0, and an offer that waits through held writes;
* phase: ``frame_phase`` changed after ``frame_start`` of a tracked frame and
  of one aborted before its first row, each frame end reporting the phase at
  its start;
* handover: a template capture cut short in its rows and a ``frame_start`` 0
  to 4 cycles after ``flt_abort``, then the frame after the one that captures
  the template, which must not capture it again, and a ``frame_start`` in the
  cycle after an abort that drops a latched frame, which takes that frame's
  command and the other slot.

In every case a job offer that is not taken must be offered again in the next
cycle with the same window and slot, unless a held write is pending. All eleven
pass on the RTL of release 1.3. The first run showed a fault, fixed since, in which an
untracked frame wrote the templates of the slot's previous frame. The early
case reported ``fe_complete`` 02 instead of 03 on the RTL before the scored
bits were added to the end report.
Not covered by a test: two frames whose ends reach the store within two
cycles, and a reset at its minimum length in every cycle of a frame.
