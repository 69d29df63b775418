# Interleave buffer sign-off, settings of every revision

# SRAM banks
# The kit's model ORs a write into the old word, so the project's own
# overwriting model stands in for it in every simulation.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets in shift mode and on the scan ports
# The specification budgets the functional ports in mode func only. In shift
# mode the tester keeps the same shares of its 10 ns period, and the scan
# ports take 40% of their chain's clock in both modes.
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 40.0]

# Clock-domain crossings
# Test mode bypasses every synchronizer and reset synchronizer, so shift mode
# takes its crossings on the reason alone.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn", "u_apb_regs.control_request", "u_apb_regs.control_ack", "u_apb_regs.control_wanted",
        "u_apb_regs.counter_request", "u_apb_regs.counter_ack", "u_apb_regs.control_data", "u_apb_regs.u_snapshot.q"]
reason = "scan_mode bypasses the synchronizers and reset synchronizers, and capture pulses one clock at a time"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through its domain's ilb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.control_request", "u_apb_regs.control_ack", "u_apb_regs.control_wanted",
        "u_apb_regs.counter_request", "u_apb_regs.counter_ack"]
reason = "requests and acknowledges of the control and counter handshakes, each through an ilb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.control_data", "u_apb_regs.u_snapshot.q"]
reason = "the control value and the counter snapshot are held while their request is high, and loaded on the other side under the synchronized request"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, and the register file ignores the two low address bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
         "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field lies in bits 3 to 0, and the upper write data bits are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out to 0"
