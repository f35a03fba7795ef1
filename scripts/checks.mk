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

# ---------------------------------------------------------------------------
# Runs of the top testbench outside the sign-off bench
# ---------------------------------------------------------------------------

# Directed runs beyond the sign-off bench's twelve. A run that fails counts as
# open while signoff/pending lists it as review.NAME, and fails the target
# otherwise.
REVIEW_BUILD ?= build/review-tests
REVIEW_CORES ?= 2
REVIEW_TIMEOUT ?= 600
REVIEW_TESTS = sustain broken_chain idle_status turns unchained \
  close_store close_load close_same_base close_slot close_sweep bist_open_chain idle_load \
  recover_short recover_long rate_latency3 store_unchained_aligned latency_mixed \
  store_table late_fragment short_after_long
REVIEW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
REVIEW_MODELS = $(wildcard tb/cells/*.sv) tb/fakeregfile_128x64.sv

# The flags of the sign-off bench build
VERILATOR ?= verilator
REVIEW_VERILATOR_FLAGS = --binary --timing -j $(REVIEW_CORES) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique

.PHONY: review-tests

# Build the testbench once, then run each test and judge it by its verdict line
review-tests:
	@rm -rf $(REVIEW_BUILD)
	@mkdir -p $(REVIEW_BUILD)
	@: > $(REVIEW_BUILD)/summary.txt
	@echo "review-tests: building vtb_tb into $(REVIEW_BUILD)"
	@if [ -z "$(REVIEW_RTL)" ] || ! $(VERILATOR) $(REVIEW_VERILATOR_FLAGS) --Mdir $(REVIEW_BUILD)/obj \
	    --top-module vtb_tb -o bench -Itb -Irtl $(REVIEW_MODELS) $(REVIEW_RTL) tb/vtb_tb.sv \
	    > $(REVIEW_BUILD)/build.log 2>&1; then \
	  tail -20 $(REVIEW_BUILD)/build.log; \
	  for test in $(REVIEW_TESTS); do \
	    printf '%-13s FAIL  testbench does not build (build.log)\n' $$test | tee -a $(REVIEW_BUILD)/summary.txt; \
	  done; \
	  exit 1; \
	fi
	@status=0; \
	for test in $(REVIEW_TESTS); do \
	  echo "review-tests: running $$test"; \
	  log=$(REVIEW_BUILD)/$$test.log; \
	  start=$$(date +%s); \
	  timeout $(REVIEW_TIMEOUT) $(REVIEW_BUILD)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.8888 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  mismatches=$$(grep -c '^MISMATCH' $$log); \
	  figures=$$(grep -E "^$$test: [0-9]+ cycles" $$log | tail -1 | sed "s/^$$test: //"); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    result=pass; detail="$$figures, $$seconds s"; \
	  elif [ $$code -eq 0 ] && [ "$$verdict" = "BENCH FAIL" ]; then \
	    result=FAIL; detail="$$mismatches mismatches, $$figures, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    result=FAIL; detail="timed out after $(REVIEW_TIMEOUT) s"; \
	  else \
	    result=FAIL; detail="ended without a verdict (exit code $$code)"; \
	  fi; \
	  if [ $$result = FAIL ] && grep -q "^review\.$$test " signoff/pending; then \
	    result=OPEN; \
	  fi; \
	  if [ $$result = FAIL ]; then status=1; fi; \
	  grep -E "^$$test: " $$log | grep -Ev "^$$test: [0-9]+ cycles" | sed 's/^/  /'; \
	  grep -m 3 '^MISMATCH' $$log | sed 's/^/  /'; \
	  printf '%-13s %-5s %s\n' $$test $$result "$$detail" | tee -a $(REVIEW_BUILD)/summary.txt; \
	done; \
	echo "review-tests: summary in $(REVIEW_BUILD)/summary.txt"; \
	exit $$status

# Status crossing run, with tb/vtb_sync_skew.sv in place of rtl/vtb_sync.sv. The
# model lets a synchronizer resolve a changing bit one cycle late at random, so
# that bits that change on one clk edge can reach reg_clk a cycle apart.
STATUS_CROSS_BUILD ?= build/status-cross
STATUS_CROSS_SKEW ?= 50
STATUS_CROSS_RTL = $(filter-out rtl/vtb_sync.sv,$(REVIEW_RTL)) tb/vtb_sync_skew.sv

.PHONY: status-cross

status-cross:
	@rm -rf $(STATUS_CROSS_BUILD)
	@mkdir -p $(STATUS_CROSS_BUILD)
	@echo "status-cross: building vtb_tb with the synchronizer model into $(STATUS_CROSS_BUILD)"
	@if [ -z "$(REVIEW_RTL)" ] || ! $(VERILATOR) $(REVIEW_VERILATOR_FLAGS) --Mdir $(STATUS_CROSS_BUILD)/obj \
	    --top-module vtb_tb -o bench -Itb $(REVIEW_MODELS) $(STATUS_CROSS_RTL) tb/vtb_tb.sv \
	    > $(STATUS_CROSS_BUILD)/build.log 2>&1; then \
	  tail -20 $(STATUS_CROSS_BUILD)/build.log; \
	  echo "status-cross: FAIL, the testbench does not build (build.log)"; \
	  exit 1; \
	fi
	@echo "status-cross: running status_cross with +sync_skew=$(STATUS_CROSS_SKEW)"
	@log=$(STATUS_CROSS_BUILD)/status_cross.log; \
	timeout $(REVIEW_TIMEOUT) $(STATUS_CROSS_BUILD)/obj/bench +verilator+seed+1 +test=status_cross \
	  +sync_skew=$(STATUS_CROSS_SKEW) +period_ns=0.8888 > $$log 2>&1; \
	code=$$?; \
	grep -E '^status_cross: run' $$log | tail -1; \
	grep -m 3 '^MISMATCH' $$log; \
	if [ $$code -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "status-cross: pass"; \
	else \
	  echo "status-cross: FAIL (exit code $$code, $$log)"; \
	  exit 1; \
	fi

# Rates and load latency with one buffer set, from a copy of the tile whose default
# is one set: one_set_rate once, and one_set_jitter with each seed of ONE_SET_SEEDS
ONE_SET_BUILD ?= build/one-set-rate
ONE_SET_RTL = $(subst rtl/vtb_tile.sv,$(ONE_SET_BUILD)/vtb_tile.sv,$(REVIEW_RTL))
ONE_SET_SEEDS ?= 1 2

.PHONY: one-set-rate

one-set-rate:
	@rm -rf $(ONE_SET_BUILD)
	@mkdir -p $(ONE_SET_BUILD)
	sed 's/parameter int BUFFER_SETS = 2/parameter int BUFFER_SETS = 1/' rtl/vtb_tile.sv > $(ONE_SET_BUILD)/vtb_tile.sv
	@grep -q 'parameter int BUFFER_SETS = 1' $(ONE_SET_BUILD)/vtb_tile.sv || { echo "one-set-rate: FAIL, no BUFFER_SETS default in rtl/vtb_tile.sv"; exit 1; }
	@echo "one-set-rate: building vtb_tb with one buffer set into $(ONE_SET_BUILD)"
	@$(VERILATOR) $(REVIEW_VERILATOR_FLAGS) --Mdir $(ONE_SET_BUILD)/obj --top-module vtb_tb -o bench -Itb -Irtl \
	  $(REVIEW_MODELS) $(ONE_SET_RTL) tb/vtb_tb.sv > $(ONE_SET_BUILD)/build.log 2>&1 \
	  || { tail -20 $(ONE_SET_BUILD)/build.log; echo "one-set-rate: FAIL, the testbench does not build"; exit 1; }
	@status=0; \
	for run in one_set_rate:1 $(foreach seed,$(ONE_SET_SEEDS),one_set_jitter:$(seed)); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(ONE_SET_BUILD)/$$test.$$seed.log; \
	  echo "one-set-rate: running $$test seed $$seed"; \
	  timeout $(REVIEW_TIMEOUT) $(ONE_SET_BUILD)/obj/bench +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=0.8888 > $$log 2>&1; \
	  grep -E "^$$test: " $$log; \
	  grep -m 3 '^MISMATCH' $$log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "one-set-rate: $$test seed $$seed pass"; \
	  else \
	    echo "one-set-rate: $$test seed $$seed FAIL ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
