# Placement and repair before the clock tree

source flow/procs.tcl

# Spread the cells for wire length and timing, each unit within its region. The placer leaves the
# netlist alone, because its own buffering strung the core reset through a chain of 50 buffers.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$place_options
estimate_parasitics -placement
report_slow_slack place "global placement"

# Move each SRAM's BIST pattern register to the middle of the SRAM's pin edge, just inside its channel.
# The register drives all 64 A_BIST_DIN pins along an edge of 776 um, and from the edge's end its
# buffering became a chain of 15 buffers with hold cells in series, which missed setup by 0.083 ns with
# the metal fill at 128 taps (layout repair-128c).
set pattern_flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set at [string first local_bist_pattern $name]
    if {$at > 0} {
        dict set pattern_flops [string range $name 0 $at-1] $inst
    }
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    if {![dict exists $pattern_flops $prefix]} {
        error "place: no BIST pattern register beside [$macro getName]"
    }
    set flop [dict get $pattern_flops $prefix]
    set xs {}
    foreach iterm [$macro getITerms] {
        if {[string match A_BIST_DIN* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [$box yMin]
        }
    }
    set box [$macro getBBox]
    set step [expr {round(($sram_halo + [lindex $track_pitch 1] * 9) * $dbu)}]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $step}]
    } else {
        set y [expr {[$box yMin] - $step - [[$flop getMaster] getHeight]}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [[$flop getMaster] getWidth] / 2}]
    $flop setLocation $x $y
    puts [format "place: %s to (%.2f, %.2f)" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Buffer and size for the slew, capacitance and fanout limits of the library
repair_design
join_regions place
detailed_placement
estimate_parasitics -placement
report_slow_slack place "design repair"

# Repair setup, with the constraints of every mode loaded
repair_timing -setup
join_regions place
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_slow_slack place "timing repair"

# Write the DEF for sign-off and the netlist, without the cells that only the pad ring's layout needs,
# for the equivalence check
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master] $base.v
