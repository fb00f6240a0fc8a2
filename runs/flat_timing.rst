Flat timing: hold inside the tiles
==================================

Timed flat, the first routed top read a hold miss of -13.4 ps at FF inside
the tiles, in both modes, against +9.4 ps for the tile alone. A difference
of 4 to 6 ps between flat timing and a level alone is usual on this kit, so
22.8 ps needed a cause.

Cause
-----

We rebuilt the tile and the top from the same commit and timed the worst
flat hold paths against the same paths in the tile alone, at FF with the
flow's own extraction. The worst path ran from the top's ``scan_in[11]``
port into ``u_tile_x2/scan_in[3]`` and on to a ring flop's SI pin::

  flat   u_tile_x2/scan_port_scan_in_3_/Y  cap 0.5 fF  slew  4.8 ps  wire  0.0 ps   slack -3.1 ps
  alone  scan_port_scan_in_3_/Y            cap 12.2 fF slew 38.3 ps  wire 10.1 ps  slack +13.1 ps

The clock path inside the tile was 5 ps longer flat (60.2 ps against
55.1 ps from the clock pin's buffer to the flop), which is the usual
difference. The data path inside the tile had lost its wire. The net behind each scan input's port buffer was
named ``scan_in[3]_inner`` by the scan stitching, and the SPEF writer gives
such a name unescaped in its name map. Read alone, the timer matches it to
the escaped net of the netlist. Read under an instance path
(``read_spef -path u_tile_x2``) it does not, so these nets had no
parasitics. ``report_parasitic_annotation`` listed 1,661 unannotated
drivers flat against 203 in each tile alone, and 32 of them (the four
scan inputs of each tile) were missing only in the flat view. The earlier
check compared the counts against eight tiles and the top together, a sum
that the flat view never reaches, so it did not see them.

A chip team that times the tile under its instance path would meet the
same loss, so the names were fixed at their source.

Fix
---

- ``flow/scan/stitch.tcl`` and ``flow/top/scan_stitch.tcl`` name the nets
  beside scan ports without brackets (``scan_in_3_inner``,
  ``scan_out_0_port``). No escaped name is left in the tile's netlist.
- The flat check lists every driver without parasitics, by name, in each
  level alone and in the flat view. A tile's drivers are compared under
  their instance path, and any driver that lacks parasitics only in the
  flat view fails the check.

Check on a bad input
--------------------

The tile built from the commit before the fix, with the new top, gave::

  func   FF     tile   82.9 / 9.8       553.3 / -3.1     +470.4 / -12.9
  flat_timing: 32 drivers without parasitics in the flat view alone in func at FF:
    u_tile_x0/scan_port_scan_in_0_/Y, u_tile_x0/scan_port_scan_in_1_/Y, ...
  flat_timing: FAIL, 6 faults

Renaming the nets back by text in a copy of the new netlist and SPEF, with
the brackets escaped in the SPEF, did not reproduce the loss. The fault
lies in the unescaped names that the writer gives.

Results
-------

Flow extraction, one SPEF for both corners, tile and top rebuilt from
commit 405ed36. The sign-off figures, from each corner's own extraction,
are in ``runs/closure.rst``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - before
     - after
   * - hold inside the tiles, flat, FF
     - -3.1
     - +9.8
   * - hold, tile alone, FF
     - +9.8
     - +9.8
   * - drivers without parasitics only in the flat view
     - 32
     - 0
   * - worst merge path hold, FF
     - +23.3
     - +23.3

Not checked here: the sign-off's SPEF of each corner, which the check reads
in ``make signoff``.
