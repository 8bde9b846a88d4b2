# Global routing, repair against its parasitics, antenna diodes
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# The SRAM pins lie on met4 at the macro edge, and their nets climb out of the
# pin's gcell on met4. With a tenth of met4 held back, nets from u_bank_1's
# port-0 pins found no free met4 edge and ran up to 250 um along the edge and
# back, and repair then buffered them into chains. So this stage routes with
# all of met4, as the later stages' incremental routes do.
route_layer_adjustments 0.0

# Every SRAM input pin and dout0 pin has a buffer beside it from placement,
# a few microns away. Along a macro edge the router gives the pin row little
# vertical room. On a clock-tree database with the SRAM clock pins on leaves
# of their own, the first route took 13 SRAM pin nets more than 40 um out of
# their way, up to 330 um along the edge and back, and repair buffered those
# routes into chains, which the detailed route does not need. So repair leaves
# the nets to those buffers alone at this stage. The dout1 pins drive the
# display logic directly and stay in repair, since the macro cannot be sized
# and a dout1 net over its capacitance limit needs a buffer here.
set held_sram_nets {}
foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal] || [string match {dout0*} [[$iterm getMTerm] getName]]} {
            lappend held_sram_nets $net
        }
    }
}
proc hold_sram_nets {hold} {
    global held_sram_nets
    foreach net $held_sram_nets {
        $net setDoNotTouch $hold
    }
}

# Global routing, keeping the overflow from the last congestion report that
# the router printed
set overflow -1
proc route_counted {args} {
    global overflow
    utl::teeStringBegin
    global_route {*}$args
    set route_log [utl::teeStringEnd]
    if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> total]} {
        set overflow $total
    }
}

route_counted -congestion_report_file $out/reports/grt_congestion.rpt -verbose
if {$overflow != 0} {
    stage_fail "global routing overflow $overflow"
}

estimate_parasitics -global_routing
timing_figures grt_before_repair
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/reports/grt_before_repair_setup.txt

# Routes around the macros are far longer than the placement's estimate, as on
# the bank merge nets. Slew and capacitance first, then timing, with scan enable
# and test mode freed as at the tree.
# Each round of repair is routed incrementally: the nets that it and the
# legalizer change.
# Slew and capacitance are repaired to 80% of their limits, since global-route
# wire delay reads about 10% below extraction and the detailed router takes
# some nets further round the macros. Repaired to the limits, the release run
# of 872e931 reached sign-off with 25 pins over 1.5 ns, at up to 1.60 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
hold_sram_nets 1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
route_counted -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/grt_congestion_design.rpt

# Setup is repaired to the stage's margin of 0.75 ns (specification, Stage
# margins). At 0.05 ns the release run of 813f7ad left u_spoke_a's count
# path at +0.07 ns here on a nand2_2 that drives a 750 um net, and the
# estimate's larger local wires made it 0.84 ns slower than extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.75 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
route_counted -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/grt_congestion_timing.rpt
read_constraints
global_connect

# Diodes on the global route, so that detailed routing starts with them in
# place. Jumpers stay out: with them, at a ratio margin of 30, the repair
# moved 450 routes and left 963 slew and capacitance misses that no
# incremental route could repair (GRT-0232). The repair routes the nets that
# it changes itself. Up to eight diodes on one long net of a small driver
# took its slew to 3 ns, so slew and capacitance are repaired after them.
# Setup and hold were repaired before, and with them here the legalizer
# moved enough cells to overflow the route in 4 places.
hold_sram_nets 0
check_antennas -report_file $out/reports/grt_antennas_before.txt
set cells_before_diodes [llength [[block] getInsts]]
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 20
set diodes [expr {[llength [[block] getInsts]] - $cells_before_diodes}]
global_connect
hold_sram_nets 1
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
route_counted -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/grt_congestion_diodes.rpt
read_constraints
global_connect

# Setup once more on the final global route. In a trial on the clock-tree
# database of 813f7ad, the first repair left no endpoint below the margin, and
# after the diodes and their repair u_bank_1's din0 paths read +0.21 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.75 -repair_tns 100
detailed_placement
route_counted -end_incremental -allow_congestion -verbose -congestion_report_file $out/reports/grt_congestion_setup.rpt
hold_sram_nets 0
read_constraints
global_connect
check_placement -verbose
check_antennas -report_file $out/reports/grt_antennas.txt
check_macros
check_supplies

# Figures
estimate_parasitics -global_routing
set reports $out/reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -path_delay max -corner slow -format end -group_path_count 50 > $reports/grt_setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/grt_hold.txt
timing_figures grt
placement_figures $reports/grt_placement.txt
set report [open $reports/grt_timing.txt a]
puts $report "overflow $overflow"
puts $report "diodes $diodes"
close $report
puts [exec cat $reports/grt_before_repair_timing.txt $reports/grt_timing.txt $reports/grt_placement.txt]

save_stage 5_1_grt
