# Decap, detailed routing and antenna repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
set ::clock_tree_built 1
open_stage 5_1_grt

set_routing_layers -signal met1-met4 -clock met3-met4

# Detailed routing starts only from a global route without overflow that
# nearly meets timing
set file [open $out/reports/grt_timing.txt]
if {![regexp -line {^overflow (\d+)} [read $file] -> overflow]} {
    stage_fail "no overflow figure from global routing"
}
close $file
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    stage_fail "global routing overflow $overflow, above $::env(ROUTE_OVERFLOW_LIMIT)"
}
set wns_floor $::env(ROUTE_WNS_FLOOR)
estimate_parasitics -global_routing
set wns [ns [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$wns < $wns_floor} {
    stage_fail "setup WNS $wns ns at global route, below $wns_floor ns"
}

# Decap where the grid drops most, placed before the wires, since decap
# added after routing can break spacing to them. Capacitances in pF are the
# gate area in the cells' netlists at 8.4 fF/um2. The 200 pF total is about
# the capacitance that the block switches in one core cycle.
set_pdnsim_net_voltage -net VDD -voltage 1.8
analyze_power_grid -net VDD
insert_decap -target_cap 200 -net VDD -cells {
    sky130_fd_sc_hd__decap_12 0.0564
    sky130_fd_sc_hd__decap_8 0.0345
    sky130_fd_sc_hd__decap_6 0.0235
    sky130_fd_sc_hd__decap_4 0.0125
    sky130_fd_sc_hd__decap_3 0.0070
}
global_connect
check_placement -verbose
check_supplies

# Detailed routing, then at most one round of diodes where antennas remain
set drc_report $out/reports/route_drc.rpt
set started [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
set route_minutes [expr {([clock seconds] - $started) / 60}]
set repair_minutes 0
set antennas_after_route [check_antennas]
if {$antennas_after_route > 0} {
    set started [clock seconds]
    diode_round $drc_report
    set repair_minutes [expr {([clock seconds] - $started) / 60}]
}
check_antennas -report_file $out/reports/route_antennas.txt

# Figures
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set report [open $out/reports/route_figures.txt w]
puts $report "router_violations $markers"
puts $report "antenna_violations_after_first_route $antennas_after_route"
puts $report "antenna_violations [check_antennas]"
puts $report "route_minutes $route_minutes"
puts $report "diode_round_minutes $repair_minutes"
close $report
placement_figures $out/reports/route_placement.txt
puts [exec cat $out/reports/route_figures.txt $out/reports/route_placement.txt]

save_stage 5_2_route
