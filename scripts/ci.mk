# Continuous integration

TILE_BUILD ?= build/vtb_tile
TOP_BUILD ?= build/vtb_top
CI_BUILD ?= build/ci
CI_CORES ?= 4

# Steps by group; the steps of one group run in turn
CI_GROUPS = CI_TILE_BENCH CI_TOP_BENCH CI_TILE_FLOW CI_TOP_FLOW CI_UNIT CI_DIRECTED
CI_TILE_BENCH = ci-signoff-tile
CI_TOP_BENCH = ci-signoff-top
CI_TILE_FLOW = ci-tile-place ci-early-tile ci-floorplan
CI_TOP_FLOW = ci-early-top
CI_UNIT = ci-unit ci-scan-cuts
CI_DIRECTED = ci-review-tests ci-status-cross
CI_STEPS = $(foreach group,$(CI_GROUPS),$($(group)))

# RTL of the top, with the simulation models of kit cells and the staging macro
CI_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CI_MODELS = $(wildcard tb/cells/*.sv) tb/fakeregfile_128x64.sv
UNIT_BENCHES = $(wildcard tests/unit/*_tb.sv)

# Each step runs in make again, from the makefile that includes this one
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci $(CI_STEPS)

# Run the steps of one group in turn, in the background
define ci_group
( for step in $(1); do \
    echo "ci: $$step started"; \
    if $(CI_MAKE) $$step > $(CI_BUILD)/logs/$$step.log 2>&1; then \
      echo pass > $(CI_BUILD)/logs/$$step.status; echo "ci: $$step passed"; \
    else \
      echo fail > $(CI_BUILD)/logs/$$step.status; echo "ci: $$step FAILED"; \
    fi; \
  done ) &
endef

# Run the groups side by side, then give the count
# The two bench builds take most of the time, so they start first.
ci:
	@rm -rf $(CI_BUILD)/logs
	@mkdir -p $(CI_BUILD)/logs
	@$(foreach group,$(CI_GROUPS),$(call ci_group,$($(group)))) wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: ---- $$step"; \
	  tail -25 $(CI_BUILD)/logs/$$step.log; \
	  if [ "$$(cat $(CI_BUILD)/logs/$$step.status 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sources and bench
ci-signoff-tile:
	signoff run signoff/vtb_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/vtb_tile

ci-signoff-top:
	signoff run signoff/vtb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff/vtb_top

# Directed bench runs beyond the sign-off bench's twelve
ci-review-tests:
	$(CI_MAKE) review-tests REVIEW_BUILD=$(CI_BUILD)/review-tests REVIEW_CORES=2

ci-status-cross:
	$(CI_MAKE) status-cross STATUS_CROSS_BUILD=$(CI_BUILD)/status-cross REVIEW_CORES=2

# Proof check of the scan cuts, on a case that it must fail
ci-scan-cuts:
	$(CI_MAKE) scan_cuts_selftest SCAN_CUTS_BUILD=$(CI_BUILD)/scan_cuts

# Unit benches, each ending on a line 'N passed, M failed'. A power-up bench
# starts with every flop at 1, so that a register without its reset shows.
ci-unit:
	@test -n "$(UNIT_BENCHES)" || { echo "ci: no unit bench under tests/unit"; exit 1; }
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  echo "ci: building $$name"; \
	  rm -rf $(CI_BUILD)/unit/$$name; mkdir -p $(CI_BUILD)/unit; \
	  start=""; build_flags=""; \
	  case $$name in *power_up*) build_flags="--x-initial unique"; start="+verilator+rand+reset+1";; esac; \
	  if ! verilator --binary --timing -j $(CI_CORES) -Wno-fatal $$build_flags -Irtl --top-module $$name \
	      --Mdir $(CI_BUILD)/unit/$$name -o $$name $(CI_RTL) $(CI_MODELS) $$bench \
	      > $(CI_BUILD)/unit/$$name.build.log 2>&1; then \
	    tail -20 $(CI_BUILD)/unit/$$name.build.log; echo "ci: $$name does not build"; status=1; continue; \
	  fi; \
	  echo "ci: running $$name"; \
	  timeout 600 $(CI_BUILD)/unit/$$name/$$name $$start > $(CI_BUILD)/unit/$$name.log 2>&1; \
	  if grep -Eq '^[0-9]+ passed, 0 failed$$' $(CI_BUILD)/unit/$$name.log; then \
	    echo "ci: $$name $$(grep -E '^[0-9]+ passed' $(CI_BUILD)/unit/$$name.log)"; \
	  elif grep -q "^unit\.$$name " signoff/pending; then \
	    tail -3 $(CI_BUILD)/unit/$$name.log; echo "ci: $$name OPEN (listed in signoff/pending)"; \
	  else \
	    tail -3 $(CI_BUILD)/unit/$$name.log; echo "ci: $$name FAILED"; status=1; \
	  fi; \
	done; \
	exit $$status

# Tile flow through placement
ci-tile-place:
	$(CI_MAKE) tile-place NUM_CORES=$(CI_CORES)

# Constraints and taps before routing
ci-early-tile:
	signoff run signoff/vtb_tile.toml --early $(TILE_BUILD)/place.odb --out $(CI_BUILD)/signoff/vtb_tile.early

ci-early-top:
	$(CI_MAKE) top-synth NUM_CORES=$(CI_CORES)
	signoff run signoff/vtb_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_BUILD)/signoff/vtb_top.early

# Floorplan and scan targets of the placed tile
ci-floorplan:
	LEVEL=vtb_tile FLOORPLAN_DB=$(TILE_BUILD)/scan.odb PLACED_DB=$(TILE_BUILD)/place.odb \
	  openroad -exit -no_init -threads $(CI_CORES) scripts/check_floorplan.tcl
