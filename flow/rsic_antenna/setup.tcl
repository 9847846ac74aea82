# ============================================================================
# setup.tcl
# Antenna partition settings
# ============================================================================

set design       rsic_antenna
set blackboxes   {}
set clock_port   clk
set clock_name   clk_core
set clock_period 1000

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc_func  flow/sdc/rsic_antenna.func.sdc
set sdc_shift flow/sdc/rsic_antenna.shift.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer       M2
set max_routing_layer       M6
set min_clock_routing_layer M4
set pin_layer               M4
set supply_pin_layer        M6

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilization is standard-cell area, taps included, over the core area less
# the SRAM area. The growth from the synthesized area to the routed area is
# that of the routed partition of commit dc997a2, the first with register
# clock gates (Run record: register clock gating): 10,333.3 um2 synthesized,
# 11,919.9 um2 routed, 1.154. The gate copies and the added hold buffers
# grow it more than the 1.102 of release 1.1, whose outline gave the gated
# partition 56.4%.
set utilization_target 0.54
set cell_growth        1.154

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
set sram_orientation   R0
set sram_gap           2.864
set sram_halo_x        1.44
set sram_halo_y        1.08

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set resizer_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*}
