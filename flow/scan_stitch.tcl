# Scan chains by location

source flow/procs.tcl

set chain_count 4
set scan_inputs {smp_i[0] smp_i[1] smp_i[2] smp_i[3]}
set scan_outputs {out_soft[0] out_soft[1] out_soft[2] out_soft[3]}
set clock_ports {clk_core smp_clk spi_sclk}
set lockup_master sg13g2_dllrq_1
set select_master sg13g2_mux2_1
set tie_master sg13g2_tiehi

# Return the pad instance on a port
proc port_pad {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on port $port"
}

# Return the net that a pad drives into the core
proc core_input {port} {
    set net [[[port_pad $port] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "scan: the pad of $port drives nothing"
    }
    return $net
}

# Follow a net back through buffers, inverters and clock gates to a pad, and return the pad and the
# number of inversions on the way
proc trace_to_pad {net} {
    set inversions 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            return [list $inst $inversions]
        }
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list NULL $inversions]
        }
    }
}

# Sort the scan flops by clock, from the pad that each clock pin traces back to
set pad_clocks [dict create]
foreach port $clock_ports {
    dict set pad_clocks [[port_pad $port] getName] $port
}
set flops [dict create]
foreach port $clock_ports {
    dict set flops $port {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [trace_to_pad [[$inst findITerm CLK] getNet]] pad inversions
    if {$pad eq "NULL" || ![dict exists $pad_clocks [$pad getName]]} {
        error "scan: the clock of [$inst getName] comes from no clock pad"
    }
    if {$inversions % 2} {
        error "scan: [$inst getName] takes an inverted clock"
    }
    dict lappend flops [dict get $pad_clocks [$pad getName]] $inst
}
dict for {port insts} $flops {
    puts "scan: [llength $insts] flops on $port"
}

# Return the position of a point along a Hilbert curve over a square of side 2^order, which starts at
# the lower left corner and ends at the lower right
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order each clock's flops along the curve over the die
set curve_order 10
set die [$block getDieArea]
set die_side [expr {max([$die dx], [$die dy])}]
proc curve_sort {insts} {
    global curve_order die die_side
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set scale [expr {((1 << $curve_order) - 1) / double($die_side)}]
        set x [expr {int(([$box xCenter] - [$die xMin]) * $scale)}]
        set y [expr {int(([$box yCenter] - [$die yMin]) * $scale)}]
        lappend keyed [list [hilbert_index $curve_order $x $y] $inst]
    }
    lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}
}
dict for {port insts} $flops {
    dict set flops $port [curve_sort $insts]
}

# Cut the flops into equal lengths along the curve. Every chain opens with a share of the sample
# clock's flops, because its scan input is a sample input, which func mode times from smp_clk into
# the first flop's scan data pin. The SPI flops, beside the east pads, close the last chain.
set total 0
dict for {port insts} $flops {
    incr total [llength $insts]
}
set sample_flops [dict get $flops smp_clk]
set core_flops [dict get $flops clk_core]
set chains {}
set sample_taken 0
set core_taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set sample_share [expr {[llength $sample_flops] / $chain_count + ($chain < [llength $sample_flops] % $chain_count)}]
    set members [lrange $sample_flops $sample_taken [expr {$sample_taken + $sample_share - 1}]]
    incr sample_taken $sample_share
    set tail {}
    if {$chain == $chain_count - 1} {
        set tail [dict get $flops spi_sclk]
    }
    set core_share [expr {$length - [llength $members] - [llength $tail]}]
    lappend members {*}[lrange $core_flops $core_taken [expr {$core_taken + $core_share - 1}]] {*}$tail
    incr core_taken $core_share
    lappend chains $members
}
if {$core_taken != [llength $core_flops]} {
    error "scan: $core_taken of [llength $core_flops] core flops stitched"
}

# Return whether a flop is the first stage of a synchronizer
proc first_stage {inst} {
    regexp {_sync\.stage1(\\?\[|\$)} [$inst getName]
}

# Keep every clock's run of a chain from ending on a synchronizer's first stage. At the chain's end its
# scan output would reach a pad from a register that may be metastable, and before a lockup latch the
# stage would feed a second cell, which the crossing check refuses (layout repair-128b). The nearest
# earlier flop of the same run moves in behind it.
set clock_of [dict create]
dict for {port insts} $flops {
    foreach inst $insts {
        dict set clock_of $inst $port
    }
}
set chains [lmap members $chains {
    for {set index 0} {$index < [llength $members]} {incr index} {
        set last [lindex $members $index]
        set next [lindex $members [expr {$index + 1}]]
        if {![first_stage $last] || ($next ne "" && [dict get $clock_of $next] eq [dict get $clock_of $last])} {
            continue
        }
        for {set other_index [expr {$index - 1}]} {$other_index >= 0} {incr other_index -1} {
            set other [lindex $members $other_index]
            if {[dict get $clock_of $other] ne [dict get $clock_of $last]} {
                set other_index -1
                break
            }
            if {![first_stage $other]} {
                break
            }
        }
        if {$other_index < 0} {
            error "scan: no flop can follow [$last getName] at the end of its clock's run"
        }
        puts "scan: [$other getName] moves behind [$last getName], at the end of its clock's run"
        set members [linsert [lreplace $members $other_index $other_index] $index $other]
    }
    set members
}]

# Place a new cell at a point in microns, to be legalized later
proc new_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Make a new net
proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

# Return the net on a flop's output, made if it has none
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net [$inst getName]_scan_q]
    }
    return [$iterm getNet]
}

# Return the net above the buffers and clock gates on a flop's clock
proc ungated_clock {net} {
    while {[set driver [net_driver $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $net
}

# Stitch each chain from its scan input, with a lockup latch wherever the clock changes. The latch is
# open while the launching clock is low, so the next clock's flop takes the bit half a cycle later.
# The latch takes the launching clock from above its clock gates, which scan_en opens in shift. Behind
# a gate it would hang in that gate's own tree, below the level that the clock tree stage must lift it
# to.
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set source [core_input [lindex $scan_inputs $chain]]
    set previous ""
    set position 0
    set chain_latches 0
    foreach inst $members {
        set scan_in [$inst findITerm SCD]
        if {$previous ne "" && [dict get $clock_of $previous] ne [dict get $clock_of $inst]} {
            set name scan_lockup_${chain}_$chain_latches
            set box [$previous getBBox]
            set latch [new_cell $lockup_master $name [$box xMax] [$box yMin]]
            set tie [new_cell $tie_master ${name}_tie [$box xMax] [$box yMin]]
            [$tie findITerm L_HI] connect [new_net ${name}_reset_b]
            [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [ungated_clock [[$previous findITerm CLK] getNet]]
            [$latch findITerm Q] connect [new_net ${name}_q]
            set source [[$latch findITerm Q] getNet]
            lappend report [list $chain $position latch $name [dict get $clock_of $previous]]
            incr position
            incr chain_latches
        }
        $scan_in disconnect
        $scan_in connect $source
        lappend report [list $chain $position flop [$inst getName] [dict get $clock_of $inst]]
        set source [output_net $inst]
        set previous $inst
        incr position
    }
    dict set chain_ends $chain $source
    puts [format "scan: chain %d of %d flops and %d lockup latches, in on %s" \
        $chain [llength $members] $chain_latches [lindex $scan_inputs $chain]]
}

# Check the lengths against each other
set lengths [lmap members $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "scan: chain lengths $lengths differ by more than 5%"
}

# Put the chain ends on the scan outputs through a test_mode multiplexer. Synthesis reduced the
# output FIFO's choice to a gate that forces the soft bit low under test_mode, since the RTL ties the
# scan outputs low. Where that gate passes the soft bit upright while test_mode is low, the
# multiplexer takes its place, and otherwise it follows the gate.
set test_mode [core_input test_mode]
set test_mode_pad [port_pad test_mode]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $scan_outputs $chain]
    set pad_input [[port_pad $port] findITerm c2p]
    set pad_net [$pad_input getNet]

    # Find the gate behind any buffers that the repair put ahead of the pad
    set gate [[net_driver $pad_net] getInst]
    set gate_net $pad_net
    while {[string match sg13g2_buf_* [[$gate getMaster] getName]]} {
        set gate_net [[$gate findITerm A] getNet]
        set gate [[net_driver $gate_net] getInst]
    }
    set gate_name [$gate getName]
    set gate_master [[$gate getMaster] getName]

    # Find the gate's soft input, and the polarity of its test_mode input
    set soft_net ""
    set upright 0
    set inputs [lmap iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
    if {[llength $inputs] == 2} {
        foreach iterm $inputs other [lreverse $inputs] {
            lassign [trace_to_pad [$iterm getNet]] pad inversions
            if {$pad eq $test_mode_pad} {
                set test_pin [[$iterm getMTerm] getName]
                set soft_net [$other getNet]
                set soft_pin [[$other getMTerm] getName]
                set test_inverted [expr {$inversions % 2}]
            }
        }
        if {$soft_net ne ""} {
            if {[string match sg13g2_and2_* $gate_master] && $test_inverted} {
                set upright 1
            }
            if {[string match sg13g2_nor2b_* $gate_master] && $test_pin eq "A" && !$test_inverted} {
                set upright 1
            }
        }
    }
    set box [$gate getBBox]
    set select [new_cell $select_master scan_out_select_$chain [$box xMin] [$box yMin]]
    if {$upright} {
        foreach iterm [$gate getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $gate
        [$select findITerm A0] connect $soft_net
        [$select findITerm X] connect $gate_net
        puts "scan: multiplexer in place of $gate_name ($gate_master) ahead of $port"
    } else {
        $pad_input disconnect
        [$select findITerm A0] connect $pad_net
        [$select findITerm X] connect [new_net scan_out_select_${chain}_x]
        $pad_input connect [[$select findITerm X] getNet]
        puts "scan: multiplexer after $gate_name ($gate_master) ahead of $port"
    }
    [$select findITerm A1] connect [dict get $chain_ends $chain]
    [$select findITerm S] connect $test_mode
}

# Check that scan_en reaches every scan flop and clock gate through buffers alone
set scan_enable [core_input scan_en]
set reached [dict create]
set tree_buffers 0
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
            incr tree_buffers
        } else {
            dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
        if {![dict exists $reached [$inst getName]/SCE]} {
            error "scan: [$inst getName]/SCE is not on the scan_en tree"
        }
        incr enables
    }
}
puts "scan: scan_en reaches $enables enable pins through $tree_buffers buffers"

# Write the chains for the shift simulation
set report_dir [file join [file dirname $design_output] reports]
file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
puts $listing "# Scan chains of $top_module, written by flow/scan_stitch.tcl"
puts $listing "# chain scan_in scan_out length first_flop last_flop lockup_latches"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set names [lmap entry $report {
        if {[lindex $entry 0] != $chain || [lindex $entry 2] ne "latch"} continue
        lindex $entry 3
    }]
    puts $listing [format "chain %d %s %s %d %s %s %s" $chain [lindex $scan_inputs $chain] \
        [lindex $scan_outputs $chain] [llength $members] [[lindex $members 0] getName] \
        [[lindex $members end] getName] [expr {[llength $names] ? [join $names ,] : "-"}]]
}
puts $listing "# chain position kind instance clock; position 0 takes the scan input"
foreach entry $report {
    puts $listing [join $entry " "]
}
close $listing
puts "scan: chains written to $report_dir/scan_chains.txt"

# Join the new cells to their regions and legalize them, then repair the long scan wires
global_connect
join_regions scan
detailed_placement
estimate_parasitics -placement
repair_design
join_regions scan
detailed_placement
check_placement
estimate_parasitics -placement
report_slow_slack scan "stitching"
