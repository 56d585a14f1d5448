# Die, L-shaped core, rows and tracks

# Find a site in the libraries read
proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "floorplan: no site $name in the libraries"
}

# Return a master's area in square microns
proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Name the unit that holds an instance, a slice or a unit of the core, from the path in its name
proc unit_of {name} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^(u_core[./](?:g_f[fb]\[\d+\][./]u_slice|u_[a-z0-9_]+))[./]} $plain -> unit]} {
        return [string map {/ .} $unit]
    }
    return ""
}

# Round a length up to a whole number of steps
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Read the row grid
set core_site [find_site $row_site]
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

# Sum cells by unit, and the growth from the scan flops still to come
set cell_area 0.0
set scan_growth 0.0
set unit_area [dict create]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} {
        continue
    }
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    }
}
set sram_area 0.0
foreach sram $srams {
    set sram_area [expr {$sram_area + [master_area [$sram getMaster]]}]
}

# Grow each unit as the whole design grows through scan, clock tree and repair
set growth [expr {(1.0 + $scan_growth / $cell_area) * (1.0 + $growth_allowance)}]
set grown_cell_area [expr {$cell_area * $growth}]
set needed_l_area [expr {($grown_cell_area + $sram_area) / $utilization_target}]
puts [format "floorplan: %.0f um2 of cells, %.0f more for scan, %.0f after growth, %.0f of SRAM" \
    $cell_area $scan_growth $grown_cell_area $sram_area]

# Sort the SRAMs into the three quarters of the L
set coefficient_srams {}
set capture_srams {}
foreach sram $srams {
    set name [string map {\\ {}} [$sram getName]]
    if {[[$sram getMaster] getName] eq $capture_sram_master} {
        lappend capture_srams $name
    } else {
        lappend coefficient_srams $name
    }
}
set ff_srams [lsort -dictionary [lsearch -all -inline -regexp $coefficient_srams {g_ff\[}]]
set fb_srams [lsort -dictionary [lsearch -all -inline -regexp $coefficient_srams {g_fb\[}]]
set north_west_count [expr {([llength $fb_srams] + 1) / 2}]
set north_west_srams [lrange $fb_srams 0 $north_west_count-1]
set south_east_srams [lrange $fb_srams $north_west_count end]

# Pair the capture SRAM with a lone north-west SRAM, at the foot of that stack beside dfe_regs, which
# reads the capture out. At 192 taps the south-east arm held four SRAMs and dfe_combine's band, and
# twice its stack set the core's height instead of the area (route-192d).
if {[llength $north_west_srams] % 2} {
    set north_west_srams [concat [lrange $north_west_srams 0 end-1] $capture_srams [lindex $north_west_srams end]]
} else {
    set south_east_srams [concat $capture_srams $south_east_srams]
}
set quarter_srams [dict create hub $ff_srams north_west $north_west_srams south_east $south_east_srams]
puts "floorplan: hub $ff_srams"
puts "floorplan: north-west [dict get $quarter_srams north_west]"
puts "floorplan: south-east [dict get $quarter_srams south_east]"

# Return an SRAM's width and height in microns
proc sram_size {name} {
    global block dbu
    set master [[$block findInst $name] getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Fix the arm width by the widest SRAM and its corridor
set widest_sram 0.0
foreach name [concat $coefficient_srams $capture_srams] {
    set widest_sram [expr {max($widest_sram, [lindex [sram_size $name] 0])}]
}
set arm [snap_up [expr {max($arm_width, $widest_sram + $corridor_min)}] $site_width]

# Pair the SRAMs of each quarter with a channel sized for the two slices it holds
set sram_pairs [dict create]
set quarter_height [dict create]
set stack_height 0.0
dict for {quarter names} $quarter_srams {
    set pairs {}
    set height 0.0
    foreach {lower upper} $names {
        set slices_area [dict get $unit_area [unit_of "$lower."]]
        if {$upper ne ""} {
            set slices_area [expr {$slices_area + [dict get $unit_area [unit_of "$upper."]]}]
        }
        set channel [expr {max($channel_min, $slices_area * $growth / ($channel_density * $arm))}]
        set channel [snap_up $channel $row_height]
        lappend pairs [list $lower $upper $channel]
        set pair_height [expr {[lindex [sram_size $lower] 1] + $channel}]
        if {$upper ne ""} {
            set pair_height [expr {$pair_height + [lindex [sram_size $upper] 1]}]
        }
        set height [expr {$height + $pair_height + ($height > 0 ? $sram_gap : 0)}]
    }

    # Leave half a gap at the quarter's edge and a row for each pair, as the stack snaps to the rows
    set height [expr {$height + $sram_gap / 2 + [llength $pairs] * $row_height}]
    dict set sram_pairs $quarter $pairs
    dict set quarter_height $quarter $height
    set stack_height [expr {max($stack_height, $height)}]
    puts [format "floorplan: %s stack %.1f um" $quarter $height]
}

# Leave room above the south-east stack for the notch-band units, with a row to spare
set notch_band_area 0.0
foreach unit $notch_band_units {
    set notch_band_area [expr {$notch_band_area + [dict get $unit_area u_core.$unit]}]
}
set notch_band_height [expr {$notch_band_area * $growth / ($channel_density * $arm) + $sram_halo + $row_height}]
set stack_height [expr {max($stack_height, [dict get $quarter_height south_east] + $notch_band_height)}]
puts [format "floorplan: south_east stack with the notch band %.1f um" \
    [expr {[dict get $quarter_height south_east] + $notch_band_height}]]

# Take the core height from the area at the target utilization, or from the tallest SRAM stack
set area_height [expr {$needed_l_area / (1.5 * $arm)}]
set half_rows [expr {int(ceil(max($area_height / 2.0, $stack_height) / $row_height))}]

# Keep a frozen outline's height, which the SRAM stacks must fit
if {$frozen_core_height ne ""} {
    set frozen_rows [expr {int(round($frozen_core_height / 2.0 / $row_height))}]
    if {$frozen_rows * $row_height < $stack_height} {
        error [format "floorplan: the SRAM stacks need %.1f um, more than the frozen half height of %.1f um" \
            $stack_height [expr {$frozen_rows * $row_height}]]
    }
    puts [format "floorplan: frozen core height %.2f um, where the area at the target asks for %.2f um" \
        [expr {2 * $frozen_rows * $row_height}] [expr {2 * $half_rows * $row_height}]]
    set half_rows $frozen_rows
}
set half_height [expr {$half_rows * $row_height}]
set core_width [expr {2 * $arm}]
set core_height [expr {2 * $half_height}]
set l_area [expr {$core_width * $core_height - $arm * $half_height}]
puts [format "floorplan: arms %.2f um wide, L %.2f x %.2f um, %.0f um2 (%.0f from area, %.0f from SRAMs)" \
    $arm $core_width $core_height $l_area $area_height [expr {2 * $stack_height}]]

# Widen the channels into the height that the area leaves in each quarter, past its stack, its band of
# other units and a gap, so that the slices spread and leave rows beside the SRAMs free for decap. At
# 192 taps the slices filled the rows within a strap pitch of the SRAMs at the channel density, and those
# rows held 1.04 times their decap need (route-192d). The 128-tap floorplan keeps its channels.
if {$channels_fill_quarters} {
    set band_units [dict create north_west $north_west_units south_east $notch_band_units hub {}]
    set placed_units [concat $north_west_units $notch_band_units $corner_units]
    dict for {unit area} $unit_area {
        if {$unit eq "" || [regexp {g_f[fb]\[} $unit] || $unit eq "u_core.u_capture"} {
            continue
        }
        if {[string range $unit 7 end] ni $placed_units} {
            dict lappend band_units hub [string range $unit 7 end]
        }
    }
    dict for {quarter pairs} $sram_pairs {
        set band_area 0.0
        foreach unit [dict get $band_units $quarter] {
            set band_area [expr {$band_area + [dict get $unit_area u_core.$unit]}]
        }
        set band [expr {$band_area * $growth / ($channel_density * $arm) + $sram_halo + $row_height}]
        set spare [expr {$half_height - [dict get $quarter_height $quarter] - $band - $sram_gap}]
        set channels 0.0
        foreach pair $pairs {
            set channels [expr {$channels + [lindex $pair 2]}]
        }
        if {$spare <= 0} {
            puts [format "floorplan: %s channels keep %.1f um, no height to spare past a band of %.1f um" \
                $quarter $channels $band]
            continue
        }
        set scale [expr {($channels + $spare) / $channels}]
        set widened {}
        foreach pair $pairs {
            lassign $pair lower upper channel
            lappend widened [list $lower $upper [expr {floor($channel * $scale / $row_height) * $row_height}]]
        }
        dict set sram_pairs $quarter $widened
        puts [format "floorplan: %s channels widened from %.1f um by %.1f um past a band of %.1f um, density %.2f" \
            $quarter $channels $spare $band [expr {$channel_density / $scale}]]
    }
}

# Size the die from the core and its ring, or from the pad rows
set io_site [find_site sg13g2_ioSite]
set pad_depth [expr {[$io_site getHeight] / double($dbu)}]
set pad_width [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set bond_pad_depth [expr {[[[ord::get_db] findMaster $bond_pad_master] getHeight] / double($dbu)}]
set io_offset [expr {$seal_ring_offset + $bond_pad_depth}]
set row_start [expr {$io_offset + $pad_depth}]

# Return the length that a side's pads need, with a filler site beside each supply pad
proc side_length {pads} {
    global pad_width supply_pad_clearance
    set pitch $pad_width
    foreach pad $pads {
        if {$pad in {VDD VSS IOVDD IOVSS}} {
            set pitch [expr {$pad_width + $supply_pad_clearance}]
        }
    }
    expr {[llength $pads] * $pitch}
}

# Centre the core, and move the pad rows out until every side's pads fit
set margin [expr {$row_start + $ring_clearance}]
set core_x [snap_up $margin $site_width]
set core_y [snap_up $margin $row_height]
while 1 {
    set die_width [expr {2 * $core_x + $core_width}]
    set die_height [expr {2 * $core_y + $core_height}]
    set notch_x [expr {$core_x + $arm}]
    set notch_y [expr {$core_y + $half_height}]
    set short_x [expr {max([side_length $pads_south] - ($die_width - 2 * $row_start), \
        [side_length $pads_north_west] - ($notch_x - $row_start), \
        [side_length $pads_north_east] - ($die_width - $row_start - $notch_x))}]
    set short_y [expr {max([side_length $pads_west] - ($die_height - 2 * $row_start), \
        [side_length $pads_east_below_notch] - ($notch_y - $row_start), \
        [side_length $pads_east_above_notch] - ($die_height - $row_start - $notch_y))}]
    if {$short_x <= 0 && $short_y <= 0} {
        break
    }
    if {$short_x > 0} {
        set core_x [snap_up [expr {$core_x + $short_x}] $site_width]
    }
    if {$short_y > 0} {
        set core_y [snap_up [expr {$core_y + $short_y}] $row_height]
    }
}
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
puts [format "floorplan: die %.2f x %.2f um, core from (%.2f, %.2f), notch above (%.2f, %.2f)" \
    $die_width $die_height $core_x $core_y $notch_x $notch_y]

# Draw the die and the L, whose northeast quarter stays empty
initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $core_x $core_y $core_right $core_y $core_right $notch_y \
        $notch_x $notch_y $notch_x $core_top $core_x $core_top]

# Lay tracks on the cells' grid
foreach layer $track_layers {
    lassign $track_pitch pitch_x pitch_y
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Keep the placer out of the notch, which has no rows
create_blockage -region [list $notch_x $notch_y $core_right $core_top]
