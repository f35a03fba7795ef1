# Top stages

# Top, with the tiles as abstracts of a tile with its clock tree
TOP_VIEWS = $(TILE_BUILD)/vtb_tile.lef $(TILE_BUILD)/vtb_tile.lib $(TILE_BUILD)/vtb_tile_fast.lib

# Flops left out of the chains: the scan clock divider, every reset synchronizer and the scan
# enable registers
TOP_SCAN_EXCLUDE = u_scan_clock.* *reset_sync.* *u_scan_enable*

$(TOP_BUILD)/synth.stamp: FORCE
	@flow/stamp.sh $@ flow/vtb_top.mk flow/vtb_top_canonicalize.tcl $(TOP_RTL) "DONT_USE=$(DONT_USE_CELLS)"
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call orfs_synth,vtb_top,$(TOP_RTL),$(TOP_SDC))

$(TOP_BUILD)/floorplan.stamp: FORCE | $(TOP_BUILD)/synth.v $(TOP_VIEWS)
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_floorplan.tcl $(TOP_BUILD)/synth.v $(TOP_VIEWS)
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_floorplan.tcl,floorplan)

$(TOP_BUILD)/pdn.stamp: FORCE | $(TOP_BUILD)/floorplan.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_pdn.tcl $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_pdn.tcl,pdn)

# Bump feed points for sign-off's drop analysis, written from the grid and
# committed, since signoff/vtb_top.toml includes them. A grid or floorplan
# change moves the straps, and points off every strap stop the ir check.
signoff/vtb_top.bumps.toml: $(TOP_BUILD)/pdn.odb scripts/bump_sources.tcl
	TOP_BUILD=$(TOP_BUILD) openroad -exit -no_init scripts/bump_sources.tcl

$(TOP_BUILD)/scan.stamp: FORCE | $(TOP_BUILD)/pdn.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/scan.tcl flow/top_scan.tcl $(TOP_BUILD)/pdn.odb "EXCLUDE=$(TOP_SCAN_EXCLUDE)"
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_scan.tcl,scan,SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)")

$(TOP_BUILD)/place.stamp: FORCE | $(TOP_BUILD)/scan.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_place.tcl $(TOP_BUILD)/scan.odb $(TOP_SDC)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_place.tcl,place)

$(TOP_BUILD)/report.stamp: FORCE | $(TOP_BUILD)/place.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/report.tcl $(TOP_BUILD)/place.odb $(TOP_SDC) MODE=$(REPORT_MODE)
$(TOP_BUILD)/reports/place_$(REPORT_MODE)_summary.txt: $(TOP_BUILD)/report.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/report.tcl,place_report,STAGE=place SIGNOFF_MODE=$(REPORT_MODE))

$(TOP_BUILD)/picture.stamp: FORCE | $(TOP_BUILD)/place.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_picture.tcl $(TOP_BUILD)/place.odb
$(TOP_BUILD)/place.png: $(TOP_BUILD)/picture.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_picture.tcl,picture,STAGE=place)
	convert $(TOP_BUILD)/place_full.png -resize 1000x $@

$(TOP_BUILD)/cts.stamp: FORCE | $(TOP_BUILD)/place.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_cts.tcl $(TOP_BUILD)/place.odb $(TOP_SDC)
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_cts.tcl,cts)

# Scan phase balance, then hold repair in shift, where the clock muxes select
# the scan phases. Capture is left to the flow mode's repair, because its
# misses are those of func at the load and register inputs, and a capture
# pass spent its 1,995 buffers there for 68 ps.
$(TOP_BUILD)/phases.stamp: FORCE | $(TOP_BUILD)/cts.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_phases.tcl $(TOP_BUILD)/cts.odb $(TOP_SDC)
$(TOP_BUILD)/phases.odb: $(TOP_BUILD)/phases.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_phases.tcl,phases)

# The shift repair may take 6% of the instances in buffers, because the
# registers behind clock gates, timed in shift since the gates' Liberty
# condition is dropped, needed about 2,960 at SS (top-causes-1).
SHIFT_HOLD_PERCENT = 6
$(TOP_BUILD)/hold.stamp: FORCE | $(TOP_BUILD)/phases.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_hold.tcl $(TOP_BUILD)/phases.odb $(TOP_SDC) \
	  HOLD_BUFFER_PERCENT=$(SHIFT_HOLD_PERCENT)
$(TOP_BUILD)/hold.odb: $(TOP_BUILD)/hold.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_hold.tcl,hold,HOLD_MODE=shift IN_STAGE=phases OUT_STAGE=hold HOLD_BUFFER_PERCENT=$(SHIFT_HOLD_PERCENT))

# Global route, then hold repair on the routed estimate, first in func, where
# the input ports miss against the capturing registers' late arrival, then in
# shift, where the chain hops between the phase trees are timed
$(TOP_BUILD)/grt.stamp: FORCE | $(TOP_BUILD)/hold.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_groute.tcl $(TOP_BUILD)/hold.odb $(TOP_SDC)
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_groute.tcl,groute)

FUNC_HOLD_PERCENT = 8
$(TOP_BUILD)/groute_func.stamp: FORCE | $(TOP_BUILD)/grt.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_hold.tcl $(TOP_BUILD)/grt.odb $(TOP_SDC) \
	  HOLD_BUFFER_PERCENT=$(FUNC_HOLD_PERCENT)
$(TOP_BUILD)/groute_func.odb: $(TOP_BUILD)/groute_func.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_hold.tcl,groute_func_hold,HOLD_MODE=func IN_STAGE=grt OUT_STAGE=groute_func PARASITICS=global_routing HOLD_BUFFER_PERCENT=$(FUNC_HOLD_PERCENT))

$(TOP_BUILD)/groute.stamp: FORCE | $(TOP_BUILD)/groute_func.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_clocks.tcl flow/top_hold.tcl $(TOP_BUILD)/groute_func.odb $(TOP_SDC) \
	  HOLD_BUFFER_PERCENT=$(SHIFT_HOLD_PERCENT)
$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_hold.tcl,groute_hold,HOLD_MODE=shift IN_STAGE=groute_func OUT_STAGE=groute PARASITICS=global_routing HOLD_BUFFER_PERCENT=$(SHIFT_HOLD_PERCENT))

$(TOP_BUILD)/route.stamp: FORCE | $(TOP_BUILD)/groute.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_droute.tcl $(TOP_BUILD)/groute.odb $(TOP_SDC) ROUTE_PASSES=$(ROUTE_PASSES)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_droute.tcl,route,ROUTE_PASSES=$(ROUTE_PASSES))

$(TOP_BUILD)/final.stamp: FORCE | $(TOP_BUILD)/route.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_finish.tcl $(TOP_BUILD)/route.odb $(TOP_SDC)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_finish.tcl,final)
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final_power.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

# Stream the GDS from the final DEF with the cell layouts and the routed tile
# The staging macro has no layout in the platform, so its cell is allowed to
# stay empty. The tile's GDS is a stamp input rather than a prerequisite, so
# that a missing tile layout stops this rule instead of starting a tile build.
TOP_GDS_LEFS = $(TILE_GDS_LEFS) $(ASAP7)/lef/fakeregfile_128x64.lef $(TILE_BUILD)/vtb_tile.lef
$(TOP_BUILD)/gds.stamp: FORCE | $(TOP_BUILD)/final.odb
	@flow/stamp.sh $@ $(TOP_BUILD)/final.def $(TILE_BUILD)/final.gds $(TOP_GDS_LEFS)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	@echo "== vtb_top gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vtb_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE_BUILD)/final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING|INFO\] (All|No orphan)" $(TOP_BUILD)/logs/gds.log || true

# Picture of the routed top
$(TOP_BUILD)/route_picture.stamp: FORCE | $(TOP_BUILD)/final.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/top_picture.tcl $(TOP_BUILD)/final.odb
$(TOP_BUILD)/final.png: $(TOP_BUILD)/route_picture.stamp
	$(call run_stage,vtb_top,$(TOP_BUILD),$(TOP_SDC),flow/top_picture.tcl,route_picture,STAGE=final)
	convert $(TOP_BUILD)/final_full.png -resize 1000x $@

# Early IR estimate of both levels at placement, tile first, since the top
# draws each tile's own estimate
IR_CASES = stream shift
.PHONY: ir-estimate
ir-estimate: $(TOP_BUILD)/place.odb $(TILE_BUILD)/place.odb
	@mkdir -p build/ir
	for case in $(IR_CASES); do \
	  for level in vtb_tile vtb_top; do \
	    env LEVEL=$$level CASE=$$case TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(TOP_BUILD) \
	      $(OPENROAD) -log build/ir/$${level}_$$case.log scripts/ir_estimate.tcl || status=1; \
	  done; \
	done; \
	exit $${status:-0}

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-place-picture top-cts top-phases top-hold top-groute
.PHONY: top-route top-final top-gds top-picture
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-scan: $(TOP_BUILD)/scan.odb
top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/place_$(REPORT_MODE)_summary.txt
top-place-picture: $(TOP_BUILD)/place.png
top-cts: $(TOP_BUILD)/cts.odb
top-phases: $(TOP_BUILD)/phases.odb
top-hold: $(TOP_BUILD)/hold.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds signoff/vtb_top.bumps.toml
top-picture: $(TOP_BUILD)/final.png
