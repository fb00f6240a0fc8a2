VT_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
VT_SCRIPTS := $(addprefix $(VT_HOME)/,vt_choose.tcl vt_swap.tcl vt.mk)

# MOVES
# SLVT cells go to LVT first, over every cell with slack, and LVT cells to
# RVT after. The first move saves about 90% of a cell's leakage, so it is
# spread as wide as the slack allows before the second takes any.
VT_MOVES := SL:L L:R
VT_FLOPS := 1
VT_BATCH := 200

# MARGINS
# The stage aims 20 ps of setup at SS past the SDC, where sign-off asks for
# 10 ps. Its timer is now the sign-off's, so the extra 10 ps only covers the
# small changes that the ECO stage's repair may still make. Hold keeps the
# ECO's margin at FF. Both are in ps.
VT_SETUP_MARGIN_tile := 20
VT_HOLD_MARGIN_tile = $(ECO_HOLD_MARGIN_tile)
VT_SETUP_MARGIN_top := 20
VT_HOLD_MARGIN_top = $(ECO_HOLD_MARGIN_top)

# TIMING
# The swap is chosen in the flow's mode, with scan_en free, which holds the
# functional setup paths and the hold paths of both modes. Each corner is
# timed in an OpenROAD session of its own on the ECO stage's DEF and
# extraction, as sign-off times it, because the port budgets resolve per
# corner. Leakage is reported at the typical corner.
VT_MODE := flow
VT_LEAKAGE_CORNER := TT
VT_ROUNDS := 4
VT_TIMER = /usr/local/bin/openroad -no_init -no_splash -threads 4 -exit

# VT STAGE
# A first session at FF keeps every cell under the hold margin from moving.
# Each round then chooses the swaps at SS on setup and checks them at FF,
# where a swapped cell under the hold margin goes back and is kept from
# moving in the next round. The stage ends with the first round that drops
# nothing and fails if none does. A router session applies the list to a
# fresh copy of the database, and the output takes its name only once it has
# checked the masters and the placement.
# $(call vt_swap,LEVEL,DATABASE,OUTPUT,SDC,FOLDER,THREADS), LEVEL tile or top.
vt_step = VT_STEP=$(4) VT_CORNER=$(5) VT_LIBS="$(call eco_libs,$(1),$(5),$(3))" VT_DIR=$(3) VT_SDC=$(2) \
  VT_MODE=$(VT_MODE) VT_SWAPS=$(3)/swaps.txt VT_KEEP=$(3)/keep.txt VT_MOVES="$(VT_MOVES)" VT_FLOPS=$(VT_FLOPS) \
  VT_BATCH=$(VT_BATCH) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN_$(1)) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN_$(1)) \
  $(VT_TIMER) $(VT_HOME)/vt_choose.tcl > $(3)/$(6).log 2>&1 || { tail -20 $(3)/$(6).log; exit 1; }; \
  grep '^vt swap:' $(3)/$(6).log

vt_swap = rm -rf $(5) $(3).new && mkdir -p $(5) || exit 1; \
  $(call eco_liberty,$(1),$(5)) || exit 1; \
  $(call eco_layout,$(1),$(2),$(5),vt,$(6)) \
  $(call vt_step,$(1),$(4),$(5),hold,FF,hold_0) || exit 1; \
  for round in $$(seq $(VT_ROUNDS)); do \
    $(call vt_step,$(1),$(4),$(5),setup,SS,setup_$$round) || exit 1; \
    $(call vt_step,$(1),$(4),$(5),hold,FF,hold_$$round) || exit 1; \
    test "$$(cat $(5)/dropped.txt)" = 0 && break; \
    test $$round = $(VT_ROUNDS) && { echo "vt swap: hold still drops cells after $(VT_ROUNDS) rounds"; exit 1; }; \
  done; \
  $(call vt_step,$(1),$(4),$(5),leakage,$(VT_LEAKAGE_CORNER),leakage) || exit 1; \
  cat $(5)/leakage.txt; \
  VT_STEP=apply VT_DB_IN=$(2) VT_DB_OUT=$(3).new VT_DIR=$(5) \
  $(call eco_pnr,$(6)) $(VT_HOME)/vt_swap.tcl > $(5)/apply.log 2>&1 || { tail -20 $(5)/apply.log; exit 1; }; \
  grep '^vt swap:' $(5)/apply.log && rm -f $(5)/vt.odb $(5)/vt.def && mv $(3).new $(3)
