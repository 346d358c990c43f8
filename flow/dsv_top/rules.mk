# Top level

TOP = build/dsv_top
TOP_SETUP = flow/dsv_top/setup.tcl constraints/dsv_top.sdc
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dsv_top.json"))["files"]))')
# Every stage that times the top reads the tile views, so they count in each stage hash.
TOP_VIEWS = $(TILE)/views/dsv_tile.lef $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ff.lib

.PHONY: top-signoff check-flat-timing check-scan check-scan-selftest top top-synth top-floorplan top-pdn top-place top-clock top-groute top-route top-eco top-vt top-fix top-hold top-gds top-views top-early

top: top-views $(TOP)/summary.txt
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

# Synthesis with the tile and the SRAMs as black boxes
$(TOP)/synth.hash: FORCE designs/dsv_top.json $(TOP_RTL) $(TOP_SETUP) flow/common/synth.tcl flow/common/kit.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/synth.v: $(TOP)/synth.hash
	$(call logged,$(TOP)/synth.log,env LEVEL=dsv_top $(YOSYS) -c flow/common/synth.tcl)
	@cat $(TOP)/synth.rpt

# Die, tiles, SRAMs, stage regions, pins, scan swap and taps
$(TOP)/floorplan.hash: FORCE $(TOP)/synth.v $(TOP_VIEWS) flow/dsv_top/floorplan.tcl $(TOP_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call logged,$(TOP)/floorplan.log,$(OPENROAD_RUN) flow/dsv_top/floorplan.tcl)
	@tail -n +3 $(TOP)/floorplan.rpt

# Supply grid up to the M9 mesh
$(TOP)/pdn.hash: FORCE $(TOP)/floorplan.odb flow/dsv_top/pdn.tcl $(TOP_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call logged,$(TOP)/pdn.log,$(OPENROAD_RUN) flow/dsv_top/pdn.tcl)
	@tail -n +3 $(TOP)/pdn.rpt

# Global placement, scan stitching, repair and detailed placement
$(TOP)/place.hash: FORCE $(TOP_VIEWS) $(TOP)/pdn.odb flow/dsv_top/place.tcl $(TOP_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/place.odb: $(TOP)/place.hash
	$(call logged,$(TOP)/place.log,env QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/dsv_top/place.tcl)
	@tail -n +3 $(TOP)/place.rpt


# Constraints and ports against the specification's limits, on the synthesized netlist
top-early: $(TOP)/synth.v
	signoff run signoff/dsv_top.toml --early $(TOP)/synth.v

# Clock tree, SRAM clock pins on the register tree, repair at SS and FF
top-clock: $(TOP)/clock.odb

$(TOP)/clock.hash: FORCE $(TOP_VIEWS) $(TOP)/place.odb flow/dsv_top/clock.tcl $(TOP_SETUP) $(COMMON_OPENROAD) flow/common/timing.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/clock.odb: $(TOP)/clock.hash
	$(call logged,$(TOP)/clock.log,$(OPENROAD_RUN) flow/dsv_top/clock.tcl)
	@tail -n +3 $(TOP)/clock.rpt

# Global route and repair on the routes
top-groute: $(TOP)/groute.odb

$(TOP)/groute.hash: FORCE $(TOP_VIEWS) $(TOP)/clock.odb flow/dsv_top/groute.tcl $(TOP_SETUP) $(COMMON_OPENROAD) flow/common/timing.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call logged,$(TOP)/groute.log,$(OPENROAD_RUN) flow/dsv_top/groute.tcl)
	@tail -n +3 $(TOP)/groute.rpt

# Detailed routing, fill and extraction
top-route: $(TOP)/routed.odb

$(TOP)/route.hash: FORCE $(TOP_VIEWS) $(TOP)/groute.odb flow/dsv_top/route.tcl $(TOP_SETUP) $(COMMON_OPENROAD) flow/common/timing.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/routed.odb $(TOP)/routed.def $(TOP)/routed.spef $(TOP)/droute.odb &: $(TOP)/route.hash
	$(call logged,$(TOP)/route.log,$(OPENROAD_RUN) flow/dsv_top/route.tcl)
	@tail -n +3 $(TOP)/route.rpt

# Repair of slew, setup and hold on the routed top, the changed nets routed again in detail;
# a clean routed top is taken on unchanged as the final database
top-eco: $(TOP)/final.odb

$(TOP)/eco.hash: FORCE $(TOP_VIEWS) $(TOP)/droute.odb $(TOP)/routed.odb $(TOP)/routed.def $(TOP)/routed.spef flow/dsv_top/eco.tcl \
  $(TOP_SETUP) $(COMMON_OPENROAD) flow/common/timing.tcl flow/common/eco_route.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef &: $(TOP)/eco.hash
	$(call logged,$(TOP)/eco.log,$(OPENROAD_RUN) flow/dsv_top/eco.tcl)
	@tail -n +3 $(TOP)/eco.rpt

# Threshold-voltage swap on the paths and nets still over a limit, wires unchanged
top-vt: $(TOP)/vt.odb

$(TOP)/vt.hash: FORCE $(TOP_VIEWS) $(TOP)/final.odb $(TOP)/final.spef flow/dsv_top/vt.tcl $(TOP_SETUP) $(COMMON_OPENROAD) flow/common/timing.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/vt.odb $(TOP)/vt.def &: $(TOP)/vt.hash
	$(call logged,$(TOP)/vt.log,$(OPENROAD_RUN) flow/dsv_top/vt.tcl)
	@head -n 22 $(TOP)/vt.rpt | tail -n +3

# Buffers on the nets still over the slew limit, only those routed again
top-fix: $(TOP)/fix.odb

$(TOP)/fix.hash: FORCE $(TOP_VIEWS) $(TOP)/vt.odb $(TOP)/vt.def $(TOP)/final.spef flow/dsv_top/fix.tcl $(TOP_SETUP) $(COMMON_OPENROAD) \
  flow/common/timing.tcl flow/common/eco_route.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/fix.odb $(TOP)/fix.def $(TOP)/fix.spef &: $(TOP)/fix.hash
	$(call logged,$(TOP)/fix.log,$(OPENROAD_RUN) flow/dsv_top/fix.tcl)
	@head -n 24 $(TOP)/fix.rpt | tail -n +3

# Hold margin on the input ports' paths for flat timing: LVT and SLVT to RVT, wires unchanged;
# the supply mesh clipped to the die
top-hold: $(TOP)/hold.odb

$(TOP)/hold.hash: FORCE $(TOP_VIEWS) $(TOP)/fix.odb $(TOP)/fix.spef flow/dsv_top/hold.tcl flow/common/kit_rvt.tcl $(TOP_SETUP) \
  $(COMMON_OPENROAD) flow/common/timing.tcl
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/hold.odb $(TOP)/hold.def &: $(TOP)/hold.hash
	$(call logged,$(TOP)/hold.log,$(OPENROAD_RUN) flow/dsv_top/hold.tcl)
	@head -n 26 $(TOP)/hold.rpt | tail -n +3

# GDS with the tiles' layouts, and the picture
top-gds: $(TOP)/final.gds

$(TOP)/finish.hash: FORCE $(TOP)/hold.def $(TILE)/views/dsv_tile.gds flow/dsv_top/finish.tcl flow/dsv_top/setup.tcl \
  flow/common/kit.tcl flow/common/kit_rvt.tcl flow/common/stream.py flow/common/picture.py
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/final.gds $(TOP)/dsv_top.png &: $(TOP)/finish.hash
	$(call logged,$(TOP)/finish.log,tclsh flow/dsv_top/finish.tcl)
	@grep -h '^stream: wrote' $(TOP)/finish.log

# Hand-off views, one corner a session
top-views: $(TOP)/views/dsv_top_ss.lib $(TOP)/views/dsv_top_tt.lib $(TOP)/views/dsv_top_ff.lib $(TOP)/views/dsv_top.gds

$(TOP)/views.hash: FORCE $(TOP_VIEWS) $(TOP)/hold.odb flow/common/views.tcl flow/common/kit_rvt.tcl $(TOP_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/views/dsv_top_ss.lib $(TOP)/views/dsv_top_ss.spef $(TOP)/views/dsv_top.lef \
  $(TOP)/views/dsv_top.v $(TOP)/views/dsv_top.sdc &: $(TOP)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TOP)/views_ss.log,env LEVEL=dsv_top CORNER=SS STAGE=hold $(OPENROAD_RUN) flow/common/views.tcl)

$(TOP)/views/dsv_top_ff.lib $(TOP)/views/dsv_top_ff.spef &: $(TOP)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TOP)/views_ff.log,env LEVEL=dsv_top CORNER=FF STAGE=hold $(OPENROAD_RUN) flow/common/views.tcl)

$(TOP)/views/dsv_top_tt.lib $(TOP)/views/dsv_top_tt.spef &: $(TOP)/views.hash
	@mkdir -p $(@D)
	$(call logged,$(TOP)/views_tt.log,env LEVEL=dsv_top CORNER=TT STAGE=hold $(OPENROAD_RUN) flow/common/views.tcl)

$(TOP)/views/dsv_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Stage figures in one file
$(TOP)/summary.txt: $(TOP)/synth.v $(TOP)/floorplan.odb $(TOP)/pdn.odb $(TOP)/place.odb $(TOP)/clock.odb \
  $(TOP)/groute.odb $(TOP)/hold.odb $(TOP)/final.gds $(TOP)/views/dsv_top_ss.lib $(TOP)/views/dsv_top_ff.lib
	@for report in synth floorplan pdn place clock groute route eco vt fix hold views/dsv_top_ss views/dsv_top_ff; do \
	  cat $(TOP)/$$report.rpt; echo; done > $@
	@grep -h '^stream:' $(TOP)/finish.log >> $@
	@echo "wrote $@"

# Full sign-off of the top
top-signoff: top
	$(SIGNOFF) run signoff/dsv_top.toml -j $(THREADS) --out build/signoff/dsv_top | tee $(TOP)/signoff.log

# Flat timing of the top with its tiles, every mode at SS and FF; fails on
# negative setup slack at SS, negative hold slack at SS or FF, and skew over 100 ps
check-flat-timing: $(TOP)/views/dsv_top.v $(TOP)/views/dsv_top_ss.spef $(TOP)/views/dsv_top_ff.spef \
  $(TILE)/views/dsv_tile.v $(TILE)/views/dsv_tile_ss.spef $(TILE)/views/dsv_tile_ff.spef
	FLAT_JOBS=6 scripts/flat_timing.sh

# Scan shift through every chain, the tile netlist linked into all eight instances
check-scan: $(TOP)/views/dsv_top.v $(TILE)/views/dsv_tile.v
	scripts/scan_shift.sh --top $(TOP)/views/dsv_top.v --tile $(TILE)/views/dsv_tile.v --threads 6

# One link of chain 5 cut: chain 5 alone must fail
check-scan-selftest: $(TOP)/views/dsv_top.v $(TILE)/views/dsv_tile.v
	scripts/scan_shift.sh --top $(TOP)/views/dsv_top.v --tile $(TILE)/views/dsv_tile.v --threads 6 \
	  --work build/checks/scan_shift_break --break 5
