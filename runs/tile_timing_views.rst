Tile timing views written in OpenROAD
=====================================

The top reads each tile through its Liberty views at SS, TT and FF. Until
now the router wrote them from its own extraction and timer. On the layout
of release 1.2 its SS view stated a minimum period of 1242.9 ps at ``clk``,
where the tile's worst register path, timed as the sign-off times it, allows
1208.6 ps. Its port margins were up to 25 ps pessimistic.

Cause
-----

The router's timer differs from the sign-off's OpenSTA (``eco_timing.rst``).
We now write the Liberty in OpenROAD from the final DEF, with the sign-off's
extraction, the constraints read as the sign-off reads them and the mended
sequential libraries. The LEF abstract stays with the router.

OpenROAD's ``write_timing_model`` leaves out or misstates five things, and
each one moves the top's timing:

- No ``minimum_period`` on the clock pins, which the top's sign-off checks.
- No OCV in the setup and hold values, because the writer sets the derates
  aside while it measures, and the top derates cell delays, never checks.
  Unmended, the view read input setup up to 45 ps optimistic.
- Setup and hold values are scalars at the session's input slew, which is
  zero without drivers.
- Only the latest clock-to-output arrival, which the top then also takes
  for hold. Unmended, hold at ``spine_volume`` read 23 ps optimistic.
- Each output's table is built from the driving cell's own table, with the
  wire inside the tile stated as the pin's capacitance. The top adds that
  capacitance to its own load, so the lookup lands at the right load, but
  the delay of the wire from the driver to the pin is short in the table.
  At ``ring_sdo`` (17.4 fF of wire, 31 ps of wire delay at FF) the table
  read 6.2 ps early at FF and 4.6 ps at SS.

Fix
---

``flow/tile/timing_view.tcl`` mends the written file in the same session:

- Each clock gets its minimum period, the period less the worst setup
  slack of its same-edge register paths.
- Every setup and hold value is measured again with the derates, at input
  slews of 0, 10, 20, 40, 80 and 160 ps, and becomes a table over the
  constrained pin's transition.
- Every output's delay tables are shifted by the arrival measured at the
  pin, with the constraint's 5 fF load, less the table's value at 5 fF plus
  the pin's capacitance. A second arc, marked by an ``sdf_cond`` so that it
  stays a set of its own, carries the earliest arrival the same way.
- The supply pins become ``pg_pin`` groups, as in the router's view.

The session must read the SPEF again after the writer. The writer times the
tile without the port loads, and the reduced port nets keep that timing
once it returns. Measured without the second read, every output came out up
to 11 ps early and the input values up to 5 ps off. Our first attempt, which
measured each output at every load of the table's axis, failed on the same
stale nets (flat arrivals at the small loads, then a fall).

A table over input slew moves the values noticeably. At ``link_r_in[343]``
at SS, setup rises from 563.9 ps at zero slew to 606.5 ps at 160 ps and
hold falls from 135.8 ps to 97.3 ps, so the former scalar at zero slew read
setup optimistic and hold pessimistic at the top.

Check
-----

``make tile-view-check`` times each checked view alone, as the only cell of
a top with the tile's ports, under the flat tile's constraints with the port
delays resolved. Each port's worst setup and hold slack and each clock's
minimum period must lie within 5 ps of the flat tile's, from the same SPEF
and constraints without drivers. SS and FF are checked, and the hand-over
rule runs the same check before it copies the views.

We ran the targets on a copy of the 1.2 layout, with the final DEF and the
router's LEF of 1.2 in ``build/rel12/tile``::

  make TILE_WORK=$PWD/build/rel12/tile -o $PWD/build/rel12/tile/final.def tile-view-check
  make TILE_WORK=... -o .../final.def tile-view-check TILE_VIEW_CHECK_LIBS=.../views_router
  make TILE_WORK=... -o .../final.def -o .../results/asap7/ufd_tile/base/views/ufd_tile.lef .../views/ufd_tile.lef

Worst port differences against the flat tile (4,754 port slacks at each
corner):

.. list-table::
   :header-rows: 1

   * - View
     - clk min period SS
     - setup, SS
     - hold, SS
     - clk min period FF
     - setup, FF
     - hold, FF
     - Check
   * - flat tile
     - 1208.6 ps
     -
     -
     - 689.3 ps
     -
     -
     -
   * - router, release 1.2
     - 1242.9 ps
     - -25.0 ps
     - -19.2 ps
     - 700.9 ps
     - -12.0 ps
     - -9.5 ps
     - fail (1,030 and 551 faults)
   * - OpenROAD, before the output shift
     - 1208.6 ps
     - +4.9 ps
     - -4.7 ps
     - 689.3 ps
     - +6.6 ps
     - -6.2 ps
     - fail at FF (``ring_sdo``)
   * - OpenROAD, now
     - 1208.6 ps
     - 0.0 ps
     - 0.0 ps
     - 689.3 ps
     - 0.0 ps
     - 0.0 ps
     - pass

The new views passed::

  tile view: worst setup difference   -0.0 ps at link_l_out[528] (flat 57.27, view 57.26)
  tile view: worst hold  difference   -0.0 ps at link_l_out[482] (flat 93.65, view 93.64)
  tile view: PASS, ufd_tile_ss.lib at SS within 5 ps of the flat tile
  tile view: worst setup difference   -0.0 ps at ring_sdi (flat 5847.89, view 5847.88)
  tile view: worst hold  difference   +0.0 ps at link_r_in[189] (flat 66.53, view 66.54)
  tile view: PASS, ufd_tile_ff.lib at FF within 5 ps of the flat tile

The router's views of 1.2 failed::

  tile view: clk      min period  view   1242.9  flat   1208.6  difference  +34.4 ps  MISS
  tile view: FAIL, 1030 faults in ufd_tile_ss.lib at SS (limit 5 ps)
  tile view: FAIL, 551 faults in ufd_tile_ff.lib at FF (limit 5 ps)

The hand-over rule ran on the same copy as far as it can, with the router's
LEF of 1.2 standing in for the abstract stage. It wrote the views again from
scratch, passed the link track check and both view checks, and handed over
Liberty identical to the files that the top was timed with.

The views state 1,208.6 ps at SS, 867.0 ps at TT and 689.3 ps at FF at
``clk``, and 364.1, 250.0 and 189.6 ps at ``clk_ring``. The TT view is not
checked.

Top timing
----------

We timed the 1.2 top layout with the new views in place of the router's,
keeping the router's LEF of 1.2, with the sign-off's slack and clocks
checks on a copy of ``signoff/ufd_top.toml`` that points at the copied
files in ``build/top_views``::

  signoff run build/top_views/ufd_top.toml -j 4 --only slack,clocks --out build/signoff_top_views

Both checks passed (42 and 16 items), and OpenSTA read the three views
without a warning. Figures in ns, against the full sign-off of 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (router views)
     - new views
   * - setup, func, SS
     - 0.0664
     - 0.0664
   * - hold, func, FF
     - 0.0023
     - 0.0023
   * - min_period at ``u_tile_x0/clk``, func, SS
     - 0.0071 (1.2429 stated)
     - 0.0414 (1.2086 stated)
   * - min_period at ``u_tile_x0/clk``, func, FF
     - 0.5491
     - 0.5607
   * - output hold, func, FF
     - 0.0630 (``corr_data[61]``)
     - 0.0570 (``u_tile_z3/scan_out[1]`` to ``scan_out[29]``)
   * - output setup at ``ring_sdo``, shift, SS
     - 5.5002
     - 5.5241

The worst setup and hold paths of the top lie in the top's own logic, so
they do not move, and no item of the clocks check moves either. The tile
clock pins gain 34 ps of minimum-period margin at SS. The worst output hold
is now a tile's scan output through the early arc, still 57 ps positive at
FF.

Open
----

- The check times the views at zero input slew, as the flat tile is timed
  without drivers, so the slew tables are not checked against the flat tile.
- Setup, hold and clock-to-output values are at zero slew on the tile's
  clock pin. A slower clock edge at the top delays the tile's own tree, so
  at the capturing tile the stated setup is slightly pessimistic and hold
  slightly optimistic, and at the launching tile the outputs are slightly
  early.
- Output transitions are still the driving cell's, not the slew at the pin
  (102 ps at ``ring_sdo`` at FF against the driver's 53 ps).
- No ``min_pulse_width`` on the clock pins.
- The top was timed with the slack and clocks checks alone. The electrical,
  constraint and exception checks and the flat timing across the hierarchy
  were not run on the new views.
