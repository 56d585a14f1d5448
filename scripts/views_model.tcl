# Timing model of the die at one corner

source scripts/views_setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set library ${top_module}_$corner
file mkdir $views_dir/lib $views_dir/work

read_view_liberty $corner
read_verilog $::env(VIEWS_NETLIST)
link_design $top_module

# Take the functional constraints without the board's driving cell, which the model would otherwise
# count into every arc from an input, and again behind the driver of the design that reads the model
set source [open $views_dir/sdc/${top_module}_func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell }]
close $source
set model_sdc $views_dir/work/func_${corner}_no_driver.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc

# Time the final layout on its extraction at this corner alone
read_spef $spef
report_parasitic_annotation
puts [format "views: %s func setup %.3f ns hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name $library -cell_name $top_module $views_dir/lib/$library.lib
puts "views: model in $views_dir/lib/$library.lib"
