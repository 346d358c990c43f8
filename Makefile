# Asity-DSV build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
export TMPDIR ?= /tmp
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

.PHONY: all tile tile-synth tile-floorplan tile-place tile-views check-floorplan cases FORCE

all: tile

# Content hashes
# A stage is redone when the hash of its inputs changes, whatever their dates.
# $(call hash_inputs,FILES) rewrites the target only when that hash differs,
# and the stage's outputs depend on the target.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(THREADS)"; echo "tools $(TOOL_VERSIONS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $@ changed"; fi
endef

# Run a tool with its log in the build folder, showing the log's end on failure
# $(call logged,LOG,COMMAND)
define logged
	@echo "run: $(2)"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

# Files every OpenROAD stage reads
COMMON_OPENROAD = flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl \
  flow/common/scan.tcl flow/common/pins.tcl

# Tile
TILE = build/dsv_tile
TILE_SETUP = flow/dsv_tile/setup.tcl constraints/dsv_tile.sdc
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dsv_tile.json"))["files"]))')

tile: tile-views $(TILE)/summary.txt
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-views: $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ff.lib $(TILE)/views/dsv_tile.lef

# Synthesis
$(TILE)/synth.hash: FORCE designs/dsv_tile.json $(TILE_RTL) flow/dsv_tile/setup.tcl flow/common/synth.tcl flow/common/kit.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/synth.v: $(TILE)/synth.hash
	$(call logged,$(TILE)/synth.log,env LEVEL=dsv_tile $(YOSYS) -c flow/common/synth.tcl)
	@cat $(TILE)/synth.rpt

# Floorplan, scan swap, taps, supply grid and pins
$(TILE)/floorplan.hash: FORCE $(TILE)/synth.v flow/dsv_tile/floorplan.tcl flow/dsv_tile/pdn.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call logged,$(TILE)/floorplan.log,$(OPENROAD_RUN) flow/dsv_tile/floorplan.tcl)
	@tail -n +3 $(TILE)/floorplan.rpt

# Global placement, scan stitching, repair and detailed placement
$(TILE)/place.hash: FORCE $(TILE)/floorplan.odb flow/dsv_tile/place.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/place.odb: $(TILE)/place.hash
	$(call logged,$(TILE)/place.log,$(OPENROAD_RUN) flow/dsv_tile/place.tcl)
	@tail -n +3 $(TILE)/place.rpt

# Abstract and timing models from the placed tile, one corner a session
$(TILE)/views.hash: FORCE $(TILE)/place.odb flow/common/views.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile.lef &: $(TILE)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TILE)/views_ss.log,env LEVEL=dsv_tile CORNER=SS STAGE=place $(OPENROAD_RUN) flow/common/views.tcl)

$(TILE)/views/dsv_tile_ff.lib: $(TILE)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TILE)/views_ff.log,env LEVEL=dsv_tile CORNER=FF STAGE=place $(OPENROAD_RUN) flow/common/views.tcl)

# Stage figures in one file
$(TILE)/summary.txt: $(TILE)/synth.v $(TILE)/floorplan.odb $(TILE)/place.odb $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ff.lib
	@for report in synth floorplan place views/dsv_tile_ss views/dsv_tile_ff; do cat $(TILE)/$$report.rpt; echo; done > $@
	@sed -n '/^Startpoint/,/slack/p' $(TILE)/place_paths.rpt | head -n 80 >> $@
	@echo "wrote $@"

# Floorplan and scan targets on the placed tile
check-floorplan: $(TILE)/place.odb
	env LEVEL=dsv_tile CHECK_DATABASE=$(TILE)/place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

FORCE:

-include flow/dsv_top/rules.mk
