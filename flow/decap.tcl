# Decap by region

# Solve the static drop of VDD with the supply pads as sources, to rank the free sites
set supply_volts $slow_supply_volts
set sources_file $report_dir/decap_sources.txt
set sources [open $sources_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $vdd_pad_master} {
        set box [$inst getBBox]
        puts $sources [format "%.2f, %.2f, 10, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $supply_volts]
    }
}
close $sources
set drop_file $report_dir/decap_drop.csv
analyze_power_grid -net VDD -corner [lindex $modes 0]_[lindex $corners 0] -vsrc $sources_file -voltage_file $drop_file

# Take the worst drop in each tile of the die
set tile [expr {round($decap_tile * $dbu)}]
set drop [dict create]
set csv [open $drop_file]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set key [expr {int($x * $dbu) / $tile}],[expr {int($y * $dbu) / $tile}]
    set value [expr {$supply_volts - $volts}]
    if {![dict exists $drop $key] || [dict get $drop $key] < $value} {
        dict set drop $key $value
    }
}
close $csv

# Find the regions: the L's hub and arms, and a strap pitch around each SRAM
set rows [$block getRows]
set core_box [list 1e12 1e12 -1e12 -1e12]
foreach row $rows {
    set box [$row getBBox]
    set core_box [list [expr {min([lindex $core_box 0], [$box xMin])}] [expr {min([lindex $core_box 1], [$box yMin])}] \
        [expr {max([lindex $core_box 2], [$box xMax])}] [expr {max([lindex $core_box 3], [$box yMax])}]]
}
lassign $core_box core_left core_bottom core_right core_top
set notch_x [expr {($core_left + $core_right) / 2}]
set notch_y [expr {($core_bottom + $core_top) / 2}]
set margin [expr {round($sram_strip_margin * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set box [$inst getBBox]
        lappend strips [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc region_at {x y} {
    global strips notch_x notch_y
    foreach box $strips {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return sram
        }
    }
    if {$x < $notch_x} {
        return [expr {$y < $notch_y ? "hub" : "north-west"}]
    }
    return south-east
}

# Collect the free runs of sites in each row, less the band kept for the repair after routing
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_cells [dict create]
proc take_rows {left bottom right top} {
    global row_cells row_height core_bottom
    set first [expr {($bottom - $core_bottom) / $row_height}]
    set last [expr {($top - $core_bottom + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend row_cells $index [list $left $right]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        take_rows [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        take_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# Soft blockages keep logic out of the SRAM gaps and channel mouths while it is placed. Decap has no
# signal pin, so it may fill them.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    take_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set band [expr {$decap_band_sites * $site_width}]
set strip_band [expr {$decap_strip_band_sites * $site_width}]
set widths [dict create]
foreach master $decap_masters {
    dict set widths $master [[[ord::get_db] findMaster $master] getWidth]
}
set narrowest [tcl::mathfunc::min {*}[dict values $widths]]
set runs {}
foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    set index [expr {($y - $core_bottom) / $row_height}]
    set taken [expr {[dict exists $row_cells $index] ? [lsort -integer -index 0 [dict get $row_cells $index]] : {}}]
    set start [$box xMin]
    foreach cell [concat $taken [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell left right
        set run_band [expr {[region_at [expr {($start + min($left, [$box xMax])) / 2}] $y] eq "sram" ? $strip_band : $band}]
        set from [expr {$start + $run_band}]
        set from [expr {[$box xMin] + ($from - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
        set to [expr {min($left, [$box xMax]) - $run_band}]
        set to [expr {[$box xMin] + ($to - [$box xMin]) / $site_width * $site_width}]
        if {$to - $from >= $narrowest} {
            set key [expr {(($from + $to) / 2) / $tile}],[expr {$y / $tile}]
            set value [expr {[dict exists $drop $key] ? [dict get $drop $key] : 0.0}]
            lappend runs [list $value [region_at [expr {($from + $to) / 2}] $y] $from $to $y [$row getOrient]]
        }
        set start [expr {max($start, $right)}]
    }
}
puts [format "decap: %d free runs of at least %.2f um beside a band of %d sites, %d in the SRAM strips" [llength $runs] \
    [expr {double($narrowest) / $dbu}] $decap_band_sites $decap_strip_band_sites]

# Fill each region's runs from the worst drop down, until the region holds its share
set capacitance [dict create]
foreach master $decap_masters value $decap_capacitance_ff {
    dict set capacitance $master [expr {$value / 1e6}]
}
set placed [dict create]
set decap_cells {}
# Count each cell in the region of its centre, as the droop check does, so that a run across a
# region's edge fills both regions by their own targets
foreach run [lsort -real -decreasing -index 0 $runs] {
    lassign $run value run_region from to y orient
    set x $from
    foreach master $decap_masters {
        set width [dict get $widths $master]
        while {$x + $width <= $to} {
            set region [region_at [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
            lassign [expr {[dict exists $placed $region] ? [dict get $placed $region] : {0 0.0}}] cells have
            if {$have >= [dict get $decap_target_nf $region]} {
                set x [expr {$x + $width}]
                continue
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] decap_[llength $decap_cells]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
            lappend decap_cells $inst
            dict set placed $region [list [expr {$cells + 1}] [expr {$have + [dict get $capacitance $master]}]]
        }
    }
}
global_connect
check_placement

# Keep the wired decap under dont_touch. The detailed router's antenna cure otherwise removes a decap
# cell that stands where it wants a diode, and says nothing of it.
foreach inst $decap_cells {
    $inst setDoNotTouch 1
}

# Report each region's decap, and stop where a region falls short of its need
set short {}
foreach region [dict keys $decap_target_nf] {
    lassign [expr {[dict exists $placed $region] ? [dict get $placed $region] : {0 0.0}}] cells have
    puts [format "decap: %-10s %6d cells %.3f nF (target %.3f nF, need %.3f nF)" $region $cells $have \
        [dict get $decap_target_nf $region] [dict get $decap_needed_nf $region]]
    if {$have < [dict get $decap_needed_nf $region]} {
        lappend short $region
    }
}
if {[llength $short]} {
    error "decap: too few free sites for the need of $short"
}
