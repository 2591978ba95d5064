# Sign-off configuration of the flat level nrx
include = "signoff/nrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/engines4/nrx.v"
def = "build/route/orfs/results/sky130hd/nrx/base/6_final.def"
gds = "build/route/orfs/results/sky130hd/nrx/base/6_final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAMs, with the run-time LEF that gives their inputs an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# Design review DR6: the SRAMs' Liberty limits address and mask pins to
# 0.04 ns, which no cell of the kit meets at ss (a buf_16 beside the pin
# gives about 0.045 ns). Registers beside each macro drive these pins, and
# the layout holds them to the macro's 0.5 ns default.
[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "Liberty limit of 0.04 ns that no cell meets (design review DR6); driven by registers beside the macro and held to 0.5 ns"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Configuration from ring_clk to core_clk: a request for each set, then the
# held set
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req"]
reason = "four-phase request of a configuration set"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_cfg"]
reason = "held set, loaded only while the handshake is idle and taken on the synchronized request"

# Acknowledge and core state from core_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_ack", "u_cfg_cdc.core_up"]
reason = "four-phase acknowledge, and the level that tells the ring the core holds every set"

# Status from core_clk to ring_clk: request, then the held status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_req"]
reason = "four-phase request of a status transfer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_status*"]
reason = "held status, loaded only while the handshake is idle and the core is out of reset with its acknowledge synchronizer settled, and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_ack"]
reason = "four-phase acknowledge of a status transfer"

# Resets: asserted asynchronously, released through two-stage synchronizers.
# In shift both stay released and test_mode bypasses the synchronizers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "held released by case analysis while the chains shift"

# Clock gates of idle engines and of an idle process's combiner registers.
# The checks are bound into the gated clock cell, and the main bench may not
# reach inside the design, so they stand in a bench of their own. It counts
# for mutants and coverage, not at a release.
[[extra_bench]]
top = "nrx_tb"
files = ["tb/nrx_tb.sv", "tb/nrx_gate_check.sv"]
plusargs = ["+test=second_review +seed=13"]
