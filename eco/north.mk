# release 1.2: the top's layout inside its outline, as a physical eco of the
# routed 1.1 top. the top row, which reaches the north die edge, is removed
# (flow/aou/eco_north.tcl). the netlist is 1.1's less that row's taps and
# fill, so the 1.1 sources under build/eco/src, its bench and its fault apply
# unchanged.
NORTH_BUILD := $(ECO_ROOT)/build/north
NORTH_RESULTS := $(NORTH_BUILD)/results/asap7/aou/base
NORTH_REPORTS := $(NORTH_BUILD)/reports/asap7/aou/base
NORTH_THREADS := 8

north_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/aou/config.mk \
	WORK_HOME=$(NORTH_BUILD) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NORTH_THREADS) \
	SLICE_ABSTRACT=$(ECO_ROOT)/build/aou_slice/abstract \
	DONT_USE_CELLS='$(1)'

# eco stage on the routed 1.1 top
$(eval $(call flow_stamp,north_stage,$(ECO_ROOT)/flow/aou/eco_north.tcl $(ECO_ROOT)/flow/aou/north_timing.tcl $(FLOW_DIR)/lib/north_checks.tcl $(FLOW_FINAL_LIB),))

$(NORTH_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/north_stage.sum
	mkdir -p $(NORTH_RESULTS) $(NORTH_REPORTS) $(NORTH_BUILD)/logs/asap7/aou/base
	cp $(ECO_RESULTS)/6_final.odb $(NORTH_RESULTS)/6_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(NORTH_RESULTS)/6_start.sdc
	cp $(ECO_BUILD)/reports/asap7/aou/base/scan_chains.rpt $(NORTH_REPORTS)/scan_chains.rpt
	$(call north_orfs,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(ECO_ROOT)/flow/aou/eco_north.tcl RUN_LOG_NAME_STEM=6_0_north
	for stage in 6_start 6_1_fill; do \
	  $(call north_orfs,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(ECO_ROOT)/flow/aou/north_timing.tcl RUN_LOG_NAME_STEM=6_0_north_timing_$$stage \
	    NORTH_TIMING_STAGE=$$stage NORTH_TIMING_REPORT=$(NORTH_REPORTS)/north_timing_$$stage.rpt || exit 1; \
	done

$(NORTH_RESULTS)/6_final.gds: $(NORTH_RESULTS)/6_1_fill.odb
	$(call north_orfs,$(FLOW_DONT_USE_PNR)) do-6_report
	cp $(NORTH_RESULTS)/6_1_fill.sdc $(NORTH_RESULTS)/6_final.sdc
	$(call north_orfs,$(FLOW_DONT_USE_PNR)) do-gds

$(NORTH_RESULTS)/6_final.odb: $(NORTH_RESULTS)/6_final.gds ;

.PHONY: north-stage north-final
north-stage: $(NORTH_RESULTS)/6_1_fill.odb
north-final: $(NORTH_RESULTS)/6_final.gds

# the stage's own checks, alone (scripts/north_checks.tcl): every shape inside
# the die and the tap rule in every row. they must pass on the 1.2 database,
# and fail on the 1.1 one, whose top row reaches past the north edge, and on
# the 1.2 one with a tap deleted
.PHONY: north-checks
north-checks:
	tests/cases/north_checks.sh $(NORTH_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(NORTH_BUILD)/north_checks

# sign-off of release 1.2 and the project's checks on its database
NORTH_CHECKS := CHECKS_BUILD=$(ECO_ROOT)/build/checks_1v2 \
	CHECKS_ODB_aou=$(NORTH_RESULTS)/6_final.odb \
	CHECKS_CHAINS_aou=$(NORTH_REPORTS)/scan_chains.rpt \
	CHECKS_NETLIST_aou=$(ECO_ROOT)/build/signoff/aou_1v2/layout/final.v \
	CHECKS_SPEF_aou=$(ECO_ROOT)/build/signoff/aou_1v2/parasitics/CORNER.spef

.PHONY: signoff-aou_1v2 checks-1v2 north-ir signoff-1v2
signoff-aou_1v2: eco-src
	$(MAKE) FLOW_SLICE_STAGE=6_final eco-synth north-final
	$(SIGNOFF) run signoff/aou_1v2.toml -j $(THREADS)

checks-1v2:
	status=0; for target in scan-flush-aou_slice scan-flush-aou clock-latency flat-timing util-slvt-aou pin-map; do \
	  $(MAKE) --no-print-directory -f $(ECO_ROOT)/scripts/checks.mk $(NORTH_CHECKS) $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory xcheck-eco || status=1; \
	$(MAKE) --no-print-directory north-checks || status=1; \
	$(MAKE) --no-print-directory north-ir || status=1; exit $$status

# static drop along the north rows, 1.1 against 1.2, from sign-off's voltage files
north-ir:
	python3 $(ECO_ROOT)/scripts/north_ir.py --before build/signoff/aou_eco --after build/signoff/aou_1v2 \
	  --stage-log $(NORTH_BUILD)/logs/asap7/aou/base/6_0_north.log

# release 1.2 from an empty build folder. 1.0 and 1.1 are built as their
# targets do, the eco is applied to the 1.1 top, and the slice, the 1.0,
# 1.1 and 1.2 tops are signed off, with the project's checks on each
signoff-1v2:
	$(MAKE) layout
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final signoff-aou_slice eco-final
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final signoff-aou_eco north-final THREADS=7
	$(MAKE) -j2 FLOW_SLICE_STAGE=6_final signoff-aou signoff-aou_1v2 THREADS=7
	$(MAKE) -j3 checks-1v0 checks-eco checks-1v2 CHECKS_THREADS=4

# hand-off views of release 1.2: the 1.2 top's own and the unchanged slice's
NORTH_ABSTRACT := $(NORTH_BUILD)/abstract
NORTH_VIEWS := $(ECO_ROOT)/build/views_1v2
$(eval $(call flow_stamp,north_views,$(FLOW_DIR)/lib/abstract.tcl,6_final))
$(NORTH_ABSTRACT)/aou.lef &: $(NORTH_RESULTS)/6_final.odb $(FLOW_STAMPS)/north_views.sum
	for corner in slow typ fast; do \
	  $(call north_orfs,$(FLOW_DONT_USE_PNR)) run RUN_SCRIPT=$(FLOW_DIR)/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(NORTH_ABSTRACT) || exit 1; \
	done

.PHONY: views-1v2
views-1v2: $(NORTH_ABSTRACT)/aou.lef
	$(MAKE) FLOW_SLICE_STAGE=6_final abstract-aou_slice
	scripts/views.sh aou_slice build/aou_slice build/signoff/aou_slice $(NORTH_VIEWS)/aou_slice
	scripts/views.sh aou $(NORTH_BUILD) build/signoff/aou_1v2 $(NORTH_VIEWS)/aou $(ECO_ROOT)/signoff/aou_1v2.toml
	python3 scripts/views_manifest.py --views $(NORTH_VIEWS) --out runs/views_manifest_1v2.rst --made-by "make views-1v2"
	$(PYTHON_EXE) scripts/views_readback.py --views $(NORTH_VIEWS) --out runs/views_readback_1v2.rst \
	  --logs build/views_readback_1v2 --threads 4 --made-by "make views-1v2"

# layout pictures of the north edge over the descriptor macros' clock gates,
# before and after the eco, with the two moved clock cells in red and taps
# and fill in grey
NORTH_PICTURE_WINDOW := 138.0 159.3 176.0 162.0
NORTH_PICTURE_MARK := u_desc_ram_0.u_clock_gate.clock_delay u_desc_ram_1.u_clock_gate.clock_delay
.PHONY: picture-north
picture-north:
	mkdir -p build/picture
	for pair in 1v1:$(ECO_RESULTS) 1v2:$(NORTH_RESULTS); do release=$${pair%%:*}; results=$${pair#*:}; \
	  PICTURE_ODB=$$results/6_final.odb PICTURE_BOXES=build/picture/aou_$${release}_north_boxes.txt \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl || exit 1; \
	  PICTURE_BOXES=build/picture/aou_$${release}_north_boxes.txt PICTURE_PNG=runs/aou_$${release}_north.png PICTURE_WIDTH=760 PICTURE_PHYSICAL=1 \
	    PICTURE_WINDOW="$(NORTH_PICTURE_WINDOW)" PICTURE_MARK="$(NORTH_PICTURE_MARK)" python3 scripts/layout_picture.py || exit 1; \
	done
