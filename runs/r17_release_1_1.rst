Release 1.1: one ``make signoff`` from a clean checkout
=======================================================

Run r17 is one invocation of ``make signoff THREADS=8`` in a fresh clone of
commit ``6a9d523``, with ``build/`` a link to an empty cache folder and the
sign-off command's reference folder linked beside the clone before the
start, so that every run of the command compared the lock. The one command
built release 1.0's databases of both levels, applied the ECO of
``eco/eco1.patch`` to the partition, assembled the top with it, ran the
sign-off command on ``client_pair-eco1`` and then on ``galium_gmp-eco1``,
and then every own check of ``make checks-eco``. Nothing was restarted and
nothing was run by hand between its steps. It started at 15:05 UTC and
ended at 20:31 UTC with exit status 0 (5 h 27 min). The sources are those of
commit ``5a18833``, the last commit that changed anything but ``doc/``,
``runs/`` and the README, and every stage recorded that commit.

Databases
---------

Every stage database of both levels of release 1.0, from each level's
``2_floorplan.odb`` to its ``6_final.odb``, with the netlists, DEFs and
views, is byte for byte run r15's (``md5sum`` against the build folder of
runs r15 and r16). The ECO's databases, netlist, DEF and views of both
levels (``build/eco1``) are byte for byte run r16's. The GDS and SPEF
files carry dates and were not compared. The figures of runs r15 and r16
therefore stand for this run as well, and those below were read again from
this run's own reports and logs.

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - Level
     - Stage times
     - Total
   * - partition, release 1.0
     - synthesis 40, global placement 46, tree 31, global routing 40,
       detailed routing 451, ECO 389, final 32, the rest 16
     - 17 minutes to GDS
   * - partition, release 1.1 ECO
     - synthesis of the patched RTL 53, RTL comparison 39, change list 11,
       ``eco_function`` 198, final 25, GDS and views 36
     - 6 minutes
   * - top, release 1.0
     - synthesis 19, global placement 123, tree 243, global routing 336,
       detailed routing 2,825, ECO 3,319, last sizing 3,389, clock slew 96,
       antenna rounds 2,917 (114 diodes, one pin left for the next stage),
       room beside the last gate 467, final 67, the rest 68
     - 3 h 51 min to GDS
   * - top, release 1.1
     - release 1.0's database copied, GDS assembled with the new partition
       (6 s), views (83 s)
     - 2 minutes

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``client_pair-eco1``
     - ``SIGNOFF PASS client_pair-eco1: 31 passed; not applicable: rebuilt,
       levels, faults`` (13 minutes)
     - setup +0.549 ns, hold +0.044 ns; 26,688 synthesized cells, 452,870
       um² of standard cells, 27.08 mW; frozen passes with the 397 listed
       removals; goals pass (cells added 340, removed 397, resized 0, moved
       0, nets rerouted 1,562)
   * - ``galium_gmp-eco1``
     - ``SIGNOFF OPEN galium_gmp-eco1 (not signed off): 30 passed; open:
       frozen, goals; not applicable: rebuilt, faults`` (19 minutes)
     - setup +0.143 ns, hold +0.027 ns; 46,442 synthesized cells, 179.82
       mW; levels passes on the partition's 1.1 run; frozen stops with
       ``frozen.start is the final layout itself``, and the goals on the
       frozen figures have no figure to judge (the three ``tool:`` rows of
       ``signoff/pending``)

The top's frozen check was tried again in this session with the sign-off
command's version 1.6d on run r16's databases (``--only frozen,goals``),
before the run started, and stopped the same way, so ``signoff/pending``
was left as it was.

Own checks
----------

``make checks-eco``, run by the ``signoff`` target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state-eco``
     - ``FOUR-STATE PASS``
   * - ``egress-latency-eco``
     - ``RESIDENCE error -4.674 to 11.426 ns, worst 11.426 ns, mean 3.502
       ns, 1.422 ns without the rate term, 279 messages (147 and 132, k 32
       and 32 of 32 each), limits 16.0 ns + 250 ppm each, worst 12.41 ns,
       mean 1.440 +- 4.000 ns and 0 +- 4.000 ns, PASS``; ``EGRESS LATENCY
       12 cycles, 20247 samples, limit 12, PASS``
   * - ``scan-shift-pair-eco``, ``scan-shift-top-eco``
     - ``SCAN SHIFT PASS: 5 chains, 7568 bits compared``; ``SCAN CHAINS
       PASS: galium_gmp, 10 chains with 9134 scan flops as listed, 20
       through u_pair0, u_pair1, u_pair2, u_pair3``; ``SCAN SHIFT PASS: 30
       chains, 43138 bits compared``
   * - ``prove-exceptions-eco``
     - ``client_pair func: 12 exceptions, 2 case settings and 2 resets, 221
       endpoints, all between clocks or from asynchronous ports``, and so
       for the partition's shift mode (2,361 endpoints) and the top's func
       (14 exceptions, 113 endpoints) and shift (3,141 endpoints)
   * - ``hold-table-eco``
     - ``client_pair: 129 hold buffers, 2106.5 um2, 0.47% of 452867.0 um2``;
       ``galium_gmp: 3204 hold buffers, 52320.0 um2, 5.01% of 1043925.9
       um2`` (budget 8%)
   * - ``flat-timing-eco``
     - PASS in func and shift at slow and fast: setup +0.143 ns (func,
       slow), hold +0.027 ns (fast); core_clk insertion 2.794 to 3.237 ns,
       spread 0.442 ns (slow) and 0.188 ns (fast); tx_clk spread 0.428 ns
       (slow); apb_clk 0.020 ns
   * - ``clock-schedule-eco``
     - PASS in func and shift at slow and fast, no scheduled offset
   * - ``antenna-strict-eco``
     - ``ANTENNA STRICT PASS client_pair: 0 marks, worst ratio none (limit 220)``; ``ANTENNA STRICT PASS galium_gmp: 16 marks, worst ratio 201.40 (limit 220)``
   * - ``frozen-top-eco``
     - ``FROZEN TOP PASS: build/eco1/galium_gmp/6_final.odb is build/galium_gmp/6_final.odb byte for byte``

``doc/hold_buffers.rst`` and ``doc/clock_schedule.rst`` were written again
by the run from the 1.1 databases. Both name commit ``5a18833`` in their
first line, as the committed ones do, and the clone's checkout was clean
after the run (``git status`` listed nothing).

Release runs and hand-off
-------------------------

Two release runs were started by hand from the same clone while the make
went on, each into its own folder outside the build folder:

- ``signoff run signoff/client_pair-eco1.toml --release -j 4`` (15
  minutes), started once the partition's ECO views were built: ``SIGNOFF
  PASS client_pair-eco1: 31 passed; not applicable: rebuilt, levels,
  faults``.
- ``signoff run signoff/galium_gmp-eco1.toml --release -j 6`` (19
  minutes), started after the make's partition sign-off: ``SIGNOFF FAIL
  galium_gmp-eco1 (not signed off): 30 passed; failed: frozen, goals; not
  applicable: rebuilt, faults``. The release bars take no pending row, and
  the frozen check and the four goals on its figures are the ``tool:``
  rows above; every other check passed.

``make handoff THREADS=8`` was then run in the same clone (8 minutes, exit
status 0): both levels' GDS, LEF, Liberty and SPEF at three corners,
netlists, the SDCs of both modes (``PASS hand-off SDC`` on all four, read
back in a fresh session) and the clock schedule, in ``build/handoff``. The
partition's GDS is the ECO's and the top's GDS is assembled with it. Every
netlist, LEF, Liberty view and SDC of this hand-off is byte for byte that of
a hand-off built from run r16's databases earlier in the session.

The layout pictures are those of run r16 (the same databases):

.. image:: r16_client_pair_final.png
   :alt: The 1.1 partition, routed (run r16's picture, the same database)

What failed or went unchecked
-----------------------------

- The top's release run fails on the frozen check and its goals, for the
  sign-off command's fault described above. ``make frozen-top-eco`` stands
  in and passes. Release 1.1's top is therefore not signed off by the
  sign-off command.
- CI (``.ci/run``) passed in a fresh clone of ``6a9d523`` with an empty
  home folder while the make ran: ``16 passed, 0 failed`` (12 minutes).
- Sign-off notes that stand, as in runs r15 and r16: the top's DRC runs
  without the kit's extra rules and without density, the partition is a
  black box in the top's DRC and LVS and passed on its own, the partition's
  RTL comparison rests on random cycles for 8 of 11,355 compare points, and
  the partition's mutants leave 5 survivors, listed in its report.
- The open design items and weaknesses of the README are not changed by
  this run.
