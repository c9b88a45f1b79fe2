# the 120 MHz grade's design, modes and port budgets, included by its sign-off configuration and by the memory
# test's power configuration at 120 MHz, so that both judge the same constraints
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
