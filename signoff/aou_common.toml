[[mode]]
name = "func"
sdc = ["flow/constraints/aou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aou_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/aou_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/aou_bist.sdc"]

# functional pins keep their budgets while the chains shift
[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["host_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*", "mbist_start", "mbist_done", "mbist_fail"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan outputs outside shift, where scan_in is held
[[timing.port]]
name = ["scan_out[30]"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x128"
model = ["tb/aou_fault_pkg.sv", "rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/aou_fault_pkg.sv", "rtl/macros/fakeregfile_128x64.v"]

# clock-domain crossings, as listed in the specification
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.stop_level"]
reason = "CTRL.STOP is a level from the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_toggle", "u_apb_regs.drop_clear_toggle", "u_apb_regs.underflow_clear_toggle"]
reason = "BIST start and the sticky clears are toggles from the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ready", "u_core_regs.drop_sticky", "u_core_regs.underflow_sticky", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.slice_fail_kept"]
reason = "status levels from the core domain; synthesis merges the slices' bits of u_mbist.fail with u_mbist.slice_fail_kept, which has the same next state"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.u_start_receive.echo", "u_core_regs.u_drop_clear_receive.echo", "u_core_regs.u_underflow_clear_receive.echo", "u_core_regs.count_toggle"]
reason = "echoes of the BIST start and the sticky clears, and the toggle that announces a new count word; each echo has a third stage so that it is never seen before the status it confirms"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.count_ack"]
reason = "the APB side's acknowledgement of the count word"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.count_word"]
reason = "OUTSTANDING, DROP_COUNT and the applied stop cross as one word, which the core loads only after the APB side has acknowledged the previous one and which the APB side captures when the synchronized u_core_regs.count_toggle differs from its acknowledgement, so it is held for at least one pclk cycle before capture"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "both reset pins are synchronized in their own domain, and their state in the other"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are ordinary chain flops in scan test, with no reset bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field above bit 18, and the ID value 0x414F5501 has zeros at these bits, so read data there is always 0 (register map of the interface document)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed, so byte address bits [1:0] are ignored; the only writable fields are CTRL.STOP and MBIST_CTRL.START at bit 0 and the STATUS clears at bits 2 and 3, so the other write data bits are ignored (register map of the interface document)"
