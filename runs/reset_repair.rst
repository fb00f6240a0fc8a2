Reset and round assembler repair
================================

Six faults of release 1.3 were seen at the ports of ``ufd_top`` in
simulation, on legal input. None made a correction wrong in the cases seen,
but rounds, words, flags, the configuration in use and the status were
wrong. We mended the RTL of four modules, added one bench run that fails
on the old RTL in every case, and laid out and signed off both levels
again.

Faults and causes
-----------------

- First words after a core reset. ``ufd_stream_in`` took the base tag from
  the lowest-numbered stream holding a word, not the oldest tag of the
  cycle, so with ``syn0`` at B+1 and ``syn1`` at B the three words of round
  B were discarded as late. The base is now the tag that every other tag
  of the cycle lies 0 to 127 ahead of, modulo 256.
- Waiting words. The stream input register loaded every valid word and
  kept a word only while it was held, so the word that waited its cycle for
  the base tag, or for its slot behind a word far ahead, was overwritten by
  its stream's next word. Each stream now has a second register behind the
  first, which keeps that word and passes it on when the first frees.
- Advances. ``ufd_round_assembler`` counted only forced closes of slots that
  were neither complete nor expiring, and stopped passing tags over while a
  word was placeable or a slot open. A word ahead then closed up to six
  rounds. An advance now marks the slots as they stand when the word
  arrives (at most three), closes them one a cycle, and passes the tags
  below its target over one a cycle. While it passes tags over, a word below
  the target is late and a word at or above it waits, then is placed or
  starts its own advance.
- Configuration handshake. Each reset forced its own side of the toggle
  handshake. A ring reset made the difference between the toggles go round
  for as long as it was held, each lap a take of the default. A core reset
  cleared the acknowledge, so an odd count of earlier transfers made the
  core take the old transfer register unasked, also while the ring was in
  reset, and an update kept pending over a core reset was then sent with
  its action. The transfer is now a four-phase handshake. A ring reset
  only lowers the request, a core reset touches neither side, the core's
  acknowledge copies the synchronized request in both states of its reset,
  and actions go only with updates made while the ring sees ``core_ready``.
- Tile status in a core reset. ``ufd_tile_ring`` held its request at 0 and
  reset the acknowledge synchronizer while ``spine_rst`` was 1, so a tile
  segment could show its volume from before the reset for the whole reset.
  The tile's status handshake, like the top's, now runs with no reset on
  the core side, and the top's snapshot loads only in the edge that
  toggles its request, also in a core reset.
- Crossing reasons. The reasons given for ``u_ring.transfer``,
  ``u_ring.snapshot`` and the tile's toggles said the data was held until
  the other side answered, which the resets made untrue. The RTL now holds
  them through both resets, and each reason names the reset terms.

The specification, the interface note and ``tests/bench/README.rst`` state
the repaired behaviour.

Tests
-----

The bench has a twelfth run, ``repairs``, in both levels' ``design.json``.
Its vectors hold five sessions between core resets (the advances, the
first tag at B = 100 and across the 255/0 wrap, the word behind a waiting
first word and behind a word far ahead, all four words of B+1 a cycle after
B), and directed cases follow for the resets (a core reset while the ring
is in reset, four times; an update during a core reset, twice; a ring
reset one ring cycle after an update with deadline 300; the tile segments
read in a core reset at eight offsets through a handshake period). The
model takes the oldest first tag and bounds an advance to the three slots,
and the other runs' vectors are unchanged byte for byte.

On the RTL of 2673576 the run fails in every case, with 122 errors, among
them::

  packet 17 matches no run of drops from 16: ... tag 27/1 ...; next drop ... tag 28
  status read: sticky flags 0100, expected 0010
  history row 160 is ...09f0c030, expected ...0a00f03c
  core reset 4, capture 14 ring cycles into it: tile 0 segment reads volume 20 ..., expected 0
  update during a core reset, repetition 0: read_count 1, expected 0
  deadline 300 through a ring reset: 0 beats within 340 cycles of the word, expected one packet after 290 cycles
  repetition 1: 3 beats from words sent before the ring's release

On the repaired RTL all twelve runs pass at both levels, in RTL and on
the synthesized and routed netlists, and so do the probe bench (12 runs),
the unit tests (30) and the model's tests (48). The locked pending list's
two rows were dropped as nothing failed under them.

Layout and sign-off
-------------------

Both levels were laid out again from the repaired RTL at 194a879, in a
clone with an empty build folder, on 8 threads: the tile to GDS and its
views, then the top on them. Both sign-off runs and the own checks ran
at 0969bfa, whose later commits change only the bench, its vectors, the
documents and the pending list. The steps of ``make signoff`` were run one
by one rather than as one call::

  SIGNOFF PASS ufd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
  SIGNOFF PASS ufd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  check-reset-x exit 0
  check-scan exit 0
  check-flat-timing exit 0
  check-targets exit 0
  check-probes exit 0
  unit exit 0

A first tile run before the pending list was emptied passed every check
but the pending row, which then had nothing left under it. ``runs/signoff.csv``
is the one the two ``--record`` runs wrote.

.. list-table:: Release 1.3 against the repaired RTL
   :header-rows: 1

   * - Figure
     - 1.3 (eac9ba2)
     - Repair (0969bfa)
   * - Setup at SS: tile, top, flat
     - +12.6, +29.9, +10.7 ps
     - +12.1, +24.4, +0.0 ps
   * - Hold at FF: tile, top, flat
     - +7.8, +12.7, +7.8 ps
     - +7.3, +10.6, +7.3 ps
   * - Tile power at the workload, TT
     - 0.626 mW
     - 0.707 mW
   * - Tile clock tree ahead of the gates
     - 0.272 mW, 61 buffers
     - 0.353 mW, 87 buffers
   * - Top power with the tiles, TT (estimate)
     - 14.26 mW
     - 15.02 mW
   * - Logic cells (sign-off's ``synth_cells``): tile, top, in all
     - 24,887, 8,402, 207,498
     - 24,862, 9,073, 207,969
   * - Placed cells: tile, top, in all
     - 31,492, 11,769, 263,705
     - 30,452, 12,581, 256,197
   * - Spares: tile, top
     - 320, 336
     - 320, 360
   * - Top hold buffers: clock tree, global routes, ECO stage
     - 325, 295, 445
     - 571, 136, 446
   * - SLVT share: tile, top
     - 10.1%, 0.0%
     - 13.4%, 0.1%
   * - Worst drop at 1.25 times the power, VDD / VSS: tile
     - 0.141%, 0.238%
     - 0.165%, 0.289%
   * - Worst drop at 1.25 times the power, VDD / VSS: top (estimate)
     - 0.764%, 0.692%
     - 0.634%, 0.558%
   * - Coverage, lines and branches: tile, top
     - 99.0, 98.9%; 99.7, 99.6%
     - 99.0, 98.9%; 99.7, 99.6%
   * - Mutants caught: tile, top (bars 26 and 14)
     - 30 and 20, 29 and 20
     - 30 and 20, 29 and 20

The tile's layout runs the three flow changes made after release 1.3, so
its figures are not those of the RTL change alone. The drop figures come
from the sign-off's ``ir`` check; ``runs/grid_ufd_tile.rst`` and
``runs/grid_ufd_top.rst`` were not redone.

What the run leaves open
------------------------

- Flat setup at SS is +0.0 ps, at the top's own endpoints. The worst path
  runs from ``syn2_data[21]`` through the tag mux of the second input
  register and the subtraction to ``offset_held[7]``, 508 ps after the
  560 ps input budget, to a register that the tree clocks 120 ps before
  the clock arrival that the budget counts from. The top alone reads +24.4 ps on the sign-off's budgets. Forming
  the port's differences apart from the second register's and choosing
  after would take the mux off the port's path; it needs a new top layout.
- The top's mutant 3 survives (29 of 30 caught): ``request`` stuck at 1 in
  the tile ring's ``acknowledge_synced == request``. The snapshot then loads
  while the ring side may sample it, every other handshake, and the values
  captured stay within the 12 ring cycles that the interface gives. No
  simulation without metastability shows that, and the bench cannot reach
  inside ``dut``.
- The tile draws 0.707 mW, 0.081 mW more than in 1.3, nearly all of it in
  the clock tree ahead of the gates (87 buffers against 61).
- A capture in the first few ring cycles after a ring reset can show the
  status from before it, since the core holds its last snapshot while the
  ring's acknowledge is held at 0. The interface's 12-cycle age is not
  stated for that case, and the bench does not test it.
- An update in the last one to three ring cycles before a core reset can
  lose its action: the core answers its transfer in reset without taking it.

The layout pictures ``tile_routed_repair.png`` and ``top_routed_repair.png``
were drawn by ``make tile-picture`` and ``make top-picture-routed`` from
this run's final DEFs.
