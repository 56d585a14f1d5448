# Pad ring

# Join the pad ring's supply pins to their nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and the bond pads. The kit gives no site for the corners,
# so one is made of the corner cell's size.
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $io_offset

# Queue the supply and ADC pads of each kind by name
set pad_masters {
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
    ADC sg13g2_IOPadAnalog
}
set pad_queue [dict create]
dict for {kind master} $pad_masters {
    dict set pad_queue $kind {}
}
foreach inst [$block getInsts] {
    dict for {kind master} $pad_masters {
        if {[[$inst getMaster] getName] eq $master} {
            dict lappend pad_queue $kind [$inst getName]
        }
    }
}
# Take the core supply pads named for the west ahead of those named for the south. The ring fills the
# west row and the north row west of the notch before the south row, and a package or board engineer
# finds a supply pad by the side in its name.
proc pad_side_rank {name} {
    expr {[string match *_south_* $name] ? 1 : 0}
}
proc compare_pads {first second} {
    set rank [expr {[pad_side_rank $first] - [pad_side_rank $second]}]
    expr {$rank ? $rank : [lsort -dictionary [list $first $second]] eq [list $first $second] ? -1 : 1}
}
dict for {kind names} $pad_queue {
    dict set pad_queue $kind [lsort -command compare_pads $names]
}

# Find a signal pad through the net of its port
proc signal_pad {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pads: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pads: no pad on port $port"
}

# Take the pad for one site: a port's own pad, or the next pad of a kind
proc take_pad {entry} {
    global pad_queue
    if {![dict exists $pad_queue $entry]} {
        return [signal_pad $entry]
    }
    set names [dict get $pad_queue $entry]
    if {![llength $names]} {
        error "pads: more $entry sites than $entry pads"
    }
    dict set pad_queue $entry [lrange $names 1 end]
    return [lindex $names 0]
}

# Spread a side's pads evenly between two points of its row
proc place_side {row pads low high} {
    global pad_width
    set pitch [expr {($high - $low) / [llength $pads]}]
    set index 0
    foreach entry $pads {
        set location [expr {round($low + $index * $pitch + ($pitch - $pad_width) / 2)}]
        place_pad -row $row -location $location [take_pad $entry]
        incr index
    }
    puts [format "pads: %d on %s from %.0f to %.0f um, %.1f um apart" [llength $pads] $row $low $high $pitch]
}

place_side IO_WEST $pads_west $row_start [expr {$die_height - $row_start}]
place_side IO_NORTH $pads_north_west $row_start $notch_x
place_side IO_NORTH $pads_north_east $notch_x [expr {$die_width - $row_start}]
place_side IO_SOUTH $pads_south $row_start [expr {$die_width - $row_start}]
place_side IO_EAST $pads_east_below_notch $row_start $notch_y
place_side IO_EAST $pads_east_above_notch $notch_y [expr {$die_height - $row_start}]

# Check that every pad found a site
dict for {kind names} $pad_queue {
    if {[llength $names]} {
        error "pads: no site for $names"
    }
}

# Close the ring with corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment
global_connect

# Put a bond pad outside each pad cell, within the seal ring's offset. The ADC sites get none: their
# pad pin has no net, and a bond pad on it would join in the layout what the netlist leaves apart.
set pad_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [$master getType] ne "PAD_SPACER" && [$master getName] ne "sg13g2_IOPadAnalog"} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond $bond_pad_master -offset [list 5.0 [expr {-$bond_pad_depth}]] $pad_cells
puts "pads: [llength $pad_cells] bond pads"

# Put each port's terminal on the Metal5 shape of its pad pin, in place of the bond pad's
# TopMetal2 terminal, to keep signals below the supply layers
set top_signal_layer [[$block getTech] findLayer [lindex [split $signal_layers -] end]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set pad [signal_pad [$bterm getName]]
    set iterm [[$block findInst $pad] findITerm pad]
    set transform [[$block findInst $pad] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $top_signal_layer} {
                continue
            }
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_signal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
    if {![llength [$bterm getBPins]]} {
        error "pads: no [$top_signal_layer getName] shape on $pad/pad"
    }

    # The pad drives or receives the board directly, so repairs must leave this net alone
    [$bterm getNet] setDoNotTouch 1
}
remove_io_rows
