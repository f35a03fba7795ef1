# vtb_tile power in scan shift

# The second power workload: the testbench's shift run, random fill through
# every chain with the outputs quiet. Only the power and ir checks are run
# from this file (signoff run signoff/vtb_tile_shift.toml --only power,ir).
include = "signoff/vtb_tile.toml"
name = "vtb_tile_shift"

[power]
workload = "test=shift"
mode = "shift"
