# Metal-only ECO test_change (tests/cases/eco_test_change) on the 1.2 GHz grade's released layout.
# An included configuration can't be overridden, so the grade's file is not included: every section but
# design, [vars], [files] and [frozen] is copied from signoff/algedi_sdc_1200.toml, and must follow it.
include = "signoff/algedi_sdc_1200.limits.toml"

# The changed RTL, as eco/eco.mk writes it
design = "build/grade_1200/eco/test_change/design.json"

# The frozen check's bad case reads a damaged copy of the ECO layout (-D eco_final=...).
[vars]
eco_final = "build/grade_1200/eco/test_change/final"

# The new synthesis of the changed RTL, against which equiv proves the patched layout, and the ECO's layout
[files]
synth = "build/grade_1200/eco/test_change/synth/algedi_sdc.v"
def = "$eco_final/algedi_sdc.def"
gds = "$eco_final/algedi_sdc.gds"

# Metal-only change
# The tile is repeated on the chip, so a fix after the base layers are made may change the metal below M8
# alone. The base layers, the port pins, the outline and the top metals with their vias must stay as released.
[frozen]
start = "build/grade_1200/final/algedi_sdc.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO rewires spare cells below M8; cells, fill, pins, outline and the M8 and M9 supply straps stay as released"

# Modes (signoff/algedi_sdc_1200.toml)
[[mode]]
name = "func"
sdc = ["constraints/algedi_sdc_func.sdc"]
vars = { CORE_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/algedi_sdc_shift.sdc"]

# Scan ports in functional mode (signoff/algedi_sdc_1200.toml)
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

# Structure (signoff/algedi_sdc_1200.toml)
[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core1_req_addr[0]", "core1_req_addr[1]", "core2_req_addr[0]", "core2_req_addr[1]", "core3_req_addr[0]", "core3_req_addr[1]"]
reason = "address bits 1 to 0 pick a byte inside a dword; every load is dword aligned, so the cache ignores them"

# Macros (signoff/algedi_sdc_1200.toml)
[[macro]]
name = "fakeram_256x128"

# The kit ships no behaviour for the tag macro, only an empty box.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Crossings (signoff/algedi_sdc_1200.toml)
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

# Scan (signoff/algedi_sdc_1200.toml)
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Power of the SRAM macros in the IR analysis (signoff/algedi_sdc_1200.toml)
# Read every cycle, a data macro must count at least 3.5 mW and a tag macro 2.5 mW. Liberty gives the data
# macros 3.11 to 3.27 mW on the power-virus run, so each gets 0.391 mW more. The tag macros' Liberty
# figure, 3.11 mW, is already above their 2.5 mW and is kept.
[power]
macro_mw.fakeram_256x128 = 0.391
