===================
rvc_slice interface
===================

The slice has two spoke streams, a chart stream, a trail stream and a pixel stream on
``core_clk``, an AHB-Lite register slave on ``hclk``, and the scan ports. The design behind
them is described in *rvc_slice specification*, which this document cites by section.


Ports
=====

A budget is the external delay on that port, counted from the mean clock arrival at the
registers. It applies to every signal of the interface in its direction, with a minimum of
0 ns, in functional mode. In shift mode every port has 40% of the 40 ns shift period, that is
16 ns. Every port is driven by a ``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF in every
mode.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 11 11 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 13.333 ns period
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low
   * - ``spk_a_valid``
     - in
     - 1
     - ``core_clk``
     - 6.7 ns
     - radar A spoke word valid
   * - ``spk_a_data``
     - in
     - 32
     - ``core_clk``
     - 6.7 ns
     - radar A spoke word (section Spoke words)
   * - ``spk_a_ready``
     - out
     - 1
     - ``core_clk``
     - 6.7 ns
     - radar A spoke word taken when high with valid
   * - ``spk_b_valid``
     - in
     - 1
     - ``core_clk``
     - 6.7 ns
     - radar B spoke word valid
   * - ``spk_b_data``
     - in
     - 32
     - ``core_clk``
     - 6.7 ns
     - radar B spoke word
   * - ``spk_b_ready``
     - out
     - 1
     - ``core_clk``
     - 6.7 ns
     - radar B spoke word taken when high with valid
   * - ``chart_valid``
     - in
     - 1
     - ``core_clk``
     - 5.3 ns
     - chart word valid
   * - ``chart_data``
     - in
     - 32
     - ``core_clk``
     - 5.3 ns
     - chart pixel, ARGB8888
   * - ``chart_sol``
     - in
     - 1
     - ``core_clk``
     - 5.3 ns
     - first pixel of a line
   * - ``chart_sof``
     - in
     - 1
     - ``core_clk``
     - 5.3 ns
     - first line of the slice's frame
   * - ``chart_ready``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns
     - chart word taken when high with valid
   * - ``trail_valid``
     - in
     - 1
     - ``core_clk``
     - 5.3 ns
     - trail word valid
   * - ``trail_data``
     - in
     - 16
     - ``core_clk``
     - 5.3 ns
     - trail pixel, ARGB4444
   * - ``trail_sof``
     - in
     - 1
     - ``core_clk``
     - 5.3 ns
     - trail word that goes with the chart word carrying ``chart_sof``
   * - ``trail_ready``
     - out
     - 1
     - ``core_clk``
     - 5.3 ns
     - trail word taken when high with valid
   * - ``pix_ready``
     - in
     - 1
     - ``core_clk``
     - 6.0 ns
     - pixel taken when high with valid
   * - ``pix_valid``
     - out
     - 1
     - ``core_clk``
     - 6.0 ns
     - pixel valid
   * - ``pix_data``
     - out
     - 24
     - ``core_clk``
     - 6.0 ns
     - output pixel, RGB888
   * - ``pix_sol``
     - out
     - 1
     - ``core_clk``
     - 6.0 ns
     - first pixel of a line, from ``chart_sol``
   * - ``pix_sof``
     - out
     - 1
     - ``core_clk``
     - 6.0 ns
     - first line of the frame, from ``chart_sof``
   * - ``hclk``
     - in
     - 1
     -
     - 20 ns period
     - AHB-Lite clock, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 10 ns
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - 10 ns
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - 10 ns
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - 10 ns
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 10 ns
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - 10 ns
     - transfer size
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - 10 ns
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - 10 ns
     - previous transfer done on the bus
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 10 ns
     - this slave's transfer done
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 10 ns
     - read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 10 ns
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - none
     - 0 in functional mode
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - none
     - 0 in functional mode
     - test mode, hands the core reset to ``core_rst_n``
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - 40% of the period
     - scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - 40% of the period
     - scan chain outputs, tied low in the RTL until the flow stitches the chains

The budgets leave the slice 13.333 - 6.7 - 0.4 = 6.23 ns on spoke paths,
13.333 - 5.3 - 0.4 = 7.63 ns on chart and trail paths, 13.333 - 6.0 - 0.4 = 6.93 ns on pixel
paths and 20 - 10 - 0.4 = 9.6 ns on AHB-Lite paths, after the setup uncertainty. HBURST, HPROT
and HMASTLOCK are not needed by a register slave and are not ports.


Streams
=======

Every stream is valid/ready. A word moves at a rising edge of ``core_clk`` where valid and ready
are both high. Once a source raises valid, it keeps valid high and the word and its markers
unchanged until the word moves, so a word cannot be withdrawn. The slice's readies and
``pix_valid`` come from registers, and no path runs from an input port to an output port. A
ready may fall without a handshake. The pixel output keeps the same rule as a source.

During a core reset the readies and ``pix_valid`` are low, so no word moves. The core reset is
released at the third ``core_clk`` edge that samples ``core_rst_n`` high, and the readies rise
at the next edge. That is the fourth edge after ``core_rst_n`` rises, or the fifth when the rise
comes too close to an edge for the reset synchronizer to take it there. ``hresetn`` has no
effect on the streams.

Spoke words
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[31:26]``
     - ``row``
     - memory row, 0 to 31 in this slice
   * - ``[25:20]``
     - ``wcol``
     - word column, four memory columns ``4*wcol`` to ``4*wcol + 3``
   * - ``[19:16]``
     - ``mask``
     - when bit ``i`` is set, cell ``i`` takes level ``i``
   * - ``[15:12]``
     - ``level3``
     - echo level of cell 3
   * - ``[11:8]``
     - ``level2``
     - echo level of cell 2
   * - ``[7:4]``
     - ``level1``
     - echo level of cell 1
   * - ``[3:0]``
     - ``level0``
     - echo level of cell 0

Each masked cell takes the larger of its stored level and the word's level, for both its live
and its persistence level (peak hold). A word with ``row[5]`` set (rows 32 to 63) is accepted,
dropped and counted in ``DROPS_x``. Words are applied in the order they are accepted. The bank
mapping is given in *rvc_slice specification*, section Mapping and word format, and the stalls
of the ready in section Worst spoke stalls. After a core reset the write buffer accepts words
but applies none until ``init_done``. It takes ``WBUF_DEPTH`` + 2 words (18 at the default
depth of 16), in its FIFO and skid buffer, and the ready then stays low until the initial clear
has ended. When an update with exposed cells applies before ``init_done``, the words accepted
up to its mark move on to the dispatch register and the banks' holding registers, where they
wait for the initial clear, so the buffer takes up to five more words.

Chart and trail
---------------

``chart_data`` is ARGB8888, with A in ``[31:24]``, R in ``[23:16]``, G in ``[15:8]`` and B in
``[7:0]``. ``trail_data`` is ARGB4444, with A in ``[15:12]``, R in ``[11:8]``, G in ``[7:4]``
and B in ``[3:0]``. A line is 1,024 chart words, and the first 96 lines of a frame carry the
radar rows. The compositor takes one chart word and one trail word together, as a pair, from
the heads of its chart and trail skid buffers. With every stream ready a pair is taken one
cycle after the later of its two handshakes, and later while the pixel stream is held. The
frame start is the cycle in which the pair that carries ``chart_sof`` is taken.

After a core reset both streams are in hunt mode. Each stream's words are accepted and dropped
until the word at its head carries its frame marker (``chart_sof`` or ``trail_sof``). That word
is kept, and once both heads carry their markers, pairs are taken. Later, when the heads of a
pair disagree, the stream that is behind loses its head word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``chart_sof``
     - ``trail_sof``
     - Outcome
   * - 0
     - 0
     - pair taken
   * - 1
     - 1
     - pair taken, frame start
   * - 1
     - 0
     - trail word dropped (the trail is behind)
   * - 0
     - 1
     - chart word dropped (the chart is behind)

Each dropped word counts once in ``ALIGN_DROPS``. A dropped word gives no pixel and is not part
of any line.

Pixels
------

Each pair taken gives one pixel. ``pix_data`` is RGB888, with R in ``[23:16]``, G in ``[15:8]``
and B in ``[7:0]``. ``pix_sol`` and ``pix_sof`` are the markers of the pixel's chart word. The
colour follows *rvc_slice specification*, sections Colour and Blending, and the latency and
throughput are given in its section Targets.


AHB-Lite
========

Transfers
---------

The slave samples an address phase at an ``hclk`` edge where ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles with ``hsel``
low, get a zero-wait OKAY. ``hreadyout`` is high whenever no transfer is in progress. Each
legal transfer crosses to the core domain, so its data phase has wait states (``hreadyout``
low) until the core has performed it, and only one access is outstanding. Unmapped addresses
take the same path, read 0 and ignore writes, and end with OKAY. The next address phase is
sampled at the edge that ends the data phase, as usual for AHB-Lite.

The number of wait states depends on the phase of the two clocks, and reads and writes take
the same path. The hclk side raises ``req`` at the edge after the address edge, and it raises
``hreadyout`` at the edge after its ``ack`` synchronizer shows ``ack`` high. Each synchronizer
shows a change on its second flop between one and three periods of its clock after the change,
the crossing path included, since its first flop may miss the edge just after the change.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step of an isolated transfer, ns after the address edge
     - Earliest
     - Latest
   * - ``req`` high
     - 20
     - 20
   * - core's second ``req`` flop
     - 20 + 13.3 = 33.3
     - 20 + 3 x 13.333 = 60
   * - access performed, ``ack`` high
     - 46.7
     - 73.3
   * - hclk's second ``ack`` flop
     - 80, the second edge after 46.7
     - 120, the last edge by 73.3 + 60 = 133.3
   * - ``hreadyout`` and ``hrdata`` registered
     - 100
     - 140
   * - data phase ends
     - 120
     - 160
   * - wait states
     - 120 / 20 - 1 = 5
     - 160 / 20 - 1 = 7

An isolated transfer thus has 5 to 7 wait states. In the bench (commit 85e545d) an isolated
read showed 6 and an isolated write 7, which differ only in the phase of the clocks at the
time. When a transfer follows another at once, its ``req`` waits until the handshake of the
first has returned to idle. The first lowers ``req`` at 140 ns at the latest, the core's second
flop shows it by 180 ns, ``ack`` falls at 193.3 ns, and hclk's second ``ack`` flop shows that
on the edge at 240 ns, so the new ``req`` rises at 260 ns, 100 ns after the second address edge
at 160 ns. The second transfer then ends within 100 + 140 = 240 ns of its address edge and has
at most 240 / 20 - 1 = 11 wait states.

Byte lanes and errors
---------------------

Byte lanes are little-endian. A write updates only the addressed bytes, and a read returns the
whole word whatever its size.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``hsize``
     - ``haddr[1:0]``
     - Lanes
   * - 0 (byte)
     - any
     - byte ``haddr[1:0]``, bits ``[8k+7:8k]``
   * - 1 (halfword)
     - 0 or 2
     - ``[15:0]`` or ``[31:16]``
   * - 1 (halfword)
     - 1 or 3
     - ERROR
   * - 2 (word)
     - 0
     - ``[31:0]``
   * - 2 (word)
     - 1 to 3
     - ERROR
   * - 3 to 7
     - any
     - ERROR

An ERROR response takes two cycles, first ``hreadyout`` low with ``hresp`` high, then both
high, and the access has no effect. A transfer ends with ERROR when its size or alignment is
illegal (table above), in which case the response follows the address phase at once, also
while the core domain is in reset, or when the core domain is in reset (section AHB access
against a reset), in which case it follows one or more wait states with ``hresp`` low.


Registers
=========

Every register is in the core domain, behind the bridge. Reserved bits read 0 and ignore
writes. A core reset returns every register to the value in the Reset column, and ``hresetn``
alone changes none. RO registers ignore writes. For a register marked "RO, write clears", any
write of any size clears the whole count, one core cycle after the core performs the write.
An event counted at the edge of that clear is kept, so the count then reads 1 (or 2 for
``ALIGN_DROPS``, when a chart word and a trail word are dropped together). The counts saturate
and do not wrap.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - layer enables
   * - 0x008
     - ``LAYER_ORDER``
     - RW
     - layer of each blend stage
   * - 0x00C
     - ``BACKGROUND``
     - RW
     - background colour
   * - 0x010
     - ``WINDOW_X``
     - RW
     - first pixel of the radar window
   * - 0x014
     - ``STATUS``
     - RO
     - initial clear, scroll and decay state
   * - 0x020, 0x030
     - ``SCROLL_A``, ``SCROLL_B``
     - RW
     - offsets and their update
   * - 0x024, 0x034
     - ``DECAY_A``, ``DECAY_B``
     - RW
     - decay steps and enable
   * - 0x028, 0x038
     - ``DECAY_PERIOD_A``, ``DECAY_PERIOD_B``
     - RW
     - decay period
   * - 0x02C, 0x03C
     - ``DROPS_A``, ``DROPS_B``
     - RO, write clears
     - spoke words dropped
   * - 0x040
     - ``LINE_ERRORS``
     - RO, write clears
     - lines of the wrong length
   * - 0x044
     - ``ALIGN_DROPS``
     - RO, write clears
     - chart and trail words dropped for alignment
   * - 0x400 to 0x4FC
     - ``PALETTE``
     - RW
     - four palettes of 16 entries

ID
--

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[31:0]``
     - ``id``
     - RO
     - 0x52564301
     - "RVC" in ASCII and revision 1

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[0]``
     - ``chart_en``
     - RW
     - 1
     - chart layer shown
   * - ``[1]``
     - ``radar_a_en``
     - RW
     - 1
     - radar A layer shown
   * - ``[2]``
     - ``radar_b_en``
     - RW
     - 1
     - radar B layer shown
   * - ``[3]``
     - ``trail_en``
     - RW
     - 1
     - trail layer shown

A disabled layer has alpha 0. Each line uses the value of ``CTRL`` at the cycle in which the
compositor takes its ``chart_sol`` word.

LAYER_ORDER
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[1:0]``
     - ``stage0``
     - RW
     - 0
     - layer of stage 0, the first over the background
   * - ``[3:2]``
     - ``stage1``
     - RW
     - 1
     - layer of stage 1
   * - ``[5:4]``
     - ``stage2``
     - RW
     - 2
     - layer of stage 2
   * - ``[7:6]``
     - ``stage3``
     - RW
     - 3
     - layer of stage 3, the top

The codes are 0 chart, 1 radar B, 2 radar A and 3 trail, so the reset value is 0xE4. A code may
appear in more than one field, and a layer that no field names is not shown. Each line uses
the value of ``LAYER_ORDER`` at the cycle in which the compositor takes its ``chart_sol`` word.

BACKGROUND
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[23:0]``
     - ``rgb``
     - RW
     - 0
     - RGB888 under stage 0

Each line uses the value of ``BACKGROUND`` at the cycle in which the compositor takes its
``chart_sol`` word.

WINDOW_X
--------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[9:0]``
     - ``window_x``
     - RW
     - 128
     - first pixel of the 768-pixel radar window

The window ends at pixel 1,023 when ``window_x`` is above 256. Each line uses the value of
``WINDOW_X`` at the cycle in which the compositor takes its ``chart_sol`` word, where it is
loaded into the pixel counters.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[0]``
     - ``init_done``
     - RO
     - 0
     - the initial clear after core reset has finished in all eight banks
   * - ``[1]``
     - ``scroll_a_pending``
     - RO
     - 0
     - a ``SCROLL_A`` update is posted and not yet applied
   * - ``[2]``
     - ``scroll_b_pending``
     - RO
     - 0
     - a ``SCROLL_B`` update is posted and not yet applied
   * - ``[3]``
     - ``clear_a_busy``
     - RO
     - 0
     - a scroll clear of radar A is pending or sweeping
   * - ``[4]``
     - ``clear_b_busy``
     - RO
     - 0
     - a scroll clear of radar B is pending or sweeping
   * - ``[5]``
     - ``decay_a_busy``
     - RO
     - 0
     - a decay pass of radar A is running
   * - ``[6]``
     - ``decay_b_busy``
     - RO
     - 0
     - a decay pass of radar B is running

A read returns the state at the core edge where the access is performed. ``clear_x_busy`` is
set from the frame start that applies an update with exposed cells until its clear has
finished in all four banks, which is the time in which the exposed cells are shown as level
zero. It is 0 after a core reset, while the initial clear runs. ``decay_x_busy`` follows
the banks one core cycle late.

SCROLL_A and SCROLL_B
---------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[7:0]``
     - ``col_offset``
     - RW
     - 0
     - new column offset
   * - ``[12:8]``
     - ``row_offset``
     - RW
     - 0
     - new row offset
   * - ``[16]``
     - ``col_dir``
     - RW
     - 0
     - 0 column offset increased, 1 decreased
   * - ``[17]``
     - ``row_dir``
     - RW
     - 0
     - 0 row offset increased, 1 decreased
   * - ``[18]``
     - ``clear_all``
     - RW
     - 0
     - clear every cell of the radar

Any write posts an update with the register's value after the write, so a byte write posts the
merged value. A read returns the last value written, pending or applied. The update applies at
a frame start, and the exposed cells follow from the offsets in effect and the new ones, as
*rvc_slice specification*, section Offsets and exposed cells, gives them.
In the chip, the row offsets of the eight slices follow the rule in *rvc_slice specification*,
section Scrolling across slices.

DECAY_A and DECAY_B
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[3:0]``
     - ``live_step``
     - RW
     - 1
     - subtracted from each live level in a pass
   * - ``[7:4]``
     - ``persistence_step``
     - RW
     - 1
     - subtracted from each persistence level in a pass
   * - ``[8]``
     - ``enable``
     - RW
     - 0
     - timed decay passes requested

The reset value is 0x011, so decay is off after reset.

DECAY_PERIOD_A and DECAY_PERIOD_B
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[23:0]``
     - ``period``
     - RW
     - 0x000400
     - decay period in units of 64 core cycles, values below 64 act as 64

The timer counts from ``init_done`` whether or not decay is enabled, and a period that ends
while ``enable`` is 0 requests nothing. At the minimum period the first pass starts 4,097
cycles after ``init_done`` rises, and later passes follow every 4,096 cycles unless a clear
holds one up.

DROPS_A and DROPS_B
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[15:0]``
     - ``count``
     - RO, write clears
     - 0
     - spoke words dropped for rows 32 to 63, saturating at 0xFFFF

LINE_ERRORS
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[15:0]``
     - ``count``
     - RO, write clears
     - 0
     - lines whose length was not 1,024 words, saturating at 0xFFFF

A line is counted at the chart word with ``chart_sol`` that ends it, when the words taken since
the previous ``chart_sol`` were not 1,024. Only taken words count, and words dropped for
alignment are not part of any line. The first ``chart_sol`` taken after a core reset counts
nothing, since the previous line is unknown.

ALIGN_DROPS
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 20 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``[15:0]``
     - ``count``
     - RO, write clears
     - 0
     - chart and trail words dropped in hunt mode or for alignment, saturating at 0xFFFF

PALETTE
-------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Offset
     - Palette
     - Selected by
   * - 0x400 + 4e
     - radar A live, entry ``e``
     - radar A live level ``e``, 1 to 15
   * - 0x440 + 4e
     - radar A persistence, entry ``e``
     - radar A persistence level ``e`` when live is 0
   * - 0x480 + 4e
     - radar B live, entry ``e``
     - radar B live level ``e``, 1 to 15
   * - 0x4C0 + 4e
     - radar B persistence, entry ``e``
     - radar B persistence level ``e`` when live is 0

Each entry is RW, ARGB8888 in the chart word's layout, and resets to 0, so both radar layers
are transparent until the palettes are written. Live entry 0 is not used.


Simultaneous requests
=====================

One bank word
-------------

Port 0 serves one operation at a time, and each reads the result of the one before, so no
update is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests on one word
     - Outcome
   * - spoke and spoke
     - applied in the order accepted. Peak hold gives the same result in either order, the
       larger level of each masked cell.
   * - spoke and decay
     - the order is free. Each cell ends at either ``max(sat(v - s), l)`` or
       ``sat(max(v, l) - s)``, where ``v`` is the stored level, ``l`` the word's level, ``s``
       the step and ``sat`` saturates at zero. Each word gets one decay operation per pass and
       each spoke word is applied once.
   * - spoke and scroll clear
     - a word accepted before the frame start that applies the update, or in the cycle of
       that frame start or the next, is written before the clear, which then zeroes its
       exposed cells. A word accepted later is written after the clear.
   * - decay and scroll clear
     - the order does not matter. Exposed cells end at zero, and the others keep their decayed
       levels. A decay pass pauses while the clear sweeps.
   * - any operation and the initial clear
     - the initial clear comes first, and no spoke, decay or scroll clear operation runs
       before it ends.

Port 0 and port 1
-----------------

Port 1 latches a read address at an edge, and the display uses the captured word for all its
pixels on that line. A ``chart_sof`` word starts a new line, so port 1 reads the word on display
again there. A read-modify-write on port 0 reads at edge ``t`` and writes at ``t + 1``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port-1 latching edge
     - Word on display
   * - ``t`` or earlier (the RMW's read edge)
     - the old word, until port 1 reads the word again
   * - ``t + 1`` (the RMW's write edge)
     - the merged word, formed again by the bank from its registered copy of the read word
   * - ``t + 2`` or later
     - the merged word, from the macro

The display does not hold back port-0 writes, and pixel backpressure does not change these
outcomes.

Offset change
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - words already queued at the frame start that applies an update
     - written at their memory addresses before the clear, then cleared where they fall on
       exposed cells
   * - word accepted in the cycle of that frame start or the next one
     - the same as a queued word. The scroll unit marks the write buffer with a register one
       cycle after the frame start, and a word accepted in the cycle of the mark counts as
       before it.
   * - words accepted later
     - written after the clear at their memory addresses. A word computed with the old offsets
       would land at the opposite edge, so the scan converter offers none after the update
       (*rvc_slice specification*, section Offset changes and the scan converter).
   * - display of the frame that starts
     - every line of it uses the new offsets. A cell that the update exposes is shown as level
       zero when port 1 reads its word from the frame start until the clear has finished, and
       that holds for all pixels of the word however long a stall lasts. Words read after the
       clear show the memory.
   * - ``SCROLL_x`` write that ends with OKAY before the chart word with ``chart_sof`` is taken
     - applied at that frame start, unless a clear of the radar is pending or running
   * - ``SCROLL_x`` write in progress while that chart word is taken
     - applied at that frame start or the next one, and the order is free
   * - ``SCROLL_x`` write while an update is pending
     - replaces the pending update
   * - ``SCROLL_x`` write while a clear of the radar is pending or running
     - pending until a frame start after the clear has finished
   * - update applied at a frame start before ``init_done``
     - the new offsets take effect for that frame, and the clear of its exposed cells waits
       until the initial clear has ended. Both radar layers are transparent until then.

Register and palette writes against pixels in flight
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Write
     - Outcome
   * - ``PALETTE`` entry
     - pixels that leave before the write's address phase use the old entry. From the OKAY on,
       at most 11 pixels leave with the old entry. These are the pixels past the lookup at the
       core edge that performs the write: one in the layer register, eight in the blend
       registers and two in the output skid buffer. Pixels in between use either.
   * - ``CTRL``, ``LAYER_ORDER``, ``BACKGROUND``, ``WINDOW_X``
     - each line uses one set of values, sampled when the compositor takes its ``chart_sol``
       word. A line whose ``pix_sol`` pixel has left before the write's address phase uses the
       old values, a line whose ``chart_sol`` word is handshaken after the OKAY uses the new
       ones, and a line in between uses either.
   * - ``DECAY_x`` steps
     - a pass uses the steps sampled when it starts, so a write acts from the next pass
   * - ``DECAY_x`` enable cleared
     - no new request. A running pass and a request already waiting complete.
   * - ``DECAY_PERIOD_x``
     - a write applies to the period under way, so a period lowered below the units already
       counted requests a pass within 66 cycles of the core edge that performs the write
   * - write to a counter while events are counted
     - events before the clear's core edge are cleared and events at that edge or after it
       are counted. That edge falls in the write's wait states, so an event between the
       write's address phase and its OKAY may be cleared or counted, and the order is free.

AHB access against a reset
--------------------------

The minimum lengths of the resets are derived in *rvc_slice specification*, section Minimum
reset lengths. The table assumes resets of at least those lengths.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``core_rst_n`` falls with no access in progress
     - the bridge judges the view when an access's request would rise, at the edge after its
       address phase. An access whose address phase is sampled once the view shows the core
       reset ends with ERROR after one wait state, or more when it follows another transfer at
       once. The view follows the fall within 60 ns, and an access that starts before it
       follows the rows below.
   * - ``core_rst_n`` falls before the core has performed an access in progress
     - ERROR, and the access is not performed
   * - ``core_rst_n`` falls after the core has performed an access, before ``hclk`` sees
       ``ack``
     - OKAY with intact read data if ``hclk`` sees ``ack`` no later than its view of the
       reset, otherwise ERROR. Either way the core reset then returns a written register to its
       reset value.
   * - ``core_rst_n`` rises
     - accesses may keep ending with ERROR until the bridge's view shows the release, within
       40 + 60 = 100 ns of the rise. The core reset is released within three ``core_clk``
       periods, and the view follows within three ``hclk`` periods. An access whose address
       phase is sampled 100 ns or more after the rise has its request judged at 120 ns or later,
       and is served. The core arms at its third edge after the release, before any new request
       can reach it.
   * - ``hresetn`` falls during an access
     - the hclk side is reset at once and the transfer is abandoned. The core performs the
       access only if it saw ``req`` before the fall reached it, with the held address and data
       intact, so a write is done completely or not at all and stays done. A write cut off
       before its ``req`` rises is lost.
   * - ``hresetn`` rises
     - ``hreadyout`` is high, and an access in the first cycle after the release is served.
       The bridge's synchronizers restart at "core in reset" and "``ack`` high", and the access
       waits until both show the core's state two ``hclk`` edges later. Its ``req`` rises one
       edge later than in an isolated transfer, so it has 6 to 8 wait states.
   * - ``hresetn`` with no access in progress
     - no effect on the core domain
   * - both resets together
     - both sides start idle. Accesses follow the ``hresetn`` rows and, until the view shows
       the core's release, end with ERROR.

Line and frame markers
----------------------

The column counter and the line counter that the markers drive are given in *rvc_slice
specification*, section Display addressing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``chart_sol`` early (line shorter than 1,024 words)
     - the column counter restarts, the short line counts in ``LINE_ERRORS`` and its pixels
       are output as they came
   * - ``chart_sol`` late or missing (line longer than 1,024 words)
     - the column counter saturates at 1,024, so pixels beyond 1,023 carry chart and trail only.
       The line counts in ``LINE_ERRORS``.
   * - ``chart_sof`` early
     - the frame starts at that word. The line counter restarts, and a pending scroll update
       applies as at any frame start.
   * - ``chart_sof`` late or missing
     - the line counter saturates at 127, so lines from 96 on carry chart and trail only until
       the next ``chart_sof``
   * - ``chart_sof`` on a word without ``chart_sol``
     - the frame starts and the line counter restarts at that word, while the column counter
       continues. ``LINE_ERRORS`` is not affected. Before the first ``chart_sol`` after a core
       reset the column counter is undefined, and so are the radar cells shown.
   * - frame start at any line
     - the first pixel still meets the latency bound, since the pipeline uses no prefetch

Chart and trail misalignment
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - core reset while the chart and trail skid buffers hold different numbers of words
     - both streams hunt for their frame markers and pairing starts at the next frame. For
       example, with chart words n and n+1 held and the trail buffer empty, the chart source
       resumes at n+2 and the trail source at n. The frame's remaining words of both are
       dropped, and the next frame is aligned.
   * - trail behind at a frame start
     - trail words are dropped until ``trail_sof`` reaches the head, and then the pairs are
       aligned
   * - chart behind at a frame start
     - chart words are dropped until ``chart_sof`` reaches the head, and the line that loses
       them counts in ``LINE_ERRORS``
   * - a word lost or added inside a frame
     - not seen until the next frame markers, so the trail is displaced for the rest of the
       frame and realigned at the next frame start
   * - ``hresetn``
     - no effect on the streams
