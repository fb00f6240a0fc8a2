Integration notes
=================

These notes are for the chip team that places ``ufd_top`` and for anyone who
reuses ``ufd_tile``. The behaviour at the ports is in :doc:`interface`, and the
floorplan and grid in :doc:`floorplan`.

Hand-off
--------

``make handoff`` collects the views of both levels after ``make signoff``
and reads each back. They land in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
     - Made by
   * - GDS
     - ``ufd_tile.gds``
     - ``ufd_top.gds`` (tiles merged)
     - each level's flow
   * - LEF
     - ``ufd_tile.lef``
     - ``ufd_top.lef``
     - the final database, the tile's with its M6 opened over the band
   * - Liberty
     - ``ufd_tile_ss.lib``, ``_tt``, ``_ff``
     - ``ufd_top_ss.lib``, ``_tt``, ``_ff``
     - one corner a session, from constraints without input drivers; the
       tile's in OpenROAD on the sign-off's extraction, with every port and
       the minimum period checked against the flat tile within 5 ps at SS
       and FF (``make tile-view-check``), the top's from its final database
       with its own extraction
   * - Netlist
     - ``ufd_tile.v``
     - ``ufd_top.v``
     - the sign-off run
   * - Parasitics
     - ``ufd_tile_ss.spef``, ``_tt``, ``_ff``
     - ``ufd_top_ss.spef``, ``_tt``, ``_ff``
     - the sign-off run
   * - Constraints
     - ``ufd_tile_func.sdc``, ``ufd_tile_shift.sdc``
     - ``ufd_top_func.sdc``, ``ufd_top_shift.sdc``
     - the sign-off's database, by ``scripts/handoff_sdc.tcl``

The kit has one set of RC rules, so a level's three SPEF files are the
same. The timing views are written without the drivers that the
constraints put on the inputs and clocks (``SDC_WITHOUT_DRIVERS``), so that
the parent's own drivers are not counted twice. Each Liberty view is read
back by the timer with both LEFs, in a session of its own, and must carry
exactly the LEF's signal pins. Each GDS is read back by the layout viewer
and must have the LEF's outline as its top cell.

Constraints
-----------

Two kinds of SDC exist, and only one of them is handed off:

- ``constraints/ufd_tile.sdc`` and ``constraints/ufd_top.sdc`` are the
  flow's and the sign-off's constraints. They take the mode from
  ``SIGNOFF_MODE`` and source the sign-off's helper file
  (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` ties every port
  budget to a register near the mean clock arrival with
  ``-reference_pin``. A timer without that file cannot read them, so they
  stay in the repository.
- ``build/handoff/LEVEL_MODE.sdc`` (``func`` and ``shift``) are written for
  the chip team's timer. They hold only SDC commands with plain numbers: no
  procedures, variables, environment or ``source``. Sections and comments
  follow the constraints, and each file's header names its scripts, the
  database and parasitics with their checksums, the commit and the corners.

We resolve each port delay in OpenROAD on the sign-off's final database and
parasitics, with the constraints read exactly as the sign-off reads them,
one session for each mode and corner. A delay with a reference pin counts
from that register's clock arrival, and the timer takes the late arrival for
``-max`` and the early one for ``-min``. The hand-off value is therefore the
budget plus that arrival for an input and the budget minus it for an
output, with ``-clock`` alone. ``-max`` delays come from the SS session,
where setup is signed off, and ``-min`` delays from the FF session, where
hold is signed off. The reference registers and their arrivals are listed
in each header. As an example, the tile's link inputs carry a 250 ps budget
and the reference register's late arrival at SS is 240.6 ps, so the
functional file gives them ``-max 490.643``.

The files are exact for setup at SS and hold at FF. Setup at FF and hold at
SS read the budgets against the other corner's arrival (the tile's mean
``clk`` arrival is 221 ps at SS and 118 ps at FF), so they are not sign-off
figures. The clocks must be
propagated, as the files set, and the input drivers and output loads are
those of a level timed alone. Where the chip times a level inside its
parent, the parent's own drivers replace them.

The kit's clock gate (``ICGx1``) has a falling-only arc from ``CLK`` to
``GCLK`` whose ``when`` condition turns its default arc off. A gate held open
by ``scan_en`` then passes no rising edge in OpenSTA, and the registers behind
it go unclocked in shift mode. We read copies of the kit's sequential
libraries without that condition, as the sign-off does. With the kit's own
files the tile's hold slack in shift mode at FF reads 11.638 ps against the
sign-off's 9.430 ps.

``make handoff-sdc-check`` (run by ``make handoff-check``) reads each file in
OpenSTA with the hand-off netlist, the SPEF of the corner, the kit's Liberty
and, for the top, ``fakeram_256x128.lib`` and the tile's hand-off Liberty.
Setup slack at SS and hold slack at FF must be within 1 ps of the sign-off's
figures for that mode (``setup_slack_MODE_SS_ns`` and
``hold_slack_MODE_FF_ns`` in ``build/signoff/LEVEL/report.json``). A missing
file, figure or value fails the check. ``make handoff-sdc-check-fault``
raises one input budget of a copy by 50 ps and must see the read-back fail.
The figures of release 1.0 are in ``runs/handoff_sdc.rst``.

Tile instances
--------------

The top places eight copies of one tile. Each copy is told where it stands by
constant inputs that the top ties:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``spine_strip``
     - ``link_l_boundary``
     - ``link_r_boundary``
     - Orientation
   * - ``u_tile_x0``, ``u_tile_z0``
     - 0
     - 1
     - 0
     - X row as drawn, Z row mirrored about the x axis
   * - ``u_tile_x1``, ``u_tile_z1``
     - 1
     - 0
     - 0
     - as above
   * - ``u_tile_x2``, ``u_tile_z2``
     - 2
     - 0
     - 0
     - as above
   * - ``u_tile_x3``, ``u_tile_z3``
     - 3
     - 0
     - 1
     - as above

``link_r_out`` of one tile drives ``link_l_in`` of the next in its row, and
``link_l_out`` drives ``link_r_in`` back. Equal bus indices face each other
across the 8 um channel, so the link wires run straight. The link inputs of a
boundary side are ignored and are tied to 0.

Tile pin order
--------------

``make pin-order`` reads the tile's handed-over LEF
(``build/tile/views/ufd_tile.lef``) with ``scripts/tile_pin_order.tcl`` and
writes ``doc/tile_pin_order.txt``. It lists every pin shape on each edge,
with its layer and its offset along the edge, as drawn and as mirrored in
the Z row, and a summary by bus. The full order is in that file. The table
below is taken from it for the tile as drawn (X row), 76.68 x 91.53 um.
Offsets are to the centre of each pin: along the left and right edges from
the lower end, and along the bottom and top edges from the left end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order of offset
     - Layer
     - Offsets (um)
   * - Left
     - ``link_l_boundary`` (tied)
     - M4
     - 1.308
   * - Left
     - ``link_l_in[0]``, ``link_l_out[0]`` to ``link_l_in[130]``,
       ``link_l_out[130]``, in turn
     - M4
     - 1.404 to 30.684
   * - Left
     - ``link_l_in[131]``, ``link_l_out[131]`` to ``link_l_in[575]``,
       ``link_l_out[575]``, in turn
     - M4 (537 pins) and M6 (353 pins)
     - 30.740 to 90.132
   * - Right
     - ``link_r_boundary`` (tied)
     - M4
     - 1.308
   * - Right
     - ``link_r_out[0]``, ``link_r_in[0]`` to ``link_r_out[130]``,
       ``link_r_in[130]``, in turn
     - M4
     - 1.404 to 30.684
   * - Right
     - ``link_r_out[131]``, ``link_r_in[131]`` to ``link_r_out[575]``,
       ``link_r_in[575]``, in turn
     - M4 (537 pins) and M6 (353 pins)
     - 30.740 to 90.132
   * - Bottom (spine)
     - ``spine_rst``
     - M5
     - 2.556
   * - Bottom (spine)
     - ``spine_strip[0:1]`` (tied)
     - M5
     - 3.516 to 4.572
   * - Bottom (spine)
     - ``spine_cmd[0:2]``
     - M5
     - 6.204 to 8.892
   * - Bottom (spine)
     - ``spine_det_valid``
     - M5
     - 9.948
   * - Bottom (spine)
     - ``spine_det[0:9]``
     - M5
     - 10.908 to 22.620
   * - Bottom (spine)
     - ``clk``
     - M5
     - 23.676
   * - Bottom (spine)
     - ``spine_changed``, ``spine_active``, ``spine_flip_valid``
     - M5
     - 25.308 to 27.324
   * - Bottom (spine)
     - ``spine_flips[0:26]``
     - M5
     - 29.052 to 61.884
   * - Bottom (spine)
     - ``spine_volume[0:9]``
     - M5
     - 62.844 to 74.556
   * - Top (far)
     - ``ring_rst``, ``ring_sdi``, ``ring_capture``, ``ring_update``
     - M5
     - 3.996 to 18.972
   * - Top (far)
     - ``clk_ring``
     - M5
     - 23.580
   * - Top (far)
     - ``ring_sdo``, ``scan_en``
     - M5
     - 28.764, 33.372
   * - Top (far)
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``,
       in turn
     - M5
     - 38.556 to 72.444

Bus bits rise with the offset. Along the left and right edges every pin in
the reserved band (y under 30.51 um) lies on M4. Above it M4 and M6 pins
alternate irregularly, so the listing gives each bit's layer pin by pin. A
pin and its partner across the channel lie at the same offset and on the
same layer: ``link_r_out[b]`` faces the next tile's ``link_l_in[b]`` and
``link_r_in[b]`` its ``link_l_out[b]``. On the spine edge the inputs lie
left of ``clk`` and the outputs right of it.

In the Z row, mirrored about the x axis, a pin at y lies at 91.53 - y. The
left and right edges keep their pins in reverse order: the boundary inputs
lie at the upper end (90.222 um), bit 575 at the lower end, and the M6 link
pins between 1.398 and 60.790 um, away from the reserved band, which now
lies along the top edge. The bottom and top edges swap at the same x
offsets, so the spine pins and ``clk`` lie on the top edge, facing the top's
logic, and the ring and scan pins on the bottom edge, facing the die edge.

The supply pins are not in the order. They are the 11 M6 straps (6 VDD, 5
VSS) from y = 31.428 to 85.476 um as drawn, which run the full width of the
tile and reach both side edges between the M6 link pins. The listing gives
them at its end.

Resets
------

Both resets are asserted asynchronously at the top ports (``rst_n``,
``rst_ring_n``, active low) and released through a reset synchronizer in
each domain. Each tile receives registered copies (``spine_rst`` on
``clk``, ``ring_rst`` on ``clk_ring``). While the core is in reset, and
until it holds a configuration, stream words are discarded, and
``corr_valid`` is 0 from the second rising edge of ``clk`` after ``rst_n``
falls. The ring shifts and acts on its strobes from the fourth rising edge
of ``clk_ring`` after ``rst_ring_n`` rises. :doc:`interface` gives the
full rules.

Clocks
------

The top's clock tree is balanced against the tiles' clock-pin latency as
the tile's Liberty view gives it. The mean clock arrival at each level's
registers, from its own clock port, as sign-off measured it on the final
layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``ufd_tile``
     - ``clk``
     - 221 ps
     - 154 ps
     - 118 ps
   * - ``ufd_tile``
     - ``clk_ring``
     - 99 ps
     - 73 ps
     - 58 ps
   * - ``ufd_top``
     - ``clk``
     - 416 ps
     - 300 ps
     - 233 ps
   * - ``ufd_top``
     - ``clk_ring``
     - 359 ps
     - 256 ps
     - 198 ps

Timed flat, the tiles' link registers take their clock within 13 ps of
each other between neighbours at SS and 6 ps at FF (``make
check-targets``), against the 60 ps that the merge path allows.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers,
so a parent that balances its tree to that arrival can use the figures as
they stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``ufd_tile``
     - ``link_l_in``, ``link_r_in``
     - 20, 250 ps
     -
   * - ``ufd_tile``
     - ``link_l_out``, ``link_r_out``
     -
     - 0, 1,050 ps
   * - ``ufd_tile``
     - spine inputs and the boundary ties
     - 20, 450 ps
     -
   * - ``ufd_tile``
     - spine outputs
     -
     - 0, 800 ps
   * - both
     - ring ports
     - 0, 4 ns
     - 0, 4 ns
   * - both
     - ``scan_in``, ``scan_out``
     - 0, 40% of the period
     - 0, 40% of the period
   * - ``ufd_top``
     - ``syn*_valid``, ``syn*_data``
     - 0, 560 ps
     -
   * - ``ufd_top``
     - ``corr_ready``
     - 0, 625 ps
     -
   * - ``ufd_top``
     - ``corr_valid``, ``corr_data``, ``corr_overrun``
     -
     - 0, 625 ps

The reset ports are bounded to one period of their own clock, and carry no
hold check because the synchronizer releases the reset.

Bumps
-----

The top's M9 carries a 50 um checkerboard of 16 um bumps, VDD and VSS
alternating. Exactly one VDD and one VSS bump stand over each tile (``make
check-targets``), so each tile draws on the bumps above it. The map and its
feed points are written by ``flow/top/bumps.tcl`` into
``signoff/ufd_top_bumps.toml``, and :doc:`floorplan` gives the positions.

Power
-----

The tile's supply pins are its M6 straps outside the reserved band. The top
lands M7 straps on them and carries the bump array on M8 and M9. The static
drop limit of 3% of 0.7 V at 1.25 times the workload's power is shared as
1.0% for a tile and 2.0% for the top. At 1.0 times the power these are 0.8%
and 1.6%, which are the limits each level's sign-off run applies.

Each level's sign-off run takes the power from the bench's densest-syndrome
workload at the typical corner, and the drop from the real supply pins or
bumps. ``scripts/grid_report.py`` reads that run and gives the figures at
1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD, 1.25 times
     - VSS, 1.25 times
     - Share
     - Worst point
   * - ``ufd_tile``
     - 0.550 mW
     - 0.234%
     - 0.217%
     - 1.0%
     - in the reserved band (M5 alone), at a clock leaf buffer
   * - ``ufd_top``
     - 13.61 mW (estimate)
     - 0.799% (estimate)
     - 0.691% (estimate)
     - 2.0%
     - beside ``u_hist`` at the left end of the band

Together the levels drop 1.03% of 0.7 V on VDD and 0.91% on VSS at 1.25
times the power, against 3% (an estimate, through the top's share). The
top counts each tile with its own run's power and adds 1.5 mW to each
SRAM's own figure, so its drop near the SRAMs is read high. Details and drop maps are in ``runs/grid_ufd_tile.rst`` and
``runs/grid_ufd_top.rst``.

Spare cells
-----------

Both levels hold islands of spare cells for a fix in metal only. The mix,
the grid and the count are in :doc:`floorplan`. Every spare is named
``spare_COLUMN_ROW_KIND_INDEX``, such as ``spare_2_3_nand2_1``, and each
island's ties are ``spare_COLUMN_ROW_tiehi`` and ``_tielo`` on the nets
``spare_COLUMN_ROW_high`` and ``_low``. Columns count from the left and
rows from the bottom of the area the islands serve (the tile's core, the
top's band), in the level's own coordinates. In the Z row of tiles, which
is mirrored about the x axis, row 0 therefore lies at the tile's top edge.

``make tile-spares`` and ``make top-spares`` check the final DEF of their
level and write the table of its spares to ``build/tile/spares.txt`` and
``build/top/spares.txt``: name, kind, cell, lower-left corner in um, and
orientation. The check fails where a register of the tile lies more than
15 um, or a cell of the top's logic (buffers left out) more than 25 um, from
the middle of its nearest island. ``make tile-spares-3_place`` and ``top-spares-3_place``
check a stage's DEF alike. The tile's floorplan check
(``scripts/check_floorplan.tcl``, run by CI and ``make tile-check``) holds
every spare input on its own island's ties, the gates and ties dont_touch,
the flop free of it and outside the scan chains.

A fix that uses a spare works as follows:

- Clear dont_touch on the spare and on each tie net that loses or gains a
  pin, since the database refuses to move a pin of a dont_touch cell
  (ODB-0369, ODB-0370) or on a dont_touch net (ODB-0372, ODB-0373).
- Move the inputs from the tie nets to the new nets and connect the output.
  Inputs that the fix does not need stay tied.
- For a mux, the select goes to ``A2`` of the ``AO22`` and to the input of
  the island's ``muxsel`` inverter, whose output drives ``B2``. ``A1`` is
  then the input taken when the select is 1, and ``B1`` the other.
- The spare flop is already on a clock leaf: at the tile a leaf net behind a
  clock gate, at the top a leaf of the free-running tree. Its ``D`` moves,
  and at the tile its ``CLK`` moves to the leaf net of the registers it
  joins, if that is another. ``SE`` and ``SI`` stay tied low, unless the
  fix also puts the flop into a chain.
- Reroute only the nets whose pins changed, as the ECO stage does
  (``flow/eco/repair.tcl``), and run the sign-off on the result.

Estimates
---------

The SRAMs have a typical-only timing and power view. Every figure that
touches them is an estimate: paths into and out of ``u_hist`` and
``u_log``, the top's power and its drop, and the top's Liberty arcs that
pass through the SRAMs. The tile holds no SRAM, so its figures are not
estimates.
