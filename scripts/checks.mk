# Project checks on the built databases

CHECKS_BUILD ?= build/checks
CHECKS_CORES ?= 2
CHECKS_OPENROAD = openroad -exit -no_init -threads $(CHECKS_CORES)

# Databases and views, the final ones unless given
TILE_DB ?= $(TILE_BUILD)/final.odb
TOP_DB ?= $(TOP_BUILD)/final.odb
TILE_LIB ?= $(TILE_BUILD)/vtb_tile.lib
TILE_FLOORPLAN_DB ?= $(TILE_BUILD)/scan.odb
TOP_FLOORPLAN_DB ?= $(TOP_BUILD)/scan.odb

# Netlists, written from the databases unless given
TILE_NETLIST ?= $(CHECKS_BUILD)/netlist/vtb_tile.v
TOP_NETLIST ?= $(CHECKS_BUILD)/netlist/vtb_top.v

# Parasitics of the routed layouts; left empty, they are estimated from placement.
# Set CLOCK_TREE to 0 for a database without a clock tree, so that clocks stay ideal.
TILE_SPEF ?=
TOP_SPEF ?=
CLOCK_TREE ?= 1
FLAT_TILE_SPEF = $(if $(TILE_SPEF),$(TILE_SPEF),$(CHECKS_BUILD)/parasitics/vtb_tile.spef)
FLAT_TOP_SPEF = $(if $(TOP_SPEF),$(TOP_SPEF),$(CHECKS_BUILD)/parasitics/vtb_top.spef)

PLATFORM_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks scan_share scan_shift reset_x flat_timing vt_share floorplan_figures

# Every check, each run to its end
checks:
	@status=0; \
	for check in vt_share scan_share floorplan_figures scan_shift scan_cuts reset_x flat_timing; do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "checks: $$check FAILED"; }; \
	done; \
	exit $$status

# Netlists
$(CHECKS_BUILD)/netlist/vtb_tile.v: FORCE
	DATABASE=$(TILE_DB) NETLIST=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl

$(CHECKS_BUILD)/netlist/vtb_top.v: FORCE
	DATABASE=$(TOP_DB) NETLIST=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl

# Cell models for each simulator, generated from the platform's
$(CHECKS_BUILD)/cells/%.v: scripts/sim_cells.py
	python3 scripts/sim_cells.py $* $(PLATFORM_VERILOG) $@

# Placement parasitics
$(CHECKS_BUILD)/parasitics/vtb_tile.spef: FORCE
	DATABASE=$(TILE_DB) SPEF=$@ $(CHECKS_OPENROAD) scripts/estimate_spef.tcl

$(CHECKS_BUILD)/parasitics/vtb_top.spef: FORCE
	DATABASE=$(TOP_DB) SPEF=$@ TILE_LIB=$(TILE_LIB) $(CHECKS_OPENROAD) scripts/estimate_spef.tcl

# SLVT share at each level and for the block
vt_share:
	TILE_DB=$(TILE_DB) TOP_DB=$(TOP_DB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# Scan flops on each shift phase
scan_share:
	TILE_DB=$(TILE_DB) TOP_DB=$(TOP_DB) TILE_LIB=$(TILE_LIB) $(CHECKS_OPENROAD) scripts/scan_share.tcl

# Floorplan figures of both levels from the scan-inserted and the final databases
floorplan_figures:
	@status=0; \
	LEVEL=vtb_tile FLOORPLAN_DB=$(TILE_FLOORPLAN_DB) PLACED_DB=$(TILE_DB) \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	LEVEL=vtb_top FLOORPLAN_DB=$(TOP_FLOORPLAN_DB) PLACED_DB=$(TOP_DB) TILE_PLACED_DB=$(TILE_DB) TILE_LIB=$(TILE_LIB) \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Scan flush through every chain of the tile and of the top
scan_shift: $(CHECKS_BUILD)/cells/verilator.v $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/scan_shift.py --build $(CHECKS_BUILD)/scan_shift --jobs $(CHECKS_CORES) \
	  --cells $(CHECKS_BUILD)/cells/verilator.v --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST)

# Four-state reset simulation of the RTL and the netlists
# RESET_X_INJECT=1 forces op_ready and op_credit unknown, to see the check fail.
RESET_X_INJECT ?= 0
reset_x: $(CHECKS_BUILD)/cells/icarus.v $(TILE_NETLIST) $(TOP_NETLIST)
	python3 scripts/reset_x.py --build $(CHECKS_BUILD)/reset_x \
	  --cells $(CHECKS_BUILD)/cells/icarus.v --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  $(if $(filter 1,$(RESET_X_INJECT)),--inject-x)

# Flat timing of the top and its eight tiles, every mode at both corners
flat_timing: $(TILE_NETLIST) $(TOP_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF)
	python3 scripts/flat_timing.py --build $(CHECKS_BUILD)/flat_timing --jobs $(CHECKS_CORES) \
	  --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --tile-spef $(FLAT_TILE_SPEF) --clock-tree $(CLOCK_TREE)
