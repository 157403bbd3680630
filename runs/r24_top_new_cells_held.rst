Run r24: the top from the tree stage, with new cells legalized around held ones
===============================================================================

Run r24 takes up run r23's build folder and clone. The partition is run
r23's, signed off there; the top's stages up to scan stitching are run r23's
(commit ``6e6d495``, ``THREADS=12``). The tree stage was run again at commit
``0149bdd`` and global routing at commit ``a2f8f08``, both at ``THREADS=8``;
detailed routing and the stages after it run at ``THREADS=12``. The RTL is
that of commit ``149c359`` throughout.

What stopped run r23's top
--------------------------

Run r23's global routing was run again from its tree database
(``6_1_cts.odb``, 1,527 balance buffers) with a copy of
``flow/global_route.tcl`` that also wrote the database before and after the
repair and after the legalization, counted the cells by master and listed
the cells that the legalization moved by more than 50 um. It reproduced run
r23's figures.

- The repair added 1,264 cells, not the 40 that the resizer's summary lines
  give (``Inserted 28 buffers``, ``Inserted 12 hold buffers``): 1,236 of
  them were sg13g2_dlygate4sd3_1 cells for 1,733 endpoints under the 0.1 ns
  hold margin, almost all on the D and SCD pins of the word queues' slot
  registers.
- The legalization then moved 1,562 cells by more than 50 um. The largest
  moves, up to 744 um, took tie cells and buffers from the band's east end
  (x about 6,200 um) to x about 5,500 um.
- Cell area over each 250 um stretch of the band (its full height, partition
  tops to the die's north row) showed why. After global placement it lies
  between 63% and 75% except over the middle of pair 1 (40% to 55%). After
  the tree stage it reached 90% to 96% over x = 3,000 to 3,250 um and
  x = 5,500 to 6,000 um, where the queues' registers take most of the tree
  stage's delay cells, and stayed at 42% to 58% over pair 1.
- The final report's paths run through buffers that the legalization had
  moved hundreds of microns: ``place20060`` (buf_16) drove 1.458 pF and
  ``place20055`` (buf_1) 1.007 pF at a slew of 5.7 ns, and ``report_check_types``
  listed pins at slews of 10 to 25 ns against the limit of 2.51 ns. These
  gave setup -91.8 ns at slow.

The tree's 1,527 balance buffers had a cause of their own. The stage's
clock-slew splits put a buffer ahead of a few leaf buffers (``wire24837``
and the loop filter's gated word 7), which made their registers the latest
(3.353 ns against 3.138 ns before the splits). Measured from them, the
balance floor (2.903 ns) lay above the mean arrival (2.853 ns), and 1,201
register groups took buffers in the first pass.

Changes
-------

- Commit ``0149bdd`` (``flow/cts_top.tcl``): the balance window is measured
  from the tree as built, before the splits, and the stage repairs hold to
  0.1 ns, the margin that global routing repairs to. The stage then took
  183 balance buffers (floor 2.688 ns; arrivals 2.661 to 3.320 ns at slow
  after repair) and 3,304 hold buffers (53,953 um², 5.28% of the standard
  cells, budget 8%), against 1,527 and 1,880 at 0.05 ns. Its own report
  ended with setup -0.180 ns at slow (3 endpoints) and hold +0.060 ns at
  fast.
- Global routing of that database with the stage unchanged still added 545
  delay cells for 687 endpoints under 0.1 ns, and its legalization moved
  cells by up to 738 um (HPWL +6%), so the band's density, not the count of
  balance buffers, is what the legalizer met. That run was stopped in its
  antenna rounds.
- Commit ``a2f8f08`` (``flow/global_route.tcl``, ``flow/galium_gmp.tcl``): a
  level may legalize the stage's diodes and repairs with every other placed
  cell held (``LOCKED``), and may hold every cell while the antenna repair
  places its diodes; the top does, the partition's default is unchanged. A
  new cell then takes the nearest free site, however far, and no cell that
  was already routed moves.

The partition's stamps
----------------------

Commit ``a2f8f08`` changes ``flow/global_route.tcl``, which the partition's
stages read too, and ``flow/galium_gmp.tcl``, which every top stage reads.
Neither change alters what the partition or the top's stages before global
routing do. In this build folder the stage stamps were written anew from
the new files and the stage databases marked up to date with ``make -t``,
instead of being rebuilt. On the way make ran the partition's global
routing once (81 s): the stamp of its detailed routing, a hash of that
database's content among others, came out unchanged, so the new database
is byte for byte the old one. Make also wrote the partition's fast timing
view again from the same final database; a third writing of it into a
scratch folder gave the same file byte for byte. A clean run rebuilds every
stage.

Commit ``43dc524`` changes ``flow/eco.tcl`` for the top only (below), and the
partition's ECO stamp was written anew in the same way, with its ECO,
final, GDS and view files marked up to date; no partition stage ran for it.

Global routing
--------------

The stage took 262 s at 8 threads, and the clock-detour check passed
(``Clock detours: 0 of 2330 clock nets``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Diodes (219 at inputs, 1,552 at partition pins and SRAM-facing gates)
     - legalized with 50,725 cells held; diodes moved up to 202 um
   * - First routing
     - no overflow after five extra iterations, 5,932,879 um
   * - Timing on the routed estimate, before repair
     - core_clk setup -0.194 ns at slow (3 endpoints), hold -0.165 ns at
       slow and -0.167 ns at fast (48 endpoints)
   * - Repair
     - 38 buffers for slew and load, one cell sized for setup, hold for
       711 endpoints under 0.1 ns (the resizer's summary says 15 hold
       buffers; 521 new cells were legalized)
   * - Legalization of the repairs, 52,495 cells held
     - new cells placed up to 791.5 um from where the resizer put them,
       HPWL +2%; no gcell over capacity after rerouting
   * - Antenna repair, every cell held
     - 6 diodes in the first round, then no violation
   * - Stage report
     - core_clk setup +0.103 ns at slow, hold +0.077 ns at fast; one
       fanout violation, ``clkbuf_0_apb_clk`` (32 against 8), as in every
       earlier run's report

Holding the cells keeps each routed net where it was, but it sends a new
cell as far as the nearest free site. In the routed database 811 of the
4,084 delay cells have a pin partner more than 60 um away, and some of
those placed by this stage stand more than 1 mm west of the queue
registers they serve (``hold28967``, 1,254 um). Their nets add wire and
delay on hold paths; the paths still met setup in the stage report. Room
for these cells beside the queues' registers is not provided by the flow.

.. image:: r24_galium_gmp_global_route.png
   :alt: The top after global routing in run r24, the band above the four partitions

The picture is the stage's own; the congestion heat map needs the GUI and is
not drawn in a batch session.

After global routing
--------------------

The band is 95% to 97% full over x = 5,500 to 6,200 um in the routed
database, and global routing's new cells took free sites up to 791 um
away there. The ECO stage locks every unchanged cell, but its
legalizer looked only 500 sites (240 um) each way, the default, so a hold
cell that the ECO adds by a queue register at the east end would have
found no site. Commit ``43dc524`` lets the top's ECO place new cells up to
1,200 um away, as global routing does; the partition's call is unchanged.
The change went in while detailed routing ran, before the ECO stage began.
The make that runs the stages from detailed routing on was started at
commit ``a2f8f08`` and writes that name into the top's ``source_commit``,
while its ECO stage reads ``flow/eco.tcl`` of commit ``43dc524``.

Detailed routing
----------------

The stage began at 10:12 UTC at 12 threads. Its first routing ended without
violation after 1 h 52 min (wire 5,070,535 um, 428,004 vias); twice a
single worker held an iteration for 15 to 25 minutes at one thread. The
router's antenna check then found 87 nets (92 pins) over the ratio, where
global routing's check had found none, so the stage's first antenna round
added 165 diodes and routed again: 11,651 violations after the first
iteration, 1,921, 1,752, 289, 153 and 53, and none after its last
iteration. The antenna check then found 16 nets, and the stage's second
and last round added 26 diodes and was routing again at 14:17 UTC.
Its database, the ECO stages, the final stage, the GDS and the views, the
top's sign-off, the own checks that read the top and ``make handoff`` had
not run when this record was written; the build folder keeps every stage
database so far.

Detailed routing, second start
------------------------------

The session that ran the stage ended during the second antenna round, and
with it the stage, before its database was written. The stage was started
again at 15:10 UTC on 2026-12-25 from the same global-routing database and
clone (commit ``72ad9fb``, whose flow files are those of commit
``43dc524``), at ``THREADS=12`` again, with ``make gds-top views-top``. Before
the start, each top stage's stamp recipe was evaluated by hand: the hashes
of floorplan through detailed routing equal their stamps, so make began at
detailed routing. From this start on the top's ``source_commit`` reads
``43dc524``, the last commit that changed the sources.

Own checks on the placed top
----------------------------

The two own checks that read only the placed databases were run on this
build folder while detailed routing ran (``make prove-exceptions
check-floorplan-top THREADS=3``):

- ``make prove-exceptions``: every exception of both levels in both modes
  lies between clocks or starts at an asynchronous port (top: 14
  exceptions, 98 endpoints in function mode and 3,039 in shift mode;
  partition: 12 exceptions, 217 and 1,940 endpoints).
- ``make check-floorplan-top``: floorplan and scan targets met on both
  placed databases (top: 8,962 core_clk scan flops in 9 chains and 176
  apb_clk flops in 1 chain, each of at most 1,000).

A trial of the ECO's repair and legalization on the global-routing
database, in a scratch folder and on placement estimates rather than
extracted wires, added 221 cells and resized 30, legalized them with every
other cell held (8 resized cells moved more than 15 um, the farthest 306
um), and left core_clk setup at +0.324 ns at slow and hold at +0.072 ns at
fast. The ECO stage itself repairs on extracted wires, so its figures will
differ.

Detailed routing, result
------------------------

The second start ended without violation in 12,113 s (3 h 22 min) at 12
threads. Its first routing was violation-free after about 1 h 30 min; the
first antenna round (87 nets, 165 diodes) routed again from 11,651
violations through 1,921, 1,752, 289, 153, 53, 53, 1 and 1 to none, one
worker holding an iteration at one thread for about 25 minutes; the second
(16 nets, 26 diodes) from 2,478 through 302, 264, 105 and 40 to none. The
router's check then found one net over the antenna ratio. Wire 5,077,274
um, 431,471 vias. The counts of the first start's iterations were the same
up to the first antenna round's sixth iteration (53), where the first start
reached none and the second needed three more.

The ECO stage
-------------

The ECO stage began at 18:32 UTC. On the extracted wires of the routed
database its report before repair reads core_clk setup -1.379 ns at slow
(32 endpoints) and hold -0.033 ns at fast (8 endpoints), against +0.103 ns
and +0.077 ns on global routing's estimate. The worst setup paths run from
a word queue's read select (``gen_queue[3].u_queue.read[0]_reg``) through
a chain of nine placement buffers, each driving six to eight loads at
slews of 0.3 to 0.6 ns, and then through two or three delay cells into the
queue's output register (``out_data[10]``, ``out_data[3]``); others end at
the register file's ``group_read`` registers and at the loop filter's gated
word 7.

The stage then added 154 partition-output buffers and 4 clock fanout
buffers, took four delay buffers out of the tx_clk chains of pairs 1 and 2,
and repaired: 534 buffers and 275 resized cells for slew and load, 31
resized cells and 4 buffers for setup (its estimate +0.368 ns), and 269
delay cells for hold at 381 endpoints. The legalization of those 1,269
cells, every other cell held, moved cells up to 879 um (HPWL +2%). Its
detailed routing of every signal net began from 101,106 violations and was
under way when this was written.

A copy of the stage in a scratch folder, stopped after the legalization,
showed where the cells went: 51 of the 304 resized cells and 254 of the 965
new cells moved more than 50 um, among them 26 word-queue and packer
registers sized from sg13g2_sdfrbpq_1 to _2 and moved 500 to 880 um
(``gen_queue[3].u_queue.load[1]_reg``, 878 um). Timed on placement
estimates alone, the database after the repair and before the legalization
has core_clk setup +0.784 ns at slow, and after the legalization -1.123 ns
(4 endpoints, the queue 3 output registers: the read-select buffers that
the repair added sit far from their loads). The routed database on the same
estimates has +0.063 ns.

Three other legalizations were tried on that scratch copy, with the
unchanged cells in the rows of each new or resized cell and the rows next
to it set free within 20, 40 and 80 um (and two rows for 40 um, three for
80 um). New and resized cells then stayed within 195 um, but 815 to 826 of
the freed cells moved more than 50 um, and setup on placement estimates
came out at -3.569, -1.622 and -4.105 ns. The band has no room for the
ECO's cells at its east end, whoever moves.

The delay cells hold slack that the routed top no longer needs: the three
in series before ``out_data[3]`` (``hold26197`` to ``hold26199``, 0.82 ns
at fast together) leave that path 0.981 ns of hold slack at fast on the
routed database. Two scratch passes tried to take such delay cells out with the resizer's
``remove_buffers``, one cell at a time, wherever hold slack through the
cell stayed at least 0.55 ns at fast and 1.25 ns at slow (401 cells
qualified), and in a second pass 0.45 ns and 1.10 ns (1,108 cells). Every
call reported ``Removed 0 buffers``: the command took none of the
sg13g2_dlygate4sd3_1 cells out, so both passes left the database, its
timing and the ECO's later repairs and legalization exactly as before
(the second pass ran on into the repair and gave the same 534 buffers,
275 resized cells, 269 delay cells and -1.123 ns). Why the command leaves
these cells was not found in this session; taking them out needs another
way.

A table of every delay cell on the routed database (its place, and the
worst hold slack at fast and at slow and setup slack at slow through its
output, on the ECO's extraction; a scratch file, not kept in the
repository) gives the size of that room: 3,314 of the 4,084 delay cells
have at least 0.3 ns of hold slack at fast, about one such cell's delay
there, 1,120 at least 0.45 ns and 343 at least 0.6 ns. Of the 1,631 delay
cells east of x = 5,000 um, 1,387 have at least 0.3 ns. Cells in series
share their paths, so these counts bound what could go, they are not a
count of cells that can all go together. 33 delay cells lie on paths with
less than 0.3 ns of setup slack at slow.

.. image:: r24_galium_gmp_eco_cells.png
   :alt: The 965 cells that the ECO added and the 304 it resized, where the
         scratch copy's legalization put them, in the band above the four
         partitions

The picture was drawn by ``scripts/moved_cells_picture.tcl`` (``STEP=list``
on the routed database, then ``STEP=draw`` on the scratch copy's legalized
database with ``FAR=50``): it keeps the partitions and every cell that was
added or resized, or moved more than 50 um (none), and shows that the
ECO's cells spread along the whole band.

The ECO stage's database will carry the far-placed cells, and the stages
after it size cells but do not move them more than 15 um, so this layout is
not expected to meet setup at sign-off. The ECO, its detailed routing and
the later stages were left to run on, to give the routed figures.
