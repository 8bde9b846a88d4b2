# Stage figures: setup at the slow corner, hold at the fast one, and the
# slew and capacitance misses
proc timing_figures {name} {
    global out
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set misses [llength [limit_violators $out/reports/${name}_electrical.txt]]
    set report [open $out/reports/${name}_timing.txt w]
    puts $report "setup_wns_ns [ns [expr {min(0.0, [sta::worst_slack_scene $slow max])}]]"
    puts $report "setup_tns_ns [ns [sta::total_negative_slack_scene_cmd $slow max]]"
    puts $report "setup_worst_slack_ns [ns [sta::worst_slack_scene $slow max]]"
    puts $report "hold_wns_ns [ns [expr {min(0.0, [sta::worst_slack_scene $fast min])}]]"
    puts $report "hold_tns_ns [ns [sta::total_negative_slack_scene_cmd $fast min]]"
    puts $report "hold_worst_slack_ns [ns [sta::worst_slack_scene $fast min]]"
    puts $report "slew_and_capacitance_violations $misses"
    close $report
}

# Pins over a slew or capacitance limit, from the timer's report, which is
# also kept in a file when one is named
proc limit_violators {{file {}}} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    if {$file ne ""} {
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)\s*$} $line]} {
            stage_fail "unparsed line in the limit report: $line"
        }
    }
    return $pins
}

# A time from the timer in nanoseconds
proc ns {seconds} {
    return [sta::format_time $seconds 3]
}

# Worst removal or hold slack from core_rst_n, with shift constraints loaded
proc reset_slack {} {
    set paths [find_timing_paths -path_delay min -from [get_ports core_rst_n] -group_path_count 1]
    if {[llength $paths] == 0} {
        stage_fail "no shift-mode removal path from core_rst_n"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
