CI with coverage (ci-1)
=======================

CI now judges coverage of both levels. Each level's sign-off run in CI is
``signoff run --only lock,design,bench,mutants,coverage`` with its own folder
(``build/ci/tile_bench``, ``build/ci/top_bench``), so a landing that takes line
or branch coverage below the 90% bar fails ``make ci``. Sign-off runs the
groups of one invocation side by side within its ``-j``, so adding coverage to
the bench's run costs less wall time than a run of its own.

Times of the parts
------------------

We timed each prerequisite of ``ci`` alone from the commit before the change,
at four threads (``THREADS=4``, ``-j 4``), while other work kept the machine's
1-minute load at 4 to 7 on its 15 cores. CPU is user and system time.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall
     - CPU
   * - ``model`` (pytest, 89 tests)
     - 1:41
     - 101 s
   * - ``unit``
     - 0:29
     - 43 s
   * - ``four-state``
     - 2:31
     - 186 s
   * - ``tile-place`` (from synthesis)
     - 1:50
     - 143 s
   * - ``check-floorplan``
     - 0:02
     - 2 s
   * - top synthesis, for ``early``
     - 0:32
     - 34 s
   * - ``early``, both levels
     - 1:13
     - 155 s
   * - tile bench and mutants
     - 0:56
     - 148 s
   * - tile coverage alone
     - 0:45
     - 81 s
   * - tile bench, mutants and coverage in one run
     - 1:24
     - 249 s
   * - top bench and mutants
     - 14:12
     - 2,493 s
   * - top coverage alone
     - 4:29
     - 437 s
   * - top bench, mutants and coverage in one run
     - 15:20
     - 2,930 s

One run costs the same CPU as the two apart but 3:21 less wall time at the
top. Run one after another at four threads, the parts came to about 25 minutes,
and the top's sign-off run is more than half of it.

Schedule
--------

``make ci`` runs two lanes on ``CI_CORES`` (15). The top's sign-off run gets
the 7 cores that ``THREADS=8`` leaves. Beside it the tile flow to placement,
the floorplan check, the early runs, the tile's sign-off run, the four-state
check, the unit bench and the model tests run one at a time at eight threads.
The flow goes first because the two timing reports of ``tile-place`` may run
side by side once the top's lane has ended, which would take 16 threads.

The run
-------

``.ci/run`` on a clean clone of commit ``1213134`` with an empty ``HOME``
passed in 14:14 wall time, with 4,266 s of CPU (499%). Other work shared the
machine: the 1-minute load was 12.9 at the start, 20.5 at its highest and 9.5
at the end. The last part of the other lane, the model tests, ended less than
a minute before the top's run.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
   * - ``sre_tile``
     - 100% (56 of 56)
     - 100% (29 of 29)
     - 30 of 30
   * - ``sre_top``
     - 100% (614 of 614)
     - 100% (267 of 267)
     - 27 of 30, 19 of 20 in control

The bar is 90% of lines and of branches at each level. The tile's placement
gave setup +22.0 ps at SS and hold +5.7 ps at FF with ideal clocks.

The top's mutant survivors are 4, 9, 16 and 101, and both bars are met. Run
mutants-13 caught 28 of 30 on commit ``2c9f893``. Survivor 9 is the reset
synchronizer's output stuck at 1 in the output FIFO's reset branch
(``rtl/sre_stream_out.sv``), whose valid flop commit ``e6ea725`` changed. It
has no better test yet, and the earlier commit was not run again to see
whether it survived there too.

A failing input
---------------

In a copy of the project, not committed, the tile's five input and output
registers were cleared while ``scan_en`` is high, which the bench never sets.
``make bench-tile`` there exited with an error:

::

   FAIL  coverage     1 of 3 items passed, 73 s
           fail lines: 84.848 % (at least 90), 56 of 66 covered
           fail branches: 87.179 % (at least 90), 34 of 39 covered

Its bench and mutants passed.

Taking runs out of the bench's list does not bring coverage below the bar.
Every tile run alone covers 100% of both. At the top, coverage alone in copies
gave 96.3% of lines and 95.1% of branches for ``test=registers`` alone, 96.4%
and 95.1% for ``test=resets`` alone, and 92.5% and 92.1% for four runs without
the second back-pressure, short-swath, framing, reset and register runs.
``test=workload`` alone passed coverage in ``make bench-top``, which was then
stopped during mutants. The bar catches RTL that no run reaches only once it
is a tenth of the lines or branches, and it does not catch the loss of most
bench runs.

Not run
-------

- The parts were not timed at eight threads or on an idle machine.
- The lock check was not applicable in the clean clone, which had no locked
  limits beside it to compare with. It passes in the working clone, and in
  run ci-2, whose clone had them.
- The hand-run ``coverage`` target, which repeats mutants, was left as it is
  and not run.
