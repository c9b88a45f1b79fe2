# the 160 MHz grade's design, modes and port budgets, included by its sign-off configuration and by the memory
# test's power configuration, so that both judge the same constraints
design = "designs/reindeer_det_160.json"

[[mode]]
name = "func"
sdc = ["constraints/func_160.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# ports without a budget of the specification, which share the event link's at this grade
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.8125]
output_ns = [0.0, 2.8125]
driver = "sg13g2_buf_4"
load_ff = 10
