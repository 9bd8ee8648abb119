# sdfec_top with the idle run's activity, for the idle power check: make idle-power
# Only the power group is run from this file.
include = ["signoff/sdfec_top.toml"]

[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
