# Synthesis with gatesyn and place and route with laypnr, for the top level and
# the band trial.
# Included by flow/top/top.mk.

PNR_EXE := /usr/local/bin/laypnr

TOP_SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SYNTH_DONT_USE := '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*'

# BAND TRIAL
BAND_SYNTH_LIBS := \
  $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(TOP_SYNTH_LIB_DIR)/fakeram_256x128.lib

BAND_SOURCE := $(PROJECT_HOME)/flow/band/ufd_band_trial

$(BAND_RESULTS)/1_2_yosys.v: $(BAND_SOURCE).sv $(BAND_SOURCE).sdc $(PROJECT_HOME)/tools/top.mk
	mkdir -p $(BAND_RESULTS) $(BAND_LOGS)
	gatesyn --top ufd_band_trial $(addprefix --lib ,$(BAND_SYNTH_LIBS)) \
	  --threads $(TOP_THREADS) $(addprefix --dont-use ,$(TOP_SYNTH_DONT_USE)) --same-polarity \
	  --sdc $(BAND_SOURCE).sdc -o $@ $(BAND_SOURCE).sv > $(BAND_LOGS)/1_0_synthesis.log 2>&1 \
	  || { tail -30 $(BAND_LOGS)/1_0_synthesis.log; exit 1; }
	cp $(BAND_SOURCE).sdc $(BAND_RESULTS)/1_2_yosys.sdc

# TOP
# The tiles are black boxes timed by their slow view; the SRAM by its one view.
TOP_SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(TOP_SYNTH_LIB_DIR)/fakeram_256x128.lib $(TOP_TILE_VIEWS)/ufd_tile_ss.lib
TOP_STAGES := $(TOP_WORK)/synth_stages

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(PROJECT_HOME)/constraints/ufd_top.sdc $(PROJECT_HOME)/tools/top_synth.tcl \
    $(TOP_TILE_VIEWS)/ufd_tile_ss.lib
	rm -rf $(TOP_STAGES)
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) $(TOP_STAGES)
	DESIGN_NAME=ufd_top VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(PROJECT_HOME)/constraints/ufd_top.sdc \
	  LIB_FILES="$(TOP_SYNTH_LIBS)" RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
	  SYNTH_STAGES=$(TOP_STAGES) NUM_CORES=$(TOP_THREADS) \
	  gatesyn $(PROJECT_HOME)/tools/top_synth.tcl > $(TOP_LOGS)/1_2_yosys.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/1_2_yosys.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(TOP_LOGS)/1_2_yosys.log || true
	cp $(PROJECT_HOME)/constraints/ufd_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
TOP_CTS_ARGS := -max_skew 30

# REPAIR
# laypnr's hold repair also pads endpoints that already meet the hold margin,
# unless -hold_missed_only is given: 1,000 of the 1,405 hold buffers on the
# global routes of release 1.1 went to endpoints past the margin.
export TOP_REPAIR_ARGS := -hold_missed_only
export TOP_ROUTER_SETTINGS := $(PROJECT_HOME)/tools/hooks/top_repair.tcl
