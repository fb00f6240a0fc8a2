Interface
=========

This note gives what is seen at the ports of ``ufd_top`` and ``ufd_tile``
and in the ring registers, fully enough to verify the block from. Every
port is sampled or driven on the rising edge of its clock. Terms such as
strip, detector ``k``, side cell ``m`` and owned edge are defined in
:doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``syn0_valid`` .. ``syn3_valid``
     - in
     - 1
     - clk
     - stream ``b`` word present this cycle
   * - ``syn0_data`` .. ``syn3_data``
     - in
     - 32
     - clk
     - stream word (layout below)
   * - ``corr_valid``
     - out
     - 1
     - clk
     - a correction beat is offered
   * - ``corr_data``
     - out
     - 64
     - clk
     - correction beat (layout below)
   * - ``corr_ready``
     - in
     - 1
     - clk
     - the link accepts the beat offered this cycle
   * - ``corr_overrun``
     - out
     - 1
     - clk
     - sticky: a drop was forced
   * - ``ring_sdi``
     - in
     - 1
     - clk_ring
     - ring serial input
   * - ``ring_sdo``
     - out
     - 1
     - clk_ring
     - ring serial output
   * - ``ring_capture``
     - in
     - 1
     - clk_ring
     - load status and configuration into the ring
   * - ``ring_update``
     - in
     - 1
     - clk_ring
     - load the ring into the configuration
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 36
     - clk, clk_ring
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - clk, clk_ring
     - scan chain outputs

Scan chain ``4 t + c`` is chain ``c`` of tile ``t`` (``t`` = 0 to 7 for
``x0`` to ``x3`` and ``z0`` to ``z3``). Chains 32 to 35 are the top's own.
In the RTL the scan outputs are 0. The chains are stitched after placement.

Syndrome streams
----------------

Each stream carries one word a round, in a single cycle with ``valid``
high. There is no back-pressure. Words of different streams may arrive in
any order and any cycle. One stream sends no more than two words in any
128 cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - raw X stabilizer bits of X strip ``b``, bit ``k`` for detector ``k``
   * - ``[19:10]``
     - raw Z stabilizer bits of Z strip ``b``, bit ``10 + k`` for detector
       ``k``
   * - ``[27:20]``
     - round tag, the round number modulo 256
   * - ``[31:28]``
     - ignored

A word is discarded while the core is in reset and until the core holds a
configuration (ring status ``core_ready``). Words that meet in one cycle
are taken together. The round assembler rules and their outcome for late,
repeated, missing and early words are in :doc:`specification`.

Correction stream
-----------------

``corr_valid`` and ``corr_ready`` follow the usual valid and ready rules.
``corr_valid`` is 0 from the second rising edge of ``clk`` after ``rst_n``
falls until the first packet after the reset. A
beat is transferred in a cycle in which both are 1. Once ``corr_valid`` is
1, it and ``corr_data`` stay unchanged until the beat is accepted. A packet
is three beats, sent in order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:0]``
     - X word, qubits 0 to 63
   * - 1
     - ``[16:0]``
     - X word, qubits 64 to 80
   * - 1
     - ``[63:17]``
     - Z word, qubits 0 to 46
   * - 2
     - ``[33:0]``
     - Z word, qubits 47 to 80
   * - 2
     - ``[41:34]``
     - tag of the round committed by the packet's last drop, 0 when
       ``tag_valid`` is 0
   * - 2
     - ``[42]``
     - ``tag_valid``: that drop's layer 0 held a round
   * - 2
     - ``[43]``
     - ``merged``: the packet holds more than one drop
   * - 2
     - ``[44]``
     - ``forced``: a drop in the packet was forced
   * - 2
     - ``[57:45]``
     - confidence figure of the packet's last drop
   * - 2
     - ``[63:58]``
     - 0

Bit ``q`` of a word is data qubit ``q = 9 i + j``. The X word holds the
flips of the X-basis tiles and the Z word those of the Z-basis tiles. The
XOR of all packets' words since a core reset equals the Pauli frame.

``corr_overrun`` rises in the cycle after the sequencer issues a forced
DROP and stays 1 until a core reset or a ring ``clear_status`` action.

Tile ports
----------

``D`` is ``WINDOW_DEPTH``. Link buses are ``64 D`` bits wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``clk_ring``
     - in
     - 1
     - clocks
   * - ``spine_rst``
     - in
     - 1
     - core reset, active high, synchronous, registered in the top
   * - ``ring_rst``
     - in
     - 1
     - ring reset, active high, synchronous to ``clk_ring``
   * - ``spine_strip``
     - in
     - 2
     - strip number ``s``, tied by the top
   * - ``spine_cmd``
     - in
     - 3
     - command: 0 NOP, 1 DROP, 2 FLOOD, 3 SYNC, 4 GROW_WHOLE, 5 GROW_HALF;
       6 and 7 act as NOP
   * - ``spine_det_valid``
     - in
     - 1
     - push ``spine_det`` into the round queue
   * - ``spine_det``
     - in
     - 10
     - detector bits of one round, bit ``k`` for detector ``k``
   * - ``spine_changed``
     - out
     - 1
     - a cell changed in the command executed in the previous cycle
   * - ``spine_active``
     - out
     - 1
     - a cell was active after that command
   * - ``spine_flip_valid``
     - out
     - 1
     - ``spine_flips`` and ``spine_volume`` hold a new drop's report
   * - ``spine_flips``
     - out
     - 27
     - layer-0 flips of owned edges at the last DROP (layout below)
   * - ``spine_volume``
     - out
     - 10
     - owned-edge growth sum of the window before the last DROP
   * - ``link_l_boundary``, ``link_r_boundary``
     - in
     - 1
     - the side is the patch boundary, tied by the top
   * - ``link_l_out``, ``link_r_out``
     - out
     - ``64 D``
     - side cell registers, straight from flip-flops
   * - ``link_l_in``, ``link_r_in``
     - in
     - ``64 D``
     - the neighbour tile's ``link_r_out`` and ``link_l_out``
   * - ``ring_sdi``, ``ring_sdo``, ``ring_capture``, ``ring_update``
     - in, out
     - 1
     - ring segment
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

DROP in ``spine_cmd`` is acted on only while the round queue holds a round.
A push into a full queue is lost and sets the tile's ``queue_overflow``
status bit. A push and a DROP in one cycle are both taken, and the DROP
takes the queue head as it was before the push. While ``spine_rst`` is 1 the
tile ignores every command and push.

Link bus layout
~~~~~~~~~~~~~~~

Layer ``l`` takes bits ``64 l`` to ``64 l + 63``. Within a layer, at offset
``o``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - ``11 m + 0 .. 11 m + 8``
     - ``id`` of side cell ``m`` (``m`` = 0 to 4)
   * - ``11 m + 9``
     - ``active`` of side cell ``m``
   * - ``11 m + 10``
     - ``parity`` of side cell ``m``
   * - ``55 + j``
     - the side cell on edge ``j`` points along edge ``j``
       (``j`` = 0 to 8)

On the left side, side cell ``m`` is detector ``2m + 1``. On the right
side it is detector ``2m``. Edge ``j`` joins right side cell
``ceil(j/2)`` of one tile to left side cell ``floor(j/2)`` of the next.
Link pins are placed in the order of this index on both sides, so that
equal indices face each other across a channel.

Flip report
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Edge
     - X-basis qubit
     - Z-basis qubit
   * - ``[j]``, ``j`` = 0 to 8
     - left edge ``j`` (0 unless ``link_l_boundary``)
     - ``9 j + 2s``
     - ``18 s + 8 - j``
   * - ``[9 + i]``, ``i`` = 0 to 8
     - internal edge ``i``
     - ``9 i + 2s + 1``
     - ``18 s + 17 - i``
   * - ``[18 + j]``, ``j`` = 0 to 8
     - right edge ``j``
     - ``9 j + 2s + 2``
     - ``18 s + 26 - j``

Ring
----

The ring shifts on every rising edge of ``clk_ring`` on which neither
strobe is 1: each segment takes ``{sdi, sr[L-1:1]}`` and drives ``sr[0]``
on its ``sdo``. ``ring_capture`` loads every segment in that edge, and
``ring_update`` loads the top configuration from the top segment. If both
are 1, capture is done and update is not. The segments lie in the order
top, ``x0``, ``x1``, ``x2``, ``x3``, ``z3``, ``z2``, ``z1``, ``z0``, and
``ring_sdo`` is ``sr[0]`` of ``z0``. The ring is ``363 + 8 x 12 = 459``
bits long. Because the top segment comes first, a configuration write needs
only 363 shifts before the update.

Top segment (363 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - ``[11:0]``
     - ``deadline``
     - RW
     - 2000
     - cycles of ``clk`` from a round slot's opening to its deadline
   * - ``[12]``
     - ``read_select``
     - RW
     - 0
     - SRAM for ring reads: 0 history, 1 log
   * - ``[20:13]``
     - ``read_address``
     - RW
     - 0
     - row for ring reads
   * - ``[21]``
     - ``read_go``
     - RW
     - 0
     - an update that writes 1 starts one read, shared with the updates
       that join its transfer
   * - ``[22]``
     - ``clear_status``
     - RW
     - 0
     - an update that writes 1 clears the sticky flags
   * - ``[23]``
     - ``overrun``
     - R
     - 0
     - sticky: a drop was forced
   * - ``[24]``
     - ``missing_word``
     - R
     - 0
     - sticky: a round closed without one of its words
   * - ``[25]``
     - ``late_word``
     - R
     - 0
     - sticky: a word was discarded as late or repeated
   * - ``[26]``
     - ``forced_close``
     - R
     - 0
     - sticky: a round was closed early by a newer word
   * - ``[27]``
     - ``core_ready``
     - R
     - 0
     - the core is out of reset and holds a configuration
   * - ``[31:28]``
     - ``read_count``
     - R
     - 0
     - ring reads completed, modulo 16
   * - ``[43:32]``
     - ``round_cycles_max``
     - R
     - 0
     - longest round in cycles since reset or clear, saturating at 4095
   * - ``[56:44]``
     - ``volume``
     - R
     - 0
     - confidence figure of the last drop
   * - ``[72:57]``
     - ``drop_count``
     - R
     - 0
     - drops since the core reset, modulo 65536
   * - ``[200:73]``
     - ``read_data``
     - R
     - 0
     - the row returned by the last ring read
   * - ``[281:201]``
     - ``frame_x``
     - R
     - 0
     - Pauli frame, XOR of all X words
   * - ``[362:282]``
     - ``frame_z``
     - R
     - 0
     - Pauli frame, XOR of all Z words

Read-only fields show the status at capture. An update leaves them alone.
A core reset returns every read-only field of the top segment to its reset
value, ``read_count`` included, and a capture 12 ``clk_ring`` cycles after
``rst_n`` falls shows them. ``core_ready`` stays 0 after the core reset
until the core holds a configuration sent by a ring out of reset. The ring
acts on its strobes and shifts from the fourth rising edge of ``clk_ring``
after ``rst_ring_n`` rises.
Configuration fields show the ring domain's values.

Tile segment (12 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - ``[9:0]``
     - ``volume``
     - the tile's ``spine_volume``
   * - ``[10]``
     - ``queue_overflow``
     - sticky: a push into a full round queue, cleared by core reset
   * - ``[11]``
     - ``active``
     - the tile's ``spine_active``

Tile segments are read-only. An update leaves them alone.

Configuration and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update starts a transfer of the configuration into the core. A transfer
started while another is in flight is sent when that one ends, with the
configuration as it then stands. Updates made while a transfer waits join
it, and between them start at most one read and one clear. The core
performs the ``read_go`` and
``clear_status`` actions only for a transfer that an update started with
the bit set. The transfers after a core reset and after a ring reset carry
the settings alone. An update made while the core is in reset starts no
action, and its settings reach the core with the transfer after the reset.

``deadline`` applies to round slots opened after the transfer ends. A
``clear_status`` action clears the sticky flags and ``round_cycles_max`` in
the core. A flag set in the same cycle as the clear stays set.

The core sends a status snapshot to the ring domain continuously, also
while the core is in reset, for the top segment and for each tile segment.
A captured status is at most 12 ``clk_ring`` cycles old, so a value that has
been stable for 120 ns is read exactly. A capture before the eighth rising
edge of ``clk_ring`` after ``rst_ring_n`` rises can show the status from
before the ring reset, or 0 in a tile segment. The fields of one capture
are not taken together. A capture soon after a drop can show that drop's
``drop_count``, ``volume`` or frame beside those of the drop before, and
the tile segments beside either.

A ring read uses the chosen SRAM in the first cycle in which the core does
not write it. The SRAMs are written at fixed points (a history row when a
round closes, two log rows at each drop), so a read waits at most three
cycles (three rounds closing back to back). It returns the row as it stands in the cycle of the read. A read
that meets a write of the same row therefore returns the old or the new row,
and the order is free. ``read_count`` advances when ``read_data`` holds the
row.

SRAM contents
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Row
     - Contents
   * - history
     - round tag
     - ``{word3, word2, word1, word0}`` of the round as used, with a
       missing word replaced by that stream's previous word
   * - log
     - ``2 (n mod 128)``
     - drop ``n``: ``[80:0]`` X word, ``[88:81]`` tag, ``[89]``
       ``tag_valid``, ``[90]`` forced, ``[103:91]`` confidence figure
   * - log
     - ``2 (n mod 128) + 1``
     - drop ``n``: ``[80:0]`` Z word, other fields as above

Drops are numbered from 0 after each core reset. Bits 31:28 of each word of
a history row are 0, and bits above 103 of a log row are 0. A row that has never been written reads as whatever the SRAM
holds.
