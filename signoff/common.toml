# SHIFT MODE
# Every pin is a tester pin while shifting, with 40% of the 10 ns shift period on each side.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "bist_done", "bist_fail", "ingress_*", "egress_*",
        "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
        "rst_n", "presetn", "bist_enable"]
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

# STRUCTURE
# APB addresses are word addresses, so their two low bits are ignored, and no register holds more than the low
# two bits of a write (CONTROL bit 0, COMMAND bits 0 and 1).
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the specification ignores paddr[1:0] and the unused write bits of every register"
