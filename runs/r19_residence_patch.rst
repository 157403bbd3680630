Run r19: release 1.1's ECO as a netlist patch
=============================================

Run r19 builds the 1.1 residence change on release 1.0's routed partition
with a netlist patch in place of the new cones, and signs off the
partition's 1.1 configuration. Release 1.0's partition databases are run
r18's, copied into a build folder of this run's own. The top was not
assembled, because run r18 had not rebuilt the top's database.

Why
---

Release 1.1's ECO (runs r16 and r17) copied each changed register's new
cone down to the first signal of the same structure in the routed netlist.
Setting the residence adder's lowest bit makes synthesis build a different
adder, so little of the structure matched: 164 new cells a client and 115
dead ones. Reading the change list again showed that its sweep of dead
cells had also taken out the clock tree's 167 dummy loads (``clkload*``),
which drive nothing by design, so 397 cells were removed where 230 fell
dead. Sign-off passed with all of them listed under the frozen table's
exceptions, and the partition's power fell from 28.135 to 27.080 mW.

A scratch trial (not committed) matched the new cones' signals against the
routed netlist by function rather than structure, with random simulation
and z3. It cut the new cells from 328 to 186 for both clients. The change
itself is simpler than that: the new residence is the old one plus one half
count whenever the register loads. ``eco/eco1_residence.v`` says exactly
that, as a 17-bit incrementer on the old next state, and
``flow/eco_patch.py`` finds the load term in the routed netlist by proof.

The stages
----------

``eco_diff`` with the patch::

    ECO patch: client[0].u_lane.u_reader.u_ptp_update.residence takes eco/eco1_residence.v with load = place7301/X, proved exact on all 17 bits (1 proofs)
    ECO patch: client[1].u_lane.u_reader.u_ptp_update.residence takes eco/eco1_residence.v with load = the complement of place7291/X, proved exact on all 17 bits (1 proofs)
    ECO diff: 34 register pins or outputs changed, 72 cells added, 0 cells removed

Given a copy of the patch that adds two half counts instead of one
(``{15'd0, load, 1'b0}``, in ``/tmp/ecostudy/bad.v``), the step stops with
``eco_patch: no net makes
/tmp/ecostudy/bad.v exact for bank client[0].u_lane.u_reader.u_ptp_update.residence (22
proofs tried)`` and exit status 1.

The partition's goals were set from this change list before
``eco_function`` ran (the specification's Release 1.1 section): at most 74
cells added, with two fanout buffers for the one net over 8 loads, none
removed, moved or resized, and at most 1,128 nets routed again (110 changed
nets and the 1,018 at the SRAM pins and ports). The stage gave exactly
that::

    ECO function: 72 cells added, 0 removed, 34 register pins moved, 0 nets emptied
    ECO function: net7300 drives 12 loads, split into groups of 8
    ECO function: 2 fanout buffers
    ECO function: 110 nets changed, 1128 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis of the patched RTL, RTL comparison, change list
     - 94, 71, 19
   * - ``eco_function`` (apply, place, route 1,128 nets, antenna check)
     - 371
   * - final, GDS, views
     - 43, 4, 76

.. image:: r19_client_pair_eco_cells.png
   :alt: The partition with only the patch's cells drawn, beside each client's ptp_update

.. image:: r19_client_pair_final.png
   :alt: The routed partition after the patch

The incrementer sits behind the old adder, so the residence paths grow by
up to 2.77 ns at the slow corner. The worst of them, ``residence[16]`` of
client 1, has 3.310 ns of setup slack (6.076 ns before), and no residence
path limits the partition.

Sign-off
--------

The first run of ``signoff/client_pair-eco1.toml`` gave ``SIGNOFF FAIL
client_pair-eco1 (not signed off): 30 passed; failed: record`` with ``fail
power_mw: 28.136, recorded as 27.08 (within 0.542)``: with the dummy loads
kept, the power is release 1.0's again, and ``runs/signoff.csv`` still held
release 1.1's. The second run, with ``--record``, wrote the new figures and
gave ``SIGNOFF PASS client_pair-eco1: 30 passed; not applicable: rebuilt,
levels, faults, record`` (record writes rather than judges in such a run).
A third run with the release bars (``--release``, in a folder of its own)
gave ``SIGNOFF PASS client_pair-eco1: 31 passed; not applicable: rebuilt,
levels, faults``.

Every check but record passed in the first run, among them equiv
against the patched RTL's netlist, frozen (6 of 6 items: ports, pins, pin
order, outline, placement and clock tree unchanged, with no exception) and
goals (6 of 6).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r15)
     - Release 1.1, cone copy (run r17)
     - Netlist patch (run r19)
   * - partition cells added, removed, resized, moved
     - 
     - 340, 397, 0, 0
     - 74, 0, 0, 0
   * - partition nets rerouted (sign-off)
     - 
     - 1,562
     - 679
   * - partition standard-cell area
     - 456,158 um²
     - 452,867 um²
     - 457,000 um²
   * - partition setup, hold (sign-off)
     - +0.537 ns, +0.051 ns
     - +0.549 ns, +0.044 ns
     - +0.541 ns, +0.051 ns
   * - partition power (sign-off, workload)
     - 28.135 mW
     - 27.080 mW
     - 28.136 mW
   * - partition hold-buffer share
     - 0.46%
     - 0.47%
     - 0.46% (129 cells, 2,106.5 um²)
   * - residence error, 1.1 egress bench, 279 messages
     - -12.674 to +3.426 ns, mean -4.498 ns (``FAIL``)
     - -4.674 to +11.426 ns, mean +3.502 ns
     - the same RTL and bench: -4.674 to +11.426 ns, mean +3.502 ns
   * - top setup, hold (sign-off)
     - +0.143 ns, +0.027 ns
     - +0.143 ns, +0.027 ns
     - not run

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``four-state-eco``, ``egress-latency-eco``
     - ``FOUR-STATE PASS``; ``RESIDENCE error -4.674 to 11.426 ns, worst
       11.426 ns, mean 3.502 ns, 1.422 ns without the rate term, 279
       messages ... PASS``; ``EGRESS LATENCY 12 cycles, 20247 samples,
       limit 12, PASS``
   * - ``scan-shift-pair-eco``
     - ``SCAN SHIFT PASS: 5 chains, 7568 bits compared``
   * - exception proof, partition
     - ``client_pair func: 12 exceptions, 2 case settings and 2 resets, 221
       endpoints, all between clocks or from asynchronous ports``, and the
       same for shift (2,361 endpoints)
   * - hold table, partition
     - ``client_pair: 129 hold buffers, 2106.5 um2, 0.46% of 457000.2 um2 of
       standard cells (budget 8%)``
   * - strict antenna deck, partition GDS
     - ``ANTENNA STRICT PASS client_pair: 0 marks, worst ratio none (limit
       220)``

The stages ran first in the working tree, before the commit, and recorded
``5a18833-modified``. They were then built again at 8 threads in a fresh
clone of commit ``249f41b`` on copies of the same release 1.0 databases,
where they recorded ``249f41b``. The change list, the patched netlist, the
ECO and final databases, the final netlist and DEF, and the LEF and three
Liberty views of the two builds are byte for byte the same (``md5sum``), and
the clone stayed clean. The GDS and SPEF carry dates and were not compared.
The figures above are those of the first build. Run r20, a clean ``make
signoff`` of commit ``57ed17a`` on an empty build folder, then rebuilt
release 1.0's partition and this ECO's change list and databases, byte for
byte the same again.

What was not run
----------------

The top was not assembled with the new partition, so neither the top's
sign-off, nor flat timing, the clock schedule, scan shift, the exception
proof, the hold table and the strict antenna deck at the top, nor ``make
frozen-top-eco``, nor ``make handoff`` ran on this ECO. No release run
(``--release``) and no clean ``make signoff`` of it ran. The netlist patch
is therefore not released; release 1.1 stays commit ``6a9d523``.
