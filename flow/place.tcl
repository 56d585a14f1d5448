# Placement and repair before the clock tree

# Print the worst setup slack of each mode at the slow corner
proc report_slow_slack {step} {
    global modes corners
    foreach mode $modes {
        set scene ${mode}_[lindex $corners 0]
        puts [format "place: %s, %s wns %.3f ns tns %.3f ns" $step $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
}

# Put each cell without a group, as those that repair adds, into the group of the region that it stands
# in, or else into the one group that all its neighbours share. The legalizer keeps every region to its
# own group and would push such a cell out to the nearest free row, hundreds of microns away.
proc join_regions {} {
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
    puts "place: $joined cells joined a region"
}

# Spread the cells for wire length and timing, each unit within its region. The placer leaves the
# netlist alone, because its own buffering strung the core reset through a chain of 50 buffers.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_slow_slack "global placement"

# Buffer and size for the slew, capacitance and fanout limits of the library
repair_design
join_regions
detailed_placement
estimate_parasitics -placement
report_slow_slack "design repair"

# Repair setup, with the constraints of every mode loaded
repair_timing -setup
join_regions
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_slow_slack "timing repair"

# Write the DEF for sign-off and the netlist, without the cells that only the pad ring's layout needs,
# for the equivalence check
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master] $base.v
