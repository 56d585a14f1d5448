# Power grid

# Join the cells' and SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the grid and all routing out of the notch, beyond the band that the ring takes along its edges
set ring_band [expr {$ring_core_offset + 2 * ($ring_width + $ring_spacing)}]
set notch_keepout [list [expr {$notch_x + $ring_band}] [expr {$notch_y + $ring_band}] \
    [expr {$die_width - $row_start}] [expr {$die_height - $row_start}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    create_obstruction -region $notch_keepout -layer $layer
}

# Ring around the core, fed from the core supply pads, with straps over the cell rails
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
# Stop the cell rails at the core's edge. Joined to the ring, the rails beside the SRAMs near the west
# pads carried the SRAMs' current from the ring to the first straps, up to 1.5 times their current limit.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross every SRAM with Metal5 straps that pick up its upright Metal4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Keep the core straps out of the band along the notch that the ring's legs take, where a strap
# would overlap the other net's leg. The obstructions go once the grid is drawn.
set band_obstructions [list \
    [create_obstruction -layer TopMetal2 \
        -region [list $notch_x $notch_y [expr {$core_right + $ring_band}] [expr {$notch_y + $ring_band}]]] \
    [create_obstruction -layer TopMetal1 \
        -region [list $notch_x $notch_y [expr {$notch_x + $ring_band}] [expr {$core_top + $ring_band}]]]]

pdngen

foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Close the ring along the notch's two edges. Each leg copies the cross-section of the ring's side
# that faces the same way (east and north), moved onto the notch edge, so the nets keep their order.
set corner_shift_x [expr {round(($core_right - $notch_x) * $dbu)}]
set corner_shift_y [expr {round(($core_top - $notch_y) * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set east_side {}
    set north_side {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "TopMetal1" && ($east_side eq "" || [lindex $box 0] > [lindex $east_side 0])} {
                set east_side $box
            }
            if {$layer eq "TopMetal2" && ($north_side eq "" || [lindex $box 1] > [lindex $north_side 1])} {
                set north_side $box
            }
        }
    }
    lassign $east_side east_x1 east_y1 east_x2 east_y2
    lassign $north_side north_x1 north_y1 north_x2 north_y2
    set leg_x1 [expr {$east_x1 - $corner_shift_x}]
    set leg_x2 [expr {$east_x2 - $corner_shift_x}]
    set leg_y1 [expr {$north_y1 - $corner_shift_y}]
    set leg_y2 [expr {$north_y2 - $corner_shift_y}]
    set legs [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $legs [[$block getTech] findLayer TopMetal1] $leg_x1 $leg_y1 $leg_x2 $north_y2 RING
    odb::dbSBox_create $legs [[$block getTech] findLayer TopMetal2] $leg_x1 $leg_y1 $east_x2 $leg_y2 RING
    puts [format "pdn: %s ring legs at x %.2f and y %.2f along the notch" $net_name \
        [expr {$leg_x1 / double($dbu)}] [expr {$leg_y1 / double($dbu)}]]
}

# Join the legs to the ring and straps that they cross
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name notch_legs
add_pdn_connect -grid notch_legs -layers {TopMetal1 TopMetal2}
pdngen

# Take the TopVia2 arrays out from under the bond pads. The grid joins each supply bond pad's TopMetal1
# and TopMetal2 with a 70 x 70 um array, and the kit's recommended rules allow no TopVia2 under the
# passivation opening (Pad.kR) nor one without 1.4 um of TopMetal1 around it there (Pad.gR). Each bond pad
# still meets its pad cell's supply terminal on every metal by abutment.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad_master} {
        lappend bond_pads [$inst getBBox]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [set via [$shape getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                continue
            }
            foreach pad $bond_pads {
                if {[$shape xMin] < [$pad xMax] && [$pad xMin] < [$shape xMax] &&
                    [$shape yMin] < [$pad yMax] && [$pad yMin] < [$shape yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed TopVia2 arrays taken from under [llength $bond_pads] bond pads"
if {$removed != 12} {
    error "pdn: expected a TopVia2 array under each of the 12 supply bond pads, found $removed"
}

# Take the grid's TopVia2 arrays off the joins that the pad-ring cells make themselves. Where one of a
# cell's supply pins has TopMetal1 and TopMetal2 shapes that overlap, the cell joins the two layers
# there with its own TopVia2 array: the VDD pad does so over its VDD rail, under its TopMetal2 pin. A
# grid array drawn over it at the grid's pitch lands across the cell's cuts, and the merged cuts break
# the kit's TopVia2 width and spacing rules (TV2.a, TV2.b). Sign-off takes the pads as black boxes and
# does not see that; make blackbox-drc does. The grid's straps on each layer still meet the pin.
set cell_joins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]]} {
        continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set shapes [dict create TopMetal1 {} TopMetal2 {}]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                if {[dict exists $shapes $layer]} {
                    set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    $transform apply $rect
                    dict lappend shapes $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        foreach lower [dict get $shapes TopMetal1] {
            foreach upper [dict get $shapes TopMetal2] {
                set x1 [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set y1 [expr {max([lindex $lower 1], [lindex $upper 1])}]
                set x2 [expr {min([lindex $lower 2], [lindex $upper 2])}]
                set y2 [expr {min([lindex $lower 3], [lindex $upper 3])}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend cell_joins [list [$inst getName] $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
set removed_from {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [set via [$shape getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                continue
            }
            foreach join $cell_joins {
                lassign $join inst_name x1 y1 x2 y2
                if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
                    puts [format "pdn: TopVia2 array of %s at (%.2f, %.2f) taken off the cell join of %s" $net_name \
                        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] $inst_name]
                    odb::dbSBox_destroy $shape
                    lappend removed_from $inst_name
                    break
                }
            }
        }
    }
}
set vdd_pads [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $vdd_pad_master ? [$inst getName] : [continue]}
}]]
puts "pdn: [llength $removed_from] TopVia2 arrays taken off [llength $cell_joins] joins in the pad-ring cells"
if {[lsort $removed_from] ne $vdd_pads} {
    error "pdn: expected one TopVia2 array on each VDD pad's join ($vdd_pads), found them on [lsort $removed_from]"
}

# Stop on any part of the grid that is not joined to the rest
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
