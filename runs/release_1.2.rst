Release 1.2
===========

Release 1.2 is commit 98323cb. ``make release`` ran once from a fresh clone
of that commit, with ``build/`` linked to an empty folder, ``HOME`` empty
and the locked limits beside the clone, on 8 threads. It ran ``make
signoff`` (both levels from synthesis to GDS through the threshold-voltage
and ECO stages, both whole sign-off runs with ``--record``, every own
check), then both levels again under the release bars, then ``make
handoff`` with the read back of every view.

::

  start 2026-12-21 09:41:40 UTC, commit 98323cb
  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  ufd_top exit 0: SIGNOFF PASS ufd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  check-probes exit 0
  unit exit 0
  end 2026-12-21 12:01:28 UTC
  ufd_tile release exit 0: SIGNOFF PASS ufd_tile: 30 passed; not applicable: frozen, macros, antenna, levels
  ufd_top release exit 0: SIGNOFF PASS ufd_top: 31 passed; not applicable: frozen, antenna, rebuilt
  release end 2026-12-21 13:35:18 UTC

The whole release took 3 hours 54 minutes: 140 minutes for ``make signoff``
(30 for the tile's layout and views, 34 for its sign-off, 10 for the top's
layout, 62 for its sign-off, 4 for the own checks), 28 minutes for the
tile's release run, 61 for the top's and 5 for the hand-off. An earlier run
of the same commit, stopped during its hand-off when its machine was
replaced, had taken 93 minutes for ``make signoff``, with the same results.

The layouts repeat those of the sign-off record of cceaa6a
(``signoff_1.2.rst``): every figure of both sign-off runs below equals that
record to the last digit, the grid reports and their pictures are byte for
byte those committed in ``grid_ufd_tile.rst`` and ``grid_ufd_top.rst``, and
the pictures below, drawn from this run's final DEF files, are byte for
byte those drawn from the stopped run. The ``runs/signoff.csv`` that the
two ``--record`` runs wrote equals the committed one.

Changes since 1.1
-----------------

The power and area recovery, with each figure that called for a fix and
each trial, is in ``recovery_1.2.rst``; the README gives the table against
1.1. In short:

- Seven register groups of the tile behind new clock gates, where the
  workload's activity showed them clocked in cycles that change none of
  them (commit d852b76, the one RTL change since the freeze).
- A scripted threshold-voltage stage on each level's routed database, which
  moves cells with setup to spare from SLVT to LVT and from LVT to RVT
  without changing a wire, and keeps 40 ps of setup margin at the tile.
- At the top: no repair buffers against crosstalk on global routes, hold
  repair that pads only endpoints under the flow's margin, the stream word
  gates fed two levels up the clock tree and the offset registers on a
  clock buffer of their own, and the reference registers read again after
  global routing.
- At both levels, scan chains that keep the flops of one clock branch
  together.
- The ECO stage times from the resolved per-mode constraints, as the
  sign-off does (``eco_timing.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ufd_tile``
     - ``ufd_top``
   * - Setup at SS, functional
     - +31.5 ps
     - +66.4 ps
   * - Setup at SS, scan shift
     - +1,037.5 ps
     - +1,022.6 ps
   * - Hold at FF
     - +4.6 ps
     - +2.3 ps
   * - Flat timing, setup at SS / hold at FF
     - +21.7 ps / +2.3 ps (both levels)
     -
   * - Power at the workload, TT
     - 0.550 mW
     - 13.61 mW with the tiles (estimate)
   * - Cells placed, without taps and fillers
     - 32,122 (3,942.4 um2)
     - 11,291 (1,905.6 um2)
   * - Logic cells (all levels 207,450)
     - 24,882
     - 8,394
   * - Worst drop at 1.25 times the power, VDD / VSS
     - 0.234% / 0.217%
     - 0.799% / 0.691% (estimate)
   * - Lines and branches covered
     - 99.0% / 98.9%
     - 99.7% / 99.6%
   * - Mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20 (bar 26 of 30)

From the sign-off reports::

  ufd_tile figures: bench_round_cycles_max=202 synth_cells=24887 ... power_mw=0.55046 period_ns=1.25 setup_slack_ns=0.031461 hold_slack_ns=0.004649
  ufd_top figures: bench_round_cycles_max=202 synth_cells=8400 ... power_mw=13.606 period_ns=1.25 setup_slack_ns=0.066437 hold_slack_ns=0.002311

At the top, mutant 9 survives (``rtl/ufd_tile_ring.sv:79``, ``ring_rst``
stuck at 0 as the condition of ``shift <= '0``). The bench is locked for
this version, so it stands as a listed miss (README, "What is open").

``make power-breakdown``, run in the clone after the release on its
sign-off runs, split the power and counted the cells as the README's table
against 1.1 gives them; at each level the parts add up to the sign-off's
power within 0.0001 mW.

``make eco-agree`` on the release's layouts then found the ECO stage's
setup and hold, in both modes at every corner, equal to the sign-off's to
0.1 ps at both levels (``eco_timing.rst``).

Own checks
----------

- ``check-targets``: SLVT share 14.1% (tile) and 0.0% (top) against 32%;
  utilization 51.83% at the floorplan against 52% within 0.5, 59.20%
  final; skew between the tiles' link registers 8.0 ps at SS and 5.8 ps at
  FF against 60 ps; a VDD and a VSS bump over every tile.
- ``check-flat-timing``: merge paths across a tile edge in all 12
  directions, worst setup +296.5 ps at SS and worst hold +31.2 ps at FF.
- ``check-probes``: 11 runs passed, detector latency 3 to 5 cycles against
  6, every ID taken across a tile edge the neighbour's of the cycle before.
- ``check-scan``: 23,959 scan flops in 36 chains, each shifted 128 bits at
  the top.
- ``check-reset-x``: 7 control outputs of the tile and 4 of the top known
  after reset, in the RTL and in the netlists.
- ``unit``: 28 passed.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF (each corner in a
session of its own), netlists and SPEF files of both levels, and one SDC
for each level and mode, and read them back::

  read back SDC: ufd_tile func SS setup sign-off 31.461 ps, hand-off SDC 31.461 ps, difference -0.000 ps: PASS (exit 0)
  read back SDC: ufd_tile func FF hold sign-off 4.649 ps, hand-off SDC 4.649 ps, difference +0.000 ps: PASS (exit 0)
  read back SDC: ufd_tile shift SS setup sign-off 1037.486 ps, hand-off SDC 1037.486 ps, difference +0.000 ps: PASS (exit 0)
  read back SDC: ufd_tile shift FF hold sign-off 4.649 ps, hand-off SDC 4.649 ps, difference +0.000 ps: PASS (exit 0)
  read back SDC: ufd_top func SS setup sign-off 66.437 ps, hand-off SDC 66.436 ps, difference -0.001 ps: PASS (exit 0)
  read back SDC: ufd_top func FF hold sign-off 2.311 ps, hand-off SDC 2.311 ps, difference -0.000 ps: PASS (exit 0)
  read back SDC: ufd_top shift SS setup sign-off 1022.557 ps, hand-off SDC 1022.557 ps, difference +0.000 ps: PASS (exit 0)
  read back SDC: ufd_top shift FF hold sign-off 2.311 ps, hand-off SDC 2.311 ps, difference -0.000 ps: PASS (exit 0)
  read back: LEF and ss Liberty PASS
  read back: LEF and tt Liberty PASS
  read back: LEF and ff Liberty PASS
  GDS ufd_tile: 76.680 x 91.530 um, 184 cells, 36 layers with shapes, as its LEF
  GDS ufd_top: 8 x ufd_tile
  GDS ufd_top: 2 x fakeram_256x128
  GDS ufd_top: 338.720 x 290.060 um, 217 cells, 44 layers with shapes, as its LEF

Pictures
--------

.. image:: top_routed_1.2.png
   :width: 400

The routed top of this run, metal 5 and above hidden.

.. image:: tile_routed_1.2.png
   :width: 300

The routed tile of this run. ``tile_cells_1.2.png`` shows its cells and
band beside a window across the band's edge with the signal routing.

Not checked
-----------

- The hand-off SDC files match the sign-off only for setup at SS and hold
  at FF, as their headers say. TT, setup at FF and hold at SS were not
  compared.
- The netlists and SPEF files are the sign-off's own copies and were not
  read back separately.
- The top's power and drop rest on the SRAMs' typical-only view and are
  estimates.
- The sign-off's design rule deck samples windows, and ASAP7 has no LVS
  deck: metal and vias are traced to the cells' pins only.
