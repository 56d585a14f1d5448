# Read-back of the hand-off views

source scripts/views_setup.tcl
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_CHECK_STEP)
set netlist $views_dir/$top_module.v
set clock_ports {clk_core smp_clk spi_sclk}
# Widest gap in port slack between the die's model and the flat netlist
set model_tolerance 0.010

proc verdict {view ok detail} {
    puts "views-check: $view [expr {$ok ? "PASS" : "FAIL"}], $detail"
}

proc require_file {path} {
    if {![file readable $path]} {
        error "views-check: no $path"
    }
}

# Worst setup and hold slack at every port but the clocks
proc port_slacks {} {
    global clock_ports
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $clock_ports} {
            dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return $slacks
}

# Abstract: pins on the bond pads of the final layout
if {$step eq "abstract"} {
    set lef $views_dir/$top_module.lef
    require_file $lef
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    read_lef $lef
    set master [[ord::get_db] findMaster $top_module]
    if {$master eq "NULL"} {
        verdict LEF 0 "$lef has no macro $top_module"
        exit 1
    }

    # Note each bond pad's box and net
    set pads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bond_pad_master} {
            set box [$inst getBBox]
            set net [[$inst findITerm pad] getNet]
            dict set pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }

    # Match every pin shape to one bond pad of its own net
    set problems {}
    set covered [dict create]
    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne $ports} {
        lappend problems "pins {$pins} differ from the layout's ports"
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set layer [[$box getTechLayer] getName]
                if {![dict exists $pads $key]} {
                    lappend problems "[$mterm getName] has a shape on $layer at $key on no bond pad"
                } elseif {[dict get $pads $key] ne [$mterm getName]} {
                    lappend problems "[$mterm getName] sits on the bond pad of [dict get $pads $key]"
                } else {
                    dict incr covered $key
                }
            }
        }
    }
    foreach key [dict keys $pads] {
        if {![dict exists $covered $key]} {
            lappend problems "the bond pad of [dict get $pads $key] at $key carries no pin"
        }
    }

    # Compare the outline and list the layers that the obstructions cover
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend problems "size [$master getWidth] by [$master getHeight] differs from the die"
    }
    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    foreach problem [lrange $problems 0 9] {
        puts "views-check: problem: $problem"
    }
    verdict LEF [expr {![llength $problems]}] [format "%d pins on %d of %d bond pads, obstructions on %s" \
        [llength $pins] [dict size $covered] [dict size $pads] [join $blocked ", "]]
    exit [expr {[llength $problems] > 0}]
}

# Netlist: linked on the kit's LEF, instances and pins counted
if {$step eq "netlist"} {
    require_file $netlist
    foreach file $lef_files {
        read_lef $file
    }
    read_view_liberty [lindex $view_corners 0]
    read_verilog $netlist
    link_design $top_module
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set pins 0
    foreach inst [$block getInsts] {
        incr pins [llength [$inst getITerms]]
    }
    set ports [llength [$block getBTerms]]
    set ok [expr {$instances > 0 && $ports > 0}]
    verdict netlist $ok "$top_module linked, $instances instances with $pins pins, $ports ports"
    exit [expr {!$ok}]
}

# Constraints of one mode on the final netlist; the caller reads the log for objects not found
if {[regexp {^sdc_(.*)$} $step -> mode]} {
    set sdc $views_dir/sdc/${top_module}_$mode.sdc
    require_file $sdc
    require_file $netlist
    read_view_liberty [lindex $view_corners 0]
    read_verilog $netlist
    link_design $top_module
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set ok [expr {$clocks eq [lsort $clock_ports]}]
    verdict "SDC $mode" $ok "clocks [join $clocks ", "] on the final netlist"
    exit [expr {!$ok}]
}

# Model and extraction of one corner
if {[regexp {^corner_(.*)$} $step -> corner]} {
    set spef $views_dir/spef/${top_module}_$corner.spef
    set model $views_dir/lib/${top_module}_$corner.lib
    set sdc $views_dir/sdc/${top_module}_func.sdc
    foreach file [list $netlist $spef $model $sdc] {
        require_file $file
    }
    read_view_liberty $corner
    file mkdir $views_dir/check

    # Place the model in a board netlist with the die's port declarations. This comes before the final
    # netlist is read, whose module would otherwise stand in for the model's cell.
    read_liberty $model
    if {![llength [get_lib_cells -quiet ${top_module}_$corner/$top_module]]} {
        verdict "Liberty $corner" 0 "$model has no cell $top_module"
        exit 1
    }
    set source [open $netlist]
    set header [read $source 100000]
    close $source
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $header]
    set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
    set board $views_dir/check/board_$corner.v
    set file [open $board w]
    puts $file "module ${top_module}_board ([join $names {, }]);\n[join $declarations \n]"
    puts $file "  $top_module die ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\nendmodule"
    close $file
    read_verilog $board
    link_design ${top_module}_board
    set model_pins [llength [get_pins die/*]]

    # Time the model with the mode's constraints, less those on the die's own cells
    set source [open $sdc]
    set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^current_design |get_cells}]
    close $source
    set board_sdc $views_dir/check/board_$corner.sdc
    set file [open $board_sdc w]
    puts $file [join $kept \n]
    close $file
    read_sdc $board_sdc
    set modelled [port_slacks]

    # Annotate the final netlist. A driver may stay without parasitics only on a net without a wire: one
    # that joins a port to its pad cell, whose bond pad sits on the pad's pin, or one with nothing to drive.
    read_verilog $netlist
    link_design $top_module
    set ports [llength [get_ports *]]
    read_spef $spef
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || \
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "views-check: cannot read the annotation report"
    }
    set excused 0
    set missing {}
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object in {{} NULL}} {
            set object [get_ports -quiet $name]
        }
        if {$object in {{} NULL}} {
            lappend missing $name
            continue
        }
        # The timer answers NULL for a pin on no net
        set net [get_nets -quiet -of_objects $object]
        if {$net in {{} NULL}} {
            incr excused
            continue
        }
        set net_ports [llength [get_ports -quiet -of_objects $net]]
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + $net_ports - 1}]
        if {$others == 0 || ($others == 1 && $net_ports == 1)} {
            incr excused
        } else {
            lappend missing $name
        }
    }
    set drivers [llength [get_pins -quiet -filter "direction == output" *]]
    set ok [expr {![llength $missing] && $partial == 0}]
    foreach name [lrange $missing 0 9] {
        puts "views-check: problem: $name drives a net without parasitics"
    }
    verdict "SPEF $corner" $ok [format "%d of %d drivers without parasitics, %d of them on nets without a wire, %d in part" \
        $unannotated $drivers $excused $partial]

    # Compare the model's port slacks with those of the flat netlist. A port under a maximum delay that
    # ignores clock latency is left out, because the model's checks count from the clock port and so
    # hold the latency that the bound ignores.
    read_sdc $sdc
    set source [open $sdc]
    set bounded {}
    foreach command [split [string map {"\\\n" ""} [read $source]] \n] {
        if {[string match "set_max_delay*-ignore_clock_latency*" $command]} {
            lappend bounded {*}[regexp -all -inline {get_ports \{([^\}]+)\}} $command]
        }
    }
    close $source
    set bounded [lsort -unique [lmap {match name} $bounded {set name}]]
    puts [format "views-check: flat netlist at %s, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
    set gaps 0
    set widest -1.0
    dict for {port slacks} [port_slacks] {
        if {$port in $bounded} {
            continue
        }
        if {![dict exists $modelled $port]} {
            incr gaps
            set worst "no pin $port"
            continue
        }
        foreach side {setup hold} reference $slacks value [dict get $modelled $port] {
            if {$value eq $reference} {
                set gap 0.0
            } elseif {"INF" in [list $value $reference]} {
                set gap inf
            } else {
                set gap [expr {abs($value - $reference)}]
            }
            if {$gap eq "inf" || $gap > $widest} {
                set widest [expr {$gap eq "inf" ? 1e9 : $gap}]
                set worst [format "%s at %s, model %s, flat %s" $side $port $value $reference]
            }
            if {$gap eq "inf" || $gap > $model_tolerance} {
                incr gaps
            }
        }
    }
    set ok [expr {$model_pins == $ports && $gaps == 0}]
    verdict "Liberty $corner" $ok [format "%d pins for %d ports, %d port slacks off the flat netlist by over %.0f ps, widest %s, %s left out" \
        $model_pins $ports $gaps [expr {$model_tolerance * 1000}] $worst [join $bounded ", "]]
    exit [expr {!$ok}]
}

error "views-check: no step $step"
