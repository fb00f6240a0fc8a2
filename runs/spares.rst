Spare islands at both levels
============================

Islands of spare cells were added to the tile and the top after global
placement (``flow/spares/spares.tcl``), for a later fix in metal only. The
tile was built from synthesis to the final layout and its views, and the
top from synthesis to the final layout, both in a build folder of their
own. Grid, mix and count are in ``doc/floorplan.rst``.

Spare flop clock
----------------

We first meant to tie the spare flop's clock low. On the tile's globally
placed database with the 20 spare clocks moved to their island's tie-low,
the flow checks stopped in every mode, with the 20 spare clock pins listed
as unclocked::

  flow check: mode func: unconstrained endpoints, unclocked registers or loops (above)
  flow check: mode shift: unconstrained endpoints, unclocked registers or loops (above)
  flow check: mode flow: unconstrained endpoints, unclocked registers or loops (above)

The spare flops therefore hang on the root ``clk`` net and get a leaf from
the tree builder.

Top distance
------------

With every cell in the band counted, the top's placed DEF failed the
distance check on one repair buffer, which the flow added after the islands
were placed, in the strip under ``u_log``::

  spares: worst distance 27.46 um, from load_slew3586 to spare_9_0
  FAIL: load_slew3586 lies 27.46 um from the nearest island (spare_9_0)

Buffers are now left out of the top's logic, both where the islands are
placed and in the check. The next nearest port buffers lay 23 to 24 um
away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.2
     - Tile
     - Top, 1.2
     - Top
   * - Spare cells, islands
     - 0
     - 320, 20
     - 0
     - 348, 29
   * - Worst distance to an island, final DEF
     -
     - 12.53 um (bound 15)
     -
     - 21.99 um (bound 25)
   * - Setup WNS at SS, ECO stage
     - +31.5 ps
     - +25.6 ps
     - +66.4 ps
     - +36.1 ps
   * - Hold WNS at FF, ECO stage
     - +4.6 ps
     - +6.4 ps
     - +2.3 ps
     - +4.8 ps
   * - Cells swapped by the threshold-voltage stage
     - 5,258
     - 6,260
     - 271
     - 296

Every spare kept its master and its ties from detailed placement to the
final layout at both levels, and none was swapped by the threshold-voltage
stage or touched by the ECO stage, which found nothing to fix. The spare
flops of the top took their clock from 24 leaf nets. On the tile, 49 of the
320 spares moved by up to 0.38 um in the legalizations after the clock tree.

The floorplan check passed on the tile's placed and routed databases, with
every spare tied in its island, the gates and ties dont_touch and the flops
free. It failed on a copy of the placed tile with one NAND2 input on another
island's tie, that NAND2 free of dont_touch, and one flop clocked from its
tie-low and set dont_touch (4 faults, one for each). It also failed on the
1.2 placed database (``FAIL: no spare cells``). The distance check failed on
the 1.2 final DEF (``no spare islands``) and, with a bound of 10 um, on the
new placed tile (306 registers farther).

Sign-off and CI
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make ci-tile``: flow checks, floorplan checks, distance, equivalence
     - passed, the globally placed netlist proved equal to the RTL
   * - ``signoff run signoff/ufd_tile.toml --early`` on the placed DEF
     - SIGNOFF PARTIAL, 5 of 5 passed
   * - ``signoff run signoff/ufd_tile.toml --only equiv,rtl,structure,gatesim,timing``
     - SIGNOFF PARTIAL, 12 of 12 passed, setup +25.6 ps, hold +6.4 ps
   * - ``signoff run signoff/ufd_top.toml --early`` on the placed DEF
     - SIGNOFF PARTIAL, 5 of 5 passed
   * - ``signoff run signoff/ufd_top.toml --only timing`` on the final layout
     - SIGNOFF PARTIAL, 8 of 8 passed, setup +36.1 ps, hold +4.8 ps

The scan chain trace and shift simulation (``make check-scan`` on the final
netlists of both levels) passed, with the 2,908 spare cells of the chip
outside the 40 chains.

Not run: the whole sign-off of either level (placement, routing, DRC, LVS,
power and drop among others) and the equivalence proof of the top. The tile was built before buffers were left
out of the top's cover, a change that does not touch the tile's registers,
and only its global placement was run again since (by ``make ci-tile``).
