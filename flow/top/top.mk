TOP_THREADS := 4
TOP_FLOW_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_HOME := $(abspath $(TOP_FLOW_HOME)/../..)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(wildcard $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeram_256x128.lef

# TOP
TOP_WORK := $(PROJECT_HOME)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ufd_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ufd_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/ufd_top/base
TOP_RTL := $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
TOP_TILE_VIEWS ?= $(PROJECT_HOME)/build/tile/views
TOP_CONFIG := $(PROJECT_HOME)/flow/top/config.mk
TOP_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_FLOW_HOME)/,tracks.tcl footprint.tcl macros.tcl pins.tcl \
  post_floorplan.tcl ties.tcl links.tcl pdn.tcl pdn_post.tcl bumps.tcl) $(PROJECT_HOME)/flow/scan/swap.tcl

# BAND TRIAL
BAND_WORK := $(PROJECT_HOME)/build/band
BAND_RESULTS := $(BAND_WORK)/results/asap7/band/base
BAND_LOGS := $(BAND_WORK)/logs/asap7/band/base
BAND_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_HOME)/flow/band/config.mk WORK_HOME=$(BAND_WORK) \
  -o $(BAND_RESULTS)/1_2_yosys.v -o $(BAND_RESULTS)/1_2_yosys.sdc

include $(PROJECT_HOME)/tools/top.mk
include $(TOP_FLOW_HOME)/vt_margin.mk

.PHONY: top-synth top-floorplan top-place top-def top-timing top-ir top-picture top-cts top-grt \
  top-route top-final top-early top-signoff top-picture-routed top-spares
top-synth: $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-place: $(TOP_RESULTS)/3_place.odb

top-def: $(TOP_RESULTS)/3_place.def

# Each stage starts from the database of the one before, so a change reruns only the stages
# from there on.
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_MAKE) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS) \
    $(TOP_TILE_VIEWS)/ufd_tile.lef
	$(TOP_MAKE) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_HOME)/post_global_place.tcl \
    $(TOP_FLOW_HOME)/scan_stitch.tcl $(PROJECT_HOME)/flow/spares/spares.tcl
	$(TOP_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

top-cts: $(TOP_RESULTS)/4_cts.odb

TOP_REPAIR_SCRIPTS := $(addprefix $(PROJECT_HOME)/flow/repair/,scenes.tcl resolve.tcl resolved_sdc.tcl repair.mk)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(addprefix $(TOP_FLOW_HOME)/,pre_cts.tcl post_cts.tcl) \
    $(PROJECT_HOME)/constraints/ufd_top.sdc $(TOP_TILE_VIEWS)/ufd_tile_ff.lib $(TOP_REPAIR_SCRIPTS)
	$(TOP_MAKE) CTS_ARGS="$(TOP_CTS_ARGS)" do-4_1_cts do-4_cts

# Global routing alone, where a change is judged before detailed routing.
top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: $(TOP_RESULTS)/5_route.odb

# The filled layout, its GDS with the tiles' own merged in, and the DEF for sign-off.
top-final: $(TOP_WORK)/final.gds $(TOP_WORK)/final.def

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_HOME)/post_global_route.tcl $(TOP_REPAIR_SCRIPTS)
	$(TOP_MAKE) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# THRESHOLD VOLTAGE
$(TOP_RESULTS)/5_4_vt.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(VT_SCRIPTS) $(TOP_FLOW_HOME)/vt_margin.mk \
    $(PROJECT_HOME)/constraints/ufd_top.sdc $(TOP_CONFIG) $(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/ufd_tile_$(corner).lib)
	$(call vt_swap,top,$<,$@,$(PROJECT_HOME)/constraints/ufd_top.sdc,$(TOP_REPORTS)/vt,$(TOP_THREADS))

# ECO
# The ECO stage writes 5_4_eco.odb, which becomes 5_route.odb only where its content differs.
# An unchanged layout then keeps the stages behind it.
TOP_ECO := $(TOP_REPORTS)/eco
TOP_ECO_VIEWS := $(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/ufd_tile_$(corner).lib) $(TOP_TILE_VIEWS)/ufd_tile.lef

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_4_vt.odb $(ECO_SCRIPTS) $(PROJECT_HOME)/constraints/ufd_top.sdc \
    $(TOP_CONFIG) $(TOP_ECO_VIEWS)
	$(call eco,top,$<,$@,$(PROJECT_HOME)/constraints/ufd_top.sdc,$(TOP_ECO),$(TOP_THREADS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_eco.odb
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_MAKE) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PROJECT_HOME)/build/tile/final.gds
	$(TOP_MAKE) do-gds

$(TOP_WORK)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

$(TOP_WORK)/final.def: $(TOP_RESULTS)/6_final.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(TOP_LOGS)/final_def.log 2>&1 || { tail -20 $(TOP_LOGS)/final_def.log; exit 1; }

# SIGN-OFF
# The early run judges the placed DEF, the whole run the final layout. Only one whole run goes
# at a time on the machine. TOP_SIGNOFF_ARGS=--record writes the run's figures into
# runs/signoff.csv.
TOP_SIGNOFF_ARGS ?=

top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/ufd_top.toml -j $(TOP_THREADS) --early $<

top-signoff: $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/final.def $(TOP_WORK)/final.gds
	signoff run signoff/ufd_top.toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS)

# The router's database is read by the sign-off tools as DEF.
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(TOP_LOGS)/$*_def.log 2>&1 || { tail -20 $(TOP_LOGS)/$*_def.log; exit 1; }

# TIMING OF A STAGE
# Both modes at SS and FF, each corner in a session of its own as sign-off times it, as
# top-timing-4_cts or top-timing-6_final; top-timing times the placement.
top_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/ufd_tile_$(call lowercase,$(1)).lib
lowercase = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
TOP_REPORT_LIBS = $(call top_libs,SS)
top_stage = $(if $(filter 3_%,$(1)),placed,$(if $(filter 4_%,$(1)),tree,$(if $(filter 5_1_grt,$(1)),global_route,routed)))
top_timing = REPORT_DB=$(1) REPORT_STAGE=$(2) REPORT_MODE=$(3) REPORT_CORNER=$(4) \
  REPORT_SDC=$(PROJECT_HOME)/constraints/ufd_top.sdc REPORT_LIBS="$(call top_libs,$(4))" \
  REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  REPORT_SPEF=$(TOP_REPORTS)/$(notdir $(basename $(1)))_$(3)_$(4).spef \
  $(PNR_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW_HOME)/report_timing.tcl

top-timing: top-timing-3_place

top-timing-%: $(TOP_RESULTS)/%.odb
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call top_timing,$<,$(call top_stage,$*),$(mode),$(corner)) > $(TOP_REPORTS)/$*_timing_$(mode)_$(corner).txt \
	  || { tail -20 $(TOP_REPORTS)/$*_timing_$(mode)_$(corner).txt; exit 1; };))
	grep -h -A3 "^mode" $(TOP_REPORTS)/$*_timing_*_SS.txt $(TOP_REPORTS)/$*_timing_*_FF.txt

# SPARES
# Every cell of the top's own logic near a spare island on the final DEF, and the table of
# spare cells. top-spares-STAGE checks a stage's DEF, as
# top-spares-3_place.
TOP_SPARE_BOUND := 25
TOP_SPARE_LEFS = $(addprefix --lef ,$(PICTURE_LEFS) $(TOP_TILE_VIEWS)/ufd_tile.lef)

top-spares: $(TOP_WORK)/final.def
	python3 $(PROJECT_HOME)/scripts/spares.py check $< $(TOP_SPARE_LEFS) --bound $(TOP_SPARE_BOUND) --cover logic \
	  --band ufd_tile
	python3 $(PROJECT_HOME)/scripts/spares.py list $< $(TOP_SPARE_LEFS) --output $(TOP_WORK)/spares.txt

top-spares-%: $(TOP_RESULTS)/%.def
	python3 $(PROJECT_HOME)/scripts/spares.py check $< $(TOP_SPARE_LEFS) --bound $(TOP_SPARE_BOUND) --cover logic \
	  --band ufd_tile

# Static drop of the placed top from its bumps, with each tile at TOP_TILE_MW.
TOP_TILE_MW ?= 5
top-ir: $(TOP_RESULTS)/3_place.odb
	@REPORT_DB=$< REPORT_SDC=$(PROJECT_HOME)/constraints/ufd_top.sdc REPORT_LIBS="$(TOP_REPORT_LIBS)" \
	  REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl BUMP_DIR=$(TOP_REPORTS)/bumps \
	  TILE_MW=$(TOP_TILE_MW) SRAM_MW=1.5 \
	  $(PNR_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW_HOME)/ir_estimate.tcl \
	  > $(TOP_REPORTS)/3_place_ir.txt 2>&1 || { tail -20 $(TOP_REPORTS)/3_place_ir.txt; exit 1; }
	grep -E "^Net|Total power|Worstcase IR drop|Percentage drop" $(TOP_REPORTS)/3_place_ir.txt

top-picture: $(TOP_RESULTS)/3_place.def
	LEF_FILES="$(PICTURE_LEFS) $(TOP_TILE_VIEWS)/ufd_tile.lef" DEF_FILE=$< IMAGE_FILE=runs/top_place.png \
	  IMAGE_HIDE_LAYERS="M1 M2 M5 M6 M7 M8 M9" IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/picture.tcl

# The routed top for the records: signal wires shown, the straps from M5 up hidden.
top-picture-routed: $(TOP_WORK)/final.def
	LEF_FILES="$(PICTURE_LEFS) $(TOP_TILE_VIEWS)/ufd_tile.lef" DEF_FILE=$< IMAGE_FILE=runs/top_routed.png \
	  IMAGE_HIDE_LAYERS="M5 M6 M7 M8 M9" IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/picture.tcl

.PHONY: band-synth band-floorplan band-trial band-picture
band-synth: $(BAND_RESULTS)/1_2_yosys.v

band-floorplan: band-synth
	$(BAND_MAKE) floorplan

band-trial: band-synth
	$(BAND_MAKE) finish

band-picture:
	LEF_FILES="$(PICTURE_LEFS)" DEF_FILE=$(BAND_RESULTS)/6_final.def IMAGE_FILE=runs/band_trial.png \
	  IMAGE_HIDE_LAYERS="M1 M2 M6 M7 M8 M9" IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/top/picture.tcl
