include = "signoff/eag.limits.toml"
design = "design.json"

[files]
synth = "build/synth/eag.v"
def = "build/layout/eag_final.def"
gds = "build/layout/eag_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# TEST AND BIST PORTS
# Scan pins take 40% of their clock's period, the tester's strobe window; in these modes they are idle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# The BIST status goes to the chip's test controller, with the egress share of the core period.
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

# SHIFT MODE
# Every pin is a tester pin while shifting, with 40% of the 10 ns shift period on each side.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "bist_done", "bist_fail", "ingress_*", "egress_*",
        "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# BOUNDARY
# A neighboring tile drives each input through a port buffer, and each output sees about 20 um of wire and a buffer.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset enters through its own synchronizer, which asserts at once and releases on its clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only with the clocks stopped"

# STATIC AND ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set before the clocks start and is held by case analysis in every mode"

# The BIST request is a level from outside the tile, taken into the core by the two-flop synchronizer u_bist_sync.
# The functional and BIST modes hold it by case analysis, and once the chains are stitched the shift mode has no
# capture path, so no mode shows this crossing.
[[crossing]]
scheme = "static"
from = ["bist_enable"]
reason = "held by case analysis in the functional and BIST modes; its changes pass the two-flop synchronizer u_bist_sync"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg*", "u_apb.status_taken*", "u_apb_reset.stage2*"]
reason = "the control request toggle, the status acknowledge and the APB reset level enter the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.request_reg*", "u_link.acknowledge_reg*", "u_core_reset.stage2*"]
reason = "the status request toggle, the control acknowledge and the core reset level enter the APB side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.word_reg*"]
reason = "the control word is held from its request toggle until the acknowledge returns, and the core loads it only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_reg*", "u_link.refused_reg*"]
reason = "the status word and the refusal are held from their toggle until the APB side acknowledges, and the APB side loads them only on a change of the synchronized toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement; the RTL ties the scan outputs low"
