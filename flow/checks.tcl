# Checks and reports on the placed design

set report_dir [file join [file dirname $design_input] reports]
file mkdir $report_dir
set failures {}

# Check that each mode constrains every endpoint and every clock
foreach mode $modes {
    set_mode $mode
    check_setup -verbose > $report_dir/check_setup_$mode.txt
    if {[file size $report_dir/check_setup_$mode.txt] > 0} {
        lappend failures "constraints of $mode leave gaps, see check_setup_$mode.txt"
    }
    puts "checks: constraints of $mode read"
}

# Check each SRAM: placed and fixed, R0 or MX, on the grid, inside the L and clear of the others
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sram_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name stands in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend failures "$name reaches into the notch"
    }
    foreach {other other_box} $sram_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "$name overlaps $other"
        }
    }
    lappend sram_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [expr {[llength $sram_boxes] / 2}] SRAMs checked"

# Check that every supply pin has its net and every net reaches the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.txt} message]} {
        lappend failures "$net grid: $message"
    }
}
puts "checks: supply pins checked"

# Report utilization over the L
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set notch_area [expr {double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)}]
set l_area [expr {double([$core dx]) * [$core dy] - $notch_area}]
set utilization [expr {($cell_area + $sram_area) / $l_area}]

# Report slack at each corner of each mode on placement wires
estimate_parasitics -placement
set lines [list \
    [format "utilization_over_l %.3f" $utilization] \
    [format "cell_area_um2 %.0f" [expr {$cell_area / ($dbu * $dbu)}]] \
    [format "sram_area_um2 %.0f" [expr {$sram_area / ($dbu * $dbu)}]]]
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        set wns [worst_slack -max -scene $scene]
        set tns [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        lappend lines [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $scene $wns $tns $hold]
        report_checks -scenes $scene -path_delay max -group_path_count 5 > $report_dir/setup_$scene.txt
        report_checks -scenes $scene -path_delay min -group_path_count 5 > $report_dir/hold_$scene.txt
    }
}

# Count the registers that rst_n resets in each mode, beyond those that it resets directly. In func and
# bist any such register is reached through the test bypass of a reset synchronizer.
foreach mode $modes {
    set_mode $mode
    set bypassed {}
    foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -scenes ${mode}_[lindex $corners 0]] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![regexp {^(.*)/(RESET_B|SET_B)$} $pin -> register]} {
            continue
        }
        set direct 0
        foreach unit $reset_direct_units {
            if {[string match u_core.$unit.* $register]} {
                set direct 1
            }
        }
        if {!$direct} {
            lappend bypassed $register
        }
    }
    set listing [open $report_dir/reset_bypass_$mode.txt w]
    puts $listing [join [lsort $bypassed] \n]
    close $listing
    lappend lines [format "%s rst_n_bypass_registers %d" $mode [llength $bypassed]]
}

set summary [open $report_dir/summary.txt w]
puts $summary [join $lines \n]
close $summary
foreach line $lines {
    puts "checks: $line"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "checks: FAIL $failure"
    }
    error "checks: [llength $failures] failures on the placed design"
}
puts "checks: placed design passes"
