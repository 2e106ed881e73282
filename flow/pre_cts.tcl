# ------------------------------------------------------------------
# pre_cts.tcl  SRAM clock pins and clock wires before the tree
# ------------------------------------------------------------------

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
foreach inst [[ord::get_db_block] getInsts] {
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
