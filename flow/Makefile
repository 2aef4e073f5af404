ROOT := ..
BUILD := $(ROOT)/build
TILE := $(BUILD)/tcl_tile
TOP := $(BUILD)/tcl_top
TOP_ECO := $(TOP)/eco
TOP_CLOCK := $(TOP)/eco_clock

FLOW_COMMON := platform.tcl common.tcl settings.py stage.sh
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# a recipe that fails, a stage or the check after it in the same recipe,
# removes its target, so that the next make runs the stage again instead of
# taking a database that its check refused as done
.DELETE_ON_ERROR:

# a stage reruns only when the content of its inputs changes: each .hash file
# is rewritten only when the digest of its inputs differs.
define hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# GDS by KLayout from the final DEF, with a technology file written at run time
# so that the LEF paths hold from the build folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
define gds
	cd $(ROOT) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(2) --reference-dir build/$(1)
	$(call run,$(1),gds,env GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(3)" -rd seal_file= -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
endef

# run DESIGN STAGE COMMAND from the repository root; STAGE names the database that a report reads
run = cd $(ROOT) && DESIGN=$(1) OUT=build/$(1) STAGE=$(2) flow/stage.sh $(2) $(3)
# the same in a folder other than the design's: DESIGN OUT STAGE COMMAND
run_in = cd $(ROOT) && DESIGN=$(1) OUT=$(2) STAGE=$(3) flow/stage.sh $(3) $(4)
openroad = openroad -no_splash -exit
python = openroad -python -exit

.PHONY: all tile tile-synth tile-floorplan tile-grid tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-check tile-views FORCE
all: tile

# tile
TILE_RTL := $(ROOT)/rtl/tcl_pkg.sv $(ROOT)/rtl/tcl_clock_gate.sv $(wildcard $(ROOT)/rtl/tcl_tile*.sv)
TILE_SETTINGS := settings/tcl_tile.tcl
TILE_SDC := $(ROOT)/constraints/tcl_tile_func.sdc

tile: tile-place
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-grid: $(TILE)/grid.odb
tile-place: $(TILE)/place.odb $(TILE)/reports/place_summary.txt

$(TILE)/synth.hash: FORCE $(TILE_RTL) synth.tcl abc_delay.script platform.tcl settings/tcl_tile_synth.tcl
	$(hash)
$(TILE)/synth.v: $(TILE)/synth.hash
	$(call run,tcl_tile,synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(TILE)/reports/synth_stat.txt

$(TILE)/floorplan.hash: FORCE $(TILE)/synth.v floorplan.tcl taps.tcl scan_swap.py tile_pins.py $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call run,tcl_tile,floorplan,$(openroad) flow/floorplan.tcl)
	$(call run,tcl_tile,taps,$(openroad) flow/taps.tcl)
	$(call run,tcl_tile,scan_swap,$(python) flow/scan_swap.py build/tcl_tile/floorplan.odb)
	$(call run,tcl_tile,pins,$(python) flow/tile_pins.py build/tcl_tile/floorplan.odb)

$(TILE)/grid.hash: FORCE $(TILE)/floorplan.odb grid_tile.tcl $(FLOW_COMMON) $(TILE_SETTINGS)
	$(hash)
$(TILE)/grid.odb: $(TILE)/grid.hash
	$(call run,tcl_tile,grid,$(openroad) flow/grid_tile.tcl)

$(TILE)/global_place.hash: FORCE $(TILE)/grid.odb global_place.tcl scan_stitch.py gate.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/global_place.odb: $(TILE)/global_place.hash
	$(call run,tcl_tile,global_place,$(openroad) flow/global_place.tcl)
	$(call run,tcl_tile,scan_stitch,$(python) flow/scan_stitch.py build/tcl_tile/global_place.odb tcl_tile)
	$(call run,tcl_tile,gate,$(openroad) flow/gate.tcl)
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(TILE)/logs/gate.log

$(TILE)/repair.hash: FORCE $(TILE)/global_place.odb repair.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/repair.odb: $(TILE)/repair.hash
	$(call run,tcl_tile,repair,$(openroad) flow/repair.tcl)

$(TILE)/place.hash: FORCE $(TILE)/repair.odb detail_place.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/place.odb: $(TILE)/place.hash
	$(call run,tcl_tile,detail_place,$(openroad) flow/detail_place.tcl)

$(TILE)/report_place.hash: FORCE $(TILE)/place.odb report_timing.tcl picture.py $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/reports/place_summary.txt: $(TILE)/report_place.hash
	$(call run,tcl_tile,report_place,$(openroad) flow/report_timing.tcl)
	$(call run,tcl_tile,picture,klayout -zz -r flow/picture.py -rd def_file=build/tcl_tile/place.def -rd image=build/tcl_tile/reports/place.png -rd lefs="$(CELL_LEFS)")
	@cat $@

tile-cts: $(TILE)/cts.odb
tile-groute: $(TILE)/groute.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds

$(TILE)/cts.hash: FORCE $(TILE)/place.odb cts.tcl clock_groups.tcl clock_split.tcl scan_reorder.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/cts.odb: $(TILE)/cts.hash
	$(call run,tcl_tile,cts,$(openroad) flow/cts.tcl)
	@cat $(TILE)/reports/cts_summary.txt

$(TILE)/groute.hash: FORCE $(TILE)/cts.odb global_route.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/groute.odb: $(TILE)/groute.hash
	$(call run,tcl_tile,groute,$(openroad) flow/global_route.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(TILE)/logs/groute.log | tail -n +2 > $(TILE)/reports/groute_congestion.txt
	@cat $(TILE)/reports/groute_summary.txt

$(TILE)/route.hash: FORCE $(TILE)/groute.odb detail_route.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/route.odb: $(TILE)/route.hash
	$(call run,tcl_tile,route,$(openroad) flow/detail_route.tcl)
	@grep -E "Total number of violations|DRT-0199" $(TILE)/logs/route.log | tail -n 2

# ECO round on the routed tile: slew splits and hold buffers planned from the
# extracted wires, routed incrementally, then extracted and checked again
$(TILE)/eco.hash: FORCE $(TILE)/route.odb eco.tcl eco_route.tcl eco_check.tcl extract.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/eco.odb: $(TILE)/eco.hash
	$(call run,tcl_tile,eco,$(openroad) flow/eco.tcl)
	$(call run,tcl_tile,eco_route,$(openroad) flow/eco_route.tcl)
	$(call run,tcl_tile,eco_check,$(openroad) flow/eco_check.tcl)
	@cat $(TILE)/reports/eco.txt

$(TILE)/final.hash: FORCE $(TILE)/eco.odb final.tcl extract.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/final.odb: $(TILE)/final.hash
	$(call run,tcl_tile,final,$(openroad) flow/final.tcl)
	@cat $(TILE)/reports/final_summary.txt

$(TILE)/final.gds: $(TILE)/final.odb
	$(call gds,tcl_tile,$(CELL_LEFS),$(CELL_GDS))

tile-check: $(TILE)/place.odb
	cd $(ROOT) && $(python) scripts/check_floorplan.py tcl_tile build/tcl_tile/place.odb

# timing views and abstract of the placed tile, one corner a session
# the views come from the routed tile, or from the placed one for the early checks
TILE_VIEW_SOURCE ?= final
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/views/tcl_tile_$(corner).lib)
tile-views: $(TILE_VIEWS)
$(TILE)/views.hash: FORCE $(TILE)/$(TILE_VIEW_SOURCE).odb views.tcl view_derate.tcl view_derate.py extract.tcl $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_SDC)
	$(hash)
$(TILE)/views/tcl_tile_%.lib: $(TILE)/views.hash
	$(call run,tcl_tile,views_$*,env CORNER=$* VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(openroad) flow/views.tcl)
$(TILE)/views/tcl_tile.lef: $(TILE)/views/tcl_tile_SS.lib

# top
TOP_RTL := $(filter-out $(wildcard $(ROOT)/rtl/tcl_tile*.sv),$(wildcard $(ROOT)/rtl/*.sv))
TOP_SETTINGS := settings/tcl_top.tcl
TOP_SDC := $(ROOT)/constraints/tcl_top_func.sdc

.PHONY: top top-synth top-floorplan top-grid top-place top-check
top: top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb $(TOP)/reports/place_summary.txt

$(TOP)/synth.hash: FORCE $(TOP_RTL) $(TILE)/views/tcl_tile_SS.lib synth.tcl abc_delay.script platform.tcl settings/tcl_top_synth.tcl
	$(hash)
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run,tcl_top,synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(TOP)/reports/synth_stat.txt

TOP_VIEWS := $(TILE)/views/tcl_tile.lef $(TILE_VIEWS)

$(TOP)/floorplan.hash: FORCE $(TOP)/synth.v $(TOP_VIEWS) floorplan.tcl top_macros.py taps.tcl scan_swap.py top_pins.py $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run,tcl_top,floorplan,$(openroad) flow/floorplan.tcl)
	$(call run,tcl_top,macros,$(python) flow/top_macros.py build/tcl_top/floorplan.odb)
	$(call run,tcl_top,taps,$(openroad) flow/taps.tcl)
	$(call run,tcl_top,scan_swap,$(python) flow/scan_swap.py build/tcl_top/floorplan.odb)
	$(call run,tcl_top,pins,$(python) flow/top_pins.py build/tcl_top/floorplan.odb)

$(TOP)/grid.hash: FORCE $(TOP)/floorplan.odb grid_top.tcl $(FLOW_COMMON) $(TOP_SETTINGS)
	$(hash)
$(TOP)/grid.odb: $(TOP)/grid.hash
	$(call run,tcl_top,grid,$(openroad) flow/grid_top.tcl)

$(TOP)/global_place.hash: FORCE $(TOP)/grid.odb global_place.tcl scan_stitch.py gate.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/global_place.odb: $(TOP)/global_place.hash
	$(call run,tcl_top,global_place,$(openroad) flow/global_place.tcl)
	$(call run,tcl_top,scan_stitch,$(python) flow/scan_stitch.py build/tcl_top/global_place.odb tcl_top)
	$(call run,tcl_top,gate,$(openroad) flow/gate.tcl)
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(TOP)/logs/gate.log

$(TOP)/repair.hash: FORCE $(TOP)/global_place.odb repair.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/repair.odb: $(TOP)/repair.hash
	$(call run,tcl_top,repair,$(openroad) flow/repair.tcl)

$(TOP)/place.hash: FORCE $(TOP)/repair.odb detail_place.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/place.odb: $(TOP)/place.hash
	$(call run,tcl_top,detail_place,$(openroad) flow/detail_place.tcl)

$(TOP)/report_place.hash: FORCE $(TOP)/place.odb report_timing.tcl picture.py $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/reports/place_summary.txt: $(TOP)/report_place.hash
	$(call run,tcl_top,report_place,$(openroad) flow/report_timing.tcl)
	$(call run,tcl_top,picture,klayout -zz -r flow/picture.py -rd def_file=build/tcl_top/place.def -rd image=build/tcl_top/reports/place.png -rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef build/tcl_tile/views/tcl_tile.lef")
	@cat $@

top-check: $(TOP)/place.odb
	cd $(ROOT) && $(python) scripts/check_floorplan.py tcl_top build/tcl_top/place.odb

.PHONY: top-cts top-groute top-route top-eco-vt top-eco-repair top-eco top-eco-clock top-gds top-bumps top-final top-views
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/final.odb
top-eco-vt: $(TOP)/eco_swaps.txt
top-eco-repair: $(TOP_ECO)/repaired.odb
top-eco: $(TOP_ECO)/eco.odb
top-eco-clock: $(TOP_CLOCK)/eco.odb
top-gds: $(TOP)/final.gds
top-bumps: $(TOP)/bumps_VDD.loc
top-final: $(TOP)/reports/final_summary.txt

$(TOP)/cts.hash: FORCE $(TOP)/place.odb top_cts.tcl clock_groups.tcl clock_split.tcl scan_reorder.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call run,tcl_top,cts,$(openroad) flow/top_cts.tcl)
	@cat $(TOP)/reports/cts_summary.txt

$(TOP)/groute.hash: FORCE $(TOP)/cts.odb top_global_route.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/groute.odb: $(TOP)/groute.hash
	$(call run,tcl_top,groute,$(openroad) flow/top_global_route.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(TOP)/logs/groute.log | tail -n +2 > $(TOP)/reports/groute_congestion.txt
	@cat $(TOP)/reports/groute_summary.txt

$(TOP)/route.hash: FORCE $(TOP)/groute.odb top_route.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/route.odb: $(TOP)/route.hash
	$(call run,tcl_top,route,$(openroad) flow/top_route.tcl)
	@grep -E "DRT-0199|DRT-0267" $(TOP)/logs/route.log | tail -n 2
	@cat $(TOP)/reports/route_summary.txt

# ECO round on the routed top. threshold swaps for setup are found on the
# extracted wires (eco_extract.tcl, eco_vt.tcl) and made on the routed database as the router
# wrote it (eco_apply.py), in eco_0/, where eco_setup.tcl then repairs
# setup, slew and hold on the extracted wires and routes the whole top again
# (about 100 minutes at eight threads, top-e8c). threshold swaps are found
# again on that reroute in eco_1/ (it cost -2.9 ps of setup on top-e8c, and
# two swaps met it in a trial outside make); the tile's slew and hold round
# (eco.tcl) then plans on the result in eco/; top_eco_route.tcl routes again
# only if it planned an edit, and eco_check.tcl judges the result.
$(TOP)/eco_vt.hash: FORCE $(TOP)/route.odb eco_extract.tcl $(TILE_VIEWS) eco_vt.tcl extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/eco_swaps.txt: $(TOP)/eco_vt.hash
	rm -f $(TOP)/eco_vt.spef
	$(call run,tcl_top,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run,tcl_top,eco_vt,$(openroad) flow/eco_vt.tcl)

# two stages, each with its own digest, so that a change to the plan, its
# route or its check (or a run stopped in them) starts again from the
# repaired database and not from the repair session (about 60 to 80 minutes):
# the repair stage ends with the swapped reroute in eco/repaired.odb, the
# plan stage reads it and writes eco/eco.odb. the repair stage's digest names
# eco_extract.tcl and eco_vt.tcl as well, which it runs in eco_1/.
$(TOP)/eco_repair.hash: FORCE $(TOP)/route.odb $(TOP)/eco_swaps.txt $(TILE_VIEWS) eco_apply.py eco_setup.tcl eco_retry.tcl eco_extract.tcl eco_vt.tcl extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP_ECO)/repaired.odb: $(TOP)/eco_repair.hash
	rm -rf $(TOP)/eco_0 $(TOP)/eco_1 $(TOP_ECO)
	mkdir -p $(TOP)/eco_0 $(TOP_ECO)
	$(call run,tcl_top,eco_apply,$(python) flow/eco_apply.py build/tcl_top/route.odb build/tcl_top/eco_swaps.txt build/tcl_top/eco_0/route.odb)
	$(call run_in,tcl_top,build/tcl_top/eco_0,eco_setup,$(openroad) flow/eco_setup.tcl)
	mkdir -p $(TOP)/eco_1/reports
	cp $(TOP)/eco_0/eco.odb $(TOP)/eco_1/route.odb
	$(call run_in,tcl_top,build/tcl_top/eco_1,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_1,eco_vt,$(openroad) flow/eco_vt.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_1,eco_apply,$(python) flow/eco_apply.py build/tcl_top/eco_1/route.odb build/tcl_top/eco_1/eco_swaps.txt build/tcl_top/eco/repaired.odb)
	@cat $(TOP)/reports/eco_vt.txt $(TOP)/eco_0/reports/eco_setup.txt $(TOP)/eco_1/reports/eco_vt.txt

# the plan stage. first the hold session (eco_hold.tcl, in eco_h1/) brings
# endpoints short of the plan's hold margin up to it by threshold swaps in
# their capture clock's tree, which change no wire, so that the plan buffers
# only what the swaps cannot mend and the whole top is routed again only for
# that: on top-r13 the plan's one delay buffer (an endpoint at +2.55 ps) took
# a whole reroute, which moved hold at FF to -1.4 ps. the plan's reroute
# moves the setup slack as the repair session's did (on rel-2 from +3.9 ps
# to -8.5 ps after five splits), so the threshold swaps run again on it in
# eco_2/, as in eco_1/, and then the hold session again in eco_h2/, which
# mends what the reroute moved, before the check. the reroute stays in
# eco/routed.odb, so that a check that fails (and removes eco/eco.odb)
# leaves it to be read.
$(TOP)/eco.hash: FORCE $(TOP_ECO)/repaired.odb $(TILE_VIEWS) eco_hold.tcl eco.tcl eco_route.tcl eco_retry.tcl top_eco_route.tcl eco_extract.tcl eco_vt.tcl eco_apply.py eco_check.tcl extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP_ECO)/eco.odb: $(TOP)/eco.hash
	find $(TOP_ECO) -mindepth 1 -maxdepth 1 ! -name repaired.odb -exec rm -rf {} +
	rm -rf $(TOP)/eco_h1 $(TOP)/eco_2 $(TOP)/eco_h2
	mkdir -p $(TOP_ECO)/reports $(TOP)/eco_h1/reports $(TOP)/eco_2/reports $(TOP)/eco_h2/reports
	cp $(TOP_ECO)/repaired.odb $(TOP)/eco_h1/route.odb
	$(call run_in,tcl_top,build/tcl_top/eco_h1,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_h1,eco_hold,$(openroad) flow/eco_hold.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_h1,eco_apply,$(python) flow/eco_apply.py build/tcl_top/eco_h1/route.odb build/tcl_top/eco_h1/eco_hold_swaps.txt build/tcl_top/eco/route.odb)
	$(call run_in,tcl_top,build/tcl_top/eco,eco,$(openroad) flow/eco.tcl)
	if [ -s $(TOP_ECO)/eco_plan.txt ]; then \
	  $(call run_in,tcl_top,build/tcl_top/eco,eco_route,$(openroad) flow/top_eco_route.tcl); \
	else \
	  cp $(TOP_ECO)/route.odb $(TOP_ECO)/eco.odb && cp $(TOP)/eco_0/reports/eco_drc.rpt $(TOP_ECO)/reports/eco_drc.rpt; \
	fi
	mv $(TOP_ECO)/eco.odb $(TOP_ECO)/routed.odb
	cp $(TOP_ECO)/routed.odb $(TOP)/eco_2/route.odb
	$(call run_in,tcl_top,build/tcl_top/eco_2,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_2,eco_vt,$(openroad) flow/eco_vt.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_2,eco_apply,$(python) flow/eco_apply.py build/tcl_top/eco_2/route.odb build/tcl_top/eco_2/eco_swaps.txt build/tcl_top/eco_h2/route.odb)
	$(call run_in,tcl_top,build/tcl_top/eco_h2,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_h2,eco_hold,$(openroad) flow/eco_hold.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_h2,eco_apply,$(python) flow/eco_apply.py build/tcl_top/eco_h2/route.odb build/tcl_top/eco_h2/eco_hold_swaps.txt build/tcl_top/eco/eco.odb)
	$(call run_in,tcl_top,build/tcl_top/eco,eco_check,$(openroad) flow/eco_check.tcl)
	@cat $(TOP)/eco_h1/reports/eco_hold.txt $(TOP)/eco_2/reports/eco_vt.txt $(TOP)/eco_h2/reports/eco_hold.txt $(TOP_ECO)/reports/eco.txt

# the tiles' clock pins, last stage of the round: the routed wires of the
# tiles' own clock tree are not symmetric as top_cts.tcl built it (rel-2:
# tiles 3 and 4 18.2 ps apart after the repair session's reroute, against the
# 10 ps that the tile's west-port hold budget assumes), so threshold swaps in
# that tree bring neighbours within 7 ps where they can (at SS, TT and FF,
# each in a session of its own), and eco_check.tcl judges the result
# again at SS and FF. a swap there moves hold at the tiles' pins and at the
# registers that the tiles drive, so the hold session (eco_hold.tcl) runs
# after the clock pins' swaps, with them made, and leaves the tiles' own tree
# (clktile_*) and the trunk's balance buffers (clkbal_*) as they are. its
# own digest, so that the plan stage and its reroute are not run again for
# it. no wire changes, so the router's report of the plan stage stands.
$(TOP)/eco_clock.hash: FORCE $(TOP_ECO)/eco.odb $(TILE_VIEWS) eco_extract.tcl eco_clock_pins.tcl eco_hold.tcl eco_apply.py eco_check.tcl extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP_CLOCK)/eco.odb: $(TOP)/eco_clock.hash
	rm -rf $(TOP_CLOCK)
	mkdir -p $(TOP_CLOCK)/reports
	cp $(TOP_ECO)/eco.odb $(TOP_CLOCK)/route.odb
	cp $(TOP_ECO)/reports/eco_drc.rpt $(TOP_CLOCK)/reports/eco_drc.rpt
	$(call run_in,tcl_top,build/tcl_top/eco_clock,eco_extract,$(openroad) flow/eco_extract.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_clock,eco_clock_pins,$(openroad) flow/eco_clock_pins.tcl)
	$(call run_in,tcl_top,build/tcl_top/eco_clock,eco_hold,env ECO_HOLD_SWAPS=build/tcl_top/eco_clock/eco_clock_swaps.txt ECO_HOLD_KEEP='clktile_* clkbal_*' $(openroad) flow/eco_hold.tcl)
	cat $(TOP_CLOCK)/eco_clock_swaps.txt $(TOP_CLOCK)/eco_hold_swaps.txt > $(TOP_CLOCK)/eco_all_swaps.txt
	$(call run_in,tcl_top,build/tcl_top/eco_clock,eco_apply,$(python) flow/eco_apply.py build/tcl_top/eco_clock/route.odb build/tcl_top/eco_clock/eco_all_swaps.txt build/tcl_top/eco_clock/eco.odb)
	$(call run_in,tcl_top,build/tcl_top/eco_clock,eco_check,$(openroad) flow/eco_check.tcl)
	@cat $(TOP_CLOCK)/reports/eco_clock_pins.txt $(TOP_CLOCK)/reports/eco_hold.txt $(TOP_CLOCK)/reports/eco.txt

$(TOP)/fill.hash: FORCE $(TOP_CLOCK)/eco.odb top_fill.tcl $(FLOW_COMMON) $(TOP_SETTINGS)
	$(hash)
$(TOP)/final.odb: $(TOP)/fill.hash
	$(call run,tcl_top,fill,$(openroad) flow/top_fill.tcl)
	@cat $(TOP)/reports/fill_summary.txt
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

# the tile's stream is read if it exists, and the merge stops without it
TOP_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef build/tcl_tile/views/tcl_tile.lef
$(TOP)/gds.hash: FORCE $(TOP)/final.def gds.py settings.py $(TOP_SETTINGS) $(TILE)/views/tcl_tile.lef $(wildcard $(TILE)/final.gds)
	$(hash)
$(TOP)/final.gds: $(TOP)/gds.hash
	$(call run,tcl_top,gds,klayout -zz -r flow/gds.py -rd design=tcl_top -rd def_file=build/tcl_top/final.def -rd out_file=build/tcl_top/final.gds -rd lefs="$(TOP_LEFS)")
	@grep -E "^gds: .*(written|empty)" $(TOP)/logs/gds.log

# supply bumps: the feed points for signoff (committed) and for the drop analysis
$(TOP)/bumps.hash: FORCE $(TOP)/final.odb bumps.py settings.py $(TOP_SETTINGS)
	$(hash)
$(TOP)/bumps_VDD.loc: $(TOP)/bumps.hash
	$(call run,tcl_top,bumps,$(python) flow/bumps.py build/tcl_top/final.odb signoff/tcl_top_bumps.toml build/tcl_top/bumps)
	@grep "^bumps:" $(TOP)/logs/bumps.log

$(TOP)/final_report.hash: FORCE $(TOP)/final.odb $(TOP)/bumps_VDD.loc $(TILE_VIEWS) top_final.tcl top_ir.tcl extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/reports/final_summary.txt: $(TOP)/final_report.hash
	$(call run,tcl_top,final_report,$(openroad) flow/top_final.tcl)
	$(call run,tcl_top,final_ir,$(openroad) flow/top_ir.tcl)
	@grep -E "Worstcase|Average|Supply voltage|Net  " $(TOP)/logs/final_ir.log | tee $(TOP)/reports/final_ir_summary.txt
	@cat $@

# hand-off views of the routed top, one corner a session as for the tile
TOP_LIBS := $(foreach corner,SS TT FF,$(TOP)/views/tcl_top_$(corner).lib)
top-views: $(TOP_LIBS)
$(TOP)/views.hash: FORCE $(TOP)/final.odb $(TILE_VIEWS) views.tcl view_derate.tcl view_derate.py extract.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC)
	$(hash)
$(TOP)/views/tcl_top_%.lib: $(TOP)/views.hash
	$(call run,tcl_top,views_$*,env CORNER=$* VIEW_SOURCE=final $(openroad) flow/views.tcl)
$(TOP)/views/tcl_top.lef: $(TOP)/views/tcl_top_SS.lib

FORCE:
