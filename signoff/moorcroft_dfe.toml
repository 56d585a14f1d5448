include = "signoff/moorcroft_dfe.limits.toml"
design = "design.json"

# The layout is made with the flow platform's views, bond pads included
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The layout after the repair on sign-off's extraction; the flow reads that extraction from the
# routed layout before the repair (-D layout=routed)
[vars]
layout = "final"

[files]
synth = "build/synth/moorcroft_dfe.v"
def = "build/flow/$layout.def"
gds = "build/flow/final.gds"

# Release 1.2 is a new layout of the same die: only the ring, its pins and the outline are held
[frozen]
start = "signoff/release_1_1_ring.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 keeps the pad ring, pin order and outline of releases 1.0 and 1.1, so that the package and the board stay as they are; placement and the clock tree are new, and the ring cells' places, which the placement item does not compare, are held by make ring-check"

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

# Power and drop at the bench's peak load: the workload run streams symbols through
# every slice with adaptation, capture and SPI reads running. Each rail is fed at the
# pins of its supply pads, which is the default for a die with a pad ring.
[power]
mode = "func"
workload = "test=workload"
# The power engine prices the SRAMs' clock-pin access energy below what the Liberty gives for the
# workload's accesses. make sram-access-power counts every A_CLK and A_BIST_CLK rising edge of the
# bench's workload run by its enable state (run sram-count-128, 0 to 386,470.712 ns), prices it at
# the rise energies of the SRAMs' typical Liberty (typ_1p20V_25C), and sets the result against the
# engine's figure for each instance. Each entry is the largest difference of its master, and sign-off
# adds it to every instance of that master. With the repaired RTL the workload's data moves the
# engine's figure, and the 64x64's largest difference is 1.8302 mW at u_core.g_fb[2] (run
# power-128d, layout repair-128d). The entry stands 0.004 mW over it, and the count's check allows the
# figure 0.010 mW over the largest difference, never under it.
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.834
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.024

# The kit's extra rules run on one core and take over an hour on a die of this
# size; a release run leaves them out above 10,000 cells as well
[decks]
extra_rules = false

# The output pads' own Liberty limits (about 2.1 pF) lie below the 10 pF board
# load that the specification sets, while their delay tables reach 30 pF
[[timing.macro_pin]]
name = ["g_pad_out_dec*.u_pad/pad", "g_pad_out_soft*.u_pad/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_out_fld_sync/pad", "u_pad_out_lock/pad", "u_pad_out_seg_sync/pad", "u_pad_out_valid/pad", "u_pad_spi_miso/pad"]
reason = "an output pad drives the 10 pF board load of the specification, beyond its Liberty capacitance limit and within its tables"

# Lockup latches where a scan chain passes from one clock to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock's registers for half a cycle where a chain passes to another clock"

# Clock-domain crossings, as the specification's Crossings table lists them
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "an outside pin, synchronized into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.drop_toggle", "u_core.u_in_fifo.read_gray", "u_core.u_in_fifo.write_gray", "u_core.u_out_fifo.read_gray", "u_core.u_out_fifo.write_gray", "u_core.u_in_fifo.u_read_handshake.acknowledge", "u_core.u_in_fifo.u_read_handshake.request", "u_core.u_in_fifo.u_write_handshake.acknowledge", "u_core.u_in_fifo.u_write_handshake.request", "u_core.u_out_fifo.u_read_handshake.acknowledge", "u_core.u_out_fifo.u_read_handshake.request", "u_core.u_out_fifo.u_write_handshake.acknowledge", "u_core.u_out_fifo.u_write_handshake.request", "u_core.u_regs.ack_toggle", "u_core.u_spi.req_toggle"]
reason = "Gray FIFO pointers, the drop toggle, the FIFO reset handshakes and the SPI request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI frame and hold registers take rst_n as their asynchronous reset without a synchronizer, because spi_sclk does not run while rst_n is released (the host holds spi_cs_n high around the release, as the specification's Resets section requires)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_core_rst_sync.stage2", "u_core.u_spi.reset_control"]
modes = ["func", "bist"]
reason = "the chip reset and the reset control bits reach the registers through the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.ack_status", "u_core.u_regs.ack_rdata"]
reason = "read data and status are held in clk_core from the acknowledge toggle on, and the SPI side loads them only after its synchronizer has seen that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_wdata", "u_core.u_spi.req_addr"]
reason = "the request is held in the SPI hold domain from the request toggle on, and the register file loads it only after its synchronizer has seen that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_fifo.entry", "u_core.u_in_fifo.sample_i", "u_core.u_in_fifo.sample_q", "u_core.u_in_fifo.pair_flags"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.done", "u_core.u_bist_mode_sync.q"]
reason = "the BIST result pins are levels that the tester reads after bist_done has risen; they change only at the start and end of a test"
