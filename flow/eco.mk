# Functional ECO of release 1.1

ECO         := eco1
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_SOURCE  := $(CURDIR)/build/$(ECO)/src

# Patched copy of the sources, rewritten file by file only where the content
# changes, so that the ECO's synthesis reruns on a change of content alone.
# Each make builds its copy in a folder of its own: two makes started side by
# side (make eco1-patch-asap7 and eco1-patch-ihp) once removed each other's
# copy, and both stopped.
.PHONY: $(ECO)-source
$(ECO)-source:
	@echo "== $(ECO): patched copy of the sources"
	@set -e; new=$(ECO_SOURCE).new.$$$$; rm -rf $$new; mkdir -p $$new $(ECO_SOURCE); \
	cp -r rtl tb model tests $$new/; \
	for patch in $(ECO_PATCHES); do \
	  echo "   applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $$new < $$patch; \
	done; \
	if find $$new -name '*.orig' -o -name '*.rej' | grep .; then rm -rf $$new; exit 1; fi; \
	rsync -rc --delete $$new/ $(ECO_SOURCE)/; \
	rm -rf $$new

# Patch gates of each kit, and on IHP the buffers that may become the patch's
# gate in place (same or smaller width) and the library's fanout limit
ECO_PATCH_ARGS_asap7 := VTX_ECO_AND2=AND2x2_ASAP7_75t_R VTX_ECO_OR2=OR2x2_ASAP7_75t_R VTX_ECO_INV=INVx1_ASAP7_75t_R
ECO_PATCH_ARGS_ihp   := VTX_ECO_AND2=sg13g2_and2_1 VTX_ECO_OR2=sg13g2_or2_1 VTX_ECO_INV=sg13g2_inv_1 \
  VTX_ECO_ABSORB='sg13g2_buf_2:sg13g2_and2_1:sg13g2_or2_1 sg13g2_buf_4:sg13g2_and2_2:sg13g2_or2_2' VTX_ECO_MAX_FANOUT=8
# Settings of the patch's route. ASAP7 routes to iteration 20 as the released
# flow does.
ECO_ROUTE_GUIDES ?= all
ECO_NET_ROUTE_ARGS_asap7 := DETAILED_ROUTE_END_ITERATION=20 VTX_V1_KEEPOUT_CELLS='ICG*' \
  VTX_ECO_ROUTE_TCL=$(CURDIR)/flow/scripts/v1_keepout.tcl VTX_ECO_ROUTE_DONE_TCL=$(CURDIR)/flow/scripts/v1_release.tcl \
  VTX_ECO_ROUTE_GUIDES=$(ECO_ROUTE_GUIDES)
ECO_NET_ROUTE_ARGS_ihp   := VTX_ECO_ROUTE_GUIDES=$(ECO_ROUTE_GUIDES)
ECO_ROUTE_SCRIPTS_asap7 := $(DETAIL_ROUTE_SCRIPTS_asap7)
ECO_ROUTE_SCRIPTS_ihp   :=

# Timing repair after the patch, as in the released flow but with no area
# recovery, so that it touches only what the patch puts at risk. IHP's setup
# repair aims at the released margin of 0.05 ns and keeps the released flow's
# clock delay on a single register (useful skew), which acts only where sizing
# cannot reach that margin. Aimed at 0 with sizing alone, it stood at -0.030 ns
# after each reroute (run K1-E6); with the buffers turned into gates and
# sizing alone, at -0.017 ns on one tag register whose outputs had 3.7 ns to
# spare (K1-E9).
ECO_REPAIR_ARGS_asap7 := $(ECO_ROUTE_ARGS_asap7)
ECO_REPAIR_ARGS_ihp   := $(DETAIL_ROUTE_ARGS_ihp)

eco_results = $(call work,$1)/results/$(PLATFORM_$1)/vtx_tagger/$(ECO)
eco_json    = designs/vtx_tagger_$1_$(ECO).json
eco_rtl     = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(call eco_json,$1))

define eco_rules

# Content of the patched synthesis inputs
$(call stamps,$1)/$(ECO)_yosys.sum: $(ECO)-source FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call eco_json,$1) $(call eco_rtl,$1) > $$@.new
	@$$(call digest,flow/$1/config.mk) >> $$@.new
	@echo "$(DONT_USE_$1)" >> $$@.new
	$$(update_if_changed)

# Synthesis of the patched RTL with the flow's settings
$(call eco_results,$1)/1_2_yosys.v: $(call stamps,$1)/$(ECO)_yosys.sum $(call work,$1)/constraints_func.sdc
	@echo "== $1: synthesis of the $(ECO) RTL"
	$(call orfs,$1) FLOW_VARIANT=$(ECO) DESIGN_JSON=$(CURDIR)/$(call eco_json,$1) do-yosys-canonicalize do-yosys

# The released final database and its constraints, where the ECO starts
$(call eco_results,$1)/5_0_released.odb: $(call results,$1)/6_final.gds
	@mkdir -p $$(@D)
	cp $(call results,$1)/6_final.sdc $(call eco_results,$1)/5_0_released.sdc
	cp $(call results,$1)/6_final.odb $$@

$(call stamps,$1)/$(ECO)_patch.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/eco_patch.tcl flow/scripts/eco_cones.py) > $$@.new
	@echo "$(ECO_PATCH_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/$(ECO)_route.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/eco_route_stage.tcl flow/scripts/eco_route.tcl $(ECO_ROUTE_SCRIPTS_$1)) > $$@.new
	@echo "$(ECO_NET_ROUTE_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

$(call stamps,$1)/$(ECO)_repair.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/eco_repair.tcl flow/scripts/extract_corners.tcl flow/scripts/final_report.tcl) > $$@.new
	@echo "$(ECO_REPAIR_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

# Copy the changed cones into the released layout and place them
$(call eco_results,$1)/5_1_eco_place.odb: $(call eco_results,$1)/5_0_released.odb $(call eco_results,$1)/1_2_yosys.v \
  $(call results,$1)/1_2_yosys.v $(call stamps,$1)/$(ECO)_patch.sum
	@echo "== $1: $(ECO) patch of the released layout"
	$(call orfs,$1) FLOW_VARIANT=$(ECO) $(ECO_PATCH_ARGS_$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_patch VTX_ECO_CONES=$(CURDIR)/flow/scripts/eco_cones.py VTX_ECO_PREFIX=$(ECO)_ \
	  VTX_ECO_OLD_NETLIST=$(call results,$1)/1_2_yosys.v VTX_ECO_NEW_NETLIST=$(call eco_results,$1)/1_2_yosys.v

# Route the touched nets and fill
$(call eco_results,$1)/5_route.odb: $(call eco_results,$1)/5_1_eco_place.odb $(call stamps,$1)/$(ECO)_route.sum
	@echo "== $1: $(ECO) route of the touched nets"
	@rm -f $(call eco_results,$1)/5_2_eco_strip.txt
	@for attempt in 1 2 3; do \
	  before=$$$$(cat $(call eco_results,$1)/5_2_eco_strip.txt 2>/dev/null | wc -l); \
	  if ($(call orfs,$1) FLOW_VARIANT=$(ECO) $(ECO_NET_ROUTE_ARGS_$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_stage.tcl \
	      RUN_LOG_NAME_STEM=5_2_eco_route_$$$$attempt VTX_ECO_STRIP_FILE=$(call eco_results,$1)/5_2_eco_strip.txt); then exit 0; fi; \
	  after=$$$$(cat $(call eco_results,$1)/5_2_eco_strip.txt 2>/dev/null | wc -l); \
	  [ $$$$after -gt $$$$before ] || exit 1; \
	  echo "== $1: $(ECO) route again in a new session, with the nets of pins without access point stripped"; \
	done; exit 1

# Timing repair on the patched layout in the rounds of the released flow
$(call eco_results,$1)/6_1_fill.odb: $(call eco_results,$1)/5_route.odb $(call stamps,$1)/$(ECO)_repair.sum
	@echo "== $1: $(ECO) timing repair"
	$(call orfs,$1) FLOW_VARIANT=$(ECO) $(ECO_REPAIR_ARGS_$1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=6_1_eco

# Final report and database, then the GDS
$(call eco_results,$1)/6_final.gds: $(call eco_results,$1)/6_1_fill.odb
	@echo "== $1: $(ECO) final database and GDS"
	$(call orfs,$1) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report
	$(call orfs,$1) FLOW_VARIANT=$(ECO) do-gds

# New-session route of the released routed database: the nets of one scan
# flop and every 2000th signal net are stripped and routed with the guides of
# the stripped nets alone, every other net a fixed obstacle
$(call stamps,$1)/route_check.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call digest,flow/$1/config.mk flow/scripts/eco_route_check.tcl flow/scripts/eco_route.tcl $(ECO_ROUTE_SCRIPTS_$1)) > $$@.new
	@echo "$(ECO_NET_ROUTE_ARGS_$1)" >> $$@.new
	$$(update_if_changed)

$(call work,$1)/route_check.log: $(call results,$1)/5_route.odb $(call stamps,$1)/route_check.sum
	@echo "== $1: new-session route of the released routed database"
	$(call orfs,$1) FLOW_VARIANT=route_check $(ECO_NET_ROUTE_ARGS_$1) VTX_ECO_ROUTE_GUIDES=touched run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_check.tcl \
	  RUN_LOG_NAME_STEM=9_route_check RESULTS_DIR=$(call results,$1) VTX_ROUTE_CHECK_INST='u_config.g_path[28].entry[6]' > $$@.new
	mv $$@.new $$@

# Picture of the ECO's final layout, the patch highlighted
image-$(ECO)-$1:
	@mkdir -p runs/images
	$(call orfs,$1) FLOW_VARIANT=$(ECO) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_image.tcl RUN_LOG_NAME_STEM=7_image \
	  VTX_ECO_PREFIX=$(ECO)_ LAYOUT_IMAGE=$(CURDIR)/runs/images/vtx_tagger_$1_$(ECO)_final.png

.PHONY: $(ECO)-synth-$1 $(ECO)-place-$1 $(ECO)-patch-$1 $(ECO)-$1 route-check-$1 image-$(ECO)-$1
route-check-$1: $(call work,$1)/route_check.log
$(ECO)-synth-$1: $(call eco_results,$1)/1_2_yosys.v
$(ECO)-place-$1: $(call eco_results,$1)/5_1_eco_place.odb
$(ECO)-patch-$1: $(call eco_results,$1)/5_route.odb
$(ECO)-$1: $(call eco_results,$1)/6_final.gds
endef

$(foreach kit,$(KITS),$(eval $(call eco_rules,$(kit))))

.PHONY: $(ECO)-all
$(ECO)-all:
	$(MAKE) -j2 $(ECO)-asap7 $(ECO)-ihp
