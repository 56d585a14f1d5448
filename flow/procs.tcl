# Steps shared by the layout stages

# Print the worst setup slack of each mode at the slow corner
proc report_slow_slack {stage step} {
    global modes corners
    foreach mode $modes {
        set scene ${mode}_[lindex $corners 0]
        puts [format "%s: %s, %s wns %.3f ns tns %.3f ns" $stage $step $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
}

# Read every mode's constraints again once the clock trees stand, and propagate the clocks through
# them, so that port budgets and hold follow the trees
proc read_constraints_after_tree {} {
    global modes
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}

# Put each cell without a group, as those that repair adds, into the group of the region that it stands
# in, or else into the one group that all its neighbours share. The legalizer keeps every region to its
# own group and would push such a cell out to the nearest free row, hundreds of microns away.
proc join_regions {stage} {
    global block
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master isPad]} {
            continue
        }
        lassign [$inst getLocation] x y
        set groups {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set groups [list $group]
                break
            }
        }
        if {![llength $groups]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend groups [[$other getInst] getGroup]
                    }
                }
            }
            set groups [lsort -unique $groups]
        }
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            incr joined
        }
    }
    puts "$stage: $joined cells joined a region"
}

# Return the net that a clock pad drives into the core
proc clock_root {port} {
    global block
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    error "no pad on $port"
}

# Return the nets of a clock's network, from its pad through buffers, inverters and clock gates
proc clock_nets {port} {
    clock_nets_below [clock_root $port]
}

# Return the nets of a clock's network from one net down
proc clock_nets_below {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                lappend queue [[lindex [lmap output [$inst getITerms] {
                    if {![$output isOutputSignal]} continue
                    set output
                }] 0] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the loads of a net that are no buffers or inverters of the tree
proc sink_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }
}

# Print insertion delay from each clock pad's core side and skew at the slow corner of func, over the
# registers, latches and SRAM clock pins, to a channel and the log
proc report_clock_trees {stage listing ports} {
    set_mode func
    puts $listing "# clock sinks pad_ns insertion_min_ns insertion_max_ns skew_ns sram_pins"
    foreach port $ports {
        set root [clock_root $port]
        set pad_pin [get_pins [[[net_driver $root] getInst] getName]/p2c]
        set pad_delay [get_property $pad_pin arrival_max_rise]
        set arrivals {}
        set sram_pins 0
        foreach net [clock_nets $port] {
            foreach iterm [sink_loads $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                    continue
                }
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                lappend arrivals [expr {[get_property $pin arrival_max_rise] - $pad_delay}]
                if {[[$inst getMaster] isBlock]} {
                    incr sram_pins
                }
            }
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set line [format "%s %d %.3f %.3f %.3f %.3f %d" $port [llength $arrivals] $pad_delay $earliest $latest \
            [expr {$latest - $earliest}] $sram_pins]
        puts $listing $line
        puts "$stage: $line"
    }
}
