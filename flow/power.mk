# POWER, CELL AND HOLD BREAKDOWN
# Only the router reads its own stage databases, so their cell lists are
# written with PNR_EXE. The power and hold runs are OpenROAD's, on the
# sign-off's final.odb.
SIGNOFF_TILE ?= build/signoff/ufd_tile
SIGNOFF_TOP ?= build/signoff/ufd_top
BUILD_TILE ?= build/tile
BUILD_TOP ?= build/top
POWER_OUT ?= build/power
POWER_THREADS := 4
POWER_STA = openroad -no_init -no_splash -threads $(POWER_THREADS) -exit
POWER_STAGES := 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_vt 5_4_eco 6_final

.PHONY: power-breakdown power-breakdown-tile power-breakdown-top

power-breakdown: power-breakdown-tile power-breakdown-top

# $(call power_cells,BUILD,DESIGN,SIGNOFF,WORK)
power_cells = $(if $(PNR_EXE),,$(error PNR_EXE names no router, include tools/flow.mk)) \
  mkdir -p $(4)/stages && \
  for stage in $(POWER_STAGES); do \
    if [ $$stage = 5_4_vt ] && [ ! -f $(1)/results/asap7/$(2)/base/$$stage.odb ]; then continue; fi; \
    CELLS_DB=$(1)/results/asap7/$(2)/base/$$stage.odb CELLS_OUT=$(4)/stages/$$stage.tsv \
      $(PNR_EXE) -no_init -no_splash -threads 1 -exit scripts/cell_kinds.tcl > $(4)/stages/$$stage.log 2>&1 \
      || { echo "power-breakdown: cell list of $$stage failed, see $(4)/stages/$$stage.log"; exit 1; }; \
  done && \
  CELLS_DB=$(3)/layout/final.odb CELLS_OUT=$(4)/cells_final.tsv \
    $(POWER_STA) scripts/cell_kinds.tcl > $(4)/cells_final.log 2>&1 \
    || { echo "power-breakdown: cell list of $(3) failed, see $(4)/cells_final.log"; exit 1; }

# $(call power_split,SIGNOFF,WORK)
power_split = POWER_SIGNOFF=$(1) POWER_OUT=$(2) $(POWER_STA) scripts/power_split.tcl > $(2)/power_split.log 2>&1 \
  && grep -q '^DONE' $(2)/power_split.log \
  || { echo "power-breakdown: power runs failed, see $(2)/power_split.log"; exit 1; }

power-breakdown-tile:
	rm -rf $(POWER_OUT)/ufd_tile && mkdir -p $(POWER_OUT)/ufd_tile
	$(call power_cells,$(BUILD_TILE),ufd_tile,$(SIGNOFF_TILE),$(POWER_OUT)/ufd_tile)
	$(call power_split,$(SIGNOFF_TILE),$(POWER_OUT)/ufd_tile)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_TILE) --work $(POWER_OUT)/ufd_tile \
	  --out $(POWER_OUT)/ufd_tile/breakdown.txt

# The tiles count at the top with the power of their own run, and each SRAM
# with its typical Liberty plus the sign-off configuration's power.macro_mw.
power-breakdown-top:
	rm -rf $(POWER_OUT)/ufd_top && mkdir -p $(POWER_OUT)/ufd_top/hold
	$(call power_cells,$(BUILD_TOP),ufd_top,$(SIGNOFF_TOP),$(POWER_OUT)/ufd_top)
	$(call power_split,$(SIGNOFF_TOP),$(POWER_OUT)/ufd_top)
	HOLD_SIGNOFF=$(SIGNOFF_TOP) HOLD_VIEWS=$(BUILD_TILE)/views HOLD_OUT=$(POWER_OUT)/ufd_top/hold \
	  $(POWER_STA) scripts/hold_classes.tcl > $(POWER_OUT)/ufd_top/hold/hold_classes.log 2>&1 \
	  && grep -q '^DONE' $(POWER_OUT)/ufd_top/hold/hold_classes.log \
	  || { echo "power-breakdown: hold runs failed, see $(POWER_OUT)/ufd_top/hold/hold_classes.log"; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_TOP) --work $(POWER_OUT)/ufd_top \
	  --tile-signoff $(SIGNOFF_TILE) --config signoff/ufd_top.toml --out $(POWER_OUT)/ufd_top/breakdown.txt
