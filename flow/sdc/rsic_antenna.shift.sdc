# ============================================================================
# rsic_antenna.shift.sdc
# Antenna partition constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the clock gate open and every scan mux on the chain input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs are derated by 10% at every
# corner and its setup and hold requirements grow by 10%. OpenSTA scales a
# hold requirement by the early check derate and a setup requirement by the
# late one, so both are 1.10: the 50 ps hold becomes 55 ps and, with the
# 8 ps uncertainty, an SRAM input needs 63 ps of hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Functional ports keep their functional budgets, which are loose at the
# 10 ns shift period. The scan ports are wired straight to the top pins, so
# their budget is the top's 2000 ps shift budget plus 500 ps for up to 300 um
# of top-level wire.
#
#   Ports                         Direction   Max    Min
#   rst clk_enable cap_* cmd_*    in          300    0
#   cfg_* wb_ready                in          300    0
#   done pwr_* stat_* wb_*        out         300    0
#   scan_in                       in          2500   0
#   scan_out                      out         2500   0
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set inputs [get_ports {rst clk_enable cap_* cmd_* cfg_* wb_ready}]
set_input_delay  {*}$core_clock -max 300 $inputs
set_input_delay  {*}$core_clock -min 0   $inputs

set outputs [get_ports {done pwr_* stat_* wb_valid wb_addr* wb_data*}]
set_output_delay {*}$core_clock -max 300 $outputs
set_output_delay {*}$core_clock -min 0   $outputs

set_input_delay  {*}$core_clock -max 2500 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]
