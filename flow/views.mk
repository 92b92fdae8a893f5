# Hand-off views

VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# The flow's Liberty list of each corner, by the name of its variable
VIEWS_LIBRARIES_asap7_slow    := WC_NLDM_LIB_FILES
VIEWS_LIBRARIES_asap7_typical := TC_NLDM_LIB_FILES
VIEWS_LIBRARIES_asap7_fast    := BC_NLDM_LIB_FILES
VIEWS_LIBRARIES_ihp_slow      := SLOW_LIB_FILES
VIEWS_LIBRARIES_ihp_typical   := TYP_LIB_FILES
VIEWS_LIBRARIES_ihp_fast      := FAST_LIB_FILES

# The variable from which ORFS reads a corner's cells in the clock check
VIEWS_CORNER_VARIABLE_slow    := SLOW_LIB_FILES
VIEWS_CORNER_VARIABLE_typical := TYPICAL_LIB_FILES
VIEWS_CORNER_VARIABLE_fast    := FAST_LIB_FILES

# The insertion delay of a timing view must agree with the clock check of
# the final layout to within this share. The view's clock tree paths start
# from an ideal edge at the clock port, and the clock check's from the port
# driver's slower edge, which the first trunk buffer turns into a few more ps
# (5.2 ps of 270 on ASAP7 at the slow corner of run F3).
VIEW_INSERTION_TOLERANCE ?= 0.05

# Views are written from the build's final database, which the final stage
# writes with its parasitics and the GDS, into views/ beside it.
# VIEWS_SOURCE_<kit> points the rules at another results folder, and
# VIEWS_HOME puts the views and their logs under another build folder.
VIEWS_HOME ?= $(CURDIR)/build
views_source = $(or $(VIEWS_SOURCE_$1),$(call results,$1))
views_work   = $(VIEWS_HOME)/vtx_tagger_$1
views_dir    = $(call views_work,$1)/views
views_logs   = $(call views_work,$1)/logs/$(PLATFORM_$1)/vtx_tagger/base

# The flow leaves scan_en free in the functional constraints, so that shift
# paths get repaired. The views hold it low, as sign-off's functional mode does.
views_run = mkdir -p $(call views_work,$1) && cd $(call views_work,$1) && taskset -c $(CPUS_$1) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
  WORK_HOME=$(call views_work,$1) NUM_CORES=$(NUM_CORES) run VTX_SCAN_EN_FREE=0 \
  VIEWS_KIT=$1 VIEWS_SOURCE=$(call views_source,$1) VIEWS_DIR=$(call views_dir,$1)

define views_corner_rules

# Timing view at one corner, in a session that holds only this corner's
# cells and parasitics. The functional constraints are read without their
# port drivers, because write_timing_model would count the clock port's
# driver into every arc.
$(call views_dir,$1)/vtx_tagger_$1_$2.lib: $(call views_source,$1)/6_final.gds $(call views_source,$1)/6_final.$2.spef \
  $(SDC_$1) $(wildcard constraints/*.sdc constraints/func/*.sdc) flow/scripts/views_liberty.tcl
	@echo "== $1: timing view at the $2 corner"
	@mkdir -p $$(@D)
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_liberty.tcl RUN_LOG_NAME_STEM=8_views_$2 \
	  VIEWS_CORNER=$2 VIEWS_LIBRARY_VARIABLE=$(VIEWS_LIBRARIES_$1_$2) VIEWS_SDC=$(abspath $(SDC_$1)) VTX_NO_DRIVING_CELL=1

# Parasitics of the final stage at this corner
$(call views_dir,$1)/vtx_tagger_$1_$2.spef: $(call views_source,$1)/6_final.$2.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Clock check of the final layout with this corner's parasitics, for the
# view check to compare with
.PHONY: view-clock-$1-$2
view-clock-$1-$2: $(call views_source,$1)/6_final.gds $(call views_source,$1)/6_final.$2.spef
	@echo "== $1: clock check at the $2 corner"
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/checks/clock_tree.tcl RUN_LOG_NAME_STEM=8_view_clock_$2 \
	  CORNERS=$2 $(if $(filter $(VIEWS_CORNER_VARIABLE_$2),$(VIEWS_LIBRARIES_$1_$2)),,$(VIEWS_CORNER_VARIABLE_$2)='$$$$($(VIEWS_LIBRARIES_$1_$2))') \
	  RESULTS_DIR=$(call views_source,$1) CHECK_DATABASE=$(call views_source,$1)/6_final.odb \
	  SPEF_FILE=$(call views_source,$1)/6_final.$2.spef \
	  VTX_TARGET_SKEW=$(TARGET_SKEW_$1) VTX_TARGET_INSERTION=$(TARGET_INSERTION_$1) > /dev/null || true

# Port budgets and insertion delay of the views at this corner
.PHONY: view-check-$1-$2
view-check-$1-$2: $(call views_dir,$1)/vtx_tagger_$1.lef $(call views_dir,$1)/vtx_tagger_$1_$2.lib view-clock-$1-$2
	@echo "== $1: view check at the $2 corner"
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/checks/view_check.tcl RUN_LOG_NAME_STEM=8_view_check_$2$(if $(BAD_INPUT),_$(BAD_INPUT)) \
	  VIEWS_CORNER=$2 VIEWS_LIBRARY_VARIABLE=$(VIEWS_LIBRARIES_$1_$2) VIEWS_SDC=$(abspath $(SDC_$1)) \
	  VIEW_CLOCK_LOG=$(call views_logs,$1)/8_view_clock_$2.log VIEW_INSERTION_TOLERANCE=$(VIEW_INSERTION_TOLERANCE) \
	  VIEW_SIGNOFF_CONFIG=$(CURDIR)/signoff/vtx_tagger_$1.toml \
	  $(if $(BAD_INPUT),BAD_INPUT=$(BAD_INPUT))
endef

define views_rules
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rules,$1,$(corner))))

# Signed-off stream
$(call views_dir,$1)/vtx_tagger_$1.gds: $(call views_source,$1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract with the pins and the top supply straps, checked against the layout
$(call views_dir,$1)/vtx_tagger_$1.lef: $(call views_source,$1)/6_final.gds flow/scripts/views_abstract.tcl
	@echo "== $1: abstract"
	@mkdir -p $$(@D)
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=8_views_abstract \
	  VTX_TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER_$1) $(if $(BAD_INPUT),BAD_INPUT=$(BAD_INPUT))

# Netlists with and without supply pins
$(call views_dir,$1)/vtx_tagger_$1.v $(call views_dir,$1)/vtx_tagger_$1.pg.v &: $(call views_source,$1)/6_final.gds flow/scripts/views_netlist.tcl
	@echo "== $1: netlists"
	@mkdir -p $(call views_dir,$1)
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_netlist.tcl RUN_LOG_NAME_STEM=8_views_netlist

# Constraints of each mode, resolved on the final layout at the slow corner
$(foreach mode,$(VIEWS_MODES),$(call views_dir,$1)/vtx_tagger_$1.$(mode).sdc): $(call views_dir,$1)/vtx_tagger_$1.%.sdc: \
  $(call views_source,$1)/6_final.gds $(call views_source,$1)/6_final.slow.spef \
  $(wildcard constraints/*.sdc constraints/*/*.sdc) flow/scripts/views_sdc.tcl
	@echo "== $1: $$* constraints"
	@mkdir -p $$(@D)
	$(call views_run,$1) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=8_views_sdc_$$* \
	  VIEWS_MODE=$$* VIEWS_LIBRARY_VARIABLE=$(VIEWS_LIBRARIES_$1_slow) VIEWS_SDC=$(CURDIR)/constraints/$$*/vtx_tagger_$1.sdc

.PHONY: views-$1 view-check-$1
views-$1: $(foreach file,gds lef v pg.v $(foreach mode,$(VIEWS_MODES),$(mode).sdc),$(call views_dir,$1)/vtx_tagger_$1.$(file)) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_dir,$1)/vtx_tagger_$1_$(corner).lib $(call views_dir,$1)/vtx_tagger_$1_$(corner).spef)

# Every corner is checked even after one fails, and the closing line counts them
view-check-$1:
	@failed=0; for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) view-check-$1-$$$$corner || failed=$$$$((failed + 1)); \
	done; \
	if [ $$$$failed -eq 0 ]; then echo "view_check $1: pass"; else echo "view_check $1: FAIL at $$$$failed corners"; exit 1; fi
endef

$(foreach kit,$(KITS),$(eval $(call views_rules,$(kit))))

.PHONY: views view-check
views: views-asap7 views-ihp
view-check: view-check-asap7 view-check-ihp
