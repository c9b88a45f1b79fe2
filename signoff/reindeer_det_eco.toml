include = "signoff/reindeer_det.toml"
name = "reindeer_det-eco"

# a metal-only change judged against the routed layout that it started from, kept in the same folder
[frozen]
start = "$pnr/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a change after the base layers are made may rewire spare gates on metal and via layers only"
