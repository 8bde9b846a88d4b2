=======================
rvc_slice specification
=======================

The slice stores 32 rows of two radar pictures (radar A and radar B, 256 cells a row) and
composes them with a chart layer and a target-trail layer into 24-bit RGB video, one pixel per
core cycle. The chip carries eight slices, and each owns its 32 rows of both pictures. Each
radar's rows live in four SRAM banks. Spoke words from the scan converter are merged into the
banks by a peak-hold read-modify-write on one port of each macro, while the display reads the
banks through the other port.

The slice is one hardened block on sky130hd, implemented flat. About 50,200 placed cells
(placement of the frozen netlist, commit a1ecc90) and eight macros fit one run of a few hours, and a hierarchy
would add abstracts and split budgets for no gain. What is seen at the ports and registers is
specified in *rvc_slice interface*.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - ``core_clk`` 75 MHz (13.333 ns) at ss_100C_1v60
   * - Fabric clock
     - ``hclk`` 50 MHz (20 ns), asynchronous to ``core_clk``
   * - Scan shift
     - 25 MHz (40 ns) on both clocks
   * - Clock uncertainty
     - 0.4 ns for setup, 50 ps for hold, at every corner including the fast one
   * - Port budgets
     - *rvc_slice interface*, section Ports
   * - Throughput
     - one pixel per core cycle over a 1,024-pixel line (``line_cycles`` at most 1,024)
   * - First-pixel latency
     - ``first_pixel_cycles`` at most 17
   * - Size
     - about 37,000 placed cells and eight SRAM macros in the requirements, corrected to the
       measured size (section Size)
   * - Static IR drop
     - at most 2% per rail, with 6 mW for each SRAM macro
   * - Wire-delay correlation
     - estimated wire delay within 10% of extracted, averaged over the 500 worst setup paths
   * - Global-route correlation
     - global-route WNS within 0.3 ns of extracted
   * - CTS margin
     - no endpoint that meets its CTS-stage margin misses setup after extraction

The bench's workload run prints ``FIGURE line_cycles N`` and ``FIGURE first_pixel_cycles N``.
``line_cycles`` is the number of core cycles from the output handshake of a line's first pixel
to that of its last, counted inclusively (1,024 at full rate), for the worst line of the
workload. ``first_pixel_cycles`` is the cycle number of the pixel handshake that carries
``pix_sol`` less that of the chart handshake that carries ``chart_sol``, for the worst line,
with every stream ready.

The figures measured so far are these. Figures on macro paths rest on the typical-only SRAM
model and are estimates. The first full pass is the frozen netlist routed through three diode
rounds, before its ECO, judged by a whole sign-off run (run *First full pass*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - ``line_cycles``
     - 1,024
     - sign-off bench, first full pass
   * - ``first_pixel_cycles``
     - 16
     - sign-off bench, first full pass
   * - cells at synthesis, ``WBUF_DEPTH`` 16
     - 48,820
     - release run of commit 269846b
   * - placed cells, before the clock tree and hold buffers
     - 50,196
     - placement, commit a1ecc90
   * - utilization on the L-shaped core, placed and routed
     - 47.2%, 49.3%
     - placement (a1ecc90), first full pass
   * - setup worst slack at ss_100C_1v60, extracted, 5% OCV and 0.4 ns uncertainty
     - +0.533 ns
     - first full pass, final stage
   * - hold worst slack at ff_n40C_1v95, extracted
     - -0.0007 ns at one endpoint
     - first full pass, sign-off
   * - static IR drop, 6 mW a macro
     - within 2% (estimate)
     - first full pass, sign-off
   * - global-route against extracted wire delay, 500 worst paths
     - -5.8%
     - first full pass
   * - global-route WNS against extracted
     - 0.289 ns apart
     - first full pass
   * - endpoints that meet the CTS margin and miss after extraction
     - none
     - first full pass

The bench reached 99.25% of the RTL's lines and 98.64% of its branches and caught every drawn
mutant. The misses of the first full pass are listed in ``signoff/pending``.


Data flow
=========

Spoke words enter on two streams, one per radar. Each goes through its radar's write buffer to
one of that radar's four banks, where port 0 merges it into the stored word. The scroll and
decay unit of each radar starts clears and decay passes, which use the same port 0. The
compositor follows the chart stream. For each chart word and its trail word it reads the radar
cells on display through port 1, looks up their colours and blends the four layers into one
output pixel. The AHB-Lite registers sit on ``hclk`` and reach the core-domain register file
through a four-phase bridge, which is the only path between the clocks.

::

   spoke A --> rvc_spoke_write A --> banks 0-3 port 0 <-- rvc_scroll_decay A
   spoke B --> rvc_spoke_write B --> banks 4-7 port 0 <-- rvc_scroll_decay B
                                     banks 0-7 port 1
                                          |
   chart, trail --> rvc_compositor <------+ --> pixel
                          ^
   AHB-Lite --> rvc_ahb_regs (hclk | bridge | core_clk register file) --> all units


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Module
     - Job
   * - spoke write (two)
     - ``rvc_spoke_write``
     - skid buffer, ``WBUF_DEPTH``-entry FIFO, range check, dispatch to the radar's four banks
   * - bank (eight)
     - ``rvc_bank`` with ``rvc_bank_merge``
     - port-0 arbiter and read-modify-write for spoke, decay and clear, port-1 display read
       with its capture register
   * - scroll and decay (two)
     - ``rvc_scroll_decay``
     - offsets in effect, exposed cells and their clear, decay timer
   * - compositor
     - ``rvc_compositor`` with ``rvc_compositor_address`` (one per radar),
       ``rvc_compositor_read_queue`` (one per radar) and ``rvc_compositor_blend`` (four)
     - chart and trail pairing, line and pixel counters, display addresses, read queues, cell
       select, palette lookup, layer order, four blend stages, output
   * - registers
     - ``rvc_ahb_regs`` with ``rvc_ahb_slave`` (``hclk``) and ``rvc_regs_core``
       (``core_clk``)
     - AHB-Lite slave, bridge, core-domain register file and palettes
   * - wrappers and skid buffer
     - ``rvc_sram``, ``rvc_clock_gate``, ``rvc_sync``, ``rvc_reset_sync``,
       ``rvc_skid_buffer``
     - macro, ``sky130_fd_sc_hd__sdlclkp_2`` clock gate, two-flop synchronizer, reset
       synchronizer with test bypass, two-entry skid buffer with registered ready and valid

``WBUF_DEPTH`` is a parameter of ``rvc_slice`` and ``rvc_spoke_write``. It may be set from 16
to 48, and its default is 16, the depth that the first synthesis chose (section Size).


Spoke write
===========

The spoke word format is given in *rvc_slice interface*, section Spoke words. Each word enters
through a two-entry skid buffer whose ready is a register, and waits in a FIFO of
``WBUF_DEPTH`` entries. The last FIFO entry is a head register, which keeps the wide read
multiplexer of the other entries out of the drop and dispatch decisions. Words leave the FIFO
in order. A word for rows 32 to 63 (``row[5]`` set) lies outside the slice, so it is dropped and
counted, which lets the same format serve a 64-row derivative. Every other word goes through a
dispatch register to the bank that ``wcol[1:0]`` selects, on one request bus shared by the
radar's four banks, and leaves when that bank takes it into its holding register. A word whose
mask is zero still takes an operation and changes nothing. The stream's ready falls when the
skid buffer is full, which happens once the FIFO is full. The FIFO entries sit behind their own
clock gates, so the unit has a ``scan_en`` input for their test enable.

The write buffer also keeps the order across a scroll. When the scroll unit applies an update
that exposes cells, it sends a frame mark one cycle after that frame start. The buffer counts
the words accepted up to and including the cycle of the mark as words before it, and reports
when all of them have been dispatched or dropped. Words after the mark wait while the scroll
unit holds them. From core reset until the initial clear is done, the buffer accepts words and
dispatches only those before a frame mark, which wait in the banks' holding registers.


Banks
=====

Mapping and word format
-----------------------

Banks 0 to 3 hold radar A and banks 4 to 7 radar B. Cell ``i`` of a spoke word for word column
``wcol`` lies in memory column ``mc = 4*wcol + i`` (0 to 255). The bank within the radar is
``wcol[1:0]`` (that is ``mc[3:2]``), and the SRAM address is ``{row[4:0], wcol[5:2]}``. Byte
``i`` of an SRAM word holds cell ``i``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - SRAM word bits
     - Content
   * - ``[8i+3:8i]``
     - live level of cell ``i``
   * - ``[8i+7:8i+4]``
     - persistence level of cell ``i``

For example, a radar B word with row 5 and ``wcol`` 37 goes to bank 4 + (37 mod 4) = 5, at
address 5 x 16 + 9 = 89, and its cells are memory columns 148 to 151.

Port 0
------

Every operation on port 0 is a read-modify-write of the whole word. The arbiter grants an
operation at edge ``t - 1``, where the bank loads its operands (address, mask, levels, steps and
clear mask) and holds them through the write edge, so the merge sees only registered operands.
The bank reads at edge ``t``, merges in the half period after the read data appears, and writes
the merged word with all four byte enables set at edge ``t + 1``. The next grant is at ``t + 1``,
so the next operation reads at ``t + 2`` and sees the write without forwarding. A bank thus
completes one operation every two cycles. The spoke stream sustains one word a cycle as long as
successive words fall in different banks, and one word every two cycles when they all fall in
one bank.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Merge, for each cell of the word
   * - spoke
     - where the mask bit is set, ``live = max(live, level)`` and
       ``persistence = max(persistence, level)`` (peak hold)
   * - decay
     - ``live`` less the live step and ``persistence`` less the persistence step, each
       saturating at zero
   * - clear
     - both levels set to zero where the cell is exposed, others kept
   * - initial clear
     - both levels set to zero

The arbiter gives clears first place. When a decay operation and a spoke word both wait, they
alternate, so a decay pass takes at most every other operation while a spoke word waits.
Otherwise the one that waits goes. A clear or decay pass visits addresses 0 to 511 in order,
one operation per word. The cell ``i`` at address ``a`` of bank ``b`` (0 to 3 within the
radar) lies in memory column ``4*{a[3:0], b} + i`` and memory row ``a[8:4]``.

A clear sweep waits two cycles after its start, while the bank forms the ends of the exposed
ranges and the first word's mask. The bank drops a clear start that arrives during the initial
sweep, because that sweep zeroes every cell anyway, and the scroll unit therefore starts no
clear before ``init_done``. A decay start that finds a pass running is ignored, and the scroll
unit sends none then.

Port 1
------

Port 1 serves the display. It reads only when the display moves to a new word, which a
``chart_sof`` word inside the window also does. The capture register loads at the edge after the
macro latches the address and holds until the next read's capture. The read data then enters a
three-entry read queue of its radar at the compositor, two edges after the read, whether the
pipeline advances or not. With very short lines, reads of one bank can come one slot apart, so
the capture register alone could not hold a word while the pipeline is stopped. The queue is
also the retiming register between the far banks and the compositor.

The macro's read port returns undefined data when port 0 writes the same word at the edge
where port 1 latches its address. At every write edge the bank therefore registers the word
that port 0 read, together with the operation's levels, mask, clear mask and decay flag, and a
second merge forms the written word again from these registers in the following cycle. On that
match the capture register loads this word in place of the macro's output, at its usual edge,
so the display sees the new word. The decay steps are not copied, because a new decay pass can
load them no earlier than that capture edge. Both chip selects are held inactive while
``scan_en`` is high, so a shift cannot write a bank.

Read timing
-----------

The macros latch their inputs at the rising edge, and read data appears after the falling
edge. The port-1 capture register and the port-0 merge into ``din0`` both have the half period
less the access time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - half period
     - 6.667
   * - access time, 0.529 ns at the largest load in the typical view, with the 10% derate
     - -0.582
   * - setup uncertainty
     - -0.400
   * - left for the capture register's or ``din0``'s setup and the logic
     - 5.685

That leaves about 5.5 ns after the capture register's setup, so the merge logic sits at the
port-0 pins, where ``dout0`` and ``din0`` interleave on one edge, and the capture register sits
at the port-1 pins. The stored nibbles pass one 4-bit subtractor and two multiplexer levels on
their way to ``din0``. The macros have only a typical view, so all figures on macro paths are
estimates.

A trial global route after the first placement (commit 05db569) had no overflow but missed
setup by 2.734 ns on the bank merge paths, from ``dout0`` through the merge to a register that
then held the merged word for the display. That register now takes the read word itself, with
no logic in front of it, and the second merge has a whole cycle, so only ``din0`` depends on the
merge in the half period. These figures are estimates on the typical-only model.


Scroll and decay
================

Offsets and exposed cells
-------------------------

Each radar has a column offset (8 bits) and a row offset (5 bits) in effect. Display row ``r``
and display column ``dc`` show memory row ``(r + row_offset) mod 32`` and memory column
``(dc + col_offset) mod 256``. An AHB write of ``SCROLL_x`` posts an update. At the next frame
start (the cycle in which the compositor takes the chart and trail pair that carries
``chart_sof``), if no clear of that radar is pending or running, the update is applied and its
offsets take effect for the frame that starts. A pending update that meets a frame start while
a clear is pending or running waits for a later frame start. A later write replaces a pending
update.

A modulo offset does not tell which way the picture moved, so each axis carries a direction
bit. From the offset ``o`` in effect and the new offset ``n`` on an axis of ``N`` positions
(256 columns or 32 rows), the exposed positions are these.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Direction bit
     - First exposed position
     - Number of positions
   * - 0 (offset increased)
     - ``o``
     - ``(n - o) mod N``
   * - 1 (offset decreased)
     - ``n``
     - ``(o - n) mod N``

A cell is exposed when its memory column or its memory row is exposed, or when ``clear_all``
is set, which exposes all cells. If nothing is exposed no clear runs. For example, a column
offset moving from 0 to 255 with ``col_dir`` 1 exposes only column 255, while with ``col_dir``
0 it exposes columns 0 to 254. A row offset moving from 0 to 20 with ``row_dir`` 0 exposes rows
0 to 19.

From the frame start that applies the update until its clear has finished, the compositor
shows the exposed cells as level zero. It decides this in the input stage, where it issues the
port-1 read of the word, and the decision travels with the word through the read queue and the
select stage's register of the word on display until its last pixel. Because the scroll unit
changes the offsets at the edge that takes the ``chart_sof`` word, the first read of the frame
already uses the new offsets.

Scrolling across slices
-----------------------

In the chip, slice ``s`` holds rows ``32s`` to ``32s + 31`` of both pictures, and each radar's
picture scrolls by a row offset ``g`` over its 256 rows, so that window row ``w`` shows picture
row ``(w + g) mod 256``. A slice can show only the rows that it holds. The chip therefore sends
the lines ``3w`` to ``3w + 2`` of window row ``w`` to the slice that holds that picture row,
slice ``((w + g) mod 256) / 32``. Each slice takes its 96 lines in window order, with
``chart_sof`` on the first of them in each chip frame. The slice that holds row ``g`` shows its
rows ``g mod 32`` to 31 at the top of the window and, after a pause in its chart and trail
streams, its rows 0 to ``(g mod 32) - 1`` at the bottom.

For each move of ``g`` the chip's software writes ``SCROLL_x`` of every slice. The slice that
holds row ``g`` gets the row offset ``g mod 32``, and every other slice gets 0. ``row_dir`` gives
the direction of the move in every slice, and ``clear_all`` is set in each slice that the move
passes whole. The column offset and ``col_dir`` are the same in every slice. The rows that each
slice then exposes (section Offsets and exposed cells) are exactly the picture rows that the
move passed, which leave the window at one edge and enter it at the other as new ground, and
every other row keeps its levels. A slice that the move passes whole keeps the row offset 0, so
only ``clear_all`` clears it.

.. list-table::
   :header-rows: 1
   :widths: 15 10 40 35

   * - Move of ``g``
     - Slice
     - ``row_offset``, ``row_dir``, ``clear_all``
     - Rows cleared, as picture rows
   * - 30 to 34
     - 0
     - 0 (from 30), 0, 0
     - 30 and 31
   * - 30 to 34
     - 1
     - 2 (from 0), 0, 0
     - 32 and 33
   * - 40 to 0
     - 0
     - 0 (from 0), 1, 1
     - 0 to 31
   * - 40 to 0
     - 1
     - 0 (from 8), 1, 0
     - 32 to 39

The other slices keep the row offset 0 and expose no rows. After the move from 30 to 34, slice 1
shows its rows 2 to 31 on window rows 0 to 29, slices 2 to 7 and then slice 0 follow, and slice 1
shows its rows 0 and 1 on window rows 254 and 255. Window rows 252 to 255 hold the four rows just
cleared.

The chip changes its line order at a chip frame start, and a move takes effect in every slice
in that same frame. In this line order the first line of every slice lies at window line 672 or
earlier, so the software writes the sixteen ``SCROLL_x`` registers of a move (eight slices, two
radars) after line 672 has started, and each write must end with OKAY before the next chip frame
starts. Each slice then applies the update at its first frame start of the new chip frame. Its
clear has ended long before its next frame start, which is at least 96 lines later.

Both radars of a line come from one slice, so the line order can follow only one ``g``, and the
two radars must move by the same number of rows. Their column offsets are free. Radars that
move apart are an open limitation (section Open limitations). With a fixed line order, where
slice ``s`` always takes lines ``96s`` to ``96s + 95``, no row offsets can serve, because after
any move the window rows of each slice need rows that another slice holds.

``checks/chip_scroll.sh`` builds eight slices of the reference model in Verilator, programs them
by this rule through 44 moves and compares every pixel of both radars in the 768-line window
with a model of the whole picture after each move. The moves run both ways, across slice
borders and by more than 32 rows, among them ``g`` from 0 to 1, 31 to 32, 30 to 34, 32 to 31
and 0 to 40, and back. At commit 3f58538 with the check added, all 90 comparisons passed.
``tests/cases/chip_scroll_faults.sh`` shows the check failing with one row offset in every
slice (88 of 90 comparisons) and with the rule under the fixed line order (76 of 90).

Order of spoke words and clears
-------------------------------

Spoke words accepted before the frame start that applies an update are written before the
clear, and words accepted after it wait for the clear. When an update with exposed cells is
applied, the scroll unit marks the write buffer and holds the later words back. Once the
earlier words have been dispatched or dropped, the four banks have finished their spoke
operations and ``init_done`` is set, it starts the clear in all four banks at once. Each bank
sweeps its 512 words. When all four are done, the masking ends and the held words go. The mark
is a register, so it reaches the write buffer one cycle after the frame start, and a word
accepted in that cycle still counts as before it. Words accepted in the cycle of the frame start
or the next one are therefore written before the clear, and later words after it.

The same clear, with all cells exposed, runs in all eight banks once on leaving core reset,
before any spoke or decay operation, because the macros power up with unknown contents. Both
radar layers are transparent until it ends (``init_done`` in ``STATUS``).

Offset changes and the scan converter
-------------------------------------

The scan converter computes the memory row and word column of each spoke word from the offsets
in effect. A word computed with the old offsets and accepted after the frame start that applies
an update waits for the clear and is then written. When it falls on cells that the update
exposed, which the new offsets show at the opposite edge of the picture, it stays there as a
false echo until it decays, and the slice cannot tell it from a new echo. No word computed with
the old offsets may therefore be accepted after that frame start. The converter and the
software keep this order for each update of a radar:

1. The converter stops offering words on the radar's spoke stream. A word that it has offered
   cannot be withdrawn, so the software waits until the converter reports that its last word
   has been taken and ``spk_x_valid`` is low.
2. The software writes ``SCROLL_x``.
3. The software reads ``STATUS`` until ``scroll_x_pending`` is 0.
4. The converter resumes and computes every later word with the new offsets.

The write sets ``scroll_x_pending`` before its OKAY, and the bit falls at the frame start that
applies the update. A read returns the state at the core edge where it is performed, so a read
that returns 0 comes after that frame start. Words accepted before the write are written before
the clear, which zeroes those on exposed cells, and words accepted after step 3 wait for the
clear. An update that meets a clear of the radar still pending or running waits for a later
frame start, and the bit stays set until then. ``clear_x_busy`` cannot stand in for the bit,
because an update that exposes nothing starts no clear. Nor can a read of ``SCROLL_x``, which
returns the value written whether it is pending or applied.

The stream stays idle from step 1 until the update applies, usually at the next frame start,
and the converter keeps the words that it computes meanwhile. No port is needed for this. The
bench follows the order in ``+test=scroll_hold`` and checks every exposed cell after each
update (section Verification).

Decay
-----

The decay timer of each radar counts core cycles from ``init_done``. Every
``max(64, period) x 64`` cycles, with ``period`` from ``DECAY_PERIOD_x``, it requests a pass
if decay is enabled. A pass starts when no pass of that radar is running, and at most one
request waits. The steps are sampled when the pass starts. A pass visits each word of the
radar's four banks once. The request and the start are registers, so at the minimum period the
first pass starts 4,097 cycles after ``init_done`` rises, and later passes follow every 4,096
cycles unless a clear holds one up.

When a spoke word waits at each operation, decay gets every other one, so a pass lasts at most
512 x 2 x 2 = 2,048 cycles. The period's floor of 64 x 64 = 4,096 cycles is twice that, so a
pass always ends before the next request unless a clear holds it up. The reset period,
1,024 x 64 = 65,536 cycles, is 0.87 ms.

Worst spoke stalls
------------------

During a decay pass, each bank alternates between a decay and a spoke operation, so words for
one bank leave the FIFO once every 2 + 2 = 4 cycles. A full FIFO then frees an entry at least
every four cycles, whatever banks the words fall in, and ``spk_x_ready`` is never low for more
than 4 consecutive cycles.

A scroll clear stops the stream for longer. The words accepted before the mark drain first. At
most ``WBUF_DEPTH`` + 4 of them lie ahead of the clear: two in the skid buffer, ``WBUF_DEPTH``
in the FIFO with its head register, one in the dispatch register and one in the bank's holding
register. They take at most 4 cycles each when they all fall in one bank during a decay pass.
Then the clear sweeps 512 words at two cycles a word. Meanwhile the FIFO fills with later words
and the ready stays low. We allow 8 cycles for the hand-over into the sweep (the last earlier
word's operation, the start pulse and the two cycles in which the bank forms the exposed
ranges) and 8 for the hand-over out of it (release of the held words, head, dispatch and the
ready register).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Stall
     - Arithmetic
     - Cycles
   * - longest ``spk_x_ready`` low during a decay pass
     - 2 + 2
     - 4
   * - longest ``spk_x_ready`` low during a scroll clear
     - 8 + 512 x 2 + 8
     - 1,040
   * - frame start to the first later word, 16 entries (as built)
     - (16 + 4) x 4 + 1,040
     - 1,120
   * - frame start to the first later word, 48 entries
     - (48 + 4) x 4 + 1,040
     - 1,248
   * - longest ``spk_x_ready`` low after core reset (initial clear)
     - 8 + 512 x 2 + 8
     - 1,040

A clear takes first place over a decay pass, so a pass that meets a clear pauses for it. The
bench checks the first two bounds (``+test=decay`` and ``+test=scroll``) and the last one
(``+test=resets``), and all three held at commit 85e545d.


Compositor
==========

Display addressing
------------------

The chart stream sets the timing, and the compositor takes one chart word and one trail word
together (pairing and frame alignment are given in *rvc_slice interface*, section Chart and
trail). A line is 1,024 chart words. The column counter ``x`` is 0 at a chart word with
``chart_sol`` and counts up from there, saturating at 1,024. The line counter is 0 at a chart
word with ``chart_sof`` and counts up at each ``chart_sol``, saturating at 127.

Lines 0 to 95 of a frame show radar rows 0 to 31 at 3x, and later lines show chart and trail
only. The radar layers are visible where ``window_x <= x < window_x + 768`` and ``x < 1024``.
There the display row is ``r = line / 3`` and the display column is
``dc = (x - window_x) / 3``, both rounded down. Each memory column ``mc`` then gives the bank
``mc[3:2]``, the address ``{memory row, mc[7:4]}`` and the cell ``mc[1:0]``.

For example, with ``window_x`` 128, column offset 10 and row offset 3, pixel 500 of line 40 is
display column (500 - 128) / 3 = 124 of display row 13. That is memory column 134 and memory
row 16, so the cell is cell 2 of the radar's bank 1, at address 16 x 16 + 8 = 264.

Each cell covers 3 x 3 pixels, so a word serves 12 pixels of a line, and port 1 of each radar
reads 64 words a line (65 when the column offset is not a multiple of 4).

Colour
------

There are four palettes of 16 ARGB8888 entries, a live and a persistence palette for each
radar. For each radar, the cell's live level selects an entry of the live palette, unless it is
zero, when the persistence level selects from the persistence palette. A cell shown as level
zero therefore takes persistence entry 0. A radar layer is fully transparent (alpha 0) outside
the window, on lines 96 and later, when its enable in ``CTRL`` is 0, or when ``init_done`` was
0 at the port-1 read of its word.

The chart word is ARGB8888 as it comes. The trail word is ARGB4444, and each 4-bit field
``v`` is expanded to ``17 x v`` (``0xA`` becomes 170). A disabled chart or trail layer has
alpha 0. The palettes are flip-flops, one clock gate per entry.

Blending
--------

Four blend stages lay the layers over ``BACKGROUND``. Stage ``k`` (0 to 3) takes the layer that
field ``k`` of ``LAYER_ORDER`` names as its top and the result of stage ``k - 1`` as its bottom,
with ``BACKGROUND`` as the bottom of stage 0. The reset order puts chart at stage 0, then radar
B, radar A and trail on top. A layer named in two fields is blended twice. For each channel,
with the top layer's alpha ``a``,

::

   out = floor((a * top + (255 - a) * bottom + 127) / 255)

Because 255 is odd, the exact quotient cannot end in one half, so this is the exact quotient
rounded to the nearest integer. An alpha of 255 gives ``top`` and an alpha of 0 gives
``bottom``.

Each blend stage takes two cycles. Since ``255 - a`` is the bitwise inverse of ``a``, the sum
``a * top + (255 - a) * bottom`` has eight partial products, where product ``i`` is ``top`` or
``bottom`` shifted by ``i``, chosen by bit ``i`` of ``a``. The first cycle adds them and the
constant 128 in a carry-save tree and registers the sum and carry rows. The second cycle
divides by 255 as

::

   u   = a * top + (255 - a) * bottom + 128
   out = (u + (u >> 8)) >> 8

and registers the result. ``u`` is at most 255 x 255 + 128 = 65,153, so every row and partial
sum fits 16 bits. We checked that this equals the rounded quotient above for every sum from 0
to 65,025, which covers every input.

As an example, take ``BACKGROUND`` 0x102030, a chart word 0x80C86432, both radar layers
transparent, and a trail word 0x8F00, which expands to alpha 136 and RGB 0xFF0000.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stage
     - R
     - G
     - B
   * - chart, a = 128
     - (25,600 + 2,032 + 127) / 255, so 108
     - (12,800 + 4,064 + 127) / 255, so 66
     - (6,400 + 6,096 + 127) / 255, so 49
   * - radar B and A, a = 0
     - 108
     - 66
     - 49
   * - trail, a = 136
     - (34,680 + 12,852 + 127) / 255, so 186
     - (0 + 7,854 + 127) / 255, so 31
     - (0 + 5,831 + 127) / 255, so 23

The pixel is 0xBA1F17. Note that the green channel rounds up, from 30.8 to 31, where
truncation would give 30.

Pipeline
--------

The pipeline has a fixed depth and advances on one registered enable, the ready of the output
skid buffer, so it stops as a whole when the pixel stream is held. The enable is low from the
edge at which a pixel enters the output skid buffer's second entry, which needs ``pix_ready``
low with a pixel held, until that pixel moves on. Until then the pipeline advances and takes
pairs, also while ``pix_ready`` is low. The chart and trail skid buffers take up the words in
flight, so each ready and valid at a port comes from a register and no path runs from one port
to another. Display reads return on a fixed schedule while the pipeline is stopped, and the read
queues keep them.

The table follows the first word of a line with every stream ready. Each row is the cycle in
which that word's data sits in the register named, counted from the chart handshake.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - chart handshake of the word with ``chart_sol``
   * - 1
     - chart and trail skid buffers. The pair is taken and the counters step at the end of the
       cycle.
   * - 2
     - input stage. Display addresses and read enables go to the banks, and the level-zero and
       transparent decisions are made.
   * - 3
     - the macros have latched the address, and read data appears after the falling edge
   * - 4
     - bank capture registers
   * - 5
     - read queues at the compositor, the retiming from the far banks (2.5 to 2.9 mm away, about
       4 ns)
   * - 6
     - bank and cell select
   * - 7
     - palette lookup and layer order
   * - 8 to 15
     - four blend stages of two cycles each
   * - 16
     - output skid buffer, the pixel handshake with ``pix_sol``

The first pixel thus leaves 16 cycles after its chart handshake, against the limit of 17, and
the workload run measured exactly that (``first_pixel_cycles`` 16, commit 85e545d). The first
budget was 13 cycles with four to spare. The two-cycle blend stages took four of them and the
chart skid buffer one, while the macros latching the address straight from the input stage and
the palette lookup sharing a stage with the layer order won two back. The pipeline uses no
prefetch, so a frame start that comes early still meets 17 cycles.

``LAYER_ORDER``, ``BACKGROUND`` and ``CTRL`` are sampled when the compositor takes the
``chart_sol`` word and move down the pipeline with that word, and ``WINDOW_X`` is built into
the pixel counters at the same word, so each line uses one set of values. A palette write acts
on the pixels that reach the lookup stage after it. The line and alignment counters are
described in *rvc_slice interface*, section Registers.


Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 13.333 ns
     - spoke write, banks, scroll and decay, compositor, register file, core side of the bridge
   * - ``hclk``
     - 20 ns
     - AHB-Lite slave and the hclk side of the bridge
   * - both, in shift
     - 40 ns
     - scan shift (``scan_en`` = 1, ``test_mode`` = 1)

The two clocks are asynchronous. Timing is signed off at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 with 5% derates, early and late, on cells and nets, and 10% on the macros, which
have only a typical view. The SDC clock names equal the ports.

Core reset
----------

``core_rst_n`` is asynchronous and active low. ``rvc_reset_sync`` turns it into the core reset,
which is asserted at once and released at the third ``core_clk`` edge after ``core_rst_n``
rises. In ``test_mode`` the port drives the reset directly. Every core flop that needs a reset
takes it asynchronously, so no pipeline needs a clock edge to clear. The core reset returns all
registers, palette entries and counters to their reset values, and it clears the readies and
``pix_valid`` at the ports, so no stream moves until the core logic is out of reset. The bank
contents are not reset. The initial clear sweeps them after the release, which takes 512 x 2 =
1,024 cycles (13.7 us).

Fabric reset
------------

``hresetn`` is asserted asynchronously and released on an ``hclk`` edge, as AMBA systems
provide it. It is timed with the AHB budget and resets the hclk logic directly, so a transfer
in the first cycle after it rises is served. ``hresetn`` alone leaves the core registers as
they were.

Register bridge
---------------

Only the bridge crosses between the clocks. The hclk side (``rvc_ahb_slave``) samples the
address phase, holds ``hreadyout`` low in the data phase and, once it has seen ``ack`` low,
loads the held word address, byte enables and write data at the edge where it raises ``req``.
The core side (``rvc_regs_core``) takes ``req`` through ``rvc_sync`` and performs the access
when the synchronized ``req`` is high, ``ack`` is low and the bridge is armed. A read loads the
held read data at that edge. The core raises ``ack`` at the same edge and lowers it when it
sees ``req`` low. The hclk side ends the access at the edge after its synchronizer shows
``ack`` high, where it raises ``hreadyout``, loads ``hrdata`` for a read and lowers ``req``. It
raises a new ``req`` only after it has seen ``ack`` low. The core's ``req`` synchronizer resets
to "seen high", and the armed flag is cleared by the core reset and set only when the core has
seen ``req`` low, so the core never serves a request that was raised before its reset.

The held address, write data and read data have no reset, and only the handshake loads them.
They are stable whenever the other side samples them, so a reset of one side alone cannot
corrupt an access. The core reset state is synchronized into ``hclk`` (the bridge's view of the
core reset). ``hresetn`` sets that view to "in reset" and the hclk side's view of ``ack`` to
"high", so after an ``hresetn`` no request rises until the core has dropped the ``ack`` of an
old access and the view shows the core's state. The view is judged when the request would rise,
after ``ack`` has been seen low. Since both synchronizers leave ``hresetn`` together, an access
in the first cycle after ``hresetn`` waits for them and is served. The hclk side ends an access
with ERROR if the view shows the core in reset when its request would rise, or while it waits
for ``ack``. If ``ack`` and the reset are seen in the same cycle, ``ack`` wins. Each crossing
path of the bridge is bounded to 13.333 ns, one ``core_clk`` period, in both directions. The
outcomes at the ports are given in *rvc_slice interface*, section AHB access against a
reset.

Minimum reset lengths
---------------------

Both clocks run throughout a reset. A core reset must last until the hclk side has seen it,
ended any access in progress with ERROR, and lowered ``req``, and until the low ``req`` has
reached the input of the core's synchronizer, all before ``core_rst_n`` rises. The core's
``req`` synchronizer is held at "seen high" while the core is in reset, so the first two edges
after the release then sample the low level and the bridge arms before any new request can
rise. A new request needs the view to show the release first, which takes at least two
``hclk`` edges after it. We do not count on the three edges of the reset synchronizer's release
for the crossing itself. A change reaches a synchronizer's input within the crossing bound, and
it shows on the second flop within three periods of the receiving clock, the crossing included,
because the first flop can miss the edge just after the change.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ``core_rst_n`` low, step
     - Arithmetic
     - ns after the fall
   * - core reset asserted, ``ack`` and the armed flag cleared
     -
     - 0
   * - bridge's view of the core reset, on its second flop
     - 3 x 20
     - 60
   * - ERROR and ``req`` low on the next ``hclk`` edge
     - 60 + 20
     - 80
   * - low ``req`` at the core synchronizer's input, within its bound
     - 80 + 13.333
     - 93.3
   * - ``core_rst_n`` may rise after that, in whole cycles with setup
     - 93.3 / 13.333 = 7.0, so 8 cycles
     - 106.7

``core_rst_n`` must therefore be low for at least 8 ``core_clk`` cycles (106.7 ns). The core
reset itself lasts 2 to 3 cycles longer, so the bridge's view, which needs one clean ``hclk``
sample, cannot miss it. That matters most for the bridge as built. A request left high across
a core reset that the view missed would never be served, because the core arms only after
seeing ``req`` low, and the access would wait for good. The steps and their arithmetic are the
same for the bridge as built, so the figure stands.

An ``hresetn`` must last until the core has seen ``req`` low and lowered ``ack``, and until the
fall of ``ack`` has reached the hclk synchronizer, before ``hresetn`` rises. The first access
after the release then finds ``ack`` low as soon as its synchronizer has left its reset value
of "seen high", two ``hclk`` edges later, and the held registers cannot be loaded for it while
the core may still be sampling them for an old request. As built, the core lowers ``ack`` at
the edge after its synchronizer shows ``req`` low, so the steps and figures below hold
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ``hresetn`` low, step
     - Arithmetic
     - ns after the fall
   * - hclk logic reset, ``req`` low
     -
     - 0
   * - core sees ``req`` low, on its second synchronizer flop
     - 3 x 13.333
     - 40
   * - ``ack`` low on the next ``core_clk`` edge
     - 40 + 13.333
     - 53.3
   * - fall of ``ack`` at the hclk synchronizer, within its bound
     - 53.3 + 13.333
     - 66.7
   * - ``hresetn`` may rise on the next ``hclk`` edge
     - 66.7 / 20 = 3.3, so 4 cycles
     - 80

``hresetn`` must therefore be low for at least 4 ``hclk`` cycles (80 ns). Both resets may come
together or overlap, and each then needs its minimum length.


Scan and clock gating
=====================

Full scan replaces all flip-flops except the synchronizer stages with scan flops, which are
stitched after global placement, by location, into eight chains. Chains 0 to 6 run on
``core_clk`` and chain 7 on ``hclk``, from ``scan_in[i]`` to ``scan_out[i]``. The seven core
chains must be balanced within 10%, counted as the longest against the shortest. No chain mixes
clocks, and none ends on a synchronizer's first stage. The scan ports stand in the RTL with the
outputs tied low, and the flow stitches them.

In the first placement (commit 05db569) the flow replaced 7,552 flops and left out the 9
synchronizer flops: the three stages of the reset synchronizer and the two stages of each of
the three ``rvc_sync`` instances in the bridge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``core_clk``
     - 1,064 or 1,065 (0.1% apart)
   * - 7
     - ``hclk``
     - 102

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 40 ns, so one load
of the longest chain takes 1,065 x 40 ns = 42.6 us. ``test_mode`` also hands the core reset to
``core_rst_n`` directly, and ``scan_en`` holds the SRAM chip selects inactive.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` behind ``rvc_clock_gate``, with ``scan_en`` as
the test enable so that the gates are open during shift. They gate the write-buffer entries and
head registers, the palette entries (one gate per entry), the register groups, the bridge's held
registers, the read-queue entries and the compositor's stage registers. The gates of the
register groups, the palette entries and ``hrdata``, whose registers have an asynchronous reset,
also open during reset, so that a simulation that starts in reset still gives those registers a
clock edge. The reset itself stays asynchronous. A gate cannot drive its 32 flops within the
150 ps clock-pin slew limit, so the tree is buffered below each gate (section Clock trees).


Floorplan
=========

Size
----

The first synthesis (commit ec1f56a) ran the full RTL at three depths of ``WBUF_DEPTH``, with
the flow's synthesis settings (section Flow).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``WBUF_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
   * - 16
     - 45,022
     - 7,567
     - 344,957
   * - 32
     - 48,010
     - 8,601
     - 375,154
   * - 48
     - 50,625
     - 9,631
     - 404,756

Sixteen entries move about 2,600 to 3,000 synthesized cells and about 1,030 flops. The first
estimate was about 25,000 cells at synthesis for 32 entries, and the real count is almost twice
that. Even 16 entries give more cells at synthesis than the 37,000 placed cells of the
requirements, so that figure is out of reach at every allowed depth. ``WBUF_DEPTH`` is
therefore 16, the nearest, and the planned size is corrected to the real figure, about 46,600
placed cells before the clock tree and hold buffers (46,622 in the first placement, commit
05db569). Nothing is added to reach a size. The bank's display bypass (section Port 1) later
added registered copies and a second merge to each bank. The netlist of the present RTL
(commit 269846b) has 48,820 cells, 7,761 flip-flops and 368,222 um\ :sup:`2`, placed as 51,743
cells with the placement buffers.

The sign-off limits hold the cell count to at most 74,000, a ceiling of twice the 37,000
placed cells of the requirements, which the frozen netlist is well within.

Outline
-------

The outline is the bounding box less its northeast quarter, where the scan converter for the
same rows sits. It was sized from the frozen netlist (commit 09e875b) at 46% utilization,
counted as cells, taps and macros over the L-shaped core, with the first estimate's aspect of
3,200 to 2,480, and it is fixed from RTL freeze on (``flow/floorplan.tcl`` now draws it at
that size). A margin of 10.12 um (22 sites) by 10.88 um (4 rows) separates the core from the
die edge, the notch included.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - um\ :sup:`2`
   * - eight macros, 683.1 x 416.54 um each
     - 8 x 284,538
     - 2,276,308
   * - standard cells of the frozen netlist (48,772 cells)
     - from the netlist
     - 368,350
   * - taps, one ``tapvpwrvgnd_1`` (0.46 um wide) every 28 um of row
     - 0.46 / 28 of the core outside the macros
     - 1.64%
   * - L-shaped core needed at 46%
     - (368,350 + 2,276,308 x (1 - 0.46 / 28)) / (0.46 - 0.46 / 28)
     - 5,877,884
   * - L-shaped core as drawn, on the site and row grids
     - 3,193.32 x 2,469.76 - 1,606.78 x 1,245.76
     - 5,885,072
   * - die, the bounding box
     - 3,213.56 x 2,491.52
     - 8,006,649

The die is 3,213.56 x 2,491.52 um, with the notch at x 1,606.78 to 3,213.56 and y 1,245.76 to
2,491.52. At the floorplan the planned utilization is 45.9%. After placement of the frozen
netlist (``make place``, commit a1ecc90), with scan flops and repair, 50,196 cells take
440,578 um\ :sup:`2` and the taps 59,238 um\ :sup:`2`, so the utilization on the L-shaped
core is 47.2% (macros 38.7%, cells and taps 8.5%).

Macros and channels
-------------------

::

    y=2480 +------------AHB pins-------+
           |  A2 (R0)      A3 (R0)     |
           |  .... port-0 channel .....|<- spoke A
           |  A0 (MX)      A1 (MX)     |
    y=1240 |   compositor, registers,  +--core_clk---- spoke B pins ------+
           |   scroll and decay        |  B2 (R0)            B3 (R0)      |
    scan ->|                           |  .... port-0 channel ............|
           |                           |  B0 (MX)            B1 (MX)      |
    y=0    +--chart, trail, pixel pins-+----------------------------------+
          x=0                       x=1600                              x=3200

Each arm holds one radar's banks in two rows that face each other. Port 0 (the bottom and left
edges in R0) looks into a channel that carries the four read-modify-write pipelines. The spoke
A pins sit level with the northwest channel, and the spoke B pins sit above the gap between B2
and B3, which leads down into the southeast channel. Each radar's write buffer sits where its
spoke pins meet its channel. Port 1 (the top and right edges, with ``addr1[8:7]`` at the bottom
right) looks outward, to channels that lead to the compositor in the southwest quadrant. The
macros stay in R0, MX, MY or R180, because their met4 pins on the top and bottom edges need
vertical access.

The macros are placed by script from the core's edges. In each arm the macros stand 40 um from
the core's outer side edge and 80 um apart side by side, and the outer row's top edge lies about
100 um from the core's north edge (arm A) or its bottom edge about 100 um from the core's south
edge (arm B). Every top edge lies 0.8 um above a multiple of 6.9 um, an offset at which these
macros' pins have routed on this kit. Soft blockages over the four 80 um gaps between side-by-side
macros keep them for the wires of those macros' pins. The positions in the first placement
(commit 05db569) moved with the outline fixed at RTL freeze. On the frozen outline
(commit a1ecc90) they are these, and both facing channels are 163.06 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Bank
     - Orientation
     - x (um)
     - y (um)
   * - 0 (A0)
     - MX
     - 50.14 to 733.24
     - 1,378.26 to 1,794.80
   * - 1 (A1)
     - MX
     - 813.28 to 1,496.38
     - 1,378.26 to 1,794.80
   * - 2 (A2)
     - R0
     - 50.14 to 733.24
     - 1,957.86 to 2,374.40
   * - 3 (A3)
     - R0
     - 813.28 to 1,496.38
     - 1,957.86 to 2,374.40
   * - 4 (B0)
     - MX
     - 1,717.18 to 2,400.28
     - 115.56 to 532.10
   * - 5 (B1)
     - MX
     - 2,480.32 to 3,163.42
     - 115.56 to 532.10
   * - 6 (B2)
     - R0
     - 1,717.18 to 2,400.28
     - 695.16 to 1,111.70
   * - 7 (B3)
     - R0
     - 2,480.32 to 3,163.42
     - 695.16 to 1,111.70

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Edge
     - Interfaces
     - Pins
     - Length (um)
   * - south, x 0 to 1,606.78
     - chart, trail, pixel
     - 83
     - 1,607
   * - north, x 0 to 1,606.78
     - AHB-Lite with ``hclk`` and ``hresetn``
     - 88
     - 1,607
   * - notch west, x 1,606.78
     - ``core_clk``, ``core_rst_n`` next to the inner corner, spoke A
     - 36
     - 1,246
   * - notch south, y 1,245.76
     - spoke B
     - 34
     - 1,607
   * - west, x 0
     - test
     - 18
     - 2,492

The densest edge has room for one pin every 18 um, far more than the pins need. Each
interface's pins are placed in one row, in bus order, at a pitch of 1.84 to 5.52 um: the
chart, trail and pixel pins centred on the south edge, the AHB pins centred on the north edge,
the spoke A pins level with the middle of the northwest channel and the spoke B pins over the
gap between B2 and B3. The scan pins stand in pairs, one pair for each chain, spread up the
west edge. ``core_clk`` and ``core_rst_n`` enter on the notch's west edge 30 um above the inner
corner, close to the centre of the sinks. The macro clock pins hang on the register tree,
balanced with the registers at their pins.


Clock trees
===========

The clock-tree stage (``flow/clock_tree.tcl``) builds both trees itself, from the sinks up, so
that every register and SRAM clock pin sees the same number of cells from its port.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Cell
     - Load
   * - leaf
     - ``clkbuf_8`` or ``clkbuf_16``
     - register clock pins, at most 0.055 pF estimated (0.025 pF for a ``clkbuf_8``), or one SRAM clock pin
   * - gate or branch
     - ``sdlclkp_4``, or ``clkbuf_4`` for registers without a gate
     - leaf buffers, at most 0.05 pF estimated
   * - tree
     - ``clkbuf_16``
     - two tree buffers, or at the bottom level at most four gates and branch buffers, within one region
   * - trunk
     - ``clkbuf_16``
     - the next trunk buffer, about 300 um on, or the top tree buffer of a region
   * - root
     - ``clkbuf_16`` at the port
     - the first buffer of each region's trunk

Each level groups its sinks by halving them at the median of their longer side until the
estimated load of a group fits the driver. The estimate is the pin capacitance plus 0.2 fF/um
over the half perimeter, scaled by the usual Steiner ratio for the pin count. A ``clkbuf_16``
reaches 150 ps at ss_100C_1v60 at about 0.08 pF, so the leaf limit leaves room for routed wire
that is longer than the estimate. A clock gate is placed among its leaf buffers, and a gate
whose leaves need more than one net is copied once for each group, with the same enable and
test enable, so that no gate output runs across the block. The gates are ``sdlclkp_4`` and the
branch buffers ``clkbuf_4``, whose delays at 0.05 pF are close, so gated and free registers
arrive together. Each SRAM clock pin gets a leaf buffer of its own, placed at the free point
nearest the pin. The pins lie on the macro edges, away from most of the registers around them,
and a leaf shared with those registers reached ``u_bank_0``'s ``clk0`` over a long run at
159.1 ps (release run of commit 813f7ad). A lone pin's leaf is a ``clkbuf_8``, about 15 to
20 um from the pin.

Above the gates and branch buffers the tree is built in regions that no macro row divides:
each arm's port-0 channel, its strip on the side of the port, and the rest of the core. Within
a region the tree halves the gates and branch buffers the same number of times on every side,
and each tree buffer sits midway between the two that it drives, so the two wires of a branch
point have the same length and none crosses a macro row. Each region's top buffer is fed from
the root by a trunk that follows the shortest path through free rows, in equal segments of at
most 300 um, with as many ``clkbuf_16`` stages as make every register see the same number
(12 for ``core_clk``, 6 for ``hclk``). A tree wire that crossed a macro row took up to 313 ps
at the slow corner and kept most of it at the fast one, while a buffer stage scales with the
cells, so a tree that matched wires with stages at one corner lost the match at the others.

Sinks in dense regions still arrive earlier than those in the sparse macro arms. The stage
therefore times the built tree at the slow corner on a global route and balances it from the
bottom up: at each tree buffer the earlier inputs get ``clkbuf_4`` stages in front of them
until they match the latest one. A first pass plans 0.29 ns a stage. The changed tree nets are
then routed again, the mean stage delay is measured on that route (about 0.26 ns, since a
``clkbuf_4`` that drives another one is faster than one that drives a tree buffer), and what is
left is balanced with it.

The skew budget follows from the setup and hold margins. A register pair can lose its whole
skew from setup slack, and the tightest paths, the SRAM read paths, have half a period less the
access time, about 5.5 ns at the slow corner (section Read timing). We hold the skew across all
``core_clk`` registers to 0.8 ns at ss_100C_1v60, under a sixth of that window and under the
clock-tree stage margin (section Stage margins). At the fast corner every picosecond of
skew beyond a path's own hold slack costs a hold buffer. The shortest paths, from one scan flop
to the next, have a clock-to-output delay of about 0.17 ns, so we hold the skew there to
0.35 ns, and to 0.6 ns at the typical corner. Registers on port paths must also stay within
0.5 ns of their mean arrival at every corner, which sign-off checks, and every register and
SRAM clock pin within 150 ps of slew at every corner, which ``make clock-report`` checks.

On the final database of release 1.5 (commit b0fda6b) the trees have these figures (``make
clock-report``). Every figure is within its budget.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure, ``core_clk`` / ``hclk``
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - mean insertion delay (ns)
     - 5.499 / 3.067
     - 3.105 / 1.700
     - 1.835 / 1.015
   * - skew over all registers (ps)
     - 778 / 379 (budget 800)
     - 440 / 237 (budget 600)
     - 258 / 128 (budget 350)
   * - port registers off their mean (ps)
     - 384 / 214
     - 215 / 138
     - 121 / 67
   * - clock pins over 150 ps
     - 0 of 7,777
     - 0 of 7,777
     - 0 of 7,777

Sign-off measured at most 84.1 ps of clock-pin slew at the typical corner. On the flow of
commit 813f7ad, before the SRAM clock pins had leaves of their own, ``u_bank_0``'s ``clk0``
read 159.1 ps at ss_100C_1v60, over the 150 ps limit (run record *Release runs*). The tree of release
1.0, whose upper levels were split at medians across the macro rows, had 1,058, 798 and 371 ps
of core_clk skew on its final database at the same corners (run record *Clock tree trials*).
The skew that is left is 13 to 14% of the insertion delay at every corner, so it scales
with the cells.


Routing and power grid
======================

Signals use met1 to met4, and clocks met3 and met4. The grid uses met1 rails, met4 vertical
straps in the standard-cell area (1.6 um wide at a 27.14 um pitch) and met5 horizontal straps
over everything (3 um wide at a 27.2 um pitch), which reach the macros' met4 rings by via4.
sky130 has no metal above met5, so the chip can join the slice's straps only at the outline.
That is why the met5 straps are 3 um wide, against the kit's 1.6 um. The grid is fed
at the met5 strap ends on the west edge, on the east edge of the southeast arm and on the
notch's west edge, and the static drop must stay within 2% of the supply with that feed. The
2% is the slice's share, since the chip's grid adds its drop. At 1.80 V, where power is
computed, that is 36 mV. Each macro draws 6 mW, which is 3.3 mA at 1.80 V and 26.7 mA for the
eight.



Flow
====

Synthesis runs in ORFS, and the project's own OpenROAD stages follow, each a script that finds
its objects by query and saves a database. The kit set-up (``flow/kit.py``) is generated at
build time. It copies the installed sky130hd platform under ``build/``, only tightens its
lists and makes run-time copies of the SRAM views. The kit's decks apply unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kit setting
     - Value and reason
   * - dont-use
     - the kit's list, plus the enable flops (which scan would map to ``sedfxtp``, 0.39 ns a
       path against 0.18 ns for a multiplexer ahead of ``sdfxtp``) and the clock gates without a
       test enable (which would stop the shift clock)
   * - clock tree cells
     - ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
   * - hold cells
     - ``dlygate4sd1_1``, ``dlygate4sd3_1``, ``buf_1`` and ``buf_2``
   * - tie, tap and fill
     - ``conb_1``, ``tapvpwrvgnd_1``, and ``fill_1`` to ``fill_8`` without decap, so that fill
       never sits under a supply via on met1
   * - routing layers
     - signals on met1 to met4, the grid on met4 and met5
   * - SRAM views, copies made at run time
     - the Liberty without the 0.04 ns slew limit on ``addr0``, ``addr1`` and ``wmask0``, which
       no kit cell can meet and which stops repair at the slow corner (the SDC sets 1.5 ns, and
       the sign-off configuration lists the pins with this reason), and the LEF with
       ``ANTENNAGATEAREA 0.06`` on each of its 59 inputs, which the shipped LEF lacks

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Synthesis setting
     - Value and reason
   * - ``SYNTH_HIERARCHICAL``
     - 1, because flat synthesis merges equal registers of different banks, so that one flop
       would serve macros millimetres apart
   * - ``ABC_AREA``
     - 1, with an empty ``ADDER_MAP_FILE``, because the stock adder map gives slow ripple
       chains on sky130hd
   * - ``-noabc``
     - left off. It gave 56,644 cells against 48,010 at 32 entries, at equal timing (first
       synthesis, commit ec1f56a).
   * - mapping
     - with the slow library, at 13,333 ps

The stages after synthesis are the floorplan, macro placement, pins, taps and grid, scan flop
replacement, global placement (timing driven, density 0.5), scan stitching by location,
buffering, repair and detailed placement, the clock trees (section Clock trees), timing repair
in both modes, global routing with repair and diodes, decap and one detailed route with at most
one diode round after it, a timing ECO against extracted parasitics, fill and the final views.

Placement puts a buffer beside every SRAM input pin and every ``dout0`` pin. The kit set-up's
LEF gives each macro input 0.06 um\ :sup:`2` of gate area, a tenth of that of the input flop in
the kit's netlist, so the antenna check errs on the safe side, and a long wire that ends on one
breaks the ratio that it checks. A ``dout0`` pin may drive 27.56 fF, which the merge, the copy
registers and their wires exceeded. Repair at placement also buffers every net longer than
600 um, so that no long
met2 or met3 wire ends on a small gate alone. Hold is repaired to a margin of 0.1 ns at the
clock-tree and global-route stages, so that routing and extraction leave no endpoint below
zero. Diodes go in on the global route, where the estimate of each net's antenna ratio, with a
margin of 20%, is known before the detailed route. The detailed route then runs once, on eight
threads, and a diode round follows only where antennas remain. Repair at global route takes
slew and capacitance to 80% of their limits, because the global-route estimate of wire delay
reads about 10% below extraction and the detailed router takes some nets further round the
macros. Setup at global route is repaired to that stage's margin of 0.75 ns (section Stage
margins), before the diodes and again after them. The nets from the SRAM input and ``dout0``
pins to the buffers beside them, a few microns long by placement, are kept from repair at
global route. The router gives the pin row along a
macro edge little vertical room and takes a few of these nets hundreds of microns along the
edge and back, which the detailed route does not follow, and repair had buffered those
detours into chains. The ``dout1`` nets drive the display logic directly and stay in repair,
because the macro cannot be sized and a ``dout1`` net over its 27.56 fF limit needs a buffer
there. The ECO then repairs against the extracted parasitics. A driver whose net is still over
a slew or capacitance limit gets the smallest larger size that leaves the net within 1.2 ns.
Setup is repaired to a margin of 0.1 ns and hold to 0.03 ns, because the nets that the ECO
edits are timed on an estimate until they are routed again. After the ECO's route, each
gate pin over an antenna ratio gets one diode in the nearest free sites, which the router joins
to the net's wires. Where a net is still over a ratio, every gate on the net gets a diode beside
it and the net is routed again, and a gate that is still over after its own diode gets a
``buf_8`` beside it, whose input takes the long run with 5.9 times the gate area of a small
gate's input. The ECO does not use ``repair_antennas``, which put its diodes wherever its
legalizer found room and left the router more violations to clear around them. The final stage and the ECO extract with the
kit's OpenRCX calibre rules, max for the slow corner and min for the fast one, as sign-off
does. The layer RC used before extraction (``flow/layer_rc.tcl``) is fitted to that extraction
on this block's first routed database (section Stage margins). Its slow-corner resistance is
then calibrated on the 500 worst setup paths of a release run (``flow/fit_worst_paths.py``),
because those paths cross the radar A arm in long met2 runs and reach their pins through more
cuts than the estimates count, while their capacitance agrees with extraction. The global-route
estimate takes met1 and met2 resistance 6.3% up (fitted on the release run of commit a19a80f;
the runs of 3b93d00 and 813f7ad had asked 24% and 15%), and the placement estimate signal wire
resistance 44% up (fitted on 3b93d00 and held since, because a new placement factor moves the
placement that it is fitted on). Clock nets run on met3 and met4 and keep the fitted figures,
and so does the fast corner, where more resistance would hide hold misses. The global route keeps all of met4,
because the SRAM pins lie on met4 at the macro edge and their nets climb out of the pin's gcell
on it. With a tenth of met4 held back, pin nets of ``u_bank_1`` ran up to 250 um along the
macro edge and back. ``make ci-flow`` runs synthesis
through global placement and scan stitching, and its checks, in about 8 minutes at four
threads.

The first placement (commit 05db569, ``make place`` at four threads) gave these figures. A
trial global route after it found no overflow, and its setup miss on the bank merge paths is
described in section Read timing.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - First placement
   * - placed cells, before the clock tree and hold buffers
     - 46,622
   * - utilization on the L-shaped core
     - 47.2%
   * - setup WNS at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty
     - 0 (worst slack +1.087 ns)
   * - trial global route: overflow, setup WNS (estimate)
     - none, -2.734 ns
   * - scan flops, chains
     - 7,552 in eight chains (section Scan and clock gating)


RTL freeze
==========

The RTL was frozen at commit 09e875b, the last change then being the bank's display bypass,
which the first global route asked for (section Read timing). The outline was fixed at the same
point (section Outline). From there on an RTL change needs a reason from a report, a review or
a failing test, and it is recorded with that reason. One change has been made since, at commit
269846b: a ``chart_sof`` word inside the window issues a port-1 read (section Port 1), because
a frame start in mid-word showed the word captured before it for the rest of that word (run
record *Bench mutants*, section Frame start in mid-word). The block was laid out again from
it with the outline unchanged.


Stage margins
=============

Each stage of the flow times the design with an estimate of what later stages add, and carries
a setup margin for what that estimate misses. The margins below are the worst loss of slack of
any endpoint from the stage's own timing to the extracted timing of the routed block, rounded
up to 50 ps (``checks/correlation_margin.py --propose`` on the final database of the release
run of commit 33f34f6, with that run's layer RC, the set fitted over all nets). An endpoint
whose slack at a stage is below that stage's margin is one to watch, and the correlation target
asks that no endpoint with more slack than the CTS margin misses setup after extraction. The
global-route stage repairs setup to its own margin, so that the few endpoints below it, whose
weak drivers make their delay follow the estimate's capacitance closely, are made robust
before the detailed route.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Stage
     - What the estimate leaves out
     - Setup margin (ns)
     - First full pass (ns)
   * - placement
     - clock tree (ideal clocks), wire detours, repair and hold buffers
     - 3.25
     - 4.35
   * - CTS
     - routed wire against placement estimates
     - 2.70
     - 1.75
   * - global route
     - detailed routing and extracted coupling against global-route parasitics
     - 0.75
     - 0.80
   * - detailed route
     - sign-off extraction against the flow's extraction
     - 0.00
     - 0.00

The worst losses of the release run of 33f34f6 are +3.250 ns from placement at a palette clock
gate's enable (``u_regs/u_core/gen_entry[32].u_gate``), +2.679 ns from the clock tree at
``u_bank_1/stored_copy[17]`` (the bank's copy of its merged word, an estimate on the
typical-only SRAM model) and +0.726 ns from global route at ``u_bank_2/stored_copy[0]``. Over
the 500 worst endpoints the losses are 3.17, 2.68 and 0.26 ns. The release run of f423d7c had
given 3.30, 2.65 and 0.40 ns, and that of 872e931 4.20, 3.70 and 2.20 ns. The correlation run
of 33f34f6 used the CTS margin of 2.65 ns, and no endpoint that met it missed setup after
extraction, since no endpoint misses setup after extraction at all. The final stage extracts
with the same rules as sign-off, so the detailed-route margin is zero. With the calibrated
layer RC the estimates read slower, so these margins stay on the safe side for it.


Verification
============

The self-checking testbench drives every port of the slice, follows it with the reference model
and judges every output pixel, register read and stream handshake. Its runs are named by their
plusargs, and the bench check runs twelve of them. The table gives the runs that cover the reset
tests of the requirements. Most resets are applied at exactly the lengths of section Minimum
reset lengths. ``core_rst_n`` is then low for 8 ``core_clk`` periods (106.7 ns) from a random
phase, and ``hresetn`` falls at a random time and rises 1 ns after the first ``hclk`` edge that
makes it 80 ns long.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Test
     - Run
     - What it checks
   * - each reset alone in mid-traffic
     - ``+test=resets``
     - ``core_rst_n`` with spoke words waiting on both radars, a frame under way and more chart
       than trail words in the skid buffers, and ``hresetn`` with a register write in progress
       and the streams moving. Then two rounds of each, from random traffic with pixel stalls,
       ``STATUS`` reads and a decay pass of radar B under way or due. After the last rounds
       every bank word is judged through a whole frame and the counters are read back.
   * - an access in the first cycle after each reset
     - ``+test=resets``
     - After the power-up, the core reset in mid-traffic and the core resets of the rounds, the
       first spoke handshake of both radars and the first chart handshake fall exactly on the
       fifth ``core_clk`` edge after ``core_rst_n`` rises, the first edge at which the readies
       may be high. After these and the core resets of row 4, the first AHB read sampled 100 ns
       or more after the rise ends with OKAY and the right data. In mid-traffic a read sampled at
       the first ``hclk`` edge after the rise ends with ERROR or with the right data. After each
       ``hresetn`` a read sampled at the first ``hclk`` edge after the release ends with OKAY,
       the right data and 6 to 8 wait states, or with ERROR while a core reset is still seen.
       In the rounds with ``hresetn`` alone a chart word also moves in the first ``core_clk``
       cycle after the release, and spoke words move while ``hresetn`` is low.
   * - each reset at its minimum length, alone and together, from a random start state
     - ``+test=resets``
     - Both resets together from time zero, then six rounds (``hresetn`` alone, both together,
       ``core_rst_n`` alone, twice) from random points of traffic. The RTL runs start from
       zeros. Random power-up states are left to the gate simulation of the sign-off, which
       repeats every run from three random starts and from all ones, and which has not yet run
       with these tests. In RTL, a random start in which the synchronized core reset is already
       low gives that reset no edge, so the compositor's stage flags, whose clock gate opens only
       when the pipeline advances, keep their start values. The four runs tried from such a start
       (Verilator's random initialization, seed 3) fail from the first pixel, and with a falling
       edge on that reset the same start passes. A gate that also opens during reset, as the
       register groups' gates do, would remove this, but the RTL is frozen.
   * - each reset in each cycle of a transfer between the clocks
     - ``+test=resets``
     - For a read and a write, each reset alone and both together, asserted at a random point of
       each of 20 ``core_clk`` cycles, from the cycle before the address is sampled until the
       four-phase handshake has returned to idle, up to 240 ns after the address is sampled
       (120 accesses). A read that ends with OKAY returns the value from before the reset, which
       is set off its reset value first. A core reset alone never abandons a transfer,
       ``hresetn`` alone never gives ERROR, and a write cut by ``hresetn`` leaves the old or the
       new value. The accesses after the resets follow the row above.
   * - no port accepts a transfer while the logic behind it is in reset
     - every run, ``+test=resets``, ``+test=errors``
     - From the fall of ``core_rst_n`` to the edge that releases the core reset, every ready and
       ``pix_valid`` is low in every ``core_clk`` cycle, in every run. AHB accesses sampled
       while ``core_rst_n`` is low end with ERROR, also at the minimum length. An access held on
       the bus through every cycle of an ``hresetn`` changes no register.

The offset rule of section Offset changes and the scan converter is followed in
``+test=scroll_hold``. Over two rounds of updates on both radars, both ways on each axis, the
converter sends old-offset words of which about half are aimed at the cells about to be exposed.
The run fails if such a word is accepted after the frame start that applies the update, or if an
exposed cell holds a level in any bank state that the following frame leaves possible. With
``+break_rule`` the converter keeps sending old-offset words until ``scroll_x_pending`` falls,
and both checks fail.

The order of spoke words and scroll clears (section Order of spoke words and clears) is judged
in ``+test=scroll``. The scoreboard puts a clear after every word accepted five or more cycles
before the chart and trail words that start its frame are both taken, and before every word
accepted after the handshake of the pixel that carries ``pix_sof``. A word accepted in between
may fall on either side, so the bench does not check the exact cycle of the mark that the
interface gives. The run ends with updates of both radars applied at a frame start while the
initial clear runs, with both write buffers full of words on the exposed cells. The 18 words of
each radar accepted before the frame start must end at level zero, and the later words keep
their levels.

All twelve runs passed at commit 5be3997 (``signoff run signoff/rvc_slice.toml --only
lock,design,bench,coverage,mutants`` in the landing check of a fresh clone), with 99.25% of
lines and 98.98% of branches covered and every drawn mutant caught (30 of 30, and 20 of 20 in
the control logic).

Open limitations
================

One limitation of the design remains open.

Vertical scrolling serves both radars only while they move by the same number of rows. One
slice composes both radars in each line, and the chip's line order follows one row offset
``g`` (section Scrolling across slices). When radar A and radar B move by different numbers of
rows, a window line needs picture rows from two slices, which no line order and no row offsets
can give. A fix needs a row-transfer path between neighbouring slices at chip level, which moves
both levels of one radar's rows across a border, so that each slice holds that radar's rows for
the lines it shows. The slice has no such port. ``tests/cases/chip_scroll_radars_apart.sh``
shows the case with radar B moving half as many rows as radar A. At commit 3f58538 with the
check added, 40 of the 90 comparisons of ``checks/chip_scroll.sh`` failed there, all of them
radar B's. This is open.

