include = ["signoff/reindeer_det.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det.grade.toml"]

[power]
mode = "func"
workload = "test=workload"
