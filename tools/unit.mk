# Including this file leaves the including Makefile's default goal alone.
UNIT_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
UNIT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UNIT_WORK := $(UNIT_HOME)/build/unit
UNIT_TESTS := $(UNIT_HOME)/tests/unit
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_THREADS := 4
UNIT_SEED := 1
UNIT_TIME_LIMIT := 600
UNIT_TIMEOUT := timeout $(UNIT_TIME_LIMIT)
UNIT_SIM := poppy sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --timescale 1ns/1ps --seed $(UNIT_SEED)

# UNIT_RTL can name a copy of the RTL folder.
UNIT_RTL ?= $(UNIT_HOME)/rtl

.PHONY: unit unit-tile unit-top

# UNIT TESTS
# Both parts run to their end, so one failing test never hides another. A
# test passes on exit 0 with its PASS line in its log under build/unit. A
# missing file, a compile error, a case that could not be written, a
# time-out or a missing PASS line fails it, and any failed test fails the
# target.
unit:
	@status=0; \
	  $(MAKE) --no-print-directory unit-tile || status=1; \
	  $(MAKE) --no-print-directory unit-top || status=1; \
	  if [ $$status -eq 0 ]; then echo "unit: PASS"; else echo "unit: FAIL, see $(UNIT_WORK)"; fi; \
	  exit $$status

# TILE
# The file lists name the sources from the repository's root. They are
# written again with UNIT_RTL for rtl/ and the platform for $FLOW_HOME. The
# vectors are made for the package's WINDOW_DEPTH.
UNIT_TILE_WORK := $(UNIT_WORK)/tile

# $(call unit_list,LIST): writes build/unit/tile/LIST from tests/unit/tile/LIST.
unit_list = rm -f $(UNIT_TILE_WORK)/$(1) && \
  sed -e 's|^rtl/|$(UNIT_RTL)/|' -e 's|^tests/|$(UNIT_HOME)/tests/|' -e 's|\$$FLOW_HOME|$(FLOW_HOME)|' \
    $(UNIT_TESTS)/tile/$(1) > $(UNIT_TILE_WORK)/$(1)

# $(call unit_run,NAME,TB,LIST,ARGS): one test, logged to build/unit/tile/NAME.log.
unit_run = log=$(UNIT_TILE_WORK)/$(1).log; status=0; \
  $(UNIT_TIMEOUT) $(UNIT_SIM) -f $(UNIT_TILE_WORK)/$(3) --top $(2) $(4) > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $$log; then \
    passed=$$((passed + 1)); grep '^$(2) PASS' $$log; \
  else \
    failed=$$((failed + 1)); echo "FAIL $(1) (exit $$status, see $$log)"; \
  fi

unit-tile:
	@rm -rf $(UNIT_TILE_WORK) && mkdir -p $(UNIT_TILE_WORK)
	@passed=0; failed=0; \
	  if $(call unit_list,cell.f); then \
	    $(call unit_run,cell,ufd_cell_tb,cell.f); \
	  else failed=$$((failed + 1)); echo "FAIL cell (no file list)"; fi; \
	  if $(call unit_list,tile.f) && python3 $(UNIT_TESTS)/tile/tile_vectors.py $(UNIT_TILE_WORK)/tile_vectors.txt \
	    --package $(UNIT_RTL)/ufd_pkg.sv > $(UNIT_TILE_WORK)/tile_vectors.log 2>&1; then \
	    $(call unit_run,tile,ufd_tile_tb,tile.f,+vectors=$(UNIT_TILE_WORK)/tile_vectors.txt); \
	  else failed=$$((failed + 1)); echo "FAIL tile (no file list or vectors, see $(UNIT_TILE_WORK)/tile_vectors.log)"; fi; \
	  echo "unit-tile: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# TOP
# The script runs every test of the top's units and writes its cases there.
unit-top:
	@rm -rf $(UNIT_WORK)/top
	@UNIT_OUT=$(UNIT_WORK)/top UNIT_RTL=$(UNIT_RTL) CELL_MODELS=$(UNIT_CELLS) UNIT_SIM="$(UNIT_SIM)" \
	  UNIT_TIME_LIMIT=$(UNIT_TIME_LIMIT) bash $(UNIT_TESTS)/top/run_tests.sh

.DEFAULT_GOAL := $(UNIT_GOAL)
