CI from a fresh clone
=====================

``make ci`` was run once in a fresh clone of the repository, with the build
folder linked to an empty folder. Its parts run side by side: the model
tests, the top's bench and mutants, the tile's flow through global
placement with its checks and equivalence proof, and the early sign-off of
both levels. The top's synthesis in CI reads views of the placed tile,
written by the routed tile's script into ``build/ci/tile_views``, and works
in ``build/ci/top``, so the clone got no ``build/top`` and no
``build/tile/views``.

The machine was not idle: a whole sign-off of the top (4 cores) and a bench
run with mutants (4 cores) ran at the same time, with a load of 11 to 15 on
15 cores.

.. list-table::
   :header-rows: 1

   * - Part
     - Ends after
     - Own time
   * - model tests (48 passed)
     - 17 s
     - 15 s
   * - tile synthesis to global placement, checks, equivalence
     - 87 s
     - 87 s
   * - early sign-off of the tile, on the placed DEF
     - 407 s
     - 341 s
   * - views of the placed tile, top synthesis
     - 265 s
     - 200 s
   * - early sign-off of the top, on its netlist
     - 383 s
     - 118 s
   * - lock, design, bench and mutants of the top (``-j 12``)
     - 1,303 s
     - 1,303 s

Every part passed, and the whole run took 21.7 minutes. The placed tile's
database was the same, bit for bit, as the one of the main build.

Cores for the bench
-------------------

The mutants check sets the time. It has a serial front, in which the RTL is
read and mutated (3.7 minutes) and the mutant bench is compiled (4 minutes),
then the mutant runs and proofs in parallel (9 minutes), and a tail of a
few proofs at a time (4 minutes). At ``-j 4`` on a busy machine the same
check took 1,957 s, and at ``-j 12`` 1,298 s. Only the parallel part gains
from more cores, so we give the bench 12. The tile's flow takes 8 threads
while the bench is still in its serial front, and the early runs 4 each.

Not run
-------

In this run ``.ci/run`` itself (package installs) was not run, coverage
was not yet part of the bench run, and the parts were not timed on an idle
machine.

Last landing
------------

``.ci/run`` itself, with its package installs, ran once more from a fresh
clone of commit 00c1a69 with an empty ``HOME`` and the build
folder linked to an empty folder. Every part passed, coverage and mutants
included, in 14.1 minutes, with one whole sign-off of the tile running beside
it.

Run with the unit tests
-----------------------

``.ci/run`` was run again in a fresh clone at commit f4502fc, with ``HOME``
empty, after ``make unit`` joined ``make ci``. It installed its packages,
and every part passed: the model's 48 tests, the 30 unit tests, the top's
lock, design, bench, coverage and mutants, the tile's flow through global
placement with its checks and proof, and both early sign-off runs. The whole
run took 12.7 minutes, with a whole sign-off of the top (8 cores) beside it
and a load of 13 to 18 on 15 cores.

The same run at commit accfb13, beside the release run's design rule deck,
passed in 12.4 minutes.

Run with the probe testbench
----------------------------

At commit 5ad60b7, after ``check-probes`` joined ``make ci``, ``.ci/run``
ran in a fresh clone with an empty environment apart from ``PATH`` and an
empty ``HOME``. Every part passed, the eleven probe runs included
(``check-probes: 11 passed, 0 failed``), in 12.3 minutes on an idle machine.

Run on the recovery of 1.2
--------------------------

At commit cceaa6a ``.ci/run`` ran in a fresh clone with an empty ``HOME``,
at the lowest scheduling priority beside the whole sign-off runs of ``make
signoff``. Every part passed (``unit: PASS``, ``check-probes: 11 passed, 0
failed``, the tile's equivalence proof exit 0, both early sign-off runs
PARTIAL with nothing failed), in 15.3 minutes.

Run on release 1.2
------------------

At commit 1918b79, which holds the release's records on top of 98323cb,
``.ci/run`` ran in a fresh clone with an empty ``HOME``, beside ``make
eco-agree``. Every part passed (``unit: PASS`` with 28 passed,
``check-probes: 11 passed, 0 failed``, the tile's equivalence proof exit 0,
both early sign-off runs PARTIAL with nothing failed), in 13.1 minutes.

Run on the reset and round assembler repair
-------------------------------------------

At commit 0969bfa ``.ci/run`` ran in a fresh clone with an empty ``HOME``,
beside the own checks of the repair's sign-off (``reset_repair.rst``).
Every part passed (``unit: PASS``, ``check-probes: 12 passed, 0 failed``,
the tile's equivalence proof exit 0, the top's bench, coverage and mutants
PASS, both early sign-off runs PARTIAL with nothing failed), in 15.8
minutes.

Run on the stream word and flat setup repair
--------------------------------------------

At commit 00fb76a ``.ci/run`` ran in a fresh clone with an empty ``HOME``
on an idle machine. Every part passed (``unit: PASS`` with 28 top and 2
tile tests, ``check-probes: 12 passed, 0 failed``, the tile's equivalence
proof exit 0, the top's lock, design, bench, coverage and mutants PASS,
both early sign-off runs PARTIAL with nothing failed), in 13.4 minutes.
