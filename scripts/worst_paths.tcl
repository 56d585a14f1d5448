# Worst timing paths of the final layout

source flow/settings.tcl
source flow/procs.tcl

set db_file $::env(WORST_PATHS_DB)
set spef_file $::env(WORST_PATHS_SPEF)
set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
set check $::env(WORST_PATHS_CHECK)
set report_file $::env(WORST_PATHS_REPORT)
set count 5

# Stop on an input that cannot be read
foreach file [list $db_file $spef_file constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "worst-paths: cannot read $file"
    }
}

# Read one corner's views, the layout, the mode's constraints and sign-off's extraction
puts "worst-paths: $mode at $corner, $check, from $db_file and $spef_file"
foreach file $liberty_files($corner) {
    read_liberty $file
}
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# Take the worst path to each endpoint and keep the worst few
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
set path_ends [lrange [lsort -real -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}
}}} $path_ends] 0 [expr {$count - 1}]]
if {![llength $path_ends]} {
    error "worst-paths: no constrained path in $mode at $corner"
}

# Return the location of a pin's instance or port in um
proc pin_location {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
    } else {
        set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
    }
    list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]
}

# Describe each path: ends, clocks, logic depth, distance between its ends, slack
set listing [open $report_file w]
puts $listing "# $check paths of $mode at $corner on sign-off's extraction, worst first"
puts $listing "# rank slack_ns depth distance_um start_clock end_clock startpoint endpoint"
set rank 0
foreach path_end $path_ends {
    incr rank
    set path [$path_end path]
    set pins [$path pins]
    if {[lindex $pins 0] eq [$path_end pin]} {
        set pins [lreverse $pins]
    }

    # Count the cells from the startpoint on, without the clock network and the launching register
    set start_pin [$path_end startpoint]
    set end_pin [$path_end pin]
    set pins [lrange $pins [lsearch -exact $pins $start_pin] end]
    set outputs 0
    foreach pin $pins {
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            incr outputs
        }
    }
    set depth [expr {[$start_pin is_top_level_port] ? $outputs : $outputs - 1}]
    lassign [pin_location $start_pin] start_x start_y
    lassign [pin_location $end_pin] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set start_clock [$path_end startpoint_clock]
    set start_clock [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
    set end_clock [$path_end target_clk]
    set end_clock [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
    set line [format "%d %.3f %d %.1f %s %s %s %s" $rank [sta::time_sta_ui [$path_end slack]] $depth $distance \
        $start_clock $end_clock [get_full_name $start_pin] [get_full_name $end_pin]]
    puts $listing $line
    puts "worst-paths: $line"
}
close $listing

# Keep the full report of the worst path beside the list
report_checks -path_delay $path_delay -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > [file rootname $report_file]_worst.rpt
puts "worst-paths: wrote $report_file"
