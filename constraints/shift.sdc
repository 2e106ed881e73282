# ------------------------------------------------------------------
# shift.sdc  scan shift mode constraints of whipbird_sync
# ------------------------------------------------------------------

# Units are those of the ASAP7 Liberty files: ps and fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Both clocks run at 100 MHz from the tester, rising edges aligned.
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every flop takes its scan input, scan_en holds every clock
# gate open, and scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every port has 3,000 ps outside the block in shift, counted from the
# mean clock arrival at the registers of its domain. The clk_cfg chain is
# stitched to the highest scan port index, 15.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

set core_scan_in  {}
set core_scan_out {}
for {set index 0} {$index < 15} {incr index} {
  lappend core_scan_in  "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}

# AXI4-Lite, interrupt, configuration reset and chain 15 (clk_cfg)
set cfg_in  [get_ports -filter "direction == input"  {s_axil_* rst_cfg_n scan_in[15]}]
set cfg_out [get_ports -filter "direction == output" {s_axil_* irq scan_out[15]}]
set_input_delay  {*}$cfg_outside -max 3000 $cfg_in
set_input_delay  {*}$cfg_outside -min 0    $cfg_in
set_output_delay {*}$cfg_outside -max 3000 $cfg_out
set_output_delay {*}$cfg_outside -min 0    $cfg_out

# Samples, bins, reads, estimates, resampler, core reset and chains 0 to 14 (clk_core)
set core_in  [get_ports -filter "direction == input"  [concat {wb_* pri_* bin_* eq_rd_* rst_core_n scan_en scan_mode} $core_scan_in]]
set core_out [get_ports -filter "direction == output" [concat {wb_* pri_* rot_* acq_* bin_* eq_rd_* eq_est_* rsmp_*} $core_scan_out]]
set_input_delay  {*}$core_outside -max 3000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
