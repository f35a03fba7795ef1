# vtb_tile sign-off

include = "signoff/vtb_tile.limits.toml"
design = "designs/vtb_tile.json"

[files]
synth = "build/vtb_tile/synth.v"
odb = "build/vtb_tile/final.odb"
gds = "build/vtb_tile/final.gds"

# Modes
# The tile runs its functional set in mbist, because only the top's staging is under test.
[[mode]]
name = "func"
sdc = ["flow/sdc/vtb_tile.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/vtb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vtb_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/vtb_tile.sdc"]

# The pair's scan phase with scan_en free, so that its fan-out to the scan enables and
# clock gates is timed
[[mode]]
name = "scan_enable"
sdc = ["flow/sdc/vtb_tile.sdc"]

# Port budgets, from the top floorplan
# The ready to the load pins also passes the strip to the north edge.
[[timing.port]]
name = ["ld_ready"]
output_ns = [0.0, 0.500]

# Load and store ports, a short wire from the north port column
[[timing.port]]
name = ["ld_*", "st_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register write and read, through two rows of port buffers to the south pins
[[timing.port]]
name = ["vrf_*"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Operation broadcast and credits, up to 480 um from the dispatcher
[[timing.port]]
name = ["op_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Idle flag, to the column register above the tile
[[timing.port]]
name = ["idle"]
output_ns = [0.0, 0.300]

# Reset register beside the tile, and the tied tile index
[[timing.port]]
name = ["rst_n", "tile_index*"]
input_ns = [0.0, 0.300]

# Fragments, to and from the staging banks above the channels
[[timing.port]]
name = ["frag_*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# Scan enable, across the die from the west pins
[[timing.port]]
name = ["scan_en"]
input_pct = [0, 60]

# Scan chain ends, to the neighbouring tile or lockup latch
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port: the top's drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches sixteen chains between the declared scan ports after synthesis"

