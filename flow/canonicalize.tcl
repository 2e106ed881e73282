# ------------------------------------------------------------------
# canonicalize.tcl  register arrays to flops per element
# ------------------------------------------------------------------

# Synthesis would widen register arrays whose elements are always read
# together into memories of a few wide words (opt_mem_widen), and name
# their flops by word and bit. They are mapped to flops here, one word per
# element, so the netlist names each register as the RTL does.
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean
