# ECO AGREEMENT
# The ECO stage runs on given routed databases of both levels, each copied
# into ECO_AGREE first. Each of its figures (setup and hold, both modes,
# every corner) must lie within ECO_AGREE_LIMIT ps of the given sign-off
# run's report.json, and a database that meets timing must come out of the
# stage unchanged. Both levels are compared before make stops.
ECO_AGREE := $(CURDIR)/build/eco_agree
ECO_AGREE_RELEASE ?= /var/cache/aktau-v11-build
ECO_AGREE_TILE_DB ?= $(ECO_AGREE_RELEASE)/tile/results/asap7/ufd_tile/base/5_3_fillcell.odb
ECO_AGREE_TOP_DB ?= $(ECO_AGREE_RELEASE)/top/results/asap7/ufd_top/base/5_3_fillcell.odb
ECO_AGREE_VIEWS ?= $(ECO_AGREE_RELEASE)/tile/views
ECO_AGREE_SIGNOFF ?= $(ECO_AGREE_RELEASE)/signoff
ECO_AGREE_LIMIT := 1.0

# $(call eco_agree,LEVEL,DATABASE,SDC,SIGN-OFF RUN)
eco_agree = rm -rf $(ECO_AGREE)/$(1) && mkdir -p $(ECO_AGREE)/$(1) && \
  cp $(2) $(ECO_AGREE)/$(1)/5_3_fillcell.odb && cp $(4)/report.json $(ECO_AGREE)/$(1)/signoff.json || exit 1; \
  $(call eco,$(1),$(ECO_AGREE)/$(1)/5_3_fillcell.odb,$(ECO_AGREE)/$(1)/5_4_eco.odb,$(3),$(ECO_AGREE)/$(1)/eco,$(ECO_THREADS))

.PHONY: eco-agree
eco-agree: TOP_TILE_VIEWS = $(ECO_AGREE)/views
eco-agree:
	rm -rf $(ECO_AGREE)/views && mkdir -p $(ECO_AGREE)/views
	cp $(ECO_AGREE_VIEWS)/ufd_tile.lef $(ECO_AGREE_VIEWS)/ufd_tile_ss.lib $(ECO_AGREE_VIEWS)/ufd_tile_tt.lib \
	  $(ECO_AGREE_VIEWS)/ufd_tile_ff.lib $(ECO_AGREE)/views/
	date +%s > $(ECO_AGREE)/start
	$(call eco_agree,tile,$(ECO_AGREE_TILE_DB),$(TILE_SDC),$(ECO_AGREE_SIGNOFF)/ufd_tile)
	$(call eco_agree,top,$(ECO_AGREE_TOP_DB),$(PROJECT_HOME)/constraints/ufd_top.sdc,$(ECO_AGREE_SIGNOFF)/ufd_top)
	echo "eco agree: timing took $$(( $$(date +%s) - $$(cat $(ECO_AGREE)/start) )) s"
	status=0; for level in tile top; do \
	  tclsh $(ECO_HOME)/agree.tcl $$level $(ECO_AGREE)/$$level/eco/figures.txt $(ECO_AGREE)/$$level/signoff.json \
	    $(ECO_AGREE_LIMIT) || status=1; \
	  if cmp $(ECO_AGREE)/$$level/5_3_fillcell.odb $(ECO_AGREE)/$$level/5_4_eco.odb; then \
	    echo "eco agree: $$level passed through unchanged"; else status=1; fi; \
	done; exit $$status
