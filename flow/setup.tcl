# Views, corners, constraints and wire values

# Read each corner's timing views
foreach corner $corners {
    foreach file $liberty_files($corner) {
        read_liberty $file
    }
}

# Read the design, from the netlist at the first stage
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog $design_input
    link_design $top_module
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time every mode at both corners
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty_files($corner)
    }
}
set_mode [lindex $modes 0]

# Take the wire values of the platform
source $views/setRC.tcl

# Keep repairs away from pads, clock gates and cells kept for other steps
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Keep signals below the supply layers
if {[llength [$block getRows]]} {
    set_routing_layers -signal $signal_layers
}
