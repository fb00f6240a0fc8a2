Aktau-UFD decoding hub specification
====================================

The hub decodes one rotated distance-9 surface-code patch in both bases,
once per 1 us round, with a streaming union-find decoder. The decoder keeps
a window of ``WINDOW_DEPTH`` measurement rounds. Each round the window drops
its oldest layer, commits the flips found on that layer to the Pauli frame,
takes the newest round in at the top, and then lets clusters grow and merge
until no cluster holds an odd defect count without touching the boundary.
The schedule (drop, grow whole, merge, grow half, merge) and the
cluster-volume confidence figure follow *Stream Decoding with Confidence
Scores at Room and Cryogenic Temperatures* (Sections 2 and 3).

The block is built in ASAP7 at 800 MHz as eight hardened tiles of one
design (``ufd_tile``) and a top (``ufd_top``) that holds the stream front
end, the round sequencer, the Pauli frame, two 256x128 SRAMs and the
configuration ring. Ports, word layouts and the ring register map are in
:doc:`interface`. The floorplan and power grid are in :doc:`floorplan`.

Lattice and strips
------------------

Data qubits sit on a 9 x 9 grid, data qubit ``(i, j)`` with row ``i`` and
column ``j`` from 0 to 8, and are numbered ``q = 9 i + j``. Plaquette
``(r, c)``, with ``r`` and ``c`` from -1 to 8, covers the data qubits
``(r, c)``, ``(r, c+1)``, ``(r+1, c)`` and ``(r+1, c+1)`` that exist.
Each basis has 40 stabilizers:

- X basis: interior plaquettes with ``r + c`` even, row -1 at odd ``c``
  and row 8 at even ``c``.
- Z basis: interior plaquettes with ``r + c`` odd, column -1 at even ``r``
  and column 8 at odd ``r``.

In the detector graph of one basis each data qubit is an edge. A qubit
covered by two plaquettes of the basis joins them, and a qubit covered by
one plaquette joins it to the boundary. Each basis therefore has 63
internal edges and 18 boundary edges. Time-like edges join a detector to
itself in the round above and below.

The X basis is cut by plaquette columns into strips ``s = 0..3`` of the
column pairs ``2s, 2s+1``. Within a strip the ten detectors form a zig-zag
and are numbered ``k = 0..9``:

.. list-table:: X-basis detector ``k`` of strip ``s``
   :header-rows: 1

   * - k
     - plaquette
   * - even
     - ``(k-1, 2s+1)``
   * - odd
     - ``(k-1, 2s)``

The Z basis is the X basis under the map that takes plaquette ``(r, c)``
to ``(c, 7-r)`` and data qubit ``(i, j)`` to ``(j, 8-i)``. Its strips are
plaquette row pairs, and Z detector ``k`` of strip ``s`` is the image of
X detector ``k`` of strip ``s``. Every statement below is made in X-basis
coordinates and holds for the Z basis through this map.

Every strip then has the same graph:

- Internal edge ``i`` (``i = 0..8``) joins detectors ``k = i`` and
  ``k = i+1``. It is data qubit ``(i, 2s+1)``.
- Left edge ``j`` (``j = 0..8``) is data qubit ``(j, 2s)``. It belongs to
  the odd detector ``k = 2 floor(j/2) + 1``.
- Right edge ``j`` is data qubit ``(j, 2s+2)``. It belongs to the even
  detector ``k = 2 ceil(j/2)``.
- Right edge ``j`` of strip ``s`` is left edge ``j`` of strip ``s+1``. The
  left edges of strip 0 and the right edges of strip 3 are boundary edges.

So the left side of a strip holds the odd detectors (side cell
``m = (k-1)/2``, edges ``2m`` and ``2m+1``, except ``m = 4`` with edge 8
alone), and the right side holds the even detectors (side cell ``m = k/2``,
edges ``2m-1`` and ``2m``, except ``m = 0`` with edge 0 alone). Detectors 0
and 9 are the weight-2 plaquettes and have two spatial edges; the others
have four. The counts of both bases (40 detectors, 63 internal and 18
boundary edges, 10 detectors, 9 internal edges and 9 edges a side in every
strip, boundary edges 9, 0, 0, 9) are checked by the reference model's
tests.

Tiles and ownership
-------------------

A tile decodes one strip of one basis over the full window depth. Tiles
``x0`` to ``x3`` take X strips 0 to 3 and ``z0`` to ``z3`` take Z strips
0 to 3. A cross-strip edge is held in both tiles. Both copies change only
from registered values that both tiles see in the same cycle, so they
never differ.

Each tile has two constant inputs, ``link_l_boundary`` and
``link_r_boundary``, tied by the top. A side whose input is 1 is the patch
boundary: its edges end on the boundary, and its link inputs are ignored.
A received cluster ID never marks the boundary. A cell next to a
neighbouring tile whose cluster has reached the boundary receives ID 0 from
that tile, points to it like to any other neighbour, and passes its parity
to it.

A tile owns its internal edges, its time-like edges and its right edges.
The tile whose left side is the boundary also owns its left edges. Flip
reports and the volume sum count owned edges only, so every data qubit and
every edge is counted exactly once.

Window and node index
---------------------

The window holds layers ``l = 0..D-1`` with ``D = WINDOW_DEPTH`` (package
``ufd_pkg``). Layer 0 is the oldest round and layer ``D-1`` the newest.
``D`` is 9. It was set after the first synthesis of the tile, which gave
22,077 cells at depth 8 and 25,044 at depth 9, to bring the tile nearest
24,000 cells (runs/synthesis.rst). It must stay within 6 to 10.

The node index of detector ``k`` of strip ``s`` in layer ``l`` is
``n = 40 l + 10 s + k``, and its own cluster ID is ``n + 1``. Cluster ID 0
is the boundary. IDs are 9 bits wide, which covers depths up to 12.

Time-like edges join layer ``l`` to ``l+1`` for ``l = 0..D-2``. Layer 0 has
no edge below it and layer ``D-1`` none above it.

Cluster cell state
------------------

Each cell holds the following registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``defect``
     - 1
     - detector bit of this node
   * - ``id``
     - 9
     - cluster ID
   * - ``pointer``
     - 3
     - self, down, up, previous (``k-1``), next (``k+1``), side edge a,
       side edge b
   * - ``parity``
     - 1
     - defect parity of the subtree below this cell
   * - ``active``
     - 1
     - the cell's cluster is odd and does not touch the boundary
   * - ``growth``
     - 2 each
     - next edge, up edge, side edges a and b: 0 empty, 1 half, 2 full

Side edge a is the lower-numbered of the cell's side edges and side edge b
the higher. Detectors 0 and 9 have only side edge a. The growth of the
previous edge and of the down edge is read from the neighbour that holds
it. A pointer goes only along a full edge. A pointer along a side edge of a
boundary side points to the boundary.

Commands
--------

The sequencer broadcasts one command a cycle to every tile. Every cell
executes it in the same cycle and reads only registered values, its own and
its neighbours'. A neighbour across a tile edge is read through the link
registers (:doc:`interface`).

NOP
   Nothing changes.

FLOOD
   A cell takes the least ID among its own ID and the IDs offered over its
   full edges. A full boundary edge offers 0. If the least offered ID is
   below the cell's own ID, the cell takes it and points to the edge that
   offered it. Ties between edges go in the order side a, side b, previous,
   next, down, up. A cell whose own ID is least keeps its pointer.

SYNC
   ``parity`` becomes ``defect`` XOR the parity of every neighbour whose
   pointer points to this cell. ``active`` becomes its own registered
   ``parity`` if the pointer is self, 0 if the pointer is to the
   boundary, and the ``active`` of the cell pointed to otherwise.

GROW_WHOLE
   For every edge with at least one active end: a half edge becomes full,
   and an empty edge becomes full if both ends are active. The boundary end
   of a boundary edge is never active.

GROW_HALF
   For every empty edge with at least one active end: it becomes half if
   one end is active and full if both are.

DROP
   The window moves up one layer, as set out under *Drop* below.

A cell reports ``changed`` when FLOOD changes its ID or pointer, or SYNC
changes its parity or active bit. Every command is a fixed function of the
registered state, so a FLOOD or SYNC that changes nothing leaves a fixed
point, and repeating it changes nothing.

Flips
-----

An edge is flipped when a cell points along it and that cell's parity is
1. At a fixed point of FLOOD and SYNC this gives, for every cluster, the
edges of its spanning tree whose lower side holds an odd number of defects,
which is the union-find peeling correction. An edge flipped to the boundary
discharges an odd subtree there.

Drop
----

DROP executes in one cycle in every cell:

1. The flips of layer 0 are committed. The spatial flips of owned layer-0
   edges leave the tile on ``spine_flips``. The time-like edge between
   layers 0 and 1 is flipped by the rule above, and a flipped time-like
   edge toggles the defect of its layer-1 end.
2. Every layer moves down by one. A cell of layer ``l`` takes the defect
   (toggled as above) and the growth of the next, up and side edges of the
   cell in layer ``l+1``. Layer ``D-1`` takes the detector bits at the
   head of the tile's round queue with every edge empty.
3. Every cell returns to its own cluster: ``id`` becomes its own ID for its
   new layer, ``pointer`` becomes self, and ``parity`` and ``active`` both
   become its new defect bit.

No ID or pointer can then refer to the departed layer. The sequencer follows
every drop with a merge loop over the remaining full edges, which rebuilds
the clusters before any growth. Because the committed flips matched every
defect they passed, each rebuilt cluster of the old window is even, and
only clusters that reach the new layer can be odd.

Round schedule
--------------

The sequencer counts closed rounds that wait in the tiles' queues. A
*merge loop* is a FLOOD loop followed by a SYNC loop. A loop issues its
command every cycle until the flags of one of its own commands report no
change. The flags of a command issued in cycle ``t`` can decide the command
issued in cycle ``t + 6`` (the round trip below), so a loop whose first
quiet command is its ``n``-th occupies ``n + 5`` cycles. The extra commands
issued in that time are harmless at a fixed point.

A round is:

1. DROP, when the window has converged and a round is waiting.
2. A merge loop.
3. If any cell is active: GROW_WHOLE, merge loop, and, if any cell is still
   active, GROW_HALF and merge loop. Step 3 repeats until no cell is
   active after a merge loop.

The window has converged when the ``active`` flag of the quiet SYNC command
that closes a merge loop is 0. The round's cycle count runs from the cycle
in which its DROP is issued to the cycle in which convergence is seen, and
the largest count since the last core reset or status clear is kept in the
ring status (``round_cycles_max``). A round ended by a forced drop does not
count.

A growth round with flood and sync loops of ``f1``, ``s1``, ``f2`` and
``s2`` quiet-inclusive steps costs ``2 + f1 + s1 + f2 + s2 + 20`` cycles.
The budget derived from the reference model is in *Round budget* below.

Overrun
~~~~~~~

The tiles' round queues hold 8 layers. While fewer than 4 rounds wait, the
sequencer keeps decoding the current window to convergence. When 4 rounds
wait and the window has not converged, the sequencer finishes the loop in
progress and then issues DROP in place of the next growth command. That
drop is *forced*: it commits whatever the pointers and parities give,
raises the sticky overrun flag (``corr_overrun`` and ring status), and marks
the correction packet. A stream is never stalled. With the boards in step,
at most 3 rounds close in one burst (one for each round slot), so the queue
does not overflow at one round per 800 cycles. Words of boards that have
lost step can close three rounds each in quick succession and overflow it.
A tile that sees a push into a full queue sets its sticky
``queue_overflow`` status bit.

Command and flag round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Command and flag path
   * - 0
     - sequencer command register
   * - 1
     - top spine register at the tile
   * - 2
     - tile spine input register
   * - 3
     - cell registers updated, cell ``changed`` registers
   * - 4
     - tile OR register (``spine_changed``, ``spine_active``)
   * - 5
     - top OR register over the eight tiles
   * - 6
     - sequencer decides its next command from the flags

Confidence figure
-----------------

Each tile sums the growth (0, 1 or 2) of its owned edges over the whole
window in a pipelined adder tree. At each DROP the tile loads
``spine_volume`` with the sum of the window as it stood before the drop,
and the top adds the eight sums into the round's cluster-volume
figure. The window has then been still for at least six cycles, which is
longer than the adder pipeline, so the figure is exact for an ordinary
drop. For a forced drop it can lag the state by the pipeline depth, and the
packet is marked forced. The figure counts half edges. Divided by twice
the number of edges in the window it is the cluster-size 1-norm fraction of
*Stream Decoding with Confidence Scores at Room and Cryogenic Temperatures*
(Section 3.2).

Front end
---------

Streams and round tags
~~~~~~~~~~~~~~~~~~~~~~

Each readout board sends one 32-bit word a round on its valid-only stream
(layout in :doc:`interface`). Stream ``b`` carries the raw stabilizer bits
of X strip ``b`` and Z strip ``b`` and an 8-bit round tag.

Each stream has two input registers in a row. A word normally passes
through the first straight into the assembler. While that word waits (one
cycle for the base tag after a core reset, or for its slot, at most seven
cycles: the rest of an advance that another word started, then one of its
own), a word that comes on the same stream is kept in the second register
and follows it. A third word that comes while both registers hold a word
is lost, which two words in any 128 cycles never bring about.

Round assembler
~~~~~~~~~~~~~~~

The assembler has three round slots, which always hold consecutive tags
starting at the oldest open round ``T``. A board may lead or lag the others
by one round, so three rounds can be open at once (one board leading, one
lagging). A word with tag ``t``:

- ``t`` in ``T .. T+2``: fills its stream's place in that slot, opening the
  slot if needed.
- ``t`` in ``T+3 .. T+127``: starts an *advance*, which closes the oldest
  rounds, in order, until ``t`` fits, and then fills. Each round closed this
  way with a word missing is *forced closed*. At most three rounds close so,
  those of the three slots as they stand when the word arrives, one a cycle.
  The tags between them and ``t - 2`` are then passed over together, with
  no round, in the next cycle.
- ``t`` in ``T-128 .. T-1``: a late word, which is discarded and sets the
  sticky ``late_word`` flag.

A word for a place that is already filled replaces nothing and sets
``late_word``. After a core reset the first accepted words set ``T`` to the
oldest of their tags, counted modulo 256 (of 255 and 0, 255), which is the
tag that every other tag of that cycle lies 0 to 127 ahead of. Where no tag
is so placed, the lowest stream's tag is taken.

Where several words ahead arrive in one cycle, the furthest starts the
advance. A word that arrives during an advance for a tag below ``t - 2``
lies below the ``T`` that the word ahead sets, so it is late. A word for a
later tag waits until the advance ends and is then placed, or starts an
advance of its own. An advance that closes one or two slots ends in the
cycle of its last close, and one that closes all three in the cycle after
its last close or after the cycle that passes tags over. The word ahead
fills its slot in the cycle in which the advance ends.

Rounds close in tag order. The oldest slot closes when all four words are
in, or when its deadline (``deadline`` cycles after the slot's first word,
ring-configurable) expires, or when it is forced closed. A slot that has no
word yet has no deadline. A deadline of 0 acts as 1. A slot is due once it
is complete, its deadline has passed, or, from the next cycle, a word
further on has closed it. The deadline passes exactly ``deadline`` cycles
after the slot's first word. A word for a slot is late once that slot and
every slot before it are due, even while they wait their turn to close. A
word more than five rounds ahead waits four cycles for its slot while
older rounds close and tags are passed over, and its slot's deadline then
runs late by exactly one cycle for each cycle of waiting beyond three. A
word that waited in the second input register counts its slot's deadline
from the cycle it reached the first. Such a word only comes from a board that has lost step, and
the late deadline never closes a round early. With one board a round ahead and another a round
behind, the oldest slot stays open for two round periods (1,600 cycles), so
the default deadline is 2,000 cycles. A later slot that is
complete waits until the slots before it close, and at most one round closes
a cycle. A closed round that misses a word takes that stream's previous raw
word in its place, which gives that strip no detector events for the round,
and sets the sticky ``missing_word`` flag.

Detector path
~~~~~~~~~~~~~

The previous round's raw word is held in a 128-bit register and never read
back from the SRAM. After a core reset it holds the reference word, which
is all 0 (its tag bits too), so the first round's detectors are its raw
bits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Detector path
   * - 0
     - the round's last word in its stream's input register
   * - 1
     - round closed, raw bits XORed with the previous raw word into the
       detector register, previous raw word updated
   * - 2
     - top spine register at each tile (10 detector bits)
   * - 3
     - tile spine input register
   * - 4
     - tile round queue

A round's last word therefore reaches every tile as detector bits in 3
cycles, within the limit of 6. Three cases take longer:

- Rounds that close in one burst leave the detector register one a cycle,
  oldest first, so each older round still waiting adds a cycle. Five
  cycles were the most seen in the bench (``runs/latency_tests.rst``).
- The first words after a core reset wait one cycle in the stream input
  registers while the oldest tag becomes the base, so a round closed by
  them reaches the tiles in 4 cycles.
- A word that waits in the stream input registers behind an advance, which
  only a board that has lost step brings about, reaches the tiles later by
  its wait, so its round can take more than 6 cycles.

A round closed at its deadline has no last word, and only its order and
bits are checked. The history SRAM is written in cycle 2 with
the round's four words as used, at the address given by the round's tag.

Pauli frame and correction stream
---------------------------------

At each DROP the tiles present the layer-0 flips of their owned edges. The
top maps them onto data qubits (:doc:`interface`) to form the 81-bit X word
(flips found by the X-basis tiles) and Z word (Z-basis tiles), XORs both
into the 162-bit Pauli frame, writes them to the log SRAM as two rows, and
XORs them into the correction accumulator. The X word is applied as Z
corrections and the Z word as X corrections by the pulse controller.

The correction stream sends one three-beat packet for each DROP. A packet is
loaded into the output register from the accumulator and stays unchanged
until its last beat is accepted. Drops that happen while a packet is in
flight or waiting XOR into the accumulator, so one packet may carry several
drops' flips, and back-pressure never loses a correction or stalls decoding.
A drop's flips are never split between two packets.

Every drop commits, including the first ``D`` drops after a core reset,
whose layer 0 held no round. Their packets carry ``tag_valid = 0``.

Configuration ring
------------------

The ring is a serial register chain on ``clk_ring``, through the top's
segment and then the eight tiles. The top segment holds the configuration,
the SRAM read port for the ring, and the status. The register map is in
:doc:`interface`.

Configuration crosses into ``clk`` by a four-phase handshake. The ring
loads the transfer register and raises its request in the same edge. The
core takes the register in the first cycle in which it sees the request
high, and its acknowledge is a copy of the synchronized request. The ring
lowers the request when the acknowledge arrives, and starts the next
transfer only when both are low again. Status crosses back by a toggle
handshake that runs all the time: the core loads a snapshot whenever the
ring has acknowledged the last one and toggles its request, and the ring
takes the snapshot when it sees the request change. The top segment and
every tile segment have their own status handshake. Each control signal
passes a two-flop synchronizer (``ufd_sync``).

Both handshakes stay in step through either reset, and the data they carry
stays unchanged while the other side may sample it. A ring reset lowers the
configuration request and holds the status acknowledges at 0. It leaves the
transfer register alone, so a transfer whose request rose before the reset
is taken whole. A core reset touches neither handshake. The core's
acknowledge goes on copying the request, so a transfer that arrives during
a core reset is answered and not taken, and the status snapshots go on and
carry the reset values. The core performs an action only for a transfer
taken while ``core_ready`` is 1, and the ring attaches the actions only to
a transfer for an update made while it sees ``core_ready`` at 1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Notes
   * - core
     - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz in scan shift
   * - ring
     - ``clk_ring``
     - 100 MHz
     - asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and
both clocks run at 100 MHz.

``clk_ring`` may stop between ring transactions once ``core_ready`` is 1.
Decoding goes on, and an update reaches the core only while ``clk_ring``
runs.

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain. Each
is asserted asynchronously and released through ``ufd_reset_sync`` in its
own domain. Every other flip-flop has a synchronous reset, because ASAP7
scan flip-flops have no asynchronous reset. The top sends each tile a
registered copy of both synchronized resets (``spine_rst``, ``ring_rst``).

A core reset alone clears the window, the round queues, the sequencer, the
assembler, the previous raw word, the frame, the accumulator and the
correction stream. ``corr_valid`` is 0 and every stream word is discarded
while the core is in reset. On leaving reset the core asks the ring domain
for its configuration, takes it with one handshake, and discards stream
words until it has it. The ring keeps the programmed values throughout. An
update made while the core is in reset changes the settings that the core
takes and starts no action. A core that leaves reset while the ring is in
reset waits for the ring's release and then takes the default
configuration.

With the ring out of reset, ``core_ready`` rises at most 10 ``clk_ring``
cycles after ``rst_n`` rises. The core leaves reset 3 ``clk`` cycles after
``rst_n`` rises, through its reset synchronizer and register. In the worst
case the core has answered a request in its last reset cycle, and that
handshake must end first. The ring lowers the request within 3 ``clk_ring``
cycles of the acknowledge, and raises it for the configuration 3 cycles
later, once the acknowledge is low again. The core takes it 3 ``clk``
cycles after that. This comes to 68 ns, or 7 ``clk_ring`` cycles. A
synchronizer whose first stage resolves late adds a cycle of its clock, at
most 2 ``clk_ring`` and 3 ``clk`` cycles in all (91 ns).

A ring reset alone restores the default configuration and clears the ring
shift registers. ``ring_sdo`` is 0 and no capture, update or shift takes
effect while the ring is in reset. On leaving reset the ring domain sends
the default configuration to the core with one handshake, and the core uses
it from then on. Until then the core keeps the configuration it holds, and
decoding goes on through a ring reset.

Clock gates
~~~~~~~~~~~

A register group of the tile that changes in few cycles is clocked through a
clock gate (``ufd_clock_gate``). Each gate is open in the cycle before every
edge at which its registers can change, so the tile's ports behave exactly as
without the gates. Every gate is also open while ``scan_en`` is 1, so the scan
chains shift through it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled by
   * - identity, one a layer
     - the layer's ``id`` and ``pointer``
     - reset, DROP or FLOOD replica
   * - parity, one a layer
     - the layer's ``parity`` and ``active``
     - reset, DROP or SYNC replica
   * - growth, one a layer
     - the layer's ``growth``
     - reset, DROP, GROW_WHOLE or GROW_HALF replica
   * - defect, one a layer
     - the layer's ``defect``
     - reset or DROP replica
   * - entry, one a queue entry
     - the round queue entry
     - a push into that entry
   * - detector
     - the spine detector register
     - ``spine_det_valid``
   * - command
     - the command replicas and the registered DROP
     - ``spine_rst`` or a command other than NOP, and the cycle after
   * - queue
     - the queue pointers, count and ``queue_overflow``
     - ``spine_rst``, a push or a DROP
   * - volume
     - the layer sums of the volume adder
     - growth gates open in the cycle before
   * - window
     - the window sum of the volume adder
     - volume gate open in the cycle before
   * - report
     - ``spine_flips`` and ``spine_volume``
     - ``spine_rst`` or a DROP
   * - snapshot
     - the ring status snapshot
     - the last request acknowledged

Between valid words the detector register keeps the last one, and only a
push reads it. After a scan shift the gated registers keep the shifted
values until their gates open, so a core reset must follow scan before
decoding resumes.

Tile port budgets
-----------------

The merge step is the path that sets the tile budgets. It runs in one
cycle from a cell's ID register in one tile, out through the link pins, across
a channel of at most 10 um, through the 7-way minimum of the neighbour cell
and into its register. We split the 1.25 ns period as follows, against the
mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - Share
     - Time
     - Note
   * - sending tile, register to pin
     - 0.20 ns
     - clock-to-output and the output wire, no logic
   * - channel
     - 0.05 ns
     - 8 um of M4 or M6 wire and the receiving pin
   * - receiving tile, pin to register
     - 0.94 ns
     - 7-way minimum, pointer select, setup, 30 ps uncertainty
   * - skew between tiles
     - 0.06 ns
     - the top's tree balances the tiles' clock pins

The receiving tile therefore keeps about 1.0 ns, which a 7-way minimum of
9-bit IDs meets at RVT and LVT without SLVT cells. The spine paths have a
register at both ends with the top's logic between, so they are split
evenly.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``link_l_in``, ``link_r_in``
     - 0.02, 0.25 ns
     -
   * - ``link_l_out``, ``link_r_out``
     -
     - 0, 1.05 ns
   * - ``spine_*`` and the constant inputs
     - 0.02, 0.45 ns
     - 0, 0.80 ns
   * - ``ring_*`` on ``clk_ring``
     - 0, 4 ns
     - 0, 4 ns
   * - ``scan_in``, ``scan_out`` in shift
     - 0, 4 ns
     - 0, 4 ns

Round budget
------------

The reference model (``model/measure.py``) ran the densest workload through
the schedule above: independent X and Z data errors and measurement errors,
each at 1% a round, one round every 800 cycles, seeds 1 to 4 with 16,000
rounds each. Loop counts include the quiet command.

.. list-table:: Depth 9, 64,000 rounds
   :header-rows: 1

   * - Figure
     - Max
     - Mean
     - 99.9th percentile
   * - FLOOD commands a loop
     - 24
     - 4.0
     - 17
   * - SYNC commands a loop
     - 40
     - 4.9
     - 24
   * - FLOOD commands, loop after DROP
     - 24
     - 9.3
     - 19
   * - SYNC commands, loop after DROP
     - 39
     - 9.5
     - 28
   * - growth rounds a round
     - 5
     - 2.4
     - 5
   * - round cycles
     - 264
     - 96.3
     - 224

A drop into a window with no defects converges in 13 cycles, and a growth
round costs at least 26. At depths 6, 8 and 10 the worst rounds were 255,
247 and 252 cycles, and no drop was forced at any depth. The worst round is
well under the 700-cycle limit that we set for the schedule, so the schedule
stands as written, and the rest of the 800-cycle round is margin for rounds
that arrive in bursts. The bench's ``workload`` run measures the same figure
on the RTL (``FIGURE round_cycles_max``), against the goal of 800.
