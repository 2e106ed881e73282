# ------------------------------------------------------------------
# flow.sdc  implementation constraints of whipbird_sync
# ------------------------------------------------------------------

# The flow implements both modes from the functional constraints.
source [file join $::env(WS_CONSTRAINTS) func.sdc]

# scan_en is left free here, so that repair buffers its tree and fixes
# hold on the shift paths, which the functional case analysis hides.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
# Resets in scan shift
# ------------------------------------------------------------------

# Scan shift times the reset pins as inputs with no hold time before the
# mean clock arrival (shift.sdc). The functional false path hides that
# check, so it is put back here for repair. Run F2 missed it by 20 ps at
# FF from rst_core_n.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_cfg_n}]
unset_input_delay -clock clk_core [get_ports rst_core_n]
unset_input_delay -clock clk_cfg  [get_ports rst_cfg_n]
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside  0 [get_ports rst_cfg_n]
