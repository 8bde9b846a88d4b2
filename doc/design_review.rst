=======================
rvc_slice design review
=======================

Before design work, the design as first laid out was checked against the requirements by
working concrete cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the hazards of the design. Rows 1 to
12 are the faults found then, and rows 13 to 17 the cases found in a second reading. Each fix
is part of *rvc_slice specification* and *rvc_slice interface*, and the case that stays open is
listed in the specification's section Open limitations. Bench runs are named by their plusargs,
and flow checks by the sign-off run or stage that shows them.

All twelve bench runs passed at commit 85e545d, where the bench also caught every drawn mutant.
The frozen netlist has since been routed to GDS, and two whole sign-off runs have judged the
routed database before its ECO stage (run *First full pass*). The second of them
(``signoff run signoff/rvc_slice.toml -D flow=build/flow_route``, configuration of commit
dfcdd1d) passed 25 checks, gate simulation among them, and met setup in every mode and at every
corner, with a worst slack of +0.432 ns (paths through the SRAMs are estimates). It failed
four: antennas, clock slew and port skew, a few slew and capacitance limits, and one hold
endpoint by 0.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 8 30 20

   * - Row
     - Failing case
     - Severity
     - Status
     - Fix, or reason for none
     - Covered by
   * - 1
     - The display dwells on one word for 12 pixels, longer under a stall. A port-0 write to
       that word held off for one cycle meets the same read again, or stops port 0 for the
       whole stall (a spoke word for bank 0, address 0, while pixels 0 to 11 show it).
     - high
     - fixed
     - Port-0 writes are not held. The bank registers each read word with its operands at
       the write edge, merges it again in the next cycle and loads the port-1 capture
       register from that merge when port 0 writes the word that port 1 latches at that
       edge. Port 1 reads only on a new word.
     - ``+test=display`` (port-0 writes to the words on display, without and then with pixel
       backpressure)
   * - 2
     - A synchronized ``hresetn`` holds the AHB logic in reset for three edges after release
       while HREADYOUT must be high, so a write in the first cycle after release ends OKAY and
       is lost. A ready built as "FIFO not full" is high during core reset, so a spoke word
       handshakes into a FIFO that is held in reset.
     - high
     - fixed
     - ``hresetn`` is released on an ``hclk`` edge, resets the hclk logic directly and is
       timed with the AHB budget. Each ready and ``pix_valid`` comes from a register that the
       core reset clears.
     - ``+test=resets`` (after each core reset the first spoke and chart handshakes on the
       first edge at which the readies may be high, after each ``hresetn`` a read in the first
       cycle served with 6 to 8 wait states, and every ready low and AHB accesses refused
       during each reset, as the specification's section Verification lists)
   * - 3
     - A reset of one side clears the bridge's held address or data while the other side
       samples it. ``hresetn`` between the core seeing ``req`` and writing gives a write of 0
       to address 0, and ``core_rst_n`` after ``ack`` clears read data that ``hclk`` returns as
       OKAY.
     - high
     - fixed
     - The held address, write data and read data have no reset, and only the handshake loads
       them.
     - ``+test=resets`` (each reset alone and both together, at their minimum lengths,
       in each core cycle of an AHB read and a write until the handshake has returned to idle,
       with the read register set off its reset value)
   * - 4
     - With a full FIFO at a frame start, a queued word for the old left edge is merged after
       the clear of the columns that the new offset exposes, so a stale echo appears at the
       right edge.
     - medium
     - fixed
     - Words accepted before the frame start are written before the clear, and later words
       wait for it.
     - ``+test=scroll`` (offset change with a full spoke FIFO, against the model, and updates
       of both radars applied while the initial clear runs, with both write buffers full of
       words on the exposed cells, then every bank word judged through a whole frame)
   * - 5
     - Offsets apply at the frame start and the clear only starts then, so line 0 shows exposed
       cells before they are cleared, up to 384 pixels after a 128-column move.
     - medium
     - fixed
     - From the frame start until the clear ends, exposed cells are shown as level zero.
     - ``+test=scroll`` (large offset change with the clear still running in line 0)
   * - 6
     - A byte-masked clear without a read cannot supply the merged word that forwarding passes
       to the next operation, so a following spoke write puts back zeros or old levels in the
       other bytes.
     - medium
     - fixed
     - Each port-0 operation, clears included, is a read-modify-write of the whole word that
       writes at ``t + 1``, so no forwarding is needed.
     - ``+test=display`` (clear, decay and spoke operations back to back on one word)
   * - 7
     - The latency table counted 12 cycles, but 13 registers in series put the pixel handshake
       in cycle 13. Four cycles are spare, not five, and five extra stages would give 18.
     - medium
     - fixed
     - The budget was corrected to 13 cycles with four spare, and ``first_pixel_cycles`` is the
       difference of the two handshake cycle numbers. As built, two-cycle blend stages and the
       chart skid buffer take five cycles and merged stages win two back, so the first pixel
       leaves after 16 cycles, one under the limit.
     - ``+test=workload`` (``FIGURE first_pixel_cycles`` 16 at commit 85e545d, at most 17)
   * - 8
     - One combinational pipeline enable makes ``chart_ready`` and ``trail_ready`` follow
       ``pix_ready`` in the same cycle, which leaves 13.333 - 6.0 - 5.3 - 0.4 = 1.63 ns for a
       path between pins 0.6 mm apart.
     - medium
     - fixed
     - Two-entry skid buffers at the chart and trail inputs and the pixel output, a registered
       pipeline enable, and each ready and valid at a port from a register.
     - signoff timing and signoff --early (no port-to-port path, port budgets met)
   * - 9
     - With the write at ``t + 2`` a bank cannot start operations two cycles apart, so words
       alternating between two banks move at two words in three cycles, not one a cycle.
     - medium
     - fixed
     - The merge runs in the half period after the read data and the write is at ``t + 1``,
       so a bank completes one operation every two cycles. The merge logic sits at the port-0
       pins.
     - ``+test=spoke`` (throughput with alternating banks), signoff timing of ``dout0`` to
       ``din0`` (an estimate on the typical-only macro model). A trial global route after the
       first placement (commit 05db569) missed setup by 2.734 ns from ``dout0`` through the
       merge to the register that held the merged word for the display. That register now
       takes the read word itself and the display's merge has a whole cycle.
   * - 10
     - The macros power up with unknown contents (gate simulation fills them with ones), and
       peak hold cannot lower a level, so both radar windows show level 15 everywhere after
       reset.
     - medium
     - fixed
     - On leaving core reset a clear sweeps each word of each bank once, before any spoke or
       decay operation, and both radar layers are transparent until it ends.
     - ``+test=display`` (level zero in every word of every bank after the initial clear,
       before any spoke word), ``+test=scroll`` (the same after a core reset that follows
       partial clears), signoff gatesim (random starts and all ones)
   * - 11
     - Decay with strict priority over spoke words holds ``spk_ready`` low for about 990 cycles
       of each pass, and a timer period of 1,024 cycles or less stops the spoke streams for
       good.
     - medium
     - fixed
     - Decay takes at most every other operation while a spoke word waits, so a pass lasts at
       most 2,048 cycles, and the period has a floor of 4,096 cycles. The specification gives
       the worst spoke stall.
     - ``+test=decay`` (spoke traffic during decay at the minimum period, longest ready-low
       stretch against the bound)
   * - 12
     - Sixteen write-buffer entries move about 2,700 placed cells, not 1,600, so from the
       expected 30,000 to 35,000 even 48 entries may stay short of 37,000.
     - medium
     - fixed
     - Sensitivity corrected. ``WBUF_DEPTH`` is set within 16 to 48 to come nearest 37,000,
       and the size target is then corrected to the real figure. Nothing is added to reach a
       size. The first synthesis gave 45,022 cells at 16 entries, so 37,000 is out of reach at
       every depth. ``WBUF_DEPTH`` is 16 and the planned size about 46,600 placed cells.
     - first synthesis, commit ec1f56a (cell counts at 16, 32 and 48 entries, about 2,600 to
       3,000 cells for each 16 entries, in the specification's section Size), first placement,
       commit 05db569 (46,622 placed cells)
   * - 13
     - Vertical scrolling wraps inside each slice. With radar A's row offset moved from 0 to 1
       in all eight slices, display row 31 of slice 0 shows its memory row 0, just cleared,
       where picture row 32 from slice 1 belongs. Eight rows go blank where one should, and 32
       such moves erase every stored row. No port carries a row between slices.
     - high
     - fixed, one case open
     - No port is needed while both radars move by the same number of rows. The chip sends
       each window line to the slice that holds its picture row, and its software gives the
       slice that holds picture row ``g`` the row offset ``g mod 32``, every other slice 0, the
       move's direction bit in all of them and ``clear_all`` to each slice that the move passes
       whole (specification, section Scrolling across slices). Radars that move apart still
       need a row-transfer path between slices (specification, section Open limitations).
     - ``checks/chip_scroll.sh`` (eight slice models against the whole picture, every window
       pixel of both radars after 44 moves across borders, both ways and by more than 32 rows),
       which fails with one row offset in every slice and with a fixed line order
       (``tests/cases/chip_scroll_faults.sh``). ``tests/cases/chip_scroll_radars_apart.sh``
       shows the open case failing. ``+test=scroll`` covers the wrap inside the slice.
   * - 14
     - A modulo offset does not carry the direction of a move. A column offset from 0 to 255
       exposes column 255 as a move of -1 but columns 0 to 254 as a move of +255, and taking
       the shorter way turns a row move of +20 into -12.
     - medium
     - fixed
     - A direction bit per axis (``col_dir``, ``row_dir``) and ``clear_all`` in ``SCROLL_x``.
       The exposed cells are those passed between the old and new offsets in that direction.
     - ``+test=scroll`` (both directions on each axis, the move from 0 to 255, ``clear_all``),
       ``+test=regs`` (fields of ``SCROLL_x``)
   * - 15
     - A spoke word held under valid/ready across the frame start that applies new offsets is
       accepted after it, written after the clear, and shows the old left-edge echo at the
       right edge until it decays.
     - medium
     - fixed
     - A rule for the scan converter and the software, with no new port. The converter goes
       idle before ``SCROLL_x`` is written and resumes with the new offsets once
       ``scroll_x_pending`` in ``STATUS`` reads 0, which happens only after the frame start that
       applies the update (specification, section Offset changes and the scan converter).
     - ``+test=scroll_hold`` (old-offset words aimed at the cells about to be exposed, none
       accepted after the applying frame start, and every exposed cell at level zero
       afterwards, on both radars and both ways on each axis). With ``+break_rule`` the run
       fails on both counts. ``+test=scroll`` covers the order of words and clears.
   * - 16
     - A core reset in mid-line with chart words n and n+1 in the chart skid buffer and the
       trail buffer empty restarts the chart at n+2 and the trail at n. The trail has no
       marker, so the two-pixel error stays for good.
     - high
     - fixed
     - A ``trail_sof`` port. After a core reset both streams hunt for their frame markers, and
       at each frame start the stream that is behind drops words until the markers meet. Drops
       count in ``ALIGN_DROPS``.
     - ``+test=resets`` (core reset with unequal skid contents, aligned at the next frame),
       ``+test=errors`` (misplaced frame markers, ``ALIGN_DROPS``)
   * - 17
     - A masked word can outlive its mask. Line 0's first word is read before the clear starts,
       ``pix_ready`` falls for 200 cycles after four of its pixels, the clear ends and the mask
       is lifted, and the other eight pixels show the erased echoes. After the initial clear the
       same shows unknown SRAM contents.
     - medium
     - fixed
     - The mask and transparency decisions are made at the port-1 read and carried with the
       word through the read queue and the select stage's register of the word on display
       until its last pixel.
     - ``+test=scroll`` (pixels held for 1,400 cycles while a clear runs, so words read under
       the mask are shown after it ends), ``+test=backpressure`` (random pixel stalls across
       scroll clears). ``+test=scroll`` also holds the pixels across the end of the initial
       clear, at power-up and after a core reset, with the words on display still holding the
       SRAM's earlier contents.

Two smaller corrections came with the first check. The far banks lie 2.5 to 2.9 mm from the
compositor, about 4 ns of wire inside one cycle, which signoff timing covers. A clock gate
cannot drive its 32 flops within the 150 ps clock-pin slew limit, so the tree is buffered below
each gate, which the clock-pin slew check of signoff timing covers. On the tree builder's tree
of the first full pass that check found 79 of 7,761 register clock pins over 150 ps at typical.
