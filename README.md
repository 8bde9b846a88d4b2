# rvc_slice

`rvc_slice` is one of the eight slices of the Simpsonite-RVC marine radar display processor.
It stores 32 rows of two scan-converted radar pictures in eight 512 x 32 SRAM banks, merges
spoke words into them by peak hold, and composes both pictures with a chart layer and a
target-trail layer into 24-bit RGB video at one pixel per 75 MHz core cycle. Registers and
palettes sit behind an AHB-Lite slave on the 50 MHz fabric clock. The block is built for
sky130hd from SystemVerilog, through ORFS synthesis and the project's own OpenROAD stages.

![Routed rvc_slice: radar A banks in the northwest arm, radar B banks in the southeast arm, the compositor in the southwest quarter, the notch at the northeast](doc/rvc_slice_routed.png)

Release 1.5 is commit b0fda6b. Its `make signoff` ended with `SIGNOFF PASS rvc_slice: 29
passed` after 29 min 32 s (run record *Release runs*). The block was laid out by `make signoff` in a clean clone
of commit 269846b, the RTL change below, up to the detailed route, and by `make signoff` of
commit 4d771ec from its ECO on, in a copy of that clone at the same path. The `make signoff`
of b0fda6b ran in a copy of that build and rebuilt no stage, because every stage's inputs were
unchanged. Every `signoff` check passed on it, among them setup and hold in both modes at every
corner, antennas, slew, capacitance and fanout, the clock tree, DRC, LVS, routing, IR drop,
power, equivalence, gate simulation, crossings and the record of figures. On the same final
database the project's own checks met the global-route WNS target (+0.681 against +0.611 ns
extracted, 0.070 ns apart), the global-route estimate of wire delay (-5.7% of extracted over
the 500 worst paths), the CTS margin and every clock pin within 150 ps at every corner. The
block is still **not signed off**, because the placement estimate of wire delay reads +52.9%
of extracted against 10%. Five different calibrations of it have missed, the nearest at -10.7%
on a trial with horizontal wires at met3's resistance (run records *Layer RC fit and
correlation scripts* and *Release runs*), and the miss stands in `signoff/pending` with its
figures and cause. The RTL was last changed at commit 269846b, where a `chart_sof` word inside
the radar window issues a port-1 read, and the outline is unchanged since the RTL freeze.

## Targets and results

Figures are from the final database of release 1.5 unless a row names another run. Sign-off
figures come from the whole `signoff` run of its `make signoff`, the correlation and clock
figures from `checks/release.sh` on the same final database. Figures on paths through the SRAMs rest on
their typical-only model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60 | 13.333 ns, 0.4 ns uncertainty, 5% OCV | setup worst slack +0.611 ns (sign-off, every mode and corner) | release run |
| hold, also at the fast corner | 50 ps uncertainty | worst slack +0.045 ns (sign-off) | release run |
| shift mode, 40 ns | both clocks, scan enable and test mode set | setup and hold met at every corner (sign-off) | release run |
| clock tree, sign-off | 150 ps clock-pin slew at typical; port registers within 500 ps of their mean (600 ps for hclk) | slew at most 84.6 ps; core_clk port registers 308 ps and hclk 215 ps off their mean at worst | release run, sign-off clocks |
| clock tree, built for the slow corner | every clock pin within 150 ps at every corner; skew within 0.8 / 0.6 / 0.35 ns at slow / typical / fast | 0 of 7,777 clock pins over 150 ps at any corner; core_clk skew 778 / 440 / 258 ps, hclk 379 / 237 / 128 ps | `make clock-report`, release run |
| compositor throughput | 1,024 cycles a line | 1,024 (`FIGURE line_cycles`) | sign-off bench, release run |
| first pixel after the line start | at most 17 cycles | 16 (`FIGURE first_pixel_cycles`) | sign-off bench, release run |
| write-buffer depth | 16 to 48, nearest 37,000 placed cells | 16; 48,820 synthesized, 51,743 placed, 58,334 in the final database with diodes and decap | release run |
| utilization on the L-shaped core | starts at 46% | 45.9% planned, 47.4% placed, 49.7% final | release run |
| line and branch coverage | 90% each | 99.25% lines, 98.98% branches | sign-off coverage, release run |
| static IR drop | 2% per rail, 6 mW a macro, fed at the met5 strap ends on the outline | 0.22% on VDD (4.00 mV), 0.21% on VSS (3.78 mV), at 134.7 mW of the workload (estimates: the SRAM power is the 6 mW figure) | sign-off ir and power, release run |
| estimated against extracted wire delay | within 10% over the 500 worst paths | global-route estimate -5.7% (met); placement estimate +52.9% (miss; -10.7% at the nearest, trial run of fdfe941) | `checks/correlation_wire_delay.py`, release run |
| global-route WNS against extracted | within 0.3 ns | +0.681 against +0.611 ns: 0.070 ns apart (met) | `checks/correlation_wns.py`, release run |
| endpoints that meet their CTS margin | none misses after extraction | none | `checks/correlation_margin.py`, release run |
| DRC and LVS | the kit's decks, unchanged | DRC clean, LVS matched | sign-off drc and lvs, release run |
| antennas | none | none | sign-off antenna, release run |
| slew, capacitance and fanout | the kit's and the SDC's limits | no miss at any corner in either mode | sign-off electrical, release run |
| route stage | one detailed route and at most one small diode round | 28 min routing and 11 min for one diode round at eight threads, 0 markers | clean-clone run of 269846b |
| release run | `make signoff` in one go, under four hours | 2 h 14 min from a clean clone of 96c3671 (release 1.5's flow and RTL, older record), byte-identical databases | run records *Release runs* |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS rvc_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` in `make signoff` of b0fda6b and in a clean-clone `make signoff` of ec7e7b1 | release runs |

Run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Release 1.5

The RTL of release 1.5 differs from that of release 1.4 (commit 264114c) in one term: a `chart_sof` word inside the radar window issues a port-1 read (commit 269846b), so that
a frame start in mid-word shows the new row's word with its own level-zero and transparent
decisions. The bench's display run covers it (run record *Bench mutants*). The block was laid
out again from that RTL, as no ECO patch. The clean-clone run of 269846b stopped in its ECO,
where the detailed route after `repair_antennas` ended with `DRT-0206` on a net that had no
diode, and the ECO now mends antennas with diodes in free sites beside the gates (commit
4d771ec). It is **not signed off** while the placement estimate of wire delay is missed. A
`make signoff` of commit 96c3671, which has the flow and RTL of b0fda6b and still the record of
release 1.4, in a clean clone with an empty HOME took 2 h 14 min in one go and rebuilt every
database from synthesis to `6_final.odb` byte for byte (`cmp`; the SPEF differs in its date
line and the GDS in 1,908 bytes, which were not read further). Its sign-off failed on the record
alone, as expected at that commit. A clean-clone `make signoff` of ec7e7b1, which differs from
b0fda6b only in documents, run records and the wording of the pending row, ended `SIGNOFF PASS
rvc_slice: 29 passed` with the record 17 of 17 in one go (3 h 19 min, partly beside other
runs), with release 1.5's figures (setup +0.611 ns, hold +0.045 ns, 134.7 mW) and the same ECO
antenna rounds.

The hand-off views are built by `make views` into `build/flow/views`: the GDS, the abstract
LEF with the L-shaped outline, Liberty at the slow, typical and fast corners, the netlist with
and without power pins, SPEF at each corner and the SDC of each mode. Each view is read back by
the tool that consumes it, and `make views` fails on an error there. Chip integration is
described in *rvc_slice integration*, whose figures are this release's.

Release 1.5 closes no new target, and release 1.4 (commit 264114c) repeated release 1.3's databases. Release 1.3 (commit f9a18cf) closed the global-route WNS and
the global-route estimate of wire delay on the same run as `SIGNOFF PASS`, and every SRAM clock
pin within 150 ps at the slow corner. Release 1.2 (commit 33f34f6) closed a whole `signoff` run that passes in one `make signoff`, release 1.1
(commit 3b93d00) the last antenna net and the clock-tree skew budget at every corner, and
release 1.0 (commit f423d7c) setup and hold in both modes at every corner, every slew,
capacitance and fanout limit, the sign-off clock checks, DRC and LVS, IR drop, a route stage of
one detailed route and one diode round, an ECO that routes only the nets that it changes, the
vertical scroll across slices and the spoke word delayed across an offset change (rules for the
chip's software in *rvc_slice specification*, sections Scrolling across slices and Offset
changes and the scan converter), and a named test for every reset item of the verification
plan.

The flow commits since release 1.2, each judged by its own run:

| commit | change | run |
|---|---|---|
| 4acb0af | clock-tree balancing plan walked by instance name, so that a rebuild repeats the tree | release run: every layout check passed; `SIGNOFF FAIL` on the record alone; global-route WNS 0.268 ns from extracted |
| 7fa47b1 | slow-corner resistance of the layer RC calibrated on the 500 worst paths (`flow/fit_worst_paths.py`) | release run: global-route wire delay -1.4%, placement +22.8% (miss), global-route WNS 0.579 ns (miss); `SIGNOFF FAIL` on the record alone |
| 813f7ad | global route with all of met4 | release run: setup +0.832 ns; placement +39.6% and global-route WNS 0.837 ns missed; one SRAM clock pin at 159 ps at the slow corner; record renewed from it |
| f96706b, 9c7562b | each SRAM clock pin on a leaf of its own; setup at global route repaired to the stage margin of 0.75 ns, before and after the diodes, with the SRAM pin nets kept from repair | judged by the release run of a19a80f |
| a19a80f | `fit_worst_paths.py` can hold the placement factor | release run: `SIGNOFF PASS`, global-route WNS 0.088 ns from extracted, clock pins within 150 ps; global-route wire delay +10.4% and placement +110.8% missed |
| 9dff705 (trial branch) | placement factor held at 1.25 | placement +12.7% (the nearest); `SIGNOFF FAIL` on one dout1 pin's capacitance and on the record; not taken |
| 46c4925 | global-route factor refitted on a19a80f (1.063) | release run stopped after the clock trees for the next commit |
| f9a18cf | only the nets to the SRAM pin buffers kept from repair, so that dout1 nets can be buffered | release 1.3 |
| 8a3e9e5, 00607ba, 264114c | review items: one met4 figure for global routing, held SRAM nets collected once, one diode round and one limit parser shared by the stages, the layer RC's sources in its header | release 1.4, every database identical to release 1.3's |
| fdfe941 (trial branch) | horizontal signal wires at met3's resistance before global routing | placement -10.7% (the nearest), global-route WNS 0.026 ns from extracted; `SIGNOFF FAIL` on the record alone; not taken until a release run with a record of its own |
| 028a8a5 (trial branch) | vertical signal wires at 1.55 times the fit as well | placement +17.6%, global-route wire delay -12.3%; stopped before sign-off; not taken |
| 58d0c14 | ECO antennas mended by diodes beside every gate of each net, without `repair_antennas` | on 269846b's route: 105 diodes on one net, routes from 5,501 violations, 2 antenna nets left after three rounds; stopped in sign-off |
| caa844a (trial branch) | one diode beside each gate pin over a ratio, its net routed again | 0 antenna nets but 11 pins over slew or capacitance limits after the ECO; stopped; not taken |
| 4d771ec | one diode beside each gate pin over a ratio with the wires kept, then every gate of a net still over | release 1.5: 0 antenna nets, 30 diodes and 3 buffers beside gates, 0 pins over limits |

Every stage repeats exactly: the release runs of 813f7ad and a19a80f wrote byte-identical
placed databases, and that of a19a80f the same tree, clock-tree and global-route databases as
the trials that preceded it, the release run of 264114c wrote every database of f9a18cf's
again, and the clean-clone run of 96c3671 every database of release 1.5.

Open: the placement estimate of wire delay, which five calibrations have missed because one
resistance per micron of Steiner length cannot follow which long nets come out worst and on
which layers they run, while new figures move the placement that they are fitted on; the three
buffers beside gates that the ECO adds after its timing repair, which sign-off then timed
with +0.611 ns; and two radars that move by different numbers of rows (*rvc_slice specification*,
section Open limitations).

Release 1.2 is commit 33f34f6 (`SIGNOFF PASS` in one `make signoff`, 2 h 9 min, both
correlation targets missed).

## Tools

The project needs the machine's `signoff` command (the sign-off: `signoff help` describes
it), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and the sky130A kit in `$PDK_ROOT` with its SRAM macros.
`.ci/run` checks that they are installed and installs the few Debian packages it uses.

## Building and testing

The test command, which CI runs:

    make test

It runs `signoff` on the lock, design, bench, coverage and mutants, the flow through global
placement and scan stitching (`make ci-flow`), `signoff --early` on that database, and
`checks/floorplan.tcl`, which holds the placed design and the flow's settings to the floorplan
and scan targets. It also shifts a pattern through every scan chain of that database
(`checks/scan_shift.py`), checks that no control output is unknown after reset, on the RTL and
on the synthesized netlist (`checks/four_state.py`), and scrolls eight slice models of the
reference model across slice borders (`checks/chip_scroll.sh`). It closes with a line
`N passed, N failed`. On a clean clone with an empty HOME it took 891 s (commit 7d1f2e1:
8 passed, 0 failed).

Other targets: `make synth`, `make synth-depths`, `make floorplan`, `make place`, `make cts`
(the clock trees of `flow/clock_tree.tcl`, then timing repair), `make grt`, `make route`,
`make eco` (timing and electrical repair on the routed block against extracted parasitics,
routing again only the nets that it changed), `make final`, `make gds`, `make views` (the
hand-off views in `build/flow/views`, each read back by the tool that consumes it),
`make power-sources` (the feed points of the static drop check, generated into
`signoff/rvc_slice.power.toml`), `make congestion` (a global-route trial), `make clock-report` (every corner, failing after the
last where one fails),
`make correlation`, `make stage-margins`, `make layer-rc-fit`, `make image` and
`make image-final`. `make signoff` builds to GDS and the views and runs `checks/release.sh`,
which runs the whole `signoff` run and then the floorplan, scan shift, four-state, chip scroll,
correlation and clock-tree checks on the final database. It runs outside CI. Every stage runs
at a pinned thread count (`NUM_CORES`, 4 by default, the routing stages at four and the
detailed route at eight) and is redone when the content of its inputs changes. `build/` holds
every result and can be a link to a cache folder.

The design is one flat level, so timing across a hierarchy does not arise.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file, top `rvc_slice` |
| `model/`, `tb/` | the reference model, the self-checking bench and the SRAM's behavioural model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | kit set-up, ORFS synthesis settings and the OpenROAD stages |
| `checks/` | the project's own checks and the landing script |
| `signoff/` | the signoff configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |
| `tests/` | deliberate faults for the project's own checks |
