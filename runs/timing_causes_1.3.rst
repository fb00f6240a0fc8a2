Timing of the router against the sign-off, release 1.2
======================================================

The flow repairs each level in the router after the clock tree and after
global routing, and the router writes the tile's timing views. The sign-off
and the ECO stage time the same layouts in OpenSTA. This note takes the
release 1.2 databases (commit 98323cb, ``/var/cache/aktau-rel12``) apart
path by path, at the three points where the flow times them, and names each
cause of the differences with its size. No flow script was changed.

Method
------

Each comparison gives both timers the same DEF, the same parasitics, the
same libraries (the sign-off's, with its mended sequential copies) and the
constraints as the sign-off reads them (``/opt/signoff/sdc.tcl``, then the
level's SDC in ``func`` mode, propagated clocks, the SPEF read again). Each
session holds one corner, SS at the tile and FF for hold at the top, with SS
also for the setup of the top's inputs.

- Routed: ``final.def`` of the release with the sign-off's own SPEF.
- After the clock tree: ``4_cts.odb``, with wires estimated from the
  placement as ``pre_cts.tcl`` sets them (platform values, clock wires as
  M5). The router wrote the estimate to SPEF (``estimate_parasitics
  -placement -spef_file``) together with a DEF, and both timers read that
  file (``scripts/stage_parasitics.tcl``).
- After global routing: ``5_1_grt.odb``, with ``estimate_parasitics
  -global_routing -spef_file`` in the same way.

``scripts/timer_paths.tcl`` runs unchanged in the router and in OpenROAD.
It prints the reference register that each timer's ``at_mean_arrival`` picked with its clock
arrival, the worst slacks, ``report_clock_min_period`` and the requested
paths in full, with cap, slew and input pins. ``scripts/path_compare.tcl``
(tclsh) lines two such reports up point by point and sums each path into
launch clock, data path, capture clock (or the arrival at the reference
register), pessimism credit, library check, port budget and slack. It stops
with an error when a report lacks the path. The OpenROAD sessions took 3 to
4 minutes each, nearly all in the sign-off's ``at_mean_arrival``, and the router's about
30 s. The outputs stand in ``build/causes``. A routed comparison ran as
follows, with ``TIMER_LIBS`` and ``TIMER_LEFS`` as the sign-off reads them::

  export TIMER_DEF=/var/cache/aktau-rel12/tile/final.def \
    TIMER_SPEF=/var/cache/aktau-rel12/signoff/ufd_tile/parasitics/SS.spef \
    TIMER_SDC=constraints/ufd_tile.sdc TIMER_MODE=func TIMER_CORNER=SS TIMER_PATHS=paths.txt
  $PNR_EXE -no_init -threads 1 -exit scripts/timer_paths.tcl > router.txt
  openroad -no_init -threads 1 -exit scripts/timer_paths.tcl > openroad.txt
  tclsh scripts/path_compare.tcl router.txt openroad.txt 1

Each line of ``paths.txt`` holds the options of one ``report_checks``, for
example ``-path_delay max -to [get_ports {link_l_out[97]}]``.

The two estimated stages are timed as they stand after their repair
(``4_cts.odb`` after the repair behind the tree, ``5_1_grt.odb`` after the
repair and the second global route), since the flow keeps no database from
just before a repair.

Register path inside the tile
-----------------------------

Setup into ``g_layer[1].g_cell[0].u_cell.changed`` at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - Router
     - OpenSTA
     - Router minus OpenSTA
   * - after the tree, router's estimate
     - +47.99
     - +67.87
     - -19.88
   * - after the tree, OpenROAD's own estimate
     - not run
     - +67.66
     -
   * - after global routing, router's estimate
     - +75.93
     - +91.12
     - -15.19
   * - routed, sign-off SPEF
     - +31.45
     - +46.89
     - -15.44

The two timers pick different worst paths into this endpoint. Forced
through the same pins on the routed tile (``-through``), the router's own
worst path reads +31.45 ps against +48.74 ps, and OpenSTA's worst reads
+35.99 ps against +46.89 ps. On the router's path:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Router
     - OpenSTA
   * - clock at the launching register
     - 245.43
     - 245.49
   * - clock at the capturing register, from the edge
     - 192.84
     - 192.88
   * - pessimism credit
     - 9.59
     - 9.60
   * - library setup time
     - 39.58
     - 39.61
   * - data path
     - 1105.97
     - 1088.64
   * - of which ``_26730_`` OA332x1_ASAP7_75t_L, A1 to Y falling
     - 58.55
     - 49.22
   * - of which ``_26698_`` OA332x1_ASAP7_75t_L, C1 to Y rising
     - 46.92
     - 40.24
   * - of which four cells behind them (slew 19.92 against 18.81 ps)
     - 1.21 more
     -
   * - slack
     - +31.45
     - +48.74

Every wire delay, pin capacitance and derate is equal to 0.01 ps, and the
clock tree's delays agree to 0.04 ps. The router books the clock port's
driving cell as 12.53 ps on the port plus 4.41 ps of wire, where OpenSTA
books 16.94 ps on the port. The sum is the same and sits on the common
clock path, so it costs no slack. The whole difference lies in the
conditional arcs of OA332x1, as the ECO stage found on another path
(``eco_timing.rst``). After the tree the same two cells give 9.34 ps
(``_26698_``) and 26.20 ps (``_26730_``, reached through another pin in
each timer).

Link output of the tile
-----------------------

``link_l_out[97]``, the sign-off's worst link output at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, router
     - Setup, OpenSTA
     - Hold, router
     - Hold, OpenSTA
   * - after the tree
     - +25.18
     - +54.51
     - +61.41
     - +90.74
   * - after global routing
     - -0.31
     - +30.29
     - +78.71
     - +109.33
   * - routed
     - +3.26
     - +33.00
     - +77.42
     - +107.17

Launch clock and data path agree to 0.1 ps at every stage. The output
budget counts from the clock arrival at a reference register, and the two
timers take it differently:

.. list-table::
   :header-rows: 1

   * - Stage
     - Router's register, early : late
     - OpenSTA's register, early : late
   * - after the tree
     - ``g_layer[2].g_cell[1].u_cell.id[1]``, 216.08 : 255.65
     - ``g_layer[2].g_cell[1].u_cell.id[4]``, 216.13 : 255.72
   * - after global routing
     - ``u_spine.spine_flips[15]``, 225.34 : 265.53
     - ``g_layer[5].g_cell[8].u_cell.g_pointer[5].g_edge.along``, 224.94 : 266.09
   * - routed
     - ``g_layer[8].g_cell[0].u_cell.g_pointer[3].g_edge.along``, 207.48 : 246.85
     - ``g_layer[8].g_cell[2].u_cell.g_pointer[0].g_edge.along``, 207.51 : 246.90

For setup the router takes the early arrival and gives back the common
path's pessimism (9.59 ps), where OpenSTA takes the late arrival with no
credit. For hold the router takes the late arrival less the credit, where
OpenSTA takes the early one. On the routed tile that is 246.90 - 207.48 -
9.59 = 29.83 ps against the router in both checks, of the 29.74 ps
measured. The choice of register costs 0.04 ps routed, 0.55 ps after global
routing and 0.07 ps after the tree.

The top's syndrome inputs do not show this. There both timers take the
early arrival for hold and the late one for setup, and differ only by the
register they pick:

.. list-table::
   :header-rows: 1

   * - Top port path
     - Stage
     - Router
     - OpenSTA
   * - ``syn1_data[1]`` to ``word_held[1]`` of stream 1, hold at FF
     - after global routing
     - +10.03
     - +10.09
   * -
     - routed
     - +10.30
     - +10.03
   * - ``syn2_data[20]`` to ``offset_held[7]`` of stream 2, setup at SS
     - after global routing
     - +133.15
     - +131.68
   * -
     - routed
     - +66.52
     - +66.44

At FF the routed gap of 0.27 ps is the gap between the reference
registers' early arrivals (``u_assembler.previous[30]`` at 222.01 ps against
``u_ring.snapshot[142]`` at 221.75 ps). At SS the registers' late arrivals
stand 0.22 ps apart after routing (461.08 against 461.30 ps) and 1.55 ps
after global routing (507.02 against 508.57 ps).

Hold at the top
---------------

The sign-off's worst hold at FF is a scan path between two gated branches,
``u_ring.snapshot[325]`` to ``u_corr_out.acc_x[24]`` (SI), in ps. The
parts of the path are the router's, and OpenSTA's are within 0.03 ps of
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Router
     - OpenSTA
     - Launch clock
     - Capture clock
     - Credit
     - Data
     - Hold time
   * - after the tree
     - +11.97
     - +11.96
     - 252.95
     - 284.83
     - 8.93
     - 48.09
     - 5.17
   * - after global routing
     - +11.01
     - +10.95
     - 251.72
     - 281.01
     - 8.47
     - 45.73
     - 5.89
   * - routed
     - +2.32
     - +2.31
     - 218.98
     - 257.17
     - 7.61
     - 46.46
     - 5.55

The timers agree at every stage, and so does the whole top: worst hold at
FF +2.32 against +2.31 ps routed, and worst setup at FF +343.55 against
+343.28 ps. The margin goes between the global-route estimate and the
routed wires. The launching branch (behind ``u_ring.u_snapshot_gate``)
comes 32.7 ps earlier once routed and the capturing branch (behind
``u_corr_out.u_acc_gate``) 23.8 ps earlier, so the skew between them grows
by 8.9 ps. The estimate prices the clock nets high and unevenly:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Tile clock nets (185)
     - Tile, all nets
     - Top clock nets (265)
     - Top, all nets
   * - estimate after the tree
     - 1,151.6 fF, 245 kohm
     - 40,138 fF
     - 1,848.3 fF, 330 kohm
     - 39,149 fF
   * - estimate after global routing
     - 1,375.1 fF, 353 kohm
     - 47,856 fF
     - 1,736.6 fF, 465 kohm
     - 36,771 fF
   * - sign-off extraction
     - 1,041.0 fF, 304 kohm
     - 42,253 fF
     - 1,370.9 fF, 399 kohm
     - 28,459 fF

OpenROAD's own placement estimate of the tile (clock wires as M5) gave
1,173.6 fF and 254 kohm on the clock nets and moved the two tile paths above
by at most 0.44 ps, so the two estimators agree, clock wires included.

Other parts of the loss at the top, in order:

- The hook after global routing repairs and then routes every net again.
  On the new routes the worst hold at FF is +8.06 ps
  (``u_stream_in.g_stream[0].word_held[17]``, from its syndrome input)
  where the repair had left +10.005 ps, and after the tree it had been
  +10.01 ps.
- The ECO stage keeps no hold margin at the top (``ECO_HOLD_MARGIN_top =
  0``), so +2.3 ps passes it unrepaired. The threshold-voltage stage read
  +2.3 ps before its swaps and after them.
- The tile views, read by both the repair and the sign-off, add nothing
  between them. The reference register costs at most 0.3 ps here (above).

At the sign-off 11 endpoints stand under 10 ps at FF, in each mode, and 2
under 6 ps.

Minimum period of the tile's view
---------------------------------

The router's ``report_clock_min_period`` is the period less the worst
register-to-register setup slack, with the 30 ps uncertainty in it and port
paths left out, and the view states that figure. We reproduced it on
``6_final.odb`` as ``views.tcl`` writes it, then swapped the parasitics:

.. list-table::
   :header-rows: 1

   * - Session, SS
     - clk minimum period
     - Worst register path
   * - router, its own extraction (the view)
     - 1242.92 ps
     - +7.08 ps (derived from the period)
   * - router, sign-off SPEF
     - 1228.25 ps
     - +21.75 ps, ``g_layer[5].g_cell[6].u_cell.g_pointer[2].g_edge.along``
   * - OpenROAD, sign-off SPEF
     - 1208.55 ps
     - +41.45 ps, ``u_spine.g_layer_volume[7].stored[4]``
   * - OpenROAD, sign-off SPEF, port paths included
     - 1218.54 ps
     -

The view's 1.243 ns is therefore 14.7 ps of the router's extraction and
19.7 ps of its conditional arcs above the sign-off's register paths. The
sign-off reads the router's worst register path at +47.51 ps, 25.8 ps
better, through a chain of OA332x1 cells. The +31.5 ps at which the tile
signs off is a port path (``link_l_boundary`` into
``u_spine.g_layer_volume[7].stored[4]``), which the minimum period leaves
out. The top's sign-off compares the view against 1.25 ns and passes with
7.1 ps. We did not reproduce the 1.230 ns of ``recovery_1.2.rst`` on the
released layout, which reads 1.2086 ns in OpenROAD. That figure belonged to
the first release run's layout.

Repair buffers of release 1.2
-----------------------------

From the stage logs (inserted, removed) and from the DEF of each stage's
database, by the prefix of the instance names:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile, log
     - Tile, database
     - Top, log
     - Top, database
   * - placement, before the tree
     - not counted
     - 1,174 input, 1,193 output, 2,380 ``rebuffer``
     - not counted
     - 153 input, 95 output, 1,399 ``rebuffer``
   * - clock tree
     - 185 tree buffers
     - 185 ``clkbuf``
     - 263 tree, 2 SRAM and 4 offset buffers
     - 269 ``clkbuf``
   * - setup repair behind the tree
     - 2,363 inserted, 656 removed
     - ``rebuffer`` 2,380 to 4,110
     - 96 inserted, 466 removed
     - ``rebuffer`` 1,399 to 1,123
   * - hold repair behind the tree
     - 269
     - 269 ``hold``
     - 990
     - 990 ``hold``
   * - design repair on global routes
     - 0
     - unchanged
     - 0
     - unchanged
   * - setup repair on global routes
     - 177 inserted, 82 removed
     - ``rebuffer`` 4,110 to 4,219
     - 0 (507 resized)
     - unchanged
   * - hold repair on global routes
     - 356
     - ``hold`` 269 to 625
     - 74
     - ``hold`` 990 to 1,064
   * - ECO stage
     - 0 (nothing to fix)
     - unchanged
     - 0 (nothing to fix)
     - unchanged

The tile's ``rebuffer`` cells are 617 BUF and 3,602 INV cells at the end,
and its 132 ``remap`` cells are rebuilt logic. The threshold-voltage stage
only swaps masters. No buffer against crosstalk was inserted at the top.

Causes and what the flow can do
-------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Size
     - Can the flow remove it
   * - arrival at the reference register of an output budget, with credit
     - 29.8 ps against the router at ``link_l_out[97]``, setup and hold,
       at every stage
     - yes, see below
   * - choice of reference register
     - at most 0.6 ps at the tile and 1.5 ps at the top
     - yes, with the same fix
   * - conditional arcs of OA332x1 and kin
     - 9.3 and 6.7 ps on single arcs, 11 to 17 ps on a path, 19.7 ps on the
       tile's minimum period
     - no setting changes it
   * - the router's extraction in the views
     - 14.7 ps on the view's minimum period
     - yes, the views can read the sign-off's extraction
   * - global-route estimate against routed wires
     - 8.7 ps of hold at the top's worst endpoint
     - only after routing, in the ECO stage
   * - routes redone after the repair on global routes
     - 1.9 ps of hold at the top (10.0 to 8.06 ps)
     - not without a repair after the final global route

Port budgets. The ECO stage already writes each mode's constraints with the
port delays resolved for one corner. We loaded two of them as modes of one
router session on the routed tile (``read_sdc -mode``, then
``define_scene`` for SS and FF, each with its libraries and SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Router, resolved modes
     - OpenSTA, as the sign-off
   * - ``link_l_out[97]`` setup at SS
     - +33.09 ps
     - +33.00 ps
   * - ``link_l_out[97]`` hold at FF
     - +57.59 ps
     - +57.59 ps
   * - worst hold at FF (``u_ring.shift[0]``, from ``scan_in[3]``)
     - +4.65 ps
     - +4.65 ps
   * - worst register-to-register setup at SS
     - +21.75 ps
     - +41.45 ps

The repair sessions after the tree and after global routing can read their
constraints the same way, from an OpenROAD session (``time.tcl``) on the
stage's DEF and the router's estimated SPEF, run in the flow's mode at SS
and at FF. This removes the port pessimism and the choice of register. What
remains is the register paths at SS, which the router reads about 20 ps
worse than the sign-off, so the repair still mends register paths that the
sign-off passes.

Views. ``views.tcl`` can read the SPEF that the ECO stage's extraction
writes in place of its own extraction. A trial session did so on the
released tile, and the SS view it wrote states 1228.25 ps (against
1242.92 ps from the router's extraction in the same session). The
threshold-voltage stage could then keep about 25 ps of setup at the tile
rather than 40, an estimate from the 19.7 ps that the conditional arcs cost,
which remain. The trial view was not read by the top or signed off. A view
written by OpenROAD's ``write_timing_model`` from the same parasitics states
no minimum period at all, so the views stay with the router.

Hold at the top. The ECO stage times the routed top as the sign-off does,
so a hold margin there (as the tile's 6 ps) would mend the endpoints that
routing took below it. At 6 ps the released top has two such endpoints
(+2.3 and +3.0 ps).

Not done
--------

- The repair sessions themselves were not replayed. Their mode (``flow``)
  and their two corners in one session may differ from the single-corner
  ``func`` sessions above. In those sessions the router also passed by one
  arc of each XOR2 and XNOR2 cell at FF, because the fast library holds an
  arc that the slow one lacks. We did not measure its effect on hold.
- The resolved-mode session was run on the routed tile only, and no repair
  was run with it. No flow script, constraint or margin was changed.
- No sign-off was run. All figures are of release 1.2's layouts, read from
  the release build. The run table is unchanged, since no layout was built.
