# ------------------------------------------------------------------
# extract.tcl  extraction read into both corners
# ------------------------------------------------------------------

# One extraction serves both corners. It is read back per corner, since
# the extracted values land on one corner only and the other would be
# timed without wires.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
