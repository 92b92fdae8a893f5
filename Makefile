# Vertex tagger implementation

FLOW_HOME ?= /opt/orfs/flow
KITS      := asap7 ihp

# Threads and processors of each kit's runs, so both kits fit side by side
NUM_CORES  ?= 4
CPUS_asap7 ?= 0-3
CPUS_ihp   ?= 4-7

PLATFORM_asap7 := asap7
PLATFORM_ihp   := ihp-sg13g2

# ASAP7's platform file sets DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 is barred because it has no scan twin, which leaves
# Yosys with DFFHQN.
DONT_USE_asap7 := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock targets of the specification, in each kit's time unit
TARGET_SKEW_asap7      := 80
TARGET_INSERTION_asap7 := 350
TARGET_SKEW_ihp        := 0.6
TARGET_INSERTION_ihp   := 2.7
CHECK_CORNER           ?= slow

# The chip's straps over each block, one net every pitch (um), as the
# integration notes give them
CHIP_LAYER_asap7        := M8
TOP_SUPPLY_LAYER_asap7  := M7
CHIP_STRAP_PITCH_asap7  := 21.6
CHIP_LAYER_ihp          := TopMetal2
TOP_SUPPLY_LAYER_ihp    := TopMetal1
CHIP_STRAP_PITCH_ihp    := 75.6

# Settings of detailed routing alone, kept here rather than in config.mk so
# that a change to them reruns detailed routing and not the stages before it.
# ASAP7 routes up to iteration 20. Run H1 stopped after iteration 5 with six
# markers between neighbouring cells' pins, and iteration 6 (stubborn tiles)
# cleared them on H1's own global route in 43 minutes at 16.8 GB. The route
# must end clean in its own session, since a detailed route of the routed
# database in a new session adds markers on ASAP7 (trial H1-N in the runs
# record). v1_keepout.tcl keeps router cuts off the places beside the clock
# gates' own V1 cuts that break V1.S.2. route_repair.tcl, which removes the
# grid vias beside a marker and routes again, made ASAP7 worse in run F3 (the
# 29 M3 spacing markers became 58), so it runs on IHP only, where it finds no
# marker.
DETAIL_ROUTE_ARGS_asap7 := DETAILED_ROUTE_END_ITERATION=20 VTX_V1_KEEPOUT_CELLS='ICG*' \
  PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/v1_keepout.tcl POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/v1_release.tcl
DETAIL_ROUTE_ARGS_ihp   := POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/route_repair.tcl
# Scripts that each kit's detailed route reads, and only those, in its digest,
# so that an edit of one kit's script does not rerun the other kit's route
DETAIL_ROUTE_SCRIPTS_asap7 := flow/scripts/v1_keepout.tcl flow/scripts/v1_release.tcl
DETAIL_ROUTE_SCRIPTS_ihp   := flow/scripts/route_repair.tcl

# Settings of the timing repair on the routed database, kept here so that a
# change reruns the ECO alone. It routes a few nets again, so ASAP7 takes more
# iterations there than in the whole route: with the whole route's 5, the ECO
# of run G2 left 36 markers. In the closing build the ASAP7 ECO added 18 hold
# buffers for the flow's 10 ps hold margin where routed hold was +7.3 ps, and
# its route and a route of every net both stood at 66 markers from iteration
# 4 to 20 (43 minutes for the second). ASAP7 therefore repairs hold to the
# ECO's 5 ps floor only, moves the cells under markers apart in up to three
# rounds, and does not route every net again.
ECO_ROUTE_ARGS_asap7 := DETAILED_ROUTE_END_ITERATION=20 HOLD_SLACK_MARGIN=5 VTX_ECO_ROUNDS=3 VTX_ECO_FULL_ROUTE=0
# IHP's ECO also recovers area down to 58.6% of the core, on cells with at
# least 1 ns of setup room (H1 left 59.1%).
ECO_ROUTE_ARGS_ihp   := $(DETAIL_ROUTE_ARGS_ihp) VTX_ECO_UTILIZATION=58.6 VTX_AREA_SLACK=1.0

# Functional constraints of each kit
SDC_asap7 ?= constraints/func/vtx_tagger_asap7.sdc
SDC_ihp   ?= constraints/func/vtx_tagger_ihp.sdc

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

work    = $(CURDIR)/build/vtx_tagger_$1
results = $(call work,$1)/results/$(PLATFORM_$1)/vtx_tagger/base
stamps  = $(call work,$1)/stamps
rtl     = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/vtx_tagger_$1.json)

# The flow's make runs its goals one after another (-j1). Under the jobserver
# of a parallel make it would start the goals of one stage side by side, and
# filler placement would read a database that detailed routing has not written.
orfs = cd $(call work,$1) && taskset -c $(CPUS_$1) $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
  WORK_HOME=$(call work,$1) NUM_CORES=$(NUM_CORES) \
  $(if $(DONT_USE_$1),DONT_USE_CELLS='$(DONT_USE_$1)') $(ORFS_ARGS)

# Digest files without their comment and blank lines, so that a reworded
# comment in a script or setting reruns nothing
digest = for file in $1; do printf '%s ' $$file; sed -e '/^[[:space:]]*\#/d' -e '/^[[:space:]]*$$/d' $$file | sha256sum; done

# Write a file only when its content changes, so that make reruns a stage
# when its inputs' content changes and not when only their dates do
define update_if_changed
	@mkdir -p $(dir $@)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define kit_rules

# Content of each stage's inputs
$(call stamps,$1)/yosys.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum designs/vtx_tagger_$1.json $(call rtl,$1) > $$@.new
	@$$(call digest,flow/$1/config.mk) >> $$@.new
	@echo "$(DONT_USE_$1)" >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/scan.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(SDC_$1) $(wildcard constraints/*.sdc constraints/func/*.sdc) > $$@.new
	@$$(call digest,flow/scripts/scan_swap.tcl flow/$1/scan_cells.tcl) >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/floorplan.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/pins.tcl $(wildcard flow/$1/*.tcl)) > $$@.new
	$$(update_if_changed)

$(call stamps,$1)/place.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/scan_query.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl flow/scripts/place_repair.tcl $(wildcard flow/$1/*.tcl)) > $$@.new
	$$(update_if_changed)

$(call stamps,$1)/cts.sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(SDC_$1) $(wildcard constraints/*.sdc constraints/func/*.sdc) > $$@.new
	@$$(call digest,flow/$1/config.mk flow/scripts/clock_trunk.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_skew.tcl flow/scripts/cts_repair.tcl) >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/route.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk $(wildcard flow/$1/global_route.tcl)) > $$@.new
	$$(update_if_changed)

$(call stamps,$1)/detail.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk $(DETAIL_ROUTE_SCRIPTS_$1)) > $$@.new
	@echo "$(DETAIL_ROUTE_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/eco.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/eco_repair.tcl flow/scripts/extract_corners.tcl flow/scripts/final_report.tcl) > $$@.new
	@echo "$(ECO_ROUTE_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

# Point the flow at the repository's constraints
$(call work,$1)/constraints_func.sdc: FORCE
	@mkdir -p $$(@D)
	@echo "source $(abspath $(SDC_$1))" > $$@.new
	$$(update_if_changed)

# Stages, each from the database of the one before
$(call results,$1)/1_2_yosys.v: $(call stamps,$1)/yosys.sum $(call work,$1)/constraints_func.sdc
	@echo "== $1: synthesis"
	$(call orfs,$1) do-yosys-canonicalize do-yosys

# Swap the flops for scan flops in the synthesized database, before the
# floorplan reads the constraints onto them
$(call results,$1)/1_synth.odb: $(call results,$1)/1_2_yosys.v $(call stamps,$1)/scan.sum $(call work,$1)/constraints_func.sdc
	cp $(call work,$1)/constraints_func.sdc $(call results,$1)/1_2_yosys.sdc
	$(call orfs,$1) do-1_synth
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap

$(call results,$1)/2_floorplan.odb: $(call results,$1)/1_synth.odb $(call stamps,$1)/floorplan.sum
	@echo "== $1: floorplan"
	$(call orfs,$1) do-floorplan

$(call results,$1)/3_place.odb: $(call results,$1)/2_floorplan.odb $(call stamps,$1)/place.sum
	@echo "== $1: placement"
	$(call orfs,$1) do-place

# Clock tree, with the repair after it in the flow's hook
$(call results,$1)/4_cts.odb: $(call results,$1)/3_place.odb $(call stamps,$1)/cts.sum
	@echo "== $1: clock tree"
	$(call orfs,$1) do-cts

# Global routing with antenna repair, then detailed routing and filler cells
$(call results,$1)/5_1_grt.odb: $(call results,$1)/4_cts.odb $(call stamps,$1)/route.sum
	@echo "== $1: global routing"
	$(call orfs,$1) do-5_1_grt

$(call results,$1)/5_route.odb: $(call results,$1)/5_1_grt.odb $(call stamps,$1)/detail.sum
	@echo "== $1: detailed routing"
	$(call orfs,$1) $(DETAIL_ROUTE_ARGS_$1) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing repair on the routed database, with parasitics extracted as for
# sign-off, and its nets routed again with the detailed-route settings
$(call results,$1)/6_1_fill.odb: $(call results,$1)/5_route.odb $(call stamps,$1)/eco.sum
	@echo "== $1: timing repair on the routed database"
	$(call orfs,$1) $(ECO_ROUTE_ARGS_$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_1_eco

# Final report and database, then the GDS
$(call results,$1)/6_final.gds: $(call results,$1)/6_1_fill.odb
	@echo "== $1: final database and GDS"
	$(call orfs,$1) do-6_final.sdc do-6_report
	$(call orfs,$1) do-gds

.PHONY: grid-check-$1 synth-$1 floorplan-$1 place-$1 cts-$1 route-$1 final-$1 eco-$1 groute-$1 image-$1 check-$1 final-area-$1 clock-check-$1 power-sources-$1 image-final-$1
synth-$1: $(call results,$1)/1_synth.odb
floorplan-$1: $(call results,$1)/2_floorplan.odb
place-$1: $(call results,$1)/3_place.odb
cts-$1: $(call results,$1)/4_cts.odb
route-$1: $(call results,$1)/5_route.odb
final-$1: $(call results,$1)/6_final.gds
eco-$1: $(call results,$1)/6_1_fill.odb

# GDS of the floorplan's power grid alone, streamed like the final GDS into
# the grid flow variant, and the rule deck run on it, so that the grid is
# seen to break no rule before a whole run
grid-check-$1: $(call results,$1)/2_floorplan.odb
	@mkdir -p $(call work,$1)/results/$(PLATFORM_$1)/vtx_tagger/grid
	$(call orfs,$1) FLOW_VARIANT=grid run RUN_SCRIPT=$(CURDIR)/flow/scripts/grid_def.tcl RUN_LOG_NAME_STEM=2_9_grid_def \
	  GRID_DATABASE=$(call results,$1)/2_floorplan.odb
	$(call orfs,$1) FLOW_VARIANT=grid do-klayout do-gds-merged
	sed -e 's|^gds = .*|gds = "$(call work,$1)/results/$(PLATFORM_$1)/vtx_tagger/grid/6_1_merged.gds"|' \
	  -e 's|^odb = .*|odb = "$(call work,$1)/results/$(PLATFORM_$1)/vtx_tagger/grid/2_9_grid.odb"|' signoff/vtx_tagger_$1.toml > $(call work,$1)/grid_check.toml
	signoff run $(call work,$1)/grid_check.toml --only drc -j 4 --out $(CURDIR)/build/signoff_runs/grid_$1

# Global route of the placed database, for overflow and congestion only
groute-$1: $(call results,$1)/3_place.odb
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_9_congestion

# Picture of the placed layout
image-$1: $(call results,$1)/3_place.odb
	@mkdir -p runs/images
	$(call orfs,$1) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_9_image \
	  LAYOUT_STAGE=3_place LAYOUT_IMAGE=$(CURDIR)/runs/images/vtx_tagger_$1_place.png

# Picture of the routed layout
image-final-$1:
	@mkdir -p runs/images
	$(call orfs,$1) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=7_image \
	  LAYOUT_STAGE=6_final LAYOUT_IMAGE=$(CURDIR)/runs/images/vtx_tagger_$1_final.png

# Power feed points for sign-off, where the chip's straps cross the block's
power-sources-$1: $(call results,$1)/6_final.gds
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_sources.tcl RUN_LOG_NAME_STEM=7_sources \
	  SOURCES_DATABASE=$(call results,$1)/6_final.odb SOURCES_FILE=$(CURDIR)/signoff/vtx_tagger_$1.power.toml \
	  VTX_CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH_$1) VTX_TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER_$1) VTX_CHIP_LAYER=$(CHIP_LAYER_$1)

# Utilization and SLVT share of the final layout
final-area-$1:
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/checks/final_area.tcl RUN_LOG_NAME_STEM=7_area \
	  $(if $(CHECK_DATABASE),CHECK_DATABASE=$(CHECK_DATABASE)) $(if $(BAD_INPUT),BAD_INPUT=$(BAD_INPUT))

# Clock skew and insertion delay of the final layout at one corner
clock-check-$1:
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/checks/clock_tree.tcl RUN_LOG_NAME_STEM=7_clock_$(CHECK_CORNER) \
	  CORNERS=$(CHECK_CORNER) VTX_TARGET_SKEW=$(TARGET_SKEW_$1) VTX_TARGET_INSERTION=$(TARGET_INSERTION_$1) \
	  $(if $(CHECK_DATABASE),CHECK_DATABASE=$(CHECK_DATABASE)) $(if $(BAD_INPUT),BAD_INPUT=$(BAD_INPUT)) \
	  $(if $(SPEF_FILE),SPEF_FILE=$(SPEF_FILE))

# Floorplan and scan targets on the placed database
check-$1: $(call results,$1)/3_place.odb
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/checks/check_placed.tcl RUN_LOG_NAME_STEM=3_9_check \
	  LIMITS_TOML=$(CURDIR)/signoff/vtx_tagger_$1.limits.toml
endef

$(foreach kit,$(KITS),$(eval $(call kit_rules,$(kit))))

.PHONY: synth-all place-all final-all check-placed
synth-all:
	$(MAKE) -j2 synth-asap7 synth-ihp

final-all:
	$(MAKE) -j2 final-asap7 final-ihp

place-all:
	$(MAKE) -j2 place-asap7 place-ihp

check-placed: check-asap7 check-ihp

# Whole sign-off of both levels and the project's own checks of the final layouts
.PHONY: signoff
signoff: final-all
	$(MAKE) eco1-all || echo "signoff: the ECO build failed, its levels will fail"
	scripts/signoff.sh

# Project test: model, bench and mutants, placement, early sign-off and checks
.PHONY: test
test:
	scripts/test.sh
include flow/views.mk
include flow/eco.mk
