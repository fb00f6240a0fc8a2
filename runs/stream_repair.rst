Stream word and flat setup repair
=================================

Two faults of the reset and round assembler repair (``runs/reset_repair.rst``)
are mended here, and both levels are signed off again.

Faults and causes
-----------------

- A word lost within the stream limit. A word could wait for an advance that
  another word started and then for one of its own. With the tags passed
  over one a cycle that came to about 250 cycles, not the 125 of one advance
  on which the stream limit rested, so a stream that kept to two words in
  any 128 cycles could bring a third word while both of its input registers
  held one. With stream 0 sending tags 138, 7, 8 and 9 at cycles a, a+1,
  a+130 and a+131, the word of tag 9 was lost and history row 9 held the word
  of tag 8. An advance now passes the tags below its target over together in
  the cycle after its last close (``ufd_round_assembler``), and the stream
  inputs take the new base tag from ``pass_tag`` (``ufd_stream_in``). A word
  then waits at most seven cycles for its slot: the rest of another word's
  advance (three) and one of its own (four). A stream's second word leaves
  the registers within 16 cycles of its first, long before its third may
  come. The seven-cycle bound rests on reading the RTL; the bench's case
  waits four cycles in the first register.
- Flat setup at SS. The second register's tag multiplexer stood between a
  stream data port and the offset subtraction, and the flat setup margin
  fell from +10.7 ps (release 1.3) to +0.0 ps. The port's and the second
  register's tag differences are now formed apart and chosen after
  (``ufd_stream_in``); an induction proof in Yosys (781 equivalence points)
  shows the change equal to the version before it, and fails on a copy with
  one difference swapped.

  The first layout of the mended RTL (at ef0459e) still read +9.0 ps at SS
  at the top alone on the same paths. Two hold buffers that the repairs put
  before ``offset_held[7]`` took 57 ps, and the threshold-voltage stage had
  spent the rest down to its 20 ps aim. Two changes to the flow followed:
  synthesis builds the stream port paths for 100 ps less than their 560 ps
  budget (``tools/top_synth.tcl``; 70 ps faster there at 2 um2 more), and the
  top's threshold-voltage stage keeps 50 ps of setup at SS
  (``flow/top/vt_margin.mk``), because these paths read about 25 ps less in
  the flat view, where the mean clock arrival that their budget counts from
  takes in the tiles' registers.

Tests
-----

The bench's ``repairs`` run gains a sixth session: round 10 complete, then
stream 0's words of 138, 7, 8 and 9 at a, a+1, a+130 and a+131, the other
streams' words of 7, 8 and 9 at a+600, a+602 and a+740, and history row 9
read at the end. The generator now hands each word to the model in the
cycle in which the stream registers release it, since the model's advances
take no time, and does not refuse a burst of rounds that issue no growth
command. The other eleven vector files are unchanged byte for byte.

On the RTL before the mend (a260c31) the run fails with 4 bench errors and
68 probe errors::

  history row 9 is 009000000090c0300090c0300080f03c, expected 009000000090c0300090c0300093f0fc
  packet 136 matches no run of drops from 20: ... tag 9/1 ...
  round tag 136 reached tile x0 as detector bits 124 cycles after its last word, expected 3 (limit 6)

On the mended RTL all twelve runs pass at both levels, in RTL and on both
levels' netlists, and so do the probe bench (rounds 136 to 138 in 3 to 5
cycles) and the unit tests (28 at the top, 2 at the tile). The locked
pending list's two rows were dropped as nothing failed under them: the
bench row after the sign-off bench passed on the mended RTL (16 of 17
items, the other the unused row), the gatesim row after the tile's gate
simulation passed (24 of 25 items).

Layout and sign-off
-------------------

The tile's RTL, constraints and flow are unchanged, so its layout is the
reset repair's, built from an empty build folder at 194a879; its stage
stamps matched and ``make final tile-views`` ran no stage. Three top
layouts were made in turn, each from the stage that its change touched, on
4 threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1 (ef0459e)
     - mended RTL
     - +9.0 ps setup at SS at the top alone on ``syn2_data[20]`` to
       ``offset_held[7]``; slack and electrical checks only
   * - 2 (be3392f)
     - synthesis builds the stream port paths for 100 ps less; the
       top's threshold-voltage stage keeps 50 ps
     - +59.8 ps at the top alone; the whole sign-off failed ``clocks``:
       ``port_skew/func/SS/clk`` 71.6 ps (at most 62.5),
       ``word_held[5]`` of stream 3 at 0.342 ns against a mean of
       0.4136 ns, 196 of 459 port registers over
   * - 3 (826f076)
     - stream clock gates and offset registers fed one level above
       their leaf buffer, not two
     - signed off, below

The top's third layout was made from the floorplan on and signed off at
826f076; the tile was signed off again at be3392f, whose later commits
change only the top's flow and the records. ``make
signoff``'s steps ran one by one::

  SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  SIGNOFF PASS ufd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0 (flat_timing: PASS)
  check-targets exit 0 (targets: PASS)
  check-probes exit 0 (12 passed)
  unit exit 0 (28 top and 2 tile tests)

A first tile run failed only ``faults``: its copy of the project took a
``flow/top/top.mk`` that was being edited, without the file that it
includes. The run above repeats it with the tree committed.

From ``make check-flat-timing`` (worst slack in ps, setup / hold)::

  func   SS     tile   12.1 / 14.4      16.2 / 14.4      +4.1 / +0.0
  func   SS     top    54.0 / 29.2      27.1 / 35.5      -26.9 / +6.3
  func   SS     both   -                16.2 / 14.4
  func   FF     both   -                315.8 / 7.3

The stream port paths read 26.9 ps less flat than at the top alone; the
flat worst setup path now lies inside a tile.

``make top-spares`` fails on this layout, and it is not one of the
sign-off's or ``make signoff``'s checks::

  spares: 300 cells in 25 islands: ...
  FAIL: clkbuf_3_0_0_clk_ring lies 26.45 um from the nearest island (spare_4_2)
  FAIL: clkbuf_1_0_0_clk_ring lies 25.71 um from the nearest island (spare_1_1)

Five cells of the 10 x 3 grid held no logic at global placement and got
no island, and two ring clock buffers that the clock tree added later
stand in them.

.. list-table:: Reset repair against the stream repair
   :header-rows: 1

   * - Figure
     - Reset repair (0969bfa)
     - Stream repair (826f076)
   * - Setup at SS: tile, top, flat
     - +12.1, +24.4, +0.0 ps
     - +12.1, +52.0, +16.2 ps
   * - Hold at FF: tile, top, flat
     - +7.3, +10.6, +7.3 ps
     - +7.3, +11.5, +7.3 ps
   * - Top's worst setup path at SS
     - ``syn2_data[21]`` to ``offset_held[7]``
     - ``syn0_data[20]`` to ``offset_held[7]``
   * - Top power with the tiles, TT (estimate)
     - 15.02 mW
     - 15.09 mW
   * - Logic cells: tile, top, in all
     - 24,862, 9,073, 207,969
     - 24,862, 9,503, 208,399
   * - Placed cells without taps and fillers: tile, top, in all
     - 30,452, 12,581, 256,197
     - 30,452, 13,295, 256,911
   * - Top spares
     - 360 in 30 islands
     - 300 in 25 islands
   * - Top hold buffers: clock tree, global routes, ECO stage
     - 571, 136, 446
     - 374, 105, 398
   * - SLVT share: tile, top
     - 13.4%, 0.1%
     - 13.4%, 0.2%
   * - Worst drop at 1.25 times the power, VDD / VSS: top (estimate)
     - 0.634%, 0.558%
     - 0.638%, 0.557%
   * - Top mutants
     - 29 of 30 (3 survives), 20 of 20
     - 29 of 30 (3 survives), 20 of 20

Figures of the top's power and drop rest on the SRAM's typical-only view
and are estimates. ``make release`` and the hand-off were not run.
