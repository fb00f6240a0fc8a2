Sign-off of commit cceaa6a
==========================

Commit cceaa6a holds the power and area recovery of version 1.2
(``recovery_1.2.rst``). ``make signoff`` ran once in the working tree of
that commit on 8 threads. The tile was taken on from the routed database of
the first release run, since only the threshold-voltage stage and what
follows it had changed, and the top was built from synthesis. Its summary names
commit 834af25 because the run started before the last two fixes were
committed; the files it read are those of cceaa6a. The tile's run under the
release bars followed it on 6 threads::

  start 2026-12-21 04:57:38 UTC, commit 834af25
  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  ufd_top exit 0: SIGNOFF PASS ufd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  check-probes exit 0
  unit exit 0
  end 2026-12-21 06:15:37 UTC
  ufd_tile release: SIGNOFF PASS ufd_tile: 30 passed; not applicable: frozen, macros, antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS (func)
     - +31.5 ps
     - +66.4 ps
   * - Hold at FF
     - +4.6 ps
     - +2.3 ps
   * - Power at the workload, TT
     - 0.550 mW
     - 13.61 mW with the tiles (estimate)
   * - Cells placed, without taps and fillers
     - 32,122 (3,942.4 um2)
     - 11,291 (1,905.6 um2)
   * - SLVT share (``check-targets``)
     - 14.1%
     - 0.0%
   * - Worst drop at 1.25 times, VDD / VSS
     - 0.234% / 0.217%
     - 0.799% / 0.691% (estimate)

From the sign-off reports::

  ufd_tile figures: ... power_mw=0.55046 period_ns=1.25 setup_slack_ns=0.031461 hold_slack_ns=0.004649
  ufd_top figures: ... power_mw=13.606 period_ns=1.25 setup_slack_ns=0.066437 hold_slack_ns=0.002311

The flat check times both levels together: worst setup +21.7 ps at SS
(inside a tile) and worst hold +2.3 ps at FF (at the top), merge paths
across a tile edge +296.5 ps setup and +31.2 ps hold. The tile's worst hold
path is the scan input ``scan_in[3]`` into ``u_ring.shift[0]`` (+4.6 ps).
The tile's timing view states a minimum period of 1.243 ns for ``clk``.

Mutants: 30 of 30 and 20 of 20 at the tile. At the top 29 of 30 and 20 of
20: mutant 9 (``rtl/ufd_tile_ring.sv:79``, ``ring_rst`` stuck at 0 as the
condition of ``shift <= '0``) survives. The line is unchanged since 1.1, and
the bench is locked for this version, so it stands as a listed miss.

``make power-breakdown`` on these runs (``build/power``) split the power and
counted the cells given in the README's table.

Release bars and hand-off
-------------------------

After ``make signoff`` the top also ran under the release bars (on 12
threads), and ``make handoff`` wrote every view and read it back::

  ufd_top release: SIGNOFF PASS ufd_top: 31 passed; not applicable: frozen, antenna, rebuilt
  read back SDC: ufd_top func SS setup sign-off 66.437 ps, hand-off SDC 66.436 ps, difference -0.001 ps: PASS (exit 0)
  read back SDC: ufd_top func FF hold sign-off 2.311 ps, hand-off SDC 2.311 ps, difference -0.000 ps: PASS (exit 0)
  read back: LEF and ss Liberty PASS

Every step of ``make release`` has thus passed on commit cceaa6a, the top's
``record`` check against the ``runs/signoff.csv`` that this run wrote
included, but in the working tree and in several calls rather than as one
run from a fresh clone.

Not run in this record
----------------------

- One ``make release`` from a fresh clone. It was run afterwards on
  commit 98323cb, which differs from cceaa6a in records and documents only,
  and gave the same layouts and figures (``release_1.2.rst``).
- The first release run from a fresh clone of 834af25 stopped after the
  top's sign-off failed two checks (``recovery_1.2.rst``). The tile's
  sign-off in that run passed.
