# Corners of the hand-off views

# Read the layout settings once
if {![info exists top_module]} {
    source flow/settings.tcl
    source flow/hooks.tcl
}

# Take the flow's standard cells and SRAMs at each corner, with the kit's own pad library in place of
# the platform's. The kit's holds the analog pad too, which the platform's lacks, and sign-off reads it.
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set kit_io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
array set io_corner {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
}
# The SRAMs have no -40 C view; their fast view is at -55 C
array set sram_corner {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
foreach corner $view_corners {
    set view_liberty($corner) [list $views/lib/sg13g2_stdcell_$corner.lib $kit_io_lib/sg13g2_io_$io_corner($corner).lib]
    foreach sram $sram_masters {
        lappend view_liberty($corner) $views/lib/${sram}_$sram_corner($corner).lib
    }
}

# Read the timing views of one corner
proc read_view_liberty {corner} {
    global view_liberty
    if {![info exists view_liberty($corner)]} {
        error "views: no corner $corner"
    }
    foreach file $view_liberty($corner) {
        read_liberty $file
    }
}
