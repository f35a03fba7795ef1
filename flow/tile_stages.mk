# Tile stages

$(TILE_BUILD)/synth.stamp: FORCE
	@flow/stamp.sh $@ flow/vtb_tile.mk $(TILE_RTL) BUFFER_SETS=$(BUFFER_SETS) "DONT_USE=$(DONT_USE_CELLS)"
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(call orfs_synth,vtb_tile,$(TILE_RTL),$(TILE_SDC),BUFFER_SETS=$(BUFFER_SETS))

$(TILE_BUILD)/floorplan.stamp: FORCE | $(TILE_BUILD)/synth.v
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/tile_floorplan.tcl $(TILE_BUILD)/synth.v
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/tile_floorplan.tcl,floorplan)

$(TILE_BUILD)/pdn.stamp: FORCE | $(TILE_BUILD)/floorplan.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/tile_pdn.tcl $(TILE_BUILD)/floorplan.odb
$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/tile_pdn.tcl,pdn)

$(TILE_BUILD)/scan.stamp: FORCE | $(TILE_BUILD)/pdn.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/scan.tcl $(TILE_BUILD)/pdn.odb
$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/scan.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/scan.tcl,scan)

$(TILE_BUILD)/place.stamp: FORCE | $(TILE_BUILD)/scan.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/place.tcl $(TILE_BUILD)/scan.odb $(TILE_SDC)
$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/place.tcl,place)

$(TILE_BUILD)/report.stamp: FORCE | $(TILE_BUILD)/place.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/report.tcl $(TILE_BUILD)/place.odb $(TILE_SDC) MODE=$(REPORT_MODE)
$(TILE_BUILD)/reports/place_$(REPORT_MODE)_summary.txt: $(TILE_BUILD)/report.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/report.tcl,place_report,STAGE=place SIGNOFF_MODE=$(REPORT_MODE))

# Timing repair, clock tree and routing, one database a stage
$(TILE_BUILD)/resize.stamp: FORCE | $(TILE_BUILD)/place.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/resize.tcl $(TILE_BUILD)/place.odb $(TILE_SDC)
$(TILE_BUILD)/resize.odb: $(TILE_BUILD)/resize.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/resize.tcl,resize)

$(TILE_BUILD)/cts.stamp: FORCE | $(TILE_BUILD)/resize.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/cts.tcl flow/clock_balance.tcl flow/scan_reorder.tcl $(TILE_BUILD)/resize.odb $(TILE_SDC)
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/cts.tcl,cts)

$(TILE_BUILD)/grt.stamp: FORCE | $(TILE_BUILD)/cts.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/global_route.tcl flow/hold_prune.tcl $(TILE_BUILD)/cts.odb $(TILE_SDC)
$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/global_route.tcl,grt)

$(TILE_BUILD)/route.stamp: FORCE | $(TILE_BUILD)/grt.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/detail_route.tcl $(TILE_BUILD)/grt.odb ROUTE_PASSES=$(TILE_ROUTE_PASSES)
$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/detail_route.tcl,route,ROUTE_PASSES=$(TILE_ROUTE_PASSES))

# Slew, setup and hold repair on the routed database
# ECO_START=placed routes again from the repaired placement of an earlier run
ECO_START ?= repair
# ECO_ROUTE=full routes every net again from a fresh global route, and
# ECO_ROUTE=incremental only the nets around the changes, which on
# tile-route-12 unrouted 44,196 nets and stopped the router with a
# segmentation fault
ECO_ROUTE ?= full
$(TILE_BUILD)/eco.stamp: FORCE | $(TILE_BUILD)/route.odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/eco.tcl flow/hold_prune.tcl $(TILE_BUILD)/route.odb $(TILE_SDC) ROUTE_PASSES=$(TILE_ROUTE_PASSES) ECO_START=$(ECO_START) ECO_ROUTE=$(ECO_ROUTE)
$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/eco.tcl,eco,ROUTE_PASSES=$(TILE_ROUTE_PASSES) ECO_START=$(ECO_START) ECO_ROUTE=$(ECO_ROUTE))

# The final stage reads the routed database, or with TILE_FINAL_FROM=eco the
# one that the ECO stage repaired
TILE_FINAL_FROM ?= route
$(TILE_BUILD)/final.stamp: FORCE | $(TILE_BUILD)/$(TILE_FINAL_FROM).odb
	@flow/stamp.sh $@ $(FLOW_SCRIPTS) flow/finish.tcl $(TILE_BUILD)/$(TILE_FINAL_FROM).odb $(TILE_SDC) FINAL_FROM=$(TILE_FINAL_FROM)
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.stamp
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/finish.tcl,final,FINAL_FROM=$(TILE_FINAL_FROM))
$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb

# Final timing in every mode, with the extracted parasitics at both corners
# Timing reports of the repaired placement, by mode
TILE_RESIZE_REPORTS = $(foreach mode,func shift capture,$(TILE_BUILD)/reports/resize_$(mode)_summary.txt)
$(TILE_BUILD)/reports/resize_%_summary.txt: $(TILE_BUILD)/resize.odb $(TILE_SDC) flow/report.tcl $(FLOW_SCRIPTS)
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/report.tcl,resize_report_$*,STAGE=resize SIGNOFF_MODE=$*)

TILE_FINAL_REPORTS = $(foreach mode,func shift capture,$(TILE_BUILD)/reports/final_$(mode)_summary.txt)
$(TILE_BUILD)/reports/final_%_summary.txt: $(TILE_BUILD)/final.odb $(TILE_SDC) flow/report.tcl $(FLOW_SCRIPTS)
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/report.tcl,final_report_$*,STAGE=final SIGNOFF_MODE=$*)

# Stream the GDS from the final DEF with the platform's cell layouts
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is generated there.
ASAP7 = $(FLOW_HOME)/platforms/asap7
TILE_GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb
	@echo "== vtb_tile gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_GDS_LEFS) --reference-dir $(TILE_BUILD)
	klayout -zz -rd design_name=vtb_tile -rd in_def=$(TILE_BUILD)/final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING|INFO\] (All|No orphan)" $(TILE_BUILD)/logs/gds.log || true

# Hand-off views: abstract and one timing view a corner, each in its own session
TILE_VIEWS = $(TILE_BUILD)/vtb_tile.lef $(TILE_BUILD)/vtb_tile.lib $(TILE_BUILD)/vtb_tile_fast.lib $(TILE_BUILD)/vtb_tile_typical.lib
# Views from the routed tile, or with TILE_VIEW_STAGE=cts from the tile with its
# clock tree, so that the top can be placed before the tile is routed
TILE_VIEW_STAGE ?= final
$(TILE_BUILD)/vtb_tile.lef: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/abstract.tcl
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/abstract.tcl,abstract_lef,VIEW=lef ABSTRACT_STAGE=$(TILE_VIEW_STAGE))
$(TILE_BUILD)/vtb_tile.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/abstract.tcl $(TILE_SDC)
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/abstract.tcl,abstract_slow,VIEW=slow ABSTRACT_STAGE=$(TILE_VIEW_STAGE))
$(TILE_BUILD)/vtb_tile_%.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/abstract.tcl $(TILE_SDC)
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/abstract.tcl,abstract_$*,VIEW=$* ABSTRACT_STAGE=$(TILE_VIEW_STAGE))

$(TILE_BUILD)/route.png: $(TILE_BUILD)/final.odb flow/picture.tcl
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/picture.tcl,picture,STAGE=final)
	mv $(TILE_BUILD)/final.png $@

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-resize tile-cts tile-grt tile-route tile-eco tile-final
tile-resize-report: $(TILE_RESIZE_REPORTS)

.PHONY: tile-resize-report tile-report tile-gds tile-abstract tile-picture tile-all
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-pdn: $(TILE_BUILD)/pdn.odb
tile-scan: $(TILE_BUILD)/scan.odb
tile-place: $(TILE_BUILD)/place.odb $(TILE_BUILD)/reports/place_$(REPORT_MODE)_summary.txt
tile-resize: $(TILE_BUILD)/resize.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.odb
tile-report: $(TILE_FINAL_REPORTS)
tile-gds: $(TILE_BUILD)/final.gds
tile-abstract: $(TILE_VIEWS)
tile-picture: $(TILE_BUILD)/route.png
	cp $< doc/images/vtb_tile.png
tile-all: tile-gds tile-abstract tile-report tile-picture

# Global placement of the tile, with the checks that CI holds it to
.PHONY: ci-place
ci-place: $(TILE_BUILD)/scan.odb
	$(call run_stage,vtb_tile,$(TILE_BUILD),$(TILE_SDC),flow/ci_place.tcl,ci-place)
