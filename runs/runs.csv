run,date_utc,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-01,2026-12-20,synth,-32.31,,,,,1003462,first synthesis of the RTL with bist_done and bist_fail timed against smp_clk across the crossing bound
synth-02,2026-12-20,synth,0.14,,,,,1008312,bist_done and bist_fail bounded from clk_core with 64717 logic cells without buffers and ties
place-01,2026-12-20,place,-2.033,-43.455,-0.669,0.0953,,1211128,kit views from libs.ref with 52.5% of the L in use
early-01,2026-12-20,early,,,,,,,sign-off could not read the DEF of place-01 whose vias name the kit tech LEF's rules
place-02,2026-12-20,place,-3.478,-3127.066,-0.663,0.0974,,,platform views with rst_n reaching every reset through the gates of the reset bypass
place-03,2026-12-20,place,-1.525,-254.944,-0.663,,,1207774,port terminals on Metal5 at the pads in place of TopMetal2 on the bond pads
early-02,2026-12-20,early,,,,,,,scratch configuration with pad Liberty per corner passes constrained and exceptions and fails sdc on shift port budgets
eq-01,2026-12-20,equivalence,,,,,,,placed netlist equivalent to the RTL with scan_en held at 0
synth-03,2026-12-20,synth,0.15,,,,,1018369,RTL update with 9610 registers and 65236 logic cells without buffers and ties
place-04,2026-12-20,place,-3.131,-116.027,-0.662,0.0955,,1222528,region of g_fb[3] 73% full with the channel share held at 30% or more
place-05,2026-12-20,place,-1.381,-86.307,-0.646,0.0970,,1223412,channel share held at 15% or more with 52.3% of the L in use and the floorplan and equivalence checks passing
early-03,2026-12-20,early,,,,,,,place-05 in the scratch configuration with the same result as early-02
check-01,2026-12-20,check,,,,,,,floorplan check finds the 7 faults planted in tests/cases/floorplan_bad.def
synth-04,2026-12-20,synth,0.09,,,,,1015307,clean rebuild with the pad library copied by the synthesis script and 65163 logic cells without buffers and ties
place-06,2026-12-20,place,-2.920,-88.439,-0.540,0.0957,,1222004,clean rebuild in 3.0 min with 52.4% of the L in use and the worst path from u_mbist to u_sequencer
synth-fb128,2026-12-20,synth,,,,,,809933,FB_TAPS=128: 52656 logic cells without buffers and ties (8004 registers) and 7 SRAMs
synth-fb160,2026-12-20,synth,,,,,,901989,FB_TAPS=160: 59137 logic cells without buffers and ties (8807 registers) and 8 SRAMs
synth-fb192,2026-12-20,synth,0.09,,,,,1015307,FB_TAPS=192: 65163 logic cells without buffers and ties (9610 registers) and 9 SRAMs (synth-04)
synth-fb224,2026-12-20,synth,,,,,,1082708,FB_TAPS=224: 71587 logic cells without buffers and ties (10413 registers) and 10 SRAMs
synth-05,2026-12-20,synth,0.06,,,,,809933,FB_TAPS=128 from the RTL of synth-04 with 52656 logic cells without buffers and ties and 8004 registers
place-07,2026-12-20,place,-1.528,-70.051,-0.501,0.0966,,998250,FB_TAPS=128 with the limits repair alone and its 4708 buffers pushed out of their regions by up to 701 um
early-04,2026-12-20,early,,,,,,,place-07 with the kit's pad Liberty per corner fails sdc on the analog pads taken for cells with only a typical view
place-08,2026-12-20,place,0.175,0.000,-0.499,0.0966,,997670,new cells join the region that they stand in and setup repair follows the limits repair
place-09,2026-12-20,place,0.261,0.000,-0.492,0.0948,,989242,north-west SRAM pairs hang from the top of the arm and leave one band next to the hub for the step control and register file and BIST controller
synth-06,2026-12-20,synth,0.18,,,,,873652,RTL with the long paths cut: 52486 logic cells without buffers and ties and 9579 registers
place-10,2026-12-20,place,0.221,0.000,-0.642,0.0966,,1090569,RTL of synth-06 with the worst path on the core reset from its synchronizer at the top of the north-west arm through 32 buffers
early-05,2026-12-20,early,,,,,,,place-10 with the analog pads derated by 10% gives SIGNOFF PARTIAL with lock and sdc and constrained and exceptions passing
eq-02,2026-12-20,equivalence,,,,,,,placed netlist of place-10 after setup repair equivalent to the RTL
place-11,2026-12-20,place,0.821,0.000,-0.634,0.0911,,1083647,core reset synchronizer kept in a 60 um box at the inner corner of the L
synth-07,2026-12-20,synth,0.12,,,,,847617,RTL update with 51706 logic cells without buffers and ties and 9135 registers
place-12,2026-12-20,place,1.088,0.000,-0.643,0.0964,,1052679,clean rebuild of synth-07 with 51.9% of the L in use and rst_n reaching 7936 registers through gate-built reset bypasses in func and bist
eq-03,2026-12-20,equivalence,,,,,,,placed netlist of place-12 equivalent to the RTL in the clean rebuild
early-06,2026-12-20,early,,,,,,,place-12 gives SIGNOFF PARTIAL with every check that an early run makes passing
check-02,2026-12-20,check,,,,,,,floorplan check passes on place-12 and place-13
place-13,2026-12-20,place,0.584,0.000,-0.659,0.0960,,1275552,FB_TAPS=192 from the RTL of synth-07 with 63722 logic cells and 11011 registers on a die of 2.80 mm by 3.08 mm
scan-01,2026-12-20,scan,-17.240,-51.295,,,,,chains 1 to 3 opened on clk_core flops so their sample-input scan data met the core crossing bound
scan-02,2026-12-20,scan,0.723,0.000,,,,1057323,every chain opens with a quarter of the smp_clk flops and five lockup latches join the clocks
cts-01,2026-12-20,cts,-3.296,-16339.214,,,,,tree built with the slice regions in place: 1787 buffers and 703 mm of clock wire with 2.76 ns of skew
cts-02,2026-12-20,cts,0.673,0.000,,,,1093666,regions released before the tree: register skew 0.31 ns and 911 hold buffers at a margin of 0.1 ns
route-01,2026-12-20,route,0.857,0.000,0.095,0,49,1112098,estimates on ideal clocks with 48 shorts of the ADC pads to their bond pads and one VDD-VSS short of a core strap in the notch
gds-01,2026-12-20,gds,,,,,,,seal ring of route-01 drawn 2661 um wide and 2801 um tall on a die 2801 um wide and metal fill in 4.5 min
place-14,2026-12-20,place,0.793,0.000,,,,1056431,clean rebuild of the current RTL (51649 logic cells) with the core straps kept out of the band of the notch ring legs
scan-03,2026-12-20,scan,0.248,0.000,,,,1055206,place-14 stitched into four chains of 2283 and 2284 flops
cts-03,2026-12-20,cts,0.055,0.000,0.102,,,1092851,clk_core skew 0.206 ns and insertion 1.729 ns behind the pad at the slow corner with 1195 hold buffers
route-02,2026-12-20,route,,,,failed,,,adjustments 0.65 0.5 0.15 0.15: 301 nets across the gap between the g_fb[2] and g_fb[3] SRAMs for 292 tracks
route-03,2026-12-20,route,0.486,0.000,,63,,,global route only at adjustments 0.3 0.3 0.15 0.15 with eight clock trunks routed without their rule
route-04,2026-12-20,route,0.514,0.000,,67,,,global route only at adjustments 0.5 0.3 0.15 0.15 with eight clock trunks routed without their rule
route-05,2026-12-20,route,0.503,0.000,,39,,,global route only at adjustments 0.3 0.1 0.1 0.05: every crowded gcell on the ADC bond nets and every trunk ruled
route-06,2026-12-20,route,0.499,0.000,,39,,,global route only at adjustments 0.2 0 0 0 with the same result as route-05
route-07,2026-12-20,route,,,,0,0,,adjustments of route-05 with bond nets: detailed route clean and extraction refused the unrouted bond nets
route-08,2026-12-20,route,0.940,0.000,0.104,0,0,1113120,extracted but on ideal clocks as the stage read the constraints without the built trees
route-09,2026-12-20,route,0.548,0.000,0.085,0,0,1124275,clean rebuild routed with propagated clocks: clk_core insertion 2.34 ns from the port and skew 0.37 ns after extraction without the bond pads on the port nets
slack-01,2026-12-20,signoff,0.499,,0.056,,0,,route-09 in a scratch sign-off configuration naming the platform's LEFs: slack routing antenna and clocks pass and electrical fails on the output pads' own limits
place-15,2026-12-20,place,0.767,0.000,,,,1055377,clean rebuild of the RTL that ignores the reset control bits in test mode (51771 logic cells)
scan-04,2026-12-20,scan,-0.187,-1.299,,,,1056786,place-15 stitched with all four test multiplexers in place of the output gates behind the repair buffers
cts-04,2026-12-20,cts,0.628,0.000,0.100,,,1088872,clk_core skew 0.181 ns and insertion 1.684 ns behind the pad at the slow corner with 1184 hold buffers
route-10,2026-12-20,route,0.535,0.000,0.095,0,0,1109350,clean rebuild routed: 4.00 m of signal wire and clk_core insertion 2.19 ns from the port with 0.245 ns of skew after extraction
gds-02,2026-12-20,gds,,,,,,,route-10 streamed with the seal ring 2801 um wide at the die edge and metal fill on Metal1 to TopMetal2 in 5 min without Activ and GatPoly fill
slack-02,2026-12-20,signoff,0.404,,0.065,,0,,route-10 in the scratch sign-off configuration: slack routing and clocks pass with clk_core registers within 0.223 ns
checks-02,2026-12-20,check,,,,,,,scan shift and single-clock capture pass on the routed netlist of route-10 after the reset control bits are ignored in test mode
signoff-01,2026-12-20,signoff,0.404,,0.065,0,42,1109400,whole sign-off on route-10 and gds-02: SIGNOFF FAIL on structure crossings gatesim power ir sdc drc (density and one NW.b1) and record with slack routing antenna lvs equiv and rtl passing
place-16,2026-12-20,place,0.903,0.000,,,,,pad port budgets from the clock pins and a 4 um SRAM halo: 51.9% over the L after placement
scan-05,2026-12-20,scan,0.710,0.000,,,,,place-16 stitched into four chains
cts-05,2026-12-20,cts,1.024,0.000,0.101,,,,clk_core skew 0.295 ns and insertion 1.868 ns behind the pad at the slow corner
route-11,2026-12-20,route,1.093,0.000,0.090,0,0,1114519,ADC bond nets dropped after routing: 54.1% over the L with 2398 SRAM antenna diodes and rails over their current limit beside the west SRAMs
slack-03,2026-12-20,signoff,,,,,0,,route-11 without the GDS checks: sdc gatesim power ir crossings structure slack and routing pass with IR drop 0.67% on VDD and 0.55% on VSS
place-17,2026-12-20,place,0.574,0.000,,,,1047014,growth allowance 12% and cell rails kept off the core ring: L 2000.64 x 1882.44 um and die 2801.28 x 2683.80 um at 51.1% over the L
scan-06,2026-12-20,scan,0.343,0.000,,,,,place-17 stitched into four chains
cts-06,2026-12-20,cts,0.002,0.000,0.100,,,,clk_core skew 0.324 ns and insertion 1.708 ns behind the pad at the slow corner on estimated wires
route-12,2026-12-20,route,0.479,0.000,0.067,0,0,1122194,clean rebuild routed with 53.8% over the L: clk_core skew 0.356 ns and insertion 2.262 ns to the registers from the pad with one Metal5 trunk jog at minimum width
gds-03,2026-12-21,gds,,,,,,,route-12 streamed with the seal ring and the tiled fill of flow/fill.py on Activ GatPoly and every metal in about 2.5 min
signoff-02,2026-12-21,signoff,-0.164,,-0.102,0,0,1122205,whole run on route-12 and gds-03 with --record: DRC passes with the new fill and LVS fails on 8 ADC pad to bond pad shorts; setup hold and SRAM input slew fail after tree and routing stages timed ideal clocks
eco-01,2026-12-21,eco,,,,,,,repair of route-12 on sign-off's extraction in scratch: 600 cells new or resized and 121 nets routed again; sign-off's slack 60 of 60 and electrical 28 of 28 on the result
route-13,2026-12-21,route,0.289,0.000,0.078,0,0,,clocks propagated after the tree: on sign-off's extraction setup -0.004 ns and hold +0.066 ns before the repair stage
route-14,2026-12-21,route,0.290,0.000,0.078,0,0,,ADC sites without bond pads and clocks propagated after the tree: on sign-off's extraction setup -0.157 ns and hold +0.059 ns before the repair stage
eco-02,2026-12-21,eco,,,,,0,1131937,route-14 repaired on sign-off's extraction (194 cells new or resized and 128 nets routed again): 54.1% over the L and one Metal5 trunk jog at minimum width
place-19,2026-12-21,place,0.399,0.000,,,,1050814,growth allowance 14%: L 2000.64 x 1905.12 um and die 2801.28 x 2706.48 um at 50.6% over the L
route-15,2026-12-21,route,0.284,0.000,0.093,0,0,,clocks propagated after the tree: on sign-off's extraction setup +0.100 ns and hold +0.067 ns before the repair stage
eco-03,2026-12-21,eco,0.104,0.000,0.096,,0,1117371,route-15 repaired on sign-off's extraction with 327 cells new or resized and 77 nets routed again: 52.9% over the L
gds-04,2026-12-21,gds,,,,,,,eco-03 streamed with the seal ring and the tiled fill
signoff-03,2026-12-21,signoff,0.104,,0.096,0,0,1117371,whole run on eco-03 and gds-04 with --record: SIGNOFF PASS with 29 checks passing; IR drop 0.86% on VDD and 0.62% on VSS at 144.2 mW
route-16,2026-12-21,route,0.152,0.000,0.097,0,0,,place-19 with the lockup latch hung two levels up the core tree and clock nets on Metal2 to Metal4: skew 0.267 ns over every sink with the latch and no trunk segment under twice the minimum width (make clock-tree); slack from sign-off's extraction of the repaired layout
route-16a,2026-12-21,route,,,,0,0,,the same with clock nets still on Metal2 to Metal5: skew 0.251 ns but three narrow trunk segments (one on Metal4 and two on Metal5)
place-20,2026-12-21,place,0.258,0.000,,,,1056296,trial with dfe_combine in the north-west band: +0.758 ns after design repair against -0.978 and +0.855 ns at global route against +0.160 but clk_core skew 0.457 ns against 0.267 and insertion 0.42 ns longer; not taken (runs/place-20.rst)
eco-04,2026-12-21,eco,0.452,0.000,0.097,,0,,route-16 repaired to a setup margin of 0.3 ns on sign-off's extraction: with the GDS fill drawn in as grounded metal setup is +0.169 ns and hold +0.099 ns (make fill-timing)
release-1.0,2026-12-21,signoff,0.452,,0.097,0,0,1121094,clean clone of e873e8f: make signoff-record rebuilt synthesis to GDS with the repair stage and gave SIGNOFF PASS with 29 checks and every own check passing in 96.5 min; make release gave SIGNOFF PASS with 30 checks; setup +0.169 ns with the fill drawn in as grounded metal
eco1-01,2026-12-21,eco,,,,,,,"ECO 1 patch stage on release-1.0's final layout with the first patch tables, which read each input inverted: the endpoint check after routing found 12 endpoints that differ from the resynthesized netlist (design review ECO-R6)"
eco1-02,2026-12-21,eco,,,,,,,"trial patch and repair stages between eco1-01 and eco1-03, whose logs were not kept: the release's repairs resized 16 cells and padded 19 hold endpoints far from the patch, a resized hold buffer overlapped a release cell, two enable nets drove 9 loads and a clock trunk was rerouted (design review ECO-R2, ECO-R3, ECO-R7)"
eco1-03,2026-12-21,eco,0.452,0.000,0.097,,0,1121279,"20 patch cells in the fill beside their fan-in and fan-out, 28 fill cells removed, 57 nets rerouted (one leaf clock net, no trunk), every endpoint equal to the resynthesized netlist; the repair on sign-off's extraction changed nothing (runs/eco1-step-floor.rst)"
signoff-eco1-01,2026-12-21,signoff,,,,,,,"whole ECO sign-off on eco1-03 in the working checkout, cut off when the machine restarted; frozen failed on fill exceptions that named no change (since removed), power, ir, drc, lvs, rtl and goals had not reported"
signoff-eco1-02,2026-12-21,signoff,0.452,,0.097,0,0,1121279,"clean clone of bbce1d3, make signoff-record: the ECO's whole sign-off failed power and ir on the workload's name, 28 checks passed with drc, lvs, rtl, frozen and goals; two STEP_AUTO mutants survived (design review ECO-R10); stopped before the own checks (runs/eco1-step-floor.rst)"
release-1.1,2026-12-21,signoff,0.452,,0.097,0,0,1121279,"clean clone updated to c544c39, make signoff-record: ECO 1 sign-off SIGNOFF PASS with 30 checks (20 cells added, 0 removed, resized or moved, 57 nets rerouted), every own check on the ECO layout (the power report after c9bda01), release 1.0 again SIGNOFF PASS with 29 checks, in 102 min; make release at c9bda01 SIGNOFF PASS with 31 checks (runs/eco1-step-floor.rst)"
route-12a,2026-12-21,route,0.305,0.000,0.095,0,0,,"first release 1.2 layout: 55,148 decap cells placed by region before detailed routing with 0 router violations; the tree builder kept to buffers (26% more latency) and make clock-tree failed skew at 0.786 ns with 3.329 ns insertion on its own extraction (runs/release-1.2.rst)"
route-12b,2026-12-21,route,0.335,0.000,0.096,0,0,,"trees of buffers and inverters named in the tree stage: make clock-tree 0.528 ns skew and 2.651 ns insertion on its own extraction; slack after the repair on sign-off's extraction"
release-1.1-rebuild,2026-12-21,signoff,0.452,,0.097,0,0,1121279,"make release-1.1-rebuild from commit 89c4b82's tree: release 1.0 and 1.1 final DEFs 7152a02b7d31 and c93ff542d493 as recorded, release 1.1 SIGNOFF PASS with 30 checks in 69 min"
release-1.2,2026-12-21,signoff,0.535,,0.097,0,0,1118656,"clean clone of bed47bb, make signoff-record: SIGNOFF PASS with 30 checks and 17 of 17 own checks in 77 min; droop 59.2 50.2 56.4 55.3 mV against 60 mV with 55,147 decap cells (1.847 nF); setup +0.169 ns with the fill drawn in"
extra-rules-01,2026-12-21,drc,,,,,,,"make extra-rules on release 1.2's GDS (layout equal to release-1.2's): SIGNOFF FAIL, the kit's full deck with extra and recommended rules had not finished after 180 minutes at patience 3; the finished back-end deck marked 837 recommended Pad.fR exits at the 69 bond pads (runs/release-1.2.rst)"
release-1.2-rebuild,2026-12-21,route,,,,,,,"make release-1.2-rebuild from commit bed47bb's tree at eight threads: final DEF 4e936a135dd9 as recorded, synthesis to GDS in 14 min (runs/derivative-192.rst)"
synth-192-01,2026-12-21,synth,-1.30,,,,,1038745,"first synthesis of the derivative at FB_TAPS = 192: 64,111 logic cells without buffers and ties, worst slack in an FF slice multiplier before placement and repair"
place-192a,2026-12-21,place,0.447,0.000,,,,1284690,"derivative, outline from synth-192-01: die 2801.28 x 3144.96 um, L 3,516,525 um2, 50.7% over the L; -0.257 ns after design repair"
route-192a,2026-12-21,route,0.315,0.000,0.086,0,0,,"derivative on synth-192-01: 71,972 decap cells, 0 router violations; slack after the repair on sign-off's extraction; clock tree 2.372 ns insertion and 0.350 ns skew on sign-off's extraction of the routed layout"
synth-192-02,2026-12-21,synth,-1.23,,,,,1037443,"step floor of 3 above six regions, called for by the model's acquisition study at 192 taps: 63,935 logic cells"
route-192b,2026-12-21,route,,,,,,,"stopped by the flow: the global router dropped the trunk rule on 17 clock nets at the gap between the south-east SRAM pairs, where the region-less dfe_combine had spread (runs/derivative-192.rst)"
route-192c,2026-12-21,route,0.301,0.000,0.098,0,0,,"dfe_combine in a band below the notch: placed +1.122 ns at 50.7% over the L, 68,813 decap cells, 0 router violations, 53.2% over the L after the tree and repair; slack after the repair on sign-off's extraction"
signoff-192-00,2026-12-21,signoff,,,,,,,"whole sign-off of route-192c, stopped after power and ir failed on the workload's name (the bench runs were named after their case folder)"
budget-192,2026-12-21,signoff,,,,,,,"signoff --only power,ir on route-192c: 163.3 mW, 0.94% drop on VDD; decap budget hub 0.293, north-west 0.275, south-east 0.126, strips 1.387 nF"
route-192d,2026-12-21,route,0.254,0.000,0.100,0,0,,"notch band counted into the south-east stack (die 2801.28 x 3175.20 um) and decap placed by cell centre to the new budget: placed +1.111 ns, 67,386 decap cells, strips 1.426 nF for a need of 1.387 nF, 0 router violations, 52.6% over the L; slack after the repair on sign-off's extraction"
extra-rules-02,2026-12-21,drc,,,,,,,"second make extra-rules on release 1.2's GDS with patience 8, started 19:35: stopped with the session before any verdict; no result"
extra-rules-03,2026-12-21,drc,,,,,,,"make extra-rules EXTRA_RULES_PATIENCE=5 JOBS=4 on release 1.2's signed-off GDS, 98 min: SIGNOFF FAIL on the recommended rules Pad.gR (1394) and Pad.kR (8992) from the grid's TopVia2 arrays under the 12 core supply bond pads; 837 Pad.fR markers noted and not counted by sign-off (runs/release-1.2.rst)"
signoff-192-01,2026-12-21,signoff,0.285,,0.099,0,0,1374905,"whole sign-off of route-192d (commit a8233fe's tree): SIGNOFF PASS with 30 checks in 49 min; make FB_TAPS=192 signoff-checks on the same layout; 163.2 mW, 1.16% drop on VDD at peak; clock tree 2.844 ns and 0.451 ns; droop 52.9 52.9 54.0 58.2 mV with the strips at 1.04 times their need (runs/derivative-192.rst)"
signoff-192-02,2026-12-21,signoff,0.285,,0.099,0,0,1374905,"whole sign-off of route-192d again after its folder was emptied by a dry run: SIGNOFF PASS with 31 checks, the record check against signoff-192-01 among them, in 43 min; the same figures"
route-192e,2026-12-22,route,0.344,0.000,0.093,0,0,,"closure floorplan (capture SRAM paired with FB 2 in the north-west arm, 12% growth, channels widened into each quarter's spare height), sample and SPI clocks delayed to the core clock's latency, tree bound 0.15 ns, fill kept 1.5 um off clock wires, no TopVia2 under the supply bond pads: 0 router violations, 54.1% over the L, strips 1.445 nF of decap; slack after the repair on sign-off's extraction"
place-192e-b,2026-12-22,place,0.155,,,,,,"route-192e's floorplan at a placement density of 0.55: strips 1.401 nF and the north-west arm under its decap need; stopped"
budget-192e,2026-12-22,signoff,,,,,,,"signoff --only power,ir on route-192e: 164.5 mW, 0.93% drop on VDD at peak; decap needs hub 0.390, north-west 0.164, south-east 0.263, strips 1.358 nF"
route-128a,2026-12-22,route,0.303,0.000,0.089,0,0,,"first 128-tap layout with the current flow: 52.7% over the L, clock trees balanced between the clocks; slack after the repair on sign-off's extraction"
route-192f,2026-12-22,route,0.319,0.000,0.093,0,0,,"decap to budget-192e's needs with one site of band in the strips: strips 1.539 nF (1.13 times the need); slack after the repair on sign-off's extraction"
fill-192f,2026-12-22,fill,0.189,,0.079,,,,"timing with the GDS fill on route-192f: setup +0.189 ns (+0.376 without), hold +0.079 ns; electrical fails on 2 pins over 300 fF (FB 0 and FB 1 host read nets)"
fill-128a,2026-12-22,fill,0.093,,0.084,,,,"timing with the GDS fill on route-128a: setup +0.093 ns (+0.448 without); electrical fails on 1 pin over 300 fF (an output FIFO net)"
extra-rules-04,2026-12-22,drc,,,,,,,"make FB_TAPS=192 extra-rules on route-192f's GDS, stopped when the repair's capacitance margin changed the layout; no result"
release-2.0,2026-12-22,signoff,0.376,,0.084,0,0,1379432,"clean clone of 8717748, make signoff-record THREADS=6 JOBS=12, layout as route-192g (repair keeps a quarter of the capacitance limit for the fill): moorcroft_dfe_192 SIGNOFF PASS with 29 checks; 54.1% over the L, skew 0.283 ns, 164.5 mW, 0.94% drop on VDD at peak; fill timing +0.189 ns; own checks 16 of 17 (the clock-tree test's plants, mended in clock-tree-test-192b)"
release-2.0-128,2026-12-22,signoff,0.447,,0.093,0,0,1111759,"the same run at 128 taps, layout as route-128b: moorcroft_dfe SIGNOFF PASS with 29 checks and 17 of 17 own checks; skew 0.331 ns, 143.8 mW; fill timing +0.093 ns"
clock-tree-test-192b,2026-12-22,check,,,,,,,"make FB_TAPS=192 clock-tree-test with plants of 50 and 160 kOhm on release-2.0's layout and extraction: every planted fault caught"
extra-rules-05,2026-12-22,drc,,,,,0,,"make FB_TAPS=192 extra-rules EXTRA_RULES_PATIENCE=5 JOBS=4 on release-2.0's GDS, deck in six parts, 139 min: drc PASS with the kit's extra rules; 837 Pad.fR markers inside black boxes noted and not counted; no Pad.gR or Pad.kR marker"
ci-a422501,2026-12-22,ci,,,,,,,"CI on a clean clone of a422501 with an empty home: 12 of 12 steps at 128 taps and 6 of 6 at 192, side by side, in 15.4 min"
release-2.0-bars,2026-12-22,signoff,0.376,,0.084,0,0,1379432,"make FB_TAPS=192 release in the clone of release-2.0: SIGNOFF PASS on the release bars with 30 checks, the record check among them, in 69 min"
sram-count-128,2026-12-22,power,,,,,,,"make sram-access-power: workload with the access monitor, 0 to 386470.712 ns; each 64x64 31800 to 31830 reads and 7960 writes, capture SRAM 16 and 256; 4.25 mW per 64x64 at the typical Liberty's energies"
sram-count-192,2026-12-22,power,,,,,,,"make FB_TAPS=192 sram-access-power: each 64x64 31797 to 31828 reads and 7960 writes; the eight 64x64 take 34.0 mW by the count"
sram-known-128,2026-12-22,check,,,,,,,"make sram-access-test: BIST bench March C- answer held (320 reads and 352 writes per 64x64, 0.64383 and 3.07815 mW) and five bad inputs fail; the same at 192 taps (sram-known-192)"
power-before-128,2026-12-22,power,,,,,,,"signoff --only power,ir on fb95bda's layout (a109547604c3) without per-macro power: 143.75 mW, drop 0.934%; SRAM strips droop 56.4 mV"
power-before-192,2026-12-22,power,,,,,,,"the same at 192 taps (f03ab64e6648): 164.47 mW, drop 0.942%; strips 54.3 mV; worst current density 84.0%"
power-after-128,2026-12-22,power,,,,,,,"power-before-128's layout with macro_mw 1.824 and 0.024 mW: 154.72 mW, drop 1.040%; SRAM strips droop 64.8 mV over the 60 mV target"
power-after-192,2026-12-22,power,,,,,,,"power-before-192's layout with macro_mw 1.841 and 0.024 mW: 179.23 mW, drop 1.055%; strips 63.2 mV over the target; worst current density 97.7%"
layout-band-192,2026-12-22,route,,,,,,,"trial, not kept: no band in the SRAM strips and a 1.900 nF target; the strips took 1.659 nF"
layout-density-055,2026-12-22,route,,,,,,,"trial, not kept: place_density 0.55 for 0.62 with a band of one site; the strips took 1.386 nF at 128 taps and 1.511 nF at 192"
layout-fix-128,2026-12-22,route,0.323,0.000,0.054,,,,"make layouts at c2d471a (de845ca1c49b): strips' need 1.289 nF, target 1.418 nF, band one site, 1.386 nF placed; slack from the repair after routing on sign-off's extraction of the routed layout"
layout-fix-192,2026-12-22,route,0.695,0.000,0.061,,,,"make layouts at c2d471a (9ca5c1cddea2): strips' need 1.640 nF, target 1.804 nF, no band, 1.659 nF placed; 927 cells new or resized by the repair, no antenna violation"
power-fix-128,2026-12-22,power,,,,,,,"signoff --only power,ir on layout-fix-128: 154.72 mW, drop 0.985%; droop at most 56.6 mV, strips' decap 1.08 times the need; worst current density 69.4%"
power-fix-192,2026-12-22,power,,,,,,,"signoff --only power,ir on layout-fix-192: 179.48 mW, drop 1.026%; droop at most 59.4 mV, strips' decap 1.01 times the need; worst current density 98.0%"
hooks-192-8e3e2fb,2026-12-22,route,,,,,,,"make FB_TAPS=192 gds of 8e3e2fb (00f2fbe4594d): against fb95bda's final DEF 24 sorted lines differ after the name mapping, all port order and bond pad order; pin shapes equal as sets"
signoff-192-sram,2026-12-22,signoff,0.735,,0.060,0,0,1382600,"make FB_TAPS=192 signoff-run JOBS=12 on layout-fix-192 (c2d471a), 36.5 min: 30 checks pass, record fails on power_mw 179.48 against 164.47 and setup 0.735 against 0.376 recorded by release-2.0; clock_skew_ns 0.700 is smp_clk's spread to the scan lockup latches"
ci-f6943f7,2026-12-22,ci,,,,,,,"CI on a clean clone of f6943f7 with an empty home: 13 of 13 steps at 128 taps and 7 of 7 at 192, side by side, in 9.5 min"
rebuild-1.0-s11,2026-12-22,route,,,,,,,"make release-1.0-rebuild (tree of 89c4b82 at four threads): final DEF 7152a02b7d31 as recorded"
rebuild-1.1-s11,2026-12-22,route,,,,,,,"make -C build/releases_1_0_1_1/src step-floor-gds THREADS=4, the GDS part of make release-1.1-rebuild without its whole sign-off: final DEF c93ff542d493 as recorded"
rebuild-1.2-s11,2026-12-22,route,,,,,,,"make release-1.2-rebuild (tree of bed47bb at eight threads): final DEF 4e936a135dd9 as recorded"
record-4a7d059-128,2026-12-22,signoff,0.440,,0.046,0,0,1111623,"make signoff-record THREADS=6 JOBS=12 in a clean clone of 4a7d059, 84 min for both levels: SIGNOFF PASS with 29 checks; 17 of 18 own checks, power-report failed on its default run name release-2.0-128; setup with fill +0.079 ns"
record-4a7d059,2026-12-22,signoff,0.735,,0.060,0,0,1382578,"the same run at 192 taps: SIGNOFF PASS with 29 checks; 16 of 18 own checks, power-report failed on its default run name release-2.0 and fill-timing on five A_BIST_DIN pins at 0.610 ns of slew with fill against 0.595 ns; setup with fill +0.229 ns"
fill-timing-192-c2594d4,2026-12-22,signoff,0.393,,0.060,,,,"make FB_TAPS=192 fill-timing THREADS=6 FILL_BARE_DIR=build/192/fill_timing/bare on the layout of c2594d4 (c2cb10f14d09, repair with a fifth of the slew limit kept): every timing check passes with the fill drawn in; setup +0.393 ns bare and +0.174 ns with fill, hold +0.060 and +0.064 ns"
record-4a7d059-bars,2026-12-22,signoff,0.735,,0.060,0,0,1382578,"make FB_TAPS=192 release JOBS=12 in the same clone of 4a7d059 after its record run: SIGNOFF PASS on the release bars with 30 checks, the record check among them; the record run itself failed two own checks (record-4a7d059)"
ci-d8ecd18,2026-12-22,ci,,,,,,,"CI on a clean clone of d8ecd18 with an empty home: 13 of 13 steps at 128 taps and 7 of 7 at 192, side by side, in 8.2 min"
bench-variants-5190bf1,2026-12-23,bench,,,,,,,"the bench of 5190bf1 at 128 taps on the RTL before the repairs and on the RTL with all repairs but one, in turn: edge_cases fails in the section of each missing repair (clean-stream training at symbol 18, restart at symbol 15, BIST pads 2 cycles after bist_mode, CTRL at symbol 224, CAPT_COUNT 0x0100) and passes with every repair; every other run passes at both levels"
convergence-repairs,2026-12-23,model,,,,,,,"make convergence at 128 and 192 taps and model/convergence.py at 160 and 224 taps with the PN511 of ATSC A/53: reset values lock at 36,872 (128 taps) and 117,768 (192); at 192 taps a fixed shift of 3 ends at 11.0 dB without lock and shift 4 locks at 55,304"
repair-128a,2026-12-23,route,,,,,,,"make layouts THREADS=6 of 5190bf1 at 128 taps: the global router dropped four clock nets' non-default rule (GRT-0273) at the west end of the gap between FB SRAMs 2 and 3, which held 809 cells at a density of 0.46; the flow stopped"
repair-192a,2026-12-23,eco,0.300,0,0.050,0,,,"the same at 192 taps: routed with every rule kept; repair after routing at +0.300 ns setup and +0.050 ns hold on sign-off's extraction; SRAM strips 1.677 nF of decap for a need of 1.640 nF"
repair-128b,2026-12-23,eco,0.294,0,0.094,0,,,"af2a470 at 128 taps, the gaps between SRAM pairs soft blockages and decap allowed in them: routed with every rule kept; SRAM strips 1.418 nF, the target"
signoff-128b,2026-12-23,signoff,0.401,,0.093,0,0,,"make signoff THREADS=6 JOBS=12 on repair-128b: SIGNOFF FAIL on crossings (scan_lockup_1_0 behind a synchronizer's first stage), frozen and goals (die 7.56 um taller) and record (power 154.84 mW, 17,586 excepted endpoints); the other 27 checks passed; mutants 27 of 30 and 15 of 20, lines 98.996%, branches 98.282%; stopped before 192 taps"
repair-128c,2026-12-23,signoff,0.206,,0.056,0,,,"be26b50 at 128 taps, frozen core height and the scan reorder: sign-off's crossings, frozen and slack pass (signoff run --only parasitics,slack,crossings,frozen,goals)"
repair-192c,2026-12-23,signoff,0.455,,0.049,0,,,"the same at 192 taps: crossings, frozen and slack pass"
fill-128c,2026-12-23,signoff,-0.083,,,,,,"make fill-timing on repair-128c: with the fill setup misses by 0.083 ns at 8 endpoints, FF SRAM 1's BIST pattern register to A_BIST_DIN through 15 buffers and three hold cells"
repair-128d,2026-12-23,eco,0.860,0,0.096,0,,,"0ae4c59 at 128 taps, BIST pattern registers at the middle of their SRAMs' pin edges: final DEF 56a04a79aa51; SRAM strips 1.418 nF (1.10 times the need)"
repair-192d,2026-12-23,eco,0.768,0,0.053,0,,,"0ae4c59 at 192 taps: final DEF 89a0afee1a79; SRAM strips 1.742 nF (1.06 times the need of 1.640 nF)"
fill-128d,2026-12-23,signoff,0.698,,0.092,,,,"make fill-timing THREADS=7 FILL_BARE_DIR=build/fill_timing/bare on repair-128d: passes, setup +0.860 ns bare and +0.698 ns with fill, hold +0.092 and +0.096 ns"
fill-192d,2026-12-23,signoff,0.652,,0.055,,,,"the same on repair-192d: passes, setup +0.754 ns bare and +0.652 ns with fill, hold +0.055 and +0.060 ns"
power-128d,2026-12-23,signoff,,,,,,,"signoff run signoff/moorcroft_dfe.toml --only power on repair-128d: 156.50 mW; make sram-access-power on it: the 64x64's largest difference is 1.8302 mW at u_core.g_fb[2] against the configured 1.824 mW, which the check refused, so the entry is now 1.834 mW"
power-192d,2026-12-23,signoff,,,,,,,"the same on repair-192d: 177.91 mW; the 64x64's largest difference is 1.8328 mW at u_core.g_fb[4], inside the check's window of the configured 1.841 mW; the 256x64's 0.0244 mW against 0.024"
record-3f5b3a5-128,2026-12-23,signoff,0.860,,0.092,0,0,1124000,"make signoff-record THREADS=6 JOBS=12 in a clean clone of 3f5b3a5 with an empty build folder: final DEF 56a04a79aa51, SIGNOFF PASS with 29 checks; 17 of 18 own checks, clock-tree failed on two 0.2 um Metal3 pieces of trunk net clknet_2_0_0__028_; setup with fill +0.698 ns; 156.56 mW, drop 1.10%"
record-3f5b3a5,2026-12-23,signoff,0.754,,0.055,0,0,1370400,"the same run at 192 taps: final DEF 89a0afee1a79, SIGNOFF PASS with 29 checks; 18 of 18 own checks; 177.91 mW, drop 1.09%"
route-128q,2026-12-23,route,0.921,0.000,0.179,0,,,"routing stage of 5966663 on its clock tree with the 773 trunk nets routed ahead of the others: routed DEF 22a0e63e69da, equal to the flow's; trunk width 2 of 9,531 segments under twice the minimum, the same jog of clknet_2_0_0__028_"
route-128r,2026-12-23,route,0.930,0.000,0.177,0,,,"tree and routing stages of 5966663 again with the rule clock_trunk at twice the width and the layers' own spacing: trunk width 0 of 9,501 segments under twice the minimum, skew 0.325 ns on the check's extraction"
power-128r,2026-12-23,signoff,,,,,,,"signoff run --only power,ir on record-3f5b3a5-128's layout (56a04a79aa51): 156.56 mW, drop 1.10% and 0.70%; decap budget: needs hub 0.285, north-west 0.223, south-east 0.093, SRAM strips 1.322 nF"
trunk-128a,2026-12-23,eco,0.890,0.000,0.072,0,,,"make layouts THREADS=6 of 041353a at 128 taps: final DEF c00fc9207cf7; make clock-tree: trunk width 0 of 9,503, skew 0.325 ns, insertion 2.502 ns; north-west arm 0.250 nF, hub 0.320 nF"
trunk-192a,2026-12-23,eco,0.831,0.000,0.045,0,,,"the same at 192 taps: final DEF 624283cfe2d6; make clock-tree: trunk width 0 of 11,409, skew 0.317 ns, insertion 2.745 ns"
power-128s,2026-12-23,signoff,,,,,,,"signoff run --only power,ir on trunk-128a: 156.55 mW; decap_droop.py: north-west arm 1.12 times its need, droop 54.8 mV; worst droop 56.7 mV in the SRAM strips"
record-041353a-128,2026-12-23,signoff,0.890,,0.096,0,0,1123800,"make signoff-record THREADS=6 JOBS=12 in a clean clone of 041353a with an empty build folder: final DEF c00fc9207cf7, SIGNOFF PASS with 29 checks; 18 of 18 own checks, clock-tree trunk width 0 of 9,503, skew 0.327 ns; setup with fill +0.699 ns; 156.55 mW, drop 1.10%; north-west arm decap 1.12 times its need, droop 54.8 mV"
record-041353a,2026-12-23,signoff,0.821,,0.067,0,0,1370400,"the same run at 192 taps: final DEF 624283cfe2d6, SIGNOFF PASS with 29 checks; 18 of 18 own checks, trunk width 0 of 11,409, skew 0.279 ns; setup with fill +0.707 ns; 177.89 mW, drop 1.09%"
blackbox-before-128,2026-12-24,drc,,,,,4236,,"scripts/blackbox_drc.py on 43bd6df's 128-tap GDS (final DEF c00fc9207cf7): the kit's main and maximal decks where our shapes enter the kit's black-box cells; TV2.a 1,176 and TV2.b 3,060 markers of ours at the six VDD pads, first at (283.060, 451.820) um; 13.4 min"
blackbox-before-192,2026-12-24,drc,,,,,4228,,"the same on 43bd6df's 192-tap GDS (final DEF 624283cfe2d6): TV2.a 1,176 and TV2.b 3,052, first at (283.060, 483.820) um; 12.6 min"
blackbox-after-128,2026-12-24,drc,,,,,0,,"the same on make layouts of bff8fe9, the grid without TopVia2 over the VDD pads' own joins (final DEF 4cbe9f28bc2e): no marker of ours near 429 black-box instances; 14.0 min"
blackbox-after-192,2026-12-24,drc,,,,,0,,"the same at 192 taps (final DEF 083720c08ab9): no marker of ours near 379 black-box instances; 12.9 min"
record-47b0902-128,2026-12-24,signoff,0.890,,0.096,0,0,1123800,"make signoff-record THREADS=6 JOBS=12 in a clean clone of 47b0902 with an empty build folder: final DEF 4cbe9f28bc2e, no grid TopVia2 over the VDD pads' joins; SIGNOFF PASS with 29 checks; 20 of 20 own checks, blackbox-drc passes; setup with fill +0.699 ns; 156.55 mW, drop 1.12% on VDD; current density 64.0%"
record-47b0902,2026-12-24,signoff,0.821,,0.067,0,0,1370400,"the same run at 192 taps: final DEF 083720c08ab9, SIGNOFF PASS with 29 checks; 20 of 20 own checks, blackbox-drc passes; setup with fill +0.707 ns; 177.89 mW, drop 1.11% on VDD"
ci-36f068b,2026-12-24,ci,,,,,,,"CI (.ci/run) on a clean clone of 36f068b with an empty home: 13 of 13 steps at 128 taps and 7 of 7 at 192, side by side, in 11.3 min"
