[[mode]]
name = "func"
sdc = ["flow/constraints/aou_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aou_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/aou_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/aou_slice_bist.sdc"]

# partition budgets, 150 ps of the core period inside the slice at each port
[[timing.port]]
name = ["rst_n", "disp_*", "cmp_*", "iss_*", "init_done", "err_underflow", "mbist_cmd*", "mbist_fail*"]
input_ns = [0.0, 0.759]
output_ns = [0.0, 0.759]

# scan chains keep 400 ps of the shift period inside the slice
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# scan outputs outside shift, where scan_in is held
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.509]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the slice alone at its own ports, with inputs the top never sends
[[extra_bench]]
top = "aou_slice_tb"
files = ["tb/aou_fault_pkg.sv", "tb/aou_slice_tb.sv"]
plusargs = ["+test=order", "+test=order +seed=2", "+test=underflow", "+test=reset", "+test=full", "+test=mbist"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/aou_fault_pkg.sv", "rtl/macros/fakeregfile_128x64.v"]

# the top's descriptor store, simulated around the slice in the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/aou_fault_pkg.sv", "rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement"

[power]
macro_mw.fakeregfile_128x64 = 1.2
