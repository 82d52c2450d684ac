# ------------------------------------------------------------------
# nsb.toml    NSB sign-off configuration
# ------------------------------------------------------------------

include = "signoff/nsb.limits.toml"
design  = "design.json"

[files]
synth = "build/nsb/synth/nsb.v"
def   = "build/nsb/6_final.def"
gds   = "build/nsb/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Scan ports outside shift, where the stitched chains still reach them
[[timing.port]]
name       = "scan_*"
modes      = ["func", "bist", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10

# Clock and reset inputs are driven like the other ports
[[timing.port]]
name   = ["clk", "tck", "rst_n", "trst_n"]
driver = "sg13g2_buf_4"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The bench's model wraps the kit's own storage core, so that a bench run
# can inject a stuck bit into one macro for memory BIST to find

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after placement"

# Lockup latches between chain elements on different clock trees
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches that the chain stitching puts between clock trees; transparent outside shift"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# BIST request, a level with acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request_q"]
reason = "two-stage synchronizer in the BIST controller; a run starts only on its rising edge"

# Acknowledge, busy, done, pass and fail flags, and the BIST_FAIL fields
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.*"]
reason = "each bit has its own two-stage synchronizer; BIST_FAIL holds still while done is 1"

# STATUS fields
[[crossing]]
scheme = "synchroniser"
from   = ["u_weight_mem.*", "u_solver.*", "u_cfg_regs.*", "u_apply.*"]
reason = "each bit has its own two-stage synchronizer; a field is taken when two reads agree"

# Core reset flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.*"]
reason = "two-stage synchronizer in the TAP; BIST_CTRL writes wait for it"

# Core reset in mission and BIST modes
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted at once and released through the two-stage reset synchronizer"

# Core reset in test mode
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer so that the tester drives every clk reset from the pin between patterns"

# TAP reset
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "released at least 10 ns before the first tck edge that the TAP acts on, and bounded to 10 ns in the constraints"

# test_mode needs no entry: every mode holds it by case analysis, so it
# crosses into clk in none of them

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Fixed at RTL freeze, 3,009.6 x 1,882.44 um, under the 7 mm2 ceiling
[[goal]]
figure = "die_width_um"
max    = 3009.6

[[goal]]
figure = "die_height_um"
max    = 1882.44
