Layer RC fit and correlation scripts
====================================

The layer RC that the flow uses before extraction is fitted to OpenRCX on a routed database
of this block by ``flow/fit_layer_rc.tcl``, which writes ``flow/layer_rc.tcl``. Extraction
uses the kit's calibre rules, max for the slow corner and min for the fast one, as sign-off
does, with the kit's via resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38
ohms a cut) set on the cut layers first, since neither the rules nor the technology LEF give
any. Three scripts measure the correlation targets at the slow corner, one corner a session.

How the fit works
-----------------

For each routed net we take its global-route length on met1 to met4 (as the global-route
estimate sees it, from the database's guides), its Steiner length (as the placement estimate
sees it) and its extracted wire capacitance and summed resistance at both corners.

* Layer capacitance: least squares of the extracted capacitance, coupling grounded as the
  timer reads it, against the four layer lengths.
* Layer resistance: least squares of the extracted resistance, less the share of the route's
  vias at the kit's figures, against the same lengths.
* Wire RC for the placement estimate, signals and clocks apart: capacitance by least squares
  against the Steiner length. Summed resistance is mostly pin vias on nets of high fanout,
  which no path sees in series, so the wire resistance is fitted instead to what the fitted
  layer figures give each net's global route. Long nets run on met3 and met4, and the fit
  follows them, which brought the placement estimate of the worst paths from +12.7% (a plain
  length-weighted mean of the layers) to +2.7%.
* met5 carries only the grid and keeps the rules' figures. The vias take the kit's figures,
  which replace the platform's (its via3 and via4 were 0.377 and 0.0058 ohms).

Least squares weights the long nets most, and they carry most of the wire delay.

The development database
------------------------

No routed database of the flow existed at first, so the scripts were developed on a separate
route, kept under ``build/corr/``. It took the CTS database of 11:27 (before the last tree
changes) through a global route with the flow's layer adjustments that ended with congestion
(``GRT-0115``), and two iterations of the detailed router with some 18,000 violations left,
no timing repair and no antenna repair. Its extraction::

    [INFO RCX-0045] Extract 49245 nets, 272303 rsegs, 272303 caps, 485827 ccs
    extracted wire capacitance at slow: 558.7 pF
    extracted wire capacitance at fast: 459.7 pF

Its figures show that the method works. They are not the block's fit, and
``flow/layer_rc.tcl`` kept the first set from the rules until the fit ran on the flow's routed
database (section On the first full pass).

Fitted figures on the development database are given below, with resistance in kohm/um and
capacitance in pF/um. Its global-route lengths are 1,400, 1,044, 840 and 330 mm on met1 to
met4.

.. list-table::
   :header-rows: 1

   * - corner, layer
     - R first set
     - R fitted
     - C first set
     - C fitted
   * - slow met1
     - 1.6647e-3
     - 1.6451e-3
     - 1.9098e-4
     - 1.5397e-4
   * - slow met2
     - 1.6647e-3
     - 1.5649e-3
     - 1.9586e-4
     - 1.5618e-4
   * - slow met3
     - 2.3224e-4
     - 2.4095e-4
     - 1.8590e-4
     - 2.0214e-4
   * - slow met4
     - 2.3224e-4
     - 2.1670e-4
     - 1.8851e-4
     - 1.8227e-4
   * - fast met1
     - 9.3671e-4
     - 1.0038e-3
     - 1.5279e-4
     - 1.2991e-4
   * - fast met2
     - 9.3671e-4
     - 8.3869e-4
     - 1.5292e-4
     - 1.2826e-4
   * - fast met3
     - 1.2699e-4
     - 1.4817e-4
     - 1.5345e-4
     - 1.6877e-4
   * - fast met4
     - 1.2699e-4
     - 9.6998e-5
     - 1.5356e-4
     - 1.5590e-4
   * - slow signal wire
     - met2 and met3 mean
     - 1.7493e-3
     - met2 and met3 mean
     - 2.8551e-4
   * - slow clock wire
     - met3 and met4 mean
     - 9.5520e-4
     - met3 and met4 mean
     - 2.4108e-4

Resistance stays within 7% of the rules at the slow corner, as it should, since OpenRCX takes
it from the same tables. The first set's capacitance assumed neighbours one track apart on
every wire and overstated met1 and met2 by about a fifth. The global-route estimate of all
nets' wire capacitance moved from 690 pF to 608 pF against 559 pF extracted (slow) and from
553 pF to 509 pF against 460 pF (fast).

The correlation scripts
-----------------------

.. list-table::
   :header-rows: 1

   * - script
     - figure
   * - ``checks/correlation_wire_delay.py``
     - The 500 worst endpoints in the extracted timing, the worst path to each, and along each
       path the summed wire delay of its net arcs (the mean of rise and fall, clock tree left
       out). The same arcs are timed again with the global-route and the placement estimate
       on the same database. The figure is the mean path sum of an estimate against the
       extracted mean, within 10%.
   * - ``checks/correlation_wns.py``
     - Worst setup slack, not clipped at zero, of the global-route database with its estimate
       against the routed database with its extraction, within 0.3 ns.
   * - ``checks/correlation_margin.py``
     - Endpoints whose slack at CTS, with the placement estimate and the built tree, meets
       the CTS margin of the specification's Stage margins table, and whose extracted slack is
       negative: none allowed. With ``--propose`` it also prints, for the placement, CTS,
       global-route and (given the flow's SPEF) detailed-route stages, the worst loss of
       endpoint slack from the stage to extraction, rounded up to 0.05 ns.

Results on the development database:

.. list-table::
   :header-rows: 1

   * - figure
     - first set
     - fitted
   * - global-route wire delay, 500 worst paths
     - +4.3%
     - -7.7%
   * - placement wire delay, 500 worst paths
     - -46.5%
     - +2.7%
   * - global-route WNS against extracted
     - not run
     - -13.804 against -12.725 ns

Single paths still scatter (11% on average for the global-route estimate, 66% for the
placement estimate, which puts register-file paths at over twice their extracted wire delay
and some SRAM read paths at a tenth or less). The worst endpoint is a clock gate's enable
behind the congested, unrepaired route, so the WNS figure says nothing about the block. The
figures were judged again on the flow's routed database (section On the first full pass).

Each script was seen to fail on a SPEF with every resistance and capacitance tripled, made by
``tests/cases/correlation_fault.py``::

    FAIL  global-route estimate 1.0784 ns a path against 8.3021 extracted: -87.0% (limit 10%)
    FAIL  global-route WNS -13.804 ns against extracted -58.898 ns: +45.094 ns (limit 0.3 ns)
    FAIL  640 endpoints met the 5 ns CTS margin and miss setup after extraction

With the true SPEF and a trial margin of 5 ns, the last script passed.

On the flow's global route
--------------------------

The flow's ``5_1_grt.odb`` of 13:03 (WNS -9.634 ns, overflow 71) was then routed the same way
(two router iterations, 18,241 violations left) and extracted (49,569 nets, 542.1 pF at slow,
446.3 pF at fast). The fit there gave, at the slow corner, met1 to met4 capacitance of
1.4611e-4, 1.6989e-4, 2.0489e-4 and 1.9446e-4 pF/um and resistance of 1.6139e-3, 1.7067e-3,
2.7109e-4 and 2.6541e-4 kohm/um, with signal wires at 1.6023e-3 kohm/um and 2.3553e-4 pF/um.
The global-route estimate of all wire capacitance fell from 658 pF to 574 pF against 542 pF
extracted. On the worst paths it did not help:

.. list-table::
   :header-rows: 1

   * - figure
     - first set
     - fitted
   * - global-route wire delay, 500 worst paths
     - -11.5%
     - -16.5%
   * - placement wire delay, 500 worst paths
     - -3.6%
     - +43.9%
   * - global-route WNS against extracted
     - -9.634 against -3.023 ns
     - -7.119 against -3.023 ns

The worst paths here run through the SRAM merge nets around the macros, which a fit to all
nets' totals does not weight. The fitted set was therefore not adopted there, and
``flow/layer_rc.tcl`` kept the first set. The fit would need an objective weighted to the nets
of the worst paths before it replaced it. The worst loss of endpoint slack from each stage to
this extraction was 5.11 ns from placement, 5.00 ns from CTS (both at
``u_bank_5/merged_copy[25]``, whose paths the repair after global routing changed) and 0.78 ns
from global route.

On the first full pass
----------------------

The first routed database of the flow, with 53,131 nets, is that of run *First full pass*, the
frozen netlist through detailed routing and three rounds of diodes before its ECO (commit
4c8ed08). It was extracted by its final stage with the calibre rules (542.8 pF at slow, 445.2
pF at fast) and fitted. The three correlation scripts ran first with the first set, which the
run had used, and then with the fitted set on the same database. The second column is therefore
in sample and says only that the fit does what it is built to do.

.. list-table::
   :header-rows: 1

   * - figure
     - first set (the run's)
     - fitted on this database
   * - global-route wire delay, 500 worst paths
     - -5.8% (single paths 6.3%)
     - -8.3% (single paths 8.4%)
   * - placement wire delay, 500 worst paths
     - -41.2% (miss)
     - -19.3% (miss)
   * - global-route WNS against extracted
     - -0.099 against +0.190 ns, 0.289 ns apart
     - -0.079 against +0.190 ns, 0.269 ns apart
   * - endpoints that met the 1.75 ns CTS margin and miss after extraction
     - none
     - not run

Fitted figures at the slow corner (resistance in kohm/um, capacitance in pF/um), with the
global-route lengths of the database:

.. list-table::
   :header-rows: 1

   * - layer
     - R first set
     - R fitted
     - C first set
     - C fitted
     - route (mm)
   * - met1
     - 1.6647e-3
     - 1.7276e-3
     - 1.9098e-4
     - 1.5718e-4
     - 1,750
   * - met2
     - 1.6647e-3
     - 1.6522e-3
     - 1.9586e-4
     - 1.8847e-4
     - 998
   * - met3
     - 2.3224e-4
     - 3.4313e-4
     - 1.8590e-4
     - 2.1489e-4
     - 507
   * - met4
     - 2.3224e-4
     - 2.3809e-4
     - 1.8851e-4
     - 2.0460e-4
     - 142
   * - signal wire
     - met2 and met3 mean
     - 1.6017e-3
     - met2 and met3 mean
     - 2.2072e-4
     -
   * - clock wire
     - met3 and met4 mean
     - 1.0784e-3
     - met3 and met4 mean
     - 2.1018e-4
     -

The global-route estimate of all wire capacitance is 600.3 pF against 542.8 pF extracted at
slow, and the placement estimate 566.2 pF. The fitted set is adopted (commit c2ae074), since
it brings the placement estimate, which the placement and CTS stages repair against, from
-41% to -19% of extracted on the worst paths, and the global-route WNS closer. It costs 2.5
points on the global-route estimate of the worst paths, which stays within 10%. No run has used
it yet, and its effect out of sample is still to be measured. The placement estimate misses the
10% target either way, because the worst paths run through the long SRAM read and merge nets,
which a fit to all nets' totals does not weight.

The stage margins of the specification come from the same database with the first set:
placement 4.35 ns (worst loss +4.303 ns at a clock gate's enable, 1.92 ns over the 500 worst
endpoints), CTS 1.75 ns (+1.733 ns, 1.64 ns), global route 0.80 ns (+0.780 ns, 0.65 ns) and
detailed route 0 (the final stage extracts as sign-off does). The scripts' sessions found 735
drivers without parasitics in the SPEF that the final stage wrote, a cause not yet read, while
the parasitics check of sign-off passed on its extraction.

The timing session of the scripts now defines both of the flow's corners, since the fitted
``flow/layer_rc.tcl`` sets both (``STA-0107`` before). After that change each script failed
again on this database's SPEF with every resistance and capacitance tripled
(``tests/cases/correlation_fault.py``)::

    FAIL  global-route estimate 0.4269 ns a path against 3.5949 extracted: -88.1% (limit 10%; single paths off by 88.1% on average)
    FAIL  global-route WNS -0.079 ns (u_spoke_b/held_count[4]$_DFF_PN0_/D) against extracted -17.659 ns: +17.581 ns (limit 0.3 ns); TNS -0.192 against -29688.825 ns
    FAIL  1884 endpoints met the 1.75 ns CTS margin and miss setup after extraction

On the release run of f423d7c
-----------------------------

On that run's final database the global-route estimate of the 500 worst paths' wire delay
read -13.8% of extracted and the placement estimate -20.0%, while over all nets the same layer
RC gives more than extraction (625.0 against 572.1 pF, 8,766 against 6,688 kohm, slow corner).
A new fit on that database moved the layer capacitances by 8.1% at most, mostly down, and the
resistances of met1 to met3 by 4.5% at most, while met4 resistance fell 25% (slow) and 46%
(fast) on 201 mm of route. A fit that lowers the estimate cannot close a gap where the estimate
is low, so it was not taken, and the correlation scripts were not run with it.

A net-by-net comparison of the 500 paths, with the check's own timing repeated arc by arc
(0.3209 ns a path extracted, 0.2767 at global route, 0.2567 at placement), found the gap in one
cone. 404 of the paths pass ``u_regs/held_word[1]``, the bridge's held word into the core
register file, and 393 end at palette entries. The top five nets carry the whole gap of 22.08 ns
summed over the paths, and the other 413 nets on them are estimated 5% high.

* ``u_regs/held_word[1]`` (12.43 ns of the gap). Its length, capacitance and resistance agree
  with the estimate (756 um routed against 762 um of guides, 153 against 149 fF, 984 against
  996 ohms). It has one straight met2 run of 455 um beside two other bits of the bus, which
  OpenRCX writes as one 757 ohm resistor with all 69.5 fF of its coupling on the node away from
  the driver. With that coupling split over both ends, and nothing else changed, the net reads
  35.91 ns against 33.48 estimated and 45.91 extracted. Across the block, the 981 extracted
  segments over 300 ohms carry 32.9 pF of coupling at their far node and 0.68 pF at their near
  one. This makes the extracted delay pessimistic.
* The decode tree under it in ``u_regs/u_core`` (67 nets, 12.71 ns). These are mostly
  placement-repair buffers with fanouts of 11 to 32 across the palette flops. The routed path
  to a load drops to met1 for other loads' pins and climbs again, so it has 2 to 4 times the
  cuts of the estimate's path (``net7139`` to ``place7138/A``: 38 cuts and 642 ohms against 10
  cuts and 494 ohms). The per-layer and via figures reproduce the extracted resistance of the
  routed path within 2%, so the fit is right and the cut count is what differs.

Estimated as extracted, ``held_word[1]`` alone would bring the figures to -6.0% (global route)
and -7.6% (placement), and with its decode tree to +1.9% and +2.9%. Raising every via or layer
figure reaches about -6% at global route only by estimating the other nets 14 to 15% high. The
fixes at the cause are a non-default rule with double spacing (or met3 and met4) for the held
word at global route, and a tighter fanout for repair in the palette array. Neither has been
run. The global-route WNS target is missed on another path (``u_bank_4``'s ``din0[12]``), which
neither fix is expected to move.

A trial gave the ten held-word nets a rule of double spacing at global route (flow of commit
90d83ff with that rule, from the clock-tree database of the release run of f423d7c). Global
route ended with no overflow and setup worst slack +0.024 ns, against -0.179 ns on the release
run, where the detour at ``u_bank_4`` did not recur. The detailed route ended with no marker and
8 antenna nets. The ECO's diode round then stopped the router::

    [ERROR DRT-0352] Input route guides are congested.

The trial went no further, so it gave no correlation figure, and the rule was not taken.

On the release run of 3b93d00
-----------------------------

On that run's final database the global-route estimate read -15.5% of extracted (0.3605 against
0.4263 ns a path) and the placement estimate -29.2% (0.3018). The same net-by-net comparison
found one cone again. 489 of the 500 paths pass ``u_regs/held_word[1]``, and 473 of them end at
palette entries, with slacks of 0.78 to 1.48 ns. The four worst endpoints (``u_bank_1``'s
``din0[16]`` to ``din0[19]``, +0.029 to +0.098 ns) have wire delays of about 24 ps, so they do
not move the figure. Three nets carry 86% of the global-route gap and all of the placement gap
(wire delay summed over the paths, ns):

.. list-table::
   :header-rows: 1

   * - net
     - paths
     - extracted
     - global route
     - placement
   * - ``u_regs/held_word[1]``, held address bit into the register file
     - 489
     - 57.31
     - 40.78
     - 30.82
   * - ``u_regs/u_core/net7143``, ``buf_12`` to ``buf_16``
     - 489
     - 49.89
     - 46.18
     - 21.40
   * - ``u_regs/u_core/net7142``, ``buf_4`` into 23 decode gates
     - 488
     - 21.63
     - 13.70
     - 10.19

The bridge's held word crosses the radar A arm from the AHB slave on the north edge to the
register file south of the arm. Its nets run down the 80 um gap between the two macro columns
(x 733 to 813 um) in long met2 runs beside one another (``held_word[1]``: 472 um of met2
guides), which extraction writes with their coupling at the far node. The buffered
continuation ``net7143`` goes from y 1,822 to y 1,372 um at x 870 um, where bank 1 stands, so
its route goes round the macro and its Steiner tree does not. ``net7142`` reaches its 23 pins
through more cuts than either estimate counts.

A trial gave the first global route of the stage ``-resistance_aware`` (flow of 33f34f6, from
the CTS database of this run). The route ended with no overflow and per-layer demand within
0.3% of the run's (met4 30,327 against 30,360), the guides of ``held_word[1]`` and ``net7143``
did not change (472 um and 570 um of met2), and the stage ended at a setup WNS of -0.909 ns
against -0.195 ns, below the route stage's floor of -0.6 ns. It was not taken.

Since the extra delay of these nets is resistance seen along long met1 and met2 runs and
pin cuts, and their capacitance agrees with extraction (162.6 against 152.8 fF on
``held_word[1]``), ``flow/fit_worst_paths.py`` now calibrates the slow corner's resistance on
the worst paths after the fit over all nets. It scales met1 and met2 resistance (global-route
estimate) and signal wire resistance (placement estimate) until each estimate's wire delay over
the 500 worst paths equals the extracted one, by two trials and a secant step. Clock nets run on
met3 and met4 and keep their figures, as does the fast corner, where more resistance would hide
hold misses. On this run's final database, applied to the set in use (fitted on the first full
pass), it gave these figures, in sample:

.. list-table::
   :header-rows: 1

   * - figure
     - fitted over all nets
     - calibrated
     - factor
   * - global-route wire delay, 500 worst paths
     - -15.5%
     - +0.1%
     - 1.241 on slow met1 and met2 resistance
   * - placement wire delay, 500 worst paths
     - -29.2%
     - +0.1%
     - 1.443 on slow signal wire resistance
   * - global-route WNS against extracted
     - -0.195 against +0.029 ns
     - -0.197 against +0.029 ns
     -

The calibrated set is in use from commit 7fa47b1. A fresh fit over all nets on the same
database (``make layer-rc-fit``'s first step) moved met2 capacitance by -7.6% and met4
resistance by -7.7% (slow) and -23.1% (fast), and clock wire capacitance by -4%. It was not
applied under the calibration, so that the clock tree and the fast corner keep the figures that
the release run of 3b93d00 met its skew budget and hold with.

Out of sample
-------------

The calibrated set ran in the release runs of 7fa47b1 and 813f7ad (run record *Release runs*).

.. list-table::
   :header-rows: 1

   * - figure
     - 7fa47b1
     - 813f7ad (all of met4 at global route)
   * - global-route wire delay, 500 worst paths
     - -1.4%
     - +5.9%
   * - placement wire delay, 500 worst paths
     - +22.8%
     - +39.6%
   * - extracted wire delay a path
     - 0.3257 ns
     - 0.2907 ns
   * - global-route WNS against extracted
     - 0.579 ns apart
     - 0.837 ns apart

The global-route calibration carries over: run again on the final database of 7fa47b1 it gave
1.265 against 1.241. The placement calibration does not. More resistance at placement makes
repair buffer the long crossing nets more, the worst paths get shorter, and the factor that
they ask for falls (1.161 on 7fa47b1 against 1.443 on 3b93d00). A factor between the two, where
the layout that it makes asks for the same factor, has not been run.

Factors asked by later runs
---------------------------

``flow/fit_worst_paths.py`` was run on the final database of each later run, on the set fitted
over all nets of the first full pass. With ``--wire-factor`` the placement factor is held and
only the global-route factor is fitted. The factor in use is the one that the run was built
with, and the factors asked are what its own 500 worst paths ask for.

.. list-table::
   :header-rows: 1

   * - run
     - factors in use (global route, placement)
     - global route asked (unscaled reading)
     - placement asked (unscaled reading)
   * - release run of 3b93d00
     - 1.0, 1.0
     - 1.241 (-15.5%)
     - 1.443 (-29.2%)
   * - release run of 813f7ad
     - 1.241, 1.443
     - 1.151 (-9.6%)
     - about 1.0 (-1.1%)
   * - release run of a19a80f
     - 1.241, 1.443
     - 1.063 (-3.7%)
     - about 0.63 (+50.3%)
   * - trial run of 9dff705
     - 1.151, 1.25
     - not fitted (-6.1% at 1.151)
     - about 1.1 (+12.7% at 1.25)

The global-route factor has come down as the worst paths moved from the long met2 runs in the
gap between the radar A macro columns to the register file's decode, whose long nets run on
met3 and met4. Commit 46c4925 takes 1.063. The placement factor follows the layout it was
fitted on and the paths that come out worst, and no single figure has held within 10%: the
placement of 1.443 makes the register-file paths worst on a19a80f, where the one signal figure
overstates their met3 and met4 runs twofold, and 1.25 came within 2.7 points on its own layout.

One placement estimate for six layouts
--------------------------------------

Every calibration so far was fitted on one layout and judged on the next. To see whether any
figures of the estimate's form could hold on all of them, the placement estimate was timed
again on the final databases of six runs (33f34f6, 7fa47b1, 813f7ad, a19a80f, the trial
9dff705, built with a placement factor of 1.25, and f9a18cf), on the 500 worst extracted
paths of each, as
``checks/correlation_wire_delay.py`` picks and sums them. The estimate can give horizontal and
vertical wires their own figures (``set_wire_rc -h_resistance -v_resistance -h_capacitance
-v_capacitance``), so 80 settings of the slow signal wire were timed: horizontal resistance at
0.15 to 1.0 times the figure in use (0.15 gives about met3's 3.4e-4 kohm/um), vertical resistance at 0.6 to 1.2, and
horizontal and vertical capacitance at 0.8 to 1.2. The commands ran from a scratch script
outside the repository, with the committed layer RC loaded first.

.. list-table:: Placement estimate against extracted, 500 worst paths of each layout
   :header-rows: 1

   * - signal wire at the slow corner (factors on R and C, horizontal and vertical)
     - 33f34f6
     - 7fa47b1
     - 813f7ad
     - a19a80f
     - 9dff705
     - f9a18cf
   * - in use: one figure (1.443 times the fit over all nets)
     - -3.3%
     - +22.8%
     - +39.6%
     - +110.8%
     - +29.0%
     - +60.5%
   * - horizontal resistance at met3's figure (R 0.15 and 1.0, C 1.0 and 1.0)
     - -30.2%
     - -13.4%
     - -2.4%
     - +18.3%
     - -7.1%
     - +2.1%
   * - nearest over the five layouts from 7fa47b1 on (R 0.15 and 1.0, C 0.8 and 1.0)
     - -31.4%
     - -14.9%
     - -4.2%
     - +13.0%
     - -9.6%
     - -1.3%
   * - nearest over all six (R 0.15 and 1.0, C 0.8 and 1.2)
     - -23.5%
     - -4.7%
     - +7.1%
     - +23.1%
     - +0.5%
     - +9.0%

Horizontal wires taken at met3's resistance come nearest, since the worst paths' long
horizontal runs are routed on met3, but no setting holds every layout within 10%. The best
leaves 14.9% on the five layouts of the present flow and 23.5% on all six, and a19a80f and
7fa47b1 pull opposite ways under every setting. The spread comes from which nets come out
worst in each layout, which the estimate cannot see from a Steiner length.

The physical part of the nearest settings, horizontal wires at met3's resistance with the
capacitance left alone, was then run as a trial (commit fdfe941, run record *Release runs*).
On its own layout the placement estimate read -10.7%, the nearest of any run, and the
global-route WNS came within 0.026 ns of extracted. That layout asks 1.702 for the vertical
resistance against the 1.443 in use. ``flow/fit_worst_paths.py --horizontal-layer met3``
(``make layer-rc-fit HORIZONTAL_LAYER=met3``) writes such a set. A second trial with the
vertical resistance at 1.55 (commit 028a8a5) read +17.6% at placement and -12.3% at global
route on its own layout, whose worst paths had a third less wire delay. The committed set
stays the one of release 1.4 until a run with its own record has passed.

Not done
--------

* The global-route estimate found no route to the pins of 74 reset nets (``EST-0026``) in
  the development database, which the fit leaves in place.
