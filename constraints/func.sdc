# ------------------------------------------------------------------
# func.sdc  functional mode constraints of whipbird_sync
# ------------------------------------------------------------------

# Units are those of the ASAP7 Liberty files: ps and fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# clk_cfg is the chip's divide-by-two of clk_core. Its period is derived
# here, never typed, so that the two edge trains stay exactly aligned.
set core_period 941.176
set cfg_period  [expr {2.0 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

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

# Functional mode: no shift, clock gates follow their enables, and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# Samples in and out, acquisition events (clk_core)
set sample_in  [get_ports -filter "direction == input"  {wb_* pri_*}]
set sample_out [get_ports -filter "direction == output" {wb_* pri_* rot_* acq_*}]
set_input_delay  {*}$core_outside -max 376 $sample_in
set_input_delay  {*}$core_outside -min 0   $sample_in
set_output_delay {*}$core_outside -max 376 $sample_out
set_output_delay {*}$core_outside -min 0   $sample_out

# Bins and read request (clk_core)
set request_in  [get_ports -filter "direction == input"  {bin_* eq_rd_*}]
set request_out [get_ports -filter "direction == output" {bin_* eq_rd_*}]
set_input_delay  {*}$core_outside -max 423 $request_in
set_input_delay  {*}$core_outside -min 0   $request_in
set_output_delay {*}$core_outside -max 423 $request_out
set_output_delay {*}$core_outside -min 0   $request_out

# Estimates out (clk_core)
set_output_delay {*}$core_outside -max 376 [get_ports eq_est_*]
set_output_delay {*}$core_outside -min 0   [get_ports eq_est_*]

# Resampler word (clk_core)
set_output_delay {*}$core_outside -max 470 [get_ports rsmp_*]
set_output_delay {*}$core_outside -min 0   [get_ports rsmp_*]

# AXI4-Lite and interrupt (clk_cfg)
set axi_in  [get_ports -filter "direction == input"  s_axil_*]
set axi_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$cfg_outside -max 1035 $axi_in
set_input_delay  {*}$cfg_outside -min 0    $axi_in
set_output_delay {*}$cfg_outside -max 1035 $axi_out
set_output_delay {*}$cfg_outside -min 0    $axi_out

# Scan ports: idle in this mode, since scan_en is low, and given the sample
# ports' budget. Chain 15 is the clk_cfg chain.
set core_scan_in  {}
set core_scan_out {}
for {set index 0} {$index < 15} {incr index} {
  lappend core_scan_in  "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set_input_delay  {*}$core_outside -max 376 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 376 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$cfg_outside  -max 376 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_outside  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside  -max 376 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside  -min 0   [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# rst_core_n and rst_cfg_n are asynchronous and reach only the first stage
# of their reset synchronizers. The input delay only gives the timer a start
# point, and the path is bounded to one core period from the pin, without
# clock latency and without a hold check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg  [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
