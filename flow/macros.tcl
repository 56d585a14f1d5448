# SRAM stacks, slice channels and the north-west units

# Place one SRAM with its lower left corner at x y
proc place_sram {name x y orientation} {
    global block dbu
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s %s at (%.2f, %.2f)" $name $orientation $x $y]
}

# Each quarter's SRAMs stand against one edge and stack away from a start line. The north-west stack
# hangs from the top of the arm, so that the units kept there get one band next to the hub.
set quarter_layout [dict create \
    hub [list $core_x [expr {$notch_y - $sram_gap / 2}] -1 $notch_x] \
    north_west [list $core_x [expr {$core_top - $sram_halo}] -1 $notch_x] \
    south_east [list $notch_x [expr {$core_y + $sram_halo}] 1 $core_right]]

# Stack the pairs, pins facing the channel between them, and give each slice its share of the channel
set region_boxes [dict create]
set region_units [dict create]
set stack_bottom [dict create]
set stack_top [dict create]
dict for {quarter pairs} $sram_pairs {
    lassign [dict get $quarter_layout $quarter] x edge direction arm_right
    foreach pair $pairs {
        lassign $pair lower upper channel
        set lower_height [lindex [sram_size $lower] 1]
        set upper_height [expr {$upper eq "" ? 0.0 : [lindex [sram_size $upper] 1]}]
        set pair_height [expr {$lower_height + $channel + $upper_height}]
        if {$direction > 0} {
            set bottom [expr {$core_y + [snap_up [expr {$edge - $core_y}] $row_height]}]
            set edge [expr {$bottom + $pair_height + $sram_gap}]
        } else {
            set bottom [expr {$core_y + floor(($edge - $pair_height - $core_y) / $row_height) * $row_height}]
            set edge [expr {$bottom - $sram_gap}]
        }

        # Keep the gap to the pair before clear of logic. At 128 taps the placer filled the gap between FB
        # SRAMs 2 and 3 to a density of 0.46 with sequencer and output FIFO cells, whose wires left by the
        # gap's west end, where the global router ran short of tracks and dropped four clock trunks' rule
        # (run repair-128a).
        if {[dict exists $stack_bottom $quarter]} {
            if {$direction > 0} {
                set gap_box [list $x [dict get $stack_top $quarter] [expr {$x + $widest_sram}] $bottom]
            } else {
                set gap_box [list $x [expr {$bottom + $pair_height}] [expr {$x + $widest_sram}] \
                    [dict get $stack_bottom $quarter]]
            }
            create_blockage -soft -region $gap_box
            puts [format "macros: %s gap (%.2f, %.2f) to (%.2f, %.2f) kept clear of logic" $quarter {*}$gap_box]
        }
        if {![dict exists $stack_bottom $quarter] || $bottom < [dict get $stack_bottom $quarter]} {
            dict set stack_bottom $quarter $bottom
        }
        if {![dict exists $stack_top $quarter] || $bottom + $pair_height > [dict get $stack_top $quarter]} {
            dict set stack_top $quarter [expr {$bottom + $pair_height}]
        }

        # Turn a lone SRAM at the foot of a hanging stack pins down, so that its channel opens into the
        # band below it instead of ending at the back of the next SRAM up
        if {$upper eq "" && $direction < 0} {
            set channel_bottom $bottom
            set channel_top [expr {$bottom + $channel}]
            place_sram $lower $x $channel_top R0
        } else {
            set channel_bottom [expr {$bottom + $lower_height}]
            set channel_top [expr {$channel_bottom + $channel}]
            place_sram $lower $x $bottom MX
            if {$upper ne ""} {
                place_sram $upper $x $channel_top R0
            }
        }

        # Share the channel by slice area, the lower slice against the lower SRAM's pins
        set arm_left [expr {$quarter eq "south_east" ? $notch_x : $core_x}]
        set lower_unit [unit_of "$lower."]
        set split $channel_top
        if {$upper ne ""} {
            set upper_unit [unit_of "$upper."]
            set lower_area [dict get $unit_area $lower_unit]
            set share [expr {$lower_area / ($lower_area + [dict get $unit_area $upper_unit])}]
            set share [expr {min(0.85, max(0.15, $share))}]
            set split [expr {$channel_bottom + [snap_up [expr {$share * $channel}] $row_height]}]
            dict set region_boxes $upper_unit [list [list $arm_left $split $arm_right $channel_top]]
            dict set region_units $upper_unit [list $upper_unit]
        }
        dict set region_boxes $lower_unit [list [list $arm_left $channel_bottom $arm_right $split]]
        dict set region_units $lower_unit [list $lower_unit]

        # Keep the channel's open ends clear for the wires that leave it
        set mouths [list [expr {$x + $widest_sram - $mouth_width}]]
        if {$x > $core_x} {
            lappend mouths $x
        }
        foreach mouth $mouths {
            set mouth_box [list $mouth $channel_bottom [expr {$mouth + $mouth_width}] $channel_top]
            create_blockage -soft -region $mouth_box
        }
    }
}

# Cut the rows under and beside the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep the north-west units in the band between the hub and the arm's lowest SRAM
set band_top [expr {[dict get $stack_bottom north_west] - $sram_halo}]
set band_area 0.0
foreach unit $north_west_units {
    set band_area [expr {$band_area + [dict get $unit_area u_core.$unit]}]
}
set band_needed [expr {$band_area * $growth / ($channel_density * $arm)}]
if {$band_top - $notch_y < $band_needed} {
    error [format "macros: the north-west units need %.0f um below the SRAMs, and %.0f um are left" \
        $band_needed [expr {$band_top - $notch_y}]]
}
puts [format "macros: north-west units in a band of %.0f um, %.0f um of it needed" \
    [expr {$band_top - $notch_y}] $band_needed]
set north_west_boxes [list [list $core_x $notch_y $notch_x $band_top]]
dict set region_boxes north_west_units $north_west_boxes
dict set region_units north_west_units [lmap unit $north_west_units {string cat u_core. $unit}]

# Keep the notch-band units between the south-east stack and the notch, beside the inner corner
set notch_band_bottom [expr {$core_y + [snap_up [expr {[dict get $stack_top south_east] + $sram_halo - $core_y}] \
    $row_height]}]
set notch_band_area 0.0
foreach unit $notch_band_units {
    set notch_band_area [expr {$notch_band_area + [dict get $unit_area u_core.$unit]}]
}
set notch_band_needed [expr {$notch_band_area * $growth / ($channel_density * $arm)}]
if {$notch_y - $notch_band_bottom < $notch_band_needed} {
    error [format "macros: the notch-band units need %.0f um above the south-east SRAMs, and %.0f um are left" \
        $notch_band_needed [expr {$notch_y - $notch_band_bottom}]]
}
puts [format "macros: notch-band units in a band of %.0f um, %.0f um of it needed" \
    [expr {$notch_y - $notch_band_bottom}] $notch_band_needed]
dict set region_boxes notch_band_units [list [list $notch_x $notch_band_bottom $core_right $notch_y]]
dict set region_units notch_band_units [lmap unit $notch_band_units {string cat u_core. $unit}]

# Keep the core reset synchronizer at the inner corner of the L, clear of the SRAMs and the other regions.
# Its registers have no other pull, so the placer could leave them at a far edge of the die.
set corner [list [expr {$notch_x - $corner_box}] [expr {$notch_y - $corner_box}] $notch_x $notch_y]
lassign $corner corner_x1 corner_y1 corner_x2 corner_y2
set occupied [lmap sram $srams {
    set box [$sram getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]
dict for {label boxes} $region_boxes {
    lappend occupied {*}$boxes
}
foreach box $occupied {
    lassign $box x1 y1 x2 y2
    if {$x1 < $corner_x2 && $corner_x1 < $x2 && $y1 < $corner_y2 && $corner_y1 < $y2} {
        error [format "macros: the box at the inner corner overlaps (%.2f, %.2f) (%.2f, %.2f)" $x1 $y1 $x2 $y2]
    }
}
dict set region_boxes inner_corner_units [list $corner]
dict set region_units inner_corner_units [lmap unit $corner_units {string cat u_core. $unit}]

# Make a region and group for each slice and for the units kept in the north-west arm and at the corner
set unit_groups [dict create]
dict for {label boxes} $region_boxes {
    set name [string map {. _ [ _ ] _} $label]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach unit [dict get $region_units $label] {
        dict set unit_groups $unit $group
    }
}

# Put each unit's cells, found by the names that synthesis gave them, into its group
set grouped [dict create]
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {![[$inst getMaster] isBlock] && [dict exists $unit_groups $unit]} {
        [dict get $unit_groups $unit] addInst $inst
        dict incr grouped $unit
    }
}
dict for {label boxes} $region_boxes {
    set region_area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set cells 0
    set area 0.0
    foreach unit [dict get $region_units $label] {
        if {![dict exists $grouped $unit]} {
            error "macros: no cells found for $unit"
        }
        incr cells [dict get $grouped $unit]
        set area [expr {$area + [dict get $unit_area $unit]}]
    }
    puts [format "macros: %-26s %6d cells in %7.0f um2, %3.0f%% full after growth" \
        $label $cells $region_area [expr {100 * $area * $growth / $region_area}]]
}
