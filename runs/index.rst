Runs
====

Each row is one run that reached a stage. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with 5% OCV and 0.4 ns setup uncertainty from ``constraints/func.sdc``.
Before the clock tree the clocks are ideal. Figures on paths through the SRAMs rest on their
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, WBUF_DEPTH 16 / 32 / 48
     - ec1f56a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 344,957 / 375,154 / 404,756
     - `first synthesis <first_synthesis.rst>`_
   * - first placement at WBUF_DEPTH 32, before the depth was set
     - RTL of e0e50d3, flow scripts before 05db569
     - detailed placement
     - 0.000 (worst +1.445)
     - 0.000
     - not read
     - n/a
     - n/a
     - 409,231
     - none; superseded by the placement at 16 entries
   * - first placement
     - 05db569
     - detailed placement
     - 0.000 (worst +1.087)
     - 0.000
     - -0.016
     - n/a
     - n/a
     - 416,967
     - `first placement <first_placement.rst>`_
   * - global-route trial
     - 05db569
     - global route
     - -2.734
     - -57.297
     - not read
     - 0
     - n/a
     - 416,967
     - `first placement <first_placement.rst>`_
   * - clock tree
     - c3fe709
     - clock tree, repaired
     - 0.000 (worst +0.918)
     - 0.000
     - +0.094
     - n/a
     - n/a
     - 464,966
     - `first route <first_route.rst>`_
   * - global route, antenna repair at global route (two of ten attempts)
     - c3fe709
     - global route, repaired
     - -9.634 / -2.750
     - -62.746 / -53.599
     - -0.021 / +0.058
     - 71 / 0
     - n/a
     - not read
     - `first route <first_route.rst>`_
   * - global route, antenna repair after detailed route
     - c3fe709
     - global route, repaired
     - -0.002
     - -0.002
     - +0.100
     - 0
     - n/a
     - 470,815
     - `first route <first_route.rst>`_
   * - detailed route, first pass
     - c3fe709
     - detailed route before antenna repair
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - `first route <first_route.rst>`_
   * - development route for the layer RC fit
     - c3fe709 databases, routed outside the flow
     - detailed route, stopped after two iterations
     - -3.023 (extracted)
     - not read
     - not read
     - n/a
     - 18,241
     - not read
     - `layer RC fit <layer_rc_fit.rst>`_
   * - first full pass of the trial database, antenna rounds after detailed route
     - 9858572
     - detailed route, stopped in the third antenna round
     - not read
     - not read
     - not read
     - 0
     - 7 markers when stopped
     - not read
     - `first full pass <first_full_pass.rst>`_
   * - clock tree trials on the first placement (eight variants)
     - a8e5da1 and variants of ``flow/cts.tcl``
     - clock tree, repaired
     - 0.000 (worst +0.134 to +0.918)
     - 0.000
     - +0.012 to +0.094
     - n/a
     - n/a
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - placement of the frozen netlist
     - a1ecc90
     - detailed placement
     - 0.000 (worst +1.380)
     - 0.000
     - not read
     - n/a
     - n/a
     - 440,578
     - `first full pass <first_full_pass.rst>`_
   * - release run: clock tree
     - 4c8ed08
     - clock tree, repaired, shift-mode hold repaired
     - 0.000 (worst +0.660)
     - 0.000
     - +0.092
     - n/a
     - n/a
     - 487,202
     - `first full pass <first_full_pass.rst>`_
   * - release run: global route
     - 4c8ed08
     - global route, repaired
     - 0.000 (worst +0.108; -0.005 before repair)
     - 0.000
     - +0.101
     - 0
     - n/a
     - 493,508
     - `first full pass <first_full_pass.rst>`_
   * - first full pass: detailed route, three diode rounds
     - 4c8ed08
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0 markers, 23 antenna nets
     - 564,545
     - `first full pass <first_full_pass.rst>`_
   * - first full pass: final stage, GDS and whole sign-off runs, before the ECO
     - 786dc8f (final, GDS), dfa47e4 and dfcdd1d (sign-off)
     - sign-off, 24 and then 25 checks passed
     - 0.000 (worst +0.432, sign-off)
     - 0.000
     - -0.0007
     - n/a
     - DRC clean, 23 antenna nets
     - 506,270 (sign-off)
     - `first full pass <first_full_pass.rst>`_
   * - first full pass: ECO stage, four attempts
     - 0b927d7 to dfcdd1d
     - ECO repair; its detailed route had not converged at the end of the session
     - 0.000 (worst +0.533 before repair)
     - 0.000
     - -0.001 before repair
     - n/a
     - not read
     - not read
     - `first full pass <first_full_pass.rst>`_
   * - closure trials: own clock tree, SRAM pin buffers, diodes at global route
     - 4772128 (scripts), on the placement of 4c8ed08
     - global route, repaired
     - 0.000 (worst +0.331)
     - 0.000
     - -0.011
     - 0
     - n/a
     - 532,043
     - `closure trials <closure_trials.rst>`_
   * - release run of 4772128
     - 4772128
     - global route; stopped at the route stage's entry check
     - -1.353 (fresh load; -0.577 in the stage)
     - -3.088 (in the stage)
     - -0.109
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run of aed81c8
     - aed81c8
     - global route; stopped at the route stage's entry check
     - -1.045 (fresh load; -0.212 in the stage)
     - -0.323 (in the stage)
     - +0.033
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run of 872e931: through detailed route
     - 872e931
     - detailed route, one diode round
     - -0.033 (global route)
     - not read
     - -0.038 (global route)
     - 0
     - 0 markers, 11 antenna nets
     - 537,711 (global route)
     - `release runs <release_runs.rst>`_
   * - release run of 872e931: ECO at 88e8f43, final stage, views and sign-off at 387520b
     - 88e8f43 (ECO), 387520b (final and later)
     - final stage, views and sign-off
     - 0.000 (worst +0.107, sign-off)
     - 0.000
     - +0.029 (sign-off)
     - n/a
     - 0 markers, 1 antenna net
     - 598,766
     - `release runs <release_runs.rst>`_
   * - trial: clock tree balanced on a global route, on the placement of aed81c8
     - 872e931 (scripts)
     - global route, repaired
     - 0.000 (worst +0.185, fresh load)
     - 0.000
     - -0.038
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_

   * - trial: upper-tree repeaters, on the placement of the release run of 872e931
     - a21b191 (scripts) and the trial's repeaters
     - global route, repaired
     - 0.000 (worst +0.535)
     - 0.000
     - +0.066
     - 0
     - n/a
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - trial: ECO with driver sizing, strongest size, on the routed database of the release run of 872e931
     - before b54f168
     - ECO; stopped in its repair (``EST-0104``)
     - -0.313 (before repair)
     - -0.521 (before repair)
     - -0.286 (before repair)
     - n/a
     - n/a
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: the same, diode rounds at a ratio margin of 20
     - before b54f168
     - ECO; stopped in its first diode round (``DRT-0206``)
     - +0.005 (after repair)
     - not read
     - 0.000 (after repair)
     - n/a
     - 5,248 markers in the first router iteration
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: the same, ratio margin of 10
     - b54f168
     - final stage
     - -0.133 (final stage; clock nets without parasitics)
     - -0.190 (final stage)
     - -0.014 (final stage)
     - n/a
     - 0 markers, 0 antenna nets
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: smallest sizes and repair margins
     - f423d7c
     - final stage
     - 0.000 (worst +0.011, final stage; clock nets without parasitics)
     - 0.000
     - +0.007 (final stage)
     - n/a
     - 0 markers, 0 antenna nets
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: global-route repair to 80% of the limits, on the clock-tree database of the release run of 872e931
     - b54f168
     - ECO
     - -0.209 (global route); -0.382 (extracted, before the ECO)
     - -0.710 (global route)
     - +0.050 (global route)
     - 0
     - 0 markers, 0 antenna nets after the ECO
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - release run of b54f168, stopped in the clock-tree repair
     - b54f168
     - clock trees
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run of f423d7c, one ``make signoff`` in one go
     - f423d7c
     - final stage, views and sign-off
     - 0.000 (worst +0.130, sign-off)
     - 0.000
     - +0.033 (sign-off)
     - 0 (global route)
     - 0 markers, 1 antenna net
     - 539,860 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: net9678 routed again from its guides, on a copy of the ECO database of the release run of f423d7c
     - f423d7c (database)
     - detailed route of one net
     - not read
     - not read
     - not read
     - n/a
     - 0 markers, 1 antenna net (the same, 403.97)
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: ``repair_antennas -jumper_only`` on the same copy
     - f423d7c (database)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 1 antenna net (the same, unchanged)
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: a diode beside the failing gate of ``net9678`` only, two rounds, on a copy of the ECO database
     - f423d7c (database), flow of 90d83ff before its last change
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 0 markers, 1 antenna net (``net9678`` at another gate, 536.50 on met3)
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: a diode beside every gate of ``net9678``, one round, on a copy of the ECO database
     - f423d7c (database), flow of 90d83ff
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 0 markers, 0 antenna nets (48 diodes)
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: the ECO stage of 90d83ff on a copy of the routed database, then the final stage
     - f423d7c (database), flow of 90d83ff
     - final
     - +0.421 (final stage)
     - 0.000
     - +0.031 (final stage)
     - n/a
     - 0 markers, 0 antenna nets (55 diodes beside gates in 2 rounds), 0 pins over limits
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: double spacing on the held-word nets at global route
     - f423d7c (clock-tree database), flow of 90d83ff with the rule
     - ECO (stopped, ``DRT-0352``)
     - +0.024 at global route
     - 0.000 at global route
     - +0.017 at global route
     - 0
     - 0 markers after the detailed route, 8 antenna nets
     - not read
     - `layer RC fit and correlation scripts <layer_rc_fit.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 9 min
     - 90d83ff
     - sign-off
     - +0.133 (sign-off)
     - 0.000
     - +0.031 (sign-off)
     - 0
     - DRC clean, 0 markers, 1 antenna net (``u_regs/u_core/net11063``, 8517.46 against 6633.80)
     - 539,950 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run of the clock tree by regions, stopped in its ECO
     - 29685d4
     - ECO (stopped)
     - -0.195 at global route
     - -0.534 at global route
     - +0.100 at global route
     - 0
     - 0 markers, 14 antenna nets after the route stage
     - not read
     - `release runs <release_runs.rst>`_
   * - trial: ``repair_antennas -jumper_only`` on the net left by the release run of 90d83ff
     - 90d83ff (database)
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 1 antenna net (unchanged)
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - trial: a ``buf_8`` beside that gate, then the ECO's rounds afresh on the same copy
     - 90d83ff (database), flow of 3ddcc2c
     - detailed route
     - not read
     - not read
     - not read
     - n/a
     - 0 markers, 0 antenna nets
     - not read
     - `slew and antenna closure <limits_closure.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, beside the next row
     - 3ddcc2c
     - sign-off
     - +0.113 (sign-off)
     - 0.000
     - +0.029 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 539,890 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 1 min
     - 3b93d00
     - sign-off
     - +0.029 (sign-off)
     - 0.000
     - +0.034 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,850 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial 1: clock tree by regions with trunks, one balancing pass
     - f423d7c (placement), flow of f423d7c with the trial tree stage
     - global route
     - -0.748
     - -2.811
     - +0.098
     - 0
     - n/a
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - trial 2: the same with a second balancing pass on the measured stage delay
     - f423d7c (placement), flow of b13c415
     - global route
     - -0.195
     - -0.534
     - +0.100
     - 0
     - n/a
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - trial: the route stage's first global route with ``-resistance_aware``
     - 3b93d00 (CTS database), flow of 33f34f6 with the trial flag
     - global route
     - -0.909
     - -3.333
     - +0.093
     - 0
     - n/a
     - not read
     - `layer RC fit <layer_rc_fit.rst>`_
   * - tree stage twice with the balancing plan keyed by instance name
     - 3b93d00 (placed database), flow of 4acb0af
     - clock tree (4_1_tree), twice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 9 min
     - 33f34f6
     - sign-off
     - +0.126 (sign-off)
     - 0.000
     - +0.030 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,990 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 1 min
     - 4acb0af
     - sign-off
     - +0.073 (sign-off)
     - 0.000
     - +0.037 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,950 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 15 min
     - 7fa47b1
     - sign-off
     - +0.133 (sign-off)
     - 0.000
     - +0.037 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 532,470 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: global route with all of met4, from the clock-tree database of 7fa47b1
     - flow of 7fa47b1 with the trial setting
     - global route
     - +0.065
     - 0.000
     - +0.090
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - route stage again on the global route of the release run of 4acb0af, eight threads
     - flow of 4acb0af
     - detailed route (5_2_route), identical database
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers, 11 antenna nets
     - not read
     - `clock tree trials <clock_tree_trials.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 1 h 55 min
     - 813f7ad
     - sign-off
     - +0.832 (sign-off)
     - 0.000
     - +0.031 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 532,105 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: the route stage's first global route with ``-critical_nets_percentage 10``
     - 7fa47b1 (CTS database), flow of 7fa47b1 with the trial flag
     - global route
     - -0.447
     - -1.183
     - +0.094
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - trial: global-route stage with setup repaired to the 0.75 ns stage margin, from the clock-tree database of 813f7ad
     - flow of 813f7ad with the trial margin
     - global route
     - +0.214
     - 0.000
     - +0.090
     - 0
     - n/a
     - 530,745
     - `release runs <release_runs.rst>`_
   * - trial: the tree stage with each SRAM clock pin on a leaf of its own, its repair, and global route at the margin, from the placed database of 813f7ad
     - flow of f96706b with the trial margin
     - global route
     - -1.626 (+0.909 at the tree stage)
     - -6.581
     - +0.094
     - 0
     - n/a
     - 529,659
     - `release runs <release_runs.rst>`_
   * - trial: global-route stage of 9c7562b (margin before and after the diodes, SRAM pin nets kept from repair) on the clock-tree database of the row above
     - 9c7562b
     - global route
     - +0.770
     - 0.000
     - +0.092
     - 0
     - n/a
     - 529,244
     - `release runs <release_runs.rst>`_
   * - trial: first global route on the same clock-tree database with the gcell grid's origin at 0, 2 and 4 um
     - flow of 9c7562b, first route only
     - global route (first route)
     - not timed
     - not timed
     - not timed
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 1 h 44 min
     - a19a80f
     - sign-off
     - +0.787 (sign-off)
     - 0.000
     - +0.043 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,593 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: ``make signoff`` with the placement factor held at 1.25, in a clone whose build began as a copy of 813f7ad's
     - 9dff705 (trial branch)
     - sign-off
     - +1.110 (sign-off)
     - 0.000
     - +0.053 (sign-off)
     - 0
     - DRC clean, one SRAM pin over its capacitance limit
     - 533,057 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: global-route stage with only the nets to the SRAM pin buffers kept from repair, on the clock-tree database of a19a80f
     - f9a18cf
     - global route
     - +0.769
     - 0.000
     - +0.094
     - 0
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run, stopped after the clock trees for the next commit
     - 46c4925
     - clock tree (4_cts), 3_place identical to a19a80f's
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 18 min (release 1.3)
     - f9a18cf
     - sign-off
     - +0.980 (sign-off)
     - 0.000
     - +0.047 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,380 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 21 min (release 1.4), every database byte-identical to f9a18cf's
     - 264114c
     - sign-off
     - +0.980 (sign-off)
     - 0.000
     - +0.047 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 530,380 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: ``make signoff`` with horizontal signal wires at met3's resistance before global routing, in a clone whose build began as a copy of f9a18cf's
     - fdfe941 (trial branch)
     - sign-off
     - +0.844 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,630 (sign-off)
     - `release runs <release_runs.rst>`_
   * - trial: ``make signoff`` with vertical signal wires at 1.55 times the fit as well, in a clone whose build began as a copy of fdfe941's, stopped during the views
     - 028a8a5 (trial branch)
     - final (6_final), no sign-off
     - +1.250 (final stage)
     - 0.000
     - +0.043 (final stage)
     - 0
     - 0 markers, 0 antenna nets (ECO)
     - not read
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff``, clean clone, RTL of release 1.5; stopped in the ECO by ``DRT-0206`` after 1 h 14 min
     - 269846b
     - ECO (stopped)
     - +0.602 (ECO, extracted, before repair)
     - 0.000
     - +0.045 (ECO, before repair)
     - 0
     - 0 markers after the route, 12 antenna nets
     - not read
     - `release runs <release_runs.rst>`_
   * - ``make signoff`` again in the same clone, ECO with a diode beside every gate of each antenna net; stopped in sign-off
     - 58d0c14
     - final (6_final), sign-off not ended
     - +0.680 (final stage)
     - 0.000
     - +0.046 (final stage)
     - 0
     - 2 antenna nets, 172 pins over slew or capacitance limits
     - not read
     - `release runs <release_runs.rst>`_
   * - trial: ``make signoff`` in a copy of 269846b's build at its path, one diode beside each pin over a ratio and the net routed again; stopped after the ECO
     - caa844a (trial branch)
     - ECO (5_3_eco)
     - not read
     - not read
     - not read
     - 0
     - 0 antenna nets, 11 pins over slew or capacitance limits
     - not read
     - `release runs <release_runs.rst>`_
   * - ``make signoff`` in a copy of 269846b's build at its path, one diode beside each pin over a ratio with the wires kept; the layout of release 1.5
     - 4d771ec
     - sign-off (record failed, as expected before the record was renewed)
     - +0.611 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,930 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: ``make signoff`` in a copy of 4d771ec's build at its path, every stage found unchanged, 29 min 32 s (release 1.5)
     - b0fda6b
     - sign-off
     - +0.611 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,930 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 2 h 14 min, every database byte-identical to release 1.5's; record of release 1.4
     - 96c3671
     - sign-off (record failed, as expected at this commit)
     - +0.611 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,930 (sign-off)
     - `release runs <release_runs.rst>`_
   * - release run: one ``make signoff`` in one go, clean clone, 3 h 19 min beside other runs; SIGNOFF PASS 29, record 17 of 17
     - ec7e7b1
     - sign-off
     - +0.611 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,930 (sign-off)
     - `release runs <release_runs.rst>`_
   * - ``make signoff`` in the clone of ec7e7b1, every stage unchanged, new bench case; SIGNOFF PASS 29, record 17 of 17, 38 min
     - e78e467
     - sign-off
     - +0.611 (sign-off)
     - 0.000
     - +0.045 (sign-off)
     - 0
     - DRC clean, 0 markers, 0 antenna nets
     - 531,930 (sign-off)
     - `release runs <release_runs.rst>`_
