# ------------------------------------------------------------------
# whipbird_sync.toml  sign-off configuration of the flat block
# ------------------------------------------------------------------

include  = ["signoff/whipbird_sync.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

# clk_cfg is the chip's divide-by-two of clk_core, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/whipbird_sync/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/whipbird_sync/$variant/6_final.odb"
gds   = "build/flow/results/asap7/whipbird_sync/$variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets in shift, and of the scan ports in func
# ------------------------------------------------------------------

# Every port gets 3 ns in scan shift, against a 10 ns period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports are idle in func and take the sample ports' budget there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains in the flow, after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous resets enter through three-stage synchronizers"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only (doc/interface.rst, AXI4-Lite), so bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register write is a full word and wstrb is ignored (doc/interface.rst, AXI4-Lite)"
