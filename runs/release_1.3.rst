Release 1.3
===========

Release 1.3 is commit eac9ba2. ``make release`` ran once from a fresh clone
of that commit, with ``build/`` linked to an empty folder, ``HOME`` empty
and the locked limits beside the clone, on 8 threads. It ran ``make
signoff`` (both levels from synthesis to GDS through the threshold-voltage
and ECO stages, both whole sign-off runs with ``--record``, every own
check), then both levels again under the release bars, then ``make
handoff`` with the read back of every view.

::

  start 2026-12-21 20:20:29 UTC, commit eac9ba2
  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  ufd_top exit 0: SIGNOFF PASS ufd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  check-probes exit 0
  unit exit 0
  end 2026-12-21 23:14:56 UTC
  ufd_tile release exit 0: SIGNOFF PASS ufd_tile: 30 passed; not applicable: frozen, macros, antenna, levels
  ufd_top release exit 0: SIGNOFF PASS ufd_top: 31 passed; not applicable: frozen, antenna, rebuilt
  release end 2026-12-22 00:42:34 UTC

The whole release took 4 hours 22 minutes: 174 minutes for ``make
signoff`` (49 for the tile's layout and views, 33 for its sign-off, 17 for
the top's layout, 63 for its sign-off, 13 for the own checks), 31 minutes
for the tile's release run, 52 for the top's and 5 for the hand-off. Other
runs shared the machine's cores for part of that time (the metal trial and
the attempts of ``tile_aims_1.3.rst``), so the times are longer than on an
idle machine.

The hand-off wrote GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of
both levels and one SDC for each level and mode. Every SDC read back within
1 ps of the sign-off's slack (all 8 PASS), each corner's Liberty and both
LEFs read back, and both GDS files matched their LEFs (the top's with 8
tiles and 2 SRAMs).

The layouts repeat those of the integration run of a978f39
(``integration_1.3.rst``): the tile's placed database and the final DEF
files of both levels are byte for byte that run's, and every figure of both sign-off runs below
equals that record to the last digit. ``runs/signoff.csv`` is the one that
the two ``--record`` runs wrote.

Changes since 1.2
-----------------

- Spare cells at both levels: 20 islands of 16 cells on the tile (320
  cells), and islands of 12 cells on a 10 x 3 grid over the top's band, of
  which the 28 grid cells with logic after global placement got one (336
  cells); every register of the tile lies within 12.55 um of an island and
  every logic cell of the top within 23.00 um (``make tile-spares`` and
  ``make top-spares`` on this run's final DEFs; ``spares.rst``,
  ``doc/floorplan.rst``).
- The repairs behind the clock tree and on global routes time SS and FF as
  two scenes whose port delays are resolved as the sign-off resolves them
  (``repair_scenes.rst``), with the causes of the router's other
  differences named in ``timing_causes_1.3.rst``.
- The tile's Liberty views are written in OpenROAD on the sign-off's
  extraction, one corner a session, and ``make tile-view-check`` holds each
  within 5 ps of the flat tile at SS and FF (``tile_timing_views.rst``);
  the threshold-voltage stage keeps 20 ps at the tile again.
- The ECO stage repairs hold under 6 ps at the top as at the tile.
- ``check-flat-timing`` times in OpenSTA.
- ``make metal-trial`` makes a functional change on the tile's spares in
  metal only; run on this release's routed tile it passed
  (``metal_trial_tile.rst``).

Layouts
-------

``runs/tile_routed_1.3.png`` and ``runs/top_routed_1.3.png`` are drawn from
this run's final DEF files by the commands of ``make tile-picture`` and
``make top-picture-routed``, with the file names changed.

.. image:: tile_routed_1.3.png
   :width: 300

.. image:: top_routed_1.3.png
   :width: 400

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufd_tile``
     - ``ufd_top``
   * - Setup at SS, functional
     - +12.6 ps
     - +29.9 ps
   * - Setup at SS, scan shift
     - +1,041.4 ps
     - +1,024.7 ps
   * - Hold at FF
     - +7.8 ps
     - +12.7 ps
   * - Flat timing, setup at SS / hold at FF
     - +10.7 ps / +7.8 ps (both levels)
     -
   * - Power at the workload, TT
     - 0.626 mW
     - 14.26 mW with the tiles (estimate)
   * - Leakage of the standard cells (SLVT part)
     - 0.071 mW (0.059)
     - 0.002 mW (0.000)
   * - Cells placed, without taps and fillers (spares)
     - 31,492 (320), 3,964.2 um2
     - 11,769 (336), 1,946.8 um2
   * - Logic cells (all levels 207,452)
     - 24,882
     - 8,396
   * - SLVT share of cells
     - 10.1%
     - 0.0%
   * - Minimum period of the tile's SS view
     - 1233.0 ps, equal to the flat tile
     -
   * - Worst drop at 1.25 times the power, VDD / VSS
     - 0.141% / 0.238%
     - 0.764% / 0.692% (estimate)
   * - Lines and branches covered
     - 99.0% / 98.9%
     - 99.7% / 99.6%
   * - Mutants caught, all / control
     - 100% / 100%
     - 96.7% (29 of 30) / 100% (bar 26 of 30)

From the sign-off reports::

  ufd_tile figures: bench_round_cycles_max=202 synth_cells=24887 ... power_mw=0.62583 period_ns=1.25 setup_slack_ns=0.012611 hold_slack_ns=0.007777
  ufd_top figures: bench_round_cycles_max=202 synth_cells=8402 ... power_mw=14.263 period_ns=1.25 setup_slack_ns=0.029937 hold_slack_ns=0.012696

At the top, mutant 9 survives, as in 1.2; the bench is locked for this
version, so it stands as a listed miss (README, "What is open").

``make power-breakdown``, run from a checkout of the same commit on this
release's build and sign-off runs (``BUILD_TILE``, ``BUILD_TOP``,
``SIGNOFF_TILE``, ``SIGNOFF_TOP`` and ``POWER_OUT`` set to them), split the
power and counted the cells as the README's table against 1.2 gives them;
at each level the parts add up to the sign-off's power within 0.0001 mW.
The grid reports (``grid_ufd_tile.rst``, ``grid_ufd_top.rst``) were made
again from this run's sign-off folders.

Own checks
----------

- ``check-targets``: SLVT share 10.1% (tile) and 0.0% (top) against 32%;
  utilization 51.83% at the floorplan against 52% within 0.5, 59.52%
  final; skew between the tiles' link registers 9.3 ps at SS and 6.8 ps at
  FF against 60 ps; a VDD and a VSS bump over every tile.
- ``check-flat-timing`` (OpenSTA): flat setup +10.7 ps at SS and hold
  +7.8 ps at FF; merge paths across a tile edge in all 12 directions, worst
  setup +286.7 ps at SS and worst hold +35.9 ps at FF.
- ``check-probes``: 11 runs passed, detector latency 3 to 5 cycles against
  6, every ID taken across a tile edge the neighbour's of the cycle before.
- ``check-scan``: 23,959 scan flops in 36 chains, each shifted 128 bits at
  the top, with the 2,896 spare cells outside them.
- ``check-reset-x``: 7 control outputs of the tile and 4 of the top known
  after reset, in the RTL and in the netlists.
- ``unit``: 28 passed.

Aims of this version
--------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.3
     - Met
   * - Tile placed cells without spares, at least 1,500 under 1.2's 32,122
     - 31,172 (950 fewer)
     - no
   * - Hold at FF at least +5 ps at each level and flat
     - +7.8, +12.7, +7.8 ps
     - yes
   * - Tile power at the workload at most 0.550 mW with the spares
     - 0.626 mW
     - no
   * - Setup at SS at least +10 ps at each level and flat
     - +12.6, +29.9, +10.7 ps
     - yes
   * - Tile view within 5 ps of the flat tile
     - within 0.1 ps at SS and FF
     - yes
   * - Threshold-voltage stage at its planned 20 ps at the tile
     - 20 ps set; the routed tile comes to it at +12.5 ps, under the margin
     - in part

Attempts on the two missed aims, made beside this run and not in the
release, are in ``tile_aims_1.3.rst``.
