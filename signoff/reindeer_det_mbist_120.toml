# power and drop of the 120 MHz grade over the clean memory test of the bench's mbist run, judged only as
#   signoff run signoff/reindeer_det_mbist_120.toml --only power,ir --out build/signoff-mbist-120 -D pnr=FOLDER
include = ["signoff/reindeer_det.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det.grade.toml"]

[power]
mode = "func"
workload = "test=mbist,mbist_cycle_bound=10500"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
