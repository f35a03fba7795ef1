# vtb build

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUFFER_SETS ?= 2
# The flow optimizes in the SDC's flow mode (func with scan_en free) and
# reports in func
FLOW_MODE ?= flow
REPORT_MODE ?= func
# Detailed routing passes of the top's route stage, as many as the tile's, since
# sign-off counts what the last pass leaves (one pass left 21,589 router
# violations in top-route-9)
ROUTE_PASSES ?= 6
# The tile's route stage runs six passes, an hour in all on ten threads
# (tile-route-12)
TILE_ROUTE_PASSES ?= 6

TILE_BUILD ?= build/vtb_tile
TOP_BUILD ?= build/vtb_top
TILE_SDC ?= flow/sdc/vtb_tile.sdc
TOP_SDC ?= flow/sdc/vtb_top.sdc

# RTL lists from the design descriptions, without simulation models of kit cells
design_files = $(filter-out tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null))
TILE_RTL ?= $(call design_files,designs/vtb_tile.json)
TOP_RTL ?= $(call design_files,design.json)

# Cells that synthesis must not use: the platform's list, plus the flops
# with a Q output, which have no scan twin (every SDFH has only QN)
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_SCRIPTS = flow/common.tcl
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# Synthesis in ORFS, redone from clean whenever the stamp changes
define orfs_synth
	@test -n "$(2)" || { echo "synth: no RTL files listed for $(1)"; exit 1; }
	@mkdir -p $(dir $@)reports $(dir $@)logs
	@echo "== $(1) synthesis"
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(CURDIR)/$(dir $@)orfs \
	  VERILOG_FILES="$(abspath $(2))" SDC_FILE=$(abspath $(3)) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES) $(4) \
	  clean_synth $(CURDIR)/$(dir $@)orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp $(dir $@)orfs/results/asap7/$(1)/base/1_2_yosys.v $@
	cp $(dir $@)orfs/reports/asap7/$(1)/base/synth_stat.txt $(dir $@)reports/synth_stat.txt
	cp $(dir $@)orfs/logs/asap7/$(1)/base/1_2_yosys.log $(dir $@)logs/synth.log
endef

# One openroad session a stage: level, build folder, SDC, script, log name
# and further environment settings
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "== $(1) $(5)"
	env SIGNOFF_MODE=$(FLOW_MODE) LEVEL=$(1) BUILD_DIR=$(2) SDC_FILE=$(3) TILE_BUILD=$(TILE_BUILD) \
	  QT_QPA_PLATFORM=offscreen $(6) $(OPENROAD) -log $(2)/logs/$(5).log $(4)
endef

include flow/tile_stages.mk
include flow/top_stages.mk
include scripts/checks.mk
include scripts/scan_cuts.mk

# ---------------------------------------------------------------------------
# Sign-off from a clean checkout
# ---------------------------------------------------------------------------

# Build both levels as far as the flow goes, run signoff at each level and the
# project's own checks, and write one summary. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_STEPS = tile-all top-gds top-picture signoff-tile signoff-top signoff-tile-shift signoff-top-shift checks-final worst-paths

.PHONY: signoff signoff-tile signoff-top signoff-tile-shift signoff-top-shift checks-final worst-paths
signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@status=0; : > $(SIGNOFF_BUILD)/summary.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step started"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_BUILD)/$$step.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  echo "signoff: $$step $$result"; \
	  printf '%-14s %s\n' $$step $$result >> $(SIGNOFF_BUILD)/summary.txt; \
	done; \
	grep -h '^SIGNOFF' $(SIGNOFF_BUILD)/signoff-*.log >> $(SIGNOFF_BUILD)/summary.txt || true; \
	cat $(SIGNOFF_BUILD)/summary.txt; \
	exit $$status

signoff-tile:
	signoff run signoff/vtb_tile.toml --out $(SIGNOFF_BUILD)/vtb_tile

signoff-top: signoff/vtb_top.bumps.toml
	signoff run signoff/vtb_top.toml --out $(SIGNOFF_BUILD)/vtb_top

# Power and drop in the second workload, scan shift with random fill
signoff-tile-shift:
	signoff run signoff/vtb_tile_shift.toml --only power,ir --out $(SIGNOFF_BUILD)/vtb_tile_shift

signoff-top-shift: signoff/vtb_top.bumps.toml
	signoff run signoff/vtb_top_shift.toml --only power,ir --out $(SIGNOFF_BUILD)/vtb_top_shift

# Worst setup and hold path of each mode from the sign-off runs' timing reports.
# TOP_TIMING may name several folders, for a top timed one mode a run.
TILE_TIMING ?= $(SIGNOFF_BUILD)/vtb_tile/timing
TOP_TIMING ?= $(SIGNOFF_BUILD)/vtb_top/timing
TILE_RUN ?= make signoff-tile
TOP_RUN ?= make signoff-top
worst-paths:
	python3 scripts/worst_paths.py --run "$(TILE_RUN)" --modes func,mbist,shift,capture --output runs/paths/vtb_tile.txt $(TILE_TIMING)
	python3 scripts/worst_paths.py --run "$(TOP_RUN)" --modes func,mbist,shift,capture --output runs/paths/vtb_top.txt $(TOP_TIMING)

# The project's checks with the extracted parasitics of both levels
checks-final:
	$(MAKE) --no-print-directory checks TILE_SPEF=$(TILE_BUILD)/final.spef TOP_SPEF=$(TOP_BUILD)/final.spef

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

include scripts/ci.mk
