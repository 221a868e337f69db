# release 1.3: spare clusters on both levels, as base-layer ecos of the
# routed databases. the 1.3 slice is written to a build folder of its own,
# because 1.0 to 1.2 keep building and signing off against the 1.0 slice, and
# the 1.3 top takes the 1.3 slice as its block everywhere.
SPARE_SLICE_BUILD := $(ECO_ROOT)/build/slice_1v3
SPARE_SLICE_RESULTS := $(SPARE_SLICE_BUILD)/results/asap7/aou_slice/base
SPARE_SLICE_REPORTS := $(SPARE_SLICE_BUILD)/reports/asap7/aou_slice/base
SPARE_SLICE_ABSTRACT := $(SPARE_SLICE_BUILD)/abstract
SPARE_SLICE_VIEWS := $(SPARE_SLICE_ABSTRACT)/aou_slice.lef \
	$(patsubst %,$(SPARE_SLICE_ABSTRACT)/aou_slice_%.lib,slow typ fast)
SPARE_TOP_BUILD := $(ECO_ROOT)/build/top_1v3
SPARE_TOP_RESULTS := $(SPARE_TOP_BUILD)/results/asap7/aou/base
SPARE_TOP_REPORTS := $(SPARE_TOP_BUILD)/reports/asap7/aou/base
SPARE_SLICE_THREADS := 6
SPARE_TOP_THREADS := 8
SPARE_LIB := $(FLOW_DIR)/lib/spares.tcl $(FLOW_DIR)/lib/spare_stage.tcl $(FLOW_DIR)/lib/spare_timing.tcl \
	$(FLOW_DIR)/lib/north_checks.tcl $(FLOW_FINAL_LIB)

spare_slice_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/aou_slice/config.mk \
	WORK_HOME=$(SPARE_SLICE_BUILD) \
	FLOW_VARIANT=base \
	NUM_CORES=$(SPARE_SLICE_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE_PNR)'

spare_top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/aou/config.mk \
	WORK_HOME=$(SPARE_TOP_BUILD) \
	FLOW_VARIANT=base \
	NUM_CORES=$(SPARE_TOP_THREADS) \
	SLICE_ABSTRACT=$(SPARE_SLICE_ABSTRACT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE_PNR)'

# slice stage on the routed 1.0 slice
$(eval $(call flow_stamp,spare_slice_stage,$(ECO_ROOT)/flow/aou_slice/eco_spare.tcl $(SPARE_LIB),))

$(SPARE_SLICE_RESULTS)/6_1_fill.odb: $(call flow_results,aou_slice)/6_final.odb $(FLOW_STAMPS)/spare_slice_stage.sum
	mkdir -p $(SPARE_SLICE_RESULTS) $(SPARE_SLICE_REPORTS) $(SPARE_SLICE_BUILD)/logs/asap7/aou_slice/base
	cp $(call flow_results,aou_slice)/6_final.odb $(SPARE_SLICE_RESULTS)/6_start.odb
	cp $(call flow_results,aou_slice)/6_final.sdc $(SPARE_SLICE_RESULTS)/6_start.sdc
	$(spare_slice_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/spare_timing.tcl RUN_LOG_NAME_STEM=6_0_spare_timing_6_start \
	  SPARE_TIMING_STAGE=6_start SPARE_TIMING_REPORT=$(SPARE_SLICE_REPORTS)/spare_timing_6_start.rpt
	$(spare_slice_orfs) run RUN_SCRIPT=$(ECO_ROOT)/flow/aou_slice/eco_spare.tcl RUN_LOG_NAME_STEM=6_0_spare \
	  SPARE_CHAINS=$(FLOW_BUILD)/aou_slice/reports/asap7/aou_slice/base/scan_chains.rpt
	$(spare_slice_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/spare_timing.tcl RUN_LOG_NAME_STEM=6_0_spare_timing_6_1_fill \
	  SPARE_TIMING_STAGE=6_1_fill SPARE_TIMING_REPORT=$(SPARE_SLICE_REPORTS)/spare_timing_6_1_fill.rpt

$(SPARE_SLICE_RESULTS)/6_final.gds: $(SPARE_SLICE_RESULTS)/6_1_fill.odb
	$(spare_slice_orfs) do-6_report
	cp $(SPARE_SLICE_RESULTS)/6_1_fill.sdc $(SPARE_SLICE_RESULTS)/6_final.sdc
	$(spare_slice_orfs) do-gds

$(SPARE_SLICE_RESULTS)/6_final.odb: $(SPARE_SLICE_RESULTS)/6_final.gds ;

# the 1.3 slice's views for the top, one session per corner
$(eval $(call flow_stamp,spare_slice_views,$(FLOW_DIR)/lib/abstract.tcl,6_final))
$(SPARE_SLICE_VIEWS) &: $(SPARE_SLICE_RESULTS)/6_final.odb $(FLOW_STAMPS)/spare_slice_views.sum
	for corner in slow typ fast; do \
	  $(spare_slice_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(SPARE_SLICE_ABSTRACT) || exit 1; \
	done

.PHONY: spare-slice-stage spare-slice-final spare-slice-abstract
spare-slice-stage: $(SPARE_SLICE_RESULTS)/6_1_fill.odb
spare-slice-final: $(SPARE_SLICE_RESULTS)/6_final.gds
spare-slice-abstract: $(SPARE_SLICE_VIEWS)

# top stage on the routed 1.2 top, over the 1.3 slice
$(eval $(call flow_stamp,spare_top_stage,$(ECO_ROOT)/flow/aou/eco_spare.tcl $(SPARE_LIB),))

$(SPARE_TOP_RESULTS)/6_1_fill.odb: $(NORTH_RESULTS)/6_final.odb $(SPARE_SLICE_VIEWS) $(FLOW_STAMPS)/spare_top_stage.sum
	mkdir -p $(SPARE_TOP_RESULTS) $(SPARE_TOP_REPORTS) $(SPARE_TOP_BUILD)/logs/asap7/aou/base
	cp $(NORTH_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_start.odb
	cp $(NORTH_RESULTS)/6_final.sdc $(SPARE_TOP_RESULTS)/6_start.sdc
	$(spare_top_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/spare_timing.tcl RUN_LOG_NAME_STEM=6_0_spare_timing_6_start \
	  SPARE_TIMING_STAGE=6_start SPARE_TIMING_REPORT=$(SPARE_TOP_REPORTS)/spare_timing_6_start.rpt
	$(spare_top_orfs) run RUN_SCRIPT=$(ECO_ROOT)/flow/aou/eco_spare.tcl RUN_LOG_NAME_STEM=6_0_spare \
	  SPARE_CHAINS=$(NORTH_REPORTS)/scan_chains.rpt
	$(spare_top_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/spare_timing.tcl RUN_LOG_NAME_STEM=6_0_spare_timing_6_1_fill \
	  SPARE_TIMING_STAGE=6_1_fill SPARE_TIMING_REPORT=$(SPARE_TOP_REPORTS)/spare_timing_6_1_fill.rpt

$(SPARE_TOP_RESULTS)/6_final.gds: $(SPARE_TOP_RESULTS)/6_1_fill.odb $(SPARE_SLICE_RESULTS)/6_final.gds
	$(spare_top_orfs) do-6_report
	cp $(SPARE_TOP_RESULTS)/6_1_fill.sdc $(SPARE_TOP_RESULTS)/6_final.sdc
	$(spare_top_orfs) do-gds

$(SPARE_TOP_RESULTS)/6_final.odb: $(SPARE_TOP_RESULTS)/6_final.gds ;

.PHONY: spare-top-stage spare-top-final
spare-top-stage: $(SPARE_TOP_RESULTS)/6_1_fill.odb
spare-top-final: $(SPARE_TOP_RESULTS)/6_final.gds

# sign-off of both 1.3 levels
.PHONY: signoff-aou_slice_1v3 signoff-aou_1v3
signoff-aou_slice_1v3:
	$(MAKE) FLOW_SLICE_STAGE=6_final spare-slice-final
	$(SIGNOFF) run signoff/aou_slice_1v3.toml -j $(THREADS)

signoff-aou_1v3: eco-src
	$(MAKE) FLOW_SLICE_STAGE=6_final eco-synth spare-top-final
	$(SIGNOFF) run signoff/aou_1v3.toml -j $(THREADS)

# the project's checks on both 1.3 levels, each reading the 1.3 slice
SPARE_CHECKS := CHECKS_BUILD=$(ECO_ROOT)/build/checks_1v3 \
	CHECKS_ODB_aou=$(SPARE_TOP_RESULTS)/6_final.odb \
	CHECKS_CHAINS_aou=$(SPARE_TOP_REPORTS)/scan_chains.rpt \
	CHECKS_NETLIST_aou=$(ECO_ROOT)/build/signoff/aou_1v3/layout/final.v \
	CHECKS_SPEF_aou=$(ECO_ROOT)/build/signoff/aou_1v3/parasitics/CORNER.spef \
	CHECKS_ODB_aou_slice=$(SPARE_SLICE_RESULTS)/6_final.odb \
	CHECKS_CHAINS_aou_slice=$(SPARE_SLICE_REPORTS)/scan_chains.rpt \
	CHECKS_NETLIST_aou_slice=$(ECO_ROOT)/build/signoff/aou_slice_1v3/layout/final.v \
	CHECKS_SPEF_aou_slice=$(ECO_ROOT)/build/signoff/aou_slice_1v3/parasitics/CORNER.spef

.PHONY: checks-1v3 spare-outline
checks-1v3:
	status=0; for target in scan-flush-aou_slice scan-flush-aou clock-latency flat-timing util-slvt-aou_slice util-slvt-aou pin-map; do \
	  $(MAKE) --no-print-directory -f $(ECO_ROOT)/scripts/checks.mk $(SPARE_CHECKS) $$target || status=1; \
	done; \
	for target in spare-distance spare-map hop-hold; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-eco || status=1; \
	$(MAKE) --no-print-directory spare-outline || status=1; \
	$(MAKE) --no-print-directory spare-levels || status=1; exit $$status

# the tap rule and the outline on both 1.3 databases, alone
spare-outline:
	mkdir -p build/checks_1v3/outline
	status=0; for odb in $(SPARE_SLICE_RESULTS)/6_final.odb $(SPARE_TOP_RESULTS)/6_final.odb; do \
	  log=build/checks_1v3/outline/$$(basename $$(dirname $$(dirname $$(dirname $$(dirname $$(dirname $$odb)))))).log; \
	  NORTH_ODB=$$odb NORTH_DAMAGE=none openroad -no_init -no_splash -exit scripts/north_checks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(outline|taps|FLW|Error)' $$log || status=1; \
	done; exit $$status

# the 1.3 top carries the 1.3 slice: spare cells under each slice copy of its
# gds, and levels failing without the 1.3 slice's sign-off run
.PHONY: spare-levels
spare-levels:
	tests/cases/spare_levels.sh

# hand-off views of release 1.3: both levels' own
SPARE_TOP_ABSTRACT := $(SPARE_TOP_BUILD)/abstract
SPARE_VIEWS := $(ECO_ROOT)/build/views_1v3
$(eval $(call flow_stamp,spare_top_views,$(FLOW_DIR)/lib/abstract.tcl,6_final))
$(SPARE_TOP_ABSTRACT)/aou.lef &: $(SPARE_TOP_RESULTS)/6_final.odb $(FLOW_STAMPS)/spare_top_views.sum
	for corner in slow typ fast; do \
	  $(spare_top_orfs) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(SPARE_TOP_ABSTRACT) || exit 1; \
	done

.PHONY: views-1v3
views-1v3: $(SPARE_TOP_ABSTRACT)/aou.lef $(SPARE_SLICE_VIEWS)
	scripts/views.sh aou_slice $(SPARE_SLICE_BUILD) build/signoff/aou_slice_1v3 $(SPARE_VIEWS)/aou_slice $(ECO_ROOT)/signoff/aou_slice_1v3.toml
	scripts/views.sh aou $(SPARE_TOP_BUILD) build/signoff/aou_1v3 $(SPARE_VIEWS)/aou $(ECO_ROOT)/signoff/aou_1v3.toml
	python3 scripts/views_manifest.py --views $(SPARE_VIEWS) --out runs/views_manifest_1v3.rst --made-by "make views-1v3"
	$(PYTHON_EXE) scripts/views_readback.py --views $(SPARE_VIEWS) --out runs/views_readback_1v3.rst \
	  --logs build/views_readback_1v3 --threads 4 --made-by "make views-1v3"

# release 1.3 from an empty build folder. 1.0 to 1.2 are built as their
# targets do, both spare stages are applied, the 1.0 slice is signed off
# again for the figures before the eco, and both 1.3 levels are signed off,
# with the project's checks
signoff-1v3:
	$(MAKE) layout
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final eco-final spare-slice-abstract
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final north-final signoff-aou_slice_1v3 THREADS=7
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final spare-top-final signoff-aou_slice THREADS=7
	$(MAKE) FLOW_SLICE_STAGE=6_final signoff-aou_1v3 THREADS=14
	$(MAKE) checks-1v3 CHECKS_THREADS=6

# hold of the re-stitched hops at FF in shift, on sign-off's results of both
# levels. the bad input adds the slice's worst hold endpoint to the list.
.PHONY: hop-hold hop-hold-bad
hop-hold:
	mkdir -p build/checks_1v3/hop_hold
	status=0; \
	HOP_SIGNOFF=build/signoff/aou_slice_1v3 HOP_LIST=$(SPARE_SLICE_REPORTS)/spare_hops.rpt \
	  openroad -no_init -no_splash -exit scripts/hop_hold.tcl > build/checks_1v3/hop_hold/aou_slice.log 2>&1 || status=1; \
	HOP_SIGNOFF=build/signoff/aou_1v3 HOP_LIST=$(SPARE_TOP_REPORTS)/spare_hops.rpt HOP_SLICE_LIB=$(SPARE_SLICE_ABSTRACT)/aou_slice_fast.lib \
	  openroad -no_init -no_splash -exit scripts/hop_hold.tcl > build/checks_1v3/hop_hold/aou.log 2>&1 || status=1; \
	grep -hE '^hop_hold' build/checks_1v3/hop_hold/aou_slice.log build/checks_1v3/hop_hold/aou.log || status=1; exit $$status

hop-hold-bad:
	mkdir -p build/checks_1v3/hop_hold
	{ cat $(SPARE_SLICE_REPORTS)/spare_hops.rpt; echo 'bad cmp_bucket_q\[10\]$$_DFF_P_/D'; } > build/checks_1v3/hop_hold/bad_hops.rpt
	if HOP_SIGNOFF=build/signoff/aou_slice_1v3 HOP_LIST=build/checks_1v3/hop_hold/bad_hops.rpt \
	  openroad -no_init -no_splash -exit scripts/hop_hold.tcl > build/checks_1v3/hop_hold/bad.log 2>&1; then \
	  echo "hop_hold passed with cmp_bucket_q[10]/D in the list, expected a failure"; exit 1; \
	fi; grep -E 'cmp_bucket|^hop_hold' build/checks_1v3/hop_hold/bad.log
