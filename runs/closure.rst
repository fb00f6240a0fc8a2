Closure: clean make signoff
===========================

``make signoff`` ran once from a fresh clone at commit 16007a4, with
``build/`` linked to an empty folder and ``HOME`` empty. It built the tile
from synthesis to GDS and its views, ran the tile's whole sign-off, built
the top on those views, ran the top's whole sign-off, both with
``--record``, and then every check of the project's own. Both levels gave
SIGNOFF PASS and every own check passed. ``signoff/pending`` was empty.

::

  start 2026-12-20 14:22:32 UTC, commit 16007a4
  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  ufd_top exit 0: SIGNOFF PASS ufd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  unit exit 0
  end 2026-12-20 15:32:38 UTC

The wall time was 70 minutes on 8 threads, with a CI run and a partial
sign-off of the top in the working tree beside it. The top's design rule
deck took 42 minutes of it. In a clone the lock check has no locked folder
beside the project to compare with, so it reads N/A. The same layouts were
built in the working tree, where ``lock`` passed at both levels.

What changed since the first top sign-off
-----------------------------------------

- The top was rebuilt on the frozen RTL (the ring segment's fix of
  2b3e405) and on the views of the tile's signed-off layout, with the M6
  tracks of both levels at an offset of 0.020 um.
- The scan stitching names its port nets without brackets. This closed the
  flat timing miss (``flat_timing.rst``) and left the tile's layout the same:
  its figures repeat those of ``tile_m6_tracks.rst`` to the last digit.
- The top's ``levels`` check now finds the tile's run on the same GDS, and
  each tile counts with its own run's power (0.855 mW) instead of its
  Liberty's 0.57 mW. The top's power rose from 9.31 to 16.21 mW.
- No routed level needed an ECO: both closed with positive setup and hold
  at every corner, so ``make`` runs no ECO stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup WNS, func, SS
     - +37.6 ps
     - +62.5 ps
   * - Hold WNS, FF, both modes (8 ps uncertainty in)
     - +9.4 ps
     - +8.5 ps
   * - Hold WNS inside the tiles, timed flat, FF
     - +9.4 ps
     -
   * - Clock latency, skew at the registers, port skew (SS)
     - 221 ps, 18.5 ps, 9.7 ps
     - 416 ps, 47.2 ps, 33.0 ps
   * - Placed cells, cell area, utilization
     - 32,214, 3,968.4 um2, 60.0%
     - 16,791, 2,353.9 um2, 63.1% with the macros
   * - Cells of both levels
     -
     - 208,699
   * - Wire, vias, router violations
     - 228,748 um, 369,281, 0
     - 230,634 um, 130,185, 0
   * - Power at the workload, TT
     - 0.855 mW
     - 16.21 mW (estimate, SRAMs' typical view)
   * - Worst static drop, 1.0 times (VDD, VSS)
     - 0.21%, 0.29%
     - 0.64%, 0.57% (estimate)
   * - Drop limit at 1.0 times
     - 0.8%
     - 1.6%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.0%, 98.9%
     - 99.7%, 99.6%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make check-reset-x``)
     - PASS: tile 7 control outputs known within 256 cycles, top 4 within
       2,400, on RTL and netlists
   * - scan shift (``make check-scan``)
     - PASS: tile 4 chains, top 36 chains shifted 128 bits each, 23,935 scan
       flops at the top with 25 plain flops outside the chains
   * - flat timing (``make check-flat-timing``)
     - PASS: worst flat hold +9.4 ps at FF, worst flat setup +34.7 ps at SS,
       12 of 12 merge directions, no driver without parasitics beyond the
       levels' own
   * - targets (``make check-targets``)
     - PASS: SLVT 19.3% (tile) and 3.7% (top) against 32%, tile 52.05% at
       the floorplan, link registers' skew between tiles 13.2 ps at SS and
       6.1 ps at FF against 60 ps, one VDD and one VSS bump over each tile
   * - unit tests (``make unit``)
     - PASS: 30 tests

Not checked
-----------

- The design rule deck ran on 204 of the top's 1,020 windows and 36 of the
  tile's 80, as the sign-off command samples them. 166,693 markers at the
  top lie in 16 rules that stock blocks break too and are not judged.
- ASAP7 has no LVS deck. The sign-off traced metal and vias to the cells'
  pins and extracted no devices.
- One set of RC rules serves every corner, so the three SPEF files of a
  level are the same.
- Every figure that touches the SRAMs rests on their typical-only view.
