One ``make signoff`` from a clean checkout
==========================================

Run r15 is one invocation of ``make signoff THREADS=8`` in a fresh clone of
commit ``c36a735`` (tag ``v1.0``), with ``build/`` a link to an empty cache
folder. The one command built both levels to GDS and their views, ran the
sign-off command on the partition and then on the top, and then every own
check that the ``signoff`` target lists. Nothing was restarted and nothing
was run by hand between its steps. It started at 22:18 UTC and ended at
03:50 UTC with exit status 0 (5 h 32 min).

The sign-off command's lock check compares the project's copy of the
limits with a reference copy that it looks for beside the checkout. The
clone lay in a cache folder, and the partition's release run that was
started early from it (below) found no reference and gave lock as not
applicable. A link to the reference folder was then put beside the clone,
outside the repository, before the make reached its sign-off step, so the
make's own sign-off runs compared the lock.

Databases
---------

Every stage database of both levels is byte for byte the same as run r14's
(``md5sum`` of each ``.odb`` as it was written, from the partition's
``6_final.odb`` and views to the top's ``2_floorplan.odb`` to
``6_final.odb``). Run r14 built the same flow in stages that were
restarted, so its figures and this run's are the same, and this run makes
them from one command. Stage times differ from run r14's by up to 26%
(the machine's load, not the work, since the results are identical).

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s, 8 threads)
     - Total
   * - partition
     - synthesis 40, global placement 58, tree 35, global routing 51,
       detailed routing 478, ECO 415, final 30, the rest 21
     - 18 minutes to GDS
   * - top
     - synthesis 23, global placement 136, tree 217, global routing 307,
       detailed routing 2,622, ECO 3,863, last sizing 3,374, clock slew 66,
       antenna rounds 2,658 (99, 7, 5, 2, 1 pins; 114 diodes), room beside
       the last gate 550, final 71, the rest 45
     - 3 h 51 min to GDS

The antenna stage ended as in run r14 with ``ECO antenna: 114 diodes, 1
pins over the ratio left``, the clock gate
``u_counters.gen_client[5].gen_tx[2].u_gate.u_gate/GATE``, and the last
stage cleared it with a diode abutting the gate.

Sign-off
--------

The ``signoff`` target runs the sign-off command on the partition and then
on the top, at 8 cores, into their default folders:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - partition
     - ``SIGNOFF PASS client_pair: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (13 minutes)
     - setup +0.537 ns, hold +0.051 ns, 26,697 synthesized cells, 456,160
       um² of standard cells, 28.135 mW; lines 99.59%, branches 98.45%;
       mutants 27 of 30 and 18 of 20
   * - top
     - ``SIGNOFF PASS galium_gmp: 31 passed; not applicable: frozen,
       rebuilt, faults`` (15 minutes)
     - setup +0.143 ns (func, slow), hold +0.027 ns (shift, fast), 46,442
       synthesized cells, 1,043,926 um² of standard cells, 184.04 mW; IR
       drop VSS 0.754%, VDD 0.672%; worst clock slew 126.91 ps (typical);
       port skew core_clk 0.145 ns; 0 DRC, 0 router violations, 0 antenna
       nets; lines 99.25%, branches 98.17%; mutants 28 of 30 and 19 of 20

These are run r14's figures to the last digit, and the partition's run
r12's too.

Own checks
----------

The ``signoff`` target then runs the own checks in one ``make``, in this
order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make four-state``
     - ``FOUR-STATE PASS``
   * - ``make egress-latency``
     - ``EGRESS LATENCY 12 cycles, 2434 samples, limit 12, PASS``: 12 cycles
       from each block's first word, 11 from its second, on both clients;
       ``RESIDENCE error -12.406 to 3.158 ns, mean -5.252 ns, 26 messages
       ... PASS``
   * - ``make scan-shift-pair``
     - ``SCAN CHAINS PASS: client_pair, 5 chains with 3432 scan flops``;
       ``SCAN SHIFT PASS: 5 chains, 7568 bits compared``
   * - ``make scan-shift-top``
     - ``SCAN CHAINS PASS: galium_gmp, 10 chains with 9134 scan flops as
       listed, 20 through u_pair0, u_pair1, u_pair2, u_pair3``; ``SCAN SHIFT PASS: 30 chains, 43138 bits compared``
   * - ``make prove-exceptions``
     - both levels, both modes: ``galium_gmp shift: 14 exceptions, 2 case
       settings and 3 resets, 3122 endpoints, all between clocks or from
       asynchronous ports`` and the same for the partition and for func
   * - ``make check-floorplan-top``
     - ``Floorplan and scan targets met`` on both placed levels: partition
       utilization 52.1% (target 52%), top 57.7% (target 58%)
   * - ``make hold-table``
     - ``client_pair: 129 hold buffers, 2106.5 um2, 0.46%``; ``galium_gmp:
       3204 hold buffers, 52320.0 um2, 5.01% of 1043925.9 um2`` (budget 8%)
   * - ``make flat-timing``
     - PASS in func and shift at slow and fast: setup +0.143 ns (func,
       slow), hold +0.027 ns (fast); core_clk insertion 2.801 to 3.237 ns,
       spread 0.436 ns (slow) and 0.188 ns (fast); tx_clk spread 0.427 ns;
       apb_clk 0.020 ns
   * - ``make clock-schedule``
     - PASS in both modes at slow and fast, no scheduled offset
   * - ``make antenna-strict``
     - ``ANTENNA STRICT PASS client_pair: 0 marks``; ``ANTENNA STRICT PASS
       galium_gmp: 16 marks, worst ratio 201.40 (limit 220)``

``doc/hold_buffers.rst`` and ``doc/clock_schedule.rst`` were written again
by the run; they differ from the committed ones only in the checkout named
in their first line.

Release runs
------------

Two release runs were started by hand from the same clone while the make
went on, each into its own folder:

- ``signoff run signoff/client_pair.toml --release --out
  build/signoff/pair_r15_release2 -j 4`` (15 minutes), during the top's
  sign-off: ``SIGNOFF PASS client_pair: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``. An earlier one (``pair_r15_release``, started
  while the top was still being built) passed 29 with lock not applicable,
  before the reference folder was linked beside the clone.
- ``signoff run signoff/galium_gmp.toml --release --out
  build/signoff/top_r15_release -j 6`` (19 minutes), during the own checks:
  ``SIGNOFF PASS galium_gmp: 31 passed; not applicable: frozen, rebuilt,
  faults``.

``signoff/pending`` is empty, so the release bars had nothing open to
fail on.

The top's layout picture is byte for byte that of run r14 (same
``6_final.png``), so the record shows run r14's:

.. image:: r14_galium_gmp_final.png
   :alt: Run r15's routed strip (identical to run r14's), the band above
         the four partitions

What failed or went unchecked
-----------------------------

- Nothing failed. The hand-off (``make handoff``) is not part of the
  ``signoff`` target; ``make handoff`` was run afterwards in the same clone (10 minutes, exit
  status 0): both levels' GDS, LEF, Liberty and SPEF at three corners,
  netlists, the SDCs of both modes (``PASS hand-off SDC`` on all four, read
  back) and the clock schedule, in ``build/handoff``.
- CI (``.ci/run``) passed in a fresh clone of ``f45d703``, which adds this
  record, with an empty home folder: ``11 passed, 0 failed`` (10 minutes).
- Sign-off notes that stand, as in run r14: the top's DRC runs without the
  kit's extra rules and without density (a design over 10,000 cells), and
  the partition is a black box in the top's DRC and LVS, passed on its own
  report; the partition's inputs carry no ANTENNAGATEAREA in its abstract,
  which the strict antenna deck on the full GDS covers.
- The open design items of the README (no own clock trunk, word-queue
  placement, unregistered counter transfers at the top, four interface
  wording points, the flag word's early read) are not changed by this
  run.
