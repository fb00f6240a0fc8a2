Repairs timed as the sign-off times them
========================================

The repairs behind the clock tree and on global routes run in the router, in
one session that holds SS and FF. Until now they read the constraints there,
and the router resolved every port delay with a reference pin its own way:
one reference register for both corners together, and the early arrival at
that register with pessimism removal where OpenSTA takes the late one for
``-max``. On the tile of release 1.2 the repair behind the tree read setup at
SS as -9.2 ps where OpenROAD read +22.2 ps on the same placement and wires,
and it added 2,363 buffers for paths that the sign-off passes.

Fix
---

Each of the four repair hooks (``post_cts.tcl`` and ``post_global_route.tcl``
of each level) now goes as follows, with the shared procedures in
``flow/repair/scenes.tcl``:

- The router writes a DEF of its database and its estimated wires as SPEF
  (``estimate_parasitics -spef_file``, one file for each corner).
- OpenROAD times that layout at SS and at FF, each in a session of its own
  and on one thread, with the sign-off's ``sdc.tcl`` and with the clock gate's
  conditional arc mended as at sign-off (``flow/repair/resolve.tcl``). Each session
  writes its figures and its constraints with every port delay resolved to
  a plain number for its corner, by the ECO stage's writer, which now lives
  in ``flow/repair/resolved_sdc.tcl``.
- The router reads the two files as two modes (``read_sdc -mode``) and
  makes a scene of each with its own libraries (``define_scene -mode
  -liberty``). The repair then runs as before, with the same margins.
- After the repair OpenROAD times the layout once more, and the flow's
  constraints are read back, so that the stage's SDC and the steps behind
  see what they saw before.

The scenes that the flow made for its corners can't be removed, and a scene
named again is timed twice. The first ``set_mode`` therefore renames the
default mode to ``flow`` and leaves it empty, so that the old scenes time
nothing (their worst slack reads 1e+42). Without that, the old FF scene was
timed with the SS constraints and read hold at -70.7 ps on the link outputs.
Each hook now takes about 300 s on the tile (17 s before) and 95 s on the
top (7 s), mostly in the OpenROAD sessions, two at a time, before and after
the repair.

A timing session that fails stops the hook. With a missing SDC the tile's
hook stopped with ``repair: timing session .../broken_SS failed: child
process exited abnormally``.

We checked the scenes on the tile of 1.2 behind the tree before building on
them. On the same placement and wires the router's scenes read setup at SS
+22.29 ps and hold at FF +9.95 ps, and OpenROAD +22.2 ps and +9.9 ps.

Tile
----

The tile was rebuilt from the placement of 1.2 (same commit, same stamps):
``make route TILE_THREADS=4``, then ``make final TILE_THREADS=4``, then
``signoff run signoff/ufd_tile.toml -j 4 --only timing --out
build/signoff_timing``. The figures of 1.2 come from its logs, and from its
databases timed again on the router's estimates in the router and in
OpenROAD.

.. list-table:: Repairs
   :header-rows: 1

   * - Step
     - 1.2
     - now
   * - behind the tree: buffers in, out
     - 2,363, 656
     - 0, 0
   * - behind the tree: cells resized for setup
     - 9,491
     - 7,301
   * - behind the tree: hold buffers (hold resizes)
     - 269 (6)
     - 567 (6)
   * - global routes: buffers in, out
     - 177, 82
     - 297, 55
   * - global routes: cells resized for setup
     - 5,928
     - 2,879
   * - global routes: hold buffers (hold resizes)
     - 356 (48)
     - 358 (130)

.. list-table:: Worst slack after each repair, on the router's estimated wires (ps)
   :header-rows: 1

   * - Step, timer
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 1.2 behind the tree, router
     - -9.2
     - +9.9
     - +72.8
     - +8.3
   * - 1.2 behind the tree, OpenROAD
     - +22.2
     - +11.9
     - +89.5
     - +9.9
   * - now behind the tree, router
     - +23.7
     - +11.3
     - +85.6
     - +10.0
   * - now behind the tree, OpenROAD
     - +24.8
     - +11.2
     - +85.8
     - +9.9
   * - 1.2 global routes, router
     - +3.7
     - +16.3
     - +72.5
     - -1.3
   * - 1.2 global routes, OpenROAD
     - -2.4
     - +16.4
     - +91.3
     - -1.3
   * - now global routes, router
     - +13.4
     - +16.5
     - +81.2
     - +9.7
   * - now global routes, OpenROAD
     - +13.7
     - +16.5
     - +81.0
     - +9.7

With the resolved constraints the router and OpenROAD now agree within
1.1 ps at every corner of the tile. We did not trace the remainder. The
router's slower conditional arcs (an ``OA332x1`` arc 9 ps slower) are known
to be part of it, and no setting changes them. In 1.2 the router read a
register path on global routes 6.1 ps better than OpenROAD
(``u_spine.g_layer_volume[0].stored[4]``, +3.7 against -2.4 ps).

.. list-table:: Routed tile
   :header-rows: 1

   * - Figure
     - 1.2
     - now
   * - cells placed, without taps and fillers
     - 32,122
     - 30,906
   * - hold buffers, repair buffers
     - 625, 4,219
     - 925, 2,619
   * - setup at SS, ECO stage (func)
     - +31.5 ps
     - +16.6 ps
   * - hold at FF, ECO stage
     - +4.6 ps
     - +6.2 ps
   * - sign-off timing (slack, setup, hold)
     - PASS, +31.5, +4.6 ps
     - PASS, +16.6, +6.2 ps

The sign-off's timing groups all passed::

  PASS  slack        30 of 30 items passed, 352 s
  figures: period_ns=1.25 setup_slack_ns=0.016636 hold_slack_ns=0.006223 timed_endpoints=12948

The ECO stage found nothing to fix, and the threshold-voltage stage swapped
3,998 cells with setup at SS going from 14.9 to 15.0 ps.

The tile has 1,216 cells fewer than 1.2, short of the 1,500 we aimed at.
Setup repair now adds almost no buffers, but hold repair behind the tree
adds 298 more. It found 535 endpoints under the 10 ps margin where 1.2
found 236, most of them scan inputs. We did not trace them one by one. The
likely cause is that the 2,363 buffers and 1,135 smaller cells of the
setup repair in 1.2 had lengthened short paths that now need hold buffers
of their own.

Top
---

The top ran from the placement of 1.2 on the tile views of 1.2, with
``make top-route TOP_THREADS=2 -o build/top/results/asap7/ufd_top/base/3_place.odb``
and ``TOP_TILE_VIEWS`` set to the views of the release build (two threads
while the tile's sign-off ran beside it), then the final DEF alone, and
``signoff run signoff/ufd_top.toml -j 4 --only timing --out
build/signoff_top_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - now
   * - behind the tree: buffers in, out, cells resized
     - 96, 466, 2,818
     - 118, 395, 3,358
   * - behind the tree: hold buffers (hold resizes)
     - 990 (8)
     - 958 (14)
   * - global routes: cells resized for setup
     - 507
     - 0
   * - global routes: hold buffers (hold resizes)
     - 74 (56)
     - 110 (42)
   * - after the tree: setup SS, hold FF (router, OpenROAD)
     - -
     - +83.6, +10.0 ps; +93.5, +10.0 ps
   * - after global routes: setup SS, hold FF (router, OpenROAD)
     - -
     - +83.9, +7.8 ps; +93.7, +8.2 ps
   * - cells placed, without taps, fillers and macros
     - 11,291
     - 11,357
   * - hold buffers
     - 1,064
     - 1,068
   * - sign-off timing (slack, setup, hold at FF)
     - PASS, +66.4, +2.3 ps
     - PASS, +32.7, +0.2 ps

::

  PASS  slack        42 of 42 items passed, 257 s
  figures: period_ns=1.25 setup_slack_ns=0.032731 hold_slack_ns=0.000228 timed_endpoints=27194

The top's worst hold at FF is a scan path inside the top
(``u_frame.frame_x[2]`` at SI). OpenROAD read it at +8.9 ps on the global
routes after the repair, and at +0.2 ps on the routed extraction, where the
data arrives 28.2 ps earlier than estimated and the capture clock only
19.5 ps earlier. The port delays are no longer the cause, because the
loss lies between the estimated and the extracted wires. The
threshold-voltage stage then took setup at SS from +105.3 ps to +32.7 ps
for leakage. At the top the router still reads setup
at SS about 10 ps worse than OpenROAD on the same wires, which we did not
trace to a path.

Not checked
-----------

- The tile's views were not made again, and the top ran on the views of
  1.2. The top's GDS was not made.
- The top misses the aim of +5 ps of hold at FF (+0.2 ps), and the tile
  misses the aim of 1,500 fewer cells (1,216).
- The flat timing across the hierarchy and the whole sign-off were not run.
- The router's conditional arcs were not compared path by path, only by
  the worst slack of each corner.
