Run r25: both levels rebuilt on a new machine, and delay cells with hold to spare taken out at the top's ECO
============================================================================================================

Run r25 rebuilds both levels from the committed files: the build folders of
runs r23 and r24 were not on this machine, so ``build/`` is a link to an
empty cache folder. The RTL is that of commit ``149c359`` throughout. The
partition and the top's stages up to global routing ran at commit
``69fccf4`` (the sources of ``43dc524``), all at ``THREADS=12``
(``make views-pair gds-pair route-top``); the top's tree stage and global
routing ran again at commit ``2766a80`` (the same flow files) after the
trial below, and detailed routing followed at ``THREADS=12``.

The partition
-------------

Stage times (s, 12 threads): synthesis 41, placement 43 and 7, stitching 7,
tree 34, global routing 40, detailed routing 238, ECO 262, final 23, GDS 2,
views 2 to 11 each. ``signoff run signoff/client_pair.toml -j 4 --record``
on it::

    SIGNOFF PASS client_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run r23's to the last digit (setup slack 0.108836 ns, hold
slack 0.046813 ns, power 30.6453 mW, 1,222,020 um² of die), and the rows it
wrote into ``runs/signoff.csv`` left that file byte for byte as it was, so
the partition of run r23 was laid out again unchanged.

The top up to global routing
----------------------------

Stage times (s, 12 threads): synthesis 19, floorplan 2, scan 1, grid 6,
global placement 211, detailed placement 12, stitching 9, tree 256, global
routing 114. Every figure that run r24 recorded for these stages came out
again: the tree stage's 183 balance buffers and 3,304 delay cells (53,953
um², 5.28% of the standard cells), core_clk setup -0.180 ns at slow and
hold +0.060 ns at fast in its own report; global routing's legalization of
its repairs up to 791.5 um, and its report of setup +0.103 ns at slow and
hold +0.077 ns at fast.

Where the delay cells stand
---------------------------

Cell area over each 250 um stretch of the band on the tree database (a
scratch script, not kept) is 86% to 92% over x = 2,750 to 3,250 um and 93%
to 97% over x = 5,500 to 6,000 um, where 8% to 11% of the rows are delay
cells; elsewhere the band is 42% to 87% full with 0.3% to 5% delay cells.
The word queues' cells make half of those stretches: queues 0 and 1 stand
at about x = 3,200 um, queue 0 2,000 um from pair 0's write pins
(x = 269 to 1,217 um), and queues 2 and 3 at x = 5,600 and 6,000 um. The
placer draws each queue towards the packer, since a queue takes 150
broadcast bits and sends 64 into its partition.

Two trials on scratch copies, neither kept in the flow:

- Clocking each queue's broadcast registers no earlier than the four slot
  registers that each of them loads (the slot registers' clock comes
  through a clock gate) needed 18 buffers: only 28 of the 512 broadcast
  registers stood more than 0.05 ns before their slot registers. The tree
  stage then took 3,306 delay cells against 3,304, so the skew between
  those registers is not what the delay cells repair.
- Fencing each queue above its partition for global placement (an
  exclusive region over the band's full height, sized for 50% of the
  queue's cell area, removed again before the database is saved) put the
  queues over their partitions, but the rest of the band went to 87% to
  90% over three stretches, the placer moved the packer to the band's west
  end, and setup after detailed placement was -1.150 ns at slow (the
  register file), against no failing endpoint without fences. The tree
  stage then took 3,610 delay cells and ended at setup -0.419 ns; its
  global routing had not ended after 20 minutes and was stopped. Moving the
  queues of the unfenced placement into the fences and placing again from
  there gave -1.569 ns after detailed placement (the loop filter, which
  queue 0's fence split). The global placer also counts the south margin's
  soft blockage as fixed area in every region wherever it lies, so the
  fenced run took the margin's rows out in its place while the fences
  stood.

The fences move the band's density rather than lower it: at the
specification's starting utilization the band has no stretch to spare for
a queue's delay cells. What run r24 showed on the routed wires is that most
delay cells were not needed there: 3,314 of its 4,084 had at least 0.3 ns
of hold slack at fast.

Change
------

Commits ``2973d92`` and ``aa54ec8`` (``flow/delay_cells.tcl``,
``flow/eco.tcl``): before its
repairs, the top's ECO takes out each delay cell whose worst hold path, at
the fast and at the slow corner, keeps 0.15 ns once the cell's own delay on
that path is taken away (the ECO's hold margin of 0.08 ns and 0.07 ns for
the merged nets' new wires). Cells are tried from the most slack down, each
against the timing that the earlier removals left, so cells in series are
judged together. The resizer's ``remove_buffers`` takes none of these cells
(run r24), so the step moves each cell's loads to its input net and
destroys the cell and its output net in the database, and lists each cell
with its place and its hold slack and delay at both corners in
``6_4_delay_cells_removed.txt``. The ECO's later hold repair puts a delay
cell back wherever the rerouted wires need one. The partition's ECO does
not run the step: run again with the new ``flow/eco.tcl``, it wrote the
same ``6_4_eco.odb`` byte for byte, so the partition's final database, GDS
and views, and the sign-off above, stand for these files too.

On global routing's database, timed on its own estimates rather than
extracted wires, the step took out 681 of the 4,089 delay cells in 400 s
(one thread); 4,030 had at least 0.15 ns of hold slack at their output and
were tried, and 320 of the 681 stood east of x = 5,000 um. The ECO times
them on the extracted wires, where run r24 found far more slack.

Own checks on the rebuilt databases
-----------------------------------

``make prove-exceptions check-floorplan-top scan-shift-pair THREADS=2``,
run beside detailed routing:

- ``make prove-exceptions``: every exception of both levels in both modes
  lies between clocks or starts at an asynchronous port (top 14 exceptions,
  98 endpoints in function mode and 3,039 in shift mode; partition 12
  exceptions, 217 and 1,940).
- ``make check-floorplan-top``: ``Floorplan and scan targets met`` on both
  placed databases.
- ``make scan-shift-pair``: ``SCAN CHAINS PASS: client_pair, 5 chains with
  3675 scan flops as listed`` and ``SCAN SHIFT PASS: 5 chains, 7325 bits
  compared``.

Detailed routing
----------------

Detailed routing of the top (``THREADS=12``) ended without violation in
6,644 s (1 h 51 min) with 431,471 vias, run r24's count: the first routing,
then two antenna rounds (165 and 26 diodes) whose violation counts followed
run r24's second start (11,651, 1,921, 1,752, 289, 153, 53, ... to none;
2,478 ... 40 to none).

The ECO stage
-------------

On the extracted wires, before any change, the ECO reads core_clk setup
-1.379 ns at slow (32 endpoints) and hold -0.033 ns at fast (8 endpoints),
as in run r24.

The first start (flow of commit ``aa54ec8``) took the delay cells out
inside the global router's incremental session: 1,072 of the 4,084 went,
and setup read -1.344 ns (24 endpoints) without them. The repairs then
added 510 buffers and resized 267 cells for slew and load, resized 25 and
added 4 buffers for setup, and added 278 delay cells for hold at 391
endpoints; the legalization of those 1,240 cells, every other cell held,
moved them up to 762.1 um (HPWL +1%). Ending the incremental session then
stopped with a segmentation fault in the router's ``updateDirtyRoutes``:
the destroyed output nets had stayed on its list of changed nets. Commit
``02f479b`` takes the cells out before the session begins and puts the
merged nets on the list inside it; its start stopped at the first buffer
insertion with EST-0104, because those nets were touched after the
parasitics were read. Commit ``ff509c4`` estimates and reads them again
after that. The third start (make's ``source_commit`` names ``02f479b``,
started a moment before ``ff509c4`` was committed with the same
``flow/eco.tcl``) took out 1,074 cells and marked 1,027 merged nets. 515 of
the cells stood east of x = 5,000 um and 225 over x = 2,750 to 3,500 um;
their mean hold slack at fast was 0.570 ns and their mean delay there
0.272 ns.

.. image:: r25_galium_gmp_delay_cells_removed.png
   :alt: The 1,074 delay cells that the ECO took out, where they stood in
         the routed top, above the four partitions

The picture was drawn by ``scripts/removed_cells_picture.tcl`` from the
routed database and the ECO's list.

A copy of that ECO in a scratch folder, stopped after the legalization and
timed on placement estimates alone as in run r24's trial, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24 (no cell taken out)
     - Run r25
   * - Cells that the repairs added or resized
     - 1,269
     - 1,243
   * - Of those, moved more than 50 um by the legalization
     - 305
     - 121 (32 more than 100 um, the farthest 762.1 um)
   * - core_clk setup at slow before the legalization
     - +0.784 ns
     - +0.601 ns
   * - core_clk setup at slow after the legalization
     - -1.123 ns
     - +0.530 ns

The same estimates put hold at fast at -0.151 ns both before and after the
legalization, with estimates on every net rather than the extracted wires
that the ECO repairs on, so that figure stands for the estimate, not the
layout. The third start passed the end of the incremental session (1,243 cells
added, resized or moved, 3,553 nets with new guides), and its antenna
repair on the new guides put in 161 diodes. Its detailed routing of every
signal net began from 76,881 violations (run r24: 101,106) and stood at
25,390, 25,823 and 6,572 after its next three iterations, about 12
minutes each at 12 threads, at 05:29 UTC. That routing, the stages after
it (sizing on the routed wires, the clock and antenna stages, the final
stage), the GDS, the views, the top's sign-off, the own checks that read
the routed top and ``make handoff`` had not finished when the session
ended, which stopped the run during that routing. Its build folder was not
kept: the next machine began with none, so a new run rebuilds both levels
from the committed files.
