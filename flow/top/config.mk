export TOP_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_PROJECT := $(abspath $(TOP_HOME)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ufd_top
export DESIGN_NICKNAME = ufd_top
export SDC_FILE = $(TOP_PROJECT)/constraints/ufd_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Flops must be DFFHQN (scan twin SDFH), and the RTL's clock gates stay ICGx1.
# The platform assigns this list after the design configuration, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHL* DLL*

# MACROS
# The tile's views come from its own run. The SRAM has one typical view, which
# serves both corners.
export TILE_VIEWS ?= $(TOP_PROJECT)/build/tile/views
export TILE_LEF = $(TILE_VIEWS)/ufd_tile.lef
export TILE_LIB_SLOW = $(TILE_VIEWS)/ufd_tile_ss.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/ufd_tile_ff.lib
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB_SLOW)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)

# FLOORPLAN
# Die, band and margins are derived in the floorplan notes from the tile
# outline of 76.68 x 91.53 um.
export DIE_AREA = 0 0 338.72 290.06
export CORE_AREA = 1.08 0.54 337.64 289.52
# The M6 tracks move to suit the mirrored tiles. The platform sets this after the design
# configuration, hence override.
override export MAKE_TRACKS = $(TOP_HOME)/tracks.tcl
export TILE_CHANNEL = 8
export BAND_HEIGHT = 95
export FOOTPRINT_TCL = $(TOP_HOME)/footprint.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TOP_HOME)/post_floorplan.tcl
# Each tile edge gets one tie cell in post_floorplan.tcl, not one for each pin.
export SKIP_REPAIR_TIE_FANOUT = 1

# POWER GRID
export PDN_TCL = $(TOP_HOME)/pdn.tcl
export POST_PDN_TCL = $(TOP_HOME)/pdn_post.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_ORIGIN = 44.36 20.03

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_HOME)/post_global_place.tcl

# SPARES
# The top's logic fills the band of 336.56 x 94.9 um between the rows of tiles. Three rows of
# ten islands put every point of it within 23.1 um of an island, under the bound of 25 um.
# Two rows would leave 23.7 um to the band's edges alone.
export SPARE_AREA = band
export SPARE_TILE_MASTER = ufd_tile
export SPARE_COVER = logic
export SPARE_COLUMNS = 10
export SPARE_ROWS = 3
export SPARE_MIX = inv:1 buf:1 nand2:1 nor2:1 aoi21:1 oai21:1 xor2:1 mux:1 flop:1
export SPARE_CLOCK = clk

# CLOCK TREE
# Repair waits for the constraints to be read again behind the tree, so that the port budgets
# count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(TOP_HOME)/pre_cts.tcl
# Levels of the tree above their leaf buffer that feed the stream inputs' clock gates. Three
# levels took the registers 74 ps ahead of the mean arrival at SS, past the 62.5 ps that
# port registers may stand from it, and two took them 59 ps ahead in one layout and 71.6 ps
# in the next, so one level is taken.
export TOP_STREAM_CLOCK_LEVELS ?= 1
export POST_CTS_TCL = $(TOP_HOME)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
# Setup and hold are repaired at SS and FF, both with the tiles' own views.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
include $(TOP_HOME)/../repair/repair.mk
export REPAIR_SDC = $(TOP_SDC_FILE)

# GLOBAL ROUTING
# The stock repair on global routes is skipped, because it would time the ports against the
# reference registers chosen before the clock nets had routes. The hook after global routing
# repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOME)/post_global_route.tcl

# ROUTING
# Signals stop at M7, since M8 and M9 carry only the bump grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FILL
# Filler cells only, because decap cells carry M1 shapes that would meet the wires laid before
# them. The platform appends its own list, hence override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# FINISHING
# The tiles' layout comes from their own run. The SRAM has no layout in the platform, so its
# cell stays empty in the GDS.
export ADDITIONAL_GDS = $(TOP_PROJECT)/build/tile/final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128
export PRE_FINAL_REPORT_TCL = $(TOP_HOME)/upper_layer_rc.tcl
