# power and drop of the 150 MHz grade over the clean memory test of the bench's mbist run, judged only as
#   signoff run signoff/reindeer_det_mbist.toml --only power,ir --out build/signoff-mbist -D pnr=FOLDER
include = ["signoff/reindeer_det_150.limits.toml", "signoff/reindeer_det.implementation.toml"]
design = "designs/reindeer_det_150.json"

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# ports without a budget of the specification, which share the event link's at this grade
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[power]
mode = "func"
workload = "test=mbist,period_ns=6.667"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
