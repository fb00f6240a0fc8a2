# SIGN-OFF OF BOTH LEVELS
# From a clean checkout: the tile to GDS and its views, its sign-off, the top
# to GDS on those views, its sign-off, and the project's own checks on the
# sign-off's netlists and parasitics.
.PHONY: signoff release handoff handoff-check

SIGNOFF_THREADS := 8
SIGNOFF_ARGS ?= --record
SIGNOFF_CHECKS := check-reset-x check-scan check-flat-timing check-targets unit
SIGNOFF_LOG := build/release

# Every step after the layouts runs even when one before it fails, so that
# one run lists every miss. The summary holds each step's exit status and
# verdict, and the wall time.
signoff:
	mkdir -p $(SIGNOFF_LOG)
	echo "start $$(date -u '+%F %T') UTC, commit $$(git rev-parse --short HEAD)" > $(SIGNOFF_LOG)/summary.txt
	$(MAKE) final tile-views
	status=0; signoff run signoff/ufd_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG)/ufd_tile.log 2>&1 \
	  || status=$$?; echo "ufd_tile exit $$status: $$(tail -1 $(SIGNOFF_LOG)/ufd_tile.log)" >> $(SIGNOFF_LOG)/summary.txt
	$(MAKE) top-final
	status=0; signoff run signoff/ufd_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG)/ufd_top.log 2>&1 \
	  || status=$$?; echo "ufd_top exit $$status: $$(tail -1 $(SIGNOFF_LOG)/ufd_top.log)" >> $(SIGNOFF_LOG)/summary.txt
	for check in $(SIGNOFF_CHECKS); do \
	  status=0; $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1 || status=$$?; \
	  echo "$$check exit $$status" >> $(SIGNOFF_LOG)/summary.txt; \
	done
	echo "end $$(date -u '+%F %T') UTC" >> $(SIGNOFF_LOG)/summary.txt
	cat $(SIGNOFF_LOG)/summary.txt
	! grep -q -e ' exit [1-9]' -e 'SIGNOFF \(FAIL\|ERROR\|OPEN\)' $(SIGNOFF_LOG)/summary.txt

# RELEASE
# make signoff, both levels again under the release bars, and the hand-off
# views. The release runs write folders of their own, so that the views
# and the top's levels check keep reading the sign-off runs.
release:
	$(MAKE) signoff
	for level in ufd_tile ufd_top; do \
	  status=0; signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/$$level.release \
	    > $(SIGNOFF_LOG)/$$level.release.log 2>&1 || status=$$?; \
	  echo "$$level release exit $$status: $$(tail -1 $(SIGNOFF_LOG)/$$level.release.log)" >> $(SIGNOFF_LOG)/summary.txt; \
	done
	$(MAKE) handoff
	echo "release end $$(date -u '+%F %T') UTC" >> $(SIGNOFF_LOG)/summary.txt
	cat $(SIGNOFF_LOG)/summary.txt
	! grep -q -e ' exit [1-9]' -e 'SIGNOFF \(FAIL\|ERROR\|OPEN\)' $(SIGNOFF_LOG)/summary.txt

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels,
# taken from the last sign-off runs. The top's timing views are written
# here, each corner in a session of its own.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOP_DB := $(TOP_RESULTS)/6_final.odb

handoff:
	test -f build/signoff/ufd_tile/report.json && test -f build/signoff/ufd_top/report.json
	mkdir -p $(HANDOFF)
	cp build/tile/final.gds $(HANDOFF)/ufd_tile.gds
	cp build/tile/views/ufd_tile.lef build/tile/views/ufd_tile_*.lib $(HANDOFF)/
	cp build/signoff/ufd_tile/layout/final.v $(HANDOFF)/ufd_tile.v
	cp constraints/ufd_tile.sdc $(HANDOFF)/ufd_tile.sdc
	cp build/top/final.gds $(HANDOFF)/ufd_top.gds
	cp build/signoff/ufd_top/layout/final.v $(HANDOFF)/ufd_top.v
	cp constraints/ufd_top.sdc $(HANDOFF)/ufd_top.sdc
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  cp build/signoff/ufd_tile/parasitics/$$corner.spef $(HANDOFF)/ufd_tile_$$lower.spef; \
	  cp build/signoff/ufd_top/parasitics/$$corner.spef $(HANDOFF)/ufd_top_$$lower.spef; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF) VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SDC=constraints/ufd_top.sdc SDC_WITHOUT_DRIVERS=1 \
	    VIEW_SPEF=$(HANDOFF)/ufd_top_$$lower.spef \
	    VIEW_LIBS="$$(ls $(TILE_LIB_DIR)/asap7sc7p5t_*_*VT_$${corner}_nldm_2*.lib*) $(TILE_LIB_DIR)/fakeram_256x128.lib build/tile/views/ufd_tile_$$lower.lib" \
	    $(TILE_PNR) flow/top/views.tcl > $(HANDOFF)/ufd_top_views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/ufd_top_views_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)

# READ BACK
# Each corner's Liberty in a session of its own with both LEFs, and both GDS
# files in the layout viewer.
PYTHON_EXE ?= /opt/eda/bin/python3
HANDOFF_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

handoff-check:
	set -e; for corner in ss tt ff; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVELS="ufd_tile ufd_top" KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
	    $(TILE_PNR) scripts/read_back_views.tcl > $(HANDOFF)/read_back_$$corner.log 2>&1 \
	    || { grep -E '^(LEF|Liberty|read back)|rror' $(HANDOFF)/read_back_$$corner.log; exit 1; }; \
	  grep -E '^(LEF|Liberty|read back)' $(HANDOFF)/read_back_$$corner.log; \
	done
	$(PYTHON_EXE) scripts/read_back_gds.py $(HANDOFF)/ufd_tile.gds ufd_tile $(HANDOFF)/ufd_tile.lef
	$(PYTHON_EXE) scripts/read_back_gds.py $(HANDOFF)/ufd_top.gds ufd_top $(HANDOFF)/ufd_top.lef ufd_tile fakeram_256x128
