# release 1.1: the forward-progress guard as a functional eco of the routed
# 1.0 top. the 1.0 sources stay as they are; the patch is applied to a copy
# under build/eco/src, which the eco's synthesis, bench and sign-off read.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := $(ECO_ROOT)/eco/progress_guard.patch
ECO_RESULTS := $(ECO_BUILD)/results/asap7/aou/base
ECO_START := $(ECO_ROOT)/build/aou/results/asap7/aou/base/6_final.odb
ECO_THREADS := 8

# patched copy
# the copy is made in a scratch folder and synced by content, so that files
# that the patch leaves alone keep their dates
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(ECO_ROOT)/design.json $(ECO_BUILD)/src.new/
	patch -d $(ECO_BUILD)/src.new -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 $(ECO_ROOT)/eco/design_json.py $(ECO_BUILD)/src.new/design.json build/eco/src
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new

ECO_RTL = $(ECO_SRC)/rtl/common/aou_pkg.sv \
	$(filter-out %/aou_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/aou/config.mk \
	WORK_HOME=$(ECO_BUILD) \
	FLOW_VARIANT=base \
	NUM_CORES=$(ECO_THREADS) \
	SLICE_ABSTRACT=$(ECO_ROOT)/build/aou_slice/abstract \
	DONT_USE_CELLS='$(1)'

# synthesis of the patched top, for equivalence and gate simulation
$(eval $(call flow_stamp,eco_synth,$$(ECO_RTL) $(ECO_ROOT)/flow/constraints/aou.sdc $(ECO_ROOT)/flow/aou/config.mk $(FLOW_SLICE_VIEWS),$(FLOW_DONT_USE_SYNTH),eco-src))

$(ECO_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/eco_synth.sum
	$(call eco_orfs,$(FLOW_DONT_USE_SYNTH)) VERILOG_FILES='$(ECO_RTL)' clean_synth
	$(call eco_orfs,$(FLOW_DONT_USE_SYNTH)) VERILOG_FILES='$(ECO_RTL)' synth

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# eco stage on the routed 1.0 top
$(eval $(call flow_stamp,eco_stage,$(ECO_ROOT)/flow/aou/eco_progress.tcl $(FLOW_FINAL_LIB),))

$(ECO_RESULTS)/6_1_fill.odb: $(call flow_results,aou)/6_final.odb $(FLOW_STAMPS)/eco_stage.sum
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports/asap7/aou/base $(ECO_BUILD)/logs/asap7/aou/base
	cp $(call flow_results,aou)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(call flow_results,aou)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	$(call eco_orfs,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(ECO_ROOT)/flow/aou/eco_progress.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_CHAINS=$(FLOW_BUILD)/aou/reports/asap7/aou/base/scan_chains.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_orfs,$(FLOW_DONT_USE_PNR)) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_orfs,$(FLOW_DONT_USE_PNR)) do-gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

.PHONY: eco-stage eco-final
eco-stage: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.gds

# sign-off of release 1.1 and the project's checks on the eco database
ECO_CHECKS := CHECKS_BUILD=$(ECO_ROOT)/build/checks_eco \
	CHECKS_ODB_aou=$(ECO_RESULTS)/6_final.odb \
	CHECKS_CHAINS_aou=$(ECO_BUILD)/reports/asap7/aou/base/scan_chains.rpt \
	CHECKS_NETLIST_aou=$(ECO_ROOT)/build/signoff/aou_eco/layout/final.v \
	CHECKS_SPEF_aou=$(ECO_ROOT)/build/signoff/aou_eco/parasitics/CORNER.spef

.PHONY: bench-eco signoff-aou_eco checks-eco xcheck-eco signoff-eco
bench-eco: eco-src
	$(SIGNOFF) run signoff/aou_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/aou_eco.bench

signoff-aou_eco: eco-src
	$(MAKE) FLOW_SLICE_STAGE=6_final eco-final
	$(SIGNOFF) run signoff/aou_eco.toml -j $(THREADS)

xcheck-eco: eco-src
	XCHECK_SOURCES=$(ECO_SRC) XCHECK_OUT=$(ECO_BUILD)/xcheck scripts/xcheck.sh

checks-eco:
	status=0; for target in scan-flush-aou clock-latency flat-timing util-slvt-aou pin-map; do \
	  $(MAKE) --no-print-directory -f $(ECO_ROOT)/scripts/checks.mk $(ECO_CHECKS) $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-eco || status=1; exit $$status

# release 1.1 from an empty build folder. 1.0 is built and signed off as
# make signoff does, which shows that it still passes, and the eco is applied
# to its routed top and signed off beside it
signoff-eco:
	$(MAKE) layout
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final signoff-aou_slice eco-final
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final signoff-aou signoff-aou_eco THREADS=7
	$(MAKE) -j2 checks-1v0 checks-eco CHECKS_THREADS=4

.PHONY: checks-1v0
checks-1v0:
	$(MAKE) -f scripts/checks.mk checks

# hand-off views of release 1.1: the eco top's own, and the unchanged slice's
ECO_ABSTRACT := $(ECO_BUILD)/abstract
ECO_VIEWS := $(ECO_ROOT)/build/views_eco
$(eval $(call flow_stamp,eco_views,$(FLOW_DIR)/lib/abstract.tcl,6_final))
$(ECO_ABSTRACT)/aou.lef &: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco_views.sum
	for corner in slow typ fast; do \
	  $(call eco_orfs,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(ECO_ABSTRACT) || exit 1; \
	done

.PHONY: views-eco
views-eco: $(ECO_ABSTRACT)/aou.lef
	$(MAKE) FLOW_SLICE_STAGE=6_final abstract-aou_slice
	scripts/views.sh aou_slice build/aou_slice build/signoff/aou_slice $(ECO_VIEWS)/aou_slice
	scripts/views.sh aou $(ECO_BUILD) build/signoff/aou_eco $(ECO_VIEWS)/aou $(ECO_ROOT)/signoff/aou_eco.toml
	python3 scripts/views_manifest.py --views $(ECO_VIEWS) --out runs/views_manifest_1v1.rst --made-by "make views-eco"
	$(PYTHON_EXE) scripts/views_readback.py --views $(ECO_VIEWS) --out runs/views_readback_1v1.rst \
	  --logs build/views_readback_eco --threads 4 --made-by "make views-eco"

# slack of the receive stage's paths before and after the eco, at the slow
# corner in func mode, on sign-off's netlists, parasitics and resolved sdc
.PHONY: receive-paths
receive-paths:
	mkdir -p build/checks_eco
	for pair in 1v0:aou 1v1:aou_eco; do release=$${pair%%:*}; name=$${pair##*:}; \
	  RECEIVE_NETLIST=build/signoff/$$name/layout/final.v RECEIVE_SPEF=build/signoff/$$name/parasitics/SS.spef \
	  RECEIVE_SDC=build/signoff/$$name/timing/func/SS/effective.sdc RECEIVE_SLICE_LIB=build/aou_slice/abstract/aou_slice_slow.lib \
	    sta -no_init -no_splash -exit scripts/receive_paths.tcl > build/checks_eco/receive_paths_$$release.rpt 2>&1 || exit 1; \
	  echo "receive paths, release $$release:"; grep -E "^(rx_valid|worst|stop|run_hold|into|FAIL)" build/checks_eco/receive_paths_$$release.rpt; \
	done

# layout picture of the receive stage after the eco, new cells in red
.PHONY: picture-eco
picture-eco:
	mkdir -p build/picture
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_BOXES=build/picture/aou_eco_boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	PICTURE_BOXES=build/picture/aou_eco_boxes.txt PICTURE_PNG=runs/aou_eco_receive.png PICTURE_WIDTH=600 \
	  PICTURE_WINDOW="100.8 70.0 124.8 86.0" PICTURE_MARK="u_receive.run_ u_receive.eco_" python3 scripts/layout_picture.py
