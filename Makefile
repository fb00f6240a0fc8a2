FLOW_HOME ?= /opt/orfs/flow

# TILE
TILE_TOP := ufd_tile
TILE_WORK := $(CURDIR)/build/tile
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_RTL := $(addprefix $(CURDIR)/rtl/,ufd_pkg.sv ufd_sync.sv ufd_clock_gate.sv ufd_cell.sv \
  ufd_tile_spine.sv ufd_tile_ring.sv ufd_tile.sv)
TILE_SDC := $(CURDIR)/constraints/ufd_tile.sdc
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE_TOP)/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/$(TILE_TOP)/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/$(TILE_TOP)/base
TILE_VIEWS := $(TILE_WORK)/views
TILE_FLOORPLAN_SCRIPTS := $(addprefix flow/tile/,plan.tcl tracks.tcl pins.tcl pdn.tcl band.tcl post_floorplan.tcl) \
  flow/scan/swap.tcl
TILE_GLOBAL_PLACE_SCRIPTS := $(addprefix flow/tile/,post_global_place.tcl flow_checks.tcl) flow/scan/stitch.tcl \
  flow/spares/spares.tcl
TILE_ROUTE_CONFIG := $(CURDIR)/flow/tile/route.mk
REPAIR_SCRIPTS := $(addprefix flow/repair/,scenes.tcl resolve.tcl resolved_sdc.tcl repair.mk)
TILE_CTS_SCRIPTS := $(addprefix flow/tile/,pre_cts.tcl post_cts.tcl) flow/spares/spare_clocks.tcl $(REPAIR_SCRIPTS)
TILE_ROUTE_SCRIPTS := $(addprefix flow/tile/,pre_global_route.tcl post_global_route.tcl) $(REPAIR_SCRIPTS)

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of the sources it
# reads. The stamp is written again only when a checksum changes, so that a
# fresh checkout over a kept build folder redoes no stage whose sources are
# the same. Stages also depend on the database before them, by date.
TILE_STAMPS := $(TILE_WORK)/stamps
tile_stamp = $(TILE_STAMPS)/$(1).md5

TILE_SOURCES_synth = $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
TILE_SOURCES_floorplan = $(TILE_CONFIG) $(TILE_FLOORPLAN_SCRIPTS)
TILE_SOURCES_global_place = $(TILE_GLOBAL_PLACE_SCRIPTS)
TILE_SOURCES_cts = $(TILE_ROUTE_CONFIG) $(TILE_CTS_SCRIPTS) $(TILE_SDC)
TILE_SOURCES_global_route = $(TILE_ROUTE_SCRIPTS)
TILE_SOURCES_vt = $(VT_SCRIPTS) $(TILE_SDC) $(TILE_CONFIG)
TILE_SOURCES_eco = $(ECO_SCRIPTS) $(TILE_SDC) $(TILE_CONFIG)
TILE_SOURCES_export = flow/tile/export.tcl
TILE_SOURCES_views = $(TILE_SDC) flow/tile/views.tcl flow/tile/plan.tcl
TILE_SOURCES_timing_views = $(TILE_SDC) flow/tile/timing_view.tcl flow/tile/views.mk flow/eco/extract.tcl
TILE_SOURCES_view_check = $(TILE_SDC) scripts/tile_view_flat.tcl flow/eco/time.tcl
TILE_SOURCES_handover = scripts/check_link_tracks.tcl scripts/check_tile_view.tcl

$(TILE_STAMPS)/%.md5: FORCE
	$(if $(TILE_SOURCES_$*),,$(error no sources listed for the stamp $*))
	@mkdir -p $(@D)
	@md5sum $(patsubst $(CURDIR)/%,%,$(TILE_SOURCES_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: sources of $* changed"; fi

.PHONY: FORCE
FORCE:

include flow/eco/eco.mk
include flow/eco/vt.mk
include flow/eco/vt_trial.mk
include flow/power.mk
include flow/tile/views.mk
include tools/flow.mk
-include flow/top/top.mk

.PHONY: synth floorplan place cts grt route final ci-tile tile-early tile-signoff tile-views tile-timing tile-check \
  tile-check-final tile-check-tracks tile-picture tile-picture-cells tile-spares tile-vt-share tile-equiv pin-order \
  grid-breakdown

synth: $(TILE_RESULTS)/1_2_yosys.v

floorplan: $(TILE_RESULTS)/2_floorplan.odb

# Through detailed placement, with the DEF that the early sign-off reads.
place: $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.def

# Clock tree and timing repair behind it.
cts: $(TILE_RESULTS)/4_cts.odb

# Global routing alone, where a change is judged before detailed routing.
grt: $(TILE_RESULTS)/5_1_grt.odb

# Routed, through the ECO stage.
route: $(TILE_RESULTS)/5_route.odb

# Filled, with the GDS and the DEF and netlist for sign-off.
final: $(TILE_WORK)/final.gds $(TILE_WORK)/final.def

# LEF, the Liberty of each corner and the netlist, from the final database.
tile-views: $(TILE_VIEWS)/$(TILE_TOP).lef $(TILE_VIEWS)/tile_pin_order.txt

# The handed-over LEF's link pins on the M4 and M6 tracks of the tile's DEF,
# upright and mirrored about the x axis.
tile-check-tracks: $(TILE_VIEWS)/$(TILE_TOP).lef
	tclsh scripts/check_link_tracks.tcl $< $(TILE_WORK)/final.def

# The handed-over LEF's pins by edge, as drawn and mirrored about the x axis,
# into doc/tile_pin_order.txt. It reads the view as it stands and remakes
# nothing, so run tile-views first after a change to the tile.
pin-order:
	tclsh scripts/tile_pin_order.tcl $(TILE_VIEWS)/$(TILE_TOP).lef doc/tile_pin_order.txt

# The same listing beside the views, which the sign-off compares with the
# committed one, so that a layout change cannot leave it stale.
$(TILE_VIEWS)/tile_pin_order.txt: $(TILE_VIEWS)/$(TILE_TOP).lef scripts/tile_pin_order.tcl
	tclsh scripts/tile_pin_order.tcl $< $@

# Timing of a stage in both modes at SS and FF, as tile-timing-4_cts or
# tile-timing-6_final; tile-timing times the placement.
tile-timing: tile-timing-3_place

tile_stage = $(if $(filter 3_%,$(1)),placed,$(if $(filter 4_%,$(1)),tree,$(if $(filter 5_1_grt,$(1)),global_route,routed)))

tile-timing-%: $(TILE_RESULTS)/%.odb
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call tile_timing,$<,$(call tile_stage,$*),$(mode),$(corner)) > $(TILE_REPORTS)/$*_timing_$(mode)_$(corner).txt \
	  || { tail -20 $(TILE_REPORTS)/$*_timing_$(mode)_$(corner).txt; exit 1; };))
	grep -h -A3 "^mode" $(TILE_REPORTS)/$*_timing_*_SS.txt $(TILE_REPORTS)/$*_timing_*_FF.txt

tile-check: $(TILE_RESULTS)/3_place.odb
	$(call tile_check,$(TILE_RESULTS)/2_floorplan.odb,floorplan,scripts/check_floorplan.tcl)
	$(call tile_check,$<,placed,scripts/check_floorplan.tcl)

# The routed tile: as placed, with the band free of M6 wire and nothing above M6.
tile-check-final: $(TILE_RESULTS)/6_final.odb
	$(call tile_check,$<,routed,scripts/check_floorplan.tcl)

# Picture of the routed tile for the records, under 300 kB at 400 pixels.
TILE_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

tile-picture: $(TILE_WORK)/final.def
	PICTURE_LEFS="$(TILE_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_FILE=runs/tile_routed.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/tile/picture.tcl

# The routed tile's cells and reserved band, beside a window across the
# band's edge drawn 15 times larger with the signal routing of M2 to M6 and
# no supply straps.
tile-picture-cells: $(TILE_WORK)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/tile_cells.png $(addprefix --lef ,$(TILE_PICTURE_LEFS)) \
	  --window 5,28,10,34 --width 800

# SPARES
# Every register near a spare island on the final DEF, and the table of
# spare cells that the next ECO starts from. tile-spares-STAGE
# checks a stage's DEF, as tile-spares-3_place.
TILE_SPARE_BOUND := 15
TILE_SPARE_LEFS = $(addprefix --lef ,$(TILE_PICTURE_LEFS))

tile-spares: tile-spares-6_final
	python3 scripts/spares.py list $(TILE_RESULTS)/6_final.def $(TILE_SPARE_LEFS) --output $(TILE_WORK)/spares.txt

tile-spares-%: $(TILE_RESULTS)/%.def
	python3 scripts/spares.py check $< $(TILE_SPARE_LEFS) --bound $(TILE_SPARE_BOUND) --cover registers

tile-vt-share: $(TILE_RESULTS)/3_place.odb
	$(call tile_check,$<,placed,scripts/vt_share.tcl)

tile-equiv: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/3_place.v
	$(call tile_equiv,synth,$(TILE_RESULTS)/1_2_yosys.v)
	$(call tile_equiv,place,$(TILE_RESULTS)/3_place.v)

# SIGN-OFF
# The early run judges the placed DEF, the whole run the final layout. Each
# takes a run of its own at a time, on the side threads.
tile-early: $(TILE_RESULTS)/3_place.def
	signoff run signoff/ufd_tile.toml -j $(TILE_SIDE_THREADS) --early $<

# After a change that moves the main figures, TILE_SIGNOFF_ARGS=--record
# writes them to runs/signoff.csv.
tile-signoff: $(TILE_RESULTS)/1_2_yosys.v $(TILE_WORK)/final.def $(TILE_WORK)/final.gds
	signoff run signoff/ufd_tile.toml -j $(TILE_SIDE_THREADS) $(TILE_SIGNOFF_ARGS)

# The worst static drop of each rail split into the parts of the grid, from
# the IR folder of a whole sign-off run and the routed DEF beside it.
GRID_IR ?= build/signoff/ufd_tile/ir

grid-breakdown:
	python3 scripts/grid_breakdown.py $(GRID_IR) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The flow through global placement stops at an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Its floorplan and netlist are then checked.
ci-tile: $(TILE_RESULTS)/3_3_place_gp.v
	$(call tile_check,$(TILE_RESULTS)/2_floorplan.odb,floorplan,scripts/check_floorplan.tcl)
	$(call tile_check,$(TILE_RESULTS)/3_3_place_gp.odb,placed,scripts/check_floorplan.tcl)
	python3 scripts/spares.py check $(TILE_RESULTS)/3_3_place_gp.def $(TILE_SPARE_LEFS) --bound $(TILE_SPARE_BOUND) \
	  --cover registers
	$(call tile_equiv,global_place,$(TILE_RESULTS)/3_3_place_gp.v)
-include flow/ci.mk
include flow/eco/trial.mk
include flow/eco/metal_trial.mk
include flow/eco/agree.mk
-include tools/checks.mk
include tools/unit.mk
-include flow/release.mk
