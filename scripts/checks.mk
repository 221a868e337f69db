CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 3
CHECKS_CORNERS := slow fast
CHECKS_MODES := func shift capture bist

# latest database of a level, routed first
checks_results = $(CHECKS_ROOT)/build/$(1)/results/asap7/$(1)/base
checks_odb = $(firstword $(wildcard $(patsubst %,$(call checks_results,$(1))/%.odb,6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_4_place_resized)))
checks_chains = $(CHECKS_ROOT)/build/$(1)/reports/asap7/$(1)/base/scan_chains.rpt
CHECKS_ODB_aou_slice ?= $(call checks_odb,aou_slice)
CHECKS_ODB_aou ?= $(call checks_odb,aou)
CHECKS_CHAINS_aou_slice ?= $(call checks_chains,aou_slice)
CHECKS_CHAINS_aou ?= $(call checks_chains,aou)

# flat runs read sign-off's netlists and extracted parasitics. with
# CHECKS_INPUTS=estimate they read estimates from the databases above.
CHECKS_INPUTS ?= signoff
ifeq ($(CHECKS_INPUTS),estimate)
CHECKS_NETLIST_aou_slice ?= $(CHECKS_BUILD)/estimate/aou_slice.v
CHECKS_NETLIST_aou ?= $(CHECKS_BUILD)/estimate/aou.v
CHECKS_SPEF_aou_slice ?= $(CHECKS_BUILD)/estimate/aou_slice_CORNER.spef
CHECKS_SPEF_aou ?= $(CHECKS_BUILD)/estimate/aou_CORNER.spef
CHECKS_PREPARE := checks-estimate
CHECKS_SPEF_TAGS := slow:slow fast:fast
else
CHECKS_NETLIST_aou_slice ?= $(CHECKS_ROOT)/build/signoff/aou_slice/layout/final.v
CHECKS_NETLIST_aou ?= $(CHECKS_ROOT)/build/signoff/aou/layout/final.v
CHECKS_SPEF_aou_slice ?= $(CHECKS_ROOT)/build/signoff/aou_slice/parasitics/CORNER.spef
CHECKS_SPEF_aou ?= $(CHECKS_ROOT)/build/signoff/aou/parasitics/CORNER.spef
CHECKS_PREPARE :=
# sign-off names its parasitics by corner: SS for slow, FF for fast
CHECKS_SPEF_TAGS := slow:SS fast:FF
endif

.PHONY: checks-estimate scan-flush-aou_slice scan-flush-aou clock-latency flat-timing util-slvt-aou_slice util-slvt-aou outline-aou pin-map checks

checks-estimate:
	mkdir -p $(CHECKS_BUILD)/estimate
	for level in aou_slice aou; do \
	  odb=$(CHECKS_ODB_aou_slice); [ $$level = aou ] && odb=$(CHECKS_ODB_aou); \
	  echo "estimate: $$level from $$odb"; \
	  FLAT_ESTIMATE_ODB=$$odb FLAT_LEVEL=$$level FLAT_ESTIMATE_DIR=$(CHECKS_BUILD)/estimate \
	    openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	    > $(CHECKS_BUILD)/estimate/$$level.log 2>&1 || { tail -20 $(CHECKS_BUILD)/estimate/$$level.log; exit 1; }; \
	done

# scan shift through every chain
scan-flush-aou_slice:
	mkdir -p $(CHECKS_BUILD)/scan_flush/aou_slice
	@echo "scan flush: aou_slice from $(CHECKS_ODB_aou_slice)"
	SCAN_ODB=$(CHECKS_ODB_aou_slice) SCAN_NETLIST=$(CHECKS_BUILD)/scan_flush/aou_slice/aou_slice.v \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/scan_flush.tcl > $(CHECKS_BUILD)/scan_flush/aou_slice/netlist.log 2>&1
	$(CHECKS_ROOT)/scripts/scan_flush.py --level aou_slice \
	  --netlist $(CHECKS_BUILD)/scan_flush/aou_slice/aou_slice.v --chains $(CHECKS_CHAINS_aou_slice) \
	  --out $(CHECKS_BUILD)/scan_flush/aou_slice

scan-flush-aou:
	mkdir -p $(CHECKS_BUILD)/scan_flush/aou
	@echo "scan flush: aou from $(CHECKS_ODB_aou), slices from $(CHECKS_ODB_aou_slice)"
	SCAN_ODB=$(CHECKS_ODB_aou) SCAN_NETLIST=$(CHECKS_BUILD)/scan_flush/aou/aou.v \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/scan_flush.tcl > $(CHECKS_BUILD)/scan_flush/aou/netlist.log 2>&1
	SCAN_ODB=$(CHECKS_ODB_aou_slice) SCAN_NETLIST=$(CHECKS_BUILD)/scan_flush/aou/aou_slice.v \
	  openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/scan_flush.tcl >> $(CHECKS_BUILD)/scan_flush/aou/netlist.log 2>&1
	$(CHECKS_ROOT)/scripts/scan_flush.py --level aou \
	  --netlist $(CHECKS_BUILD)/scan_flush/aou/aou.v --chains $(CHECKS_CHAINS_aou) \
	  --slice-netlist $(CHECKS_BUILD)/scan_flush/aou/aou_slice.v --slice-chains $(CHECKS_CHAINS_aou_slice) \
	  --out $(CHECKS_BUILD)/scan_flush/aou

# clock insertion and skew across both levels, a session per corner
clock-latency: $(CHECKS_PREPARE)
	mkdir -p $(CHECKS_BUILD)/clock_latency
	status=0; for pair in $(CHECKS_SPEF_TAGS); do corner=$${pair%%:*}; tag=$${pair##*:}; \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_BUILD)/clock_latency/$$corner.rpt \
	  CLOCK_TOP_NETLIST=$(CHECKS_NETLIST_aou) CLOCK_SLICE_NETLIST=$(CHECKS_NETLIST_aou_slice) \
	  CLOCK_TOP_SPEF=$(subst CORNER,$$tag,$(CHECKS_SPEF_aou)) CLOCK_SLICE_SPEF=$(subst CORNER,$$tag,$(CHECKS_SPEF_aou_slice)) \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/scripts/clock_latency.tcl \
	    > $(CHECKS_BUILD)/clock_latency/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|clk:|pclk:|clock_latency)' $(CHECKS_BUILD)/clock_latency/$$corner.log \
	    || { echo "clock_latency $$corner: no result, see $(CHECKS_BUILD)/clock_latency/$$corner.log"; status=1; }; \
	done; exit $$status

# flat timing of both levels, a session per corner and mode
flat-timing: $(CHECKS_PREPARE)
	mkdir -p $(CHECKS_BUILD)/flat_timing
	status=0; for pair in $(CHECKS_SPEF_TAGS); do for mode in $(CHECKS_MODES); do echo $${pair%%:*} $${pair##*:} $$mode; done; done \
	  | xargs -P $(CHECKS_THREADS) -n 3 sh -c 'FLAT_CORNER=$$0 FLAT_MODE=$$2 FLAT_REPORT=$(CHECKS_BUILD)/flat_timing/$$0_$$2.rpt \
	    FLAT_TOP_NETLIST=$(CHECKS_NETLIST_aou) FLAT_SLICE_NETLIST=$(CHECKS_NETLIST_aou_slice) \
	    FLAT_TOP_SPEF=$$(echo $(CHECKS_SPEF_aou) | sed s/CORNER/$$1/) FLAT_SLICE_SPEF=$$(echo $(CHECKS_SPEF_aou_slice) | sed s/CORNER/$$1/) \
	    sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing/$$0_$$2.log 2>&1' || status=1; \
	for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  log=$(CHECKS_BUILD)/flat_timing/$${corner}_$$mode.log; \
	  grep -E '^(FAIL|check |setup |hold |flat_timing )' $$log || { echo "flat_timing $$corner $$mode: no result, see $$log"; status=1; }; \
	done; done; exit $$status

# partition utilization and threshold mix
util-slvt-aou_slice util-slvt-aou: util-slvt-%:
	mkdir -p $(CHECKS_BUILD)/util_slvt
	@echo "util_slvt: $* from $(CHECKS_ODB_$*)"
	status=0; UTIL_LEVEL=$* UTIL_ODB=$(CHECKS_ODB_$*) openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/util_slvt.tcl \
	  > $(CHECKS_BUILD)/util_slvt/$*.log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|util_slvt)' $(CHECKS_BUILD)/util_slvt/$*.log || status=1; exit $$status

# bist and scan pin map of both levels, from the routed databases into the documents
pin-map:
	mkdir -p $(CHECKS_BUILD)/pin_map
	status=0; PIN_MAP_TOP_ODB=$(CHECKS_ODB_aou) PIN_MAP_SLICE_ODB=$(CHECKS_ODB_aou_slice) \
	  PIN_MAP_TOP_CHAINS=$(CHECKS_CHAINS_aou) PIN_MAP_SLICE_CHAINS=$(CHECKS_CHAINS_aou_slice) \
	  PIN_MAP_RST=$(CHECKS_ROOT)/doc/pin_map.rst openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/pin_map.tcl \
	  > $(CHECKS_BUILD)/pin_map/pin_map.log 2>&1 || status=1; \
	grep -E '^(FAIL|Error|edges|chains|fail bits|pin_map)' $(CHECKS_BUILD)/pin_map/pin_map.log || status=1; exit $$status

# every shape of the top inside its die, and the tap rule in every row
outline-aou:
	mkdir -p $(CHECKS_BUILD)/outline
	@echo "outline: aou from $(CHECKS_ODB_aou)"
	status=0; NORTH_ODB=$(CHECKS_ODB_aou) openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/north_checks.tcl \
	  > $(CHECKS_BUILD)/outline/aou.log 2>&1 || status=1; \
	grep -E '^(outline|taps|north checks|\[ERROR)' $(CHECKS_BUILD)/outline/aou.log || status=1; exit $$status

checks:
	status=0; for target in scan-flush-aou_slice scan-flush-aou clock-latency flat-timing util-slvt-aou_slice util-slvt-aou outline-aou; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk $$target || status=1; \
	done; exit $$status
