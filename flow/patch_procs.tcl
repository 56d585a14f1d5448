# Procedures of the functional patch stages

# Fill cells of the rows, by name
proc fill_instances {} {
    global block fill_masters
    set cells {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# Centre of the placed drivers of an instance's inputs and loads of its outputs, new cells left out
proc pin_centre {inst new_cells} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [dict exists $new_cells [$other_inst getName]]} {
                continue
            }
            # Fan-in is the driver of an input net, fan-out every load of an output net
            if {[$iterm isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            set box [$other_inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Place an instance in the row space that fill cells hold nearest a point. Only the fill cells
# under the new cell are removed; the rest of the row is untouched. Returns the removed names.
proc place_in_fill {inst target} {
    global block fill_by_row dbu
    set width [[$inst getMaster] getWidth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign $target target_x target_y
    set best {}
    for {set reach [expr {20 * $dbu}]} {$reach <= 640 * $dbu && $best eq ""} {set reach [expr {$reach * 2}]} {
        set best_cost {}
        dict for {y cells} $fill_by_row {
            if {abs($y - $target_y) > $reach} {
                continue
            }
            # Runs of abutting fill cells in the row, each tried at the point nearest the target
            set run_start {}
            set run_end {}
            foreach cell [concat $cells [list {-1 -1 {}}]] {
                lassign $cell x0 x1 name
                if {$run_end ne "" && $x0 == $run_end} {
                    set run_end $x1
                    continue
                }
                set spans [expr {$run_end eq "" ? {} : [free_spans $y $run_start $run_end]}]
                foreach span $spans {
                    lassign $span span_start span_end
                    # Keep to the site grid of the run
                    set span_start [expr {$run_start + (($span_start - $run_start + $site_width - 1) / $site_width) * $site_width}]
                    if {$span_end - $span_start < $width} {
                        continue
                    }
                    set x [expr {$target_x - $width / 2}]
                    set x [expr {max($span_start, min($x, $span_end - $width))}]
                    set x [expr {$span_start + (($x - $span_start) / $site_width) * $site_width}]
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {$cost <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
                        set best_cost $cost
                        set best [list $x $y]
                    }
                }
                set run_start $x0
                set run_end $x1
            }
        }
    }
    if {$best eq ""} {
        error "patch: no room in the fill near [$inst getName]"
    }

    # Remove the fill cells that the new cell covers, and place it in their row's orientation
    lassign $best x y
    set removed {}
    set kept {}
    set orient ""
    foreach cell [dict get $fill_by_row $y] {
        lassign $cell x0 x1 name
        if {$x1 > $x && $x0 < $x + $width} {
            set fill [$block findInst $name]
            set orient [$fill getOrient]
            lappend removed $name
            odb::dbInst_destroy $fill
        } else {
            lappend kept $cell
        }
    }
    dict set fill_by_row $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $removed
}

# Index the fill cells by row, each as its left and right edge and name, in order
proc index_fill {} {
    global fill_by_row
    set rows [dict create]
    foreach fill [fill_instances] {
        set box [$fill getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$fill getName]]
    }
    set fill_by_row [dict create]
    dict for {y cells} $rows {
        dict set fill_by_row $y [lsort -integer -index 0 $cells]
    }
}

# Index the boxes that new cells must keep clear of, by the rows they cross
proc index_keepout {file} {
    global block keepout_by_row
    set keepout_by_row [dict create]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set origin [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
    set source [open $file]
    set count 0
    while {[gets $source line] >= 0} {
        lassign $line x0 y0 x1 y1
        set first [expr {($y0 - $origin) / $row_height}]
        set last [expr {($y1 - $origin) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend keepout_by_row [expr {$origin + $row * $row_height}] [list $x0 $x1]
        }
        incr count
    }
    close $source
    puts "patch: $count keep-out boxes over [dict size $keepout_by_row] rows"
}

# Parts of a row span that no keep-out box covers
proc free_spans {y start end} {
    global keepout_by_row
    if {![dict exists $keepout_by_row $y]} {
        return [list [list $start $end]]
    }
    set spans {}
    set position $start
    foreach box [lsort -integer -index 0 [dict get $keepout_by_row $y]] {
        lassign $box x0 x1
        if {$x1 <= $position || $x0 >= $end} {
            continue
        }
        if {$x0 > $position} {
            lappend spans [list $position $x0]
        }
        set position [expr {max($position, $x1)}]
    }
    if {$position < $end} {
        lappend spans [list $position $end]
    }
    return $spans
}
