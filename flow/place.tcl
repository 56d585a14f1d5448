# Global and detailed placement

# Spread the cells for wire length and timing, each unit within its region. The placer leaves the
# netlist alone, because its own buffering strung the core reset through a chain of 50 buffers.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# Buffer long and heavy nets, the scan enable and resets among them
estimate_parasitics -placement
repair_design

# New buffers join no group, and a region keeps out all cells but its own. Let each new cell join
# the group that all its neighbours share, so that the legalizer keeps it beside them.
set adopted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master isPad]} {
        continue
    }
    set groups {}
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
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
        incr adopted
    }
}
puts "place: $adopted new cells joined their neighbours' region"

# Legalize in the rows and take the supply pins of new cells
detailed_placement
global_connect
check_placement

# Write the DEF for sign-off and the netlist, without the cells that only the pad ring's layout needs,
# for the equivalence check
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master] $base.v
