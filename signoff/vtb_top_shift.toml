# vtb_top power in scan shift

# The second power workload: the testbench's shift run, random fill through
# every chain with the outputs quiet. Only the power and ir checks are run
# from this file (signoff run signoff/vtb_top_shift.toml --only power,ir).
include = "signoff/vtb_top.toml"
name = "vtb_top_shift"

[power]
workload = "test=shift"
mode = "shift"
