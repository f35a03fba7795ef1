# vtb_top sign-off

# Bump feed points for the drop analysis, written by scripts/bump_sources.tcl
include = ["signoff/vtb_top.limits.toml", "signoff/vtb_top.bumps.toml"]
design = "design.json"

# Eight tiles and eight macros make every tool session several times longer than at the tile
patience = 3

[files]
synth = "build/vtb_top/synth.v"
odb = "build/vtb_top/final.odb"
gds = "build/vtb_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/vtb_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/vtb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vtb_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/vtb_top.sdc"]

# The scan phases with scan_en and the phase scan enable registers free, so that each
# register is timed to the scan enables, clock gates and tiles of its phase
[[mode]]
name = "scan_enable"
sdc = ["flow/sdc/vtb_top.sdc"]

# Staging macro, with the project's model (the kit's has other ports)
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Tile partition, one view for each corner
[[macro]]
name = "vtb_tile"
lef = "build/vtb_tile/vtb_tile.lef"
gds = "build/vtb_tile/final.gds"
lib = { slow = "build/vtb_tile/vtb_tile.lib", typical = "build/vtb_tile/vtb_tile_typical.lib", fast = "build/vtb_tile/vtb_tile_fast.lib" }

# Scan
# The scan flops take their scan enable from the register of their phase, not from
# the pin, so their SE pins are held as well.
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops, connects each scan enable to the scan enable register of its phase and inserts its chain segments after synthesis"

# Registers that synthesis merges: each bank's head select and its byte
# selects always hold the same value. What they feed is compared by random runs.
[[retimed]]
registers = ["g_bank*.u_staging_bank.g_lines.g_out_byte*.out_select*", "g_bank*.u_staging_bank.head_select*", "g_bank*.u_staging_bank.check_expect*"]
reason = "synthesis merges registers that always hold the same value (each bank's head select and byte selects, and the BIST expect bit)"

# Lockup latches at the joint inside each tile pair, and those that the scan
# stage puts at the end of each top segment
[[allow]]
what = "latch"
names = ["*u_lockup*u_latch", "scan_lockup_*"]
reason = "each chain joint between the two tiles of a pair, and each top segment ahead of the tile pair of its phase, holds its bit in a lockup latch for half a scan period"

# Register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[8]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]",
  "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[21]",
  "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "read data bits above bit 7 carry only the ID register, whose value has a 0 in each of these bits, and the other registers read as 0 there"

# Reserved descriptor bit
[[allow]]
what = "unread_input"
names = ["op_desc[7]"]
reason = "bit 7 of a descriptor is reserved and ignored, and the dispatcher drives bit 7 of the broadcast to the tiles itself, 1 for a close of a chain and 0 for every operation"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL is the only writable register and uses write data bits 0 and 1; the other bits are ignored as the register map specifies"

# Resets, each released through a two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside pins, asserted asynchronously and released through vtb_reset_sync"

# Register port commands and status snapshot requests into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.start_request", "u_register_port.clear_request", "u_register_port.snapshot_request"]
modes = ["func", "mbist"]
reason = "request levels from the register port, four-phase for the commands and a toggle for each status snapshot, each into a vtb_sync on clk"

# Acknowledges back to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.start_acknowledge", "u_control.clear_acknowledge", "u_control.snapshot_acknowledge"]
modes = ["func", "mbist"]
reason = "acknowledge levels, each into a vtb_sync on reg_clk"

# Status snapshot into the read data
[[crossing]]
scheme = "qualified"
from = ["u_control.held_*"]
modes = ["func", "mbist"]
reason = "status bits that the core side loads together on the edge that toggles the snapshot acknowledge and then holds until the next request; the register port loads reg_rdata from them only once its synchronized acknowledge matches its request, so every read shows the status of one core cycle"
