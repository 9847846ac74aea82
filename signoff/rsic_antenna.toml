# ============================================================================
# rsic_antenna.toml
# Sign-off configuration of the antenna partition
# ============================================================================

include = "signoff/rsic_antenna.limits.toml"
design  = "designs/rsic_antenna.json"
patience = 4

[files]
synth = "build/rsic_antenna/1_synth.v"
odb   = "build/rsic_antenna/final.odb"
gds   = "build/rsic_antenna/final.gds"

[[macro]]
name = "fakeram_256x128"

# Partition port budgets, derived from the top-level paths in the partition SDC
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name     = ["rst", "clk_enable", "cap_*", "cmd_*", "cfg_*", "wb_ready"]
input_ns = [0.0, 0.3]

[[timing.port]]
name      = ["done", "pwr_*", "stat_*", "wb_valid", "wb_addr*", "wb_data*"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[mode]]
name = "func"
sdc  = ["flow/sdc/rsic_antenna.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rsic_antenna.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en at 0"
