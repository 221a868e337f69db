FLOW_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
# each level's flow runs at a pinned thread count, since placement and
# routing repeat exactly only at the same count: the slice's signed-off run
# was built at six, the top's at eight
FLOW_THREADS_aou_slice := 6
FLOW_THREADS_aou := 8
FLOW_OPENROAD ?= openroad

# the platform config overwrites DONT_USE_CELLS, so the lists go on the
# sub-make's command line. synthesis must map to neither DFFHQx4, which has no
# scan twin, nor a scan flop, since the floorplan stage swaps them in.
FLOW_DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_DONT_USE_PNR := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*

# rtl lists; the top reads the slice as its abstract
FLOW_COMMON_RTL := $(FLOW_ROOT)/rtl/common/aou_pkg.sv $(filter-out %/aou_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv)))
FLOW_SLICE_RTL := $(FLOW_COMMON_RTL) $(sort $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv))
FLOW_TOP_RTL := $(FLOW_COMMON_RTL) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))

FLOW_FLOORPLAN_LIB := $(patsubst %,$(FLOW_DIR)/lib/%.tcl,outline floorplan scan)
FLOW_PLACE_LIB := $(patsubst %,$(FLOW_DIR)/lib/%.tcl,stitch scan supplies scan_enable)
FLOW_CLOCK_LIB := $(patsubst %,$(FLOW_DIR)/lib/%.tcl,macro_clocks clock_report clock_taps)
FLOW_FINAL_LIB := $(patsubst %,$(FLOW_DIR)/lib/%.tcl,clock_report final)
FLOW_SLICE_ABSTRACT := $(FLOW_BUILD)/aou_slice/abstract
FLOW_SLICE_VIEWS := $(FLOW_SLICE_ABSTRACT)/aou_slice.lef \
	$(patsubst %,$(FLOW_SLICE_ABSTRACT)/aou_slice_%.lib,slow typ fast)

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS_$(1)) \
	SLICE_ABSTRACT=$(FLOW_SLICE_ABSTRACT) \
	DONT_USE_CELLS='$(2)'

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# content stamps
# a stage depends on a stamp of its inputs' content, which is rewritten only
# when that content changes. a fresh checkout, whose files all have new
# dates, then redoes no stage whose inputs are unchanged.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
.PHONY: flow-force
flow-force:

# $(1) stamp name, $(2) files, $(3) settings text, $(4) generated files
# among $(2), which are made first. the names are written relative to the
# build and source folders, so that a build folder elsewhere stamps alike.
define flow_stamp
$(FLOW_STAMPS)/$(1).sum: flow-force $(4)
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2) | sed -e 's|$(FLOW_BUILD)/||' -e 's|$(FLOW_ROOT)/||'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

define flow_level
$(eval $(call flow_stamp,$(1)_synth,$(2) $(FLOW_DIR)/constraints/$(1).sdc $(FLOW_DIR)/$(1)/config.mk $(3),$(FLOW_DONT_USE_SYNTH) $(FLOW_DONT_USE_PNR),$(3)))
$(eval $(call flow_stamp,$(1)_floorplan,$(FLOW_DIR)/$(1)/outline.mk $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pdn.tcl $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_FLOORPLAN_LIB),))
$(eval $(call flow_stamp,$(1)_place,$(FLOW_PLACE_LIB),))
$(eval $(call flow_stamp,$(1)_cts,$(FLOW_DIR)/$(1)/clock.tcl $(FLOW_CLOCK_LIB),))
$(eval $(call flow_stamp,$(1)_grt,$(FLOW_DIR)/lib/global_route.tcl,))
$(eval $(call flow_stamp,$(1)_route,$(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/aou_slice/eco.tcl,))
$(eval $(call flow_stamp,$(1)_final,$(FLOW_FINAL_LIB),))

$(call flow_results,$(1))/1_synth.odb: $(FLOW_STAMPS)/$(1)_synth.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_SYNTH)) clean_synth
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_SYNTH)) synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb $(FLOW_STAMPS)/$(1)_floorplan.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-floorplan

$(call flow_results,$(1))/3_4_place_resized.odb: $(call flow_results,$(1))/2_floorplan.odb $(FLOW_STAMPS)/$(1)_place.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

.PHONY: synth-$(1) floorplan-$(1) place-$(1) placed-odb-$(1) clean-$(1)
synth-$(1): $(call flow_results,$(1))/1_synth.odb

floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
	cd $(FLOW_ROOT) && FLOORPLAN_LEVEL=$(1) FLOORPLAN_ODB=$(call flow_results,$(1))/2_floorplan.odb \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

place-$(1): $(call flow_results,$(1))/3_4_place_resized.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place
	cd $(FLOW_ROOT) && FLOORPLAN_LEVEL=$(1) FLOORPLAN_ODB=$(call flow_results,$(1))/3_4_place_resized.odb \
	  $(FLOW_OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

placed-odb-$(1): place-$(1)
	cp $(call flow_results,$(1))/3_4_place_resized.odb $(FLOW_BUILD)/$(1)/placed.odb
	@echo $(FLOW_BUILD)/$(1)/placed.odb

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_4_place_resized.odb $(FLOW_STAMPS)/$(1)_cts.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-3_5_place_dp do-3_place do-3_place.sdc do-cts

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb $(FLOW_STAMPS)/$(1)_grt.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-5_1_grt

# the eco step always writes 5_4_eco.odb, and changes it only where the
# routed database still fails
$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb $(FLOW_STAMPS)/$(1)_route.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-5_2_route do-5_3_fillcell
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_PHASE=extract
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(call flow_results,$(1))/5_4_eco.odb $$@
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-5_route.sdc

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/5_route.odb $(FLOW_STAMPS)/$(1)_final.sum
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-finish
	$(call flow_orfs,$(1),$(FLOW_DONT_USE_PNR)) do-gds

$(call flow_results,$(1))/6_final.odb: $(call flow_results,$(1))/6_final.gds ;

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(call flow_results,$(1))/4_cts.odb

grt-$(1): $(call flow_results,$(1))/5_1_grt.odb

route-$(1): $(call flow_results,$(1))/5_route.odb

final-$(1): $(call flow_results,$(1))/6_final.gds

clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

# slice views for the top, one session per corner. they come from the
# placement unless FLOW_SLICE_STAGE=6_final names the routed slice, which
# the hand-off views need.
FLOW_SLICE_STAGE ?= 3_4_place_resized
$(eval $(call flow_stamp,aou_slice_views,$(FLOW_DIR)/lib/abstract.tcl,$(FLOW_SLICE_STAGE)))
$(FLOW_SLICE_VIEWS) &: $(call flow_results,aou_slice)/$(FLOW_SLICE_STAGE).odb $(FLOW_STAMPS)/aou_slice_views.sum
	for corner in slow typ fast; do \
	  $(call flow_orfs,aou_slice,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(FLOW_SLICE_STAGE) ABSTRACT_DIR=$(FLOW_SLICE_ABSTRACT) || exit 1; \
	done

.PHONY: abstract-aou_slice
abstract-aou_slice: $(FLOW_SLICE_VIEWS)

# the top's own views, from its routed database, one session per corner
FLOW_TOP_ABSTRACT := $(FLOW_BUILD)/aou/abstract
FLOW_TOP_VIEWS := $(FLOW_TOP_ABSTRACT)/aou.lef $(patsubst %,$(FLOW_TOP_ABSTRACT)/aou_%.lib,slow typ fast)
$(eval $(call flow_stamp,aou_views,$(FLOW_DIR)/lib/abstract.tcl,6_final))
$(FLOW_TOP_VIEWS) &: $(call flow_results,aou)/6_final.odb $(FLOW_STAMPS)/aou_views.sum
	for corner in slow typ fast; do \
	  $(call flow_orfs,aou,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(FLOW_TOP_ABSTRACT) || exit 1; \
	done

.PHONY: abstract-aou
abstract-aou: $(FLOW_TOP_VIEWS)

$(eval $(call flow_level,aou_slice,$(FLOW_SLICE_RTL),))
$(eval $(call flow_level,aou,$(FLOW_TOP_RTL),$(FLOW_SLICE_VIEWS)))
