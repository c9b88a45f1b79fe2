include = ["signoff/reindeer_det.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det.grade.toml"]

[power]
mode = "func"
workload = "test=workload"

# release 2.0's power target of the workload at 120 MHz, a goal of the project and not a limit of the specification
[[goal]]
figure = "power_mw"
max = 68.0
