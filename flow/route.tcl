# Routing, antennas and fill

source flow/procs.tcl

set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir

# Time the built clock trees, as each stage reads the constraints afresh
read_constraints_after_tree

# Put an antenna diode beside every SRAM input and beside every gate that an SRAM output drives. The
# SRAMs' views carry no antenna values, so neither the router nor its check sees the charge on these
# wires.
set diodes 0
proc place_diode {net x y} {
    global block antenna_master diodes
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_master] sram_antenna_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set box [[$load getInst] getBBox]
                    place_diode $net [$box xMax] [$box yMin]
                }
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "route: $diodes antenna diodes at the SRAMs"

# Keep part of each layer's tracks free for the detailed router, most on the crowded Metal2
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid, and stop here on any overflow
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100
write_global_route_segments $report_dir/global_route.txt

# Describe the layers and blocks for the congestion map
set grid [open $report_dir/route_grid.txt w]
set die [$block getDieArea]
puts $grid "dbu $dbu"
puts $grid "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach {layer adjustment} $route_adjustments {
    set direction [[[$block getTech] findLayer $layer] getDirection]
    set pitch [lindex $track_pitch [expr {$direction eq "HORIZONTAL"}]]
    puts $grid "layer $layer $direction $pitch $adjustment"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $grid "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $grid
estimate_parasitics -global_routing
report_slow_slack route "global route"

# Repair what the global routes cost, and route again where cells changed
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_slow_slack route "repair on global routes"

# Stop before detailed routing if timing is far from met
foreach mode $modes {
    set scene ${mode}_[lindex $corners 0]
    set wns [worst_slack -max -scene $scene]
    if {$wns < $route_slack_floor} {
        error [format "route: %s misses setup by %.3f ns on global routes" $scene [expr {-$wns}]]
    }
}

# Repair antennas on the global routes
global_route -start_incremental
repair_antennas $antenna_master -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental
check_placement

# Place decap by region before detailed routing, so that the router keeps Metal1 clear of it
source flow/decap.tcl

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end]
set antenna_violations [check_antennas -report_file $report_dir/antenna.txt]
puts "route: $antenna_violations antenna violations"

# Fill the rest of the rows with plain fill cells. Decap cells placed after routing break the Metal1
# spacing rule M1.b.
filler_placement $fill_masters
global_connect
check_placement

# Count the decap against the cells placed
set decap_routed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_masters} {
        incr decap_routed
    }
}
puts "route: [llength $decap_cells] decap cells placed, $decap_routed after routing and fill"
if {$decap_routed != [llength $decap_cells]} {
    error "route: [expr {[llength $decap_cells] - $decap_routed}] decap cells lost in routing"
}

# Report the wire by layer
report_wire_length -summary

# Write the database, the DEF for sign-off and the netlist without the pad ring's layout cells and
# the fill. They are written ahead of extraction, which drops the router's patches from the database,
# so the stage has nothing left to save.
write_db $design_output
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master $fill_masters $decap_masters] $base.v
set design_output ""

# Report slack on extracted wires. The bond pads leave the ports' nets first, in memory only, because
# extraction counts their pins' metal on six layers as wire (1.64 pF on each port), which slows every
# input by 2.2 ns behind the board's driver and which sign-off's extraction does not count.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $bond_pad_master} {
            $iterm disconnect
        }
    }
}
extract_parasitics -ext_model_file $views/rcx_patterns.rules {*}$extraction_options
report_slow_slack route "extraction"
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        puts [format "route: %s wns %.3f ns tns %.3f ns hold %.3f ns" $scene [worst_slack -max -scene $scene] \
            [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        report_checks -scenes $scene -path_delay max -group_path_count 5 > $report_dir/routed_setup_$scene.txt
        report_checks -scenes $scene -path_delay min -group_path_count 5 > $report_dir/routed_hold_$scene.txt
    }
}

# Report insertion delay and skew of the routed trees
set listing [open $report_dir/clock_tree_routed.txt w]
puts $listing "# Routed clock trees at the slow corner of func, on extracted wires, written by flow/route.tcl"
report_clock_trees route $listing {clk_core smp_clk spi_sclk}
close $listing
