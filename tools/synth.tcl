# Synthesis of the die

set out_dir $::env(SYNTH_OUT)
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# Copy the kit's pad library without the analog pad's pad-to-pad arc of 1000 ns, which lies outside
# gatesyn's range (MAP-001). The platform's pad library lacks that pad, and it has no connection here.
set pad_library [file join $out_dir [file tail $::env(KIT_IO_LIB)]]
set source [open $::env(KIT_IO_LIB)]
set copy [open $pad_library w]
set in_analog 0
set skipping 0
while {[gets $source line] >= 0} {
    if {[regexp {cell *\(sg13g2_IOPadAnalog\)} $line]} {
        set in_analog 1
    }
    if {$in_analog && !$skipping && [regexp {timing *\( *\) *\{} $line]} {
        set skipping 1
        set depth 0
    }
    if {$skipping} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        set skipping [expr {$depth > 0}]
        continue
    }
    puts $copy $line
}
close $source
close $copy

# Read the slow corner, standard cells first for the units and SRAMs last
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pad_library
foreach sram $::env(SRAM_MASTERS) {
    read_liberty $views/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef

# Leave pads, clock gates and scan flops to the RTL and the scan step, and hold cells to the layout
set_dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
    sg13g2_antennanp
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module while optimizing across them, so that each flat name begins with its unit
set_keep_hierarchy -all -across

set_thread_count $::env(THREADS)

# Read the RTL at the chosen feedback length
read_rtl -top moorcroft_dfe -parameter FB_TAPS=$::env(FB_TAPS) {*}$::env(RTL_SOURCES)
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Build for the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize

# Write the netlist and its reports
write_netlist -flat -paths $out_dir/moorcroft_dfe.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells by kind
set counts [dict create logic 0 buffer 0 tie 0 register 0 clock_gate 0 pad 0 sram 0]
set areas [dict create logic 0.0 buffer 0.0 tie 0.0 register 0.0 clock_gate 0.0 pad 0.0 sram 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    switch -glob -- $master {
        sg13g2_IOPad* { set kind pad }
        RM_IHPSG13_* { set kind sram }
        sg13g2_tie* { set kind tie }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set kind clock_gate }
        sg13g2_df* - sg13g2_sdf* { set kind register }
        default {
            set kind [expr {[get_property $cell is_buffer] ? "buffer" : "logic"}]
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# Report the standard cells without buffers and ties, as sign-off counts them
set standard_kinds {logic register clock_gate}
set standard_cells 0
set standard_area 0.0
foreach kind $standard_kinds {
    incr standard_cells [dict get $counts $kind]
    set standard_area [expr {$standard_area + [dict get $areas $kind]}]
}
set summary [open $out_dir/cell_counts.txt w]
puts $summary [format "%-12s %8s %14s" kind cells area_um2]
foreach kind [dict keys $counts] {
    puts $summary [format "%-12s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "%-12s %8d %14.1f" logic_cells $standard_cells $standard_area]
puts $summary "fb_taps $::env(FB_TAPS)"
close $summary
puts [format "synthesis: %d logic, %d registers, %d buffers, %d logic cells without buffers and ties, %.0f um2" \
    [dict get $counts logic] [dict get $counts register] [dict get $counts buffer] $standard_cells $standard_area]
