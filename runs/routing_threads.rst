=======================================
Detailed routing at 4, 8 and 14 threads
=======================================

Detailed routing was the longest stage of the release run at ``4dee4c6``
(139 minutes of its 5 h 8 min, peak 33.6 GB at eight threads). We ran the
router again on that run's own global-route database (its ``5_1_grt.odb``)
to see how its time and memory depend on the thread count. Each run is the
flow's ``do-5_2_route`` step with the release run's settings, in a work
folder of its own. The run at 14 threads had the machine to itself. The one
at four shared it with the clock tree and global routing of the rebuild of
``6a48255`` below (eight threads, 12 of the 15 cores in all), so its times
may read a little long.

Results
=======

.. list-table::
   :header-rows: 1

   * - Threads
     - Pin access (min)
     - First pass (min)
     - Whole step (min)
     - Peak memory
     - Violations after each pass
   * - 4, first pass only
     - 20.4
     - 72.2
     - stopped after the first pass
     - 29.6 GB in the first pass
     - 22,504
   * - 8 (the release run)
     - 9.1
     - 31.7
     - 138.8
     - 33.6 GB
     - 22,504, 3,551, 2,581, 74, 6, 5, 5, 0
   * - 14
     - 6.4
     - 23.4
     - 94.2
     - 35.5 GB
     - 22,504, 3,551, 2,581, 74, 6, 5, 5, 0

At 14 threads the router wrote the same database as at eight, byte for
byte. ORFS printed, for the release run and then for the run at 14
threads::

  Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
  5_2_route                       8326          33558 e5f80744d1d362b4ea26
  5_2_route                       5651          35481 e5f80744d1d362b4ea26

and ``sha1sum`` of the two files gave the same full sum
(``e5f80744d1d362b4ea2638f86f06d219f8e544f2``).

At four threads the first pass printed the same counts at every tenth of
its workers as at eight (4,241 at 30%, 8,670 at 60%, 12,149 at 80%, 15,418
at 100%) and ended with the same 22,504 violations. It was stopped there,
since it had answered the memory question.

Memory
======

The router's memory hardly depends on the thread count. It grows during
the first pass while its first fifth of workers run (3.8 GB after track
assignment, about 12 GB at 10% and 20 GB at 20% of the workers at both four
and eight threads) and then stays near 30 GB. The workers of one batch
therefore don't account for it, and two routers can't share the 47 GB
machine at any thread count. What the router keeps was not traced further.

One run with ``MALLOC_ARENA_MAX=2`` at eight threads tested whether the
allocator's per-thread arenas hold the memory. Pin access ran with 11% of
the machine's time in the kernel and had done 40,000 of its 68,938 pin groups
after 27 minutes (all of them in 9 minutes without the setting), so the run was stopped before the first
pass. The setting gives no answer here and was not kept.

Time
====

The first pass gains least from more threads (1.35 times faster at 14 than
at eight), the second and third most (1.63 and 1.73). The step took 94.2
instead of 138.8 minutes, which takes about 45 minutes off a release run.

Against the route of ``6a48255``
================================

The route of ``6a48255`` took 76 minutes at eight threads on the machine of
that day (``routed_6a48255.rst``). We rebuilt ``6a48255`` here from its own
commit up to global routing, which gave the same figures as that day's run
(WNS -77.26 ps, TNS -34,278 ps, overflow 0), and routed it at eight threads
with nothing else on the machine:

.. list-table::
   :header-rows: 1

   * - Eight threads, this machine
     - ``6a48255``
     - ``4dee4c6`` (release run)
   * - pin access
     - 11.2 min
     - 9.1 min
   * - first pass
     - 29.0 min, 23,269 violations
     - 31.7 min, 22,504 violations
   * - second pass
     - 31.6 min, 3,395 violations
     - 47.1 min, 3,551 violations
   * - third pass
     - 20.3 min, 2,545 violations
     - 28.2 min, 2,581 violations
   * - elapsed at the end of the third pass
     - 93.8 min (the run ended there, by its iteration limit)
     - 116.7 min
   * - whole step
     - 76 min on the earlier machine
     - 138.8 min

On this machine the route of ``6a48255`` had taken 93.8 minutes for three of
its passes, against 76 minutes for all of them on the earlier machine. This
machine (15 cores of a 2.0 GHz Xeon) is therefore at least 1.23 times
slower on the same database, and about 1.5 times if the last five passes
take as long here as they took for ``4dee4c6`` (22 minutes, so about 116
minutes in all). Of the growth from 76 to 139 minutes, about 40 minutes are
then the machine and about 23 the design: on the same machine the second
pass of ``4dee4c6`` took 15.5 minutes longer than that of ``6a48255`` and
the third 7.9 minutes longer, with about the same number of violations. The commits between them added
the scan output buffers, the slew repair on the global routes and the leaf
clock nets on M4 to M7; which of these makes those passes slower was not
traced.

Change
======

The Makefile now runs the detailed router at 14 threads
(``ROUTE_THREADS``) and every other stage at eight as before. Since the
routed database is the same, every stage after it and every figure of the
release run at ``4dee4c6`` stands. A whole release run with this setting
has not been made.
