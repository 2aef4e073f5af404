ROOT := ..
BUILD := $(ROOT)/build
TILE := $(BUILD)/tcl_tile
TOP := $(BUILD)/tcl_top

FLOW_COMMON := platform.tcl common.tcl settings.py stage.sh
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# A stage reruns only when the content of its inputs changes: each .hash file
# is rewritten only when the digest of its inputs differs.
define hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run DESIGN STAGE COMMAND from the repository root; STAGE names the database that a report reads
run = cd $(ROOT) && DESIGN=$(1) OUT=build/$(1) STAGE=$(2) flow/stage.sh $(2) $(3)
openroad = openroad -no_splash -exit
python = openroad -python -exit

.PHONY: all tile tile-synth tile-floorplan tile-grid tile-place tile-check tile-views FORCE
all: tile

# tile
TILE_RTL := $(ROOT)/rtl/tcl_pkg.sv $(ROOT)/rtl/tcl_clock_gate.sv $(wildcard $(ROOT)/rtl/tcl_tile*.sv)
TILE_SETTINGS := settings/tcl_tile.tcl
TILE_SDC := $(ROOT)/constraints/tcl_tile_func.sdc

tile: tile-place
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-grid: $(TILE)/grid.odb
tile-place: $(TILE)/place.odb

$(TILE)/synth.hash: FORCE $(TILE_RTL) synth.tcl abc_delay.script platform.tcl settings/tcl_tile_synth.tcl
	$(hash)
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call run,tcl_tile,synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(TILE)/reports/synth_stat.txt

$(TILE)/floorplan.hash: FORCE $(TILE)/synth.v floorplan.tcl scan_swap.py tile_pins.py $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call run,tcl_tile,floorplan,$(openroad) flow/floorplan.tcl)
	$(call run,tcl_tile,scan_swap,$(python) flow/scan_swap.py build/tcl_tile/floorplan.odb)
	$(call run,tcl_tile,pins,$(python) flow/tile_pins.py build/tcl_tile/floorplan.odb)

$(TILE)/grid.hash: FORCE $(TILE)/floorplan.odb grid_tile.tcl $(FLOW_COMMON) $(TILE_SETTINGS)
	$(hash)
$(TILE)/grid.odb: $(TILE)/grid.hash
	$(call run,tcl_tile,grid,$(openroad) flow/grid_tile.tcl)

$(TILE)/global_place.hash: FORCE $(TILE)/grid.odb global_place.tcl scan_stitch.py $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/global_place.odb: $(TILE)/global_place.hash
	$(call run,tcl_tile,global_place,$(openroad) flow/global_place.tcl)
	$(call run,tcl_tile,scan_stitch,$(python) flow/scan_stitch.py build/tcl_tile/global_place.odb tcl_tile)

$(TILE)/repair.hash: FORCE $(TILE)/global_place.odb repair.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/repair.odb: $(TILE)/repair.hash
	$(call run,tcl_tile,repair,$(openroad) flow/repair.tcl)

$(TILE)/place.hash: FORCE $(TILE)/repair.odb detail_place.tcl report_timing.tcl picture.py $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/place.odb: $(TILE)/place.hash
	$(call run,tcl_tile,detail_place,$(openroad) flow/detail_place.tcl)
	$(call run,tcl_tile,report_place,$(openroad) flow/report_timing.tcl)
	$(call run,tcl_tile,picture,klayout -zz -r flow/picture.py -rd def_file=build/tcl_tile/place.def -rd image=build/tcl_tile/reports/place.png -rd lefs="$(CELL_LEFS)")
	@cat $(TILE)/reports/place_summary.txt

tile-check: $(TILE)/place.odb
	cd $(ROOT) && $(python) scripts/check_floorplan.py tcl_tile build/tcl_tile/place.odb

# timing views and abstract of the placed tile, one corner a session
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/views/tcl_tile_$(corner).lib)
tile-views: $(TILE_VIEWS)
$(TILE)/views.hash: FORCE $(TILE)/place.odb views.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/views/tcl_tile_%.lib: $(TILE)/views.hash
	$(call run,tcl_tile,views_$*,env CORNER=$* VIEW_SOURCE=place $(openroad) flow/views.tcl)

FORCE:

# top
TOP_RTL := $(filter-out $(wildcard $(ROOT)/rtl/tcl_tile*.sv),$(wildcard $(ROOT)/rtl/*.sv))
TOP_SETTINGS := settings/tcl_top.tcl
TOP_SDC := $(ROOT)/constraints/tcl_top_func.sdc

.PHONY: top top-synth top-floorplan top-grid top-place top-check
top: top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.hash: FORCE $(TOP_RTL) $(TILE)/views/tcl_tile_SS.lib synth.tcl abc_delay.script platform.tcl settings/tcl_top_synth.tcl
	$(hash)
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,tcl_top,synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(TOP)/reports/synth_stat.txt
