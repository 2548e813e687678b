include = "signoff/ioca.toml"

[vars]
workload = "workload"

# The main configuration takes the whole workload run, whose figures runs/signoff.csv records. A window key cannot
# be given a default that means the whole run, so the sustained windows of the load runs are set here instead.
[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
