# ============================================================================
# calamine_rsic.toml
# Sign-off configuration of the top level
# ============================================================================

# The supply feed points are generated from the grid by scripts/bump_sources.tcl.
include = ["signoff/calamine_rsic.limits.toml", "signoff/calamine_rsic.bumps.toml"]
design  = "designs/calamine_rsic.json"
patience = 4

[files]
synth = "build/calamine_rsic/1_synth.v"
odb   = "build/calamine_rsic/final.odb"
gds   = "build/calamine_rsic/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rsic_antenna"
lef  = "build/rsic_antenna/abstract/rsic_antenna.lef"
gds  = "build/rsic_antenna/final.gds"
lib  = { slow = "build/rsic_antenna/abstract/rsic_antenna_slow.lib", typical = "build/rsic_antenna/abstract/rsic_antenna_typical.lib", fast = "build/rsic_antenna/abstract/rsic_antenna_fast.lib" }

# Budgets of the ports that the locked limits leave to the project
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = ["re_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["slot_*", "wb_*", "reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc  = ["flow/sdc/calamine_rsic.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/calamine_rsic.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"

# Clock-domain crossings of the spine (architecture: register port and its
# crossing into clk_core). clk_reg and clk_core are unrelated.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.cross_request", "u_reg_bridge.core_ack"]
reason = "four-phase handshake: the request level into clk_core and the acknowledge level into clk_reg, each through a two-stage rsic_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.stage1_reg"]
reason = "asynchronous core reset pin, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset.u_sync.stage1_reg"]
reason = "asynchronous register-port reset pin, released through the clk_reg reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata"]
to     = ["u_reg_bridge.access_write", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
reason = "taken in clk_reg on the edge at which reg_req_q first samples reg_req high and held from then until the acknowledge returns to PORT_ACKNOWLEDGE; clk_core loads them on request_rise, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_rdata"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "written in clk_core with access_done before core_ack rises; clk_reg loads it on finish_access, which follows from the synchronized acknowledge"
