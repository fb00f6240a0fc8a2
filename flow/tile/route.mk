include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
# Repair waits for the constraints to be read again behind the tree, so that
# the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(TILE_HOME)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_HOME)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
# Hold is met 10 ps beyond the SDC's uncertainty, because hold inside the
# tile reads up to 6 ps worse in the flat timing of the top.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
include $(TILE_HOME)/../repair/repair.mk
export REPAIR_SDC = $(TILE_CONSTRAINTS)

# GLOBAL ROUTING
# The stock repair on global routes is skipped, because it would time the
# ports against the reference registers chosen before the clock nets had
# routes. The hook after global routing repairs instead.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_HOME)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_HOME)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# FILL
# Filler cells only, because decap cells carry M1 shapes that would meet the
# wires laid before them. The platform appends its own list, hence override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
