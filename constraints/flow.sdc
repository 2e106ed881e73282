# ------------------------------------------------------------------
# flow.sdc  implementation constraints of whipbird_sync
# ------------------------------------------------------------------

# The flow implements both modes from the functional constraints.
source [file join $::env(WS_CONSTRAINTS) func.sdc]

# scan_en is left free here, so that repair buffers its tree and fixes
# hold on the shift paths, which the functional case analysis hides.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
