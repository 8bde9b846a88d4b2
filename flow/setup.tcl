# Common set-up of the OpenROAD stages
source $::env(FLOW_KIT)/cells.tcl
set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_thread_count $::env(NUM_CORES)
file mkdir $out/reports

# Libraries by corner
define_corners slow fast
foreach corner {slow fast} library [list $kit_slow_lib $kit_fast_lib] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $kit_sram_lib
}

proc stage_fail {message} {
    puts "STAGE FAILED: $message"
    exit 1
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

proc block {} {
    return [ord::get_db_block]
}

proc open_stage {name} {
    global out
    read_db $out/$name.odb
    after_load
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    puts "saved $out/$name.odb"
}

# Any warning while the SDC is read means a constraint that matched nothing
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set log [utl::teeStringEnd]
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
    if {$misses > 0} {
        stage_fail "$misses warnings while reading $::env(FLOW_SDC)"
    }
}

# Shift-mode constraints over the functional ones. The functional exceptions
# on core_rst_n are removed, since the shift file times it as a tester input.
# OpenSTA can neither replace nor remove an input delay with a reference pin,
# so the functional constraints cannot be read back in the same session.
proc read_shift_constraints {} {
    set shift_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
    utl::teeStringBegin
    read_sdc $shift_sdc
    set log [utl::teeStringEnd]
    if {[regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log] > 0} {
        stage_fail "warnings while reading $shift_sdc"
    }
    unset_path_exceptions -from [get_ports core_rst_n]
}

# Port delays count from the register nearest the mean clock arrival, which
# the SDC picks as it is read. Without parasitics it picked a register 1 ns
# late, whose reference gave the spoke inputs 2.5 ns of hold buffers at the
# clock tree and then a setup miss at global route, so a built tree is timed
# with its wires first.
# Light layer adjustments for every global route of the block, so that the
# clock-tree stage balances on routes like those of the global-route stage.
# The set of 0.6, 0.45, 0.2 and 0.15, which halves detailed routing on a tile,
# left 1,524 overflows after 50 iterations, and 0.45, 0.35, 0.1 and 0.1 needed
# 44 iterations and then overflowed once repair moved cells. The overflow sits
# where the merge logic meets the SRAMs' port-0 pins, and the whole block uses
# under a fifth of its tracks.
proc route_layer_adjustments {{met4 0.1}} {
    set_global_routing_layer_adjustment met1 0.3
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 $met4
}

# One round of diodes on a routed block, with the nets that it changed
# routed again. A margin of 20 after detailed routing took diodes into so
# many nets that the router stopped on a pin that its guides missed
# (DRT-0206).
proc diode_round {drc_report} {
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 10
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
}

proc after_load {} {
    global kit_dont_use flow_dir
    source $flow_dir/layer_rc.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_constraints
    set_dont_use $kit_dont_use
}

proc sram_instances {} {
    global sram_master
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Bank number from the instance path, as in u_bank_5
proc bank_of {inst} {
    if {![regexp {u_bank_([0-7])\M} [$inst getName] -> bank]} {
        stage_fail "no bank number in [$inst getName]"
    }
    return $bank
}

# Every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        stage_fail "$open supply pins not connected"
    }
}

# Macros inside the core, on the manufacturing grid, fixed, apart and upright
proc check_macros {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_fail "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            stage_fail "$name is in [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            stage_fail "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail "$name lies outside the core"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                stage_fail "$name overlaps another macro"
            }
        }
        lappend boxes $box
    }
    if {[llength $boxes] != 8} {
        stage_fail "found [llength $boxes] SRAM macros, expected 8"
    }
}

# Area of the L-shaped core: the core's box less the notch, whose corner is
# the die's centre moved in by the core margins
proc core_l_area {} {
    set die [[block] getDieArea]
    set core [[block] getCoreArea]
    set notch_x [expr {[$die xMax] / 2 - [$core xMin]}]
    set notch_y [expr {[$die yMax] / 2 - [$core yMin]}]
    set box [expr {double([$core dx]) * [$core dy]}]
    set notch [expr {double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)}]
    return [expr {($box - $notch) / 1e6}]
}

# Placed figures: cells without taps and fill, utilization on the L
proc placement_figures {file} {
    global kit_tap_cell kit_fill_cells
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] eq $kit_tap_cell} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getName] ni $kit_fill_cells} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [core_l_area]
    set report [open $file w]
    puts $report "placed_cells $cells"
    puts $report [format "cell_area_um2 %.0f" $cell_area]
    puts $report [format "tap_area_um2 %.0f" $tap_area]
    puts $report [format "macro_area_um2 %.0f" $macro_area]
    puts $report [format "core_l_area_um2 %.0f" $core]
    puts $report [format "utilization_l_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]]
    close $report
}
