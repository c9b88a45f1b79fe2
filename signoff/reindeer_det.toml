include = ["signoff/reindeer_det.limits.toml", "signoff/reindeer_det.implementation.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# ports without a budget of the specification, which share the event link's at this grade
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func"]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[power]
mode = "func"
workload = "test=workload"
