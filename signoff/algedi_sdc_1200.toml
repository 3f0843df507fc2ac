# The 1.2 GHz grade of the same tile: the 1.1 GHz grade's configuration with core_clk at 833 ps and the
# grade's own build folder.
include = "signoff/algedi_sdc_1200.limits.toml"
design = "design_1200.json"

# The placed layout stands in for the final one in CI (-D layout=place).
[vars]
layout = "final"

[files]
synth = "build/grade_1200/synth/algedi_sdc.v"
def = "build/grade_1200/$layout/algedi_sdc.def"
gds = "build/grade_1200/$layout/algedi_sdc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/algedi_sdc_func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/algedi_sdc_shift.sdc"]

# Scan ports in functional mode
# Functional mode times the scan ports like the other ports of their chain's clock.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Structure
[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core1_req_addr[0]", "core1_req_addr[1]", "core2_req_addr[0]", "core2_req_addr[1]", "core3_req_addr[0]", "core3_req_addr[1]"]
reason = "address bits 1 to 0 pick a byte inside a dword; every load is dword aligned, so the cache ignores them"

# Macros
[[macro]]
name = "fakeram_256x128"

# The kit ships no behaviour for the tag macro, only an empty box.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.*", "u_core_reset_sync.*"]
to = ["u_reg_block.*first_stage"]
reason = "request, acknowledge and core reset state of the register handshake, each into an sdc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.*"]
reason = "address, write data and read data, held stable while the handshake that qualifies them is up"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-flop synchronizer of its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Power of the SRAM macros in the IR analysis
# Read every cycle, a data macro must count at least 3.5 mW and a tag macro 2.5 mW. Liberty gives the data
# macros 3.11 to 3.27 mW on the power-virus run, so each gets 0.391 mW more. The tag macros' Liberty
# figure, 3.11 mW, is already above their 2.5 mW and is kept.
[power]
macro_mw.fakeram_256x128 = 0.391
