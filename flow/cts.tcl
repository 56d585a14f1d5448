# Clock trees and repair behind them

source flow/procs.tcl

set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir

# Release every cell from its region. The legalizer keeps non-members out of a region, and would push
# the tree's buffers from the slice channels to the nearest free rows, hundreds of microns away.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build the trees with leaves of at most eight sinks, the fanout limit of the library, and skew
# bounded with room left for routing
set clock_ports {clk_core smp_clk spi_sclk}
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew -apply_ndr none

# Give a buffer to a clock that the builder left without a tree
foreach port $clock_ports {
    set root [clock_root $port]
    if {[llength [sink_loads $root]]} {
        insert_buffer -net [$root getName] -buffer_cell $clock_root_buffer \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        puts "cts: $port had no tree, [llength [sink_loads $root]] sinks now behind a buffer"
    }
}

# Buffer each clock gate that drives more than six sinks. The gate has drive strength 1.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [sink_loads $gated]
    if {[llength $sinks] > $clock_gate_fanout} {
        if {[llength $sinks] > $clock_leaf_size} {
            error "cts: clock gate [$inst getName] drives [llength $sinks] sinks"
        }
        set pins [lmap iterm $sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_gate_buffer \
            -buffer_name [$inst getName]_buffer -net_name [$gated getName]_buffered
        incr gate_buffers
    }
}
puts "cts: $gate_buffers clock gates got a buffer"

# Rule the trunks at twice the minimum width and spacing, from the pad down to the last branch ahead
# of the leaf buffers: every clock net whose loads are all buffers or inverters of the tree
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach port $clock_ports {
    foreach net [clock_nets $port] {
        if {![llength [sink_loads $net]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets with the rule clock_trunk"

# Time ports against the built trees
read_constraints_after_tree
estimate_parasitics -placement
report_slow_slack cts "clock tree"

# Repair setup, then hold with a margin, which the SRAMs' read ports need at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_slow_slack cts "timing repair"
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        puts [format "cts: %s hold %.3f ns" $scene [worst_slack -min -scene $scene]]
    }
}

# Report insertion delay and skew at the slow corner, and the top of the core clock's tree
set listing [open $report_dir/clock_tree.txt w]
puts $listing "# Clock trees at the slow corner of func, written by flow/cts.tcl"
report_clock_trees cts $listing $clock_ports

# List the top of the core clock's tree, with the sinks below each cell by quarter of the L, down to
# the first level of more than twelve cells
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts $listing "# clk_core tree top: level cell master x_um y_um trunk_rule hub_sinks north_west_sinks south_east_sinks"
set level_nets [list [clock_root clk_core]]
for {set level 1} {[llength $level_nets] > 0 && [llength $level_nets] <= 12} {incr level} {
    set next_nets {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[lindex [lmap pin [$inst getITerms] {
                if {![$pin isOutputSignal]} continue
                set pin
            }] 0] getNet]
            lappend next_nets $output
            set counts [dict create hub 0 north_west 0 south_east 0]
            foreach sink_net [clock_nets_below $output] {
                foreach sink [sink_loads $sink_net] {
                    if {[[[$sink getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                        continue
                    }
                    set box [[$sink getInst] getBBox]
                    if {[$box yCenter] > $notch_y} {
                        dict incr counts north_west
                    } elseif {[$box xCenter] > $notch_x} {
                        dict incr counts south_east
                    } else {
                        dict incr counts hub
                    }
                }
            }
            set box [$inst getBBox]
            puts $listing [format "%d %s %s %.1f %.1f %s %d %d %d" $level [$inst getName] [[$inst getMaster] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$output getNonDefaultRule] eq "NULL" ? "-" : [[$output getNonDefaultRule] getName]}] \
                {*}[dict values $counts]]
        }
    }
    set level_nets $next_nets
}
close $listing
report_clock_latency -scenes func_[lindex $corners 0]
