# Top level

TOP = build/dsv_top
TOP_SETUP = flow/dsv_top/setup.tcl constraints/dsv_top.sdc
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dsv_top.json"))["files"]))')
TOP_VIEWS = $(TILE)/views/dsv_tile.lef $(TILE)/views/dsv_tile_ss.lib $(TILE)/views/dsv_tile_ff.lib

.PHONY: top top-synth top-floorplan top-pdn top-place top-early

top: $(TOP)/summary.txt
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
$(TOP)/place.hash: FORCE $(TOP)/pdn.odb flow/dsv_top/place.tcl $(TOP_SETUP) $(COMMON_OPENROAD)
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TOP)/place.odb: $(TOP)/place.hash
	$(call logged,$(TOP)/place.log,env QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/dsv_top/place.tcl)
	@tail -n +3 $(TOP)/place.rpt

# Stage figures in one file
$(TOP)/summary.txt: $(TOP)/synth.v $(TOP)/floorplan.odb $(TOP)/pdn.odb $(TOP)/place.odb
	@cat $(TOP)/synth.rpt $(TOP)/floorplan.rpt $(TOP)/pdn.rpt $(TOP)/place.rpt > $@
	@echo "wrote $@"

# Constraints and ports against the specification's limits, on the synthesized netlist
top-early: $(TOP)/synth.v
	signoff run signoff/dsv_top.toml --early $(TOP)/synth.v
