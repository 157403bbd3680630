Run r21: the top assembled with the netlist patch, and functional views
=======================================================================

Run r21 takes up run r18's build folder again. Run r18 was a clean ``make
signoff THREADS=8`` of commit ``4b71912`` (sources of ``5a18833``), stopped
by the end of its session in the top's last sizing stage. In this run the
clone's checkout was moved to commit ``fbfcb94`` (sources of ``249f41b``,
the netlist patch of run r19) and ``make signoff THREADS=8`` was started
again in it at 03:43 UTC. Release 1.0's stages have the same inputs in both
commits, so make went on from the top's last sizing stage and redid the
partition's ECO with the patch. This is not a clean run of one commit, and
it makes no release.

What it built
-------------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - Level
     - Stage times
   * - partition, ECO (patch)
     - change list 17, ``eco_function`` 300, final 56, GDS 4
   * - top, release 1.0 (run r18 before the stop)
     - synthesis 52, global placement 351, tree 523, global routing 679,
       detailed routing 5,298, ECO 7,766
   * - top, release 1.0 (this run)
     - last sizing 6,954, clock slew 133, antenna rounds 6,048 (114 diodes,
       one pin left), room beside the last gate 896 (13 cells moved by up
       to 1.44 um), final 117, GDS 11, views 53, 49, 47
   * - top, 1.1
     - release 1.0's database copied, GDS assembled with the patched
       partition, views 18, 17, 18

The partition's ECO database and final netlist are byte for byte run
r19's, and the top's ``6_3_route.odb``, ``6_4_eco.odb`` and
``6_4_eco_timing.odb`` and every later top stage database to
``6_final.odb``, with the final netlist and DEF, are byte for byte those of
run r20, the clean run of ``57ed17a`` that went on beside this one
(``md5sum``). The top's later
stages gave run r17's figures: 114 diodes in five rounds, the same one gate
for the room stage, setup +0.143 ns and hold +0.027 ns.

.. image:: r21_galium_gmp_final.png
   :alt: The routed top of run r21, release 1.0's database, with the four partitions

Sign-off
--------

The make's own start of the partition's sign-off emptied the folder of a
release run made earlier in this session, and the make was stopped there.
The rest of the ``signoff`` target was then started by hand: the
partition's release run again, then the top's run and its release run side
by side (5 cores each), and ``make checks-eco``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``client_pair-eco1`` (``--release``, twice)
     - ``SIGNOFF PASS client_pair-eco1: 31 passed; not applicable: rebuilt,
       levels, faults``
     - setup +0.541 ns, hold +0.051 ns, 457,000 um² of standard cells,
       28.136 mW; the record check passes on the record of run r19
   * - ``galium_gmp-eco1``
     - ``SIGNOFF FAIL galium_gmp-eco1 (not signed off): 28 passed; failed:
       slack, record; open: frozen, goals; not applicable: rebuilt,
       faults``
     - ``fail setup/func/slow_1p08V_125C: -0.47248 ns (at least 0),
       core_rst_n to u_pair0/core_rst_n``; hold +0.027 ns; 184.04 mW
       (recorded 179.82); ``levels`` passes on the partition's run
   * - ``galium_gmp-eco1`` (``--release``)
     - ``SIGNOFF FAIL galium_gmp-eco1 (not signed off): 28 passed; failed:
       frozen, slack, goals, record; not applicable: rebuilt, faults``
     - as above

Both top runs above read the partition's views as ``249f41b`` writes
them. The top's setup miss is new, and it is the patch's. At the top,
``core_rst_n`` has one ``core_clk`` period (8.695 ns) to each partition's
pin, and the partition's slow Liberty view gives that pin a setup
constraint to ``tx_clk`` of 7.489 ns, where release 1.0's view gave 4.887
ns::

    core_rst_n (in)                      0.475
    u_pair0/core_rst_n (client_pair)     1.678   data arrival time
    max_delay                            8.695
    library setup time                  -7.489
    slack (VIOLATED)                    -0.472

The view's figure is the path from ``core_rst_n`` through the reset's scan
bypass to each client's residence register. The views are written with
``scan_en`` and ``test_mode`` free (``flow/load.tcl``), so in the
partition that path exists and is bounded by the 40 ns shift period. The
timing model keeps the path's delay but not that bound, and the top reads
it as a function path. The patch's incrementer sits behind the old next
state and adds up to 4.15 ns to it (``residence[16]`` of client 1: 8.564
ns from the pin, 4.417 ns on release 1.0's partition), so the constraint
grew by 2.60 ns. In functional mode, with ``test_mode`` at 0, that path
does not exist: ``make flat-timing-eco``, on both netlists and every SPEF,
passes with setup +0.143 ns. The miss is in the partition's views, which
are what the top's integrator times against.

The record check fails on the setup figure and on power: each partition
counts with 28.136 mW, 1.056 mW more than release 1.1's, which had lost the
clock tree's 167 dummy loads, so the top's 179.82 mW becomes 184.04.

The three ``tool:`` rows of ``signoff/pending`` were tried again with
version 1.6d on this run's databases. ``--only frozen,goals`` stops with
``frozen.start is the final layout itself``, and a scratch copy of the
configuration with the top's DEF as the start (not committed) stops with
``[WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology
(viaTop1Array)``. The rows stay.

Own checks
----------

``make checks-eco`` on the 1.1 databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state-eco``, ``egress-latency-eco``
     - ``FOUR-STATE PASS``; ``RESIDENCE error -4.674 to 11.426 ns, worst
       11.426 ns, mean 3.502 ns ... 279 messages ... PASS``; ``EGRESS
       LATENCY 12 cycles, 20247 samples, limit 12, PASS``
   * - ``scan-shift-pair-eco``, ``scan-shift-top-eco``
     - ``SCAN SHIFT PASS: 5 chains, 7568 bits compared``; ``SCAN CHAINS
       PASS: galium_gmp, 10 chains with 9134 scan flops as listed, 20
       through u_pair0, u_pair1, u_pair2, u_pair3``; ``SCAN SHIFT PASS: 30
       chains, 43138 bits compared``
   * - ``prove-exceptions-eco``
     - the partition's func (221 endpoints) and shift (2,361) and the top's
       func (113) and shift (3,141): ``all between clocks or from
       asynchronous ports``
   * - ``hold-table-eco``
     - ``client_pair: 129 hold buffers, 2106.5 um2, 0.46% of 457000.2 um2``;
       ``galium_gmp: 3204 hold buffers, 52320.0 um2, 5.01% of 1043925.9 um2``
   * - ``flat-timing-eco``
     - PASS in func and shift at slow and fast: setup +0.143 ns (func,
       slow), hold +0.027 ns (fast); core_clk insertion 2.796 to 3.237 ns,
       spread 0.440 ns (slow) and 0.188 ns (fast); tx_clk spread 0.426 ns
       (slow); apb_clk 0.020 ns
   * - ``clock-schedule-eco``
     - PASS in func and shift at slow and fast
   * - ``antenna-strict-eco``
     - ``ANTENNA STRICT PASS client_pair: 0 marks, worst ratio none (limit
       220)`` (571 s); ``ANTENNA STRICT PASS galium_gmp: 16 marks, worst
       ratio 201.40 (limit 220)`` (2,678 s)
   * - ``frozen-top-eco``
     - ``FROZEN TOP PASS: build/eco1/galium_gmp/6_final.odb is
       build/galium_gmp/6_final.odb byte for byte``

Every target of ``make checks-eco`` printed its pass line and the last
one ran. The make's exit status was not kept: the wrapper that was to
write it was stopped together with the script that had started it.

``doc/hold_buffers.rst`` and ``doc/clock_schedule.rst`` were written by
the run from these 1.1 databases and name commit ``249f41b``; they are
committed as written.

Each partition's slow, typical and fast views were checked for the fault
that a view written with several corners loaded would carry: their
clock-to-output figures differ by corner (the first register output arc
starts at 0.584 ns fast, 0.848 ns typical and 1.323 ns slow), as each is
written in a session of its own.

Functional views (commit ``7e74c95``)
-------------------------------------

``flow/views.tcl`` now sets ``test_mode`` to ``VIEWS_TEST_MODE`` when that
is given, and make writes the ECO partition's Liberty views with it at 0
(the specification's Release 1.1 section gives the reason and what it
leaves to the partition's own shift-mode sign-off). A scratch model with
that setting on the same database gave ``core_rst_n`` the constraints
0.191 ns against ``core_clk`` and -0.042 ns against ``tx_clk`` (3.059 and
7.489 ns before). In the same build folder, with the checkout moved to
``7e74c95``, ``make views-eco THREADS=8`` wrote the ECO partition's views
again, then release 1.0's partition views, byte for byte as before
(``md5sum``), then the top's 1.1 views; no top stage ran again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``galium_gmp-eco1``
     - ``SIGNOFF FAIL galium_gmp-eco1 (not signed off): 29 passed; failed:
       record; open: frozen, goals; not applicable: rebuilt, faults``
     - ``slack 39 of 39 items passed``: setup +0.143 ns, hold +0.027 ns;
       the record check fails on power alone (``184.04, recorded as
       179.82``)
   * - ``galium_gmp-eco1`` (``--release``)
     - ``SIGNOFF FAIL galium_gmp-eco1 (not signed off): 29 passed; failed:
       frozen, goals, record; not applicable: rebuilt, faults``
     - as above

A third top run with ``--record`` (12 cores) wrote the figures into
``runs/signoff.csv`` in place of release 1.1's, power 184.039 mW for
179.816, and gave ``SIGNOFF OPEN galium_gmp-eco1 (not signed off): 29
passed; open: frozen, goals; not applicable: rebuilt, faults, record``.

``make handoff THREADS=4`` then ran again with the new views (exit status
0): each level's GDS, LEF, Liberty at three corners, netlist and SPEF, and
``PASS hand-off SDC`` on both modes of both levels.
