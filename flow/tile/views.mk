# TIMING VIEWS OF THE ROUTED TILE
# The Liberty of each corner is written in OpenROAD from the final DEF, with
# the sign-off's LEFs and extraction and the mended sequential libraries, as
# the ECO stage times the tile. The router's writer timed the tile otherwise
# than the sign-off and stated a minimum period 34 ps above the tile's worst
# register path, so this step stays in an open timer. The LEF abstract is
# still the router's.
TILE_TIMING_VIEWS := $(TILE_WORK)/timing_views
TILE_VIEW_CORNERS := SS TT FF
VIEW_TIMER = /usr/local/bin/openroad -no_init -no_splash -threads 1 -exit

tile_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(call tile_timing_view,CORNER) runs one corner in the background.
tile_timing_view = VIEW_CORNER=$(1) VIEW_TOP=$(TILE_TOP) VIEW_DB=$(TILE_TIMING_VIEWS)/final.odb \
  VIEW_SPEF=$(TILE_TIMING_VIEWS)/final.spef VIEW_LIBS="$(call eco_libs,tile,$(1),$(TILE_TIMING_VIEWS))" \
  VIEW_SDC=$(TILE_SDC) VIEW_LIB=$(TILE_TIMING_VIEWS)/$(TILE_TOP)_$(call tile_lower,$(1)).lib SDC_WITHOUT_DRIVERS=1 \
  $(VIEW_TIMER) flow/tile/timing_view.tcl > $(TILE_TIMING_VIEWS)/view_$(1).log 2>&1 &

# EXTRACTION
$(TILE_TIMING_VIEWS)/final.spef: $(TILE_WORK)/final.def $(call tile_stamp,timing_views)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_liberty,tile,$(@D))
	ECO_LIBS="$(call eco_libs,tile,SS,$(@D))" ECO_LEFS="$(ECO_LEFS_tile)" ECO_DEF=$< ECO_RC="$(ECO_RC_tile)" \
	  ECO_RCX=$(ECO_RCX) ECO_SPEF=$@ ECO_ODB=$(@D)/final.odb \
	  $(VIEW_TIMER) $(ECO_HOME)/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

# LIBERTY
# The three corners run side by side, one thread each.
$(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib: $(TILE_TIMING_VIEWS)/final.spef $(call tile_stamp,timing_views)
	rm -f $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_TIMING_VIEWS)/$(TILE_TOP)_$(call tile_lower,$(corner)).lib)
	$(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_timing_view,$(corner))) wait
	$(foreach corner,$(TILE_VIEW_CORNERS),test -s $(TILE_TIMING_VIEWS)/$(TILE_TOP)_$(call tile_lower,$(corner)).lib \
	  || { tail -20 $(TILE_TIMING_VIEWS)/view_$(corner).log; exit 1; };)
	grep -h '^timing view:' $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_TIMING_VIEWS)/view_$(corner).log)

$(TILE_TIMING_VIEWS)/$(TILE_TOP)_tt.lib $(TILE_TIMING_VIEWS)/$(TILE_TOP)_ff.lib: $(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib
	test -s $@

# VIEW CHECK
# Each checked corner's view is timed alone as the only cell of a top, under
# the flat tile's constraints with every port delay resolved. Every port's
# worst setup and hold slack and the minimum period of each clock must lie
# within TILE_VIEW_LIMIT ps of the flat tile's (same SPEF, same constraints,
# no drivers). SS holds the setup paths and FF the tightest hold.
TILE_VIEW_CHECK_CORNERS := SS FF
TILE_VIEW_LIMIT := 5
TILE_VIEW_CHECK_LIBS ?= $(TILE_TIMING_VIEWS)

$(TILE_TIMING_VIEWS)/flat_SS.tsv: $(TILE_TIMING_VIEWS)/final.spef $(call tile_stamp,view_check) | $(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib
	rm -f $(foreach corner,$(TILE_VIEW_CHECK_CORNERS),$(TILE_TIMING_VIEWS)/flat_$(corner).tsv)
	$(foreach corner,$(TILE_VIEW_CHECK_CORNERS),ECO_LIBS="$(call eco_libs,tile,$(corner),$(TILE_TIMING_VIEWS))" \
	  ECO_SDC=$(TILE_SDC) ECO_DIR=$(TILE_TIMING_VIEWS) ECO_STAGE=final ECO_MODE=func ECO_CORNER=$(corner) \
	  SDC_WITHOUT_DRIVERS=1 $(VIEW_TIMER) scripts/tile_view_flat.tcl > $(TILE_TIMING_VIEWS)/flat_$(corner).log 2>&1 &) wait
	$(foreach corner,$(TILE_VIEW_CHECK_CORNERS),test -s $(TILE_TIMING_VIEWS)/flat_$(corner).tsv \
	  || { tail -20 $(TILE_TIMING_VIEWS)/flat_$(corner).log; exit 1; };)

# $(call tile_view_check,FOLDER) checks FOLDER/ufd_tile_ss.lib and _ff.lib.
tile_view_check = status=0; $(foreach corner,$(TILE_VIEW_CHECK_CORNERS),\
  CHECK_VIEW=$(1)/$(TILE_TOP)_$(call tile_lower,$(corner)).lib CHECK_DIR=$(TILE_TIMING_VIEWS) CHECK_CORNER=$(corner) \
  CHECK_LIMIT_PS=$(TILE_VIEW_LIMIT) sta -no_init -no_splash -threads 1 -exit scripts/check_tile_view.tcl \
  > $(TILE_TIMING_VIEWS)/check_$(corner).log 2>&1 || status=1; \
  grep -v -e '^tile view: .* \(setup\|hold\): ' -e '^Warning' $(TILE_TIMING_VIEWS)/check_$(corner).log | grep '^tile view:' \
  || { tail -20 $(TILE_TIMING_VIEWS)/check_$(corner).log; status=1; };) exit $$status

.PHONY: tile-timing-views tile-view-check
tile-timing-views: $(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib

tile-view-check: $(TILE_TIMING_VIEWS)/flat_SS.tsv $(if $(filter $(TILE_TIMING_VIEWS),$(TILE_VIEW_CHECK_LIBS)),$(TILE_TIMING_VIEWS)/$(TILE_TOP)_ss.lib)
	$(call tile_view_check,$(TILE_VIEW_CHECK_LIBS))
