# Placement and repair before the clock tree

source flow/procs.tcl

# Spread the cells for wire length and timing, each unit within its region. The placer leaves the
# netlist alone, because its own buffering strung the core reset through a chain of 50 buffers.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density {*}$place_options
estimate_parasitics -placement
report_slow_slack place "global placement"

# Buffer and size for the slew, capacitance and fanout limits of the library
repair_design
join_regions place
detailed_placement
estimate_parasitics -placement
report_slow_slack place "design repair"

# Repair setup, with the constraints of every mode loaded
repair_timing -setup
join_regions place
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_slow_slack place "timing repair"

# Write the DEF for sign-off and the netlist, without the cells that only the pad ring's layout needs,
# for the equivalence check
set base [file rootname $design_output]
write_def $base.def
write_verilog -remove_cells [concat $io_filler_masters sg13g2_Corner $bond_pad_master] $base.v
