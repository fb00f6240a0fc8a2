ECO stage: timing as the sign-off times it
==========================================

The ECO stage (``flow/eco``) times the routed database of each level in
both modes at SS, TT and FF before it decides whether to repair. Until now
these timings ran in the router, on the router's own extraction, with the
constraints' port budgets against ``at_mean_arrival``. On the released tile
the stage read setup at SS as +6.7 ps where the sign-off reads +37.6 ps, and
hold up to 1.2 ps better than the sign-off. The threshold-voltage swap and
the next functional ECO both act on these figures, so they must be the
sign-off's.

Cause
-----

We found three separate differences between the router's timing and the
sign-off's OpenSTA on the released tile:

- The sign-off's helper picks the reference register nearest the mean clock
  arrival at each corner (``g_layer[3].g_cell[2].u_cell.id[1]`` at SS), and
  the router's helper picks another. The router also times a port delay with
  a reference pin against that pin's early arrival with pessimism removal,
  where OpenSTA takes the late arrival (201.2 ps against 240.6 ps at SS).
  Even with the sign-off's reference register, the link outputs read 23 ps
  apart.
- The router's extraction gives about 10% more capacitance than OpenROAD's
  with ``rcx_patterns.rules``. A ring path in shift mode read 4.4 ps worse
  (``u_ring.snapshot[3]`` to ``u_ring.status[3]``, 3.4 fF against 3.1 fF on
  the flop's output).
- With the sign-off's SPEF and plain port delays, the router still read a
  register path 11 ps worse (``g_layer[2].g_cell[6].u_cell.id[1]`` to
  ``g_layer[1].g_cell[6].u_cell.id[3]``, +34.7 ps against +45.6 ps). One
  arc of an ``OA332x1_ASAP7_75t_L`` (A1 to Y, falling) took 56.6 ps in the
  router and 47.3 ps in OpenSTA at the same input slew and load. The
  cell's arcs are all conditional. The worst setup at SS then read +34.7 ps
  against +37.6 ps.

The third difference is in the router's delay calculation, which no
constraint or parasitics file can change. The timing sessions therefore
run in OpenROAD, which is the timer the sign-off uses.

Fix
---

Each timing pass of the stage now goes as follows:

- The router writes a DEF of the database (``def.tcl``). OpenROAD reads it
  with the sign-off's LEFs, sets the via resistances from the level's wire
  values and extracts with ``rcx_patterns.rules`` (``extract.tcl``). On the
  released layouts this SPEF is identical to the sign-off's, apart from its
  date line, at both levels.
- One OpenROAD session for each mode and corner (``time.tcl``) reads the
  constraints as the sign-off reads them: ``/opt/signoff/sdc.tcl`` first,
  the tree built, the clocks propagated, the SPEF read again. The sequential
  libraries are read without the condition on the clock gate's falling arc,
  as at sign-off. The three corners of a mode run side by side, each session
  on one thread.
- Each session writes its row of figures, and its constraints with every
  port delay resolved to a plain number: the budget plus (inputs) or minus
  (outputs) the arrival at the sign-off's reference register, late for
  ``-max`` and early for ``-min``, at that corner. A router session of one
  mode and corner can read that file as plain SDC. The macro ``eco_mode``
  writes it for any mode, ``flow`` included.

The repair is unchanged. It still runs in the router in one session with
every corner, on the constraints as given, but now on the OpenROAD
extraction. A single SDC can't hold port delays that differ by corner. We
tried one with the ``-max`` port delays of SS and the ``-min`` ones of FF, as
the hand-off writes them. On the trial's 20 ps hold uncertainty, the repair
session then read hold at -89.4 ps, because the input ports' early budgets
of FF are 93 ps short of the clock arrival at SS. It added 4,829 buffers
where 941 had been enough. That run was stopped and the merge was dropped.
For the same reason, the resolved files do not serve the threshold-voltage
swap, which times every corner in one session.

We ran the whole stage once more on a copy of the released tile under the
trial's 20 ps hold uncertainty (``build/eco_agree/repair``). The stage,
now timing as the sign-off does, found 142 endpoints short of hold at FF by up to
2.6 ps, where the router had found 123 by up to 2.2 ps. The repair added
1,000 buffers and resized 115 cells, and every mode and corner passed
after it:

.. list-table::
   :header-rows: 1

   * - Figure, func
     - before
     - after
   * - setup WNS, SS
     - +37.6 ps
     - +33.1 ps
   * - hold WNS, SS
     - +4.1 ps
     - +17.9 ps
   * - hold WNS, FF
     - -2.6 ps (TNS -137.8 ps, 142 endpoints)
     - +6.0 ps

The stage took 9.4 minutes there, with two timing passes.

Agreement with the sign-off
---------------------------

``make eco-agree`` (``flow/eco/agree.mk``) copies the released routed
databases of release 1.1, the tile views and the sign-off runs' report.json
into ``build/eco_agree``. It then runs the whole ECO stage on each level, and
checks each figure against the sign-off within 1 ps and the output for
byte equality. Both levels took 6.4 minutes. Figures are in ps, and the
sign-off's are rounded to 0.1 ps as the stage's are.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile, func
     - +37.6
     - +78.5
     - +98.6
     - +16.1
     - +13.0
     - +9.4
   * - tile, shift
     - +1030.1
     - +1107.7
     - +1148.1
     - +16.1
     - +13.0
     - +9.4
   * - top, func
     - +62.5
     - +240.8
     - +334.0
     - +36.2
     - +22.3
     - +8.5
   * - top, shift
     - +1026.7
     - +1105.4
     - +1145.1
     - +36.2
     - +22.3
     - +8.5

All 24 figures equal the sign-off's to 0.1 ps. The stage's previous reading
differed in setup at SS by up to 30.9 ps (tile, func) and in hold by up to
1.2 ps (tile, SS). Both levels passed through unchanged::

  agree: every tile figure within 1.0 ps of the sign-off
  eco agree: tile passed through unchanged
  agree: every top figure within 1.0 ps of the sign-off
  eco agree: top passed through unchanged

The check was seen to fail twice. Given the figures of the earlier stage
from the 1.1 build, 8 of 12 tile figures missed::

  tile   func   SS     setup         6.7       37.6    -30.9  MISS
  tile   shift  SS     setup      1025.7     1030.1     -4.4  MISS
  agree: 8 of 12 tile figures differ from the sign-off by more than 1.0 ps

The first run of ``make eco-agree`` stopped when OpenROAD's
``sta::max_fanout_violation_count`` crashed on the tile, which has no fanout
limit. No row was written, and make stopped. The sessions now count the
violators in ``report_check_types``, as the sign-off reports them.

On the released layouts of 1.2
------------------------------

After the release of 1.2 (``release_1.2.rst``), ``make eco-agree`` ran in
the release's clone on its own build, with the database that the ECO stage
reads in 1.2, after the threshold-voltage stage::

  make eco-agree ECO_AGREE_RELEASE=$PWD/build \
    ECO_AGREE_TILE_DB=$PWD/build/tile/results/asap7/ufd_tile/base/5_4_vt.odb \
    ECO_AGREE_TOP_DB=$PWD/build/top/results/asap7/ufd_top/base/5_4_vt.odb

It compared the stage's figures with the release's ``make signoff`` runs.
Both levels took 552 s, beside a CI run on the same machine.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile, func
     - +31.5
     - +72.2
     - +92.6
     - +18.3
     - +11.7
     - +4.6
   * - tile, shift
     - +1037.5
     - +1112.8
     - +1152.3
     - +18.3
     - +11.7
     - +4.6
   * - top, func
     - +66.4
     - +247.8
     - +343.3
     - +23.1
     - +11.2
     - +2.3
   * - top, shift
     - +1022.6
     - +1103.4
     - +1144.1
     - +23.1
     - +11.2
     - +2.3

All 24 figures equal the sign-off's to 0.1 ps, and both databases passed
through the stage unchanged::

  agree: every tile figure within 1.0 ps of the sign-off
  eco agree: tile passed through unchanged
  agree: every top figure within 1.0 ps of the sign-off
  eco agree: top passed through unchanged

Not checked
-----------

- The stage now took 4.0 minutes on the tile and 2.4 on the top in
  ``make eco-agree``, against 24 s and 19 s before, mostly in the sign-off's
  helper and the full timing of each session. The machine was shared.
- The repair still times in the router, with its own reference registers.
  Its setup on the link outputs reads about 31 ps pessimistic at SS and its
  register paths up to 11 ps, so it may repair paths that the sign-off
  passes. The timings before and after it are the sign-off's.
- The sign-off was not run again on a repaired layout in this work.
