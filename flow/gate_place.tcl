# ------------------------------------------------------------------
# gate_place.tcl  clock gates moved to their registers
# ------------------------------------------------------------------

# Global placement pulls a clock gate towards its enable logic as much as
# towards its registers (release 1.0: u_cordic.u_gate 126 um from the
# centre of its flops), so the gated branch starts with a long trunk that
# switches in every enabled cycle. Each gate goes to the median point of
# its sinks, where the tree builder starts the branch. Cells are only
# moved here; the caller legalizes.
proc gates_to_sinks {limit_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    set mx [lindex [lsort -integer $xs] $middle]
    set my [lindex [lsort -integer $ys] $middle]

    set box [$gate getBBox]
    set gx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy  [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($gx - $mx) + abs($gy - $my) < $limit_um * $dbu} continue

    set master [$gate getMaster]
    set x [expr {max([$core xMin], min($mx - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($my - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $gate setLocation $x $y
    incr moved
  }
  return $moved
}
