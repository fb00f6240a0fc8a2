Unit tests in the simulator
===========================

The unit tests of ``tests/unit`` ran in the project's simulator through the new
target ``make unit`` (``tools/unit.mk``), on the frozen RTL, from the working
tree on commit 9611e3c. The target runs the tile's part (``unit-tile``) and
the top's part (``unit-top``, through ``tests/unit/top/run_tests.sh``) one
after the other, each test on 4 threads with seed 1, and writes every log,
file list, vector and case file to ``build/unit``.

Fixes to the tests
------------------

- The tile test failed in the simulator and in Verilator alike, with 279
  mismatches, the first at line 37 (``flags changed 1 active 1, model 0
  1``). ``tile_vectors.py`` made its vectors for a window of depth 8 by
  default, against ``WINDOW_DEPTH = 9`` in ``rtl/ufd_pkg.sv`` and the
  specification (*Window and node index*: D is 9). The generator now reads
  the depth from the package, or from ``--package`` for a copy of the RTL.
  With vectors of depth 9 the test passes in both simulators.
- The tile testbench's default vector file named ``build/rtl_tile``. It now
  names ``build/unit/tile/tile_vectors.txt``. The target passes the file
  with ``+vectors`` in any case.
- ``run_tests.sh`` built with Verilator unless told otherwise. It now runs
  the simulator that make names in ``UNIT_SIM`` (``UNIT_SIM=verilator``
  builds with Verilator as before), writes to ``build/unit/top``, counts a case that its generator
  could not write or a testbench that did not build as a failed test
  instead of stopping, and refuses an empty seed list.

No test needed a construct that the simulator lacks, and no test falls back to
Verilator. The top's 28 tests also passed in Verilator 5.046, and the cell
and tile tests did with the new vectors.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Runs
     - Result
   * - cluster cell (``ufd_cell_tb``)
     - 6 cells at corner, edge and inner positions, 4,000 cycles
     - PASS, 24,000 checked steps
   * - eight chained tiles (``ufd_tile_tb``)
     - 3,000 cycles of model vectors, depth 9, ring read at the end
     - PASS, 2,924 flag, 624 drop, 536 volume and 1 ring checks
   * - stream inputs and round assembler (``tb_round_assembler``)
     - directed, far and seeds 1 to 6
     - 8 PASS
   * - sequencer (``tb_sequencer``)
     - seeds 1 to 6
     - 6 PASS, 3 to 10 forced drops a seed
   * - correction stream (``tb_corr_out``)
     - seeds 1 to 6
     - 6 PASS, 12 to 17 merged packets a seed
   * - top spine (``tb_spine_top``)
     - flip table from the reference lattice
     - PASS
   * - round tags and frame (``tb_frame``)
     - seeds 1 to 6, 300 drops each
     - 6 PASS
   * - ring segment (``tb_ring_top``)
     - one run
     - PASS

Every one of the 30 tests passed::

  unit-tile: 2 passed, 0 failed
  28 passed, 0 failed
  unit: PASS

Wall time
---------

``make unit`` took 8.8, 9.6 and 9.5 s in three runs (about 31 s of CPU) at
a load of about 3 on 15 cores, and 9.8 to 11.0 s in three earlier runs at a
load of 10 to 13 from other runs. The tile's part takes about 4 s of it
(the tile test 3.3 s), the top's 28 tests about 6 s. Each test runs
the simulator on 4 threads, one test at a time.

Bad inputs
----------

With ``UNIT_RTL`` pointing at a copy of ``rtl/`` in ``/tmp`` in which the
cell's drop defect ``above_defect ^ timelike_flip`` became
``above_defect | timelike_flip`` (``ufd_cell.sv``, line 204)::

  $ make unit UNIT_RTL=/tmp/unit_bad_rtl
  FAIL cell (exit 1, see /work/main/build/unit/tile/cell.log)
  FAIL tile (exit 1, see /work/main/build/unit/tile/tile.log)
  unit-tile: 0 passed, 2 failed
  make[1]: *** [tools/unit.mk:55: unit-tile] Error 1
  28 passed, 0 failed
  unit: FAIL, see /work/main/build/unit
  make: *** [tools/unit.mk:27: unit] Error 1

make exited 2. The cell test reported 1,041 mismatches in 24,000 steps and
the tile test 50. A copy with the frame's ``frame_x ^ x_word`` made
``frame_x | x_word`` (``ufd_frame.sv``, line 32) failed all six
``tb_frame`` seeds (``drop 1: frame differs``, 299 errors a seed, ``22
passed, 6 failed``), and make exited 2.

Tests that cannot run fail as well, each with make's exit 2: a copy of the
RTL without ``ufd_cell.sv`` and ``ufd_sequencer.sv`` failed the cell, tile
and six sequencer tests (``cannot read this file``), ``UNIT_TIME_LIMIT=1``
failed the tile test (exit 124), and a copy of the tests (``UNIT_TESTS``)
whose cell testbench printed no PASS line failed that test with exit 0
(``FAIL cell (exit 0, ...)``). The copies were removed from ``/tmp``
afterwards.

Not run
-------

``make unit`` is not part of ``make ci``. The tile test runs one vector
seed of 3,000 cycles, and the unit tests see no stage below the RTL.
