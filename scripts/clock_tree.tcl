# Core clock tree check

source flow/settings.tcl
source flow/procs.tcl

# Take the inputs and the report's place
set db_file $::env(CLOCK_TREE_DB)
set spef_file [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set report_file $::env(CLOCK_TREE_REPORT)
set report_base [file rootname $report_file]
set clock_port clk_core
set corner [lindex $corners 0]
file mkdir [file dirname $report_file]
file delete $report_file

# Stop on an input that cannot be read
foreach file [concat $db_file $spef_file] {
    if {![file readable $file]} {
        error "clock-tree: cannot read $file"
    }
}

# Read the slow views and the layout
puts "clock-tree: reading $db_file at $corner"
foreach file $liberty_files($corner) {
    read_liberty $file
}
if {[file extension $db_file] eq ".def"} {
    foreach file $lef_files {
        read_lef $file
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Time the func mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the given extraction, or extract at the slow corner
if {$spef_file ne ""} {
    puts "clock-tree: reading $spef_file"
    set parasitics $spef_file

    # Refuse an extraction of another layout. The timer only warns of a net or pin that the file names
    # and the layout lacks, and it would time the tree on stale wire. Layout names may hold escapes
    # that the file's do not, so both are compared without backslashes.
    set names [dict create]
    set strangers {}
    set stranger_count 0
    set net_name ""
    set spef [open $spef_file]
    while {[gets $spef line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        set found 1
        if {[regexp {^\*DESIGN "(.*)"} $line -> design]} {
            set found [expr {$design eq [$block getName]}]
            set stranger "design $design"
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
            dict set names $id [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
            set net_name [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ ""} $id]}]
            set found [expr {[$block findNet $net_name] ne "NULL"}]
            set stranger "net $net_name"
        } elseif {[regexp {^\*I (\S+):(\S+) } $line -> id pin]} {
            set inst_name [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ ""} $id]}]
            set pin [string map {\\ ""} $pin]
            set inst [$block findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
            set found [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" \
                && [string map {\\ ""} [[$iterm getNet] getName]] eq $net_name}]
            set stranger "pin $inst_name/$pin on $net_name"
        }
        if {!$found} {
            incr stranger_count
            if {[llength $strangers] < 3} {
                lappend strangers $stranger
            }
        }
    }
    close $spef
    if {$stranger_count} {
        error "clock-tree: $spef_file is not an extraction of $db_file, $stranger_count of its names and\
            connections are not in the layout, such as [join $strangers {, }]"
    }
    puts "clock-tree: every net and pin of $spef_file is in the layout"
} else {
    # Drop the nets that join each pad without a signal to its bond pad, in memory only. Extraction
    # refuses their metal, which reaches no pin of theirs.
    foreach net [$block getNets] {
        if {[string match *_bond [$net getName]] && [$net isSpecial]} {
            odb::dbNet_destroy $net
        }
    }

    # Take each via layer's resistance from the technology LEF. The flow's estimates, which an .odb keeps,
    # give vias a tenth of it (2 ohm against 20 ohm on Via1 to Via4), and extraction reads them there.
    set tech_lef [lindex $lef_files 0]
    set lef [open $tech_lef]
    set layer_name ""
    set cut_layers 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer_name $name
            set cut 0
        } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer_name ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer_name] setResistance $ohms
            incr cut_layers
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
            set layer_name ""
        }
    }
    close $lef
    if {!$cut_layers} {
        error "clock-tree: no via layer resistance in $tech_lef"
    }
    puts "clock-tree: resistance of $cut_layers via layers from $tech_lef"

    puts "clock-tree: extracting with $views/rcx_patterns.rules"
    extract_parasitics -ext_model_file $views/rcx_patterns.rules
    write_spef ${report_base}_nominal.spef

    # Raise the capacitance to the slow corner's. The platform's rules hold only the nominal model, so
    # the file's capacitance unit is scaled by 1.12, the ratio of sign-off's slow and typical files.
    # The clock port's own net is left out, as sign-off's extraction leaves out every port's, because
    # extraction counts the bond pad's pin on it as wire, which slows the pad by about 2 ns.
    set slow_scale 1.12
    set port_net [[[$block findBTerm $clock_port] getNet] getName]
    set port_ids [list $port_net]
    set parasitics ${report_base}_slow.spef
    set nominal [open ${report_base}_nominal.spef]
    set scaled [open $parasitics w]
    set unit_line ""
    set skipping 0
    while {[gets $nominal line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set unit_line "*C_UNIT [expr {$value * $slow_scale}] $unit"
                set line $unit_line
            } elseif {[regexp {^(\*\d+) (\S+)$} $line -> id name] && $name eq $port_net} {
                lappend port_ids $id
            } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
                set skipping [expr {$id in $port_ids}]
            }
        }
        if {!$skipping} {
            puts $scaled $line
        } elseif {$line eq "*END"} {
            set skipping 0
        }
    }
    close $nominal
    close $scaled
    if {$unit_line eq ""} {
        error "clock-tree: no C_UNIT in ${report_base}_nominal.spef to scale"
    }
    file delete ${report_base}_nominal.spef
    puts "clock-tree: extraction at $slow_scale times nominal capacitance in $parasitics"
}
read_spef $parasitics
report_parasitic_annotation -report_unannotated > ${report_base}_unannotated.txt

# Walk the tree from the pad through buffers, inverters and clock gates, counting the inversions. A net
# whose loads are all buffers or inverters is a trunk net while every net above it up to the pad or a
# gate is one too.
set root [clock_root $clock_port]
set pad [[net_driver $root] getInst]
set tree_nets {}
set trunk_nets {}
set leaf_buffers 0
set sinks {}
set diodes 0
set queue [list $root 1 pad 0]
while {[llength $queue]} {
    set queue [lassign $queue net above how inverted]
    lappend tree_nets $net
    set passes {}
    set has_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $antenna_master} {
            incr diodes
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> cell]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend passes [$output getNet] buffer [expr {$inverted ^ ($cell eq "inv")}]
                }
            }
        } else {
            set has_sink 1
            if {[[$inst getMaster] isBlock]} {
                set kind sram
            } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin eq "CLK"} {
                set kind gate
                lappend passes [[$inst findITerm GCLK] getNet] gate $inverted
            } elseif {$pin in {GATE GATE_N}} {
                set kind latch
            } elseif {$pin eq "CLK"} {
                set kind register
            } else {
                set kind other
            }
            lappend sinks [list [$inst getName]/$pin $kind $pin $inverted]
        }
    }
    set trunk [expr {$above && !$has_sink}]
    if {$trunk} {
        lappend trunk_nets $net
    } elseif {$above && $how eq "buffer"} {
        incr leaf_buffers
    }
    foreach {next through next_inverted} $passes {
        if {$next ne "NULL"} {
            lappend queue $next [expr {$through eq "gate" || $trunk}] $through $next_inverted
        }
    }
}
puts "clock-tree: [llength $tree_nets] nets and [llength $sinks] loads in the $clock_port tree"

# Check that every net of the tree has parasitics. The listing escapes the brackets of a name and
# get_full_name does not, so both are compared without backslashes.
set unannotated {}
set listing [open ${report_base}_unannotated.txt]
foreach line [split [read $listing] \n] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
}
close $listing
set bare_nets {}
foreach net $tree_nets {
    set driver [net_driver $net]
    set driver_pin [get_full_name [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {[dict exists $unannotated [string map {\\ ""} $driver_pin]]} {
        lappend bare_nets [$net getName]
    }
}

# Measure every load from the pad's edge that clocks it. A latch on GATE_N opens on a falling edge at
# its pin, every other load takes a rising one, and an odd count of inverters above the pin swaps them.
lassign [lmap edge [[get_clocks $clock_port] waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
set pad_delay [get_property [get_pins [$pad getName]/p2c] arrival_max_rise]
set arrivals {}
set unmeasured {}
foreach sink $sinks {
    lassign $sink name kind pin inverted
    set sta_pin [get_pins $name]
    set rise [get_property $sta_pin arrival_max_rise]
    set fall [get_property $sta_pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 1e6 || $fall > 1e6} {
        lappend unmeasured $name
        continue
    }
    set falling [expr {$pin eq "GATE_N"}]
    set arrival [expr {$falling ? $fall : $rise}]
    set insertion [expr {$arrival - ($falling ^ $inverted ? $fall_edge : $rise_edge)}]
    lappend arrivals [list [get_full_name $sta_pin] $kind $insertion $rise $fall]
}

# Compare with the clock pins that the timer clocks on the core clock
set found {}
foreach arrival $arrivals {
    dict set found [lindex $arrival 0] 1
}
set missed {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
    if {![dict exists $found [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}

# Group the arrivals by kind of load
set by_kind [dict create]
foreach arrival [lsort -real -index 2 $arrivals] {
    dict lappend by_kind [lindex $arrival 1] $arrival
}
set skew_sinks {}
foreach kind {register sram latch} {
    if {[dict exists $by_kind $kind]} {
        set skew_sinks [concat $skew_sinks [dict get $by_kind $kind]]
    }
}
set skew_sinks [lsort -real -index 2 $skew_sinks]
set latest_of_all [lindex [lsort -real -index 2 $arrivals] end]

# Read the rule's widths against the technology's minimum
set rule [$block findNonDefaultRule clock_trunk]
set twice_min [dict create]
set rule_lines {}
if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set minimum [$layer getMinWidth]
        dict set twice_min [$layer getName] [expr {2 * $minimum}]
        lappend rule_lines [format "%-10s %9.3f %9.3f %9.3f %9.3f %9.3f" [$layer getName] [expr {$minimum / $dbu}] \
            [expr {2 * $minimum / $dbu}] [expr {[$layer_rule getWidth] / $dbu}] [expr {[$layer getSpacing] / $dbu}] \
            [expr {[$layer_rule getSpacing] / $dbu}]]
    }
}

# Measure every wire segment of the ruled nets. A segment under twice the minimum passes as a step
# into a pin when it lies within 2 um of a pin of its own net, where the router drops to the
# default width over the last via stack, or when wide metal of its own net covers it.
set pin_reach [expr {round(2.0 * $dbu)}]
set farthest_step 0
set ruled_nets {}
set segments {}
set patches 0
foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
        continue
    }
    lappend ruled_nets $net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend segments [list [$net getName] - 0 0 0 0 0 unrouted]
        continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set net_segments {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        if {[$shapes isPatch]} {
            incr patches
            continue
        }
        lappend net_segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax] [expr {min([$shape getDX], [$shape getDY])}]]
    }
    foreach segment $net_segments {
        lassign $segment layer x1 y1 x2 y2 width
        set need [expr {[dict exists $twice_min $layer] ? [dict get $twice_min $layer] : 2 * [[$tech findLayer $layer] getMinWidth]}]
        if {$width >= $need} {
            set status wide
        } else {
            set status narrow
            set step ""
            foreach box $pin_boxes {
                lassign $box px1 py1 px2 py2
                set reach [expr {max(0, $px1 - $x1, $py1 - $y1, $x2 - $px2, $y2 - $py2)}]
                if {$step eq "" || $reach < $step} {
                    set step $reach
                }
            }
            if {$step ne "" && $step <= $pin_reach} {
                set status pin
                set farthest_step [expr {max($farthest_step, $step)}]
            }
            if {$status eq "narrow"} {
                foreach other $net_segments {
                    lassign $other other_layer ox1 oy1 ox2 oy2 other_width
                    if {$other_layer eq $layer && $other_width >= $need && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
                        set status covered
                        break
                    }
                }
            }
        }
        lappend segments [list [$net getName] $layer $x1 $y1 $x2 $y2 $width $status]
    }
}
puts "clock-tree: [llength $segments] segments of [llength $ruled_nets] nets with the rule clock_trunk"

# Sum the segments by layer
set layers [dict create]
foreach segment $segments {
    lassign $segment name layer x1 y1 x2 y2 width status
    if {$status eq "unrouted"} {
        continue
    }
    dict update layers $layer counts {
        dict incr counts segments
        dict incr counts $status
        if {![dict exists $counts narrowest] || $width < [dict get $counts narrowest]} {
            dict set counts narrowest $width
        }
        if {$status eq "wide" && (![dict exists $counts narrowest_wide] || $width < [dict get $counts narrowest_wide])} {
            dict set counts narrowest_wide $width
        }
    }
}
set narrow_segments [lsearch -all -inline -index 7 $segments narrow]
set unrouted_nets [lsearch -all -inline -index 7 $segments unrouted]

# Find the trunk nets of the core clock that lack the rule
set unruled {}
foreach net $trunk_nets {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
        lappend unruled [$net getName]
    }
}
set ruled_core 0
foreach net $tree_nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled_core
    }
}

# Judge each item
set insertion_limit 3.5
set skew_limit $clock_skew_limit
set verdicts {}
set failed 0
proc judge {item pass text} {
    global verdicts failed
    set line "clock-tree: $item [expr {$pass ? "PASS" : "FAIL"}], $text"
    lappend verdicts $line
    puts $line
    if {!$pass} {
        set failed 1
    }
}

judge parasitics [expr {![llength $bare_nets]}] \
    "[llength $bare_nets] of [llength $tree_nets] tree nets without parasitics from $parasitics"
judge sinks [expr {[llength $skew_sinks] && ![llength $unmeasured] && ![llength $missed]}] \
    "[llength $skew_sinks] registers, latches and SRAM pins timed, [llength $unmeasured] without an arrival, [llength $missed] clock pins of the timer not reached from the pad"
if {[llength $arrivals]} {
    lassign $latest_of_all name kind insertion
    judge insertion [expr {$insertion <= $insertion_limit}] \
        [format "%.3f ns from the pad at %s (%s), limit %.1f ns" $insertion $name $kind $insertion_limit]
} else {
    judge insertion 0 "no load measured"
}
if {[llength $skew_sinks]} {
    set earliest [lindex $skew_sinks 0]
    set latest [lindex $skew_sinks end]
    set skew [expr {[lindex $latest 2] - [lindex $earliest 2]}]
    judge skew [expr {$skew <= $skew_limit}] \
        [format "%.3f ns over %d registers, latches and SRAM pins, %.3f ns at %s to %.3f ns at %s, limit %.2f ns" \
        $skew [llength $skew_sinks] [lindex $earliest 2] [lindex $earliest 0] [lindex $latest 2] [lindex $latest 0] \
        $skew_limit]
} else {
    judge skew 0 "no register, latch or SRAM pin measured"
}
if {$rule eq "NULL" || ![llength $segments]} {
    judge "trunk width" 0 "no rule clock_trunk or no net with it in the layout"
} else {
    set text "[llength $narrow_segments] of [llength $segments] segments of [llength $ruled_nets] ruled nets under twice the minimum width"
    if {[llength $narrow_segments]} {
        append text ", first on [lindex $narrow_segments 0 0] in [lindex $narrow_segments 0 1]"
    }
    judge "trunk width" [expr {![llength $narrow_segments] && ![llength $unrouted_nets]}] \
        "$text, [llength $unrouted_nets] ruled nets unrouted"
}
set text "[llength $trunk_nets] trunk nets from the pad and the clock gates down to $leaf_buffers leaf buffers"
append text ", [llength $unruled] without the rule"
if {[llength $unruled]} {
    append text ": [join [lrange $unruled 0 9] { }]"
}
judge "trunk path" [expr {[llength $trunk_nets] && ![llength $unruled]}] $text

# Write the report
set report [open $report_file w]
puts $report "# Clock tree of $clock_port at $corner in func"
puts $report ""
puts $report "Layout      $db_file"
puts $report "Parasitics  $parasitics"
puts $report "Timing      late arrivals with the derates of constraints/func.sdc, clocks propagated"
puts $report ""
puts $report "## Verdicts"
puts $report ""
foreach line $verdicts {
    puts $report [string range $line [string length "clock-tree: "] end]
}
puts $report ""
puts $report "## Loads"
puts $report ""
puts $report [format "Pad %s, port to core side %.3f ns. Insertion counts from the port." [$pad getName] $pad_delay]
puts $report "Skew counts registers, latches and SRAM clock pins. Clock gates are listed apart."
puts $report ""
puts $report [format "%-9s %6s %10s %10s" kind count earliest latest]
foreach kind {register sram gate latch other} {
    if {[dict exists $by_kind $kind]} {
        set group [dict get $by_kind $kind]
        puts $report [format "%-9s %6d %10.3f %10.3f" $kind [llength $group] [lindex $group 0 2] [lindex $group end 2]]
    } else {
        puts $report [format "%-9s %6d %10s %10s" $kind 0 - -]
    }
}
puts $report "Antenna diodes on the tree, not counted: $diodes"
puts $report "Loads behind an odd count of inverters: [llength [lsearch -all -index 3 $sinks 1]]"
foreach kind {sram latch other} title {"SRAM clock pins" "Latches" "Other loads"} {
    if {![dict exists $by_kind $kind]} {
        continue
    }
    puts $report ""
    puts $report "## $title"
    puts $report ""
    puts $report [format "%-70s %10s %10s %10s" pin insertion rise_at fall_at]
    foreach arrival [dict get $by_kind $kind] {
        lassign $arrival name load_kind insertion rise fall
        puts $report [format "%-70s %10.3f %10.3f %10.3f" $name $insertion $rise $fall]
    }
}
if {[dict exists $by_kind latch]} {
    puts $report ""
    puts $report [format "A latch on GATE_N counts from the pad's falling edge at %.4f ns unless inverters lie above it." \
        $fall_edge]
}
if {[llength $unmeasured] || [llength $missed]} {
    puts $report ""
    puts $report "## Pins without a measure"
    puts $report ""
    foreach name $unmeasured {
        puts $report "no arrival  $name"
    }
    foreach name $missed {
        puts $report "not reached $name"
    }
}
puts $report ""
puts $report "## Rule clock_trunk"
puts $report ""
puts $report [format "%-10s %9s %9s %9s %9s %9s" layer min_um twice_um width_um min_space rule_space]
foreach line $rule_lines {
    puts $report $line
}
puts $report ""
puts $report "## Trunk widths by layer"
puts $report ""
puts $report "Narrowest counts every segment, narrowest_wide only those at twice the minimum or more. A pin step"
puts $report "lies within [expr {$pin_reach / $dbu}] um of a pin of its net, and a covered segment lies inside wide metal of its net."
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s %10s %13s" layer segments wide pin covered narrow narrowest narrowest_wide]
foreach layer [lsort [dict keys $layers]] {
    set counts [dict merge {wide 0 pin 0 covered 0 narrow 0 narrowest_wide 0} [dict get $layers $layer]]
    puts $report [format "%-10s %8d %8d %8d %8d %8d %10.3f %13.3f" $layer [dict get $counts segments] \
        [dict get $counts wide] [dict get $counts pin] [dict get $counts covered] [dict get $counts narrow] \
        [expr {[dict get $counts narrowest] / $dbu}] [expr {[dict get $counts narrowest_wide] / $dbu}]]
}
puts $report [format "The farthest pin step reaches %.3f um beyond its pin. Patches of the router, not counted: %d" \
    [expr {$farthest_step / $dbu}] $patches]
puts $report "Every net with the rule is measured, those of the other clocks too."
puts $report ""
puts $report "## Trunk path"
puts $report ""
puts $report "$clock_port: [llength $tree_nets] nets in the tree, $ruled_core with the rule, [llength $trunk_nets] trunk nets"
puts $report "A trunk net drives only buffers or inverters, and every net above it up to the pad or a clock gate does too."
puts $report "[expr {$ruled_core - [llength $trunk_nets] + [llength $unruled]}] nets of the tree below the trunk carry the rule as well."
foreach name $unruled {
    puts $report "without the rule  $name"
}
puts $report ""
puts $report "## Segments under twice the minimum width"
puts $report ""
puts $report [format "%-60s %-9s %10s %10s %10s %10s %8s %s" net layer left_um bottom_um right_um top_um width_um status]
foreach segment [concat $narrow_segments $unrouted_nets] {
    lassign $segment name layer x1 y1 x2 y2 width status
    puts $report [format "%-60s %-9s %10.3f %10.3f %10.3f %10.3f %8.3f %s" $name $layer [expr {$x1 / $dbu}] \
        [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] [expr {$width / $dbu}] $status]
}
puts $report ""
puts $report "## Every load"
puts $report ""
puts $report [format "%-70s %-9s %10s" pin kind insertion]
foreach arrival [lsort -index 0 $arrivals] {
    puts $report [format "%-70s %-9s %10.3f" [lindex $arrival 0] [lindex $arrival 1] [lindex $arrival 2]]
}
puts $report ""
puts $report "## Every trunk segment"
puts $report ""
puts $report [format "%-60s %-9s %10s %10s %10s %10s %8s %s" net layer left_um bottom_um right_um top_um width_um status]
foreach segment $segments {
    lassign $segment name layer x1 y1 x2 y2 width status
    puts $report [format "%-60s %-9s %10.3f %10.3f %10.3f %10.3f %8.3f %s" $name $layer [expr {$x1 / $dbu}] \
        [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] [expr {$width / $dbu}] $status]
}
close $report

puts "clock-tree: wrote $report_file"
puts "clock-tree: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
