# ------------------------------------------------------------------
# write_liberty.tcl  Liberty view of one corner
# ------------------------------------------------------------------

# openroad -no_init -exit scripts/write_liberty.tcl, with
#   VIEW_DB, VIEW_SPEF  final database and its extraction
#   VIEW_CORNER         SS, TT or FF, the only corner of the session
#   VIEW_SDC            hand-off SDC of func at that corner
#   VIEW_LIB            the Liberty view to write (late)
#   VIEW_LIB_EARLY      its early twin
#   VIEW_KEEP_MODEL     if set, the nominal model is kept beside them
#   PLATFORM_DIR        the ASAP7 platform of the flow

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir corner_libs.tcl]
require_env write_liberty {VIEW_DB VIEW_SPEF VIEW_CORNER VIEW_SDC VIEW_LIB VIEW_LIB_EARLY PLATFORM_DIR}
source [file join $script_dir fold_derates.tcl]
require_files write_liberty [list $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_SDC)]
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------
# Block at the corner
# ------------------------------------------------------------------

read_corner_libs $::env(PLATFORM_DIR) $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
# The hand-off SDC as it stands, driving cells of the clock ports included,
# so that the tree is timed with the clock slew that the SDC gives. The
# arcs lose the driving cell's delay again when the derates are folded in.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------

# write_timing_model sets the derates aside while it builds the arcs, so
# they are nominal at the corner, and each output keeps only its late
# clock-to-output time. The block's derates are then folded into the
# arcs (scripts/fold_derates.tcl), once into a late view and once into an
# early one, whose clock-to-output arcs carry the early arrival; the chip
# reads them with read_liberty -max and -min.
set model [file rootname $::env(VIEW_LIB)]_nominal.lib
write_timing_model -library_name whipbird_sync_$corner -cell_name whipbird_sync $model
if {![file exists $model]} {
  puts "write_liberty: write_timing_model wrote no $model"
  exit 1
}
fold_derates::fold $model $::env(VIEW_LIB) $::env(VIEW_LIB_EARLY) $corner $::env(VIEW_SDC)
if {![info exists ::env(VIEW_KEEP_MODEL)]} { file delete $model }
puts "write_liberty: wrote $::env(VIEW_LIB) and $::env(VIEW_LIB_EARLY)"
