# Including this file leaves the including Makefile's default goal alone.
CHECKS_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
CHECKS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK := $(CHECKS_HOME)/build/checks
CHECKS_SCRIPTS := $(CHECKS_HOME)/tests/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_THREADS := 4
CHECKS_TIMEOUT := timeout 900
CHECKS_SIM := $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
CHECKS_PNR := $(CHECKS_TIMEOUT) /usr/local/bin/laypnr -no_init -no_splash -threads $(CHECKS_THREADS) -exit

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-probes check-scan check-flat-timing check-targets

# CELL MODELS
# The platform models only the R flavour. The L and SL cells share its
# logic, so their models are renamed copies, made at run time here. Flop and
# latch outputs get 10 ps of delay, so that a shift behind the clock tree's
# zero-delay buffers never rests on the order of events in one time step.
CHECKS_CELLS := $(foreach vt,R L SL,$(CHECKS_WORK)/cells/asap7_$(vt).v)
CHECKS_CELL_SOURCES = $(sort $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(CHECKS_PLATFORM)/verilog/stdcell/empty.v

$(CHECKS_WORK)/cells/asap7_%.v: $(CHECKS_CELL_SOURCES) $(CHECKS_HOME)/tools/checks.mk
	mkdir -p $(@D)
	for source in $(CHECKS_CELL_SOURCES); do \
	  sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' $$source; \
	done > $@

# SIMULATION
# $(call checks_simulate,NAME,TOP,FILES,OPTIONS): passes on exit 0 with a
# PASS line in build/checks/NAME/sim.log.
checks_simulate = echo "checks: $(1)" && mkdir -p $(CHECKS_WORK)/$(1) && \
  printf '%s\n' -timescale 1ns/1ps $(3) > $(CHECKS_WORK)/$(1)/files.f && \
  { $(CHECKS_SIM) -f $(CHECKS_WORK)/$(1)/files.f --top $(2) $(4) > $(CHECKS_WORK)/$(1)/sim.log 2>&1; \
    status=$$?; grep -E 'PASS|FAIL|unknown|wrong|rror' $(CHECKS_WORK)/$(1)/sim.log | head -40; \
    test $$status -eq 0 && grep -q ': PASS' $(CHECKS_WORK)/$(1)/sim.log \
    || { echo "$(1): FAIL, see $(CHECKS_WORK)/$(1)/sim.log"; exit 1; }; }

# RESET CHECK
# RESET_RTL can name a copy of the RTL folder, and the netlists any stage.
RESET_RTL ?= $(CHECKS_HOME)/rtl
RESET_TILE_NETLIST ?= $(CHECKS_HOME)/build/tile/results/asap7/ufd_tile/base/1_2_yosys.v
RESET_TOP_NETLIST ?= $(CHECKS_HOME)/build/top/results/asap7/ufd_top/base/1_2_yosys.v
RESET_PACKAGE = $(RESET_RTL)/ufd_pkg.sv
RESET_MODELS = $(CHECKS_HOME)/sim/fakeram_256x128.v $(CHECKS_CELLS)

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(CHECKS_CELLS)
	@$(call checks_simulate,reset_x/rtl_tile,reset_x_tile_tb,$(RESET_PACKAGE) \
	  $(filter-out $(RESET_PACKAGE),$(wildcard $(RESET_RTL)/*.sv)) $(RESET_MODELS) \
	  $(CHECKS_SCRIPTS)/reset_x_tile_tb.sv)
	@$(call checks_simulate,reset_x/rtl_top,reset_x_top_tb,$(RESET_PACKAGE) \
	  $(filter-out $(RESET_PACKAGE),$(wildcard $(RESET_RTL)/*.sv)) $(RESET_MODELS) \
	  $(CHECKS_SCRIPTS)/reset_x_top_tb.sv)

# Cell models run without their timing, so a netlist starts from X.
check-reset-x-netlist: $(CHECKS_CELLS) $(RESET_TILE_NETLIST) $(RESET_TOP_NETLIST)
	@$(call checks_simulate,reset_x/netlist_tile,reset_x_tile_tb,-nospecify $(RESET_PACKAGE) \
	  $(RESET_TILE_NETLIST) $(RESET_MODELS) $(CHECKS_SCRIPTS)/reset_x_tile_tb.sv)
	@$(call checks_simulate,reset_x/netlist_top,reset_x_top_tb,-nospecify $(RESET_TOP_NETLIST) \
	  $(RESET_TILE_NETLIST) $(RESET_MODELS) $(CHECKS_SCRIPTS)/reset_x_top_tb.sv)

# PROBE BENCH
# The hub's testbench runs once for each of its runs inside ufd_probe_tb,
# which watches the tile ports for the detector path and the merge step.
# Sign-off keeps its own bench away from the design's inner ports, so these
# probes run here. A run passes on exit 0 with both the bench's and the
# probes' PASS lines in build/checks/probes/RUN.log.
PROBES_WORK := $(CHECKS_WORK)/probes
PROBES_DESIGN := $(CHECKS_HOME)/designs/ufd_top.json
PROBES_RUNS = $(shell python3 -c 'import json, sys; \
  print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PROBES_DESIGN))
PROBES_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROBES_DESIGN))
PROBES_FILES = $(addprefix $(CHECKS_HOME)/,$(PROBES_RTL) sim/fakeram_256x128.v tb/ufd_tb_pkg.sv tb/ufd_tb.sv \
  tb/ufd_probe_tb.sv) $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-probes:
	@rm -rf $(PROBES_WORK) && mkdir -p $(PROBES_WORK)
	@printf '%s\n' -timescale 1ns/1ps $(PROBES_FILES) > $(PROBES_WORK)/files.f
	@cd $(CHECKS_HOME) && passed=0; failed=0; \
	  for run in $(PROBES_RUNS); do \
	    log=$(PROBES_WORK)/$$run.log; status=0; \
	    $(CHECKS_SIM) -f $(PROBES_WORK)/files.f --top ufd_probe_tb +test=$$run > $$log 2>&1 || status=$$?; \
	    grep -E '^(ERROR|PROBE )' $$log | head -6 | sed "s/^/$$run: /"; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^PROBES PASS' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "$$run: FAIL (exit $$status, see $$log)"; \
	    fi; \
	  done; \
	  echo "check-probes: $$passed passed, $$failed failed"; \
	  test $$passed -gt 0 && test $$failed -eq 0

# SCAN CHECK
# Each level's chains are traced on its final netlist, then shifted in
# simulation. The top's netlist runs with the tile's netlist in every copy.
SCAN_TILE_NETLIST ?= $(CHECKS_HOME)/build/signoff/ufd_tile/layout/final.v
SCAN_TOP_NETLIST ?= $(CHECKS_HOME)/build/signoff/ufd_top/layout/final.v
SCAN_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef

# $(call checks_trace,NAME,TOP,NETLISTS)
checks_trace = echo "checks: $(1) chains" && mkdir -p $(CHECKS_WORK)/$(1) && \
  { CHAIN_LEFS="$(SCAN_LEFS)" CHAIN_NETLISTS="$(3)" CHAIN_TOP=$(2) CHAIN_TABLE=$(CHECKS_WORK)/$(1)/chains.txt \
    $(CHECKS_PNR) $(CHECKS_SCRIPTS)/scan_chains.tcl > $(CHECKS_WORK)/$(1)/trace.log 2>&1; \
    status=$$?; grep '^scan_chains:' $(CHECKS_WORK)/$(1)/trace.log; \
    test $$status -eq 0 && grep -q 'scan_chains: PASS' $(CHECKS_WORK)/$(1)/trace.log \
    || { echo "$(1): FAIL, see $(CHECKS_WORK)/$(1)/trace.log"; exit 1; }; }

check-scan: $(CHECKS_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	@$(call checks_trace,scan/tile,ufd_tile,$(SCAN_TILE_NETLIST))
	@$(call checks_simulate,scan/tile,scan_shift_tb,-nospecify $(SCAN_TILE_NETLIST) $(CHECKS_CELLS) \
	  $(CHECKS_SCRIPTS)/scan_shift_tb.sv,+chains=$(CHECKS_WORK)/scan/tile/chains.txt)
	@$(call checks_trace,scan/top,ufd_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	@$(call checks_simulate,scan/top,scan_shift_tb,-nospecify $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
	  $(CHECKS_HOME)/sim/fakeram_256x128.v $(CHECKS_CELLS) $(CHECKS_SCRIPTS)/scan_shift_tb.sv,\
	  -G TOP=1 +chains=$(CHECKS_WORK)/scan/top/chains.txt)

# FLAT TIMING
# One session for each view, mode and corner, as sign-off times them. CORNER
# in a parasitics path stands for SS or FF. An empty FLAT_TOP_SPEF and
# FLAT_PROPAGATED = 0 serve a trial before the top is routed, which never
# passes.
FLAT_TILE_NETLIST ?= $(CHECKS_HOME)/build/signoff/ufd_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECKS_HOME)/build/signoff/ufd_top/layout/final.v
FLAT_TILE_SPEF ?= $(CHECKS_HOME)/build/signoff/ufd_tile/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(CHECKS_HOME)/build/signoff/ufd_top/parasitics/CORNER.spef
FLAT_TILE_VIEWS ?= $(CHECKS_HOME)/build/tile/views
FLAT_PROPAGATED ?= 1
FLAT_WORK := $(CHECKS_WORK)/flat_timing

# The sessions run in OpenSTA, the sign-off's timer. On the same netlists and
# parasitics laypnr read the tile alone 33.6 ps under the sign-off's setup at
# SS, from its delays on conditional arcs of OA332 cells, and failed a tile
# that signs off at +12.6 ps. A flat session takes about 8 minutes there, so
# four sessions run side by side.
CHECKS_FLAT_TIMER := timeout 1800 /usr/local/bin/sta -no_init -threads 2 -exit
FLAT_JOBS := 4
FLAT_REPORTS := $(foreach view,tile top flat,$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(FLAT_WORK)/$(view)_$(mode)_$(corner).txt)))
flat_libs = $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_$(1)_nldm_2*.lib*)) \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
flat_field = $(word $(1),$(subst _, ,$(notdir $(basename $(2)))))

# Reports are remade on every call, since their inputs lie outside make's view.
.PHONY: $(FLAT_REPORTS)
$(FLAT_REPORTS):
	mkdir -p $(FLAT_WORK)
	FLAT_VIEW=$(call flat_field,1,$@) FLAT_MODE=$(call flat_field,2,$@) FLAT_CORNER=$(call flat_field,3,$@) \
	  FLAT_LIBS="$(call flat_libs,$(call flat_field,3,$@))" \
	  FLAT_TILE_LIB=$(FLAT_TILE_VIEWS)/ufd_tile_$(subst SS,ss,$(subst FF,ff,$(call flat_field,3,$@))).lib \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(subst CORNER,$(call flat_field,3,$@),$(FLAT_TILE_SPEF)) \
	  FLAT_TOP_SPEF="$(subst CORNER,$(call flat_field,3,$@),$(FLAT_TOP_SPEF))" \
	  FLAT_TILE_SDC=$(CHECKS_HOME)/constraints/ufd_tile.sdc FLAT_TOP_SDC=$(CHECKS_HOME)/constraints/ufd_top.sdc \
	  FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORT=$@ \
	  $(CHECKS_FLAT_TIMER) $(CHECKS_SCRIPTS)/flat_timing.tcl > $(basename $@).log 2>&1 \
	  || { rm -f $@; tail -5 $(basename $@).log; exit 1; }

check-flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_REPORTS)
	tclsh $(CHECKS_SCRIPTS)/flat_summary.tcl $(FLAT_WORK) > $(FLAT_WORK)/summary.txt; \
	  status=$$?; cat $(FLAT_WORK)/summary.txt; exit $$status

# TARGETS
# The customer's targets that sign-off doesn't measure, on the final layouts.
# Every part runs and leaves its report and a row of the summary in
# build/checks/targets. A part passes on exit 0 with its result line, so a
# missing file or a script that stops fails it. The clock part times the
# flat timing's inputs, FLAT_* above.
TARGETS_WORK := $(CHECKS_WORK)/targets
TARGETS_TILE_FLOORPLAN ?= $(CHECKS_HOME)/build/tile/results/asap7/ufd_tile/base/2_floorplan.odb
TARGETS_TILE_DB ?= $(CHECKS_HOME)/build/tile/results/asap7/ufd_tile/base/6_final.odb
TARGETS_TOP_DB ?= $(CHECKS_HOME)/build/top/results/asap7/ufd_top/base/6_final.odb
TARGETS_TOP_CONFIG ?= $(CHECKS_HOME)/flow/top/config.mk
TARGETS_BUMPS ?= $(CHECKS_HOME)/signoff/ufd_top_bumps.toml
TARGETS_PARTS := vt_share_tile vt_share_top utilization_floorplan utilization_final clock_SS clock_FF bumps

# $(call targets_part,NAME,RESULT,COMMAND): RESULT is a regular expression for
# the result line of the report.
targets_part = report=$(TARGETS_WORK)/$(1).txt; \
  $(3) > $$report 2>&1; status=$$?; \
  result=`grep -E -m1 '$(2)' $$report`; \
  if [ $$status -eq 0 ] && [ -n "$$result" ]; then verdict=PASS; else verdict=FAIL; fi; \
  printf '%-22s %-5s %s\n' $(1) $$verdict "$${result:-`tail -1 $$report`}" > $(TARGETS_WORK)/$(1).row

targets_vt_share = CHECK_DB=$(1) $(CHECKS_PNR) $(CHECKS_HOME)/scripts/vt_share.tcl
targets_utilization = CHECK_DB=$(1) CHECK_STAGE=$(2) $(CHECKS_PNR) $(CHECKS_SCRIPTS)/targets_utilization.tcl
targets_clock = CLOCK_CORNER=$(1) CLOCK_LIBS="$(call flat_libs,$(1))" \
  CLOCK_TILE_NETLIST=$(FLAT_TILE_NETLIST) CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  CLOCK_TILE_SPEF=$(subst CORNER,$(1),$(FLAT_TILE_SPEF)) CLOCK_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
  CLOCK_SDC=$(CHECKS_HOME)/constraints/ufd_top.sdc $(CHECKS_PNR) $(CHECKS_SCRIPTS)/targets_clock.tcl

check-targets:
	@mkdir -p $(TARGETS_WORK) && rm -f $(TARGETS_WORK)/*.row
	@echo "checks: targets"
	@$(call targets_part,vt_share_tile,^SLVT share,$(call targets_vt_share,$(TARGETS_TILE_DB)))
	@$(call targets_part,vt_share_top,^SLVT share,$(call targets_vt_share,$(TARGETS_TOP_DB)))
	@$(call targets_part,utilization_floorplan,^utilization floorplan,\
	  $(call targets_utilization,$(TARGETS_TILE_FLOORPLAN),floorplan))
	@$(call targets_part,utilization_final,^utilization final,$(call targets_utilization,$(TARGETS_TILE_DB),final))
	@$(call targets_part,clock_SS,^clock SS:,$(call targets_clock,SS))
	@$(call targets_part,clock_FF,^clock FF:,$(call targets_clock,FF))
	@$(call targets_part,bumps,^bumps:,CHECK_DB=$(TARGETS_TOP_DB) CHECK_CONFIG=$(TARGETS_TOP_CONFIG) \
	  CHECK_BUMPS=$(TARGETS_BUMPS) $(CHECKS_PNR) $(CHECKS_SCRIPTS)/targets_bumps.tcl)
	@cd $(TARGETS_WORK) && { printf '%-22s %-5s %s\n' part "" result; for part in $(TARGETS_PARTS); do \
	    cat $$part.row 2>/dev/null || printf '%-22s %-5s %s\n' $$part FAIL "no result"; done; } > summary.txt; \
	  cat summary.txt; \
	  if awk 'NR > 1 && $$2 != "PASS" { failed = 1 } END { exit !failed }' summary.txt; then echo "targets: FAIL, see $(TARGETS_WORK)"; exit 1; fi; \
	  echo "targets: PASS"

.DEFAULT_GOAL := $(CHECKS_GOAL)
