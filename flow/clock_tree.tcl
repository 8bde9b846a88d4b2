# Clock trees of core_clk and hclk, built level by level from the sinks up
source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place

# Every register and SRAM clock pin hangs on a leaf buffer, and every leaf
# buffer on a clock gate or a branch buffer, so each sink sees the same number
# of cells from the port. Groups are halved at the median of their longer side
# until their estimated load fits the driver: a leaf net within 0.055 pF, which
# a clkbuf_16 drives within 150 ps at ss_100C_1v60 with room for the routed
# wire, and a gate or branch net within 0.05 pF. A gate whose leaves need more
# than one net is split by location. Gates are sdlclkp_4 and branch buffers
# clkbuf_4, whose delays at that load are close. Above them the gates and
# branch buffers are sorted into regions that no macro row divides: each
# radar arm's channel side, its strip on the port side, and the open rest.
# Each region gets a balanced tree of clkbuf_16, halved at the median of its
# sinks at each level with each buffer midway between the two it drives, and
# a trunk of clkbuf_16 from the port that follows the free rows around the
# macros. Trunks are cut into equal segments, so that every sink sees the
# same number of clkbuf_16 stages from the port.
set leaf_load 0.055
set small_leaf_load 0.025
set branch_load 0.05
set top_sinks 4
set pad_cell sky130_fd_sc_hd__clkbuf_4
set pad_delay 0.29
set wire_capacitance 0.0002
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set branch_cell sky130_fd_sc_hd__clkbuf_4
set leaf_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_cell sky130_fd_sc_hd__clkbuf_16
set trunk_span 300
set arm_reach 120
set grid_step 20

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# A point is {object x y}, in database units
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y [pin_capacitance $iterm]]
}

# Input capacitance of a pin at the slow corner, in pF, by cell and pin
proc pin_capacitance {iterm} {
    global pin_capacitances
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_capacitances($key)]} {
        set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $pin_capacitances($key)
}

# Pin and wire load of a net over the points, the wire taken as the half
# perimeter scaled by the usual Steiner ratio for the pin count
proc load {points} {
    global wire_capacitance
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set perimeter [dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set count [llength $points]
    set pins 0.0
    foreach point $points {
        set pins [expr {$pins + [lindex $point 3]}]
    }
    return [expr {$pins + $wire_capacitance * $perimeter * max(1.0, 1.0 + 0.06 * ($count - 3))}]
}

proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves a list of points at the median of its longer side
proc halves {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Groups whose load stays within a limit
proc groups {points limit} {
    if {[llength $points] <= 1 || [load $points] <= $limit} {
        return [list $points]
    }
    set result {}
    foreach half [halves $points] {
        lappend result {*}[groups $half $limit]
    }
    return $result
}

# Standard cell rows by index, and the macro boxes with a 10 um margin
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [[block] getRows] {[$row getBBox] yMin}]]
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend row_spans([expr {([$box yMin] - $row_base) / $row_height}]) [list [$box xMin] [$box xMax]]
}
set macro_boxes {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - [um 10]}] [expr {[$box yMin] - [um 10]}] \
        [expr {[$box xMax] + [um 10]}] [expr {[$box yMax] + [um 10]}]]
}

proc is_free {x y} {
    global row_spans row_base row_height macro_boxes
    set index [expr {($y - $row_base) / $row_height}]
    if {![info exists row_spans($index)]} {
        return 0
    }
    set inside 0
    foreach span $row_spans($index) {
        if {$x >= [lindex $span 0] + [um 5] && $x <= [lindex $span 1] - [um 5]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Nearest free point on rings of growing radius, 5 um apart
proc free_point {x y} {
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set step [um 5]
    for {set ring 1} {$ring <= 200} {incr ring} {
        set radius [expr {$ring * $step}]
        for {set offset [expr {-$radius}]} {$offset <= $radius} {incr offset $step} {
            foreach {dx dy} [list $offset -$radius $offset $radius -$radius $offset $radius $offset] {
                if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    stage_fail "no free place near [dbu $x] [dbu $y]"
}

# A clock buffer at the nearest free point, driving a new net named after it.
# The net's name differs from the buffer's, since SPEF writes a net's inner
# nodes as NET:N and an instance's pins as INST:PIN, and a clash reads back
# as a missing pin (STA-1652 in the release run of 872e931).
proc add_buffer {master name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation {*}[free_point $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_to {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc place_at {inst x y} {
    $inst setLocation {*}[free_point $x $y]
    $inst setPlacementStatus PLACED
}

# Leaf buffers for a list of sink points; returns the buffers as points
proc add_leaves {prefix points} {
    global leaf_load small_leaf_load leaf_cells buffer_count
    set leaves {}
    foreach group [groups $points $leaf_load] {
        set master [lindex $leaf_cells [expr {[load $group] > $small_leaf_load}]]
        set buffer [add_buffer $master "${prefix}_leaf_[incr buffer_count]" {*}[centre $group]]
        set net [[$buffer findITerm X] getNet]
        foreach point $group {
            move_to [lindex $point 0] $net
        }
        lappend leaves [pin_point [$buffer findITerm A]]
    }
    return $leaves
}

proc is_sink {iterm} {
    global sram_master
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        return [expr {[[$iterm getMTerm] getName] in {clk0 clk1}}]
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} $master]}]
}

proc is_gate {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]}]
}

# A buffer for the points, or for two subtrees over their median halves,
# placed midway between them; returns the buffer's input as a point
proc subtree {clock points depth} {
    global tree_cell buffer_count tree_count children
    if {$depth == 0} {
        set inputs $points
    } else {
        set inputs {}
        foreach half [halves $points] {
            lappend inputs [subtree $clock $half [expr {$depth - 1}]]
        }
    }
    set buffer [add_buffer $tree_cell "${clock}_tree_[incr buffer_count]" {*}[centre $inputs]]
    incr tree_count
    foreach point $inputs {
        move_to [lindex $point 0] [[$buffer findITerm X] getNet]
        lappend children($buffer) [[lindex $point 0] getInst]
    }
    return [pin_point [$buffer findITerm A]]
}

# Macro rows by their lower edge, as boxes, and arms as pairs of rows that
# overlap in x with a channel between them
proc macro_arms {} {
    set rows [dict create]
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        set key [$box yMin]
        if {[dict exists $rows $key]} {
            lassign [dict get $rows $key] x0 y0 x1 y1
            dict set rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lmap key [lsort -integer [dict keys $rows]] {dict get $rows $key}]
    set arms {}
    set paired {}
    for {set lower 0} {$lower < [llength $boxes]} {incr lower} {
        if {$lower in $paired} {
            continue
        }
        lassign [lindex $boxes $lower] lower_x0 lower_y0 lower_x1 lower_y1
        for {set upper [expr {$lower + 1}]} {$upper < [llength $boxes]} {incr upper} {
            lassign [lindex $boxes $upper] upper_x0 upper_y0 upper_x1 upper_y1
            if {$upper ni $paired && $upper_x0 < $lower_x1 && $lower_x0 < $upper_x1} {
                lappend arms [list [lindex $boxes $lower] [lindex $boxes $upper]]
                lappend paired $lower $upper
                break
            }
        }
    }
    return $arms
}

# Region of a point: within reach of an arm, the channel side or the port
# side of the arm's row nearer the port; otherwise the open rest
proc region_of {point arms port_y} {
    global arm_reach
    lassign $point iterm x y
    set reach [um $arm_reach]
    set index 0
    foreach arm $arms {
        lassign $arm lower upper
        set x0 [expr {min([lindex $lower 0], [lindex $upper 0]) - $reach}]
        set x1 [expr {max([lindex $lower 2], [lindex $upper 2]) + $reach}]
        set y0 [expr {[lindex $lower 1] - $reach}]
        set y1 [expr {[lindex $upper 3] + $reach}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set lower_middle [expr {([lindex $lower 1] + [lindex $lower 3]) / 2}]
            set upper_middle [expr {([lindex $upper 1] + [lindex $upper 3]) / 2}]
            if {abs($port_y - $lower_middle) <= abs($port_y - $upper_middle)} {
                set port_side [expr {($y < $lower_middle) == ($port_y < $lower_middle)}]
            } else {
                set port_side [expr {($y > $upper_middle) == ($port_y > $upper_middle)}]
            }
            return [expr {$port_side ? "arm${index}_strip" : "arm${index}_channel"}]
        }
        incr index
    }
    return open
}

# Free points on a square grid over the core
set core_box [[block] getCoreArea]
set grid_x0 [$core_box xMin]
set grid_y0 [$core_box yMin]

proc grid_is_free {i j} {
    global grid_free grid_x0 grid_y0 grid_step
    if {![info exists grid_free($i,$j)]} {
        set step [um $grid_step]
        set grid_free($i,$j) [is_free [expr {$grid_x0 + $i * $step}] [expr {$grid_y0 + $j * $step}]]
    }
    return $grid_free($i,$j)
}

# Nearest free grid point to a point
proc grid_cell {x y} {
    global grid_x0 grid_y0 grid_step
    set step [um $grid_step]
    set i [expr {round(double($x - $grid_x0) / $step)}]
    set j [expr {round(double($y - $grid_y0) / $step)}]
    for {set ring 0} {$ring <= 20} {incr ring} {
        for {set di -$ring} {$di <= $ring} {incr di} {
            for {set dj -$ring} {$dj <= $ring} {incr dj} {
                if {max(abs($di), abs($dj)) == $ring && [grid_is_free [expr {$i + $di}] [expr {$j + $dj}]]} {
                    return [list [expr {$i + $di}] [expr {$j + $dj}]]
                }
            }
        }
    }
    stage_fail "no free grid point near [dbu $x] [dbu $y]"
}

# Shortest path over free grid points, as points in database units. Distances
# are counted from the end, and the walk from the start keeps its direction
# while that still descends, so the path runs straight where it can.
proc trunk_path {from_x from_y to_x to_y} {
    global grid_x0 grid_y0 grid_step
    lassign [grid_cell $from_x $from_y] start_i start_j
    lassign [grid_cell $to_x $to_y] end_i end_j
    set distance($end_i,$end_j) 0
    set queue [list [list $end_i $end_j]]
    set head 0
    while {$head < [llength $queue] && ![info exists distance($start_i,$start_j)]} {
        lassign [lindex $queue $head] i j
        incr head
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set next_i [expr {$i + $di}]
            set next_j [expr {$j + $dj}]
            if {[info exists distance($next_i,$next_j)] || ![grid_is_free $next_i $next_j]} {
                continue
            }
            set distance($next_i,$next_j) [expr {$distance($i,$j) + 1}]
            lappend queue [list $next_i $next_j]
        }
    }
    if {![info exists distance($start_i,$start_j)]} {
        stage_fail "no free path from [dbu $from_x] [dbu $from_y] to [dbu $to_x] [dbu $to_y]"
    }
    set i $start_i
    set j $start_j
    set direction {0 0}
    set cells [list [list $i $j]]
    while {$distance($i,$j) > 0} {
        foreach move [list $direction {1 0} {-1 0} {0 1} {0 -1}] {
            lassign $move di dj
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {($di != 0 || $dj != 0) && [info exists distance($key)] && $distance($key) == $distance($i,$j) - 1} {
                set direction $move
                break
            }
        }
        incr i [lindex $direction 0]
        incr j [lindex $direction 1]
        lappend cells [list $i $j]
    }
    set step [um $grid_step]
    return [lmap cell $cells {list [expr {$grid_x0 + [lindex $cell 0] * $step}] [expr {$grid_y0 + [lindex $cell 1] * $step}]}]
}

set report [open $out/reports/clock_tree.txt w]
puts $report "clock    level   cells  pins_a_cell"
set buffer_count 0
set tops {}
set arms [macro_arms]

foreach clock {core_clk hclk} {
    set tree_count 0
    set root_net [[[block] findBTerm $clock] getNet]
    set sinks {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        if {[is_sink $iterm]} {
            lappend sinks [pin_point $iterm]
        } elseif {[is_gate $iterm]} {
            lappend gates [$iterm getInst]
        } else {
            stage_fail "$clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], neither a register nor a gate"
        }
    }

    # Gates: leaves at their registers, then the gate split into one copy for
    # each group of leaves and placed among them
    set level_one {}
    set gate_count 0
    set gated_leaves 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set gated_sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                if {![is_sink $iterm]} {
                    stage_fail "gate [$gate getName] drives [[$iterm getInst] getName], not a register"
                }
                lappend gated_sinks [pin_point $iterm]
            }
        }
        set leaves [add_leaves $clock $gated_sinks]
        incr gated_leaves [llength $leaves]
        set copy 0
        foreach group [groups $leaves $branch_load] {
            if {$copy == 0} {
                $gate swapMaster [[ord::get_db] findMaster $gate_cell]
                set driver $gate
                set net $gated_net
            } else {
                set driver [odb::dbInst_create [block] [[ord::get_db] findMaster $gate_cell] "[$gate getName]_split_$copy"]
                set net [odb::dbNet_create [block] "[$gated_net getName]_split_$copy"]
                $net setSigType CLOCK
                foreach pin {CLK GATE SCE} {
                    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$driver findITerm GCLK] connect $net
            }
            foreach point $group {
                move_to [lindex $point 0] $net
            }
            place_at $driver {*}[centre $group]
            lappend level_one [pin_point [$driver findITerm CLK]]
            incr copy
            incr gate_count
        }
    }

    # Registers on the clock itself: leaves, then branch buffers over them.
    # Each SRAM clock pin gets a leaf of its own beside it. The pin lies on the
    # macro's edge, and a leaf shared with the registers nearby reached it
    # over a long run at 159 ps at ss_100C_1v60 (release run of 813f7ad).
    set register_sinks {}
    set free_leaves {}
    foreach point $sinks {
        if {[[[[lindex $point 0] getInst] getMaster] getName] eq $sram_master} {
            lappend free_leaves {*}[add_leaves $clock [list $point]]
        } else {
            lappend register_sinks $point
        }
    }
    lappend free_leaves {*}[add_leaves $clock $register_sinks]
    set branch_count 0
    foreach group [groups $free_leaves $branch_load] {
        set buffer [add_buffer $branch_cell "${clock}_branch_[incr buffer_count]" {*}[centre $group]]
        set net [[$buffer findITerm X] getNet]
        foreach point $group {
            move_to [lindex $point 0] $net
        }
        lappend level_one [pin_point [$buffer findITerm A]]
        incr branch_count
    }
    puts $report [format "%-8s leaf    %5d  %.1f" $clock [expr {$gated_leaves + [llength $free_leaves]}] \
        [expr {double([llength $sinks] + 0.0) / max(1, [llength $free_leaves])}]]
    puts $report [format "%-8s gate    %5d  from %d gates" $clock $gate_count [llength $gates]]
    puts $report [format "%-8s branch  %5d" $clock $branch_count]

    # The outside driver of each port is a buf_2, so a root buffer at the pin
    # drives the trunks
    set box [[[block] findBTerm $clock] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [add_buffer $tree_cell "${clock}_root" $port_x $port_y]
    [$root findITerm A] connect $root_net
    lassign [free_point $port_x $port_y] port_x port_y

    # Regions, and a tree over each: the same number of median halvings on
    # every side, each buffer midway between the two it drives
    set regions [dict create]
    foreach point $level_one {
        dict lappend regions [region_of $point $arms $port_y] $point
    }
    set region_tops [dict create]
    set stages_needed 0
    dict for {region points} $regions {
        set depth 0
        while {[llength $points] > $top_sinks * (1 << $depth)} {
            incr depth
        }
        set top [subtree $clock $points $depth]
        set path [trunk_path $port_x $port_y [lindex $top 1] [lindex $top 2]]
        set length [expr {([llength $path] - 1) * $grid_step}]
        set segments [expr {max(1, int(ceil(double($length) / $trunk_span)))}]
        dict set region_tops $region [list $top $path [expr {$depth + 1}] $length [llength $points]]
        set stages_needed [expr {max($stages_needed, $depth + 1 + $segments)}]
    }
    puts $report [format "%-8s tree    %5d  %d regions" $clock $tree_count [dict size $regions]]

    # Trunks: a buffer at the port and repeaters at equal steps along the
    # path, so that every region has as many clkbuf_16 stages as the deepest
    dict for {region entry} $region_tops {
        lassign $entry top path levels length count
        set buffers [expr {$stages_needed - $levels}]
        set driver $root
        for {set index 0} {$index < $buffers} {incr index} {
            lassign [lindex $path [expr {round(double($index) * ([llength $path] - 1) / $buffers)}]] x y
            set buffer [add_buffer $tree_cell "${clock}_trunk_[incr buffer_count]" $x $y]
            [$buffer findITerm A] connect [[$driver findITerm X] getNet]
            lappend children($driver) $buffer
            set driver $buffer
        }
        move_to [lindex $top 0] [[$driver findITerm X] getNet]
        lappend children($driver) [[lindex $top 0] getInst]
        puts $report [format "%-8s trunk   %5d  to %s, %d sinks, %d levels, %.0f um" $clock $buffers $region $count $levels $length]
    }
    lappend tops [$root findITerm A]
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root} {
            stage_fail "$clock still drives [[$iterm getInst] getName] beside its root buffer"
        }
    }
}
global_connect
detailed_placement

# Delay balancing at the slow corner. Bottom up, each tree buffer's inputs
# get the latency of its latest input: the earlier ones get clkbuf_4 stages
# in front of them, each about 0.29 ns, placed at the input they feed. The
# tree is timed on a global route, because tree nets that pass a macro row
# route around it: balanced on the placement estimate, the tree's skew at
# ss_100C_1v60 went from 931 ps at this stage to 2,473 ps at global route.
set ::clock_tree_built 1
read_constraints
route_layer_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing

proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        stage_fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
}

proc clock_output {inst} {
    foreach name {X GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
}

# Mean arrival at the sinks below a gate or branch buffer
proc sink_mean {inst} {
    set sum 0.0
    set count 0
    foreach leaf_input [[[clock_output $inst] getNet] getITerms] {
        if {![$leaf_input isInputSignal]} {
            continue
        }
        foreach sink [[[clock_output [$leaf_input getInst]] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                set sum [expr {$sum + [arrival $sink]}]
                incr count
            }
        }
    }
    return [expr {$sum / $count}]
}

# Latency from an instance's clock input to the mean of its sinks, after
# the stages planned below it
proc balance {inst} {
    global children pad_delay pads
    set input [arrival [clock_input $inst]]
    if {![info exists children($inst)]} {
        return [expr {[sink_mean $inst] - $input}]
    }
    set output [arrival [clock_output $inst]]
    set latencies {}
    foreach child $children($inst) {
        lappend latencies [expr {[arrival [clock_input $child]] - $output + [balance $child]}]
    }
    set target [tcl::mathfunc::max {*}$latencies]
    set reached 0.0
    foreach child $children($inst) latency $latencies {
        set stages [expr {round(($target - $latency) / $pad_delay)}]
        if {$stages > 0} {
            set pads([$child getName]) $stages
        }
        set reached [expr {max($reached, $latency + $stages * $pad_delay)}]
    }
    return [expr {$output - $input + $reached}]
}

# Stages in front of the inputs that the balancing planned. The plan is
# keyed and walked by instance name, so that two runs of one database add
# the same stages in the same order.
proc add_pads {} {
    global pads pad_cell buffer_count
    set pad_count 0
    foreach name [lsort [array names pads]] {
        set child [[block] findInst $name]
        set input [clock_input $child]
        set net [$input getNet]
        lassign [$child getLocation] x y
        for {set stage 0} {$stage < $pads($name)} {incr stage} {
            set buffer [add_buffer $pad_cell "clock_pad_[incr buffer_count]" $x $y]
            [$buffer findITerm A] connect $net
            set net [[$buffer findITerm X] getNet]
            incr pad_count
        }
        move_to $input $net
    }
    return $pad_count
}

foreach top $tops {
    balance [$top getInst]
}
global_route -start_incremental
set pad_count [add_pads]
puts $report "balancing stages $pad_count at [llength [array names pads]] inputs"
global_connect
detailed_placement

# A clkbuf_4 that drives another one takes about 0.25 ns at ss_100C_1v60
# rather than 0.29 ns, so an input with several stages stays early: three
# stages gave 0.69 ns against 0.87 ns planned. The nets that the stages and
# the legalizer changed are routed again, and what remains is balanced with
# the mean stage delay measured on that route.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set delay_sum 0.0
set pad_insts {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $pad_cell && [string match clock_pad_* [$inst getName]]} {
        set delay_sum [expr {$delay_sum + [arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
        lappend pad_insts $inst
    }
}
if {[llength $pad_insts] > 0} {
    set pad_delay [expr {$delay_sum / [llength $pad_insts]}]
}
array unset pads
foreach top $tops {
    balance [$top getInst]
}
set pad_count [add_pads]
puts $report [format "balancing stages %d more at %d inputs, at a measured %.3f ns a stage" $pad_count [llength [array names pads]] $pad_delay]
close $report
global_connect
detailed_placement
check_placement -verbose
check_supplies
puts [exec cat $out/reports/clock_tree.txt]

save_stage 4_1_tree
