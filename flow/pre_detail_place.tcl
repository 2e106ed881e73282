# ------------------------------------------------------------------
# pre_detail_place.tcl  port buffers and clock gates before legalization
# ------------------------------------------------------------------

source $::env(WS_FLOW_DIR)/port_buffers.tcl
puts "pre_detail_place: [port_buffers_to_pins 20] port buffers moved to their pins"

source $::env(WS_FLOW_DIR)/gate_place.tcl
puts "pre_detail_place: [gates_to_sinks 5] clock gates moved to their registers"
