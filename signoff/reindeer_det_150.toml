include = ["signoff/reindeer_det_150.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det_150.grade.toml"]

[power]
mode = "func"
workload = "test=workload,period_ns=6.667"

# release 2.0's power target of the workload at 150 MHz, a goal of the project and not a limit of the specification
[[goal]]
figure = "power_mw"
max = 85.0
