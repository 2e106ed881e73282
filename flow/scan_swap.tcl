# ------------------------------------------------------------------
# scan_swap.tcl  swap plain flops for SDFH scan flops
# ------------------------------------------------------------------

# The kit's scan_replace fails on ASAP7, so each DFFHQNx<n> is rebuilt as
# SDFHx<n> of the same Vt under the same name. SE goes to scan_en. SI is
# tied to the flop's own QN until the chains are stitched after placement,
# which keeps the load on QN close to that of a stitched chain.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN]  connect $out
  [$scan_inst findITerm SE]  connect $scan_enable
  [$scan_inst findITerm SI]  connect $out
  incr swapped
}

# Every register must be a scan flop now.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFH"
