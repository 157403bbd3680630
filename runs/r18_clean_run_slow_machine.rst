Run r18: a clean make signoff that this machine can't finish in a session
=========================================================================

Run r18 is one ``make signoff THREADS=8`` in a fresh clone of commit
``4b71912`` (the sources of ``5a18833``, release 1.1's), with ``build/`` a
link to an empty cache folder and the sign-off command's reference folder
linked beside the clone. It started at 21:49 UTC. Its purpose was to rebuild
the top's database and try the top's ``tool:`` rows again, since the build
folders of runs r15 to r17 were not on this machine.

Every stage took about twice as long as in run r17:

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - Stage
     - Run r17
     - Run r18
   * - partition, global placement
     - 46
     - 110
   * - partition, clock tree
     - 31
     - 75
   * - partition, detailed routing
     - 451
     - 914
   * - partition, ECO stage of release 1.0
     - 389
     - 694
   * - partition, release 1.0 to GDS
     - about 17 minutes
     - about 35 minutes
   * - top, global placement
     - 123
     - 351
   * - top, global routing
     - 336
     - 679

From the top's global placement on, the run shared the machine with run r19
and was set to the lowest scheduling priority, so its top figures are
upper bounds. Even at twice run r17's times, the top's remaining stages
(3 h 39 min from detailed routing to GDS in run r17) take over seven
hours, so the run can't reach the top's sign-off before the session
ends. It was left running, from 00:02 UTC beside run r20, so that a later
session with the same build folder can go on from the last stage it
finished, since make redoes a stage only when its inputs' content changes.
It finished the top's detailed routing (5,298 s) and release 1.0's ECO
stage (7,766 s) and was in the last sizing stage when the session ended.

What it gave:

- release 1.0's partition databases, views and stamps, which run r19 copied
  into a build folder of its own;
- release 1.1's cone-copy change list again, with the figures of runs r16
  and r17: ``ECO diff: 34 register pins or outputs changed, 328 cells added,
  397 cells removed``.

What it did not give: the top's database, so the top's frozen check was not
tried again in this session, and the top's ``tool:`` rows stand as run r17
left them. No earlier build folder was on this machine, so this run's
databases were not compared with run r15's or r17's.
