Release runs
============

Each release run is ``make signoff`` in a clean clone of one commit, with an empty HOME, at
the pinned thread counts (four, and eight for the detailed route), started with every stage's
inputs new.

Commit 4772128
--------------

The run stopped at the route stage's entry check after 15 minutes::

    5_1_grt: 306 s
    STAGE FAILED: setup WNS -1.353 ns at global route, below -0.3 ns

Synthesis took 51 s, global placement 326 s, detailed placement 105 s, the clock trees 19 s,
their repair 80 s and global route 306 s. The clock-tree stage met setup with +1.039 ns and
inserted 534 hold buffers. The worst path at global route ran from ``spk_a_valid`` through two
``dlygate4sd3_1`` hold buffers (2.47 ns together) into ``u_spoke_a/held_count[4]``::

    6.700   13.774 ^ input external delay
    1.265   19.145 v u_spoke_a/hold10819/X (sky130_fd_sc_hd__dlygate4sd3_1)
    1.205   20.658 v hold10820/X (sky130_fd_sc_hd__dlygate4sd3_1)
                   -1.353   slack (VIOLATED)

The input delay counts from the register that the SDC picks as the one nearest the mean clock
arrival, and it picks it while the SDC is read. Every stage read its SDC right after loading
the database, before any parasitics, so the choice rested on arrivals without wires. With the
balancing stages of the new tree those arrivals differ from the wired ones, and the register
picked (``u_bank_2/stored_copy[2]``, 7.074 ns at the slow corner with wires) was about 1 ns
late. At the clock tree, where the session picked another register, the hold repair padded the
spoke inputs, and at global route the reference moved and the padding became a setup miss.
Commit aed81c8 estimates the tree's wires before the SDC is read. On this run's clock-tree
database the load then gives +0.992 ns of setup and +0.069 ns of hold.

The second miss, -0.538 ns into ``u_bank_1/u_sram/u_macro/din0[18]``, comes from one net. The
buffer at ``dout0[18]`` sits 7 um above its pin, but global route took the net about 340 um west
along the macro edge and back, and repair put nine buffers on it. No other read-data pin of
this run or of the closure trials had that. The route stage's setup floor is -0.6 ns from
commit aed81c8, and the ECO repairs against the extracted wires. The cause of the detour was
not found.

Commit aed81c8
--------------

With the constraints read after the tree's wires were estimated, the run again stopped at the
route stage's entry check, 17 minutes in::

    5_1_grt: 303 s
    STAGE FAILED: setup WNS -1.045 ns at global route, below -0.6 ns

The global-route stage itself measured -0.212 ns, and a fresh load of its database -1.045 ns
on the same spoke A paths, again behind hold buffers from the clock-tree stage. The clock
report of both databases showed the cause in the tree itself:

.. list-table::
   :header-rows: 1

   * - database
     - core_clk skew, slow / fast (ps)
     - port registers off mean, slow / fast (ps)
   * - clock-tree stage (placement estimate)
     - 931 / 324
     - 348 / 115
   * - global route
     - 2,473 / 814
     - 1,919 / 613

The tree had been balanced on the placement estimate, which draws a straight wire between a
tree buffer and the two it drives. Where those lie on both sides of a macro row, the routed
wire goes around the row, and nets such as ``core_clk_tree_1965`` grew to 0.53 pF. Global
route's diodes also sit on the long tree nets, up to 12 a net, but at about 1 fF each they
add little. Commit 872e931 balances the tree on a global route of the block. On this run's
placement that gave, at global route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - balanced on the placement estimate
     - balanced on a global route
   * - setup worst slack, fresh load (ns)
     - -1.045
     - +0.185
   * - hold worst slack (ns)
     - +0.033
     - -0.038
   * - core_clk skew, slow / fast (ps)
     - 2,473 / 814
     - 999 / 354
   * - port registers off mean, slow / fast (ps)
     - 1,919 / 613
     - 495 / 136
   * - hold buffers at the clock-tree stage
     - 544
     - 843

The skew is still over the specification's budget of 800 ps at the slow corner and 350 ps at
the fast corner, so ``make clock-report`` fails on it, and the insertion delay grew to 8.1 ns
at the slow corner, since the balancing pads every branch to the latest one.

Commit 872e931
--------------

The first run to pass the route stage. Stage times at the pinned thread counts:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 48
     -
   * - floorplan, macros, pins, grid, scan flops
     - 14
     -
   * - global placement, scan stitching
     - 299
     -
   * - SRAM pin buffers, repair, detailed placement
     - 89
     - 51,630 placed cells, 47.4% of the L, worst setup +1.061 ns
   * - clock trees (with their global route)
     - 129
     - 1,371 leaves, 538 gates from 119, 166 branches, 511 tree buffers, 274 balancing stages
   * - repair against the trees
     - 103
     - setup +0.219 ns, hold +0.087 ns, 843 hold buffers
   * - global route with repair and diodes
     - 309
     - overflow 0, setup -0.033 ns, hold -0.038 ns, 2 slew misses, 2,248 diodes
   * - detailed route, one diode round
     - 1,914
     - 21 min routing and 9 min for the diode round, 0 markers, 159 antenna nets after the
       route and 11 after the diodes, 49.8% of the L

The eleven antenna nets left are long signal nets into small gates, among them the enables of
two clock gates, one SRAM ``addr1`` buffer input and one read-address net. The first full pass
left 23 after three whole routes in 2 h 28 min.

The ECO stage then stopped in its setup repair, on extracted parasitics that gave setup
-0.313 ns (two spoke A endpoints), hold -0.286 ns and 41 slew and capacitance misses::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_spoke_a/_1147_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_spoke_a/_1164_/Y'
    and net 'u_spoke_a/_0901_' at grid (1266150, 1825050): found route to 1 pins, expected 3

The repair's buffering builds each net's tree from the global route, and the global route
does not reach the diodes that the route stage added after it. Commit cd7beb1 repairs setup
without buffering in the ECO. The same clone was then moved to cd7beb1 and ``make signoff``
run again, so that every stage through the detailed route was taken from the first
invocation (``inputs unchanged``) and the ECO and later stages ran afresh. That ECO stopped
at its legalization::

    [WARNING DPL-0011] Padding check failed (1).
     u_bank_6/u_sram/_9_
    [ERROR DPL-0033] detailed placement checks failed.

The stage locks every unchanged cell, and a new cell legalized beside a locked tie cell broke
the tie cell's padding. Commit 88e8f43 leaves tie cells free, and the clone was moved to it for
a third invocation. Its ECO changed 179 nets and routed them in 16 min with 0 markers, and its
diode round took the antenna nets from 11 to 1. Then ``make views`` stopped on the read-back
of the slow SPEF::

    VIEWS TIMING FAILED: parasitics: Warning 1652: .../views/rvc_slice_slow.spef line 550009,
    pin core_clk_tree_1853:59 not found.

SPEF writes a net's inner nodes as ``NET:N`` and an instance's pins as ``INST:PIN``, and the
clock-tree and placement stages name their new nets after the buffers that drive them (3,024
nets). Commit 387520b gives such nets a suffix in the final stage, and a fourth invocation ran
the final stage, GDS, views, the whole ``signoff`` run and the project's checks. The run
therefore is not one ``make signoff`` in one go, and its verdict does not count as the release
verdict.

Its sign-off gave ``SIGNOFF FAIL rvc_slice (not signed off): 24 passed; failed: slack, clocks,
electrical, record; open: antenna``. The slack and clock checks met every item and failed
only on rows of ``signoff/pending`` from the first full pass under which nothing failed any
more, and the record check on figures recorded in that pass::

    fail setup_slack_ns: 0.10686, recorded as 0.43217 (within 0.267)
    fail power_mw: 136.3, recorded as 128.37 (within 2.57)

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass, before its ECO
     - release run
   * - setup worst slack, sign-off (ns)
     - +0.432
     - +0.107
   * - hold worst slack, sign-off (ns)
     - -0.0007
     - +0.029
   * - register clock pins over 150 ps at typical
     - 79 (worst 663 ps)
     - 0 (worst 85.4 ps)
   * - core_clk port registers off their mean, slow (ps)
     - 689
     - 405
   * - slew misses, capacitance misses
     - 63, 19
     - 25, 0
   * - antenna nets
     - 23
     - 1
   * - IR drop, VDD / VSS
     - 0.22% / 0.21%
     - 0.22% / 0.21%
   * - power (estimate)
     - 128.4 mW
     - 136.3 mW
   * - route stage
     - 2 h 28 min, three diode rounds
     - 32 min, one diode round

The project's checks on the same database: floorplan, scan shift (8 chains), four-state on
RTL and netlist and chip scroll passed. The correlation check failed on the placement estimate
(-14.1% against 10%) and passed the global-route estimate (-9.3%), the WNS gap (0.218 ns)
and the CTS-margin endpoints (none). The clock report failed at the slow corner on the skew
budget (core_clk 1,109 ps against 800) and so did not measure typical and fast. The pending
rows were then rewritten to what this run leaves open.

A whole ``signoff`` run with ``--record`` on the same database, with those rows, gave
``SIGNOFF OPEN rvc_slice (not signed off): 27 passed; open: antenna, electrical`` and wrote
``runs/signoff.csv``. ``signoff run signoff/rvc_slice.toml --release`` on it gave
``SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: antenna, electrical``.


Commit b54f168
--------------

This run carried the ECO's driver sizing and two diode rounds, and global-route repair to 80%
of the slew and capacitance limits. It was stopped during the clock-tree repair, 12
minutes in, when a trial of the same ECO on the routed database of 872e931 missed setup and
hold at sign-off (run record *Slew and antenna closure*). Commit f423d7c added the repair
margins and the smallest sufficient sizes.

Commit f423d7c
--------------

The first ``make signoff`` in one go, from a clean clone with an empty HOME: 1 h 58 min of wall
time (04:43 to 06:41 UTC), exit status 2 because its checks failed. Stage times at the pinned
thread counts:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 56
     - 48,772 cells
   * - floorplan, macros, pins, grid, scan flops
     - 15
     -
   * - global placement, scan stitching
     - 348
     -
   * - SRAM pin buffers, repair, detailed placement
     - 96
     - 51,630 placed cells, 47.4% of the L
   * - clock trees (with their global route)
     - 147
     - 273 balancing stages at 194 inputs
   * - repair against the trees
     - 109
     - setup +0.219 ns, hold +0.087 ns, 843 hold buffers
   * - global route with repair and diodes
     - 370
     - overflow 0, setup -0.179 ns, hold +0.037 ns, 2,146 diodes, 48.8% of the L
   * - detailed route, one diode round
     - 2,084
     - 23 min routing and 10 min for the diode round, 0 markers, 152 antenna nets after the
       route and 6 after the diodes
   * - ECO
     - 1,632
     - 0 pins over limits before and after, setup +0.421 ns and hold -0.064 ns before repair,
       24 nets changed, two diode rounds (6 -> 1 -> 1 antenna nets), 0 markers
   * - final stage, GDS, views and their read-back
     - 449
     - 64,679 cells, 49.9% of the L
   * - whole ``signoff`` run
     - 1,423
     -
   * - floorplan, scan shift, four-state, chip scroll, correlation, clock report
     - 355
     -

The sign-off ended::

    FAIL  antenna      0 of 1 items passed, 147 s
            fail nets: 1 nets break an antenna rule: net9678 on met1 at
            u_regs/u_core/gen_entry[11].u_gate/u_gate_split_2/SCE (ratio 403.97, at most 400.00)
    PASS  electrical   19 of 19 items passed, 314 s
    PASS  slack        48 of 48 items passed, 316 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10451, recorded as 10449 (within 0.02)
    SIGNOFF FAIL rvc_slice (not signed off): 27 passed; failed: antenna, record

and the project's checks with ``5 passed, 3 failed`` (signoff, correlation, clock report).

The antenna net is the scan enable's branch to the register groups' clock gates. A 54 um met1
wire runs up to the gate's ``SCE`` input, and both diode rounds put their diodes (three in all)
about 21 um east of the gate, so they join the net on another layer and do not protect the
gate's met1 island. Routing that net again from its guides on a copy of
the ECO's database gave the same wire and the same ratio. The record check compared with
``runs/signoff.csv`` from the release run of 872e931. This run has two more excepted endpoints
(10,451), which is outside the recorded tolerance, so ``signoff run --record`` was run on this
database afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - release run of 872e931
     - release run of f423d7c
   * - setup worst slack, sign-off (ns)
     - +0.107
     - +0.130
   * - hold worst slack, sign-off (ns)
     - +0.029
     - +0.033
   * - slew misses at ss_100C_1v60, sign-off
     - 25 (worst 1.60 ns)
     - 0
   * - antenna nets, sign-off
     - 1 (406.00)
     - 1 (403.97)
   * - core_clk skew, slow / typical / fast (ps)
     - 1,109 / not read / not read
     - 1,058 / 798 / 579
   * - core_clk port registers off their mean, slow, sign-off (ps)
     - 405
     - 468
   * - global-route estimate of wire delay against extracted
     - -9.3%
     - -13.8%
   * - placement estimate of wire delay against extracted
     - -14.1%
     - -20.0%
   * - global-route WNS against extracted (ns)
     - 0.218
     - 0.600
   * - IR drop, VDD / VSS
     - 0.22% / 0.21%
     - 0.22% / 0.21%
   * - power (estimate)
     - 136.3 mW
     - 136.2 mW
   * - stage time through the checks
     - not one run
     - 1 h 58 min

The floorplan, scan shift (eight chains), four-state on RTL and netlist and chip scroll checks
passed. The correlation check failed on three of its four targets::

    FAIL  global-route estimate 0.2767 ns a path against 0.3209 extracted: -13.8% (limit 10%)
    FAIL  placement estimate 0.2567 ns a path against 0.3209 extracted: -20.0% (limit 10%)
    FAIL  global-route WNS -0.179 ns (u_bank_4/u_sram/u_macro/din0[12]) against extracted
          0.422 ns: -0.600 ns (limit 0.3 ns)
    PASS  0 endpoints met the 3.7 ns CTS margin and miss setup after extraction

The WNS gap comes from one global-route detour. The guides of ``u_bank_4``'s ``dout0[14]`` run
about 200 um west along the macro's top edge and back, repair at global route put eight
buffers along them, and the detailed route takes a short path. The wire-delay estimates read
further below extraction than in the run of 872e931, over a different set of 500 worst paths
(0.321 ns of extracted wire delay a path against 0.301). The layer RC was not fitted again.
The clock report failed at the slow corner on the skew budget (1,058 ps against 800), and run
separately at the other two corners it gave 798 ps against 600 at typical and 579 ps against 350
at fast. Every register and SRAM clock pin was within 150 ps at each corner.

The pending rows were then rewritten to what this run leaves open. A whole ``signoff`` run with
``--record`` on the same database ended with ``SIGNOFF OPEN rvc_slice (not signed off): 28
passed; open: antenna`` and wrote ``runs/signoff.csv``. A ``--release`` run started beside it
read the old record and failed on it as well. Run again after the record was written,
``signoff run signoff/rvc_slice.toml --release`` on the same database ended with
``SIGNOFF FAIL rvc_slice (not signed off): 29 passed; failed: antenna``.

Commit 90d83ff
--------------

One ``make signoff`` in one go from a clean clone with an empty HOME: 2 h 9 min of wall time
(09:10 to 11:19 UTC), exit status 2. It ran beside trials on the same machine. The flow up to
global route repeated the release run of f423d7c exactly (same global-route figures). The
detailed route did not: on the same global route it left 147 antenna nets after its first pass
and 13 after its diode round, against 152 and 6.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - global route with repair and diodes
     - 409
     - overflow 0, setup -0.179 ns, hold +0.037 ns (as on f423d7c)
   * - detailed route, one diode round
     - 1,969
     - 24 min routing and 7 min for the diode round, 0 markers, 147 and 13 antenna nets
   * - ECO
     - 2,563
     - 24 nets changed, one diode round (13 -> 2 antenna nets), three rounds beside the gates
       (2 -> 1 -> 1 -> 1), 6 diodes beside gates, 0 markers, 0 pins over limits
   * - final stage
     - 95
     - 64,716 cells, 49.9% of the L

The sign-off ended::

    FAIL  antenna      0 of 1 items passed, 151 s
            fail nets: 1 nets break an antenna rule: u_regs/u_core/net11063 on met4 at
            u_regs/u_core/_09927_/A (ratio 8517.46, at most 6633.80)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: antenna

Setup worst slack was +0.133 ns and hold +0.031 ns at sign-off, and the record of figures
from the release run of f423d7c held. The project's checks ended ``5 passed, 3 failed``
(signoff, correlation, clock report): the global-route and placement estimates of wire delay
-16.7% and -21.6%, the global-route WNS -0.179 ns against +0.424 ns extracted, and core_clk skew
1,054 ps at ss_100C_1v60 (the report stopped at that corner).

The net left over, ``u_regs/u_core/net11063``, runs about 1 mm from a ``buf_16`` to one
``or2_2`` input, on met3 up to the last via to met4. Each round beside the gates gave the gate
one more diode and routed the net again, and the ratio stayed over the limit that its diodes
raised. The ECO now gives a gate that is still over after its own diode a ``buf_8`` beside it
(run record *Slew and antenna closure*).

Commit 29685d4
--------------

A release run of the clock tree by regions, started at 10:06 UTC, was stopped in its ECO at
11:23, after the detailed route (157 antenna nets after the first pass, 14 after the diode
round) and the ECO's diode round (4 nets left). Its ECO lacked the buffer beside the gates, and
the two release runs below replace it.

Commit 3ddcc2c
--------------

The clock tree of 90d83ff with the ECO's buffer beside the gates, one ``make signoff`` in one
go from a clean clone, run beside the release run of 3b93d00 (11:23 UTC). Detailed route: 144
antenna nets after the first pass and 11 after its diode round, 0 markers. ECO: one diode
round (11 -> 1 antenna net), two rounds beside the gates (35 diodes, on the scan enable
``net9817`` and the gate enable ``net9999``), no buffer needed, 0 antenna nets, 0 markers, 37
minutes. The sign-off ended::

    PASS  antenna      1 of 1 items passed
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10449, recorded as 10451 (within 0.02)
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: record

with setup +0.113 ns, hold +0.029 ns and 136.3 mW. The release run of 90d83ff, on the same
netlist and the same clock-tree script, had 10,451 excepted and 39,864 timed endpoints, and this
run 10,449 and 39,863. What moved the count was not read. The record check allows no change in
it, so a ``make signoff`` in one go passes only with a record taken from a run of the same flow.

The run took 2 h 19 min (11:23 to 13:42 UTC) and the project's checks ended ``5 passed, 3
failed``: the wire-delay estimates -15.2% (global route) and -21.8% (placement), the global-route
WNS 0.569 ns from extracted, and core_clk skew 1,751 / 1,198 / 577 ps at slow / typical / fast.
The same tree script gave 1,054 ps at slow on the release run of 90d83ff, so the earlier tree
also varies widely from run to run.

Commit 3b93d00
--------------

The clock tree by regions with trunks, with the ECO of 3ddcc2c. One ``make signoff`` in one go
from a clean clone with an empty HOME: 2 h 1 min of wall time (11:23 to 13:24 UTC), exit
status 2, run beside the release run of 3ddcc2c.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - clock trees (with their global route)
     - 173
     - 180 balancing stages, then 66 more at a measured 0.259 ns a stage
   * - repair against the trees
     - 97
     - setup +1.060 ns, hold +0.086 ns, 319 hold buffers (843 on f423d7c)
   * - global route with repair and diodes
     - 391
     - overflow 0, setup -0.195 ns, hold +0.100 ns, 28 hold buffers, 2,169 diodes
   * - detailed route, one diode round
     - 2,020
     - 24 min routing and 7 min for the diode round, 0 markers, 135 and 10 antenna nets
   * - ECO
     - 1,575
     - setup -0.159 ns and hold +0.018 ns before repair, 26 nets changed, one diode round (10 ->
       2 antenna nets), one round beside the gates (6 diodes), 0 antenna nets, 0 markers
   * - final stage
     - 113
     - 63,805 cells, 49.7% of the L

The sign-off ended::

    PASS  antenna      1 of 1 items passed, 155 s
    PASS  slack        48 of 48 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1454 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10449, recorded as 10451 (within 0.02)
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: record

Every check on the layout passed: setup +0.029 ns and hold +0.034 ns, no slew, capacitance or
fanout miss, no antenna net, DRC and LVS clean, 134.2 mW (an estimate, with the SRAMs at
6 mW each). The record of figures came from the release run of f423d7c, and this tree covers
two fewer endpoints by exceptions (10,449), so ``signoff run --record`` was run on this
database afterwards. The project's checks ended ``6 passed, 2 failed`` (signoff and
correlation):

.. list-table::
   :header-rows: 1

   * - figure
     - release run of f423d7c
     - this run
   * - core_clk skew, slow / typical / fast (ps), budget 800 / 600 / 350
     - 1,058 / 798 / 371
     - 758 / 480 / 269
   * - hclk skew, slow / typical / fast (ps)
     - 560 / 268 / 191
     - 302 / 217 / 110
   * - core_clk port registers off their mean, slow (ps)
     - 447
     - 389
   * - clock pins over 150 ps, any corner
     - 0
     - 0
   * - global-route estimate of wire delay
     - -13.8%
     - -15.5%
   * - placement estimate of wire delay
     - -20.0%
     - -29.2%
   * - global-route WNS against extracted (ns), limit 0.3
     - 0.600
     - 0.224
   * - endpoints that meet the CTS margin and miss after extraction
     - 0
     - 0

The fast-corner figures of f423d7c are from the clock report of 29685d4, which reads the
min-RC SPEF there. The worst setup path at sign-off is ``u_bank_1``'s port-0
read-modify-write into ``din0[19]``, an estimate on the typical-only SRAM model.

After the ``--record`` run (``SIGNOFF PASS rvc_slice: 28 passed``, record not applicable),
``signoff run signoff/rvc_slice.toml --release`` on the same database ended with ``SIGNOFF PASS
rvc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``. Neither is the
one ``make signoff`` that signs the block off.

``doc/rvc_slice_routed.png`` was drawn from this run's final database by ``flow/image.tcl`` (as
``make image-final`` runs it) and scaled to 1,200 x 950 pixels.

The clock-tree stage of 3ddcc2c did not repeat that of 90d83ff exactly, although both ran the
same script on the same placement. The stage keeps its balancing plan in Tcl arrays keyed by
object handles, whose order follows memory addresses, so the balancing stages come out in a
different order and with other names from run to run.

Commit 33f34f6
--------------

The flow of 3b93d00, with the record of figures taken from the release run of 3b93d00 in place.
One ``make signoff`` in one go from a clean clone with an empty HOME: 2 h 9 min of wall time
(14:56 to 17:05 UTC), exit status 2, run beside the release runs of 4acb0af and 7fa47b1. Its
databases equalled those of 3b93d00 byte for byte up to ``3_place.odb``. Its clock-tree
database did not, for the reason given in the run record *Clock tree trials* (section
Repeatability of the tree stage), but the global route ended with the same figures (setup
-0.195 ns, hold +0.100 ns, 2,169 diodes). The detailed route differed: 149 antenna nets after
its first pass and 11 after its diode round, against 135 and 10.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - detailed route, one diode round
     - 2,122
     - 23 min routing and 10 min for the diode round, 0 markers, 149 and 11 antenna nets
   * - ECO
     - 1,705
     - setup -0.218 ns and hold +0.016 ns before repair, 33 nets changed, one diode round (11
       -> 0 antenna nets after one round beside the gates, 3 diodes), 0 markers
   * - final stage
     - 105
     - 63,857 cells, 49.7% of the L

The sign-off ended::

    PASS  antenna      1 of 1 items passed, 195 s
    PASS  slack        48 of 48 items passed, 445 s
    PASS  clocks       16 of 16 items passed, 682 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rvc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup worst slack +0.126 ns (``u_bank_1``'s ``din0[18]``, an estimate on the typical-only SRAM
model), hold +0.030 ns, 134.2 mW (an estimate), IR drop 0.22% and 0.21%, clock pins at most
83.8 ps, 10,449 excepted and 39,863 timed endpoints, as recorded. This is the first ``make
signoff`` in one go whose ``signoff`` run passed. The project's checks ended ``7 passed, 1
failed``: the clock report passed (core_clk skew 761 / 477 / 271 ps and hclk 302 / 217 / 110 ps
at slow / typical / fast, 0 of 7,777 clock pins over 150 ps), and the correlation check failed
on two of its three targets. The wire-delay estimates read -18.0% (global route) and -31.6%
(placement), and the global-route WNS read -0.195 ns against +0.126 ns extracted, 0.321 ns
apart against 0.3 ns. The global-route figure is that of 3b93d00 (-0.195 ns at ``u_bank_1``'s
``din0[16]``), and the ECO took the extracted slack further up this time (+0.126 against
+0.029 ns). ``doc/rvc_slice_routed.png`` was drawn from this run's final database by
``flow/image.tcl`` and scaled to 1,200 x 950 pixels.

Commit 4acb0af
--------------

The flow of 33f34f6 with the balancing plan keyed by instance name and the ECO's three mended
lines. One ``make signoff`` in one go from a clean clone with an empty HOME: 2 h 1 min of wall
time (15:13 to 17:14 UTC), exit status 2, run beside the two others of this page's last three.
The global route ended with the same figures as 3b93d00, the detailed route left 146 and 11
antenna nets, and the ECO left none. The sign-off ended::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10451, recorded as 10449 (within 0.02)
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: record

with setup +0.073 ns and hold +0.037 ns, every check on the layout passing. ``signoff``'s
timing audit at ss_100C_1v60 (``audit.tsv``) of this run and of 33f34f6 differ in one line: the
pin ``ANTENNA_2511/DIODE`` is a timed endpoint here. That diode went onto
``u_core_reset/net10368``, the net from the ``core_rst_n`` input to the reset synchronizer, in
the route stage's diode round. The port's two exceptions (its maximum delay and its false hold
path) cover the diode's pin, so the run counts one more timed and two more excepted
endpoints. Whether a diode lands on a net under an exception follows the detailed
route's antenna misses, which do not repeat from run to run at eight threads, and this is
what moved the count between the earlier release runs too (10,451 on f423d7c and 90d83ff,
10,449 on 3ddcc2c, 3b93d00 and 33f34f6). The project's checks: the wire-delay estimates -17.0%
and -30.9% (misses), the global-route WNS -0.195 against +0.073 ns (0.268 ns apart, met), and
no endpoint that met the CTS margin missed after extraction.

Commit 7fa47b1
--------------

The flow of 4acb0af with the layer RC whose slow-corner resistance is calibrated on the worst
paths of 3b93d00 (run record *Layer RC fit and correlation scripts*). One ``make signoff`` in
one go from a clean clone with an empty HOME: 2 h 15 min of wall time (15:35 to 17:50 UTC),
exit status 2, run beside the two above.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - clock trees and repair
     - 287
     - 203 + 85 balancing stages, setup +1.035 ns, 306 hold buffers
   * - global route with repair and diodes
     - 384
     - overflow 0, setup +0.457 ns before repair and -0.447 ns after it, 2,535 diodes
   * - detailed route, one diode round
     - 2,805
     - 27 min routing and 17 min for the diode round, 0 markers, 153 and 10 antenna nets
   * - ECO
     - 1,190
     - setup -0.054 ns before repair, 10 nets changed, 0 antenna nets, 0 markers
   * - final stage
     - 110
     - 64,405 cells, 49.7% of the L

The global route's repair made its worst slack worse. Nets from four of ``u_bank_1``'s port-0
pins to the buffers beside them left the pin's gcell along met3 for up to 250 um before they
found a met4 edge into the channel (``sram_buffer_1_dout0_16_net``: west from x 1,159 to 911 um
on met3, up one gcell on met4, back east on met3), and repair buffered those routes into chains
of up to seven buffers. Before repair the 2-pin net to ``dout0[17]`` in 3b93d00 read 159.8 fF
of wire against the pin's 27.56 fF limit. Two other trials from this run's clock-tree database left the chains in place. The
stage with ``-critical_nets_percentage 10`` on its first global route ended with the same
figures as the run (-0.447 ns), and an incremental route of the four long pin nets after
disconnecting and reconnecting their loads rerouted none of them (``GRT-0009 rerouting 0
nets``). The global-route stage now routes with all of met4 (commit 813f7ad).

The sign-off ended::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10463, recorded as 10449 (within 0.02)
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: record

with every check on the layout passing: setup +0.133 ns, hold +0.037 ns, 134.6 mW (an
estimate). The record moved because the layout moved. The tree split the 119 clock gates into
549 copies (538 in 33f34f6), whose enable pins are endpoints, and one diode pin
(``ANTENNA_13/DIODE``) counts as an endpoint, so the run has 39,890 timed and 10,463 excepted
endpoints against 39,863 and 10,449. The project's checks ended ``6 passed,
2 failed`` (signoff and correlation). The clock report passed (core_clk skew 708 / 429 / 245
ps, hclk 252 / 179 / 63 ps, 0 clock pins over 150 ps).

.. list-table::
   :header-rows: 1

   * - figure, limit
     - this run
   * - global-route estimate of wire delay, 10%
     - -1.4% (0.3212 against 0.3257 ns a path)
   * - placement estimate of wire delay
     - +22.8% (0.4001 ns a path)
   * - global-route WNS against extracted, 0.3 ns
     - -0.447 against +0.133 ns, 0.579 ns apart
   * - endpoints that meet the CTS margin and miss after extraction
     - 0

The global-route calibration held out of sample. The placement calibration did not: with the
signal wires 44% more resistive at placement, repair buffered the long crossing nets of the
register-file cone more, and the extracted wire delay of the 500 worst paths fell from about
0.43 to 0.326 ns a path. ``flow/fit_worst_paths.py`` run again on this run's final database
gave 1.265 for met1 and met2 (1.241 on 3b93d00) and 1.161 for the signal wires (1.443), and
with the factors of 1.0 the estimates read -16.2% and -13.0% there.

Commit 813f7ad
--------------

The flow of 7fa47b1 with the global route at the whole capacity of met4. One ``make signoff``
in one go from a clean clone with an empty HOME: 1 h 55 min of wall time (17:25 to 19:20 UTC),
exit status 2. Its databases through ``4_cts.odb`` are those of 7fa47b1, and its global route
is that of the trial with all of met4 (setup +0.065 ns, 2,596 diodes, overflow 0), so the
chains on ``u_bank_1``'s pin nets did not form. The detailed route left 151 and 8 antenna nets,
and the ECO, which found +0.810 ns of setup on the extracted wires before any repair, left
none (27 diodes beside gates, 0 markers).

The sign-off ended::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 10463, recorded as 10449 (within 0.02)
            fail setup_slack_ns: 0.83225, recorded as 0.029097 (within 0.267)
    SIGNOFF FAIL rvc_slice (not signed off): 28 passed; failed: record

Every check on the layout passed: setup +0.832 ns, the best of any run (the worst path is no
longer a port-0 read-modify-write through a chain of buffers), hold +0.031 ns, 134.6 mW (an
estimate). The record failed on the clock-gate copies of 7fa47b1's tree (10,463) and on the
setup slack, which is 0.80 ns above the recorded one. A whole ``signoff run --record`` on a copy
of the final database then ended with ``SIGNOFF PASS rvc_slice: 28 passed; not applicable:
lock, frozen, rebuilt, levels, faults, record`` (25 min) and wrote ``runs/signoff.csv`` for
this flow.

The project's checks ended ``5 passed, 3 failed`` (signoff, correlation, clock report):

.. list-table::
   :header-rows: 1

   * - figure, limit
     - this run
   * - global-route estimate of wire delay, 10%
     - +5.9% (0.3078 against 0.2907 ns a path)
   * - placement estimate of wire delay
     - +39.6% (0.4059 ns a path)
   * - global-route WNS against extracted, 0.3 ns
     - -0.120 against +0.717 ns at ``u_spoke_a/held_count[4]``, 0.837 ns apart
   * - endpoints that meet the CTS margin and miss after extraction
     - 0
   * - core_clk skew, slow / typical / fast (ps)
     - 726 / 445 / 246
   * - register and SRAM clock pins over 150 ps
     - 1 at ss_100C_1v60: ``u_bank_0``'s ``clk0`` at 159.1 ps

The global-route estimate now misses on the pessimistic side. The worst global-route endpoint,
the spoke A write-buffer count, is 0.84 ns slower there than extracted. Whether the met1 and
met2 resistance scaled by 1.241 or the path's route makes that difference was not read. The placement estimate overshoots further as the paths get
shorter (+39.6%). The SRAM clock pin over 150 ps comes from 7fa47b1's tree, which the new layer
RC changed through placement. None of these was traced further in this run.

The global-route miss, read afterwards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst global-route endpoint is an input path, ``spk_a_valid`` into the spoke A count. The
correlation session reads it at -0.120 ns and the flow's own report of the stage at +0.065 ns
(the 0.19 ns between the two sessions, one on the router's routes and one on the guides read
back from the database, was not traced). Against extraction the 0.84 ns splits into 0.22 ns
of clock latency at the register that the input delay counts from, less 0.09 ns at the capture
register, and 0.69 ns of data path (4.87 against 4.18 ns). The data path is cell delay, and the
cells see more load at global route: ``u_spoke_a/_1147_``, a ``nand2_2``, drives 0.142 pF
against 0.120 pF extracted with 1.18 ns of slew, and the short nets after it carry two to six
times their extracted wire capacitance (``u_spoke_a/_0619_``: 0.0040 against 0.0006 pF).

Over all 55,819 routed nets of the run the global-route wire capacitance of a net, against
extraction, is 1.74 for nets under 15 um, 1.86 from 15 to 30 um, 1.24 from 30 to 60 um, 1.06
from 60 to 150 um and 1.00 above 500 um. The router counts each pin's wire to the centre of its
gcell on met1, and a per-layer figure cannot follow both ends. Three layer sets were timed on
the same global route: met1 capacitance at 1.0e-4 pF/um read +0.310 ns at the count, a fit
weighted by the square root of each net's capacitance +0.343 ns, and met1 fitted on the 22,355
nets routed on met1 alone (1.12e-4) with the other layers fitted after it +0.114 ns, all
against +0.717 ns extracted. None closes the gap, and none was taken.

The next endpoints at global route are ``u_bank_1``'s ``din0[24]`` to ``din0[27]``, at +0.25 ns
against +0.89 ns extracted. The SRAM's ``dout0[26]`` drives 0.086 pF at global route and
0.011 pF extracted: its buffer is 8 um above the pin, but the guide runs 220 um east along the
pin row to the macro's end, climbs, and comes back, and repair at global route had buffered
that detour into four buffers. On the first global route of a tree with the SRAM clock pins on
leaves of their own, 13 SRAM pin nets ran more than 40 um out of their way, up to 330 um, on
``u_bank_0``, ``u_bank_1``, ``u_bank_3`` and ``u_bank_7``. Shifting the gcell grid's origin by 2
and 4 um (``global_route -grid_origin``) gave the same routes.

The global-route stage was then tried on that tree's clock-tree database (813f7ad's placement,
flow of commit f96706b) in three forms:

.. list-table::
   :header-rows: 1

   * - global-route stage
     - stage's worst slack (ns)
     - correlation session (ns)
   * - setup repaired to 0.05 ns (flow of 813f7ad), on 813f7ad's own tree
     - +0.065
     - -0.120 (``u_spoke_a/held_count[4]``)
   * - setup repaired to the stage margin of 0.75 ns, on 813f7ad's own tree
     - +0.214
     - +0.214 (``u_bank_1`` ``din0[25]``)
   * - the same, on the new tree
     - -1.626
     - -1.626 (``u_bank_1`` ``din0[16]``, chains)
   * - the margin, again after the diodes, and the SRAM pin nets kept from repair
     - +0.770
     - +0.698 (``u_spoke_b/before_count[4]``)

At the margin the first repair resized three cells on the spoke count paths (from +0.106 to
+0.920 ns in its own estimate). With the SRAM pin nets kept from repair no chain forms, and
the SRAM paths leave the top of the list. Commits f96706b (the tree) and 9c7562b (global
route) carry the last form.

The worst-path fit run again on this run's final database (``flow/fit_worst_paths.py`` with the
set fitted over all nets) asks 1.151 for met1 and met2 at global route (-9.6% unscaled). The
placement estimate reads -1.1% unscaled and +22.0% at a factor of 1.25: a layout placed with
1.443 asks about 1.0, while that of 3b93d00, placed with 1.0, asked 1.443.

Commit a19a80f
--------------

The flow with each SRAM clock pin on a leaf of its own and the global route repaired to its
stage margin with the SRAM pin nets kept from repair, on the layer RC of 813f7ad. One
``make signoff`` in one go from a clean clone with an empty HOME: 1 h 44 min of wall time
(20:54 to 22:38 UTC), exit status 2. Its ``3_place.odb`` is byte-identical to that of
813f7ad, and its ``4_1_tree.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` to those of the trials
above, so every stage repeated exactly from one run to the next. Stage times: global placement
356 s, tree 117 s, its repair 85 s, global route 334 s, detailed route 2,061 s (25 min of
routing and a 7 min diode round, 140 antenna nets after the first route and 8 after the
round, 0 markers), ECO 1,110 s (14 nets with new diodes, 4 diodes beside gates, 0 pins over
limits, 0 antenna nets, 0 markers).

The sign-off ended ``SIGNOFF PASS rvc_slice: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``, the record included (10,463 excepted endpoints, setup within the
2% of the period of the recorded figure). Setup +0.787 ns and hold +0.043 ns, 134.1 mW and
0.22% (3.98 mV) of IR drop (estimates), 0 DRC violations.

The project's checks ended ``7 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - figure, limit
     - this run
   * - global-route estimate of wire delay, 10%
     - +10.4% (0.3709 against 0.3359 ns a path, miss)
   * - placement estimate of wire delay, 10%
     - +110.8% (0.7079 ns a path, miss)
   * - global-route WNS against extracted, 0.3 ns
     - +0.698 (``u_spoke_b/before_count[4]``) against +0.787 ns (``u_regs/u_core/gen_entry[33].entry[13]``), 0.088 ns apart
   * - endpoints that meet the CTS margin and miss after extraction
     - 0
   * - core_clk skew, slow / typical / fast (ps)
     - 775 / 411 / 245
   * - register and SRAM clock pins over 150 ps
     - 0 of 7,777 at every corner

The global-route WNS is met, and the clock pins are within their limit. The 500 worst paths
are now the register file's write cone, from the held AHB address through the palette decode.
Their long nets run on met3 and met4, whose resistance per micron is a fifth to a seventh of
met2's, while the placement estimate gives every signal net the one figure, 44% above the fit
over all nets. On ``gen_entry[33].entry[13]`` the net from ``wire10676`` (1,300 of its 1,358 um
on met3 and met4) reads 0.360 ns of wire delay at placement against 0.048 ns extracted and
0.072 ns at global route. The fit on this run's final
database (``flow/fit_worst_paths.py --wire-factor 1.4434``, so that placement stays as it is)
asks 1.063 for met1 and met2 at global route (-3.7% unscaled), and the placement estimate reads
+50.3% unscaled. Commit 46c4925 takes the global-route factor.

Trial commit 9dff705
--------------------

A trial of the placement factor, on a branch beside the main line: the flow of a19a80f with
the layer RC calibrated on the release run of 813f7ad, met1 and met2 at 1.151 and the signal
wire resistance held at 1.25, between the 1.443 that 3b93d00's layout asked for and the 1.0
that 813f7ad's asked for. It ran ``make signoff`` in a clone whose build began as a copy of
813f7ad's, 2 h 1 min (20:52 to 22:53 UTC); every stage from the floorplan on ran again, since
the layer RC is an input of each.

.. list-table::
   :header-rows: 1

   * - figure, limit
     - this run
   * - global-route estimate of wire delay, 10%
     - -6.1% (0.2616 against 0.2787 ns a path)
   * - placement estimate of wire delay, 10%
     - +12.7% (0.3140 ns a path, miss)
   * - global-route WNS against extracted, 0.3 ns
     - +0.857 (``u_spoke_a/held_count[4]``) against +1.120 ns, 0.263 ns apart
   * - endpoints that meet the CTS margin and miss after extraction
     - 0
   * - core_clk skew, slow (ps)
     - 787
   * - register and SRAM clock pins over 150 ps
     - 0
   * - sign-off
     - ``SIGNOFF FAIL``: electrical (``u_bank_7``'s ``dout1[29]`` at 28.52 fF against 27.56 fF)
       and record (10,425 excepted endpoints from 545 clock-gate copies, setup +1.110 ns)

The placement estimate came to within 2.7 points of its limit, but the factor still moved
the layout it was fitted for: the factor that this layout asks for is about 1.1. The
capacitance miss is a dout1 net that drives the display logic directly. With every SRAM pin
net kept from repair at global route, no stage could buffer it, since the ECO only sizes
drivers and the macro cannot be sized. Commit f9a18cf keeps only the nets to the buffers that
placement puts beside the input and ``dout0`` pins. On a19a80f's clock-tree database the
global-route stage then ends at +0.769 ns (+0.695 ns in the correlation session), and the
long detours that are left are on held ``dout0`` nets.

Commit f9a18cf
--------------

The flow of a19a80f with the global-route factor refitted on it (1.063, commit 46c4925) and
only the nets from the SRAM input and ``dout0`` pins to the buffers beside them kept from repair
at global route. The release run of 46c4925 was stopped after the clock trees for this commit;
its ``3_place.odb`` was byte-identical to a19a80f's, and its ``4_cts.odb`` to this run's. One
``make signoff`` in one go from a clean clone with an empty HOME: 2 h 18 min of wall time
(23:04 to 01:21 UTC), exit status 2. Stage times: global placement 393 s, tree 151 s, its
repair 109 s, global route 463 s (+0.769 ns, 2,501 diodes, overflow 0), detailed route 2,419 s
(27 min of routing and an 11 min diode round, 139 antenna nets after the first route and 11
after the round, 0 markers), ECO 1,768 s (+0.980 ns on the extracted wires before any repair,
20 nets with new diodes, 18 diodes beside gates, 0 pins over limits, 0 antenna nets, 0
markers).

The sign-off ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rvc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.980 ns (``u_regs/u_core/read_data[8]``) and hold +0.047 ns, 134.1 mW and 0.22%
(3.98 mV) of IR drop (estimates), 10,463 excepted endpoints, as recorded from 813f7ad. The
project's checks ended ``7 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - figure, limit
     - this run
   * - global-route estimate of wire delay, 10%
     - -4.6% (0.3237 against 0.3394 ns a path)
   * - placement estimate of wire delay, 10%
     - +60.5% (0.5449 ns a path, miss)
   * - global-route WNS against extracted, 0.3 ns
     - +0.695 (``u_spoke_b/before_count[4]``) against +0.980 ns (``u_regs/u_core/read_data[8]``), 0.285 ns apart
   * - endpoints that meet the CTS margin and miss after extraction
     - 0
   * - core_clk skew, slow / typical / fast (ps)
     - 777 / 408 / 248
   * - register and SRAM clock pins over 150 ps
     - 0 of 7,777 at every corner

This is release 1.3. The global-route WNS holds with 15 ps to spare: the spoke B count stays
the worst endpoint at global route, where the estimate reads it 0.2 to 0.3 ns slower than
extraction, while the worst endpoint after extraction, the register file's read data, reads
0.13 ns faster at global route (+1.112 ns). The
placement estimate stays the one miss (run record *Layer RC fit and correlation scripts*).
A whole ``signoff run --record`` on a copy of this run's final database then ended with
``SIGNOFF PASS rvc_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`` (28 min) and wrote ``runs/signoff.csv`` with this release's figures.
