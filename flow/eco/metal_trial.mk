# METAL-ONLY TRIAL
# A functional change from eco/ is made on a copy of the routed tile with
# its spare cells alone. The change's RTL is synthesized from a patched copy
# for the equivalence check, and the changed layout is finished to GDS and
# judged against the tile's limits with a [frozen] table. METAL_TRIAL_BASE
# may name another build folder of the tile.
METAL_TRIAL := $(CURDIR)/build/metal_trial
METAL_TRIAL_CHANGE := eco/status_bit
METAL_TRIAL_BASE ?= $(TILE_WORK)
METAL_TRIAL_BASE_RESULTS = $(METAL_TRIAL_BASE)/results/asap7/$(TILE_TOP)/base
METAL_TRIAL_SIGNOFF := build/signoff_trial
METAL_TRIAL_SPARES ?= spare_
metal_trial_path = $(patsubst $(CURDIR)/%,%,$(1))

# CHANGED RTL
# The patch goes onto copies of rtl, tb and doc, so that the frozen sources
# stay as they are. It must apply exactly.
METAL_TRIAL_SOURCE := $(METAL_TRIAL)/source
METAL_TRIAL_RTL := $(patsubst $(CURDIR)/%,$(METAL_TRIAL_SOURCE)/%,$(TILE_RTL))

$(METAL_TRIAL_SOURCE)/applied: $(METAL_TRIAL_CHANGE)/change.patch $(TILE_RTL)
	rm -rf $(METAL_TRIAL_SOURCE)
	mkdir -p $(METAL_TRIAL_SOURCE)
	cp -r rtl tb doc $(METAL_TRIAL_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_TRIAL_SOURCE) < $<
	touch $@

# The tile's own synthesis rule runs on the patched copy in a build folder
# of its own.
METAL_TRIAL_SYNTH := $(METAL_TRIAL)/synth

$(METAL_TRIAL)/1_2_yosys.v: $(METAL_TRIAL_SOURCE)/applied
	$(MAKE) --no-print-directory TILE_WORK=$(METAL_TRIAL_SYNTH) TILE_RTL="$(METAL_TRIAL_RTL)" \
	  TILE_THREADS=$(TILE_SIDE_THREADS) synth
	cp $(METAL_TRIAL_SYNTH)/results/asap7/$(TILE_TOP)/base/1_2_yosys.v $@

.PHONY: metal-trial-synth metal-trial
metal-trial-synth: $(METAL_TRIAL)/1_2_yosys.v

# LAYOUT
# The routed tile and its DEF are copied first, so that the trial and its
# [frozen] start stay the same while the tile is built again.
METAL_TRIAL_LAYOUT := $(METAL_TRIAL)/layout
METAL_TRIAL_RESULTS := $(METAL_TRIAL_LAYOUT)/results/asap7/$(TILE_TOP)/base
METAL_TRIAL_ECO := $(METAL_TRIAL_LAYOUT)/eco
METAL_TRIAL_TIMES := $(METAL_TRIAL_LAYOUT)/times.txt
METAL_TRIAL_CONFIG := $(METAL_TRIAL)/ufd_tile_metal_trial.toml
metal_trial_layer = $(shell sed -n 's/^export $(1) = //p' $(TILE_CONFIG))

# $(call metal_trial_time,STEP) adds the seconds since the last mark.
metal_trial_time = now=$$(date +%s); echo "$(1) $$(( now - $$(cat $(METAL_TRIAL_LAYOUT)/mark) ))" >> $(METAL_TRIAL_TIMES); \
  echo $$now > $(METAL_TRIAL_LAYOUT)/mark

metal-trial: $(METAL_TRIAL)/1_2_yosys.v $(METAL_TRIAL_BASE_RESULTS)/6_final.odb $(METAL_TRIAL_BASE)/final.def
	rm -rf $(METAL_TRIAL_LAYOUT) $(METAL_TRIAL)/final.* $(METAL_TRIAL)/start.def $(METAL_TRIAL_CONFIG)
	mkdir -p $(METAL_TRIAL_RESULTS) $(METAL_TRIAL_ECO)
	date +%s > $(METAL_TRIAL_LAYOUT)/mark
	cp $(METAL_TRIAL_BASE_RESULTS)/6_final.odb $(METAL_TRIAL_LAYOUT)/start.odb
	cp $(METAL_TRIAL_BASE)/final.def $(METAL_TRIAL)/start.def
	for name in 6_1_fill 6_final; do cp $(METAL_TRIAL_BASE_RESULTS)/6_final.sdc $(METAL_TRIAL_RESULTS)/$$name.sdc; done
	$(call metal_trial_time,copy)

# CHANGE
# The change writes 6_1_fill.odb, since the tile is filled already.
	ECO_DB_IN=$(METAL_TRIAL_LAYOUT)/start.odb ECO_DB_OUT=$(METAL_TRIAL_RESULTS)/6_1_fill.odb ECO_DIR=$(METAL_TRIAL_ECO) \
	  ECO_SPARE_PREFIX=$(METAL_TRIAL_SPARES) ECO_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/tile/pre_global_route.tcl \
	  ECO_SIGNAL_LAYERS=$(call metal_trial_layer,MIN_ROUTING_LAYER)-$(call metal_trial_layer,MAX_ROUTING_LAYER) \
	  ECO_CLOCK_LAYERS=$(call metal_trial_layer,MIN_CLK_ROUTING_LAYER)-$(call metal_trial_layer,MAX_ROUTING_LAYER) \
	  $(TILE_PNR) $(METAL_TRIAL_CHANGE)/metal.tcl > $(METAL_TRIAL_ECO)/metal.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL_ECO)/metal.log; exit 1; }
	grep '^eco:' $(METAL_TRIAL_ECO)/metal.log
	$(call metal_trial_time,change)

# FINISHING
	$(call tile_orfs,$(TILE_ROUTE_CONFIG),$(METAL_TRIAL_LAYOUT)) NUM_CORES=$(TILE_SIDE_THREADS) do-6_report
	$(call metal_trial_time,report)
	$(call tile_orfs,$(TILE_ROUTE_CONFIG),$(METAL_TRIAL_LAYOUT)) NUM_CORES=$(TILE_SIDE_THREADS) do-gds
	cp $(METAL_TRIAL_RESULTS)/6_final.gds $(METAL_TRIAL)/final.gds
	$(call metal_trial_time,gds)
	STAGE_DB=$(METAL_TRIAL_RESULTS)/6_final.odb STAGE_DEF=$(METAL_TRIAL)/final.def STAGE_NETLIST=$(METAL_TRIAL)/final.v \
	  $(TILE_PNR) flow/tile/export.tcl > $(METAL_TRIAL_LAYOUT)/final_export.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL_LAYOUT)/final_export.log; exit 1; }
	$(call metal_trial_time,export)

# SIGN-OFF
# The configuration is the tile's with the trial's files, made here so that
# it can never drift from the tile's own, and the change's [frozen] table.
	sed -e 's|^synth = .*|synth = "$(call metal_trial_path,$(METAL_TRIAL))/1_2_yosys.v"|' \
	  -e 's|^def = .*|def = "$(call metal_trial_path,$(METAL_TRIAL))/final.def"|' \
	  -e 's|^gds = .*|gds = "$(call metal_trial_path,$(METAL_TRIAL))/final.gds"|' signoff/$(TILE_TOP).toml > $(METAL_TRIAL_CONFIG)
	test $$(grep -c '^[a-z]* = "$(call metal_trial_path,$(METAL_TRIAL))/' $(METAL_TRIAL_CONFIG)) -eq 3 \
	  || { echo "metal trial: the tile's [files] were not all replaced"; exit 1; }
	cat $(METAL_TRIAL_CHANGE)/frozen.toml >> $(METAL_TRIAL_CONFIG)
	signoff validate $(call metal_trial_path,$(METAL_TRIAL_CONFIG))
	signoff run $(call metal_trial_path,$(METAL_TRIAL_CONFIG)) -j $(TILE_SIDE_THREADS) \
	  --only frozen,equiv,routing,timing --out $(METAL_TRIAL_SIGNOFF)
	$(call metal_trial_time,signoff)
	cat $(METAL_TRIAL_TIMES)
