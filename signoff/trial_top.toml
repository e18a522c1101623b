include = "signoff/trial_top.limits.toml"
design = "tests/trial_top/design.json"
patience = 3
# the synthesized top holds the block alone, and its port buffers come with the layout
cells = 1

[vars]
handoff = "build/handoff/cetu"

[files]
synth = "build/trial_top/synth.v"
def = "build/trial_top/trial_top.def"
gds = "build/trial_top/trial_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the block's timing models differ by mode, so the shift mode has corners of its own that take the shift models
[[macro]]
name = "cetu"
report = "build/signoff/cetu/report.json"
lef = "$handoff/lef/cetu.lef"
gds = "$handoff/gds/cetu.gds"
lib = { slow_1p08V_125C = "$handoff/lib/cetu_func_slow.lib", typ_1p20V_25C = "$handoff/lib/cetu_func_typ.lib", fast_1p32V_m40C = "$handoff/lib/cetu_func_fast.lib", shift_slow_1p08V_125C = "$handoff/lib/cetu_shift_slow.lib", shift_fast_1p32V_m40C = "$handoff/lib/cetu_shift_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow_1p08V_125C"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["tests/trial_top/func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["tests/trial_top/shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_fast_1p32V_m40C"]

# the virtual clocks that the port budgets count from
[[timing.clock]]
name = "clk_base_io"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk_io"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "both resets pass the top through a buffer each and are synchronized inside the block, whose own run checks that"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the block's scan flops are swapped in and stitched in its own layout, so its RTL leaves the scan outputs low"

[power]
workload = "test=workload"

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fpga_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the package's reset budgets, against the clock of the flops each pin clears
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.57]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 12.86]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fpga_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the package's reset budgets, against the clock of the flops each pin clears
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 20
