SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

THREADS ?= 8
SIGNOFF ?= signoff
LEVELS := aou_slice aou

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

# function checks
.PHONY: bench-% function-%
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(THREADS) --out build/signoff/$*.bench

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$*.function

# constraints and taps before routing
.PHONY: early-aou_slice early-aou
early-aou_slice: placed-odb-aou_slice
	$(SIGNOFF) run signoff/aou_slice.toml --early build/aou_slice/placed.odb -j $(THREADS)

early-aou: synth-aou
	$(SIGNOFF) run signoff/aou.toml --early build/aou/results/asap7/aou/base/1_2_yosys.v -j $(THREADS)

# four-state reset simulation
.PHONY: xcheck
xcheck:
	scripts/xcheck.sh

# continuous integration
.PHONY: ci
ci:
	$(MAKE) function-aou_slice
	$(MAKE) function-aou
	$(MAKE) xcheck
	$(MAKE) early-aou_slice
	$(MAKE) early-aou
	tests/cases/check_floorplan_bad.sh

# every level to gds, then the whole sign-off run and the project's own checks
.PHONY: layout signoff signoff-aou_slice signoff-aou
layout:
	$(MAKE) final-aou_slice
	$(MAKE) FLOW_SLICE_STAGE=6_final abstract-aou_slice
	$(MAKE) FLOW_SLICE_STAGE=6_final final-aou

signoff-aou_slice signoff-aou: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

signoff: layout
	$(MAKE) signoff-aou_slice
	$(MAKE) signoff-aou
	$(MAKE) -f scripts/checks.mk checks

# hand-off views of each level: gds, abstract lef, liberty by corner (a
# session each), the routed netlist, sign-off's parasitics at both
# extraction corners and the sdc of every mode. the manifest is committed.
VIEWS := build/views
PYTHON_EXE ?= python3
.PHONY: views views-aou_slice views-aou views-readback
views: views-aou_slice views-aou
	python3 scripts/views_manifest.py --views $(VIEWS) --out runs/views_manifest.rst --made-by "make views"
	$(MAKE) views-readback

views-aou_slice:
	$(MAKE) final-aou_slice
	$(MAKE) FLOW_SLICE_STAGE=6_final abstract-aou_slice
	scripts/views.sh aou_slice build/aou_slice build/signoff/aou_slice $(VIEWS)/aou_slice

views-aou: layout
	$(MAKE) FLOW_SLICE_STAGE=6_final abstract-aou
	scripts/views.sh aou build/aou build/signoff/aou $(VIEWS)/aou

# read-back of the views in openroad, opensta and klayout. PYTHON_EXE
# must import klayout.db
views-readback:
	$(PYTHON_EXE) scripts/views_readback.py --views $(VIEWS) --out runs/views_readback.rst \
	  --logs build/views_readback --threads 4 --made-by "make views-readback"

# supply feed points of the top under its bumps, from its power grid; the
# output is committed
.PHONY: bumps
bumps:
	$(MAKE) FLOW_SLICE_STAGE=6_final floorplan-aou
	BUMP_ODB=build/aou/results/asap7/aou/base/2_floorplan.odb BUMP_TOML=signoff/aou_bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# layout picture of a level, from its latest database
PICTURE_STAGE ?= 3_4_place_resized
.PHONY: picture-%
picture-%:
	mkdir -p build/picture
	PICTURE_ODB=build/$*/results/asap7/$*/base/$(PICTURE_STAGE).odb PICTURE_BOXES=build/picture/$*_boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	PICTURE_BOXES=build/picture/$*_boxes.txt PICTURE_PNG=runs/$*_$(PICTURE_STAGE).png python3 scripts/layout_picture.py
