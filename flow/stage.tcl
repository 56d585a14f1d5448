# One stage of the layout flow

set design_input $::env(STAGE_INPUT)
set design_output [expr {[info exists ::env(STAGE_OUTPUT)] ? $::env(STAGE_OUTPUT) : ""}]

# Read the settings, the views and the constraints
source flow/settings.tcl
source flow/hooks.tcl
source flow/setup.tcl

# Run the stage's scripts in order
foreach script $::env(STAGE_SCRIPTS) {
    puts "stage: running $script"
    source $script
}

# Save the stage's database
if {$design_output ne ""} {
    write_db $design_output
    puts "stage: wrote $design_output"
}
