SPARE_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARE_CHECKS_BUILD ?= $(SPARE_CHECKS_ROOT)/build/checks_1v3
SPARE_CHECKS_THREADS ?= 2

# routed 1.3 databases and chain reports of both levels
SPARE_ODB_aou_slice ?= $(SPARE_CHECKS_ROOT)/build/slice_1v3/results/asap7/aou_slice/base/6_final.odb
SPARE_ODB_aou ?= $(SPARE_CHECKS_ROOT)/build/top_1v3/results/asap7/aou/base/6_final.odb
SPARE_CHAINS_aou_slice ?= $(SPARE_CHECKS_ROOT)/build/slice_1v3/reports/asap7/aou_slice/base/scan_chains.rpt
SPARE_CHAINS_aou ?= $(SPARE_CHECKS_ROOT)/build/top_1v3/reports/asap7/aou/base/scan_chains.rpt
SPARE_MAP_RST ?= $(SPARE_CHECKS_ROOT)/doc/spare_map.rst

# databases without spares, the 1.2 top and the 1.0 slice, for the map's bad input
SPARE_OLD_ODB_aou_slice ?= $(SPARE_CHECKS_ROOT)/build/aou_slice/results/asap7/aou_slice/base/6_final.odb
SPARE_OLD_ODB_aou ?= $(SPARE_CHECKS_ROOT)/build/north/results/asap7/aou/base/6_final.odb
SPARE_OLD_CHAINS_aou_slice ?= $(SPARE_CHECKS_ROOT)/build/aou_slice/reports/asap7/aou_slice/base/scan_chains.rpt
SPARE_OLD_CHAINS_aou ?= $(SPARE_CHECKS_ROOT)/build/north/reports/asap7/aou/base/scan_chains.rpt

.PHONY: spare-distance spare-distance-aou_slice spare-distance-aou spare-distance-bad chain-clocks-bad spare-map spare-map-bad

# no standard cell more than 30 um from its nearest cluster
spare-distance: spare-distance-aou_slice spare-distance-aou

spare-distance-aou_slice spare-distance-aou: spare-distance-%:
	mkdir -p $(SPARE_CHECKS_BUILD)/spare_distance
	status=0; SPARE_ODB=$(SPARE_ODB_$*) openroad -no_init -no_splash -threads $(SPARE_CHECKS_THREADS) -exit \
	  $(SPARE_CHECKS_ROOT)/scripts/spare_distance.tcl > $(SPARE_CHECKS_BUILD)/spare_distance/$*.log 2>&1 || status=1; \
	grep -E '^(cluster|spare_distance)' $(SPARE_CHECKS_BUILD)/spare_distance/$*.log || status=1; \
	grep -q '^spare_distance PASS$$' $(SPARE_CHECKS_BUILD)/spare_distance/$*.log || status=1; exit $$status

# each level with one cluster removed must fail
spare-distance-bad:
	status=0; for level in aou_slice aou; do \
	  odb=$(SPARE_ODB_aou_slice); [ $$level = aou ] && odb=$(SPARE_ODB_aou); \
	  $(SPARE_CHECKS_ROOT)/tests/cases/spare_distance_bad.sh $$odb $(SPARE_CHECKS_BUILD)/spare_distance_bad/$$level \
	    worst $(SPARE_CHECKS_THREADS) || status=1; \
	done; exit $$status

# a clk flop stitched into the pclk chain of the top must fail the flush
chain-clocks-bad:
	$(SPARE_CHECKS_ROOT)/tests/cases/chain_clocks_bad.sh $(SPARE_ODB_aou) $(SPARE_CHAINS_aou) \
	  $(SPARE_ODB_aou_slice) $(SPARE_CHAINS_aou_slice) $(SPARE_CHECKS_BUILD)/chain_clocks_bad $(SPARE_CHECKS_THREADS)

# cluster map of both levels for the hand-off
spare-map:
	mkdir -p $(SPARE_CHECKS_BUILD)/spare_map
	status=0; SPARE_MAP_TOP_ODB=$(SPARE_ODB_aou) SPARE_MAP_SLICE_ODB=$(SPARE_ODB_aou_slice) \
	  SPARE_MAP_TOP_CHAINS=$(SPARE_CHAINS_aou) SPARE_MAP_SLICE_CHAINS=$(SPARE_CHAINS_aou_slice) SPARE_MAP_RST=$(SPARE_MAP_RST) \
	  openroad -no_init -no_splash -threads $(SPARE_CHECKS_THREADS) -exit $(SPARE_CHECKS_ROOT)/scripts/spare_map.tcl \
	  > $(SPARE_CHECKS_BUILD)/spare_map/spare_map.log 2>&1 || status=1; \
	grep -E '^(FAIL|Error|spare_map)' $(SPARE_CHECKS_BUILD)/spare_map/spare_map.log || status=1; \
	grep -q '^spare_map: written' $(SPARE_CHECKS_BUILD)/spare_map/spare_map.log || status=1; exit $$status

# the map refused for databases without spares and for a chain report one flop off
spare-map-bad:
	$(SPARE_CHECKS_ROOT)/tests/cases/spare_map_bad.sh $(SPARE_ODB_aou) $(SPARE_CHAINS_aou) $(SPARE_ODB_aou_slice) $(SPARE_CHAINS_aou_slice) \
	  $(SPARE_OLD_ODB_aou) $(SPARE_OLD_CHAINS_aou) $(SPARE_OLD_ODB_aou_slice) $(SPARE_OLD_CHAINS_aou_slice) \
	  $(SPARE_CHECKS_BUILD)/spare_map_bad $(SPARE_CHECKS_THREADS)
