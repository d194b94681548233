# ------------------------------------------------------------------
# zouk_rpn_950.toml
# Sign-off configuration of the 950 MHz grade
# ------------------------------------------------------------------

include = "signoff/zouk_rpn_950.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/zouk_rpn.v"
def   = "build/layout/zouk_rpn.def"
gds   = "build/layout/zouk_rpn.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1052", CROSSING_PS = "1052" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Kit SRAMs with the project's own behavioural models
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "rst_n enters only its reset_sync, and presetn its reset_sync and the bridge's sync_cell that tells the clk side"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses reset_sync, so the tester drives each domain's reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q", "u_apb.acknowledge_q"]
reason = "APB request level into clk and acknowledge level back into pclk, each through sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_reset.stage3_q"]
reason = "the clk domain's reset state reaches the APB side through sync_cell, so pclk answers with an error while clk is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_*", "u_registers.response_*"]
reason = "APB fields are held while the request is out, and the response is held until the acknowledge has been seen"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["anc_tdata[56]", "anc_tdata[57]", "anc_tdata[58]", "anc_tdata[59]",
          "anc_tdata[60]", "anc_tdata[61]", "anc_tdata[62]", "anc_tdata[63]",
          "anc_tdata[104]", "anc_tdata[105]", "anc_tdata[106]", "anc_tdata[107]",
          "anc_tdata[108]", "anc_tdata[109]", "anc_tdata[110]", "anc_tdata[111]",
          "anc_tdata[112]", "anc_tdata[113]", "anc_tdata[114]", "anc_tdata[115]",
          "anc_tdata[116]", "anc_tdata[117]", "anc_tdata[118]", "anc_tdata[119]",
          "anc_tdata[120]", "anc_tdata[121]", "anc_tdata[122]", "anc_tdata[123]",
          "anc_tdata[124]", "anc_tdata[125]", "anc_tdata[126]", "anc_tdata[127]"]
reason = "each record's reserved byte is ignored, and lane 1's anchor index is not needed, because positions come from counters and only lane 0's index marks a frame start"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from pclk to clk registers"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The workload runs clk at this grade's period.
[power]
workload = "test=workload,seed=1 +period_ns=1.052"
