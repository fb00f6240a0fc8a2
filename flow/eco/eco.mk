ECO_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_SCRIPTS := $(addprefix $(ECO_HOME)/,def.tcl extract.tcl time.tcl repair.tcl summary.tcl eco.mk) \
  $(abspath $(ECO_HOME)/../repair/resolved_sdc.tcl)

# MODES AND CORNERS
# The routed layout is timed as sign-off times it: both modes at every
# corner, each in a session of its own. The repair takes the flow's mode, in
# which scan_en is free, so that one session holds the functional setup paths
# and the hold paths of both modes.
ECO_MODES := func shift
ECO_CORNERS := SS TT FF
ECO_REPAIR_MODE := flow

# TIMERS
# The router times a port delay with a reference pin against the early clock
# arrival with pessimism removal, where OpenSTA takes the late one, and times
# some conditional cell arcs slower (an OA332x1 arc by 9 ps at SS). On the
# released tile its setup at SS came 31 ps off the sign-off's with its own
# port budgets and 2.9 ps off with resolved ones. The timing sessions
# therefore run in OpenROAD on a DEF of the router's database, with the
# sign-off's extraction. Each also writes its constraints back with the port
# delays resolved to plain numbers for that mode and corner. A timing session
# takes one thread and the corners of a mode run side by side. The router's
# sessions take at most ECO_THREADS.
ECO_TIMER = /usr/local/bin/openroad -no_init -no_splash -threads 1 -exit
ECO_THREADS := 4

# MARGINS
# Setup is repaired only where it fails against the SDC alone, which holds
# sign-off's uncertainties, and hold where it reads under the level's margin
# here. Hold inside the tile reads up to 6 ps worse in the flat timing of the
# top. At the top, the routed clock branches came up to 8.9 ps apart from
# their global-route estimate, which took scan paths from the flow's 10 ps
# to +0.2 ps (runs/timing_causes_1.3.rst), so the top keeps 6 ps as well.
# The flow's own margins (route.mk, top config.mk) also cover wires that the
# ECO already has, and would pad endpoints that pass.
ECO_HOLD_MARGIN_tile := 6
ECO_SETUP_MARGIN_tile := 0
ECO_HOLD_MARGIN_top := 6
ECO_SETUP_MARGIN_top := 0

# CELLS
# The repair keeps out the cells that the level's flow never uses, read from
# its configuration.
eco_dont_use = $(shell sed -n 's/^override export DONT_USE_CELLS = //p' $(1))
ECO_DONT_USE_tile := $(call eco_dont_use,$(ECO_HOME)/../tile/config.mk)
ECO_DONT_USE_top := $(call eco_dont_use,$(ECO_HOME)/../top/config.mk)

# EXTRACTION AND WIRE VALUES
ECO_RCX = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_RC_tile = $(FLOW_HOME)/platforms/asap7/setRC.tcl
ECO_RC_top = $(ECO_RC_tile) $(abspath $(ECO_HOME)/../top/upper_layer_rc.tcl)

# LEF
# The cell LEFs that the sign-off reads with each level's DEF.
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS_tile = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_LEFS_top = $(ECO_LEFS_tile) $(ECO_LEF_DIR)/fakeram_256x128.lef $(TOP_TILE_VIEWS)/ufd_tile.lef

# LIBERTY
# The kit's clock gate has a falling-only arc whose condition turns its
# default arc off, so that a gate held open by scan_en passes no rising edge
# in OpenSTA. The timers read copies of the sequential libraries without
# that condition, as the sign-off does.
eco_mend = sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}'
