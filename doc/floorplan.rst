Floorplan and power grid
========================

The top holds eight copies of the hardened tile in two rows of four, with the
top's own logic and both SRAMs in a central band between the rows. The X row
(``u_tile_x0`` to ``u_tile_x3``) stands as drawn above the band, and the Z row
(``u_tile_z0`` to ``u_tile_z3``) is mirrored about the x axis below it, so
every tile turns its spine edge (its bottom edge) towards the band. Link wires
cross the channels between neighbouring tiles straight, because both edges
carry their pins in the same order. The floorplan scripts are in
``flow/top/`` and find every tile, SRAM and port by query.

.. image:: ../runs/top_place.png
   :width: 500

Sizes
-----

The tile outline comes from the tile's own floorplan: 76.68 x 91.53 um. We
derive the top from it as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Channel between tiles
     - 8 um
     - link wires cross straight on M4 and M6
   * - Tile row width
     - 330.72 um
     - 4 x 76.68 + 3 x 8
   * - Side margin
     - 4 um
     - room for the tie nets of the end tiles' boundary links and the ring
   * - Far-edge strip
     - 6 um
     - rows for the buffers of the ports on the tiles' far edges
   * - Band height
     - 95 um
     - SRAM height of 84 um, and the bump rows over both tile rows (below)
   * - Die
     - 338.72 x 290.06 um
     - 330.72 + 2 x 4, and 2 x 91.53 + 95 + 2 x 6
   * - Core
     - 1.08 and 0.54 um inside the die
     - rows are kept only in the band and the two far-edge strips

Placement snaps each tile to the M5 tracks in x, so the channels come out at
7.99 um. The band runs from y = 97.56 to 192.58 um.

The band holds about 10,400 cells (1,800 um2) in 29,400 um2 of rows, so it
is sparse. Its height is set by the SRAMs, which stand upright, and not by
the logic.

SRAMs
-----

Both SRAMs stand upright, because a macro turned by 90 degrees cannot be
made in this process. Each stands at one end of the band with its pin edge
towards the band's logic: ``u_hist`` at the left end mirrored (MY), next to
the stream inputs, and ``u_log`` at the right end as drawn (R0), next to the
correction stream. Both sit at the band's middle height with their M4 pins on
track, 5.5 um clear of the tiles above and below. The rows keep a 2 um halo
around each SRAM.

The stream inputs on the left and the correction stream on the right reach
the die edge over the SRAMs on M6.

The placed and routed trial of the band (``runs/band_trial.rst``) proves pin
and supply access with the SRAMs upright: every SRAM pin connects and the
router ends with no violation.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - Left end of the band
     - M6
     - from the bottom: ``syn0_*``, ``syn1_*``, ``clk``, ``clk_ring``,
       ``rst_n``, ``rst_ring_n``, ``ring_*``, ``scan_en``, ``scan_in[35:32]``,
       ``syn2_*``, ``syn3_*``
   * - Right end of the band
     - M6
     - ``corr_*``, ``scan_out[35:32]``
   * - Top and bottom die edges
     - M5
     - ``scan_in`` and ``scan_out`` of the tile chains, each straight above
       or below the tile pin that it drives or reads

A port that reaches exactly one pin of a tile, on that tile's far edge, is
placed on the nearest die edge at that pin's x. The other ports are spread
evenly over the band's ends.

The band-end ports are 0.2 um deep and one M6 track tall. Drawn the other
way round (0.032 um deep and 0.2 um tall), the router found no access point
on 200 of them.

Tile track alignment
~~~~~~~~~~~~~~~~~~~~

The tile has link pins on both M4 and M6, and every tile is placed with
both on the top's tracks. A copy mirrored about the x axis cannot have both
on the platform's tracks: the M4 tracks (offset 0.012, pitch 0.048 um) and
the M6 tracks (offset 0.016, pitch 0.064 um) would need the sum of the X and
Z origins to be 0.024 modulo 0.048 and 0.032 modulo 0.064, which no value
meets. Both levels therefore move their M6 tracks to an offset of 0.020 um
(``flow/top/tracks.tcl`` at the top), which puts both layers on track in
both orientations. The later stages take the tracks from the database.

Where the tile's view still has its M6 pins on the old tracks, no origin
fits. The floorplan then keeps M4 on track, takes the origin that brings
the M6 pins nearest to their tracks (4 nm off in both rows) and warns. The
router finds no access point on such pins (4,942 of them), so the top is
routed only from tile views made with the same offset.

Ties and scan
-------------

The boundary link inputs of the end tiles are tied to 0, 576 pins on each of
four edges. Synthesis gives each constant one tie cell for the whole die, so
after the floorplan we take out the buffers behind it and give every tile
edge tie cells of its own, one for each run of 32 pins along the edge. A
link input carries about 5.6 fF, and a single tie for a whole edge slewed
2.0 ns at sign-off against a limit of 0.31 ns. These ties are kept from the
repairs, which otherwise put about 2,300 buffers behind them.

After the floorplan every flip-flop but the synchronizers' first stages
becomes a scan flip-flop. After global placement the top's own chains are
stitched by location: chains 32 to 34 take the core flops in three horizontal
stripes of the band, and chain 35 the ring flops. Each chain sweeps the band
from its input on the left to its output on the right.

Clock tree
----------

Both clocks get a tree from the tree builder, with its wires estimated as
M5 and a skew bound of 30 ps. The tiles' clock pins are sinks of the tree,
and the tree builder balances each by the clock tree path inside the tile
that the tile's Liberty view gives, so that the tile's registers are
clocked with the top's. The path inside the tile is about 200 ps at SS and
110 ps at FF for ``clk``, and 90 ps and 55 ps for ``clk_ring``. On the routed
top the tiles' registers take their clock within 15 ps of the top's mean
arrival (404 ps for ``clk`` at SS), and the tiles' clock pins lie within
5 ps of each other.

The SRAMs would join the tiles on one macro tree and take their clock well
ahead of their registers. Their clock pins therefore leave the clock net
before the tree is built and join it afterwards, each through a buffer of
its own that is fed two levels above the leaf buffer nearest to the pin.
An SRAM then takes its clock about 30 ps ahead of the registers that write
it. Its inputs need about 50 ps of hold, and this spares most of the hold
buffers that they would take, at the cost of setup on paths with over
300 ps in hand.

Behind the tree and again on global routes, the port budgets count from the
registers' mean arrival as the sign-off resolves it at each corner. OpenROAD
times the layout on the router's estimated wires, one session at SS and one
at FF, and writes each corner's constraints with every port delay as a plain
number. The repair then holds SS and FF as two modes with their own
constraints, and repairs setup and hold at both, with 5 ps of setup margin
and 10 ps of hold margin. The reset ports keep a buffer of their own through
every repair, since sign-off wants one at each port that switches.

Spare cells
-----------

Both levels carry islands of spare cells, so that a later functional fix
can be made in metal only. ``flow/spares/spares.tcl`` makes them in each
level's hook after global placement, once the scan chains are stitched, and
detailed placement legalizes them with the rest. The settings are in each
level's ``config.mk``. Each island holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Tile
     - Top
     - Inputs
   * - ``inv``
     - ``INVx1``
     - 2
     - 1
     - tie-low
   * - ``buf``
     - ``BUFx2``
     - 2
     - 1
     - tie-low
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 1
     - tie-high
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 1
     - tie-low
   * - ``aoi21``
     - ``AOI21x1``
     - 1
     - 1
     - tie-low
   * - ``oai21``
     - ``OAI21x1``
     - 1
     - 1
     - tie-high
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 1
     - tie-low
   * - ``mux``
     - ``AO22x1``
     - 1
     - 1
     - tie-low
   * - ``muxsel``
     - ``INVx1``
     - 1
     - 1
     - tie-low
   * - ``flop``
     - ``SDFHx1``
     - 1
     - 1
     - ``D``, ``SE``, ``SI`` tie-low; ``CLK`` on a gated leaf net (tile) or ``clk`` (top)
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     -
   * - cells per island
     -
     - 16
     - 12
     -

The kit has no 2:1 mux. An ``AO22`` with the island's ``muxsel`` inverter
on the select stands in for one. Every spare is RVT, because RVT leaks least
of the kit's three threshold voltages and a spare leaks for the whole life
of the chip before any fix uses it. A metal-only fix cannot change a cell's
threshold voltage later, so a path through a spare runs at RVT speed.

The gates, the ties and the two tie nets of each island are dont_touch, so
no repair resizes, buffers or removes them, and the threshold-voltage stage
skips them. The flop is not dont_touch, because the tree builder stops on a
dont_touch sink (ODB-0370). It is RVT already, which the threshold-voltage
stage never changes, since it only moves cells from SLVT to LVT and from
LVT to RVT.

At the top, the spare flop hangs on the root ``clk`` net, and the tree
builder gives it a leaf like any register. So it does at the tile in
release 1.3. In the flow after it, the tile's flop leaves the
clock net before the tree is built and, once the tree stands, joins the
nearest leaf net behind a clock gate (``flow/spares/spare_clocks.tcl``,
from the tile's hooks before and after the tree). On the free-running
clock, the tile's 20 spare flops were sinks that the tree builder had to
reach wherever their islands lay: the tree ahead of the gates grew from 53
to 59 buffers on the same placement, and their clock pins switched in
every cycle. Behind a gate they switch only in the gate's enabled cycles,
under 5% at the workload. Its ``SE`` and ``SI`` are tied low, so it joins
no scan chain. We first tied its clock low, which costs no clock power, but
the timer then reports an unclocked register, and the flow checks after
global placement fail on it. A fix that uses the flop moves its clock pin,
in metal, to the leaf net of the registers it joins, if that is another.

The islands stand on a grid over the area they serve, each at the middle of
the bounding box of the cells it covers in its grid cell. The island then
lies no farther from those cells than the middle of the grid cell would,
and a grid cell with nothing to cover gets none. Distances are straight lines between
cell centres and the middle of the island.

.. list-table::
   :header-rows: 1

   * - Level
     - Covered cells
     - Bound
     - Area
     - Grid
     - Half diagonal of a grid cell
   * - Tile
     - every register
     - 15 um
     - core, 74.52 x 89.37 um
     - 4 x 5, 18.63 x 17.87 um
     - 12.9 um
   * - Top
     - every cell of its own logic, in the band
     - 25 um
     - band, 336.56 x 94.90 um
     - 10 x 3, 33.66 x 31.63 um
     - 23.1 um

On the final layouts of release 1.3 the worst distance is 12.55 um on the
tile and 23.00 um at the top (``make tile-spares`` and ``make top-spares``,
``runs/release_1.3.rst``). Buffers are left out of the top's
logic. The flow adds them at ports and in repair, after the islands are
placed, and a fix can tap their nets at the logic on either side. Without
that rule a repair buffer in the strip under ``u_log`` lay 27.5 um from its
nearest island. The top's only cells outside the band are port buffers and
the tie cells of the tile edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Logic cells
     - Share
   * - Tile
     - 20
     - 320
     - 24,887
     - 1.3%
   * - Top
     - 28
     - 336
     - 8,402
     - 4.0%
   * - Chip, eight tiles and the top
     - 188
     - 2,896
     - 207,498
     - 1.4%

The tile's count is set by the 1 to 2% of its logic that we aim for. The
top's is set by the distance bound, because its logic lies thinly over the
whole band. A grid cell of the top that holds no logic after global
placement gets no island: in release 1.3 those were column 4, rows 1 and
2, so 28 of the 30 grid cells hold one.

Note that the spares count as placed cells, not logic cells. They are not in
the synthesized netlist, so the synthesized cell counts and the tile's
starting utilization of 52% leave them out, and every count of placed cells
includes them. On the tile they take 32.4 um2, 0.5% of the core.

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the bump grid. The
6,912 link nets between tiles are kept from the repairs, so that each stays
a single straight wire across its channel on the layer of its pins. A
buffer would pull the wire out of the channel and into the band.

Power grid of the top
---------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - the rows of the band and the strips
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the band and the strips
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the band and the strips
   * - M5, SRAM grid
     - vertical
     - 0.12
     - 3.0, from 2 um inside the SRAM
     - over each SRAM
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the whole die
   * - M8
     - horizontal
     - 1.6
     - 10
     - the whole die
   * - M9
     - vertical
     - 1.6
     - 10
     - the whole die

Each pair is a VDD strap and a VSS strap half a pitch apart. The vias are
placed as follows.

.. list-table::
   :header-rows: 1

   * - Connection
     - Where
     - Cut pitch (um)
   * - M1 to M2, M2 to M5
     - rows
     - as the platform
   * - M5 to M6
     - band, strips and over the SRAMs
     - as the platform
   * - M4 to M5
     - the SRAMs' M4 supply stripes
     - as the platform
   * - M6 to M7
     - band grid and the tiles' M6 supply straps
     - 0.08
   * - M7 to M8
     - whole die
     - 0.08
   * - M8 to M9
     - whole die
     - 0.114

The cut pitches of 0.08 and 0.114 um keep the stacked vias apart by the
deck's cut spacing, which the default arrays break.

The tiles' supply pins are their M6 straps above the reserved spine rows.
The M7 straps cross them and take vias at every crossing. The band's M5 and
M6 straps must not enter the channels, where the links cross on M6, nor the
tiles' reserved spine rows, where the top may route on M6. Blockages over
each tile row keep them out while the grid is built and are removed after
it.

The SRAM grid has M5 straps of its own, which stop 2 um short of the pin
edge. In the first trial a band M5 strap lay over the pin edge of ``u_hist``
and took no via.

Bumps
-----

The bumps stand on a 50 um pitch in a checkerboard of VDD and VSS: site
``(i, j)`` at ``(44.36 + 50 i, 20.03 + 50 j)`` um carries VDD when ``i + j``
is even. A pad is 16 um square. Every tile lies under two vertically adjacent
sites, one of each rail, with each pad wholly over the tile.

The M8 and M9 straps are aligned to the array: the VDD strap of a pair lies
2.5 um below or left of a site and the VSS strap 2.5 um above or right, so a
pad covers one whole strap and most of a second of each rail. Each pad is a
supply pin on the M9 straps of its rail under it, and feeds the IR analysis
at four points a strap, 4 um apart. The 36 sites give 144 source points a
rail.

The band height follows from the rows of the array. A pad must lie wholly
over a tile, so its site lies from 8 to 83.53 um above the tile's bottom
edge, and two rows 50 um apart fit only where the lower row is 8 to 33.53 um
up. The X row stands one tile height and one band height above the Z row, so
the offset of the rows between the two tile rows sets the spare margin.

.. list-table::
   :header-rows: 1

   * - Band height (um)
     - Spare margin of the pads (um)
   * - 90
     - 3.5
   * - 95
     - 6.0
   * - 100
     - 8.5

We take 95 um. The columns are symmetric about the die's centre, at the
offset that leaves the most margin: 13 um beyond the pad edge in every
tile.

.. list-table:: Bumps over each tile, in the tile's own coordinates
   :header-rows: 1

   * - Tile
     - VDD bump x, y (um)
     - VSS bump x, y (um)
     - Least margin (um)
   * - x0
     - 40.33, 27.45
     - 40.33, 77.45
     - 6.1
   * - x1
     - 55.66, 27.45
     - 55.66, 77.45
     - 6.1
   * - x2
     - 20.98, 77.45
     - 20.98, 27.45
     - 6.1
   * - x3
     - 36.31, 77.45
     - 36.31, 27.45
     - 6.1
   * - z0
     - 40.33, 77.53
     - 40.33, 27.53
     - 6.0
   * - z1
     - 55.66, 77.53
     - 55.66, 27.53
     - 6.0
   * - z2
     - 20.98, 27.53
     - 20.98, 77.53
     - 6.0
   * - z3
     - 36.31, 27.53
     - 36.31, 77.53
     - 6.0

Note that a Z tile, mirrored, sees its bumps reflected, so in its own
coordinates every tile has bumps at about y = 27.5 and 77.5 um. The
floorplan writes this map and the source list again on every run, and stops
if a tile is left without a pair.

IR drop
-------

The specification's limit for the top's share is 1.6% of 0.7 V at the
workload's power, counted from the bumps to the tiles' supply pins and the
band's cells. Before routing, with each tile at 5 mW, each SRAM at 1.5 mW
and the top's cells at an input activity of 0.1 (49.1 mW in all), the placed
grid drops 5.8 mV (0.83%) on VDD and 5.5 mV (0.78%) on VSS. The worst points
are band cells beside ``u_hist`` and the supply pins of ``u_tile_z0``. Since
the drop scales with the current, the grid holds the limit up to about 10 mW
a tile. This is an estimate until the tile's own power and a routed top are
known (``make top-ir``).

The routed top's sign-off run, with each tile at its measured 0.855 mW and
each SRAM at its typical figure plus 1.5 mW (16.21 mW in all), drops
4.48 mV (0.64%) on VDD and 3.96 mV (0.57%) on VSS, at the left end of the
band beside ``u_hist`` (``runs/grid_ufd_top.rst``). At 1.25 times the power
that is 0.80% against the top's 2.0%. These figures are estimates, since
the SRAMs have a typical view only.

Tile power grid
---------------

The tile's grid is built by ``flow/tile/pdn.tcl``. Its supply pins are the
M6 straps, which the top's M7 straps cross.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Note
   * - M1, M2
     - horizontal
     - 0.018 um
     - row
     - followpin rails, M1 to M2 vias at every rail
   * - M5
     - vertical
     - 0.408 um
     - 6.528 um a pair
     - VDD and VSS 3.264 um apart, 12 VDD and 11 VSS straps over the whole
       height, M2 to M5 via stacks at every crossing
   * - M6
     - horizontal
     - 0.288 um
     - 10.752 um a pair
     - 6 VDD and 5 VSS straps above the band, extended to the tile's edges
       as its supply pins

The reserved band along the spine edge (y from 0 to 30.51 um) has no M6
strap, pin or wire, so M5 alone carries the supply there. The M5 straps
cover 6.57% (VDD) and 6.02% (VSS) of the width, against the 3.5% a rail
that the band needs.

We sized the M5 straps for the band. We took its cells to draw a third of
the tile's current, spread evenly over the band and carried up M5 to the
lowest M6 strap over about 31 um. The drop is then about the current times
the sheet resistance times the length, divided by twice the coverage times
the width. At the planned 5 mW a tile (2.4 mA in the band) and about
0.46 ohm a square for M5, this gave about 3.8 mV at 6% coverage against the
tile's 5.6 mV share, which is 0.76 mV a milliwatt, and 4.9 mV at the 4.6%
of a narrower strap. We took the rails to add under 0.1 mV and M5 between
M6 straps under 0.3 mV, and left the via stacks out.

The release 1.0 sign-off run of the tile (commit 1b324c5) measured 0.855 mW
at the densest workload, and a worst drop of 2.00 mV on VSS and 1.48 mV on
VDD, both in the band (``runs/grid_ufd_tile.rst``). That is 2.34 mV a
milliwatt on VSS, three times the estimate. ``make grid-breakdown`` splits
each worst drop into the parts of the grid, from the run's own branch
currents and the routed layout (``runs/grid_breakdown_tile.rst``).

.. list-table:: Worst drop by part at 0.855 mW
   :header-rows: 1

   * - Part
     - VSS
     - VDD
   * - M1 and M2 rails
     - 0.90 mV, 45%
     - 0.38 mV, 25%
   * - M2 to M5 via stack
     - 0.12 mV, 6%
     - 0.06 mV, 4%
   * - M5 straps
     - 0.97 mV, 48%
     - 1.04 mV, 70%
   * - M5 to M6 vias
     - 0.01 mV
     - 0.01 mV
   * - Worst drop
     - 2.00 mV at ``u_ring.snapshot[9]``, (74.82, 16.74) um
     - 1.48 mV at ``clkbuf_leaf_16_clk``, (6.10, 4.05) um

The estimate missed the rails. Spread evenly, the band's current gives each
crossing of a VSS rail with a VSS strap about 0.75 uA, but the clock tree's
leaf buffers draw 35% of the tile's power, and the 30 busiest of them 5 to
12 uW each, from a single rail. The via stack at the worst VSS point carries
17 uA. There the leaf buffer ``clkbuf_leaf_34_clk`` and three registers draw
17.5 uA from the rail at y = 16.74 um, to the right of the last VSS strap
(x = 70.236 um). The VSS straps stop 5.4 um short of the core's right edge
(VDD 2.1 um), so all of that current flows to that one strap. The rail pair
of M1 and M2, 18 nm wide each, has 27.9 ohm/um, so 17.5 uA over the 1.6 um
to the buffer drop 0.80 mV, and the registers further out add 0.14 mV.

The M5 part came out larger than planned as well, for two reasons:

- The M6 pattern starts with VDD, so the lowest VSS strap lies at
  y = 36.95 um, and VSS runs 35.9 um on M5 below it, against 30.5 um for
  VDD.
- The cells below the lowest VSS strap draw 45% of the tile's power, not a
  third (39% below the lowest VDD strap).

With these causes in, the estimate for VSS comes within 3% of the run.

.. list-table:: VSS drop a milliwatt of tile power, in mV
   :header-rows: 1

   * - Part
     - Plan
     - With the causes in
     - Measured
   * - M5 straps
     - 0.76
     - 1.19
     - 1.13
   * - M1 and M2 rails
     - under 0.02
     - 1.10
     - 1.06
   * - M2 to M5 via stack
     - not counted
     - 0.11
     - 0.14
   * - M5 to M6 vias
     - not counted
     - 0.01
     - 0.01
   * - Worst drop
     - 0.76
     - 2.41
     - 2.34

The M5 figure is the plan's formula with 45% of the current over 35.9 um
of the 11 VSS straps (0.103 ohm/um together). The rail figure is the
0.94 mV of the rail at the worst point, divided by 0.855 mW. The stack figure takes the 17 uA
of the worst point's stack through its 11, 8 and 7 cuts (5.4 ohm). On VDD
the same formula gives 0.80 mV a milliwatt for M5 against 1.21 measured,
because the strap at x = 8.22 um takes 70% of its current in the lowest
9.5 um, along the spine edge, where the formula assumes an even spread.

The grid itself is built as planned. Every rail crossing has its via stack,
and every M5 strap its vias to each M6 strap above the band. The drop scales
with the power as long as the workload keeps its distribution. The tile's
share of 1.0% at 1.25 times the power (5.6 mV at 1.0 times) then holds on
VSS up to 5.6 / 2.34 = 2.4 mW a tile, 2.8 times the measured power, and on
VDD up to 3.2 mW. The planned 5 mW would drop 11.7 mV on VSS. A VSS strap
near the core's right edge, or half the M5 pitch in the band, would shorten
the rails at the heavy cells. Either is a grid change and needs a full
sign-off.
