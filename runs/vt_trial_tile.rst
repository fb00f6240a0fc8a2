Threshold swap: trial on the routed tile
========================================

The tile of release 1.1 leaks 0.106 mW of its 0.855 mW at the typical
corner, and most of that is in SLVT cells. Cells of the three thresholds
share their footprint and pins, so a cell with slack to spare can take a
slower, less leaky master on the routed layout with no change to any wire.
We added a stage for this between ``5_3_fillcell.odb`` and the ECO stage
(``flow/eco/vt_choose.tcl`` and ``vt_swap.tcl``, settings and the
``vt_swap`` macro in ``flow/eco/vt.mk``). It writes ``5_4_vt.odb``, which the ECO stage then
times in both modes at every corner and repairs if needed.

How the swap works
------------------

The swap is chosen in OpenROAD, on the same DEF and extraction that the ECO
stage times (``eco_layout``), so it reads the slack that the sign-off reads.
The router read setup on the link outputs about 31 ps pessimistic at SS and
some register paths up to 11 ps, so the first version of the stage left that
slack unspent. Each corner is timed in an OpenROAD session of its own, in the
flow's mode (``scan_en`` free), with the constraints read as the ECO stage
reads them, because the port budgets resolve per corner.

- Candidates are standard cells with an ``_SL`` or ``_L`` master. Clock
  gates, cells not to be touched and every cell with a clock net on an
  output (or on an input, if it is not a register) keep their masters.
  Scan flops may move.
- A first session at FF writes the hold floor (the margin, or the slack
  before the swap where that was lower) and keeps every candidate that has a
  pin under the hold margin (6 ps for the tile) from moving.
- A session at SS chooses on setup. Moves run SLVT to LVT first and LVT to
  RVT after, each over the cells sorted by their worst setup slack, most
  slack first. The masters are swapped in the session (``swapMaster``) and
  the timing is updated incrementally after each batch. A cell whose worst
  setup slack falls under 20 ps goes back. A batch that takes the design
  under its floor goes back whole and is tried again in halves. The batch
  starts at 200 cells and doubles after each batch, up to 3,200, because an
  update after a batch costs about as much as a full timing (about 20 s on
  4 threads).
- A session at FF applies the list and sends back every swapped cell with a
  pin under the hold margin. Those cells are kept from moving, and the SS
  choice runs again, until a round drops nothing (at most 4 rounds, or the
  stage fails).
- A session at TT writes the leakage by threshold and kind, with and without
  the swaps (``leakage.txt``).
- A router session applies ``swaps.txt`` to a fresh copy of the router's
  database, because the router reads no database that OpenROAD wrote. It
  checks every pair of masters (names differ only in the threshold suffix,
  equal size, site, pin shapes and obstructions, implant shapes compared by
  place alone), swaps, checks that no cell moved or appeared and runs
  ``check_placement``.

The sessions are in ``flow/eco/vt_choose.tcl`` and the apply step in
``flow/eco/vt_swap.tcl``. Every OpenROAD session runs on 4 threads. The
setup margin stays at 20 ps at SS. The timer is now the sign-off's, so the
10 ps above the sign-off's own 10 ps are left for the ECO stage's repair,
whose hold buffers can slow a setup path.

Router's recovery against the greedy swap
-----------------------------------------

We also tried the router's own recovery, ``repair_timing -recover_power
100``, on the same session (all three corners, flow mode). It changed no
cell at all in three settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - setup margin 20 ps, no size-down, no buffer removal, no pin swaps,
       no cloning, same footprint
     - nothing changed, since the worst slack (14.7 ps) was already under
       the margin
   * - the same at 14 ps
     - nothing changed
   * - 14 ps, no restriction
     - hold repair added 12 buffers, and the whole recovery was then taken
       back because it saved no area

The recovery judges area, not leakage, and gives nothing away once the
worst path is under the margin, which the port paths are in the router's
timing (see below). The greedy swap saved 0.027 mW of the 0.081 mW static
leakage at the same margins, so the stage uses it.

Trial
-----

``make vt-trial`` copies ``5_3_fillcell.odb``, ``1_2_yosys.v`` and
``5_1_grt.sdc`` of release 1.1 into ``build/vt_trial``, runs the swap and
the ECO stage, finishes the layout to GDS and DEF and runs the sign-off's
routing, timing and power groups on a copy of ``signoff/ufd_tile.toml``
with the trial's files.

The swap took 993 s on a shared machine (load 8 to 15 on 15 cores, with the
top's trial running beside it). The DEF and extraction took 32 s, each FF
session 100 s, the SS choice 406 s and the TT leakage session 355 s::

  vt swap: hold at FF 9.4 ps before, 9.4 ps after 0 swaps, 0 dropped, 0 more cells kept
  vt swap: setup at SS 37.6 ps before, 31964 candidates, 0 kept
  vt swap: SL to L, 6203 cells with slack, 4250 moved in 6 batches, setup 20.1 ps
  vt swap: L to R, 13908 cells with slack, 4175 moved in 8 batches, setup 20.1 ps
  vt swap: hold at FF 9.4 ps before, 9.6 ps after 7489 swaps, 0 dropped, 0 more cells kept
  vt swap: leakage at TT 0.08093 mW before, 0.03807 mW after 7489 swaps
  vt swap: 112 pairs of masters agree in size, pins and obstructions
  vt swap: 7489 cells swapped, no cell moved

No cell of the tile has hold slack under 6 ps at FF, so the first round
kept nothing and dropped nothing. A second run of the SS choice on the same
input (during development) gave the same counts and slack.

.. list-table:: Cells swapped, router-timed swap against OpenROAD-timed swap
   :header-rows: 1

   * - Move
     - Logic, router
     - Logic, OpenROAD
     - Scan flops, router
     - Scan flops, OpenROAD
   * - SLVT to LVT
     - 2,226
     - 2,718
     - 122
     - 596
   * - SLVT to RVT
     - 1,004
     - 936
     - 0
     - 0
   * - LVT to RVT
     - 4,323
     - 3,120
     - 144
     - 119
   * - Total
     - 7,553
     - 6,774
     - 266
     - 715

Fewer cells move, but far more of them leave SLVT (4,250 against 3,352),
which is where the leakage is. The slack that the router had hidden on the
link outputs and register paths now goes into the first move, and the
second move finds less left.

Leakage by threshold at TT, from the stage's own session without activity
(``build/vt_trial/vt/leakage.txt``). The sign-off's figure below comes from
the workload, with state-dependent leakage, and reads higher.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count before
     - Router
     - OpenROAD
     - Leakage before
     - Router
     - OpenROAD
   * - logic, SLVT
     - 5,089
     - 1,859
     - 1,435
     - 0.0347 mW
     - 0.0143 mW
     - 0.0099 mW
   * - logic, LVT
     - 9,431
     - 7,334
     - 9,029
     - 0.0067 mW
     - 0.0054 mW
     - 0.0066 mW
   * - logic, RVT
     - 15,039
     - 20,366
     - 19,095
     - 0.0011 mW
     - 0.0015 mW
     - 0.0014 mW
   * - flops, SLVT
     - 1,114
     - 992
     - 518
     - 0.0375 mW
     - 0.0317 mW
     - 0.0175 mW
   * - flops, LVT
     - 227
     - 205
     - 704
     - 0.0006 mW
     - 0.0008 mW
     - 0.0023 mW
   * - flops, RVT
     - 1,314
     - 1,458
     - 1,433
     - 0.0004 mW
     - 0.0004 mW
     - 0.0004 mW
   * - Total
     - 32,214
     - 32,214
     - 32,214
     - 0.0809 mW
     - 0.0540 mW
     - 0.0381 mW

The SLVT share of the finished tile (``scripts/vt_share.tcl``) is 6.1% of
cells, against 19.3% in 1.1 and 8.9% after the router-timed swap::

  SLVT   1953 cells   6.1%    328.7 um2   8.3%
  LVT    9733 cells  30.2%   1277.3 um2  32.2%
  RVT   20528 cells  63.7%   2362.4 um2  59.5%

The ECO stage timed ``5_4_vt.odb`` in both modes at every corner and found
nothing to fix, so its output is an unchanged copy::

  before  func   SS  18.3  0.0  0  17.9  0.0  0  0  0  0
  before  func   TT  64.7  0.0  0  12.8  0.0  0  0  0  0
  before  func   FF  89.9  0.0  0   9.6  0.0  0  0  0  0
  before  shift  SS  1030.1  0.0  0  17.9  0.0  0  0  0  0
  eco: nothing to fix in 6 timings of 5_4_vt.odb

Setup at SS reads 18.3 ps there, 1.8 ps under the 20.1 ps that the SS
choice read at its end. The link outputs read 1.1 ps less (required time
409.47 ps against 410.57 ps), because the reference register's clock
arrival is measured when the constraints are read and moves a little once
the flops' clock pins change master. A register path
(``u_spine.g_layer_volume[1].stored[5]``) reads 18.3 ps in the fresh
session and above 20.1 ps in the choice's incremental timing. The stage
therefore lands up to 2 ps under its margin, which the 20 ps margin covers.

Sign-off
--------

The sign-off ran the routing, timing and power groups on the finished
layout (``signoff run build/vt_trial/ufd_tile.toml --only
routing,timing,power --out build/vt_trial/signoff``, 14 minutes). All ten
checks passed::

  PASS  slack        30 of 30 items passed, 297 s
  PASS  routing      5 of 5 items passed, 313 s
  PASS  power        4 of 4 items passed, 776 s
  figures: wire_length_um=2.2875e+05 power_mw=0.79211 period_ns=1.25 setup_slack_ns=0.018298 hold_slack_ns=0.009611 ...
  SIGNOFF PARTIAL ufd_tile (not signed off): 10 passed; not run: lock, design, bench, ...

.. list-table:: Sign-off figures of 1.1, the router-timed swap and the OpenROAD-timed swap
   :header-rows: 1

   * - Figure
     - 1.1
     - Router
     - OpenROAD
   * - power at the workload, TT
     - 0.855 mW
     - 0.815 mW
     - 0.792 mW
   * - leakage at the workload, TT
     - 0.106 mW
     - 0.068 mW
     - 0.048 mW
   * - setup, func, SS / TT / FF
     - +37.6 / +78.5 / +98.6 ps
     - +27.1 / +78.2 / +98.4 ps
     - +18.3 / +64.7 / +89.9 ps
   * - setup, shift, SS / TT / FF
     - +1030.1 / +1107.7 / +1148.1 ps
     - +1030.3 / +1107.9 / +1148.2 ps
     - +1030.1 / +1107.7 / +1148.1 ps
   * - hold, both modes, SS / TT / FF
     - +16.1 / +13.0 / +9.4 ps
     - +16.2 / +13.5 / +9.6 ps
     - +17.9 / +12.8 / +9.6 ps
   * - SLVT share of cells
     - 19.3%
     - 8.9%
     - 6.1%
   * - swap stage run time
     - none
     - 396 s
     - 993 s
   * - wire length
     - 228,748 um
     - 228,748 um
     - 228,748 um

Leakage at the workload fell by 55% from 1.1, against 36% with the
router-timed swap, and the tile's power by 7.4% (0.063 mW), against 4.7%.
Setup at SS now sits 8.3 ps above the sign-off's 10 ps, where the
router-timed swap had left 17 ps. Hold at FF is unchanged at +9.6 ps in
both modes. The wire length (228,747.6 um) and via count (369,281) equal
those of 1.1, since no wire changed. The stage took 2.5 times as long as
the router-timed one, on a machine that was busier during this run.

Top
---

``make vt-top-trial`` runs the stage alone on the routed top of release 1.1
(``5_3_fillcell.odb``, with the tile views of 1.1) in
``build/vt_top_trial``. It took 336 s. The top's own cells are few and
mostly RVT already, and the tiles are macros the swap never touches::

  vt swap: hold at FF 8.5 ps before, 8.5 ps after 0 swaps, 0 dropped, 0 more cells kept
  vt swap: setup at SS 62.5 ps before, 16305 candidates, 0 kept
  vt swap: SL to L, 627 cells with slack, 583 moved in 3 batches, setup 40.0 ps
  vt swap: L to R, 1414 cells with slack, 1179 moved in 4 batches, setup 23.4 ps
  vt swap: hold at FF 8.5 ps before, 8.5 ps after 1239 swaps, 0 dropped, 0 more cells kept
  vt swap: leakage at TT 0.01000 mW before, 0.00283 mW after 1239 swaps
  vt swap: 1239 cells swapped, no cell moved

Of the 1,239 swaps, 60 go from SLVT to LVT, 523 from SLVT to RVT and 656
from LVT to RVT. SLVT logic falls from 627 to 44 cells, and the top's own
leakage at TT from 0.0100 to 0.0028 mW, without activity. No sign-off ran on
the swapped top.

Checks of the stage
-------------------

- The first run on the top stopped in its FF session, because the swap list
  had been read as a Tcl list, which drops the backslashes of escaped
  brackets in instance names (``vt swap: u_corr_out.beat[0]$_SDFFE_PP0P_ is
  no candidate SDFHx1_ASAP7_75t_L``). The lists are now split on white
  space, and the stage wrote no database.
- The apply step keeps its checks. A list that swaps
  ``INVx2_ASAP7_75t_SL`` for ``INVx3_ASAP7_75t_SL`` stops it (``is not a
  change of threshold alone``), and so does a line of two fields
  (``unreadable line``). Both were seen with the router-timed stage and the
  step has not changed.
- A first SS choice that timed each batch cell by cell on a floor miss and
  checked every cell's slack before its swap ran for over 8 minutes without
  finishing the first move, at 20 s per timing update. The doubling batches
  cut the choice to 14 updates.

Not checked
-----------

- The round limit (4 rounds, then the stage fails) was never reached: no
  swapped cell fell under the hold margin on either level, so every run
  ended after its first round.
- The SS choice reads setup up to 2 ps better than a fresh session, as
  described above. A fresh SS session after the choice, with a second pass
  where it lands under the margin, would close that gap.
- The TT leakage session takes as long as the SS choice, because it sums the
  power of every cell twice. It serves the record only.
- Scan flops under 6 ps of hold slack would still never move, although a
  slower master helps their hold. None were under it on the 1.1 tile.
- No DRC, LVS, equivalence, IR drop or flat timing at the top ran on the
  trial's layouts.
