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
export PYTHON_EXE ?= python3
SIGNOFF ?= signoff
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

.PHONY: all tile tile-synth tile-floorplan tile-place tile-clock tile-route tile-gds tile-views tile-signoff check-fourstate check-cells \
  check-floorplan check-routed check-cells-final report-cell-growth report-scan-hold report-power-split report-view-timing cases signoff FORCE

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
tile-clock: $(TILE)/clock.odb
tile-route: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_tt.lib $(TILE)/views/dsv_tile_ff.lib $(TILE)/views/dsv_tile.lef \
  $(TILE)/views/dsv_tile.gds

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

# Clock tree, then setup and hold repair at both corners
$(TILE)/clock.hash: FORCE $(TILE)/place.odb flow/dsv_tile/clock.tcl flow/common/timing.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/clock.odb: $(TILE)/clock.hash
	$(call logged,$(TILE)/clock.log,$(OPENROAD_RUN) flow/dsv_tile/clock.tcl)
	@tail -n +3 $(TILE)/clock.rpt

# Global routing, antennas, detailed routing and fill
$(TILE)/route.hash: FORCE $(TILE)/clock.odb flow/dsv_tile/route.tcl flow/common/timing.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/final.odb $(TILE)/final.def &: $(TILE)/route.hash
	$(call logged,$(TILE)/route.log,$(OPENROAD_RUN) flow/dsv_tile/route.tcl)
	@tail -n +3 $(TILE)/route.rpt

# GDS and picture from the final DEF
$(TILE)/finish.hash: FORCE $(TILE)/final.def flow/dsv_tile/finish.tcl flow/dsv_tile/setup.tcl flow/common/kit.tcl \
  flow/common/stream.py flow/common/picture.py
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/final.gds $(TILE)/dsv_tile.png &: $(TILE)/finish.hash
	$(call logged,$(TILE)/finish.log,tclsh flow/dsv_tile/finish.tcl)
	@grep -h '^stream: wrote' $(TILE)/finish.log

# Hand-off views from the routed tile, one corner a session
$(TILE)/views.hash: FORCE $(TILE)/final.odb flow/common/views.tcl $(TILE_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ss.spef $(TILE)/views/dsv_tile.lef \
  $(TILE)/views/dsv_tile.v $(TILE)/views/dsv_tile.sdc &: $(TILE)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TILE)/views_ss.log,env LEVEL=dsv_tile CORNER=SS STAGE=final $(OPENROAD_RUN) flow/common/views.tcl)

$(TILE)/views/dsv_tile_ff.lib $(TILE)/views/dsv_tile_ff.spef &: $(TILE)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TILE)/views_ff.log,env LEVEL=dsv_tile CORNER=FF STAGE=final $(OPENROAD_RUN) flow/common/views.tcl)

$(TILE)/views/dsv_tile_tt.lib $(TILE)/views/dsv_tile_tt.spef &: $(TILE)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TILE)/views_tt.log,env LEVEL=dsv_tile CORNER=TT STAGE=final $(OPENROAD_RUN) flow/common/views.tcl)

$(TILE)/views/dsv_tile.gds: $(TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Stage figures in one file
$(TILE)/summary.txt: $(TILE)/synth.v $(TILE)/floorplan.odb $(TILE)/place.odb $(TILE)/clock.odb $(TILE)/final.odb \
  $(TILE)/final.gds $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ff.lib
	@for report in synth floorplan place clock route views/dsv_tile_ss views/dsv_tile_ff; do cat $(TILE)/$$report.rpt; echo; done > $@
	@grep -h '^stream:' $(TILE)/finish.log >> $@
	@echo >> $@
	@sed -n '/^Startpoint/,/slack/p' $(TILE)/route_paths.rpt | awk 'NR <= 80' >> $@
	@echo "wrote $@"

# Full sign-off of the routed tile, its verdict added to the stage figures
tile-signoff: tile
	$(SIGNOFF) run signoff/dsv_tile.toml -j $(THREADS) --out build/signoff/dsv_tile | tee $(TILE)/signoff.log
	@{ sed '/^sign-off$$/,$$d' $(TILE)/summary.txt; echo sign-off; \
	  grep -E '^(PASS|FAIL|N/A|ERROR|OPEN) |^figures|^SIGNOFF' $(TILE)/signoff.log; } > $(TILE)/summary.new
	@mv $(TILE)/summary.new $(TILE)/summary.txt

# Floorplan and scan targets on the placed tile
check-floorplan: $(TILE)/place.odb
	env LEVEL=dsv_tile CHECK_DATABASE=$(TILE)/place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The same targets on the routed tile, utilization against 58% among them
check-routed: $(TILE)/final.odb
	env LEVEL=dsv_tile CHECK_DATABASE=$(TILE)/final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Test cases from the reference model
cases:
	OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py

# Four-state simulation: no control output unknown after reset
check-fourstate:
	scripts/fourstate.sh

# Placed cells by level and threshold voltage, SLVT share
check-cells: $(TILE)/place.odb
	env CELL_STAGE=placed CELL_DATABASES="$(TILE)/place.odb $(wildcard build/dsv_top/place.odb)" $(OPENROAD_RUN) scripts/cell_report.tcl

# The same on both final databases, the whole design's count among them
check-cells-final: $(TILE)/final.odb build/dsv_top/hold.odb
	env CELL_STAGE=final CELL_DATABASES="$^" $(OPENROAD_RUN) scripts/cell_report.tcl

# Where the cells of both final databases come from (a report, no verdict)
report-cell-growth: $(TILE)/final.odb build/dsv_top/hold.odb
	env CELL_DATABASES="$^" $(OPENROAD_RUN) scripts/cell_growth.tcl

# Hold of every scan hop at FF before repair, on each level's tree (a report with no verdict)
# The margins are the clock stages' hold margins.
SCAN_HOLD_MARGIN_dsv_tile := 15
SCAN_HOLD_MARGIN_dsv_top := 10
report-scan-hold: $(TILE)/clock.odb build/dsv_top/clock.odb
	@for level in dsv_tile dsv_top; do \
	  echo "run: scan_hold.tcl on build/$$level/cts.odb"; \
	  env LEVEL=$$level SCAN_DATABASE=build/$$level/cts.odb SCAN_OUT=build/$$level/scan_hold \
	    $(OPENROAD_RUN) scripts/scan_hold.tcl > build/$$level/scan_hold.log 2>&1 \
	    || { tail -n 20 build/$$level/scan_hold.log; echo "failed: see build/$$level/scan_hold.log"; exit 1; }; \
	  margin=$(SCAN_HOLD_MARGIN_dsv_tile); [ $$level = dsv_top ] && margin=$(SCAN_HOLD_MARGIN_dsv_top); \
	  python3 scripts/scan_hold.py build/$$level/scan_hold --margin $$margin; \
	done

# Power at the workload by kind of cell, from both sign-off runs' instance tables (a report with no verdict)
report-power-split: $(TILE)/final.odb build/dsv_top/hold.odb
	env POWER_LEVELS="$(TILE)/final.odb build/signoff/dsv_tile/power/instances.tsv \
	  build/dsv_top/hold.odb build/signoff/dsv_top/power/instances.tsv" $(OPENROAD_RUN) scripts/power_split.tcl

# Tile views against flat timing at every tile port, and flat against the tile alone at its scan inputs (a report with no verdict)
report-view-timing: tile-views top-views
	VIEW_BUILD=build VIEW_OUT=build/checks/view_timing python3 scripts/view_timing.py

# Both levels from RTL to GDS, sign-off and the project's own checks, timed
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

FORCE:

-include flow/dsv_top/rules.mk

# Hand-off views of both levels with their manifest, each read back in the tool that consumes it
# The script takes its own job count, since THREADS is a stage input and any
# other value would rebuild every stage.
HANDOFF_JOBS ?= 4

.PHONY: handoff
handoff: tile-views top-views
	scripts/handoff.sh --build build --out build/handoff --jobs $(HANDOFF_JOBS)
