include = ["signoff/reindeer_det_150.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det_150.grade.toml"]

[power]
mode = "func"
workload = "test=workload,period_ns=6.667"
