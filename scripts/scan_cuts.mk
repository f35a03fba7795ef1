# Scan cut proof

FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= build/vtb_tile
TOP_BUILD ?= build/vtb_top
TILE_SDC ?= flow/sdc/vtb_tile.sdc
TOP_SDC ?= flow/sdc/vtb_top.sdc

SCAN_CUTS_BUILD ?= build/scan_cuts
SCAN_CUTS_JOBS ?= 2
SCAN_CUTS_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_CUTS_TILE_NETLIST ?= $(TILE_BUILD)/final.v
SCAN_CUTS_TILE_LIB ?= $(TILE_BUILD)/vtb_tile.lib
SCAN_CUTS_CASE = tests/cases/scan_cuts_bad
SCAN_CUTS = FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_cuts.py --jobs $(SCAN_CUTS_JOBS)

.PHONY: scan_cuts scan_cuts_selftest

# Cuts of every mode on the final netlists
scan_cuts:
	$(SCAN_CUTS) --build $(SCAN_CUTS_BUILD) \
	  --top vtb_top --top-netlist $(SCAN_CUTS_TOP_NETLIST) --top-sdc $(TOP_SDC) \
	  --tile vtb_tile --tile-netlist $(SCAN_CUTS_TILE_NETLIST) --tile-sdc $(TILE_SDC) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(SCAN_CUTS_TILE_LIB)

# Wrong cuts and a missing netlist, both of which the check must fail
# The wrong cuts must fail on exactly the pins listed in the case, so that a
# failure for another reason does not count.
scan_cuts_selftest:
	@mkdir -p $(SCAN_CUTS_BUILD)/selftest
	@echo "scan_cuts_selftest: checking $(SCAN_CUTS_CASE).v, which must fail"
	@$(SCAN_CUTS) --build $(SCAN_CUTS_BUILD)/selftest --modes func shift \
	  --top scan_cuts_bad --top-netlist $(SCAN_CUTS_CASE).v --top-sdc $(SCAN_CUTS_CASE).sdc \
	  --tile scan_cuts_bad_tile --tile-netlist $(SCAN_CUTS_CASE)_tile.v --tile-sdc $(SCAN_CUTS_CASE)_tile.sdc \
	  --liberty $(SCAN_CUTS_CASE)_tile.lib | tee $(SCAN_CUTS_BUILD)/selftest/case.log; \
	if [ "$${PIPESTATUS[0]}" = 0 ]; then echo "scan_cuts_selftest: FAIL, the wrong cuts passed"; exit 1; fi
	@sed -n 's/^scan_cuts: \([a-z]*\):   FAIL \([a-z_]*\) \([^:]*\):.*/\1 \2 \3/p' $(SCAN_CUTS_BUILD)/selftest/case.log \
	  | LC_ALL=C sort > $(SCAN_CUTS_BUILD)/selftest/case.fails
	@diff $(SCAN_CUTS_CASE).fails $(SCAN_CUTS_BUILD)/selftest/case.fails \
	  || { echo "scan_cuts_selftest: FAIL, the failing pins differ from $(SCAN_CUTS_CASE).fails"; exit 1; }
	@echo "scan_cuts_selftest: checking a missing netlist, which must fail"
	@$(SCAN_CUTS) --build $(SCAN_CUTS_BUILD)/selftest --top scan_cuts_bad --modes func \
	  --top-netlist $(SCAN_CUTS_BUILD)/selftest/absent.v --top-sdc $(SCAN_CUTS_CASE).sdc | tee $(SCAN_CUTS_BUILD)/selftest/missing.log; \
	if [ "$${PIPESTATUS[0]}" = 0 ]; then echo "scan_cuts_selftest: FAIL, a missing netlist passed"; exit 1; fi
	@grep -q "FAIL missing $(SCAN_CUTS_BUILD)/selftest/absent.v" $(SCAN_CUTS_BUILD)/selftest/missing.log \
	  || { echo "scan_cuts_selftest: FAIL, the missing netlist was not named"; exit 1; }
	@echo "scan_cuts_selftest: PASS, the check failed on $$(wc -l < $(SCAN_CUTS_CASE).fails) wrong cuts and on the missing netlist"
