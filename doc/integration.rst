=====================
rvc_slice integration
=====================

The slice is one hardened block, and the chip places eight of them, each with its scan
converter in the notch at its northeast corner. This document gives the chip team what it needs
to place, connect, clock, reset, power and test a slice. What is seen at the ports is specified
in *rvc_slice interface*, and the design behind it in *rvc_slice specification*.

The slice is not signed off. The views and figures here come from the ``make signoff`` of
release 1.5 (commit b0fda6b), whose final database the runs of commits 269846b and 4d771ec
built (run record *Release runs*), and a figure from any other run names that run.
The whole sign-off of the release run passed, but the project's own correlation check failed on
the same database on the placement estimate, and what is open is listed in section Open
limitations.


Views
=====

``make views`` builds the hand-off set in ``build/flow/views`` from the final database and then
reads each view back with the tool that consumes it. The corners are the kit's, each with the
extraction rules that sign-off uses for it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Library
     - Parasitics
   * - slow
     - ss_100C_1v60
     - max RC (the kit's OpenRCX calibre rules)
   * - typical
     - tt_025C_1v80
     - nominal RC
   * - fast
     - ff_n40C_1v95
     - min RC

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - View
     - Read back by
   * - ``rvc_slice.gds``
     - layout, the kit's cells and the SRAM merged
     - sign-off DRC and LVS (release run)
   * - ``rvc_slice.lef``
     - abstract with the L-shaped outline
     - OpenROAD, as a macro in a small top die
   * - ``rvc_slice_slow.lib``, ``rvc_slice_typical.lib``, ``rvc_slice_fast.lib``
     - timing model of the routed block at each corner, functional mode
     - OpenROAD, in the same top, one corner each
   * - ``rvc_slice.v``, ``rvc_slice_power.v``
     - netlist without and with the ``VDD`` and ``VSS`` connections
     - OpenSTA, with the parasitics and constraints
   * - ``rvc_slice_slow.spef``, ``rvc_slice_typical.spef``, ``rvc_slice_fast.spef``
     - parasitics at each corner
     - OpenSTA, for each mode
   * - ``rvc_slice_func.sdc``, ``rvc_slice_shift.sdc``
     - constraints of each mode as OpenSTA reads them
     - OpenSTA, at each corner

Each Liberty model is written in an OpenROAD session that has only its own corner loaded.
With several corners in one session, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip level. The models are written from the
functional constraints without their ``set_driving_cell``, because the model would otherwise
count the driving cell of the clock port into every arc. They hold the port timing against the
propagated clock tree, and each gives the range of the tree's insertion delay on ``core_clk`` and
``hclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``). Port delays, loads and derates
of the constraints are left out, as OpenSTA writes its models, so the chip applies its own. In
functional mode ``scan_en`` and ``test_mode`` are held at 0, so these two ports have no arcs,
and neither has ``htrans[0]``, which the slave does not read.

The constraint files are written by OpenSTA after reading ``constraints/func.sdc`` and
``constraints/shift.sdc`` with all three corners loaded. They are plain SDC without the Tcl
procedures that the source files call. Every port delay counts from the mean clock arrival at
the registers, which the files express as a ``-reference_pin`` on the register clock pin whose
arrival is nearest that mean at every corner. Comments do not survive, so the reason for each
exception is found in the source files.

The LEF keeps OpenROAD's abstract of the pins and gives every occupied layer the L alone. Each
signal pin also carries the antenna gate area or diffusion area of the cells on its net inside
the slice, which OpenROAD's abstract leaves out, so that the chip's antenna check sees what a
long wire into the slice connects to. The outline is an ``OVERLAP`` polygon. The kit's
technology LEF has no ``OVERLAP`` layer, so the chip's technology LEF must declare one::

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

Without it, OpenROAD drops the outline with a warning (``ODB-0176``) and treats the slice as
its bounding box.

The read-back fails ``make views`` on a read error or warning of any view, and on any of these:
an outline or obstruction that is not the L, a pin off the outline, an input without an antenna
gate area, a difference between the LEF's and a Liberty's pins, a slice pin that no path through
the models reaches at some corner, neighbour cells that the legalizer moves out of the notch, and
a loaded net without parasitics. The release run gave these figures (``make views`` within its
``make signoff``, ``build/flow/reports/views_timing_MODE_CORNER.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 18 18 18

   * - Mode
     - Corner
     - Netlist
     - Setup worst slack (ns)
     - Hold worst slack (ns)
     - Loaded nets without parasitics
   * - func
     - slow
     - ``rvc_slice.v``
     - +0.611
     - +0.273
     - 0
   * - func
     - typical
     - ``rvc_slice_power.v``
     - +3.741
     - +0.105
     - 0
   * - func
     - fast
     - ``rvc_slice.v``
     - +4.498
     - +0.045
     - 0
   * - shift
     - slow
     - ``rvc_slice.v``
     - +0.611
     - +0.273
     - 0
   * - shift
     - typical
     - ``rvc_slice_power.v``
     - +6.930
     - +0.105
     - 0
   * - shift
     - fast
     - ``rvc_slice.v``
     - +9.405
     - +0.045
     - 0

The sign-off of the release run found the same slacks: +0.611 ns of setup and +0.045 ns of
hold. The worst setup endpoint at the slow corner is ``u_regs/u_core/gen_entry[23].entry[18]``,
a palette entry behind the held address decode, from ``u_regs/u_slave/held_word[1]``. In shift
mode the worst setup slack at the slow corner is the same, +0.611 ns.

The 28 drivers without a load have no net in the parasitics and are only counted. They are
unused tie outputs, buffers on a tie output that drive nothing, and ``htrans[0]``, which the
slave does not read. The typical read-back counts 30, because its netlist adds the ``VDD`` and
``VSS`` ports. In the OpenROAD top, 254 slice pins took part in timing paths through each of the
three models, every pin but the clocks, the supplies, ``scan_en``, ``test_mode`` and
``htrans[0]``.


Outline and notch
=================

The slice is 3,213.56 x 2,491.52 um, the bounding box less its northeast quarter. The notch spans
x 1,606.78 to 3,213.56 and y 1,245.76 to 2,491.52 in the slice's coordinates, with R0 placement.
The slice has no cells, wires or obstructions there, so the neighbouring block may place cells
and route on every layer, met5 included, anywhere in the notch. Its shapes keep the kit's
spacing from the outline, since the slice's pins reach the notch edges.

The LEF obstructs li1 to met4 over the whole L. On met5 the obstruction ends where the slice's
straps end, at x 10.12 um on the west, at x 1,605.18 um next to the notch and at x 3,203.44 um
on the east of the southeast arm, so that the chip's met5 can run into the outline to meet the
strap ends (section Power).

In the read-back of the release run, 24 buffers of the top were set in the middle of the notch,
and OpenROAD's legalizer left them there. Its overlap check honours the ``OVERLAP`` shapes as
well, but the padding check of ``check_placement`` takes the slice's bounding box and reports
the slice, so that one report is expected in an OpenROAD flow. With a LEF outlined by its
bounding box the legalizer moved all 24 out of the notch (``tests/cases/views_fault.sh``).


Pins
====

Every pin is 1 um long from the outline inwards, 0.28 um wide on met2 or 0.3 um wide on met3.
Positions are pin centres along the edge, in the slice's coordinates, and each interface's pins
stand in the order given, bus bits from 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 13 17 7 18 8 37

   * - Interface
     - Edge
     - Layer
     - Position (um)
     - Pitch (um)
     - Order
   * - chart
     - south, y 0
     - met2
     - x 652.51 to 781.31
     - 3.68
     - ``chart_valid``, ``chart_sol``, ``chart_sof``, ``chart_data``, ``chart_ready``
   * - trail
     - south, y 0
     - met2
     - x 784.99 to 851.23
     - 3.68
     - ``trail_valid``, ``trail_sof``, ``trail_data``, ``trail_ready``
   * - pixel
     - south, y 0
     - met2
     - x 854.91 to 954.27
     - 3.68
     - ``pix_ready``, ``pix_valid``, ``pix_sol``, ``pix_sof``, ``pix_data``
   * - AHB-Lite
     - north, y 2,491.52
     - met2
     - x 563.27 to 1,043.51
     - 5.52
     - ``hrdata``, ``hresp``, ``hreadyout``, ``hclk``, ``hresetn``, ``hsel``, ``hready``,
       ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``
   * - core clock
     - notch west, x 1,606.78
     - met3
     - y 1,268.96 and 1,282.56
     - 13.6
     - ``core_clk``, ``core_rst_n``
   * - spoke A
     - notch west, x 1,606.78
     - met3
     - y 1,809.01 to 1,943.65
     - 4.08
     - ``spk_a_valid``, ``spk_a_data``, ``spk_a_ready``
   * - spoke B
     - notch south, y 1,245.76
     - met2
     - x 2,409.94 to 2,470.66
     - 1.84
     - ``spk_b_valid``, ``spk_b_data``, ``spk_b_ready``
   * - test
     - west, x 0
     - met3
     - y 152.32 to 2,339.20
     - pairs 311.44 apart
     - ``scan_in[i]`` at y 152.32 + 311.44 i and ``scan_out[i]`` 6.8 um above it, with
       ``scan_en`` at y 1,242.36 and ``test_mode`` at 1,249.16

The positions were read from the final database of the release run (``6_final.odb``), and they
are the same as in the first full pass. The budgets of each interface are given in *rvc_slice
interface*, section Ports.


Clocks
======

``core_clk`` (13.333 ns) and ``hclk`` (20 ns) are asynchronous to each other, and only the
register bridge crosses between them. In shift mode both run at 40 ns from the tester. Each
clock port drives the slice's own tree, whose delay from the port to the registers is part of
the slice.

The flow's clock-tree stage builds both trees from the sinks up, so that every register and
SRAM clock pin sees the same number of cells from its port (*rvc_slice specification*, section
Clock trees). A ``clkbuf_16`` at the port drives one trunk of ``clkbuf_16`` repeaters into each
region that no macro row divides, and each trunk drives levels of ``clkbuf_16`` tree buffers,
which drive the clock gates (``sdlclkp_4``) and the ``clkbuf_4`` branch buffers of the registers
without a gate. These drive ``clkbuf_8`` or ``clkbuf_16`` leaf buffers at the register clock
pins, and a ``clkbuf_8`` of its own beside each SRAM clock pin. A gate whose registers need more than one leaf net is copied once for each group.
The stage then times the tree at the slow corner and puts ``clkbuf_4`` stages in front of the
earlier inputs of each tree buffer until they match the latest one. In the release run the
trees have these cells (``build/flow/reports/clock_tree.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Tree buffers
     - Gates (copies)
     - Branch buffers
     - Leaf buffers
   * - ``core_clk``
     - 427 in 5 regions, 31 trunk buffers
     - 119 (541)
     - 169
     - 1,342, 16 of them one for each SRAM clock pin
   * - ``hclk``
     - 5 in 3 regions, 14 trunk buffers
     - 2 (7)
     - 1
     - 15

The balancing added 223 ``clkbuf_4`` stages at 209 inputs of both trees, and a second pass on
the rerouted tree 97 more at 97 inputs.

The port budgets count from the mean clock arrival at the slice's registers on port paths, so the
chip's registers that exchange data with a slice should be clocked at that mean arrival. The
chip's tree must therefore reach a slice's clock port earlier than those registers by the mean
insertion delay below. The table gives the delay from the clock port to the clock pins of the
331 ``core_clk`` and 91 ``hclk`` registers on port paths, with each corner's own extraction,
no derates and an ideal edge at the port, as the Liberty models see the tree (``make views``,
``build/flow/reports/views_insertion_CORNER.txt``, release run).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``core_clk`` mean (ns)
     - least
     - greatest
     - ``hclk`` mean (ns)
     - least
     - greatest
   * - slow
     - 4.978
     - 4.797
     - 5.344
     - 2.804
     - 2.676
     - 3.008
   * - typical
     - 2.779
     - 2.676
     - 2.983
     - 1.537
     - 1.458
     - 1.651
   * - fast
     - 1.858
     - 1.790
     - 1.985
     - 1.027
     - 0.972
     - 1.097

Sign-off holds the registers on port paths within 0.5 ns of their mean arrival on ``core_clk``
and within 0.6 ns on ``hclk`` in functional mode, with the 5% derate and the ``buf_2`` driver of
the constraints. In the release run both clocks stay within these limits at every corner. The
widest spread is at the slow corner, 0.308 ns on ``core_clk``
(``u_spoke_b/u_skid/skid_data[21]``, early) and 0.215 ns on ``hclk``
(``u_regs/u_slave/held_wdata[29]``, late).


Resets
======

Both resets are active low and independent. Either may come first, and they may come together or
overlap, as long as each lasts its own minimum. Both clocks must run throughout a reset. The
minimum lengths are derived in *rvc_slice specification*, section Minimum reset lengths, and the
outcome of an AHB access that meets a reset is given in *rvc_slice interface*, section AHB access
against a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 18 20

   * - Reset
     - Assertion
     - Release
     - Minimum length
     - Resets
   * - ``core_rst_n``
     - asynchronous
     - asynchronous, taken by the slice's reset synchronizer, which ends the core reset at the
       third ``core_clk`` edge
     - 8 ``core_clk`` cycles (106.7 ns)
     - the ``core_clk`` logic, every register, palette entry and count
   * - ``hresetn``
     - asynchronous
     - on an ``hclk`` edge, timed with the AHB-Lite budget
     - 4 ``hclk`` cycles (80 ns)
     - the AHB-Lite slave and the ``hclk`` side of the bridge

After a core reset the readies rise at the fourth or fifth ``core_clk`` edge after
``core_rst_n`` rises. The banks are then cleared once, which takes 1,024 cycles
(13.7 us), and both radar layers are transparent until ``init_done`` is set in ``STATUS``. In
``test_mode`` the synchronizer is bypassed and ``core_rst_n`` resets the core registers directly.


Power
=====

The slice has one supply, ``VDD``, and one ground, ``VSS``, and no metal above met5. Its met5
straps run east to west over the whole L, 3 um wide, with ``VDD`` and ``VSS`` alternating every
13.6 um. The chip joins them at their ends on three edges of the outline and cannot reach them
anywhere else. The feed points of the static drop check are generated from the grid database by
``flow/power_sources.tcl`` (``make power-sources``) into ``signoff/rvc_slice.power.toml``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Edge
     - Strap ends
     - ``VDD`` ends
     - ``VSS`` ends
     - Strap centres
   * - west
     - x 10.12 um, 10.12 um inside the outline
     - 90
     - 91
     - y 24.48 to 2,472.48 um
   * - notch west
     - x 1,605.18 um, 1.60 um inside
     - 45
     - 46
     - y 1,248.48 to 2,472.48 um
   * - east of the southeast arm
     - x 3,203.44 um, 10.12 um inside
     - 45
     - 45
     - y 24.48 to 1,234.88 um

Fed at all 180 ``VDD`` and 182 ``VSS`` strap ends, the slice's own static drop in the sign-off
of the release run was 0.22% on ``VDD`` (4.00 mV, at bank 4) and 0.21% on ``VSS`` (3.78 mV, at
bank 6), at the workload's 134.7 mW. These are estimates, since the SRAM power rests on 6 mW a
macro and the SRAM's typical view. The drop limit of 2% a rail is the slice's share. The drop of
the chip's grid up to the strap ends adds to the slice's own, so the chip's budget for its grid
is what the chip's total allows less the slice's share.


Scan
====

Full scan uses eight chains, stitched by location after placement. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops each (release run, ``checks/scan_shift.py`` on the final database)
   * - 0 to 6
     - ``core_clk``
     - 1,092 to 1,093
   * - 7
     - ``hclk``
     - 102

For shift, ``scan_en`` and ``test_mode`` are held high and the tester clocks both ``core_clk``
and ``hclk`` at 40 ns (25 MHz), so one load of the longest chain takes 1,093 x 40 ns =
43.7 us. Every port then has 40% of the shift period, 16 ns, against its chain's clock, and
``core_rst_n`` is timed as a tester input. While ``scan_en`` is high the SRAM chip selects are
held inactive, so a shift cannot write a bank. In functional mode ``scan_en`` and ``test_mode``
must be tied low, which is the case that the Liberty models describe. There is no model of
shift mode, and the chip times it from the netlist, parasitics and ``rvc_slice_shift.sdc``.


Software
========

Scroll offsets of the eight slices are not independent. For each move of the picture the chip's
software writes ``SCROLL_A`` and ``SCROLL_B`` of every slice by the rule of *rvc_slice
specification*, section Scrolling across slices, which also sets the line order of the chip and
the window in which the writes must end. Each update of a radar's offsets follows the order of
section Offset changes and the scan converter, between the software and the scan converter in the
notch, so that no spoke word computed with the old offsets is accepted after the update applies.


Estimates
=========

The SRAM has only a typical Liberty view, which every corner uses with a 10% derate, so these
figures are estimates:

* every slack on a path into or out of an SRAM, among them the fast-corner setup worst slack of
  the read-back (an SRAM's own path in bank 1)
* the clock-tree path range of each model, which takes in the SRAM clock pins with their typical
  load
* the static drop, which rests on 6 mW for each macro

The port arcs of the Liberty models and the insertion delays at the port registers do not pass
through an SRAM.


Open limitations
================

The slice is not signed off. The whole sign-off of the release run passed 29 checks, the record
of figures among them, and ended with ``SIGNOFF PASS`` (``build/signoff/rvc_slice/report.json``).
The project's own correlation check on the same database failed on one of its figures
(``build/release/correlation.log``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Figures
   * - global-route estimate of wire delay
     - pass
     - -5.7% of extracted over the 500 worst setup paths (0.1762 against 0.1868 ns a path),
       against 10%
   * - placement estimate of wire delay
     - fail
     - +52.9% of extracted over the same paths (0.2857 against 0.1868 ns a path), against 10%
   * - global-route WNS
     - pass
     - +0.681 ns against +0.611 ns extracted, 0.070 ns apart against 0.3 ns

The miss is listed in ``signoff/pending`` with its cause. The clock-tree skew budgets, the clock
pins within 150 ps at every corner and the CTS margin are met.

The design's open limitations are given in *rvc_slice specification*, section Open limitations.
For integration, these are also open:

* the LEF gives each pin the gate and diffusion areas of the slice's cells on its net, but not the
  metal area of the slice's own wire to that pin
* the Liberty models are functional mode only
