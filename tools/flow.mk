PNR_EXE := /usr/local/bin/laypnr
TILE_THREADS := 8
TILE_SIDE_THREADS := 4

TILE_PNR = $(PNR_EXE) -no_init -no_splash -threads $(TILE_SIDE_THREADS) -exit

# OPEN TIMERS FOR THE HAND-OFF CONSTRAINTS
# laypnr reads no database that OpenROAD wrote (ORD-0054), picks another
# reference register for the port budgets than the sign-off, and timed the
# resolved constraints 2.9 ps off the sign-off's setup slack. The budgets are
# therefore resolved in OpenROAD on the sign-off's own database, and read
# back in OpenSTA from the netlist. Each session runs on one thread.
HANDOFF_RESOLVER = /usr/local/bin/openroad -no_init -no_splash -threads 1 -exit
HANDOFF_READER = /usr/local/bin/sta -no_init -threads 1 -exit

# The stock flow's do- targets have no order among them, so they run one at
# a time even where make was started with -j.
# $(call tile_orfs,CONFIG) runs in the tile's build folder; a second argument
# names another.
tile_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(if $(2),$(2),$(TILE_WORK)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TILE_THREADS)
TILE_ORFS = $(call tile_orfs,$(TILE_CONFIG))
TILE_ORFS_ROUTE = $(call tile_orfs,$(TILE_ROUTE_CONFIG))

TILE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
tile_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(TILE_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))

# SYNTHESIS
# gatesyn writes the netlist and its stages, which guide eqcheck later.
TILE_STAGES := $(TILE_WORK)/synth_stages

$(TILE_RESULTS)/1_2_yosys.v: $(call tile_stamp,synth)
	rm -rf $(TILE_STAGES)
	mkdir -p $(TILE_RESULTS) $(TILE_REPORTS) $(TILE_LOGS) $(TILE_STAGES)
	DESIGN_NAME=$(TILE_TOP) VERILOG_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	  LIB_FILES="$(call tile_libs,SS)" RESULTS_DIR=$(TILE_RESULTS) REPORTS_DIR=$(TILE_REPORTS) \
	  SYNTH_STAGES=$(TILE_STAGES) NUM_CORES=$(TILE_THREADS) \
	  gatesyn tools/synth.tcl > $(TILE_LOGS)/1_2_yosys.log 2>&1 \
	  || { tail -30 $(TILE_LOGS)/1_2_yosys.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(TILE_LOGS)/1_2_yosys.log || true
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

# LAYOUT STAGES
# Each stage starts from the database of the one before, so that a change
# reruns only the stages from there on. The stamps name the sources of each
# stage (Makefile).
$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_ORFS) do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call tile_stamp,floorplan)
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(call tile_stamp,global_place)
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound covers what routing adds, and keeps the port registers within 30 ps
# of the mean arrival.
TILE_CTS_ARGS := -max_skew 30

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call tile_stamp,cts)
	$(TILE_ORFS_ROUTE) CTS_ARGS="$(TILE_CTS_ARGS)" do-4_1_cts do-4_cts

# ROUTING
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(call tile_stamp,global_route)
	$(TILE_ORFS_ROUTE) do-5_1_grt

$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route.sdc

# THRESHOLD VOLTAGE
# Cells with setup slack to spare move to a higher threshold voltage on the
# routed layout, which changes no wire.
$(TILE_RESULTS)/5_4_vt.odb: $(TILE_RESULTS)/5_3_fillcell.odb $(call tile_stamp,vt)
	$(call vt_swap,tile,$<,$@,$(TILE_SDC),$(TILE_REPORTS)/vt,$(TILE_THREADS))

# ECO
# The ECO stage writes 5_4_eco.odb, which becomes 5_route.odb only where its
# content differs. An unchanged layout then keeps the stages behind it.
TILE_ECO := $(TILE_REPORTS)/eco

$(TILE_RESULTS)/5_4_eco.odb: $(TILE_RESULTS)/5_4_vt.odb $(call tile_stamp,eco)
	$(call eco,tile,$<,$@,$(TILE_SDC),$(TILE_ECO),$(TILE_THREADS))

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_4_eco.odb
	cmp -s $< $@ || cp $< $@

# FINISHING
# The final database, its DEF and netlist, and the flow's GDS merge. The DEF
# for sign-off is written from the final database by the export script.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS_ROUTE) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS_ROUTE) do-gds

$(TILE_WORK)/final.gds: $(TILE_RESULTS)/6_final.gds
	cp $< $@

$(TILE_WORK)/final.def: $(TILE_RESULTS)/6_final.odb $(call tile_stamp,export)
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(TILE_WORK)/final.v $(TILE_PNR) flow/tile/export.tcl \
	  > $(TILE_LOGS)/final_export.log 2>&1 || { tail -20 $(TILE_LOGS)/final_export.log; exit 1; }

# DEF AND NETLIST OF A STAGE
$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb $(call tile_stamp,export)
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(basename $@).v $(TILE_PNR) flow/tile/export.tcl \
	  > $(TILE_LOGS)/$*_export.log 2>&1 || { tail -20 $(TILE_LOGS)/$*_export.log; exit 1; }

$(TILE_RESULTS)/%.v: $(TILE_RESULTS)/%.def
	test -f $@

.SECONDARY: $(foreach stage,3_3_place_gp 3_place,$(TILE_RESULTS)/$(stage).def $(TILE_RESULTS)/$(stage).v)

# ABSTRACT VIEWS
# The LEF abstract is written from the final database. The Liberty of each
# corner comes from OpenROAD (flow/tile/views.mk), and the hand-over takes it
# only once the view check passes. Both are copied under the names that the
# top reads, so that a run of the top never meets half-written files.
TILE_VIEW_STAGE := $(TILE_RESULTS)/views

$(TILE_VIEW_STAGE)/$(TILE_TOP).lef: $(TILE_RESULTS)/6_final.odb $(call tile_stamp,views)
	rm -rf $(TILE_VIEW_STAGE) && mkdir -p $(TILE_VIEW_STAGE)
	$(call tile_view,$<,routed,SS,$(TILE_VIEW_STAGE))

# The link pins are checked on the tracks, upright and mirrored, before the
# views are handed over.
$(TILE_VIEWS)/$(TILE_TOP).lef: $(TILE_VIEW_STAGE)/$(TILE_TOP).lef $(TILE_WORK)/final.def \
  $(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib $(TILE_TIMING_VIEWS)/flat_SS.tsv $(call tile_stamp,handover)
	tclsh scripts/check_link_tracks.tcl $< $(TILE_WORK)/final.def
	$(call tile_view_check,$(TILE_TIMING_VIEWS))
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_WORK)/final.v $(TILE_VIEWS)/$(TILE_TOP).v
	cp $(foreach corner,ss tt ff,$(TILE_TIMING_VIEWS)/$(TILE_TOP)_$(corner).lib) $(TILE_VIEWS)/
	cp $< $@

# $(call tile_views,DATABASE,STAGE,FOLDER) writes the LEF and the Liberty of
# every corner of the placed tile into FOLDER for CI, with a log of each
# corner.
tile_views = rm -rf $(3) && mkdir -p $(3) && \
  $(call tile_view,$(1),$(2),SS,$(3)) && $(call tile_view,$(1),$(2),TT,$(3)) && $(call tile_view,$(1),$(2),FF,$(3))

tile_view = VIEW_DB=$(1) VIEW_STAGE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call tile_libs,$(3))" VIEW_DIR=$(4) \
  VIEW_SDC=$(TILE_SDC) VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl SDC_WITHOUT_DRIVERS=1 \
  $(TILE_PNR) flow/tile/views.tcl > $(4)/views_$(3).log 2>&1 \
  || { tail -20 $(4)/views_$(3).log; exit 1; }

# CHECK SCRIPTS
# $(call tile_check,DATABASE,STAGE,SCRIPT)
tile_check = CHECK_DB=$(1) CHECK_STAGE=$(2) CHECK_CONFIG=$(TILE_CONFIG) $(TILE_PNR) $(3)

# TIMING OF A STAGE
# $(call tile_timing,DATABASE,STAGE,MODE,CORNER), each corner in a session of
# its own as sign-off times it.
tile_timing = REPORT_DB=$(1) REPORT_STAGE=$(2) REPORT_MODE=$(3) REPORT_CORNER=$(4) \
  REPORT_SDC=$(TILE_SDC) REPORT_LIBS="$(call tile_libs,$(4))" \
  REPORT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  REPORT_SPEF=$(TILE_REPORTS)/$(notdir $(basename $(1)))_$(3)_$(4).spef $(TILE_PNR) flow/tile/report_timing.tcl

# EQUIVALENCE
# $(call tile_equiv,NAME,NETLIST) proves the netlist against the RTL in
# $(TILE_WORK)/eqcheck/NAME.
tile_equiv = tools/eqcheck/run.sh $(TILE_WORK)/eqcheck/$(1) $(2) $(TILE_TOP) $(TILE_STAGES) \
  "$(call tile_libs,SS)" "$(TILE_RTL)" $(TILE_SIDE_THREADS)

# ECO STAGE
# A routed database is timed in each mode and corner in a session of its
# own, repaired in one session with every corner where a timing failed, and
# timed again if it changed. Settings are in flow/eco/eco.mk.
# $(call eco,LEVEL,DATABASE,OUTPUT,SDC,FOLDER,THREADS), LEVEL tile or top.
eco_pnr = $(PNR_EXE) -no_init -no_splash -threads $(if $(filter-out 1 2 3,$(1)),$(ECO_THREADS),$(1)) -exit

# $(call eco_libs,LEVEL,CORNER,FOLDER) is the level's Liberty at CORNER, with
# the mended sequential copies of FOLDER/liberty where FOLDER is given.
eco_libs = $(foreach lib,$(call $(1)_libs,$(2)),$(if $(and $(3),$(findstring _SEQ_,$(lib))),$(3)/liberty/$(notdir $(lib)),$(lib)))
eco_inputs = ECO_CORNERS="$(ECO_CORNERS)" $(foreach name,$(ECO_CORNERS),ECO_LIBS_$(name)="$(call eco_libs,$(1),$(name),$(2))") \
  ECO_RC="$(ECO_RC_$(1))" ECO_RCX=$(ECO_RCX)

# $(call eco_liberty,LEVEL,FOLDER) writes the mended copies.
eco_liberty = mkdir -p $(2)/liberty && \
  $(foreach corner,$(ECO_CORNERS),$(foreach lib,$(call $(1)_libs,$(corner)),\
  $(if $(findstring _SEQ_,$(lib)),$(eco_mend) $(lib) > $(2)/liberty/$(notdir $(lib)) &&))) true

# $(call eco_layout,LEVEL,DATABASE,FOLDER,STAGE,THREADS) writes the DEF of
# the database and, from it, OpenROAD's database and extraction, as
# FOLDER/STAGE.def, .odb and .spef.
eco_layout = ECO_DB=$(2) ECO_DEF=$(3)/$(4).def $(call eco_pnr,$(5)) $(ECO_HOME)/def.tcl > $(3)/$(4)_def.log 2>&1 \
  || { tail -20 $(3)/$(4)_def.log; exit 1; }; \
  ECO_LIBS="$(call eco_libs,$(1),SS,$(3))" ECO_LEFS="$(ECO_LEFS_$(1))" ECO_DEF=$(3)/$(4).def ECO_RC="$(ECO_RC_$(1))" \
  ECO_RCX=$(ECO_RCX) ECO_SPEF=$(3)/$(4).spef ECO_ODB=$(3)/$(4).odb \
  $(ECO_TIMER) $(ECO_HOME)/extract.tcl > $(3)/$(4)_extract.log 2>&1 || { tail -20 $(3)/$(4)_extract.log; exit 1; };

# $(call eco_mode,LEVEL,SDC,FOLDER,STAGE,MODE,CORNERS) times one mode at the
# corners side by side. A session leaves FOLDER/STAGE_MODE_CORNER.row and
# .sdc only if it ends well.
eco_mode = rm -f $(foreach corner,$(6),$(3)/$(4)_$(5)_$(corner).row); \
  $(foreach corner,$(6),ECO_LIBS="$(call eco_libs,$(1),$(corner),$(3))" ECO_SDC=$(2) ECO_DIR=$(3) ECO_STAGE=$(4) \
  ECO_MODE=$(5) ECO_CORNER=$(corner) $(ECO_TIMER) $(ECO_HOME)/time.tcl > $(3)/$(4)_$(5)_$(corner).log 2>&1 &) wait; \
  $(foreach corner,$(6),test -s $(3)/$(4)_$(5)_$(corner).row || { tail -20 $(3)/$(4)_$(5)_$(corner).log; exit 1; };)

# $(call eco_time,LEVEL,DATABASE,SDC,FOLDER,STAGE,THREADS), STAGE before or after.
eco_time = $(call eco_layout,$(1),$(2),$(4),$(5),$(6)) \
  $(foreach mode,$(ECO_MODES),$(call eco_mode,$(1),$(3),$(4),$(5),$(mode),$(ECO_CORNERS))) \
  $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),cat $(4)/$(5)_$(mode)_$(corner).row >> $(4)/figures.txt;))

# The output takes its name only once every timing after the repair passes,
# so that a failed repair leaves no database for the stages behind.
eco = rm -rf $(5) $(3).new && mkdir -p $(5) || exit 1; \
  $(call eco_liberty,$(1),$(5)) || exit 1; \
  $(call eco_time,$(1),$(2),$(4),$(5),before,$(6)) \
  $(call eco_inputs,$(1),$(5)) ECO_DB_IN=$(2) ECO_DB_OUT=$(3).new ECO_SDC=$(4) ECO_DIR=$(5) \
  ECO_REPAIR_MODE=$(ECO_REPAIR_MODE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) \
  ECO_DONT_USE="$(ECO_DONT_USE_$(1))" \
  $(call eco_pnr,$(6)) $(ECO_HOME)/repair.tcl > $(5)/repair.log 2>&1 || { tail -20 $(5)/repair.log; exit 1; }; \
  grep '^eco:' $(5)/repair.log; \
  if ! cmp -s $(2) $(3).new; then $(call eco_time,$(1),$(3).new,$(4),$(5),after,$(6)) fi; \
  rm -f $(foreach stage,before after,$(5)/$(stage).odb $(5)/$(stage).def); \
  tclsh $(ECO_HOME)/summary.tcl $(5) > $(5)/summary.txt || { cat $(5)/summary.txt; exit 1; }; \
  cat $(5)/summary.txt && mv $(3).new $(3)
