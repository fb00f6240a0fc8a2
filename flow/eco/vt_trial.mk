# VT TRIAL
VT_TRIAL := $(CURDIR)/build/vt_trial
VT_TRIAL_SOURCE := /var/cache/aktau-v11-build/tile/results/asap7/$(TILE_TOP)/base
VT_TRIAL_RESULTS := $(VT_TRIAL)/results/asap7/$(TILE_TOP)/base
VT_TRIAL_CONFIG := $(VT_TRIAL)/$(TILE_TOP).toml
vt_trial_path = $(patsubst $(CURDIR)/%,%,$(1))

# The routed tile of release 1.1 goes through the threshold swap and then the
# ECO stage, which times the swapped layout and repairs it if needed, in a
# folder of its own. The result is finished to GDS and judged by sign-off's
# routing, timing and power groups against the committed constraints, from a
# copy of the tile's configuration whose files are the trial's.
$(VT_TRIAL_RESULTS)/5_4_vt.odb: $(VT_SCRIPTS)
	rm -rf $(VT_TRIAL)
	mkdir -p $(VT_TRIAL_RESULTS)
	cp $(addprefix $(VT_TRIAL_SOURCE)/,5_3_fillcell.odb 5_1_grt.sdc 1_2_yosys.v) $(VT_TRIAL_RESULTS)/
	chmod u+w $(VT_TRIAL_RESULTS)/*
	date +%s > $(VT_TRIAL)/start
	@$(call vt_swap,tile,$(VT_TRIAL_RESULTS)/5_3_fillcell.odb,$@,$(TILE_SDC),$(VT_TRIAL)/vt,$(TILE_SIDE_THREADS))
	echo "vt: swap took $$(( $$(date +%s) - $$(cat $(VT_TRIAL)/start) )) s"

# The ECO stage and all behind it run again on every call.
.PHONY: vt-trial
vt-trial: $(VT_TRIAL_RESULTS)/5_4_vt.odb
	rm -rf $(VT_TRIAL)/eco $(VT_TRIAL)/signoff $(VT_TRIAL)/objects $(VT_TRIAL)/logs $(VT_TRIAL)/reports
	date +%s > $(VT_TRIAL)/start_eco
	@$(call eco,tile,$<,$(VT_TRIAL_RESULTS)/5_4_eco.odb,$(TILE_SDC),$(VT_TRIAL)/eco,$(TILE_SIDE_THREADS))

# FINISHING
	cp $(VT_TRIAL_RESULTS)/5_4_eco.odb $(VT_TRIAL_RESULTS)/5_route.odb
	cp $(VT_TRIAL_RESULTS)/5_1_grt.sdc $(VT_TRIAL_RESULTS)/5_route.sdc
	$(call tile_orfs,$(TILE_ROUTE_CONFIG),$(VT_TRIAL)) NUM_CORES=$(TILE_SIDE_THREADS) do-finish do-gds
	cp $(VT_TRIAL_RESULTS)/6_final.gds $(VT_TRIAL)/final.gds
	STAGE_DB=$(VT_TRIAL_RESULTS)/6_final.odb STAGE_DEF=$(VT_TRIAL)/final.def STAGE_NETLIST=$(VT_TRIAL)/final.v \
	  $(TILE_PNR) flow/tile/export.tcl > $(VT_TRIAL)/final_export.log 2>&1 \
	  || { tail -20 $(VT_TRIAL)/final_export.log; exit 1; }
	CHECK_DB=$(VT_TRIAL_RESULTS)/6_final.odb $(TILE_PNR) scripts/vt_share.tcl | tee $(VT_TRIAL)/vt_share.txt

# SIGN-OFF
	sed -e 's|^synth = .*|synth = "$(call vt_trial_path,$(VT_TRIAL_RESULTS))/1_2_yosys.v"|' \
	  -e 's|^def = .*|def = "$(call vt_trial_path,$(VT_TRIAL))/final.def"|' \
	  -e 's|^gds = .*|gds = "$(call vt_trial_path,$(VT_TRIAL))/final.gds"|' signoff/$(TILE_TOP).toml > $(VT_TRIAL_CONFIG)
	grep -A3 '^\[files\]' $(VT_TRIAL_CONFIG)
	signoff run $(call vt_trial_path,$(VT_TRIAL_CONFIG)) -j $(TILE_SIDE_THREADS) --only routing,timing,power \
	  --out $(call vt_trial_path,$(VT_TRIAL))/signoff
	echo "vt: trial took $$(( $$(date +%s) - $$(cat $(VT_TRIAL)/start_eco) )) s after the swap"

# TOP TRIAL
# The routed top of release 1.1 goes through the threshold swap alone, with
# the tile views of that release.
VT_TOP_TRIAL := $(CURDIR)/build/vt_top_trial
VT_TOP_TRIAL_SOURCE := /var/cache/aktau-v11-build/top/results/asap7/ufd_top/base

.PHONY: vt-top-trial
vt-top-trial: TOP_TILE_VIEWS := /var/cache/aktau-v11-build/tile/views
vt-top-trial:
	rm -rf $(VT_TOP_TRIAL)
	mkdir -p $(VT_TOP_TRIAL)
	cp $(VT_TOP_TRIAL_SOURCE)/5_3_fillcell.odb $(VT_TOP_TRIAL)/
	chmod u+w $(VT_TOP_TRIAL)/5_3_fillcell.odb
	date +%s > $(VT_TOP_TRIAL)/start
	@$(call vt_swap,top,$(VT_TOP_TRIAL)/5_3_fillcell.odb,$(VT_TOP_TRIAL)/5_4_vt.odb,$(CURDIR)/constraints/ufd_top.sdc,$(VT_TOP_TRIAL)/vt,$(TILE_SIDE_THREADS))
	echo "vt: swap took $$(( $$(date +%s) - $$(cat $(VT_TOP_TRIAL)/start) )) s"
