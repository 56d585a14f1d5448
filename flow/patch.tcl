# Functional patch of the routed layout

source flow/procs.tcl
source flow/patch_procs.tcl

set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir
set table_file $::env(PATCH_TABLE)

# Note each cell's master and place and each net's pins, to find what the patch changes
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Add the patch cells and their nets
set new_cells [dict create]
set source [open $table_file]
set lines [split [string trim [read $source]] "\n"]
close $source
foreach line $lines {
    lassign $line kind name detail net_name
    switch -- $kind {
        cell {
            if {[$block findInst $name] ne "NULL"} {
                error "patch: cell $name is already in the layout"
            }
            set master [[ord::get_db] findMaster $detail]
            if {$master eq "NULL"} {
                error "patch: no master $detail"
            }
            odb::dbInst_create $block $master $name
            dict set new_cells $name 1
        }
        pin {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            set iterm [[$block findInst $name] findITerm $detail]
            $iterm connect $net
        }
        endpoint {
        }
        default {
            error "patch: unread line '$line'"
        }
    }
}

# Move each changed endpoint to its new net
set endpoints 0
foreach line $lines {
    lassign $line kind name detail net_name
    if {$kind ne "endpoint"} {
        continue
    }
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch: no endpoint $name or net $net_name"
    }
    set iterm [$inst findITerm $detail]
    puts "patch: $name/$detail from [[$iterm getNet] getName] to $net_name"
    $iterm disconnect
    $iterm connect $net
    incr endpoints
}
puts "patch: [dict size $new_cells] cells added, $endpoints endpoints reconnected"

# Place each new cell in the fill nearest its connections, those beside placed cells first. The
# cells keep clear of the clock trunks' wiring on Metal1 and Metal2, because the router moved a
# trunk aside to reach the pins of a cell placed under it.
index_fill
index_keepout $::env(PATCH_KEEPOUT)
set removed_fill {}
set pending [dict keys $new_cells]
while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
        set inst [$block findInst $name]
        set target [pin_centre $inst $new_cells]
        if {$target eq ""} {
            lappend waiting $name
            continue
        }
        set removed [place_in_fill $inst $target]
        lappend removed_fill {*}$removed
        dict unset new_cells $name
        set location [$inst getLocation]
        puts [format "patch: placed %s at %.2f %.2f um in place of %s" $name \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $removed]
    }
    if {[llength $waiting] == [llength $pending]} {
        error "patch: cells with no placed neighbour: $waiting"
    }
    set pending $waiting
}
global_connect
puts "patch: [llength $removed_fill] fill cells removed"
set removed_file [open $report_dir/removed_fill.txt w]
puts $removed_file [join [lsort $removed_fill] "\n"]
close $removed_file

# Take the wires off every net whose pins changed, so that it is routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} {
        continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [llength $rerouted] nets to route"
set rerouted_file [open $report_dir/patch_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] "\n"]
close $rerouted_file
global_route -end_incremental

# Route the touched nets, and repair antennas if they need it
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] end]
detailed_route -output_drc $report_dir/patch_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antenna_violations [check_antennas -report_file $report_dir/patch_antenna.txt]
puts "patch: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    error "patch: the patch nets break antenna rules; see $report_dir/patch_antenna.txt"
}

# Fill what the new cells left of the removed fill
filler_placement $fill_masters
global_connect
check_placement

# Write the database, the DEF for sign-off and the netlist, as the routing stage does
write_db $design_output
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master $fill_masters] $base.v
set design_output ""
