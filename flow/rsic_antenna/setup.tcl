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
# that of the routed partition of commit 02e75bc (Run record: partition
# routing): 11,686.1 um2 synthesized, 12,874 um2 routed, 1.102.
set utilization_target 0.54
set cell_growth        1.102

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
