Power and cell breakdown of release 1.1
=======================================

Release 1.1 signs off at 0.855 mW for the tile and 16.21 mW for the top, on
the workload at 800 MHz, TT. This note splits both figures by part of the
design, counts the placed cells by the step that added them, gives each clock
gate's enabled share and the registers that no gate covers, and classes the
top's hold buffers by the endpoints they serve.

The tables come from one run on the released build, kept read-only::

  make -j2 power-breakdown \
    SIGNOFF_TILE=/var/cache/aktau-v11-build/signoff/ufd_tile \
    SIGNOFF_TOP=/var/cache/aktau-v11-build/signoff/ufd_top \
    BUILD_TILE=/var/cache/aktau-v11-build/tile \
    BUILD_TOP=/var/cache/aktau-v11-build/top \
    POWER_OUT=build/power_1.1

It took 226 s on 4 threads a level, and writes ``breakdown.txt`` for each
level under ``build/power_1.1``. The run folders read were the sign-off runs
``signoff/ufd_tile`` and ``signoff/ufd_top`` (``final.odb``, the TT and FF
SPEF, ``activity/activity.tcl``, ``power/``, ``timing/func/FF``) and the
stage databases under ``tile/results`` and ``top/results``.

Method
------

- Power is computed again in OpenROAD as the sign-off computes it: the same
  ``final.odb``, TT Liberty list, TT SPEF, ``ports.sdc`` and workload
  activity. The rerun must reproduce every instance of the sign-off's
  ``instances.tsv``. Each register's data pins (D, SI, SE, QN) then get a
  toggle rate of zero, with their static probability kept, and the power is
  computed a second time. What a register still draws is its clock pin's
  internal power. The rest of its power is counted as data.
- Clock buffers are traced back from every register, clock gate and macro
  clock pin. A buffer with a clock gate above it belongs to a gated tree, and
  the others to the tree ahead of the gates. Switching power on a clock net
  counts with the buffer that drives it, so the register clock pins carry
  internal power only.
- Each SRAM counts with its typical Liberty power plus the 1.5 mW of
  ``power.macro_mw`` in the sign-off configuration, as in the sign-off. These
  figures are estimates. Each tile counts with the 0.8554 mW of its own run.
- Cells are classed by name (``hold*``, ``input*``, ``output*``,
  ``scan_port_*``, tie, tap and clock-gate masters), by the clock trace and
  by the first stage database that holds the instance. The stage databases
  are read by the router, which alone reads them, and the final cell list
  comes from the sign-off's ``final.odb``. It equals the flow's
  ``6_final.odb`` at both levels.
- The script fails when the parts miss the sign-off's ``power_mw`` by more
  than 0.1%. Both levels add up to 0.0000%.

Tile power
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Dynamic (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock tree ahead of the gates (58 buffers)
     - 0.3168
     - 0.0000
     - 0.3168
   * - Clock gates (44)
     - 0.0136
     - 0.0000
     - 0.0136
   * - Clock trees behind the gates (148 buffers)
     - 0.0402
     - 0.0001
     - 0.0403
   * - Register clock pins (2,611 registers)
     - 0.3643
     - 0.0000
     - 0.3643
   * - Register data
     - 0.0023
     - 0.0404
     - 0.0427
   * - Hold buffers
     - 0.0002
     - 0.0001
     - 0.0003
   * - Repair buffers
     - 0.0036
     - 0.0114
     - 0.0150
   * - Other combinational logic
     - 0.0081
     - 0.0543
     - 0.0624
   * - Total (sign-off: 0.8554)
     - 0.7491
     - 0.1063
     - 0.8554

The clock costs 0.73 mW of the 0.86 mW: the tree ahead of the gates, and the
clock pins of the 321 registers that no gate covers (0.283 mW, 0.88 uW each).
The 2,290 gated registers draw 0.123 mW in all, 0.05 uW each. Logic hardly
switches on this workload: combinational cells draw 0.012 mW of dynamic
power and 0.066 mW of leakage.

Top power
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Dynamic (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock tree ahead of the gates (162 buffers)
     - 0.7419
     - 0.0000
     - 0.7419
   * - Clock gates (25)
     - 0.0068
     - 0.0000
     - 0.0068
   * - Clock trees behind the gates (156 buffers)
     - 0.0548
     - 0.0001
     - 0.0549
   * - Register clock pins (3,072 registers)
     - 0.6725
     - 0.0000
     - 0.6725
   * - Register data
     - 0.0252
     - 0.0009
     - 0.0262
   * - Hold buffers
     - 0.1823
     - 0.0005
     - 0.1827
   * - Repair buffers
     - 0.0145
     - 0.0095
     - 0.0240
   * - Other combinational logic
     - 0.0902
     - 0.0027
     - 0.0929
   * - SRAMs, two, estimate
     - 
     - 0.2578
     - 7.5622
   * - Tiles, eight, from the tile's run
     - 
     - 
     - 6.8429
   * - Total (sign-off: 16.2070)
     - 
     - 
     - 16.2070

The top's own cells draw 1.80 mW. The SRAMs' 7.56 mW is an estimate, and
3.0 mW of it is the configured 1.5 mW a copy. The 685 ungated registers draw
0.60 mW, nearly all of it at their clock pins, against 0.10 mW for the 2,387
gated ones. Hold buffers draw 0.18 mW, eight times the repair buffers,
because most of them sit on scan chains and stream inputs, which switch.

Leakage by threshold voltage
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT (mW)
     - LVT (mW)
     - RVT (mW)
   * - Tile
     - 0.0940 (88.4%)
     - 0.0102 (9.6%)
     - 0.0021 (2.0%)
   * - Top, standard cells
     - 0.0101 (73.5%)
     - 0.0010 (7.5%)
     - 0.0026 (19.0%)

Placed cells
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Tile, cells
     - Tile, um2
     - Top, cells
     - Top, um2
   * - Logic from synthesis, registers
     - 2,611
     - 970.77
     - 3,072
     - 1,120.50
   * - Logic from synthesis, other
     - 22,248
     - 2,485.19
     - 5,290
     - 493.31
   * - Clock gates
     - 44
     - 11.55
     - 25
     - 6.56
   * - Clock buffers ahead of the gates
     - 58
     - 8.81
     - 162
     - 25.82
   * - Clock buffers behind the gates
     - 148
     - 28.23
     - 156
     - 31.87
   * - Hold buffers, clock tree
     - 565
     - 45.01
     - 1,590
     - 138.60
   * - Hold buffers, global route
     - 382
     - 27.94
     - 1,418
     - 114.39
   * - Repair buffers, placement
     - 2,831
     - 158.38
     - 1,855
     - 158.59
   * - Repair buffers, clock tree
     - 782
     - 42.21
     - 0
     - 0
   * - Repair buffers, global route
     - 171
     - 10.09
     - 2,827
     - 238.66
   * - Port buffers
     - 2,374
     - 180.25
     - 253
     - 19.33
   * - Tie cells
     - 0
     - 0
     - 143
     - 6.25
   * - Standard cells, without taps and fillers
     - 32,214
     - 3,968.41
     - 16,791
     - 2,353.90
   * - Taps and end caps
     - 995
     - 29.01
     - 2,785
     - 81.21
   * - Fillers
     - 96,259
     - 2,662.42
     - 927,497
     - 26,966.66

No stage after global routing added a cell at either level: the detailed
route, fill and ECO databases hold the same instances. The tile's placement
repairs are 2,826 ``rebuffer`` inverters and 368 buffers from timing-driven
placement, less those later removed. The top's are 1,409 ``rebuffer``
buffers, 426 ``max_length`` and 20 ``load_slew`` buffers. Its global-route
repair is 2,811 ``load_slew`` and 16 ``wire`` buffers, the buffers on nets
into and over the tiles. The totals match the sign-off's ``placed_cells``
and ``cell_area_um2`` at both levels.

Clock gates
-----------

The enabled share is the gate's GCLK toggle rate over its CLK toggle rate on
the workload. It equals the share of time that ENA is high for every gate.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
     - Number
     - Registers
     - Enabled cycles
   * - Tile ``u_spine.g_layer_gate[*].u_identity_gate``
     - ``clk``
     - 9
     - 1,294
     - 4.48%
   * - Tile ``u_spine.g_layer_gate[*].u_parity_gate``
     - ``clk``
     - 9
     - 180
     - 4.82%
   * - Tile ``u_spine.g_layer_gate[*].u_growth_gate``
     - ``clk``
     - 9
     - 646
     - 0.56%
   * - Tile ``u_spine.g_layer_gate[*].u_defect_gate``
     - ``clk``
     - 9
     - 90
     - 0.21%
   * - Tile ``u_spine.g_entry[*].u_entry_gate``
     - ``clk``
     - 8
     - 80
     - 0.01 to 0.02%
   * - Top ``u_ring.u_segment_gate``
     - ``clk_ring``
     - 1
     - 363
     - 100%
   * - Top ``u_ring.u_status_gate``
     - ``clk_ring``
     - 1
     - 340
     - 33.4%
   * - Top ``u_ring.u_snapshot_gate``
     - ``clk``
     - 1
     - 340
     - 4.26%
   * - Top, the 22 other gates
     - ``clk``
     - 22
     - 1,344
     - 0.04 to 0.21%

The top's ring segment gate never closes on the workload. Its 363 registers
run on the 100 MHz ring clock, so it costs little, but the gate saves nothing
there.

Registers under no gate
-----------------------

The share of cycles in which a group changes is known only within bounds from
per-bit toggle rates: at least that of its busiest bit, at most the sum over
its bits. The largest groups by power:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Busiest bit
     - Any bit, at most
     - Power (mW)
   * - Tile ``g_layer[*].g_cell[*].u_cell.changed``
     - 90
     - 0.20%
     - 8.68%
     - 0.0872
   * - Tile ``u_spine.g_layer_volume[*].stored[*]``
     - 62
     - 0.09%
     - 1.67%
     - 0.0580
   * - Tile ``u_spine.spine_flips[*]``
     - 27
     - 0.02%
     - 0.13%
     - 0.0260
   * - Tile ``u_spine.layer_*`` (six fields)
     - 54
     - 0.00 to 0.94%
     - 0.04 to 8.44%
     - 0.0526
   * - Top ``u_spine.tile_det[*]``
     - 80
     - 0.03%
     - 0.70%
     - 0.0775
   * - Top ``u_assembler.det[*]``
     - 80
     - 0.03%
     - 0.70%
     - 0.0774
   * - Top ``u_round_tags.layer_tag[*]``
     - 72
     - 0.11%
     - 1.76%
     - 0.0654
   * - Top ``u_round_tags.queue[*]``
     - 64
     - 0.01%
     - 0.18%
     - 0.0596
   * - Top ``u_assembler.remaining[*]``
     - 36
     - 0.08%
     - 0.51%
     - 0.0349
   * - Top ``u_stream_in.g_stream[*].offset_held[*]``
     - 32
     - 0.22%
     - 7.15%
     - 0.0308

Every group above changes in under 9% of cycles, so each would save most of
its clock-pin power behind a gate. ``breakdown.txt`` lists all 30 groups of
the tile and 85 of the top.

Hold buffers of the top
-----------------------

The hold session reads the sign-off's ``final.odb`` with the FF Liberty,
``timing/func/FF/effective.sdc`` and the FF SPEF, and its worst hold slack is
the sign-off's 8.5 ps. Each endpoint's worst hold path names the hold buffers
on it and their delays. The 3,008 hold buffers are then removed by name and
every endpoint is timed again. An endpoint is classed by its path's start
(``syn*`` or ``scan_in*`` ports) and then by its pin (tile, SRAM, SI).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Hold buffers
     - Buffer delay per endpoint
     - Worst slack
     - Worst slack without them
     - Failing without them
     - Capture minus launch clock
   * - Stream inputs
     - 148
     - 589
     - 57.5 ps
     - +25.4 ps
     - -42.0 ps
     - 112
     - +37.2 ps
   * - Tile pins
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
   * - SRAM pins
     - 3
     - 3
     - 16.0 ps
     - +61.3 ps
     - +48.4 ps
     - 0
     - -15.1 ps
   * - Scan inputs
     - 14
     - 33
     - 34.9 ps
     - +20.7 ps
     - -35.6 ps
     - 10
     - -14.9 ps
   * - Scan chains (SI pins)
     - 1,001
     - 1,830
     - 28.7 ps
     - +16.1 ps
     - -14.1 ps
     - 295
     - -5.5 ps
   * - Internal
     - 546
     - 666
     - 16.5 ps
     - +20.8 ps
     - -7.8 ps
     - 3
     - -12.9 ps

A hold buffer delays 14 to 16 ps at FF. 110 buffers serve endpoints of two
classes and count in both, and 12 lie on no endpoint's worst path and are
classed by the pins that they drive.

The causes differ by class:

- **Stream inputs.** Their min input delay counts from the reference
  register's clock, 215.6 ps at FF, while the registers that capture them are
  clocked at 247.9 to 258.1 ps. With 8 ps of uncertainty and about 7 ps of
  hold time, each needs about 57 ps of extra delay, four buffers. Without
  them 112 of 148 fail, by up to 42 ps.
- **Scan inputs.** Ten of the 14 are tile scan inputs, whose views ask 30 to
  78 ps of hold time against a tile clock pin that the tree feeds early by
  the latency inside the tile. The other four are the first flops of the
  top's chains, clocked 28 to 40 ps after the reference register.
- **Scan chains.** A flop's QN drives the next flop's SI over a short wire.
  The capture clock is 5.5 ps earlier than the launch on average, but the
  SI hold time (8.8 ps) and the uncertainty are larger than a bare
  clock-to-Q. Without buffers 295 of 1,001 fail, by up to 14 ps. The other
  706 would pass at sign-off without them. The flow repairs hold to a 10 ps
  margin on its own extraction, which is the likely reason for these.
- **Internal.** Only 3 of 546 fail without buffers (by 7.8 ps). Most of these
  666 buffers buy margin at the flow's own extraction, not sign-off slack.
- **Tile pins** need none, and the three SRAM endpoints would pass without
  theirs, since each SRAM takes its clock about 15 ps before its registers.

Differences from earlier figures
--------------------------------

- The top holds 3,008 hold buffers (1,590 from the clock-tree stage, 1,418
  from global routing, none later), as the two stages' logs report. The
  4,042 hold buffers and 17,622 routed cells of the top's routing record are
  not in the release 1.1 databases, which hold 16,791 standard cells
  without taps and fillers.
- The tile has 321 registers under no gate, not about 230. The 90
  ``changed`` flops, one a cell, are among them.

Not checked
-----------

- The SRAM figures rest on a typical-only Liberty and the configured
  1.5 mW a copy. They are estimates.
- The tiles count with their own workload's power. The top's activity at the
  tile pins was not compared with it.
- Activity comes from a simulation without cell delays, so glitch power is
  left out, as in the sign-off.
- The share in which a register group changes is bounded, not measured. A
  group's joint activity would need the simulation to count it.
- Without the hold buffers, each rejoined net keeps the parasitics of its
  driver's part only, and nothing is placed or routed again. Hold was timed
  in the functional mode at FF only.
- A cell's stage is the first database that holds its name. A cell removed
  and added again under the same name would show at its first stage.
