include = ["signoff/reindeer_det_160.limits.toml", "signoff/reindeer_det.implementation.toml",
    "signoff/reindeer_det_160.grade.toml"]

[power]
mode = "func"
workload = "test=workload,period_ns=6.25"

# release 2.1's power target of the workload at 160 MHz, a goal of the project and not a limit of the specification:
# the 120 MHz goal of 68.0 mW scaled to 160 MHz, so that no grade's goal is looser than another's on the one layout
[[goal]]
figure = "power_mw"
max = 90.6
