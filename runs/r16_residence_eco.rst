Release 1.1: the residence ECO on run r15's databases
=====================================================

Run r16 builds release 1.1's ECO with ``make gds-eco views-eco`` at 8
threads on a copy of run r15's build folder, whose release 1.0 databases
make left as they were (its stamps matched). The stages ran at commit
``5a18833`` and recorded it. The sign-off command then ran on both 1.1
configurations, and ``make -k checks-eco`` ran every own check on the 1.1
databases beside it. This is not the clean run that makes a release: the
1.0 databases come from run r15, not from this make.

The change
----------

Release 1.0's residence counted the write lag as WRITE_LAG, two counts,
against a mean age of 1.59 counts, so every correction was on average 0.41
count short. The patch (``eco/eco1.patch``) sets one bit of the residence
adder in ``ptp_update`` (LAG_TRIM_HALF), so the lag counted is 1.5 counts,
and brings the model, the main testbench's residence window and the egress
bench to it. The specification's Residence section gives the derivation.

The stages and what went wrong
------------------------------

``eco_compare`` proved every register's next state equal between the two
RTL versions except 34: ``residence[0]`` to ``residence[16]`` of both
clients (``ECO compare: 34 registers changed``). Two earlier ways of finding
the changed registers on the synthesized netlists failed. Structural
signatures found 1,701 register inputs changed between the 1.0 and 1.1
netlists, because synthesis maps unchanged logic differently once anything
changes, and random simulation over 4,096 patterns found none of the
residence bits, because their load enable needs a 12-bit address match.

``eco_diff`` then took each changed register's new cone from the patched
netlist down to signals that the routed netlist already has in the same
structure (``ECO diff: 34 register pins or outputs changed, 328 cells
added, 397 cells removed``). The removed cells are the old cones with the
buffers on them.

The first ECO stage routed clean but failed sign-off's electrical check:
``fanout/func/slow_1p08V_125C: 5 pins over; worst eco1_39/X 18 (at most
8)``. Synthesis leaves fanout to placement's repair, which the ECO stage
does not run. The stage now gives each changed net over the library's
limit of 8 a buffer for each group of up to 8 loads (``ECO function: 12
fanout buffers`` on five nets, one of them the existing net ``_00059_``
with 9 loads), and the partition's target for cells added went from 328 to
340. With that the partition passed.

The first top run failed ``frozen`` with ``frozen.start is the final layout
itself``, because the top's 1.1 folder linked release 1.0's database. The
folder now holds a copy, and the top run below is the second.

.. list-table:: Stage times (8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis of the patched RTL, RTL comparison, change list
     - 43 s, 26 s, 8 s
   * - ``eco_function`` (apply, place, route 1,721 nets, antenna check)
     - about 3 minutes
   * - final (fill, extraction), GDS, views of both levels
     - about 2 minutes

The stages were built three times in this run (the trial, after the
fanout fix at ``6098c47``, and at ``5a18833``). Every database, DEF, netlist
and view of the last two builds is byte for byte the same; the GDS and SPEF
files carry dates and were not compared. The figures below are the last
build's.

.. image:: r16_client_pair_eco_cells.png
   :alt: The partition with only the ECO's new cells drawn, near each client's ptp_update

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``client_pair-eco1``
     - ``SIGNOFF PASS client_pair-eco1: 31 passed; not applicable: rebuilt,
       levels, faults`` (the first run wrote its row of
       ``runs/signoff.csv``)
     - frozen: 0 changes to ports, pins, pin order, outline, placement and
       clock tree beyond the 397 listed removals; cells added 340, removed
       397, resized 0, moved 0, nets rerouted 1,562, all within the ECO's
       goals; equiv against the patched netlist passes; lines 99.59%,
       branches 98.45%, mutants 27 of 30 and 18 of 20
   * - ``galium_gmp-eco1``
     - ``SIGNOFF OPEN galium_gmp-eco1 (not signed off): 29 passed; open:
       frozen, goals; not applicable: rebuilt, faults, record`` (it wrote its
       row of ``runs/signoff.csv``)
     - setup +0.143 ns, hold +0.027 ns; levels passes on the partition's
       1.1 run; frozen stops with ``frozen.start is the final layout
       itself`` (signoff/pending)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r15)
     - Release 1.1 (run r16)
   * - residence error, 1.1 egress bench, 279 messages
     - -12.674 to +3.426 ns, mean -4.498 ns (-6.578 ns without the rate
       term), ``FAIL``
     - -4.674 to +11.426 ns, mean +3.502 ns (+1.422 ns without the rate
       term), ``PASS``
   * - residence error, 1.0 egress bench, 26 messages
     - -12.406 to +3.158 ns, mean -5.252 ns
     - not run
   * - partition cells added, removed, resized, moved
     - 
     - 340 (328 in the new cones, 12 fanout buffers), 397 (104 inverters and
       92 buffers among them), 0, 0
   * - partition nets rerouted (sign-off)
     - 
     - 1,562
   * - partition standard-cell area
     - 456,158 um²
     - 452,867 um²
   * - partition setup, hold (sign-off)
     - +0.537 ns, +0.051 ns
     - +0.549 ns, +0.044 ns
   * - partition power (sign-off, workload)
     - 28.135 mW
     - 27.080 mW
   * - top setup, hold (sign-off)
     - +0.143 ns, +0.027 ns
     - +0.143 ns, +0.027 ns
   * - flat timing setup, hold; core_clk spread (slow)
     - +0.143 ns, +0.027 ns; 0.436 ns
     - +0.143 ns, +0.027 ns; 0.442 ns
   * - hold-buffer share, partition and top
     - 0.46%, 5.01%
     - 0.47% (the same 129 cells on less area), 5.01%

Own checks
----------

``make -k checks-eco`` on the 1.1 databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state-eco``
     - ``FOUR-STATE PASS``
   * - ``egress-latency-eco``
     - ``RESIDENCE error -4.674 to 11.426 ns, worst 11.426 ns, mean 3.502
       ns, 1.422 ns without the rate term, 279 messages (147 and 132, k 32
       and 32 of 32 each) ... PASS``; ``EGRESS LATENCY 12 cycles, 20247
       samples, limit 12, PASS``
   * - ``scan-shift-pair-eco``, ``scan-shift-top-eco``
     - ``SCAN SHIFT PASS: 5 chains, 7568 bits compared``; ``SCAN SHIFT PASS:
       30 chains, 43138 bits compared``
   * - ``prove-exceptions-eco``
     - all four level and mode sessions ``all between clocks or from
       asynchronous ports``
   * - ``hold-table-eco``
     - ``client_pair: 129 hold buffers, 2106.5 um2, 0.47%``; ``galium_gmp:
       3204 hold buffers, 52320.0 um2, 5.01%``
   * - ``flat-timing-eco``
     - PASS in func and shift at slow and fast
   * - ``clock-schedule-eco``
     - PASS in func and shift at slow and fast
   * - ``antenna-strict-eco``
     - ``ANTENNA STRICT PASS client_pair: 0 marks``; ``ANTENNA STRICT PASS
       galium_gmp: 16 marks, worst ratio 201.40 (limit 220)``
   * - ``frozen-top-eco``
     - ``FROZEN TOP PASS``: the top's 1.1 database is release 1.0's byte for
       byte (against the top's ``6_4_eco_room.odb`` it fails)

The same egress bench on release 1.0's ``ptp_update.v`` fails three of its
checks (``worst correction error 12.674 ns, more than 12.41 ns``, ``mean
correction error -4.498 ns, more than 4.000 ns from zero``, ``mean correction
error -6.578 ns without the rate term, outside 1.440 +- 4.000 ns``), and on
a copy one half count long messages at several k break the per-message
tolerance (``error 19.366 ns, limit 18.057 ns``) with ``mean 11.502 ns``.

What was not run
----------------

The clean ``make signoff`` from an empty build folder, the release runs
(``signoff run --release``) on the 1.1 configurations and the hand-off of
1.1 (``make handoff``) were not run in this session. The egress bench's weaknesses are listed in the README.
