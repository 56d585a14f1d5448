# Repair on sign-off's extraction of the routed layout

source flow/procs.tcl

set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir
set parasitics_dir $::env(ECO_PARASITICS)

# Print setup and hold of every scene
proc report_eco_slack {step} {
    global modes corners
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts [format "eco: %s, %s setup %.3f ns tns %.3f ns hold %.3f ns" $step $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene]]
        }
    }
}

# Time the trees on sign-off's extraction, one file for each corner
read_constraints_after_tree
foreach corner $corners {
    if {![file readable $parasitics_dir/$corner.spef]} {
        error "eco: no extraction $parasitics_dir/$corner.spef"
    }
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $parasitics_dir/$corner.spef
    }
}
report_eco_slack "sign-off extraction"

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

# Repair slew, setup and hold, with the fill cells out of the rows. The decap is a spacer too, and
# stays where it stands.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_eco_slack "repair"

# Place new and resized cells around the others, which stay locked where they stand
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed_cells $name
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed_cells] cells new or resized"

# Take the wires off every net whose pins changed or whose cells moved or changed size, so that it is
# routed again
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
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets, and repair antennas once more if they need it
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end]
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.txt]
if {$antenna_violations > 0} {
    global_route -start_incremental
    repair_antennas $antenna_master -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] end]
    set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.txt]
}
puts "eco: $antenna_violations antenna violations"

# Fill the rows again
filler_placement $fill_masters
global_connect
check_placement

# Write the database, the DEF for sign-off and the netlist, as the routing stage does
write_db $design_output
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master $fill_masters $decap_masters] $base.v
set design_output ""
