TILE_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TILE_PROJECT := $(abspath $(TILE_HOME)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ufd_tile
export VERILOG_FILES = $(addprefix $(TILE_PROJECT)/rtl/,ufd_pkg.sv ufd_sync.sv ufd_clock_gate.sv \
  ufd_cell.sv ufd_tile_spine.sv ufd_tile_ring.sv ufd_tile.sv)
export SDC_FILE = $(TILE_PROJECT)/constraints/ufd_tile.sdc
export TILE_CONSTRAINTS = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Flops must be DFFHQN (scan twin SDFH), the negative-edge and latch cells are
# never wanted, and the RTL's clock gates stay ICGx1. The platform assigns this
# list after the design configuration, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHL* DLL*

# FLOORPLAN
# The first synthesis at WINDOW_DEPTH 9 gave 3,276.2 um2, and the scan swap
# adds 0.0729 um2 to each of its 2,609 chained flops: 3,466.4 um2. At 52%
# that asks 6,666 um2 of core, 1.2 times as tall as wide: 74.52 x 89.37 um
# (1,380 sites, 331 rows). The die leaves 1.08 um on every side.
export DIE_AREA = 0 0 76.68 91.53
export CORE_AREA = 1.08 1.08 75.60 90.45

# The M6 tracks move to suit the mirrored tiles. The platform sets this after
# the design configuration, hence override.
override export MAKE_TRACKS = $(TILE_HOME)/tracks.tcl

export FOOTPRINT_TCL = $(TILE_HOME)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_HOME)/post_floorplan.tcl
export PDN_TCL = $(TILE_HOME)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.62

# Timing-driven placement weights nets by the repairs that it tries, but
# keeps none of them. Kept, they were 2,383 buffers a tile, chosen before the
# tree on a rough placement by a timer that reads the tile's register paths
# through OA332 cells up to 17 ps slower than the sign-off and its link
# outputs about 30 ps slower (runs/timing_causes_1.3.rst). The placement's
# own repair_design still mends slew and capacitance, and the repair behind
# the tree, timed as the sign-off times, adds what setup needs.
export GPL_KEEP_OVERFLOW = 0

# Routability aims at 75% of the routing capacity, not 100%, because the band
# along the spine edge has no M6, and at 100% and 90% the global routes over
# the spine logic there overflowed.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_TCL = $(TILE_HOME)/post_global_place.tcl

# SPARES
# A 4 x 5 grid over the 74.52 x 89.37 um core puts every register within
# 12.9 um of an island, under the bound of 15 um with room for legalization.
# Twenty islands of 16 cells are 320 cells, 1.3% of the 24,887 synthesized.
export SPARE_AREA = core
export SPARE_COVER = registers
export SPARE_COLUMNS = 4
export SPARE_ROWS = 5
export SPARE_MIX = inv:2 buf:2 nand2:2 nor2:2 aoi21:1 oai21:1 xor2:1 mux:1 flop:1
export SPARE_CLOCK = clk

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# REPORTS
export SKIP_REPORT_METRICS = 1
