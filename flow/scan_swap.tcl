# Scan flops in place of plain flops

# Find the core side of the scan enable pad
set scan_enable_port [$block findBTerm scan_en]
set scan_enable ""
foreach iterm [[$scan_enable_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$scan_enable eq ""} {
    error "scan: no pad drives the core side of scan_en"
}

# Swap each plain flop for its scan twin under the same name, in the same region
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $twin
    }

    # Shift enable from the pad; until the chains are stitched each flop shifts its own output
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, enable on [$scan_enable getName]"

# Stop on any flop left without a scan input
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        error "scan: [$inst getName] is a plain [$master getName] with no scan twin"
    }
}
