# Layout settings by stage

# Design
set top_module moorcroft_dfe
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set capture_sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set modes {func bist shift}
set fb_taps [expr {[info exists ::env(FB_TAPS)] ? $::env(FB_TAPS) : 128}]

# Views of the kit as the flow's platform holds them, which sign-off reads too. The analog pad
# has no timing view there, and is linked from its LEF alone.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_files [list $views/lef/sg13g2_tech.lef $views/lef/sg13g2_stdcell.lef $views/lef/sg13g2_io.lef \
    $views/lef/bondpad_70x70.lef]

# Corners, slow first
set corners {slow_1p08V_125C fast_1p32V_m40C}
set liberty_files(slow_1p08V_125C) [list $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $views/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_files(fast_1p32V_m40C) [list $views/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $views/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach sram $sram_masters {
    lappend lef_files $views/lef/$sram.lef
    lappend liberty_files(slow_1p08V_125C) $views/lib/${sram}_slow_1p08V_125C.lib
    # The SRAMs have no -40 C view; their fast view is at -55 C
    lappend liberty_files(fast_1p32V_m40C) $views/lib/${sram}_fast_1p32V_m55C.lib
}

# Floorplan
set utilization_target 0.54
# Clock leaves, hold cells into the SRAMs, antenna diodes and repair, as a share of logic and scan.
# With the clocks propagated and the repair on sign-off's extraction, the routed cells of route-14
# came to 12.7% over the placed scan netlist, and 12% gave 54.1% over the L. At 192 taps the routed
# cells of route-192c and route-192d came to 11.9% and 12.0% over the placed scan netlist.
set growth_allowance [dict get {128 0.14 192 0.12} $fb_taps]
# The routed utilization must land within half a point of the target at 192 taps, on either side. At
# 128 taps the outline is release 1.0's, frozen, and the target is its upper bound.
set utilization_band [dict get {128 {} 192 0.005} $fb_taps]
# Core heights of the frozen outlines, release 1.0's at 128 taps and the closure's at 192. The repaired
# RTL's area asked for two rows more at the target at both levels (layouts repair-128b and repair-192b),
# which would have moved the pads.
set frozen_core_height [dict get {128 1905.12 192 2313.36} $fb_taps]
set arm_width 1000.0
set corridor_min 200.0
set channel_min 190.0
# Cell density that a slice may reach in its channel. At 192 taps the channels also take the height
# that the area leaves in their quarter.
set channel_density 0.6
set channels_fill_quarters [dict get {128 0 192 1} $fb_taps]
set sram_gap 40.0
# The capture SRAM's NWell reaches its pin edge, and 2 um left a row's NWell within 1.8 um of it (NW.b1)
set sram_halo 4.0
set mouth_width 20.0
set row_site CoreSite
set track_pitch {0.48 0.42}
# Units kept in the north-west arm, off the hub. The hub's own units and the SPI follow their pads.
set north_west_units {u_step_ctrl u_regs u_mbist}
# dfe_combine stands in the band between the south-east SRAMs and the notch, next to the inner corner.
# Left free at 192 taps, the placer split it between that band and the hub's south-east corner, and its
# wires into the south-east arm crowded the gap between two SRAM pairs until the global router dropped
# the clock trunks' rule there (route-192b).
set notch_band_units {u_combine}
# The core reset synchronizer stands in a box at the inner corner of the L, amid the registers it resets
set corner_units {u_core_rst_sync}
set corner_box 60.0

# Pad ring, from the die edge inwards
set seal_ring_offset 70.0
set bond_pad_master bondpad_70x70
set ring_clearance 80.0
set supply_pad_clearance 5.0

# Pad order along each side, from its lower or left end. Signal pads are named by their
# port; VDD, VSS, IOVDD, IOVSS and ADC take the next pad of that kind.
set pads_west {
    VSS VDD smp_i[0] smp_i[1] smp_clk clk_core smp_i[2] smp_i[3] smp_i[4] smp_i[5]
    smp_i[6] smp_i[7] smp_i[8] smp_i[9] VDD VSS smp_seg_sync smp_fld_sync smp_q[0]
}
set pads_north_west {
    smp_q[1] smp_q[2] smp_q[3] smp_q[4] VDD VSS smp_q[5] smp_q[6] smp_q[7] smp_q[8] smp_q[9]
}
set pads_south {
    out_soft[0] out_soft[1] out_soft[2] out_soft[3] out_soft[4] VDD VSS out_soft[5] out_soft[6]
    out_soft[7] out_soft[8] out_soft[9] out_dec[0] out_dec[1] out_dec[2] VDD VSS out_valid
    out_seg_sync out_fld_sync out_lock bist_done bist_fail VDD VSS
}
set pads_east_below_notch {
    spi_sclk spi_cs_n spi_mosi spi_miso rst_n test_mode scan_en bist_mode
}
set pads_north_east {ADC ADC IOVDD IOVSS ADC ADC IOVDD}
set pads_east_above_notch {IOVSS ADC ADC IOVDD IOVSS ADC ADC}
set io_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
    sg13g2_Filler200
}

# Routing layers
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 100.0
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# Scan flops that replace each plain flop after the floorplan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.62
set place_seed 1
# Further options of the placer, which a tool's hook may set
set place_options {}

# Clock tree
set clock_leaf_size 8
# The tree builder keeps the skew it is given. At 0.3 ns the closure's placement came to 0.305 ns over
# every core-clock sink before routing, and routing and extraction added 0.1 to 0.15 ns (route-192d).
# At 0.15 ns the same placement came to 0.109 ns, with the tree 0.3 ns shorter.
set clock_max_skew 0.15
# Further options of the tree builder, which a tool's hook may set
set clock_tree_options {}
# Further options of the timing extraction, which a tool's hook may set
set extraction_options {}
# Options by which write_sdc writes one mode's constraints, which a tool's hook may set
proc mode_sdc_options {mode} {
    return {}
}
# Skew over every core-clock sink on sign-off's extraction: the specification's 0.6 ns at 128 taps, and
# at 192 taps 0.35 ns, which keeps about release 1.1's margin
set clock_skew_limit [dict get {128 0.6 192 0.35} $fb_taps]
set clock_root_buffer sg13g2_buf_8
set clock_gate_fanout 6
set clock_gate_buffer sg13g2_buf_4
set hold_margin 0.1
# Buffers that delay the sample and SPI clocks at their pads to the core clock's latency, about 0.1 ns
# each at the slow corner
set clock_delay_buffer sg13g2_buf_2
set clock_delay_step 0.1
set clock_delay_stages 24

# Routing
set antenna_master sg13g2_antennanp
set antenna_margin 10
# Clock nets stay below Metal5. The via stacks of the TopMetal1 straps land on Metal5 with pads that
# leave no room for a trunk's double width beside them, and the router narrowed a trunk there to the
# minimum width in every layout that let clocks use Metal5.
set clock_layers Metal2-Metal4
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.05}
# Setup slack on global routes below which detailed routing does not start
set route_slack_floor -0.2
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap before detailed routing. The capacitances are the cells' own at 1.2 V and 25 C, the droop
# figures and the regions' needs come from the budget of the power-integrity guide, and each region
# gets a tenth more than its need for the new placement.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance_ff {35.5 17.9}
set clock_period_ns 7.299
set droop_window_ns 1.0
set droop_settle_ns 4.3
set sram_access_ns 3.07
set droop_target_mv 60.0
set static_drop_room_pct 2.0
set sram_strip_margin 120.0
# At 192 taps the SRAM strips' need comes from the peak-workload run with the SRAMs' counted access
# power (power-after-192), and the other regions' from route-192e. At 128 taps every need comes from
# the peak-workload run of the layout of the repaired RTL (power-128r), where the north-west arm's
# need rose from 0.193 to 0.223 nF. Targets are a tenth over the need, rounded up to the next 0.01 nF
# for the repair after routing. A region keeps an earlier target where that is higher, and the SRAM
# strips stay at what their rows hold.
set decap_needed_nf [dict get {
    128 {hub 0.285 north-west 0.223 south-east 0.093 sram 1.322}
    192 {hub 0.390 north-west 0.164 south-east 0.263 sram 1.640}
} $fb_taps]
set decap_target_nf [dict get {
    128 {hub 0.320 north-west 0.250 south-east 0.140 sram 1.418}
    192 {hub 0.468 north-west 0.197 south-east 0.316 sram 1.804}
} $fb_taps]
# Sites left free at each end of a run for the repair after routing. In the SRAM strips, whose rows
# cannot hold a tenth over the need with the counted SRAM power, one site at 128 taps and none at 192.
set decap_band_sites 2
set decap_strip_band_sites [dict get {128 1 192 0} $fb_taps]
set decap_tile 20.0
set vdd_pad_master sg13g2_IOPadVdd
set slow_supply_volts 1.08

# Repair after routing, on sign-off's own extraction
# Setup is repaired to 0.3 ns on the extraction without fill, because the metal fill of the GDS, drawn
# into the extraction as grounded metal, cost up to 0.28 ns of setup at the slow corner (fill-01)
set eco_setup_margin 0.3
set eco_hold_margin 0.05
# Drivers keep a quarter of their capacitance limit for the fill. With the GDS fill drawn in, net
# capacitance rose by 19% at the 95th percentile, and three long nets that the repair had left just under
# the limit went over it at the slow corner (route-192f and route-128a, 307.5 and 332.9 fF against 300).
set eco_cap_margin 25
# The same fill raised the slew at five A_BIST_DIN pins of an SRAM at 192 taps to 0.610 ns against their
# 0.595 ns limit at the slow corner (record run of 4a7d059), so drivers keep a fifth of the slew limit too,
# the share by which the fill raised net capacitance
set eco_slew_margin 20

# Checks of the placed design
# Units whose registers rst_n resets directly: the two reset synchronizers and the SPI
set reset_direct_units {u_core_rst_sync u_smp_rst_sync u_spi}
