Power and area recovery for release 1.2
=======================================

Release 1.1 signed off with more cells and power than the function needs
(``power_area_1.1.rst``). This note gives, for each level, the figure that
called for a fix, the fix, and what each trial gave before the release run.
The released figures are in ``release_1.2.rst``. Trials ran on copies of the
builds, and their sign-off runs used ``--only`` with a folder of their own.

Top
---

Repair buffers on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 log of the global-route stage reports 2,775 nets "into or over
blocks that need sharper edges" and 2,827 buffers inserted for them. No
limit asks for them (``top_route.rst``): the slew, capacitance and fanout
limits were met without them. The router's repair buffers these nets against
crosstalk from the tiles' wires. The setting that turns this off now stands
in the tools folder (``tools/hooks/top_repair.tcl``). On the 1.1 clock tree
the same stage then inserted 2 buffers, both for real slew misses.

Hold buffers
~~~~~~~~~~~~

The 1.1 top holds 3,008 hold buffers (1,590 after the clock tree and 1,418
on global routes). The README of 1.1 gave 4,042, which counted cells that
are not hold buffers. By class (``power_area_1.1.rst``), 1,830 sit on scan
shift paths, 589 on the syndrome inputs and 666 on internal paths. Each
cause and its fix:

- Padding past the margin. On global routes 202 endpoints missed hold by at
  most 3.5 ps, and the repair added 1,405 buffers, because it also pads
  endpoints that already meet the 10 ps margin. The top's hold repair now
  runs with the option that pads only endpoints under the margin. The margin
  itself is unchanged.
- Syndrome inputs. Their minimum input delay is 0 from the mean clock
  arrival, and the word registers behind each stream's clock gate took their
  clock about 25 ps after it, so each bit needed 57 ps of buffers at FF, on
  the paths that are also the top's worst for setup. The four word gates are
  now fed two levels up the tree, and the offset registers get a clock
  buffer of their own fed three levels up. Three levels for the gates took
  the registers 74 ps ahead of the mean at SS, and the sign-off's clock
  check failed (port registers at most 62.5 ps from it), so two it is.
- Scan chains. A chain that steps between two gated branches meets skews of
  up to 38 ps, while a shift path's clock-to-Q (about 38 ps at FF) covers
  the SI hold time, the 8 ps uncertainty and the 10 ps margin with about
  12 ps to spare. The chains still sweep the band column by column, and
  within a column the flops of one branch now follow each other.
- Stale reference registers. The repair on global routes used the reference
  registers chosen before the clock nets had routes. As at the tile, a hook
  after global routing reads the constraints again and repairs.

.. list-table::
   :header-rows: 1

   * - Trial, 1.1 tile views
     - Hold buffers after global route
     - On syndrome inputs
     - Other buffers on global routes
   * - Release 1.1
     - 3,008
     - 519
     - 2,827
   * - Crosstalk buffering off
     - 2,995
     - not counted
     - 2
   * - and padding only under the margin, word gates two levels up
     - 1,524
     - 147
     - 2
   * - and offset registers on a buffer of their own
     - 1,486
     - 121
     - 2
   * - the same, gates three levels up (clock check fails)
     - 1,681
     - 6
     - 2
   * - gates two levels up, scan chains by clock branch
     - 1,199
     - 158
     - 2

The sign-off run of commit cceaa6a (``signoff_1.2.rst``) holds 1,064 hold
buffers (990 after the tree, 74 on global routes), 157 of them behind the
syndrome inputs, and 11,291 standard cells in all against 16,791. The last
trial on the 1.2 tile views held 927 hold buffers after detailed routing. Its sign-off timing (``--only timing``) passed with setup +81.5 ps
at SS and hold +10.5 ps at FF, and the clock check passed. A tighter skew
bound for the tree builder (15 ps in place of 30) left the tree unchanged,
since the skew it measures within a tree was already 11.5 ps; the skew that
costs hold lies between gated branches.

Tile
----

Registers under no gate
~~~~~~~~~~~~~~~~~~~~~~~

321 registers of the 1.1 tile take every clock edge and drew 0.283 mW, a
third of the tile. Seven groups among them change in under 4% of cycles,
and each got a clock gate in the RTL (``doc/specification.rst``, clock
gates): the layer sums, the window sum, the command replicas with the
registered DROP, the DROP report, the queue pointers, the detector register,
and the ring snapshot with its request. Each gate opens in the cycle before
every edge at which its registers can change, so the ports behave as before
and both fixed latencies stay. The bench, coverage and mutants passed again
at both levels, and the equivalence proof of the new netlist passed. The 90
``changed`` flags of the cells (0.087 mW in 1.1) stay ungated.

On the tile built from the new RTL alone, the sign-off's power check read
0.640 mW against 0.855 mW.

Scan chains
~~~~~~~~~~~

The tile's worst hold path in 1.1 was a shift path from a parity register to
an identity register, whose gated branches stand 23 ps apart
(``worst_paths.rst``). The chains now keep each row's flops of one clock
branch together.

Leakage
~~~~~~~

SLVT cells drew 0.094 mW of the tile's 0.106 mW of leakage. The new stage
after fill moves cells from SLVT to LVT and from LVT to RVT where the
sign-off's timing keeps 20 ps of setup at SS and the hold margin at FF
(``vt_trial_tile.rst``). On the 1.1 tile it took leakage from 0.106 to
0.048 mW. With the swap timed by the router instead, it reached 0.068 mW,
and that version on the new RTL with the new scan order gave 0.536 mW at
the workload (setup +25.6 ps, hold +4.6 ps at FF, routing, timing and power
groups passing). The first release run's tile, with the stage at 20 ps,
drew 0.512 mW with 0.049 mW of leakage. The stage now keeps 40 ps at the
tile (see below), which leaves 0.083 mW of leakage and 0.550 mW in all.

Clock tree
~~~~~~~~~~

The clock costs most of the tile's power, so we tried the tree builder's
options on the 1.1 placement and then on the new one, judging each by the
clock power of the tree with the 1.1 workload's activity on estimated wires
(OpenROAD's ``report_power``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock power (mW)
     - Hold buffers after the tree
   * - 1.1 placement, the flow's tree
     - 0.388
     - 565
   * - copies of the clock gates allowed
     - 0.388 (no gate copied)
     - 565
   * - leaf clusters of 24 on BUFx4f, BUFx6f and BUFx8
     - 0.338
     - 792
   * - the same buffers, clusters as the builder chooses
     - 0.373
     - 550
   * - the same buffers, clusters of 32
     - 0.420
     - 552
   * - BUFx4f and BUFx6f, clusters of 16
     - 0.541
     - 1,101
   * - new placement, the flow's tree
     - 0.268
     - 269
   * - new placement, clusters of 24 on BUFx4f, BUFx6f and BUFx8
     - 0.279
     - 385

The smaller buffers gave no steady gain, and the one good case on the old
placement cost 227 hold buffers and did not repeat on the new one. The
router's repair of a built tree (``-max_skew 10``) undid its only round. The
flow's tree stays as it was. The clock power fell with the gates instead,
since most of it lay in the tree ahead of the gates and in the clock pins of
ungated registers.

First release run
-----------------

A ``make release`` from a fresh clone of commit 834af25 (started at 03:14
UTC) signed the tile off, and was stopped once the top's run had failed
two checks:

::

  ufd_tile exit 0: SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  figures: ... power_mw=0.51169 period_ns=1.25 setup_slack_ns=0.016282 hold_slack_ns=0.004649
  FAIL  slack        41 of 42 items passed, 450 s
          fail min_period/func/SS: -0.015355 ns (at least 0), u_tile_x0/clk; 8 of 8 endpoints miss
  FAIL  clocks       15 of 16 items passed, 657 s
          fail port_skew/func/SS/clk: 0.07256 ns (at most 0.0625), u_stream_in.g_stream[0].offset_held[7]$_DFF_P_/CLK at 0.3458, mean 0.4184

- Minimum period. The tile's timing view is written by the router, and it
  states a minimum period from the router's own timing of the tile's
  register paths: 1.265 ns, where OpenROAD's ``report_clock_min_period`` on
  the same layout reads 1.230 ns. The router read the worst register path
  at -15.3 ps (the merge logic into ``g_layer[1].g_cell[0].u_cell.changed``)
  against the sign-off's +20 ps. The threshold-voltage stage had spent the
  tile's setup down to its 20 ps margin by the sign-off's timing. The stage
  now keeps 40 ps at the tile, and the view states 1.243 ns.
- Port skew. The offset registers' own clock buffer, fed one level above
  the stream gates, took them 72.6 ps ahead of the mean arrival at SS. It is
  now fed from the same level as the gates. The trial on the 1.2 tile views
  had passed this check, so the margin had been too thin to hold over a new
  tree.

The top's hold slack at FF was +2.0 ps in that run by the ECO stage's
timing, against +8.5 ps in 1.1, since the hold repair no longer pads
endpoints that meet the margin.

Not done
--------

- The flow's repairs at the clock tree and on global routes still time in
  the router, which reads the tile's link outputs about 31 ps pessimistic.
  At the tile's clock tree the repair fixes paths that the sign-off passes
  (2,363 buffers on the new RTL, against 805 in 1.1).
- The top's ungated register groups (``power_area_1.1.rst``) were left as
  they are, since the aims are for the tile's power and the top's cells.
