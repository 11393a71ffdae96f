# ============================================================================
# hull_txbf_common.toml
# Top-level sign-off settings of both top databases
# ============================================================================

# Read by hull_txbf.toml (the released top) and hull_txbf_taps.toml (its
# supply tap ECO), which differ only in their database, taps and frozen table.
design   = "designs/hull_txbf.json"
patience = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Abstract views written by 'make part_abstract', one session per corner
[[macro]]
name = "txbf_part"
lef  = "$part/txbf_part.lef"
gds  = "$part/6_final.gds"
lib  = { slow = "$part/txbf_part_slow.lib", typical = "$part/txbf_part_typ.lib", fast = "$part/txbf_part_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hull_txbf/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hull_txbf/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/hull_txbf/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The probe drives tms and tdi from the falling edge of tck and samples tdo
# 10 ns ahead of the rising edge.
[[timing.port]]
name      = "tms"
modes     = ["func"]
input_ns  = [25.0, 30.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "tdi"
modes     = ["func"]
input_ns  = [25.0, 30.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "tdo"
modes     = ["func"]
output_ns = [0.0, 10.0]
load_ff   = 20

# Scan pins in the functional mode, where only scan_out carries a path
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]
load_ff   = 20

# The tester applies inputs up to 10 ns after its clock and strobes outputs
# 10 ns ahead of the next one.
[[timing.port]]
name      = "trig"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "line_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "pulse_*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "tms"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "tdi"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "tdo"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 20

[[timing.port]]
name      = "scan_in*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 20

# Held still by case analysis in every signed-off mode
[[timing.port]]
name      = "test_mode"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_en"
driver    = "sg13g2_buf_2"

# Asynchronous resets
[[timing.port]]
name      = "rst_n"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "presetn"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "trst_n"
driver    = "sg13g2_buf_2"

# Clock buffers of the chip
[[timing.port]]
name      = "clk"
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "pclk"
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "tck"
driver    = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request"]
reason = "the APB request level enters a two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_wdata"]
to     = ["u_registers.*"]
reason = "address, data and direction are held from before the request rises until the acknowledge is seen, and the core samples them on its synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge", "u_registers.busy"]
reason = "acknowledge and busy levels enter a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_data", "u_registers.response_error"]
reason = "read data and error are held with the acknowledge and sampled on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_level"]
reason = "the TAP's BIST start level enters a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_controller.running", "u_bist_controller.done"]
reason = "BIST running and done are levels that enter two-flop synchronizers in the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_controller.result"]
to     = ["u_tap.*"]
reason = "the fail flags are held steady from two clk edges before done rises until two edges after it falls, and the TAP loads them only while its synchronized done reads 0 and shows them only while it reads 1"

# A partition is a hardened block here, so its own reset synchronizer is
# judged at its level and only its pin is seen at this one.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_part*.rst_n"]
modes  = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's sign-off verifies"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in every domain it reaches"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "trst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives the resets straight to the registers and holds them during shift and capture"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are whole words, so the byte address bits carry nothing, and the slave serves the setup and access phases alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a top scan chain that passes from one clock domain to the next does so through a lockup latch, which holds the shifted bit for half a cycle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"
