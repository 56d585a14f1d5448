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

# Offer buffers and inverters of every drive. Left to choose, the builder kept to the buffer family for
# the netlist of release 1.2, which lengthened the core clock's tree by a quarter and its skew past the
# limit, while release 1.0's tree mixed both families.
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2
    sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -apply_ndr none -buf_list $clock_buffers \
    {*}$clock_tree_options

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

# Time ports against the built trees
read_constraints_after_tree
estimate_parasitics -placement

# Delay the sample and SPI clocks at their pads to the core clock's latency. In scan shift one tester
# clock drives all three pads, and the core tree ended 0.6 to 1.3 ns after the other two, so every path
# from a sample or SPI register into a core register missed hold there. Its hold cells then lengthened
# the same paths in func, such as the input FIFO's pair registers behind the sequencer (route-192d).
proc median_latency {port} {
    set latencies [lsort -real [lmap pin [all_registers -clock $port -clock_pins] {
        get_property $pin arrival_max_rise
    }]]
    lindex $latencies [expr {[llength $latencies] / 2}]
}
set core_latency [median_latency clk_core]
foreach port {smp_clk spi_sclk} {
    set root [clock_root $port]
    set before [median_latency $port]
    set stages 0
    while {[median_latency $port] < $core_latency - $clock_delay_step / 2} {
        set loads [lmap iterm [$root getITerms] {
            if {![$iterm isInputSignal]} continue
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        incr stages
        insert_buffer -load_pins [get_pins $loads] -buffer_cell $clock_delay_buffer \
            -buffer_name ${port}_delay_$stages -net_name ${port}_delay_$stages
        estimate_parasitics -placement
        if {$stages >= $clock_delay_stages} {
            break
        }
    }
    puts [format "cts: %s median latency %.3f ns, %.3f ns after %d delay buffers, clk_core %.3f ns" $port \
        $before [median_latency $port] $stages $core_latency]
}

# Rule the trunks at twice the minimum width, from the pad down to the last branch ahead of the leaf
# buffers: every clock net whose loads are all buffers or inverters of the tree. The spacing stays the
# layer's own. Each strap's via stack lands on Metal2 to Metal5 at every row's rail, and with double
# spacing a trunk that had to jog one track beside such a landing found no room at full width, so the
# router drew the jog at the minimum width (route-128r).
create_ndr -name clock_trunk -width *2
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
report_slow_slack cts "clock tree"

# Hang each lockup latch's leaf buffer higher in its clock's tree. The latch opens on the falling edge,
# which leaves the clock pad about 0.6 ns later than the rising one at the slow corner, so on a leaf of
# its own level the latch would arrive after every register. Latencies are read from func's paths,
# because a pin's arrival property takes the latest over every mode.
set latch_scene func_[lindex $corners 0]
proc clock_latencies {scene clock} {
    set latencies {}
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -to [all_registers -clock $clock -data_pins] \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_path_delay] || [get_name [$path_end target_clk]] ne $clock} {
            continue
        }
        set instance [[$path_end pin] instance]
        if {[string match sg13g2_*lgcp_* [get_property $instance ref_name]]} {
            continue
        }
        set cell [get_full_name $instance]
        lappend latencies [list $cell [$path_end is_latch_check] [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
    return $latencies
}
# The sample clock's latches stay on their leaves. Its tree is too shallow to take up the pad's 0.6 ns,
# and leaves hung on its trunk slowed every one of its registers by 0.45 ns.
foreach port {clk_core} {
    set clock_tree_nets [clock_nets $port]
    set latches {}
    foreach latch [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*] {
        set latch_name [get_full_name $latch]
        if {[[[$block findInst $latch_name] findITerm GATE_N] getNet] in $clock_tree_nets} {
            lappend latches $latch_name
        }
    }
    if {![llength $latches]} {
        continue
    }
    set register_latencies {}
    foreach latency [clock_latencies $latch_scene $port] {
        if {![lindex $latency 1]} {
            lappend register_latencies [lindex $latency 2]
        }
    }
    set earliest [tcl::mathfunc::min {*}$register_latencies]
    set latest [tcl::mathfunc::max {*}$register_latencies]
    set target [expr {($earliest + $latest) / 2}]
    foreach latch_name $latches {
        # Give the latch a buffer of its own as leaf. An inverter above GATE_N would turn the edges, and
        # the arrivals below are read on the latch's falling edge.
        set gate_net [[[$block findInst $latch_name] findITerm GATE_N] getNet]
        set driver_master [[[[net_driver $gate_net] getInst] getMaster] getName]
        if {[llength [$gate_net getITerms]] != 2 || ![string match sg13g2_buf_* $driver_master]} {
            insert_buffer -load_pins [get_pins $latch_name/GATE_N] -buffer_cell $clock_gate_buffer \
                -buffer_name ${latch_name}_leaf -net_name ${latch_name}_clock
            set gate_net [[[$block findInst $latch_name] findITerm GATE_N] getNet]
        }
        set latency [lindex [lsearch -inline -index 0 [clock_latencies $latch_scene $port] $latch_name] 2]
        set leaf [[net_driver $gate_net] getInst]
        set leaf_input [$leaf findITerm A]
        set leaf_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_fall]

        # Walk up the tree, and take the net of equal polarity that brings the latch nearest the middle
        # of the registers' latencies, with room under the fanout limit
        set best_net [$leaf_input getNet]
        set best_error [expr {abs($latency - $target)}]
        set net $best_net
        set inversions 0
        while {[set driver [net_driver $net]] ne "NULL"} {
            set driver_inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver_inst getMaster] getName] -> cell]} {
                break
            }
            set inversions [expr {$inversions ^ ($cell eq "inv")}]
            set net [[$driver_inst findITerm A] getNet]
            if {$inversions} {
                continue
            }
            set estimate [expr {$latency - ($leaf_arrival - [get_property [get_pins [$driver_inst getName]/A] arrival_max_fall])}]
            if {[llength [$net getITerms]] <= $clock_leaf_size && abs($estimate - $target) < $best_error} {
                set best_net $net
                set best_error [expr {abs($estimate - $target)}]
            }
        }
        set old_net [$leaf_input getNet]
        if {$best_net ne $old_net} {
            $leaf_input disconnect
            $leaf_input connect $best_net
            estimate_parasitics -placement

            # Take the move back where the wire to the new net leaves the latch farther from the middle.
            # The estimate above counts no wire, and a shallow tree can leave no net early enough.
            set moved [lindex [lsearch -inline -index 0 [clock_latencies $latch_scene $port] $latch_name] 2]
            if {abs($moved - $target) >= abs($latency - $target)} {
                $leaf_input disconnect
                $leaf_input connect $old_net
                set best_net $old_net
            }

            # Remove the buffers that drove only the moved leaf
            while {[llength [$old_net getITerms]] == 1} {
                set driver_inst [[net_driver $old_net] getInst]
                if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver_inst getMaster] getName]]} {
                    break
                }
                set upper_net [[$driver_inst findITerm A] getNet]
                odb::dbInst_destroy $driver_inst
                odb::dbNet_destroy $old_net
                set old_net $upper_net
            }
            estimate_parasitics -placement
        }
        puts [format "cts: %s latency %.3f ns, now %.3f ns on %s, %s registers %.3f to %.3f ns" $latch_name $latency \
            [lindex [lsearch -inline -index 0 [clock_latencies $latch_scene $port] $latch_name] 2] [$best_net getName] \
            $port $earliest $latest]
    }
}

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
