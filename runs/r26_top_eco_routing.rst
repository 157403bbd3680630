Run r26: both levels rebuilt once more, and the top's ECO routing carried further
==================================================================================

Run r26 rebuilds both levels from the committed files on an empty build
folder (``build/`` a link to a cache folder that held only scratch bench
builds), with ``make gds-pair views-pair THREADS=12``, then ``make
route-top THREADS=12``, then ``make gds-top views-top THREADS=12``. The RTL
is that of commit ``149c359`` and the flow files those of commit
``ff509c4`` throughout; make's ``source_commit`` names ``89d165f`` for the
partition, ``c4476d4-modified`` for the top up to detailed routing (the
Makefile's ``signoff`` target was being changed, which no stage reads) and
``87daa85`` for the ECO, which commits that change.

The partition
-------------

Stage times (s, 12 threads): synthesis 49, global placement 57, detailed
placement 10, stitching 6, tree 37, global routing 47, detailed routing
310, ECO 285, final 27, GDS 3, views up to 13 each, about 1.2 to 1.3 times
run r25's on this machine. ``signoff run signoff/client_pair.toml -j 3
--record --out build/signoff/pair_r26``::

    SIGNOFF PASS client_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack 0.10884 ns, hold slack 0.046813 ns, power 30.645 mW and
1.222e+06 um² of die, run r23's and run r25's figures; the rows that it
wrote left ``runs/signoff.csv`` byte for byte as it was.

Own checks on this build
------------------------

``make four-state egress-latency cases reset-paths scan-shift-pair
prove-exceptions check-floorplan-top THREADS=3``, run beside the top's
detailed routing, exit status 0:

- ``FOUR-STATE PASS``
- ``EGRESS LATENCY 12 cycles, 20248 samples, limit 12, PASS``, and
  ``RESIDENCE error -4.682 to 11.418 ns, worst 11.418 ns, mean 3.566 ns
  ... 279 messages ... PASS``
- all ten directed cases and the case of the reset paths ``PASS``
- ``RESET PATHS client_pair PASS: 384 flops, 4 cleared from another
  domain, 0 violations`` and ``RESET PATHS galium_gmp PASS: 2104 flops, 18
  cleared from another domain, 0 violations``
- ``SCAN CHAINS PASS: client_pair, 5 chains with 3675 scan flops as
  listed`` and ``SCAN SHIFT PASS: 5 chains, 7325 bits compared``
- the exception proof at both levels, and ``Floorplan and scan targets
  met`` on both placed databases (top: 8,962 core_clk scan flops in 9
  chains, 176 apb_clk flops in 1)

The top up to detailed routing
------------------------------

Stage times (s, 12 threads): synthesis 24, floorplan 2, scan 2, grid 10,
global placement 313, detailed placement 16, stitching 12, tree 299, global
routing 147, detailed routing 8,196. Every figure came out as in runs r24
and r25: the tree stage's 3,304 delay cells, global routing's report of
core_clk setup +0.103 ns at slow and hold +0.077 ns at fast with no gcell
over capacity, and detailed routing's violation counts (the first routing
15,269, 16,871, 1,626, 705, 365 ... to none; the antenna rounds' 165 and 26
diodes, from 11,651 and 2,478 to none). One iteration of the first antenna
round (153 to 53 violations) held a single worker at one thread for about
25 minutes, as in run r24, which is most of the difference from run r25's
6,644 s.

.. image:: r26_galium_gmp_route.png
   :alt: The top after detailed routing, before the ECO: the band above the
         four partitions, with its wiring

The picture was drawn by ``scripts/layout_picture.tcl`` from
``6_3_route.odb``.

The ECO stage
-------------

The ECO began at 03:20 UTC and repeated run r25's third start to the
start of its detailed routing. On the extracted wires before any change:
core_clk setup -1.379 ns at slow (32 endpoints), hold -0.033 ns at fast (8
endpoints). It took out 1,074 of the 4,084 delay cells (setup then -1.344
ns, 26 endpoints), buffered 157 partition outputs, added 4 clock fanout
buffers and took 4 delay buffers out of the tx_clk chains of pairs 1 and 2,
then repaired: 510 buffers and 267 resized cells for 371 slew, 67 fanout
and 553 capacitance misses; 25 resized cells, 4 buffers and 8 pin swaps for
74 setup endpoints (its estimate +0.263 ns against the margin of 0.4 ns,
one endpoint, ``u_apb_regs.u_register_file.group_read[97]_reg/D``, left
under the margin); 278 delay cells for hold at 391 endpoints (its estimate
+0.080 ns). The legalization of those 1,243 cells, every other cell held,
moved them up to 762.1 um (HPWL +1%), and 3,553 nets got new guides. The
antenna repair on those guides put in 133 jumpers and 161 diodes, then 3
jumpers and 10 diodes, leaving none on the guides.

Its detailed routing of every signal net, from 03:50 UTC, went through
these violation counts, one iteration each (the first four are run r25's):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time (CPU time)
   * - first routing
     - 76,881
     - 1 min 37 s before it for the pin access
   * - 1 to 4
     - 25,390; 25,823; 6,572; 3,832
     - 12 min 28 s, 11 min 29 s, 11 min 6 s, 10 min (about 1 h 40 min to
       2 h of CPU each)
   * - 5 to 7
     - 2,986; 2,434; 2,405
     - 7 min 13 s, 7 min 40 s, 8 min 3 s (19 to 27 min of CPU)
   * - 8 and 9
     - 2,195; 1,969
     - 6 min 57 s and 10 min 46 s (15 and 25 min of CPU)
   * - 10
     - 1,592 at half of its work, at 05:47 UTC
     - 17 min 15 s before that point (31 min of CPU)

From the fifth iteration on the workers' CPU time is only two to three
times the wall time at 12 threads: a few regions hold each iteration. The
count falls by about a tenth an iteration, where the first routing of the
same band came down to 20 within its first hour and to none after it; so
at this rate the routing needs hours more. The 1,969 violations after the
ninth iteration were shorts (1,542) and spacing misses (427), on Metal2 to
Metal5; the router's report of where they lie is written only at the end,
so this record does not say where they stand.

The tenth iteration then stood at half of its work, at 1,592 violations,
from 05:47 UTC until at least 07:09 UTC with the process at one thread's
CPU: one worker held it for over 80 minutes, so the routing was not
converging when this record was written, about 6 h 40 min into the
session, and it was stopped then. The build folder keeps the databases
up to ``6_3_route.odb``, from which the ECO starts. The stages after it (sizing on the routed wires, the
clock-slew and antenna stages, the final stage), the top's GDS and views,
the sign-off of both levels together, the own checks that read the routed
top and ``make handoff`` have not run on these sources, and the top of the
current sources is not signed off. The ECO stage saves its database only
after its routing, so a run that stops during that routing starts the ECO
again from ``6_3_route.odb``.

What the next run has to settle
-------------------------------

- Why the ECO's routing converges so much more slowly than the first
  routing. Candidates: the ECO's global routes are incremental (the 3,553
  changed nets routed over the others' guides; in the first scratch copy
  below, the incremental router ended without the error that it gives on
  overflow and wrote no congestion report), its 157
  partition-output buffers and 510 slew buffers stand in the band that
  global routing found 86% to 97% full, and its antenna repair legalizes
  with no cell held, where global routing's holds every placed cell.
- That last one was measured in two scratch copies of the ECO (not kept in
  the flow), each from this run's ``6_3_route.odb`` in a build folder of
  its own. The first, at 4 threads, stopped before detailed routing and
  compared every cell's place before and after the antenna repair: it
  moved 563 cells that were already placed, 133 of them more than one
  gcell (7.2 um), the farthest 26.9 um, after their guides were made. The
  second, at 8 threads, held every placed cell through the antenna repair
  as global routing does: no placed cell moved, one round of 133 jumpers
  and 161 diodes left no violation on the guides (the flow's needed a
  second round of 3 jumpers and 10 diodes), and its detailed routing went
  from 68,091 violations after the first routing to 22,039 after the
  first iteration, against 76,881 and 25,390 in the ECO stage at 12
  threads. That is about a tenth fewer at the same point, not a cure, and
  the thread counts differ, so it shows the effect's size, not its whole
  cause.
- Where the region that holds one worker lies: the router writes its
  violation report only at the end of the routing, so a run that is to be
  judged in its iterations needs the report written on the way.
- A stage boundary before that routing (the repaired database with its
  guides), so that a stopped routing need not repeat the repair.
