# Timing ECO on the routed block against extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set ::clock_tree_built 1
open_stage 5_2_route
set started [clock seconds]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set reports $out/reports

# Parasitics as sign-off extracts them, max RC at slow and min RC at fast
proc read_extracted {name} {
    global out
    foreach corner {slow fast} {
        extract_corner $corner $out/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${name}_$corner.spef
    }
}

# Pins of every signal net, to find the nets that an edit touched
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Segments, vias and patches of a wire as the detailed router writes it,
# with collinear segments that touch merged into one
proc routed_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments [dict create]
    set others {}
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[$decoder getWireType] ne "ROUTED"} {
                stage_fail "[[$wire getNet] getName] has [$decoder getWireType] wiring"
            }
            set layer [$decoder getLayer]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [concat [$decoder getPoint] -1]
            } else {
                set point [$decoder getPoint_ext]
            }
            if {$last ne {}} {
                lassign [lsort -integer -index 0 [lsort -integer -index 1 [list $last $point]]] low high
                set horizontal [expr {[lindex $low 1] == [lindex $high 1]}]
                set track [lindex $low [expr {$horizontal ? 1 : 0}]]
                dict lappend segments [list [$layer getName] $horizontal $track] [list $layer $low $high]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend others [list tech_via $layer $via {*}[lrange $last 0 1]]
            if {[$via getBottomLayer] eq $layer} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # getRect has no Tcl binding, so the four offsets are read from
            # the wire's own entries, the rectangle's and the three after it
            set entry [$decoder getJunctionId]
            set offsets {}
            for {set index $entry} {$index < $entry + 4} {incr index} {
                lappend offsets [$wire getData $index]
            }
            lappend others [list rect $layer {*}[lrange $last 0 1] {*}$offsets]
        } else {
            stage_fail "opcode $op in the wire of [[$wire getNet] getName], which the router does not write"
        }
    }
    set shapes {}
    dict for {key list} $segments {
        set along [expr {[lindex $key 1] ? 0 : 1}]
        set merged {}
        foreach segment [lsort -integer -index [list 1 $along] $list] {
            lassign $segment layer low high
            if {$merged eq {} || [lindex $low $along] > [lindex $merged 2 $along]} {
                if {$merged ne {}} {
                    lappend shapes [concat segment $merged]
                }
                set merged $segment
                continue
            }
            set start [lindex $merged 1]
            if {[lindex $low $along] == [lindex $start $along] && [extension $layer $low] > [extension $layer $start]} {
                lset merged 1 $low
            }
            set end [lindex $merged 2]
            if {[lindex $high $along] > [lindex $end $along]
                || ([lindex $high $along] == [lindex $end $along] && [extension $layer $high] > [extension $layer $end])} {
                lset merged 2 $high
            }
        }
        lappend shapes [concat segment $merged]
    }
    return [concat $shapes $others]
}

proc extension {layer point} {
    set ext [lindex $point 2]
    if {$ext < 0} {
        return [expr {[$layer getWidth] / 2}]
    }
    return $ext
}

# A wire written again from its shapes, one path each
proc encode_wire {net shapes} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $shapes {
        $encoder newPath [lindex $shape 1] ROUTED
        switch [lindex $shape 0] {
            segment {
                foreach point [lrange $shape 2 3] {
                    lassign $point x y ext
                    if {$ext < 0} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
            }
            tech_via {
                $encoder addPoint {*}[lrange $shape 3 4]
                $encoder addTechVia [lindex $shape 2]
            }
            rect {
                $encoder addPoint {*}[lrange $shape 2 3]
                $encoder addRect {*}[lrange $shape 4 7]
            }
        }
    }
    $encoder end
}

# Routed nets outside the given ones whose wires are no longer as routed
proc rewired_nets {skip} {
    global routed_wires
    set count 0
    dict for {name shapes} $routed_wires {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [dict exists $skip $name]} {
            continue
        }
        if {[$net getWire] eq "NULL" || [lsort [routed_shapes [$net getWire]]] ne [lsort $shapes]} {
            incr count
        }
    }
    return $count
}

# Wires as routed, taken before extraction. OpenRCX writes every wire that
# it extracts again as branching paths, and the detailed router reads a turn
# into an extended point of such a path as a diagonal wire (DRT-1010). The
# router also stops on a pin where one of its own wires was split at a tile
# edge (DRT-1231), so touching segments are merged as well.
set routed_wires [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set routed_wires [$net getName] [routed_shapes [$net getWire]]
    }
}

read_extracted 5_2_route
timing_figures eco_before
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_before_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_before_hold.txt

# Repair: slew and capacitance, setup, hold in both modes
set before [net_pins]
set masters [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

proc net_of {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
        return [get_nets -of_objects $pin]
    }
    if {[llength [get_ports -quiet $name]] == 1} {
        return [get_nets $name]
    }
    stage_fail "no pin or port $name"
}

# Drivers of nets over a slew or capacitance limit on the extracted wires
# get the smallest larger size of their cell that clears the net. Repair
# estimates every net that it edits from the placement, which misses the
# routes around the macros: on the release run of 872e931 it resized 3 of 9
# such drivers and left 25 pins at up to 1.60 ns against 1.5, on nets routed
# 1,000 um and more round an SRAM. The wire stays as routed, so the extracted
# parasitics still hold for it. The smallest size keeps the extra load on the
# driver's own inputs low: the strongest size, nor2_8 in place of nor2_1 in
# u_spoke_a, cost the spoke input path to held_count[4] its setup slack.
#
# The net is routed again with its new driver, so a size counts only where
# it leaves the slew within 80% of the SDC's 1.5 ns, as global-route repair
# aims
set slew_target 1.2
proc size_up_drivers {} {
    global kit_dont_use slew_target
    set sized [dict create]
    foreach name [limit_violators] {
        set net [net_of $name]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set inst_name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {[dict exists $sized $inst_name] || ![regexp {^(.+)_([0-9]+)$} $master -> family size]} {
                continue
            }
            set sizes {}
            foreach cell [get_lib_cells -quiet */${family}_*] {
                set cell_name [get_name $cell]
                if {[regexp "^${family}_(\[0-9\]+)\$" $cell_name -> candidate] && $candidate > $size && $candidate <= 16
                    && ![get_property $cell dont_use] && $cell_name ni $kit_dont_use && $candidate ni $sizes} {
                    lappend sizes $candidate
                }
            }
            set net_name [get_full_name $net]
            foreach candidate [lsort -integer $sizes] {
                replace_cell $inst [lindex [get_lib_cells */${family}_$candidate] 0]
                dict set sized $inst_name "$master -> ${family}_$candidate"
                set cleared 1
                foreach pin [limit_violators] {
                    if {[get_full_name [net_of $pin]] eq $net_name} {
                        set cleared 0
                    }
                }
                foreach pin [get_pins -of_objects $net] {
                    if {[get_property $pin slew_max] > $slew_target} {
                        set cleared 0
                    }
                }
                if {$cleared} {
                    break
                }
            }
        }
    }
    return $sized
}

set limit_pins_before [llength [limit_violators]]
set sized_drivers [size_up_drivers]

# The resized drivers leave their nets marked for estimation, which stops the
# repair below (EST-0104). Every net is estimated once and the extracted
# parasitics read over the estimate again.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out/5_2_route_$corner.spef
}
set report [open $reports/eco_sized_drivers.txt w]
puts $report "pins_over_limits_before $limit_pins_before"
dict for {name change} $sized_drivers {
    puts $report "$name $change"
}
puts $report "pins_over_limits_after_sizing [llength [limit_violators]]"
close $report

# Setup repair sizes and swaps but inserts no buffers. Its buffering builds
# each net's tree from the global route, which on the release run of 872e931
# did not reach the diodes that the route stage added after it and stopped the
# stage (RSZ-0074 on u_spoke_a/_0901_).
# Both repairs keep a margin, since the nets that they edit are timed on an
# estimate until they are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.03

# Shift mode last, since the functional constraints cannot be read back
read_shift_constraints
set report [open $reports/eco_shift_hold.txt w]
puts $report "shift_reset_removal_slack_before_ns [reset_slack]"
puts $report "shift_hold_slack_before_ns [ns [sta::worst_slack_scene [sta::find_scene fast] min]]"
repair_timing -hold -hold_margin 0.03
puts $report "shift_reset_removal_slack_after_ns [reset_slack]"
puts $report "shift_hold_slack_after_ns [ns [sta::worst_slack_scene [sta::find_scene fast] min]]"
close $report

# Legalization of new and resized cells only. Tie cells stay free too: a
# new cell legalized beside a locked one broke its padding on the release
# run of 872e931 (DPL-0011 at u_bank_6/u_sram/_9_), and a moved tie cell's
# net is routed again with the others.
set locked {}
dict for {name master} $masters {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && $master ne $kit_tie_cell} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, moved or were resized
set after [net_pins]
set changed [dict create]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        dict set changed $name 1
    }
}
puts "eco: [dict size $changed] nets changed"

# Wires of the changed nets go, and every other wire is written again as
# routed. The global route gives the changed nets their guides.
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[dict exists $routed_wires $name]} {
        encode_wire $net [dict get $routed_wires $name]
    }
}
global_route -end_incremental -allow_congestion
global_connect

# Detailed routing of the nets without wires. The router keeps every routed
# net's wire through its first passes and moves one after that only to clear
# a violation.
set drc_report $reports/eco_drc.rpt
file delete $drc_report
set rewired_by_route 0
if {[dict size $changed] > 0} {
    detailed_route -output_drc $drc_report -verbose 1
    set rewired_by_route [rewired_nets $changed]
}


# Gate pins over a ratio by net, from a check_antennas report
proc violating_pins {file} {
    set channel [open $file]
    set nets [dict create]
    set net {}
    set pin {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$net eq {} || $pin eq {}} {
                stage_fail "antenna report line without its net and pin: $line"
            }
            if {![dict exists $nets $net] || $pin ni [dict get $nets $net]} {
                dict lappend nets $net $pin
            }
        }
    }
    close $channel
    return $nets
}

# Sites taken in each row, by row number, tie cells with their padding of a
# site, and the row segments themselves
proc row_occupancy {} {
    global kit_tie_cell rows row_base row_height taken
    set rows [dict create]
    set taken [dict create]
    set row_base {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$row_base eq {} || [$box yMin] < $row_base} {
            set row_base [$box yMin]
            set row_height [expr {[$box yMax] - [$box yMin]}]
        }
    }
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set number [expr {([$box yMin] - $row_base) / $row_height}]
        dict lappend rows $number [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set spans {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        set pad 0
        if {[[$inst getMaster] getName] eq $kit_tie_cell} {
            set pad [um 0.46]
        }
        lappend spans [list [$box yMin] [$box yMax] [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    foreach span $spans {
        lassign $span low high left right
        set first [expr {max(0, ($low - $row_base) / $row_height)}]
        set last [expr {($high - $row_base + $row_height - 1) / $row_height - 1}]
        for {set number $first} {$number <= $last} {incr number} {
            dict lappend taken $number [list $left $right]
        }
    }
}

# A name of the form PREFIX_N that no instance has yet, counting on from
# the last one given for that prefix
set last_number [dict create]
proc unused_name {prefix} {
    global last_number
    set number 0
    if {[dict exists $last_number $prefix]} {
        set number [dict get $last_number $prefix]
    }
    incr number
    while {[[block] findInst ${prefix}_$number] ne "NULL"} {
        incr number
    }
    dict set last_number $prefix $number
    return ${prefix}_$number
}

# A cell in the free sites nearest a gate pin, in its own row or one of the
# two rows on either side, within 30 um; returns its distance from the pin,
# or nothing where no site is free
proc place_beside {iterm cell name} {
    global rows row_base row_height taken
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach [um 30]
    set own_row [expr {([[[$iterm getInst] getBBox] yMin] - $row_base) / $row_height}]
    set best {}
    for {set number [expr {$own_row - 2}]} {$number <= $own_row + 2} {incr number} {
        if {![dict exists $rows $number]} {
            continue
        }
        set nearby {}
        if {[dict exists $taken $number]} {
            foreach span [dict get $taken $number] {
                if {[lindex $span 1] > $pin_x - $reach - $width && [lindex $span 0] < $pin_x + $reach + $width} {
                    lappend nearby $span
                }
            }
        }
        set y [expr {$row_base + $number * $row_height}]
        foreach segment [dict get $rows $number] {
            lassign $segment origin end step orient
            set first [expr {max(0, ($pin_x - $reach - $origin) / $step)}]
            set last [expr {min(($end - $width - $origin) / $step, ($pin_x + $reach - $origin) / $step)}]
            for {set site $first} {$site <= $last} {incr site} {
                set x [expr {$origin + $site * $step}]
                set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
                if {$best ne {} && $distance >= [lindex $best 0]} {
                    continue
                }
                set free 1
                foreach span $nearby {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $distance $x $y $orient $number]
                }
            }
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best distance x y orient number
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $number [list $x [expr {$x + $width}]]
    return [format %.2f [dbu $distance]]
}

# repair_antennas legalizes each diode into the nearest gap that its
# legalizer accepts. On the release run of f423d7c the three diodes of
# net9678, a scan enable of 52 clock gates across 470 um, went 21 um from the
# gate that they served, off its met1, which stayed at 403.97 against 400,
# while gaps of 6 um lay in the rows beside it. A diode beside that gate alone
# was not enough: the net's new route broke the ratio at two other gates of
# it, and then at a third. So every gate of a net still over a ratio gets a
# diode in the nearest free sites, and the net is routed again.
# A gate still over after its own diode has a run that diodes cannot cover:
# on the release run of 90d83ff, 1 mm of met3 from one buf_16 into an or2_2
# input stayed at 7,216.83 against 5,034.32 with 18 diodes on the net. Such a
# gate gets a buf_8 beside it, whose input has 5.9 times the gate area of the
# or2_2, and the long run then ends on that input. At most three rounds.
set diodes_beside_gates {}
set antenna_buffers {}
set beside_pins [dict create]
set beside_rounds 0

# Antennas left by the route: one diode in the nearest free sites beside each
# gate pin over a ratio, without repair_antennas. On the release run of
# 269846b its round here put 55 diodes into the routed block, and the route
# after it began at 1,689 violations and stopped with three pins of net7246
# cut off (DRT-0206). Diodes beside every gate of a net, at once, took 105
# into one net and the route began at 5,501 violations.
set antennas_before_diodes [check_antennas -report_file $reports/eco_antennas_route.txt]
if {$antennas_before_diodes > 0} {
    row_occupancy
    global_route -start_incremental
    dict for {net_name pins} [violating_pins $reports/eco_antennas_route.txt] {
        set net [[block] findNet $net_name]
        foreach pin $pins {
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
                stage_fail "antenna report pin $pin has no instance"
            }
            set iterm [[[block] findInst $inst_name] findITerm $term_name]
            set name [unused_name antenna_beside]
            set distance [place_beside $iterm sky130_fd_sc_hd__diode_2 $name]
            if {$distance eq {}} {
                puts "eco: no free site for a diode beside $pin"
                continue
            }
            [[[block] findInst $name] findITerm DIODE] connect $net
            lappend diodes_beside_gates [list $name $pin $net_name $distance]
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1
}

while {[check_antennas -report_file $reports/eco_antennas_left.txt] > 0 && $beside_rounds < 3} {
    incr beside_rounds
    set violations [violating_pins $reports/eco_antennas_left.txt]
    if {[dict size $violations] == 0} {
        stage_fail "check_antennas reports violations but its report names no pin"
    }
    row_occupancy
    global_route -start_incremental
    dict for {net_name pins} $violations {
        set net [[block] findNet $net_name]
        foreach pin $pins {
            if {![dict exists $beside_pins $pin]} {
                continue
            }
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
                stage_fail "antenna report pin $pin has no instance"
            }
            set iterm [[[block] findInst $inst_name] findITerm $term_name]
            set name [unused_name antenna_buffer]
            set distance [place_beside $iterm sky130_fd_sc_hd__buf_8 $name]
            if {$distance eq {}} {
                puts "eco: no free site for a buffer beside $pin"
                continue
            }
            set buffer [[block] findInst $name]
            set buffered [odb::dbNet_create [block] ${name}_net]
            $iterm disconnect
            $iterm connect $buffered
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            lappend antenna_buffers [list $name $pin $net_name $distance]
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master getName] ne "sky130_fd_sc_hd__diode_2"} {
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set name [unused_name antenna_beside]
                set distance [place_beside $iterm sky130_fd_sc_hd__diode_2 $name]
                if {$distance eq {}} {
                    puts "eco: no free site for a diode beside $pin"
                    continue
                }
                [[[block] findInst $name] findITerm DIODE] connect $net
                lappend diodes_beside_gates [list $name $pin $net_name $distance]
                dict set beside_pins $pin 1
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1
}

set report [open $reports/eco_diodes_beside_gates.txt w]
puts $report "# diode or buffer, gate pin, net, distance from the pin in um"
foreach cell [concat $diodes_beside_gates $antenna_buffers] {
    puts $report [join $cell { }]
}
close $report
check_antennas -report_file $reports/eco_antennas.txt
check_placement -verbose
set diode_nets [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $changed $name] && [dict exists $after $name] && [dict get $after $name] ne $pins} {
        dict set diode_nets $name 1
    }
}
set rewired [rewired_nets [dict merge $changed $diode_nets]]
save_stage 5_3_eco

# Figures. Functional timing after the ECO is the final stage's, which reads
# the functional constraints afresh.
read_extracted 5_3_eco
set report [open $reports/eco_shift_hold.txt a]
puts $report "shift_reset_removal_slack_routed_ns [reset_slack]"
puts $report "shift_hold_slack_routed_ns [ns [sta::worst_slack_scene [sta::find_scene fast] min]]"
close $report
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set report [open $reports/eco_figures.txt w]
puts $report "nets_changed [dict size $changed]"
puts $report "unchanged_nets_rewired_by_route $rewired_by_route"
puts $report "antenna_violations_before_diodes $antennas_before_diodes"
puts $report "nets_with_new_diodes [dict size $diode_nets]"
puts $report "unchanged_nets_rewired $rewired"
puts $report "diodes_beside_gates [llength $diodes_beside_gates]"
puts $report "buffers_beside_gates [llength $antenna_buffers]"
puts $report "beside_gate_rounds $beside_rounds"
puts $report "router_violations $markers"
puts $report "pins_over_limits [llength [limit_violators]]"
puts $report "antenna_violations [check_antennas]"
puts $report "eco_minutes [expr {([clock seconds] - $started) / 60}]"
close $report
puts [exec cat $reports/eco_before_timing.txt $reports/eco_shift_hold.txt $reports/eco_figures.txt]
