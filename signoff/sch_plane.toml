# ---------------------------------------------------------------------------
# sch_plane.toml  Sign-off configuration of the flat plane
# ---------------------------------------------------------------------------

include = "signoff/sch_plane.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sch_plane/synth.v"
odb   = "build/sch_plane/final/6_final.odb"
gds   = "build/sch_plane/final/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/sch_plane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/sch_plane_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ===========================================================================
# Ports
# ===========================================================================

# Scan shift budgets of the specification; in func the scan ports keep
# the ingress budget, and in shift the functional budgets stay as they are
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the 16 chains are stitched after global placement"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between core_clk flops and the hclk segment"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]",
          "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]",
          "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
          "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are treated alike, and CONFIG has no bits at 31:14 and 7:4"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "asserted asynchronously and released through reset_sync in core_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_ahb_reset.u_first", "u_ahb_reset.u_second"]
reason = "asserted asynchronously and released through reset_sync in hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cfg_request", "u_ahb_regs.cnt_request", "u_cfg_receiver.cfg_acknowledge",
          "u_cfg_receiver.cfg_valid", "u_cnt_responder.cnt_acknowledge", "u_cfg_receiver.core_in_reset"]
reason = "four-phase request and acknowledge levels and the core reset status, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cfg_hold_decay", "u_ahb_regs.cfg_hold_age_limit"]
to     = ["u_cfg_receiver.cfg_decay", "u_cfg_receiver.cfg_age_limit"]
reason = "CONFIG is held in hclk until the acknowledge returns, and loaded by the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.cnt_hold_index"]
to     = ["u_cnt_responder.read_index"]
reason = "the counter index is held in hclk and loaded by the synchronised counter request"

[[crossing]]
scheme = "qualified"
from   = ["u_cnt_responder.cnt_hold_value"]
to     = ["u_ahb_regs.hrdata"]
reason = "the counter value is held in core_clk and loaded into HRDATA by the synchronised acknowledge"
