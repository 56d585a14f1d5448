# Equivalence job for the placed netlist

lassign $argv job_file wall_seconds threads
set libraries [lmap library [lrange $argv 3 end] {file normalize $library}]

set job [open $job_file w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes', 'inputs/eqcheck_pads.v'\]"
puts $job "  - \['inputs/place.v', 'inputs/reference.v.boxes', 'inputs/eqcheck_pads.v'\]"
puts $job "verilog_design1_top: 'moorcroft_dfe'"
puts $job "verilog_design2_top: 'moorcroft_dfe'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, smp_clk, spi_sclk\]"

# The pulse rule cannot judge three asynchronous clocks, so it is off, and glitches and crossings are
# left to sign-off's crossing check. Scan shifting is off in the function that the RTL describes.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"

puts $job "budget_wall_s: $wall_seconds"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "eqcheck: job in $job_file"
