# metal-only trial of release 1.3: two spare inverters in series in one net
# of a copy of each 1.3 database (flow/lib/spare_trial.tcl, with the procs of
# flow/lib/spare_eco.tcl). the trial is recorded, not released.
TRIAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TRIAL_THREADS := 4
TRIAL_SLICE_START := $(TRIAL_ROOT)/build/slice_1v3/results/asap7/aou_slice/base
TRIAL_TOP_START := $(TRIAL_ROOT)/build/top_1v3/results/asap7/aou/base
TRIAL_SLICE_RESULTS := $(TRIAL_ROOT)/build/trial_slice/results/asap7/aou_slice/base
TRIAL_TOP_RESULTS := $(TRIAL_ROOT)/build/trial_top/results/asap7/aou/base
TRIAL_SCRIPTS := $(TRIAL_ROOT)/flow/lib/spare_eco.tcl $(TRIAL_ROOT)/flow/lib/spare_trial.tcl
SIGNOFF ?= signoff

# the net is taken only with this much slack at every corner (ps), and with
# its driver this close to two unused inverters of one cluster (um)
TRIAL_SETTINGS := SPARE_TRIAL_SETUP_MARGIN=200 SPARE_TRIAL_HOLD_MARGIN=100 SPARE_TRIAL_DISTANCE=10

# $(1) level, $(2) build folder
trial_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(TRIAL_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	FLOW_VARIANT=base \
	NUM_CORES=$(TRIAL_THREADS) \
	SLICE_ABSTRACT=$(TRIAL_ROOT)/build/slice_1v3/abstract \
	DONT_USE_CELLS='$(FLOW_DONT_USE_PNR)'

# a trial is made again when its scripts or settings change in content
$(eval $(call flow_stamp,trial_scripts,$(TRIAL_SCRIPTS),$(TRIAL_SETTINGS)))

# $(1) level, $(2) build folder, $(3) start results, $(4) trial results
define trial_level
$(4)/6_1_fill.odb: $(3)/6_final.odb $(FLOW_STAMPS)/trial_scripts.sum
	mkdir -p $(4) $(2)/reports/asap7/$(1)/base $(2)/logs/asap7/$(1)/base
	cp $(3)/6_final.odb $(4)/6_start.odb
	cp $(3)/6_final.sdc $(4)/6_start.sdc
	rm -f $(4)/6_1_fill.odb
	for phase in select edit after; do \
	  $(call trial_orfs,$(1),$(2)) run RUN_SCRIPT=$(TRIAL_ROOT)/flow/lib/spare_trial.tcl RUN_LOG_NAME_STEM=6_0_trial_$$$$phase \
	    SPARE_TRIAL_PHASE=$$$$phase $(TRIAL_SETTINGS) || { rm -f $(4)/6_1_fill.odb; exit 1; }; \
	done

$(4)/6_final.gds: $(4)/6_1_fill.odb
	$(call trial_orfs,$(1),$(2)) do-6_report
	cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
	$(call trial_orfs,$(1),$(2)) do-gds

$(4)/6_final.odb: $(4)/6_final.gds ;
endef

$(eval $(call trial_level,aou_slice,$(TRIAL_ROOT)/build/trial_slice,$(TRIAL_SLICE_START),$(TRIAL_SLICE_RESULTS)))
$(eval $(call trial_level,aou,$(TRIAL_ROOT)/build/trial_top,$(TRIAL_TOP_START),$(TRIAL_TOP_RESULTS)))

.PHONY: trial-slice trial-top signoff-trial-slice signoff-trial-top
trial-slice: $(TRIAL_SLICE_RESULTS)/6_final.gds
trial-top: $(TRIAL_TOP_RESULTS)/6_final.gds

# the top's trial is judged against the 1.3 slice's own sign-off run
signoff-trial-slice: trial-slice
	$(SIGNOFF) run signoff/aou_slice_trial.toml -j $(TRIAL_THREADS)

signoff-trial-top: trial-top
	$(SIGNOFF) run signoff/aou_trial.toml -j $(TRIAL_THREADS)
