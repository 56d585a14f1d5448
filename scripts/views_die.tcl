# Die abstract and mode constraints

source scripts/views_setup.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/sdc

read_view_liberty [lindex $view_corners 0]
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
puts "views: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports in $::env(VIEWS_DB)"

# Write each mode's constraints flat, with the clocks propagated through the built trees
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc {*}[mode_sdc_options $mode] $views_dir/sdc/${top_module}_$mode.sdc
    puts "views: constraints of $mode in $views_dir/sdc/${top_module}_$mode.sdc"
}

# Move every port's pin onto its bond pads. The layout pins a signal port at the edge of its pad cell
# and a supply port on the core grid too, neither of which can be bonded. The bond pad is drawn on
# Metal2 to TopMetal2, and the pin takes TopMetal2, where the wire lands.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
set bond_pins 0
foreach bterm [$block getBTerms] {
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $bond_pad_master} {
            lappend pads [$iterm getInst]
        }
    }
    if {![llength $pads]} {
        error "views: port [$bterm getName] has no bond pad"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach pad $pads {
        set box [$pad getBBox]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr bond_pins
    }
}
puts "views: $bond_pins bond pads pin [llength [$block getBTerms]] ports"

# Block every layer in use over the whole die
write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
puts "views: abstract in $views_dir/$top_module.lef"
