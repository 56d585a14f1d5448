include = "signoff/moorcroft_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Kit corners, with the pad cells' own Liberty beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan enable and test mode stay low in functional comparisons
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode select scan shift and the test multiplexers"

# Scan shift budgets, derived in the shift constraints: the tester drives inputs
# 20 ns after a shift edge and holds them 2 ns, and strobes outputs 25 ns after it
[[timing.port]]
name = ["smp_*", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["out_*", "spi_miso", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 25.0]
