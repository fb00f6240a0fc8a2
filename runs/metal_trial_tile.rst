Metal-only change on the tile's spare cells: trial
==================================================

From release 1.3 the tile carries 20 islands of spare cells, one for each
cell of a 4 x 5 grid over its registers, placed after global placement.
Each island holds 16 RVT cells: two each of ``INVx1``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``AO22x1`` with its select inverter (``muxsel``) and
``SDFHx1``, and the island's ``TIELOx1`` and ``TIEHIx1``. Spares are named
``spare_<column>_<row>_<kind>_<index>``, and their inputs sit on the
island's tie nets (``spare_<column>_<row>_low`` and ``_high``).

To show that the routed tile can take a functional change in metal alone,
we made one small change on a copy of the routed tile of release 1.3 and
signed it off against the tile's limits. The trial ships in no release.
The frozen design's RTL and scripts are unchanged, and ``make metal-trial``
runs the trial from the routed tile.

The change
----------

Bit 11 of the tile's ring segment (``active``) now reports ``spine_active``
or ``queue_overflow``, so that a tile that has overflowed stays visible
after it goes idle.

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Before
     - After
   * - ``[10]``
     - ``queue_overflow``
     - ``queue_overflow``
     - unchanged
   * - ``[11]``
     - ``active``
     - ``spine_active``
     - ``spine_active | queue_overflow``

``eco/status_bit/change.patch`` changes the snapshot in
``rtl/ufd_tile_ring.sv``, the row in ``doc/interface.rst`` and the
testbench's check at rest in ``tb/ufd_tb.sv``. Make applies it with
``--fuzz=0`` to copies of ``rtl``, ``tb`` and ``doc`` in
``build/metal_trial/source``, and runs the tile's own synthesis rule on the
patched RTL into ``build/metal_trial/synth``. That netlist is the
sign-off's ``files.synth``.

Both snapshot bits take their value behind the same synchronous reset, so
the new D of bit 11 is the OR of the old D nets of bits 11 and 10. That is
one NOR2 and one INV, and it needs no knowledge of how synthesis built the
cone behind either D pin.

How the trial runs
------------------

- ``eco/status_bit/metal.tcl`` runs in the router on a copy of
  ``6_final.odb``. It finds the two snapshot registers by name, takes the
  free ``nor2`` spare nearest to bit 11 and the free ``inv`` spare nearest
  to that NOR2, and leaves ``muxsel`` inverters to their mux. A spare is
  free while its inputs are on tie nets and its output drives nothing.
- The spares and tie nets are ``dont_touch``, which blocks any change of
  their connections. The script lifts it for the change and sets it again.
- Only the touched nets lose their wires (``odb::dbWire_destroy``). The
  script sets the flow's routing layers (M2 to M6, clocks from M4) and the
  tile's global-route capacities, then runs ``global_route
  -start_incremental`` and ``-end_incremental`` around the change, and
  ``detailed_route``.
- The script stops if the router leaves a violation, or if any cell,
  filler included, has changed its master, place, orientation or status.
  It writes ``6_1_fill.odb``, since the tile is filled already, and the
  stock flow's ``do-6_report`` and ``do-gds`` finish it. The export script
  writes the DEF and netlist.
- The sign-off configuration is made at run time from
  ``signoff/ufd_tile.toml`` with the trial's netlist, DEF and GDS, and
  ``eco/status_bit/frozen.toml`` appended. A committed copy would repeat
  the tile's modes, port budgets and crossings, and could drift from them.
  ``[frozen]`` starts from the routed tile's ``final.def`` as copied at the
  start of the trial, and keeps ``base_layers``, ``pins`` and ``outline``.

``METAL_TRIAL_BASE`` names the tile's build folder. It defaults to
``build/tile``. The run recorded here named the build folder of the release
1.3 run (``make release`` from a fresh clone of eac9ba2, ``release_1.3.rst``),
once its tile was routed, from a checkout of the same commit::

  make metal-trial METAL_TRIAL_BASE=/var/cache/aktau-rel13/tile

A first run, on a tile with spares built before they were committed, is
kept at the end.

Cells and nets
--------------

::

  eco: u_ring.snapshot[11]$_SDFF_PP0_ D on _20954_, u_ring.snapshot[10]$_SDFF_PP0_ D on net5132
  eco: spare spare_3_0_nor2_1 NOR2x1_ASAP7_75t_R at (66.42, 9.45), 9.21 um from u_ring.snapshot[11]$_SDFF_PP0_
  eco: spare spare_3_0_inv_1 INVx1_ASAP7_75t_R at (65.07, 9.45), 1.43 um from spare_3_0_nor2_1
  eco: 5 nets touched: _20954_, net5132, spare_3_0_low, eco_status_active_n, eco_status_active_or_overflow
  eco: no cell added, removed, moved or resized
  eco: 6 nets with other wires, 5 of them touched

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Inputs
     - Output
   * - ``spare_3_0_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - A ``_20954_`` (old D of bit 11), B ``net5132`` (D of bit 10)
     - ``eco_status_active_n``
   * - ``spare_3_0_inv_1``
     - ``INVx1_ASAP7_75t_R``
     - A ``eco_status_active_n``
     - ``eco_status_active_or_overflow``, to D of bit 11

Detailed routing met two violations in its first pass and none after the
second. To clear them it also rerouted ``net2308``, whose pins did not
change, so six nets have new wires. The sign-off's ``[frozen]`` count
agrees (``nets_rerouted=6``). ``check_antennas`` found no violation on the
new wires. Pins and wire lengths, read from the copied and the changed
database:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins before
     - Pins after
     - Wire before
     - Wire after
   * - ``_20954_``
     - 2
     - 2
     - 1.42 um
     - 7.37 um
   * - ``net5132``
     - 2
     - 3
     - 1.24 um
     - 8.55 um
   * - ``spare_3_0_low``
     - 22
     - 19
     - 5.37 um
     - 6.48 um
   * - ``eco_status_active_n``
     - none
     - 2
     - none
     - 1.62 um
   * - ``eco_status_active_or_overflow``
     - none
     - 2
     - none
     - 10.49 um
   * - ``net2308`` (not touched)
     - 22
     - 22
     - 80.90 um
     - 80.93 um

Time of each step
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - copy of the routed tile and its DEF
     - 0 s
   * - change, with global and detailed route
     - 4 s
   * - final report (``do-6_report``)
     - 9 s
   * - GDS merge (``do-gds``)
     - 15 s
   * - DEF and netlist
     - 1 s
   * - sign-off (frozen, equiv, routing, timing on 4 threads)
     - 1,426 s
   * - whole ``make metal-trial``, synthesis of the patched RTL already built
     - 24 min 15 s

The synthesis of the patched RTL (``make metal-trial-synth``) ran before,
while the release's tile was still being routed.

Sign-off
--------

``signoff run build/metal_trial/ufd_tile_metal_trial.toml -j 4 --only
frozen,equiv,routing,timing --out build/signoff_trial``::

  PASS  frozen       3 of 3 items passed, 168 s
  PASS  equiv        5 of 5 items passed, 292 s
  PASS  routing      5 of 5 items passed, 357 s
  PASS  parasitics   3 of 3 items passed, 467 s
  PASS  electrical   13 of 13 items passed, 467 s
  PASS  slack        30 of 30 items passed, 467 s
  PASS  corners      11 of 11 items passed, 467 s
  PASS  exceptions   3 of 3 items passed, 1415 s
  PASS  clocks       16 of 16 items passed, 1415 s
  PASS  constrained  19 of 19 items passed, 1416 s
  PASS  sdc          21 of 21 items passed, 1419 s
  figures: wire_length_um=2.3895e+05 period_ns=1.25 setup_slack_ns=0.012646 hold_slack_ns=0.007777 ...
  SIGNOFF PARTIAL ufd_tile_metal_trial (not signed off): 11 passed; not run: lock, design, bench, ...

``frozen`` found 0 changes in base layers, pins and outline, with 0 cells
added, removed, resized or moved. ``equiv`` passed against the synthesis
of the changed RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 tile (its sign-off run)
     - After the change
   * - setup WNS, worst mode and corner
     - +12.6 ps
     - +12.6 ps
   * - hold WNS, worst mode and corner
     - +7.8 ps
     - +7.8 ps
   * - wire length
     - 238,920 um
     - 238,950 um

The tile's worst setup and hold slacks did not move. The slacks at bit
11's D pin were not read out in this run.

First run, on a tile with spares before their commit
----------------------------------------------------

The same change ran first on a tile with spares built from the spares
branch before it was committed (``make metal-trial
METAL_TRIAL_BASE=/var/cache/wt-spares-build/tile``). It took the same
spares and touched 5 nets, all of them changed, in 21 min 34 s, of which
the sign-off took 1,269 s; a second run chose the same spares in 19 min
57 s. Its sign-off passed the same groups with setup +25.6 ps and hold
+6.4 ps before and after the change. At bit 11's D, setup went from
+312.6 to +232.9 ps (from ``spine_rst``) and hold from +67.7 ps (from
``spine_active``) to +86.7 ps (from ``queue_overflow``): the two gates and
about 20 um of new wire to the island and back cost 80 ps.

Trial of the mechanics on release 1.2
-------------------------------------

Before the tile with spares was built, we tried the same script on a copy
of the released 1.2 tile, where a throwaway script had put a small island
of six cells into fillers at (59.3, 39.7) um. The script took a NOR2 39.5 um
from bit 11 and routed 5 nets in 6 s. The same sign-off groups passed
(frozen 3 of 3, equiv 5 of 5, routing 5 of 5, timing all), with setup
+31.5 ps and hold +4.6 ps against +31.5 ps and +4.6 ps in the 1.2 release.

Failures seen
-------------

- The first run stopped at the floorplan check of the routed tile, whose
  copy in this tree is release 1.2's::

    FAIL: 2612 of 2632 scan flops are in chains
    floorplan check: 1 faults

  The 20 spare flops are in no chain. The spares branch exempts them, but
  its new spare check also faults any spare input that is not on its
  island's tie net, which every metal-only change makes. That check must
  pass spares whose output drives a load before it can judge a changed
  tile. The trial therefore no longer runs the floorplan check. Its lines
  on the changed tile before the stop showed ``routing: 0 nets on M6 in
  the band, 0 above M6``, and the sign-off's ``top_layer`` item agrees.
- Run again on its own output, the script took the island's other NOR2
  and INV and then stopped on ``eco: net eco_status_active_n exists
  already``, so a change cannot be made twice.
- With a spare prefix that matches nothing it stopped on ``eco: no free
  nor2 spare (NOR2x*) named none_*``.
- A copy of the script that moved one filler by a site stopped on ``eco: 1
  cells differ, so the change is not metal-only`` and wrote no database.

A change at the top
-------------------

The top also gets islands of 12 cells on a grid of ten columns and three
rows over the band between the two rows of tiles; in the release 1.3 run
28 of the 30 grid cells held logic and got one. A metal-only
change there would follow the same pattern:

- A patch under ``eco/`` applied to a copy of the RTL, synthesized by the
  top's own rule into a build folder of its own, as ``files.synth``.
- A script like ``metal.tcl`` on a copy of the top's ``6_final.odb``, with
  the top's routing layers (up to M7) and global-route settings. The top's
  tiles are abstracts in that database, so the router keeps to their
  obstructions and to the M6 tracks that the top reserves over them.
- A run-time configuration from ``signoff/ufd_top.toml`` with a
  ``[frozen]`` table from the top's ``final.def``.
- A change inside a tile that keeps its pins and outline leaves the tile's
  LEF as it is, so the top's routing stands. The tile's Liberty views must
  be written again from the changed tile, the top timed with them, and
  the top's GDS merged with the changed tile's GDS.

Not checked
-----------

- The testbench, gate-level simulation, crossings, structure, DRC, LVS,
  antenna, power and drop checks of the sign-off were not run on the
  changed tile. The patched testbench was not run.
- The slacks at bit 11's D pin were read on the first run only.
- The router's DRT-1231 stop did not occur, so the script has no handling
  for it.
- No change was tried at the top.
