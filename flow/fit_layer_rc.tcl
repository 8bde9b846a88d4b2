# Fit of the layer RC before extraction to OpenRCX on the routed block
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(FIT_ODB)
read_constraints
set_routing_layers -signal met1-met4 -clock met3-met4

# Signals use met1 to met4 and clocks met3 and met4. met5 carries only the
# grid and keeps its figures.
set layers {met1 met2 met3 met4}
set cuts {mcon via via2 via3}
set tech [ord::get_db_tech]

# Kit's via resistance in kohm a cut, as extraction takes it
set via_resistance {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# The global route of the same database, loaded from its guides by an estimate
if {![grt::have_routes]} {
    stage_fail "no global route in $::env(FIT_ODB)"
}
estimate_parasitics -global_routing

# Nets with extracted parasitics and a global route
set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set lengths [grt::route_layer_lengths $db_net]
    set route {}
    set total 0.0
    foreach layer $layers {
        set length [dbu [lindex $lengths [[$tech findLayer $layer] getNumber]]]
        lappend route $length
        set total [expr {$total + $length}]
    }
    if {$total == 0.0} {
        continue
    }
    set vias {}
    foreach cut $cuts {
        lappend vias [lindex $lengths [[$tech findLayer $cut] getNumber]]
    }
    lappend nets [list $net [$db_net getSigType] $route $vias]
}
if {[llength $nets] < 1000} {
    stage_fail "only [llength $nets] routed nets with a global route"
}
puts "nets with a global route: [llength $nets]"

# Extraction at each corner, the kit's max rules for slow and min for fast.
# Read after the global route's estimate, which it replaces.
set spef [dict create slow $::env(FIT_SPEF_SLOW) fast $::env(FIT_SPEF_FAST)]
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spef $corner]
}

# Total resistance of each net in a SPEF, in kohm. The timer gives no sum of
# a net's resistors, so the file is read directly.
proc spef_resistance {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set scale 1.0
    if {[regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
        set scale [expr {$value * [dict get {OHM 1e-3 KOHM 1.0} [string toupper $unit]]}]
    }
    set names {}
    set totals {}
    set net ""
    set in_res 0
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        set first [string index $line 0]
        if {$first eq "*"} {
            set in_res 0
            if {[string match {\*D_NET *} $line]} {
                set net [lindex [split $line] 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                dict set totals $net 0.0
            } elseif {[string match {\*RES*} $line]} {
                set in_res 1
            } elseif {$net eq "" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
                dict set names $index [string map {\\ {}} $name]
            }
        } elseif {$in_res && [string is digit $first] && $first ne ""} {
            set value [string range $line [expr {[string last " " $line] + 1}] end]
            dict set totals $net [expr {[dict get $totals $net] + $value * $scale}]
        }
    }
    return $totals
}

# Extracted wire capacitance (pF) and resistance (kohm) of each net
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set resistances [spef_resistance [dict get $spef $corner]]
    set missing 0
    foreach entry $nets {
        set net [lindex $entry 0]
        set name [get_full_name $net]
        set extracted_cap($corner,$name) [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
        set extracted_res($corner,$name) 0.0
        if {[dict exists $resistances $name]} {
            set extracted_res($corner,$name) [dict get $resistances $name]
        } else {
            incr missing
        }
    }
    if {$missing > 0.01 * [llength $nets]} {
        stage_fail "$missing routed nets missing from [dict get $spef $corner]"
    }
}

# Extracted totals, for the log
foreach corner {slow fast} {
    set total 0.0
    foreach entry $nets {
        set total [expr {$total + $extracted_cap($corner,[get_full_name [lindex $entry 0]])}]
    }
    puts [format "extracted wire capacitance at %s: %.1f pF" $corner $total]
}

# Steiner length of each net as the placement estimate sees it: with 1 pF/um
# the estimated wire capacitance in pF is the length in um.
foreach corner {slow fast} {
    set_wire_rc -corner $corner -signal -resistance 1e-3 -capacitance 1.0
    set_wire_rc -corner $corner -clock -resistance 1e-3 -capacitance 1.0
}
estimate_parasitics -placement
set slow [sta::find_scene slow]
foreach entry $nets {
    set net [lindex $entry 0]
    set steiner([get_full_name $net]) [sta::capacitance_sta_ui [$net wire_capacitance $slow max]]
}

# Least squares: the x that minimizes |A x - b|, by the normal equations
proc least_squares {rows values} {
    set size [llength [lindex $rows 0]]
    for {set i 0} {$i < $size} {incr i} {
        set right($i) 0.0
        for {set j 0} {$j < $size} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $rows value $values {
        for {set i 0} {$i < $size} {incr i} {
            set right($i) [expr {$right($i) + [lindex $row $i] * $value}]
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + [lindex $row $i] * [lindex $row $j]}]
            }
        }
    }

    # Gaussian elimination with partial pivoting
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i $k} {$i < $size} {incr i} {
            if {abs($normal($i,$k)) > abs($normal($pivot,$k))} {
                set pivot $i
            }
        }
        for {set j 0} {$j < $size} {incr j} {
            set swap $normal($k,$j)
            set normal($k,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        set swap $right($k)
        set right($k) $right($pivot)
        set right($pivot) $swap
        if {$normal($k,$k) == 0.0} {
            stage_fail "no fit: column $k is empty"
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$normal($i,$k) / $normal($k,$k)}]
            for {set j $k} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($k,$j)}]
            }
            set right($i) [expr {$right($i) - $factor * $right($k)}]
        }
    }
    set solution {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $right($i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $normal($i,$j) * $x($j)}]
        }
        set x($i) [expr {$sum / $normal($i,$i)}]
        set solution [linsert $solution 0 $x($i)]
    }
    return $solution
}

# Layer fit on the global route. The vias of the route keep the kit's figures,
# so their share comes off the extracted resistance first.
set fitted_layers {}
set fitted_wires {}
foreach corner {slow fast} {
    set rows {}
    set caps {}
    set resistances {}
    foreach entry $nets {
        lassign $entry net type route vias
        set name [get_full_name $net]
        set via_share 0.0
        foreach cut $cuts count $vias {
            set via_share [expr {$via_share + $count * [dict get $via_resistance $cut]}]
        }
        lappend rows $route
        lappend caps $extracted_cap($corner,$name)
        lappend resistances [expr {$extracted_res($corner,$name) - $via_share}]
    }
    set layer_caps [least_squares $rows $caps]
    set layer_resistances [least_squares $rows $resistances]
    foreach layer $layers resistance $layer_resistances capacitance $layer_caps {
        if {$resistance <= 0.0 || $capacitance <= 0.0} {
            stage_fail "$corner $layer fitted to $resistance kohm/um, $capacitance pF/um"
        }
        lappend fitted_layers $corner $layer $resistance $capacitance
    }

    # Wires before global routing, on the Steiner length, signals and clocks
    # apart. Capacitance is fitted to extraction. The summed resistance of a
    # net is mostly pin vias on nets of high fanout, which no path sees in
    # series, so resistance is fitted instead to the wire resistance that the
    # fitted layer figures give the net's global route. Long nets run on met3
    # and met4, and the fit follows them.
    foreach use {signal clock} type {SIGNAL CLOCK} {
        set rows {}
        set caps {}
        set resistances {}
        foreach entry $nets {
            lassign $entry net net_type route
            set name [get_full_name $net]
            if {$net_type ne $type || $steiner($name) == 0.0} {
                continue
            }
            set routed_resistance 0.0
            foreach length $route resistance $layer_resistances {
                set routed_resistance [expr {$routed_resistance + $length * $resistance}]
            }
            lappend rows [list $steiner($name)]
            lappend caps $extracted_cap($corner,$name)
            lappend resistances $routed_resistance
        }
        set capacitance [lindex [least_squares $rows $caps] 0]
        set resistance [lindex [least_squares $rows $resistances] 0]
        lappend fitted_wires $corner $use $resistance $capacitance [llength $rows]
    }
}

# Figures in use before this fit, kept for the record
set first {}
source [file join $flow_dir layer_rc.tcl]
foreach {corner layer resistance capacitance} $layer_rc {
    dict set first $corner,$layer [list $resistance $capacitance]
}

# met5 keeps its figures
foreach corner {slow fast} {
    lappend fitted_layers $corner met5 {*}[dict get $first $corner,met5]
}

# The generated file, flow/layer_rc.tcl unless a trial names another
set target [file join $flow_dir layer_rc.tcl]
if {[info exists ::env(FIT_OUTPUT)]} {
    set target $::env(FIT_OUTPUT)
}
set source_name [file tail $::env(FIT_ODB)]
if {[info exists ::env(FIT_SOURCE)] && $::env(FIT_SOURCE) ne ""} {
    set source_name $::env(FIT_SOURCE)
}
set file [open $target w]
puts $file "# Generated by flow/fit_layer_rc.tcl from $source_name; edit the generator, not this file"
puts $file ""
puts $file "# Layer RC before extraction, fitted to OpenRCX on the routed block: slow to the"
puts $file "# kit's max calibre rules, fast to its min rules. Resistance in kohm/um,"
puts $file "# capacitance in pF/um. met5 carries only the grid and keeps the rules' figures."
puts $file "set layer_rc \{"
foreach {corner layer resistance capacitance} $fitted_layers {
    puts $file [format "    %-4s %s %.4e %.4e" $corner $layer $resistance $capacitance]
}
puts $file "\}"
puts $file {foreach {corner layer resistance capacitance} $layer_rc {
    # A session may load one corner alone
    if {[sta::find_scene $corner] eq "NULL"} {
        continue
    }
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}}
puts $file ""
puts $file "# Vias, the kit's figures in kohm a cut, as extraction takes them"
puts $file "set via_rc \{"
foreach {cut resistance} $via_resistance {
    puts $file [format "    %-4s %.4e" $cut $resistance]
}
puts $file "\}"
puts $file {foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
        continue
    }
    foreach {cut resistance} $via_rc {
        set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
}}
puts $file ""
puts $file "# Wires before global routing, per um of Steiner length"
puts $file "set wire_rc \{"
foreach {corner use resistance capacitance count} $fitted_wires {
    puts $file [format "    %-4s %-6s %.4e %.4e" $corner $use $resistance $capacitance]
}
puts $file "\}"
puts $file {foreach {corner use resistance capacitance} $wire_rc {
    if {[sta::find_scene $corner] eq "NULL"} {
        continue
    }
    set_wire_rc -corner $corner -$use -resistance $resistance -capacitance $capacitance
}}
close $file

# Totals of extraction against both estimates with the fitted figures
source $target
set report [open $out/reports/layer_rc_fit.txt w]
puts $report "database $source_name, [llength $nets] nets"
puts $report [format "%-5s %-6s %-11s %-10s %-10s %-7s %10s" corner layer kind before fitted change% route_um]
foreach {corner layer resistance capacitance} $fitted_layers {
    lassign [dict get $first $corner,$layer] first_resistance first_capacitance
    set index [lsearch $layers $layer]
    set length 0.0
    if {$index >= 0} {
        foreach entry $nets {
            set length [expr {$length + [lindex $entry 2 $index]}]
        }
    }
    foreach kind {resistance capacitance} was [list $first_resistance $first_capacitance] now [list $resistance $capacitance] {
        puts $report [format "%-5s %-6s %-11s %.4e %.4e %+7.1f %10.0f" $corner $layer $kind $was $now [expr {100.0 * ($now / $was - 1.0)}] $length]
    }
}
foreach {corner use resistance capacitance count} $fitted_wires {
    puts $report [format "%-5s %-6s wire       %.4e kohm/um %.4e pF/um over %d nets" $corner $use $resistance $capacitance $count]
}
foreach source {global_routing placement} {
    estimate_parasitics -$source -spef_file $out/layer_rc_fit_$source.spef
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set resistances [spef_resistance $out/layer_rc_fit_${source}_$corner.spef]
        set estimated_cap 0.0
        set estimated_res 0.0
        set sum_cap 0.0
        set sum_res 0.0
        foreach entry $nets {
            set net [lindex $entry 0]
            set name [get_full_name $net]
            set estimated_cap [expr {$estimated_cap + [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]}]
            if {[dict exists $resistances $name]} {
                set estimated_res [expr {$estimated_res + [dict get $resistances $name]}]
            }
            set sum_cap [expr {$sum_cap + $extracted_cap($corner,$name)}]
            set sum_res [expr {$sum_res + $extracted_res($corner,$name)}]
        }
        puts $report [format "%-5s %-15s capacitance %.1f pF against %.1f extracted, resistance %.0f kohm against %.0f" \
            $corner $source $estimated_cap $sum_cap $estimated_res $sum_res]
    }
}
close $report
puts [exec cat $out/reports/layer_rc_fit.txt]
