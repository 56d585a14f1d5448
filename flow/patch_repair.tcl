# Repair of the patched layout on sign-off's extraction

source flow/procs.tcl
source flow/patch_procs.tcl

set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir
set parasitics_dir $::env(ECO_PARASITICS)

# Print setup and hold of every scene
proc report_repair_slack {step} {
    global modes corners
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts [format "repair: %s, %s setup %.3f ns tns %.3f ns hold %.3f ns" $step $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene]]
        }
    }
}

# Time the trees on sign-off's extraction, one file for each corner
read_constraints_after_tree
foreach corner $corners {
    if {![file readable $parasitics_dir/$corner.spef]} {
        error "repair: no extraction $parasitics_dir/$corner.spef"
    }
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $parasitics_dir/$corner.spef
    }
}
report_repair_slack "sign-off extraction"

# Note each cell's master and place and each net's pins, to find what the repair changes
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# Repair setup and hold with the release's margins, but only where a margin is missed. The release
# layout passed sign-off as it stands, and the repairs would otherwise resize and pad cells far from
# the patch on margins of their own.
proc worst_of {check} {
    global modes corners
    set worst {}
    foreach mode $modes {
        foreach corner $corners {
            set slack [worst_slack $check -scene ${mode}_$corner]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
global_route -start_incremental
set worst_setup [worst_of -max]
set worst_hold [worst_of -min]
puts [format "repair: worst setup %.3f ns against a margin of %.3f ns, worst hold %.3f ns against %.3f ns" \
    $worst_setup $eco_setup_margin $worst_hold $eco_hold_margin]
if {$worst_setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$worst_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
report_repair_slack "repair"

# New cells go into the fill beside their pins; a resized cell takes the fill it now covers
index_fill
set new_cells [dict create]
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        dict set new_cells $name 1
    } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed_fill {}
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    set target [pin_centre $inst $new_cells]
    if {$target eq ""} {
        error "repair: new cell $name has no placed neighbour"
    }
    lappend removed_fill {*}[place_in_fill $inst $target]
}
foreach name $resized {
    set box [[$block findInst $name] getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq [$block findInst $name] || [$other_box yMin] != [$box yMin]
            || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
            continue
        }
        if {[lsearch -exact $fill_masters [[$other getMaster] getName]] < 0} {
            error "repair: resized cell $name overlaps [$other getName]"
        }
        lappend removed_fill [$other getName]
        odb::dbInst_destroy $other
    }
}
global_connect
puts "repair: [dict size $new_cells] cells added, [llength $resized] resized, [llength $removed_fill] fill cells removed"
set removed_file [open $report_dir/repair_removed_fill.txt w]
puts $removed_file [join [lsort $removed_fill] "\n"]
close $removed_file

# Take the wires off every net whose pins changed or whose cells changed, so that it is routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set previous [expr {[dict exists $before_cells [$inst getName]] ? [dict get $before_cells [$inst getName]] : ""}]
        if {$previous ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "repair: $rerouted nets to route again"
global_route -end_incremental

# Route only when the repair changed something
if {$rerouted > 0 || [dict size $new_cells] > 0} {
    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] end]
    detailed_route -output_drc $report_dir/repair_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    set antenna_violations [check_antennas -report_file $report_dir/repair_antenna.txt]
    puts "repair: $antenna_violations antenna violations"
    if {$antenna_violations > 0} {
        error "repair: the repaired nets break antenna rules; see $report_dir/repair_antenna.txt"
    }
    filler_placement $fill_masters
    global_connect
}
check_placement

# Write the database, the DEF for sign-off and the netlist
write_db $design_output
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master $fill_masters] $base.v
set design_output ""
