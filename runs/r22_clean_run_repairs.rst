Run r22: a clean make signoff of the repaired demap path
=========================================================

Run r22 is one ``make signoff THREADS=8`` in a fresh clone of commit
``0406cba``, the ten demap-path repairs with release 1.1's residence change
in the RTL itself, with ``build/`` a link to an empty cache folder. It
started at 21:59 UTC. The machine held no earlier build folder, so every
stage ran from synthesis. The partition reached GDS and views, and the top
stopped the run at 23:01 in global routing with congestion (below), so the
run never reached the sign-off command's runs of its own. The partition was
signed off from its databases by hand.

Partition
---------

.. image:: r22_client_pair_final.png
   :alt: The routed partition of run r22

The repaired RTL synthesized to 29,347 cells (26,697 in run r15) and
438,573 um² of standard cells as the outline counts them. At the
specification's 52% the outline became 1,533.12 x 797.58 um (1,222,776
um²) against 1,497.60 x 767.34 um in run r15, and the strip 6,221.76 x
1,035.72 um. The die-area goals of 1,165,000 and 6,200,000 um² were set
from the earlier outline, so both now stand in ``signoff/pending``.

.. list-table:: Partition stages (s, 8 threads; the machine shared with sign-off runs and CI)
   :header-rows: 1

   * - Stage
     - Time
     - core_clk setup at slow (ns)
     - Hold at fast (ns)
   * - synthesis, floorplan, scan, grid
     - 77, 2, 1, 2
     - \-
     - \-
   * - global placement, detailed placement, stitching
     - 94, 18, 13
     - \-
     - \-
   * - clock tree (117 hold buffers)
     - 79
     - +0.047
     - +0.045
   * - global routing (no overflow)
     - 108
     - -0.033 (3 endpoints)
     - +0.279 at slow
   * - detailed routing (0 violations, 0 antenna)
     - 761
     - \-
     - \-
   * - ECO on the extracted routing
     - 811
     - -0.242 before (14 endpoints)
     - \-
   * - final, GDS
     - 40, 3
     - +0.075
     - +0.060

The new worst paths are the repairs' own. At global routing they were the
tagger's write-time capture (``count_gray_seen`` to ``current_time``) and
the superblock CRC check into the ``stat_event`` port register, where the
align-0 case runs the flag byte's CRC step behind the word step (16 XOR
levels from ``align`` to the register). The ECO stage's sizing closed both.

The sign-off command on the partition's databases, run from a copy of
commit ``9da80f5`` with the run's build folder:

::

    PASS  crossings    12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
            fail power_mw: 30.171, recorded as 28.135 (within 0.563)
            fail setup_slack_ns: 0.075362, recorded as 0.53746 (within 0.174)
    SIGNOFF FAIL client_pair (not signed off): 27 passed; failed: mutants, record; open: goals

The mutation check failed on that commit's bench, and commit ``bb8ba56``
gives the bench the short messages and close pairs that catch two more
mutants (27 of 30). The record check compares with release 1.0's figures,
which the repairs change by design (power 30.17 against 28.14 mW, setup
slack 0.075 against 0.537 ns, 29,347 against 26,697 cells).
The same sign-off run from a copy of ``bb8ba56``, with ``--record``, which
renews ``runs/signoff.csv`` for the repaired design:

::

    PASS  mutants      2 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail die_area_um2: 1.2228e+06 (at most 1.165e+06) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN client_pair (not signed off): 28 passed; open: goals; ...

Top
---

.. image:: r22_galium_gmp_place.png
   :alt: The placed strip of run r22, with the band above the four wider partitions

The top synthesized in 36 s and was placed at 65.2% after global placement
(420 s) on the wider strip. Its tree stage (516 s) left core_clk hold at
-0.291 ns before repair, as in earlier runs. Global routing then failed:

::

    Metal2          128307         81002           63.13%             0 /  1 / 24
    Metal3          416263        289838           69.63%             1 /  0 / 95
    Metal4          321950         86092           26.74%             0 /  1 /  1
    Metal5          459353        256373           55.81%             1 /  0 / 22
    Total          1379150        713337           51.72%             2 /  2 / 142
    [ERROR GRT-0116] Global routing finished with congestion.
    make: *** [Makefile:238: build/galium_gmp/6_2_global_route.odb] Error 1

Of the 141 overflowing cells of the congestion report, 121 lie in the
middle of the strip at x 3,125 to 3,449 um and y 749 to 1,022 um, where the
channel between pairs 1 and 2 meets the band, and 20 in the south margin at
x 3,406 to 4,262 um. The nets there are the word queues of pairs 0 and 1,
their slot clocks and the register file's read data. Run r10 met the same
kind of overflow over the middle of the strip and answered it by keeping
Metal3 tracks in reserve; with the wider partitions the band is 218 um high
and the queues of the two middle pairs crowd the channel again. The cause
has not been read further, and no fix was tried in this session. Global
routing run again by hand on the tree database with ``-allow_congestion``
gave the same 142 cells of overflow layer by layer, so the failure repeats
exactly. Its heat map could not be drawn there, since OpenROAD refuses
``gui::set_display_controls`` outside the GUI (``GUI-0001``), so the flow's
own congestion picture (``6_2_congestion.png``) shows the layout without
the heat map whenever the flow runs in batch. The next
run starts from the tree database with a congestion map drawn under Xvfb or
from the report.

What was not run: the top's routing and sign-off, the own checks on the
layout (scan shift, exception proof on the placed databases, hold table,
flat timing, clock schedule, strict antenna deck) and ``make handoff``.

