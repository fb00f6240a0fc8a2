Tile power and cells: attempts after the release 1.3 run
========================================================

Release 1.3 (``release_1.3.rst``) signs off the tile at 0.626 mW at the
workload and 31,492 placed cells, 31,172 without its 320 spares. Its aims
were at most 0.550 mW, spares included, and at least 1,500 cells fewer
than 1.2's 32,122 without the spares, that is at most 30,622. The runs
below were made beside the release run, each in a worktree and build folder
of its own, from the release's commit with the changes named. None of them
is in release 1.3.

Where the tile's power went
---------------------------

``make power-breakdown-tile`` on the release run against 1.2:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.2
     - 1.3
   * - clock tree ahead of the gates (buffers)
     - 0.214 (49)
     - 0.272 (61)
   * - clock trees behind the gates (buffers)
     - 0.040 (136)
     - 0.045 (148)
   * - spare cells
     - none
     - 0.019
   * - leakage of the standard cells
     - 0.083
     - 0.071

The 0.019 mW of the spares is the internal power of the 20 spare flops'
clock pins, which switch in every cycle on the free-running clock. The tree
builder made 207 clock buffers for the tile's ``clk`` in the release run,
against 183 in 1.2, for 2,607 sinks against 2,587.

Attempt 1: spare flops behind a clock gate before the tree
----------------------------------------------------------

Recorded in ``integration_1.3.rst``: with the spare flops on the gate of
the last queue entry before the tree was built, the spares drew nothing,
but the tree ahead of the gates grew from 61 to 100 buffers and the tile
drew 0.741 mW. Not taken.

Attempt 2: spare flops off the tree, on gated leaves after it
-------------------------------------------------------------

``flow/spares/spare_clocks.tcl`` takes the 20 spare flops off ``clk`` in
the hook before the tree, and joins each, in the hook after the tree and
ahead of timing repair, to the leaf net behind a clock gate that has the
register nearest to it. The gates reached are the layers' growth, identity
and parity gates, enabled in 0.6 to 4.8% of cycles at the workload. The
flops lay 0.4 to 3.8 um from a register of their net. The tree builder then
saw the same 2,587 sinks as in 1.2.

On the release run's placement (the ``3_place`` database of the integration
run of ``integration_1.3.rst``, byte for byte the release run's, copied, and
the tree and all after it run again), the tree ahead of the gates had 53
buffers at ``4_cts`` against 59 in the release run and 47 in 1.2, and the
tree builder made 196 buffers in all against 207 (183 in 1.2). So the spare
flops account for 6 of the 12 buffers that the tree ahead of the gates
gained; the rest follows the placement, which the islands change.

The layout was finished with the threshold-voltage change of the next
section and signed off up to the power group (the rest of the run was
stopped for want of cores):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Attempt 2
   * - Tile power at the workload, TT
     - 0.626 mW
     - 0.601 mW
   * - spare cells
     - 0.019 mW
     - 0.001 mW
   * - clock buffers, all (count)
     - 0.317 mW (209)
     - 0.310 mW (198)
   * - leakage
     - 0.071 mW
     - 0.077 mW
   * - hold buffers added by the ECO stage
     - 0
     - 312
   * - setup at SS, func
     - +12.6 ps
     - +4.0 ps
   * - hold at FF
     - +7.8 ps
     - +7.5 ps

The routed tile came to the threshold-voltage stage with 2.3 ps of hold at
FF, on scan inputs, against 7.8 ps in the release run, and the ECO stage's
312 hold buffers took setup down to +4.0 ps, under the +10 ps that the tile
must keep. The power fell by 0.025 mW, not the 0.08 mW estimated from the
spares alone. Not taken alone; the change is kept in attempt 3.

The threshold-voltage stage's timing
------------------------------------

The stage's worst slack read -1100.3 ps after one move in the integration
run. Run again on the routed tile of attempt 2 with a report after each
batch that went back, the timer read the worst setup slack as -768.1 ps
once a batch of 2,783 cells had been swapped and swapped back. The worst
vertex was the enable of ``u_spine.u_detector_gate``, whose full path
report gave +573.8 ps, and whose input delay counts from a register's clock
pin. After ``sta::arrivals_invalid`` the worst slack read +12.1 ps, as
before the batch. The incremental update had left stale arrivals, so that
batch and every batch after it were refused, and the move from SLVT to LVT
ended with 2,767 cells untried.

``flow/eco/vt_choose.tcl`` now finds all arrivals again before every slack
that it reads. On the same routed tile the move from SLVT to LVT then took
2,240 cells in 5 batches with none untried, against 1,935 in 31 batches,
and the stage saved 0.0181 mW of leakage at TT (0.0779 to 0.0597 mW),
against 0.0117 mW in the release run.

Two more faults showed on these runs:

- On attempt 2's tile, under the hold margin before the swaps (2.31 ps), the
  hold check failed on a change under 0.05 ps with no swapped cell under
  the margin. A design under the hold margin may now lose 0.05 ps, as it
  may for setup.
- On attempt 3's tile (5.99 ps before), the swaps took hold to 5.82 ps
  through a register's output net into the next register's scan input. No
  swapped cell had a pin under the margin: loads of that net had moved to
  another threshold voltage, which changed the driver's delay. The hold step
  now also returns every swapped cell on a net of a path under the margin,
  and every swapped register on the clock net of such a path's end. On the
  same database it returned 3 cells and ended at 6.0 ps.

Attempt 3: placement keeps none of its trial repairs
----------------------------------------------------

The release run's tile holds 2,283 repair buffers from placement. They are
the buffers that timing-driven global placement keeps from the repairs it
tries while it places, chosen before the tree on a rough placement by the
router's timer, which reads the tile's register paths through OA332 cells
up to 17 ps and its link outputs about 30 ps slower than the sign-off
(``timing_causes_1.3.rst``). With ``GPL_KEEP_OVERFLOW = 0`` the placer
still weights nets by those repairs but keeps none of them, and the
placement's ``repair_design`` mends slew and capacitance alone. The repair
behind the tree, timed as the sign-off times, then adds what setup needs.

Attempt 3 holds attempt 2 and the stage's fixes too, and was built from
the floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Attempt 3
   * - Buffers from placement
     - 2,283
     - 293 (``repair_design``)
   * - Worst setup at SS before the repair behind the tree
     - -28.5 ps, 365 endpoints
     - -161.7 ps, 1,053 endpoints
   * - Setup buffers behind the tree, cells resized (to another Vt)
     - 534, 11,219 (8,922)
     - 1,555, 15,562 (9,288)
   * - Hold buffers behind the tree, on global routes, in the ECO stage
     - 553, 353, 0
     - 335, 318, 0
   * - Setup buffers on global routes
     - 101
     - 209
   * - Setup at SS on the routed tile, before the threshold-voltage stage
     - +12.5 ps
     - +16.6 ps
   * - Hold at FF on the routed tile
     - +7.8 ps
     - +6.0 ps
   * - Leakage at TT before and after the threshold-voltage stage
     - 0.0690, 0.0573 mW
     - 0.0810, 0.0672 mW
   * - Placed cells without taps and fillers (without spares)
     - 31,492 (31,172)
     - 30,276 (29,956)
   * - Minimum period of the tile's SS view
     - 1233.0 ps
     - 1229.8 ps

The tile places 2,166 cells fewer than 1.2 without its spares, against the
aim of 1,500. The ECO stage found nothing to fix. The repair behind the tree
moved more cells to faster threshold voltages, and the tile leaks more.

The whole sign-off of attempt 3's tile (``signoff run signoff/ufd_tile.toml
-j 4`` without ``--record``)::

  figures: ... cell_area_um2=3917.5 wire_length_um=2.4688e+05 power_mw=0.61503 period_ns=1.25 setup_slack_ns=0.011632 hold_slack_ns=0.005988 ...
  FAIL  record       14 of 16 items passed, 0 s
          fail power_mw: 0.61503, recorded as 0.55046 (within 0.011)
          fail wire_length_um: 2.4688e+05, recorded as 2.3674e+05 (within 4.73e+03)
  SIGNOFF FAIL ufd_tile (not signed off): 29 passed; failed: record; not applicable: frozen, macros, antenna, levels

Every check but ``record`` passed. ``record`` compares the figures with
the committed ``runs/signoff.csv``, which held 1.2's when this ran; a run
with ``--record`` rewrites it, as the release run's did.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Release 1.3
     - Attempt 3
   * - Tile power at the workload, TT
     - 0.550 mW
     - 0.626 mW
     - 0.615 mW
   * - clock buffers, all
     - 0.254 mW
     - 0.317 mW
     - 0.312 mW
   * - spare cells
     - none
     - 0.019 mW
     - 0.001 mW
   * - leakage
     - 0.083 mW
     - 0.071 mW
     - 0.086 mW
   * - Setup at SS, func; hold at FF
     - +31.5, +4.6 ps
     - +12.6, +7.8 ps
     - +11.6, +6.0 ps
   * - Placed cells without taps and fillers (without spares)
     - 32,122
     - 31,492 (31,172)
     - 30,276 (29,956)
   * - Cell area, wire length
     - 3,942.4 um2, 236,738 um
     - 3,964.2 um2, 238,923 um
     - 3,917.5 um2, 246,880 um
   * - Worst drop, 1.0 times the power
     - 0.187%
     - 0.190%
     - 0.242%

The top was then built on attempt 3's tile views, with the same flow
changes (its threshold-voltage stage uses the same script), to its final
DEF (``make build/top/final.def`` with ``TOP_TILE_VIEWS`` on a copy of the
views, so that the tile was not built again), and timed by the sign-off
(``signoff run signoff/ufd_top.toml -j 4 --only timing,power --out
build/signoff_top_trial``)::

  figures: ... setup_slack_ns=0.023102 hold_slack_ns=0.013408 timed_endpoints=27194 ...
  SIGNOFF PARTIAL ufd_top (not signed off): 9 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Top on attempt 3's tile
   * - Setup at SS, hold at FF
     - +29.9, +12.7 ps
     - +23.1, +13.4 ps
   * - Hold buffers added by the ECO stage
     - 445
     - 603
   * - Placed cells without taps and fillers
     - 11,769
     - 12,373
   * - Eight tiles and the top, placed cells
     - 263,705
     - 254,581

The top's threshold-voltage stage first stopped on a path point that has no
net (a pin of a tile), which the hold step's new search did not expect; it
now passes over such points. The power figure of that partial run left the
tiles' power out and is not given here.

A second partial run on the same top (``--only
routing,equiv,structure,placement --out build/signoff_top_trial2``) passed
all four groups (4 passed).

Where the aims stand
--------------------

- Tile cells: attempt 3 meets the aim, 2,166 cells under 1.2 without the
  spares, and keeps setup and hold above their floors at the tile.
- Tile power: missed by every attempt. Attempt 2 saved 0.025 mW and
  attempt 3 0.011 mW. The spare flops' 0.019 mW is gone once they sit
  behind gates, but the clock buffers draw 0.31 mW in every build of the
  1.3 flow against 0.25 mW in 1.2, on placements that the spare islands
  change, and the repair behind the tree trades leakage for the setup that
  placement no longer buys with buffers. The clock tree is what limits the
  tile's power; the builder's own options gave no steady gain in three
  attempts for 1.2 (``recovery_1.2.rst``).

Not checked
-----------

- None of the attempts went through ``make release``. Attempt 3's tile and
  top were built and judged as written above; the flat timing check, the
  top's design rule, drop, power and simulation checks, its whole sign-off
  and the hand-off were not run on them.
- Attempt 2's sign-off was stopped after its power group; its DRC,
  simulation, mutant and drop checks did not run.
