Release 1.0
===========

Release 1.0 is commit 1b324c5. ``make release`` ran once from a fresh clone
of that commit, with ``build/`` linked to an empty folder and ``HOME``
empty, on 8 threads. It ran ``make signoff`` (both levels from synthesis to
GDS, both whole sign-off runs with ``--record``, every own check), then
both levels again under the release bars (``signoff run --release``, into
folders of their own), then ``make handoff`` with the read back of every
view.

::

  start 2026-12-20 15:45:59 UTC, commit 1b324c5
  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  ufd_top exit 0: SIGNOFF PASS ufd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  unit exit 0
  end 2026-12-20 16:54:49 UTC
  ufd_tile release exit 0: SIGNOFF PASS ufd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  ufd_top release exit 0: SIGNOFF PASS ufd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  release end 2026-12-20 18:01:14 UTC

The whole release took 2 hours 15 minutes: 69 minutes for ``make signoff``,
23 for the tile's release run, 43 for the top's and under a minute for the
hand-off. The largest process held 14.2 GB. The lock check reads N/A in a
clone, because no locked folder stands beside it. In the working tree the
same limits passed ``lock`` at both levels.

Every figure repeats the clean ``make signoff`` of commit 16007a4
(``closure.rst``) to the last digit: setup +37.6 ps (tile) and +62.5 ps
(top) at SS, hold +9.4 ps and +8.5 ps at FF, flat hold +9.4 ps, power
0.855 mW and 16.21 mW (estimate), drop 0.29% and 0.64% (estimate) at 1.0
times the power. The release runs' record items passed against
``runs/signoff.csv``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``ufd_tile``
     - ``ufd_top``
   * - GDS
     - 51.5 MB
     - 140.1 MB, 8 tiles and 2 SRAMs merged
   * - LEF
     - 76.680 x 91.530 um, 2,379 signal pins
     - 338.720 x 290.060 um, 280 signal pins
   * - Liberty, SS, TT and FF
     - 2,379 pins, 4,760 timing groups each
     - 280 pins, 528 timing groups each
   * - Netlist, SPEF at each corner, SDC
     - from the sign-off run, ``constraints/``
     - from the sign-off run, ``constraints/``

Each view was read back once by ``make handoff-check``::

  LEF ufd_tile 76.680 x 91.530 um, 2379 signal pins
  LEF ufd_top  338.720 x 290.060 um, 280 signal pins
  Liberty ufd_tile ff: 2379 pins, 4760 timing groups
  Liberty ufd_top  ff: 280 pins, 528 timing groups
  read back: LEF and ff Liberty PASS
  GDS ufd_tile: 76.680 x 91.530 um, 182 cells, 36 layers with shapes, as its LEF
  GDS ufd_top: 8 x ufd_tile
  GDS ufd_top: 2 x fakeram_256x128
  GDS ufd_top: 338.720 x 290.060 um, 220 cells, 44 layers with shapes, as its LEF

The SS and TT sessions gave the same lines. The Liberty check was seen to
fail on a copy of the tile's FF view with ``spine_rst`` renamed (``pins
differ from the LEF's signal pins``), and the GDS check on the tile's GDS
read as the top (``has top cells ['ufd_tile'], not ufd_top``). A first
version that read all three corners in one session passed a renamed pin,
because the timer keeps the first library's pins for a cell it has seen,
so each corner now has a session of its own.

Not checked
-----------

- The netlists and SPEF files are copies of the sign-off's own and were not
  read back separately. The three SPEF files of a level are the same,
  because the kit has one set of RC rules.
- The top's Liberty arcs through the SRAMs rest on their typical view.
