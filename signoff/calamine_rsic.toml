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
