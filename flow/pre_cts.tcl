# ------------------------------------------------------------------
# pre_cts.tcl  pin buffers, SRAM clock pins and clock wires
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock pin buffers
# ------------------------------------------------------------------

# Each clock port gets one buffer at its pin (flow/clock_pins.tcl), and
# the tree is built from its output. insert_buffer appends a number to
# the names that it is given, so the buffer and its net are renamed.
source $::env(WS_FLOW_DIR)/clock_pins.tcl
set core [$block getCoreArea]
foreach clock $clock_pins::clocks {
  set port [$block findBTerm $clock]
  set pin  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$pin xMin])) / double($dbu)}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - 2 * $dbu, [$pin yMin])) / double($dbu)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_pins::cell \
    -location [list $x $y] -buffer_name ${clock}_pin_buffer -net_name ${clock}_buffered

  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  $buffer rename ${clock}_pin_buffer
  $output rename ${clock}_buffered
  [$port getNet] setSigType CLOCK
  $output setSigType CLOCK
  puts [format "pre_cts: %s drives %s at (%.2f, %.2f) um" $clock ${clock}_pin_buffer $x $y]
}
clock_pins::check pre_cts 0

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the
# SRAMs well before their flops. Their clock pins leave the net here and
# are hung on the register tree after it is built. An SRAM clocked
# through its own gate keeps its pin, and the gate's clock pin leaves the
# tree in its place, so that the gate and its SRAM stay one branch.
# Each instance taken off keeps the name of its clock net as a property.
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set inst  [$driver getInst]
      set iterm [$inst findITerm CLK]
      set net   [$iterm getNet]
    }
  }
  odb::dbStringProperty_create $inst clock_net [$net getName]
  $iterm disconnect
  incr taken
}
puts "pre_cts: $taken SRAM and SRAM gate clock pins taken off the tree"

# ------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------

# The platform estimates clock wires at the resistance of the thin layers.
# The tree runs on M5 and above, at about a third of that.
set_wire_rc -clock -layer M5
