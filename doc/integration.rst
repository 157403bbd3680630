=============================
Galium-GMP integration notes
=============================

Galium-GMP is a long strip placed between the ODU2 demultiplexer to its north
and the client SerDes group to its south. Its outline is 6,079.68 x 1,013.04
um (6,158,959 um², ratio 6.001), solved at the specification's starting
utilization in run r10, and the LEF in the hand-off gives it exactly. The block
uses every layer up to TopMetal2, so nothing of the chip is routed over it.
These notes go with release 1.0, commit ``c36a735``, whose GDS, views and
figures come from run r15, and with release 1.1, commit ``6a9d523`` (run
r17), whose changes are listed at the end of the Hand-off section and under
Sign-off. The current sources change the behaviour at the ports (see
Changes since release 1.1 at the end). Their layout has not been signed
off, so every view and figure here is still release 1.0's or 1.1's.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``core_clk``
     - 115 MHz
     - system synthesizer
     - north edge, centre
   * - ``tx_clk``
     - 62.5 MHz + 200 to 250 ppm
     - SerDes group
     - south edge, centre channel
   * - ``apb_clk``
     - 50 MHz
     - APB bus clock
     - west edge, within the band

The three clocks are asynchronous to each other. ``tx_clk`` must run at least
200 ppm above 62.5 MHz, because the client ports must be faster than a
1000BASE-X client at +100 ppm. Timing is closed at 15.996 ns, so it must not
run more than 250 ppm fast either.

The loop filter's reset values assume ``core_clk`` at 115 MHz and ``tx_clk`` at
62.5 MHz + 200 ppm. The fill term absorbs an error of 7.6 ppm in that ratio
per superblock of fill, so ``tx_clk`` anywhere from +200 to +250 ppm needs no
software action and leaves the fill at most about 6.6 superblocks from the
middle. For other clocks software writes LF_SCALE with the formula in the
interface specification.

Insertion and port budgets
--------------------------

Inside the block, ``core_clk`` and ``tx_clk`` reach every register and SRAM
clock pin at most 4.6 ns after the block pin, counted flat through the
partitions. The chip's clock tree must deliver both to the block pins at the
same time as to the neighbours' roots. Each port budget below is counted from
the mean arrival of the level's registers on its own built tree, so the
neighbour is assumed to launch and capture with the same insertion. In the
hand-off SDCs these budgets are resolved to figures on the final layout.

.. list-table:: Port budgets (``func`` mode)
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Budget
     - Clock
   * - ``odu_*``
     - input delay 0.4 to 3.5 ns
     - ``core_clk``
   * - ``client_*``
     - output delay 7.2 ns
     - ``tx_clk``
   * - ``apb_p*``
     - input and output delay 10 ns
     - ``apb_clk``

Flat timing across the hierarchy measured the insertion below on run r15's
databases. The spread is the unscheduled skew, which the specification holds
to 0.6 ns per domain.

.. list-table:: Clock insertion from the block pin (run r15, ns)
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Spread, slow
     - Insertion, fast
     - Spread, fast
   * - ``core_clk``
     - 2.801 to 3.237
     - 0.436
     - 1.221 to 1.409
     - 0.188
   * - ``tx_clk``
     - 1.644 to 2.071
     - 0.427
     - 0.770 to 0.933
     - 0.162
   * - ``apb_clk``
     - 0.582 to 0.602
     - 0.020
     - 0.236 to 0.254
     - 0.018

Clock schedule
--------------

The clock schedule lists each deliberate offset of ``core_clk`` or
``tx_clk`` with its register or SRAM group, its size and the paths it serves,
and a scripted clock-tree step builds the entries. The schedule is empty.
``make clock-schedule`` confirms it in flat timing across the hierarchy and
writes the Clock schedule report, with the worst flat slack of each SRAM port
group and of the three one-cycle loops in both modes at slow and fast. On the
databases of run r15 every one of them meets setup and hold on the balanced
tree. The tightest is the context loop, with 0.301 ns of setup at the slow
corner. The SRAM A port follows, with 0.538 ns of setup into its inputs and
0.931 ns from the macro's output at the slow corner, and 0.051 ns of hold
into its inputs at the fast corner. Moving ``A_CLK`` either way takes from
one of the two, and a later clock would need hold buffers, so the macro
clocks stay on the balanced tree. The phase accumulator with its read
decision has 7.531 ns of setup and the disparity 10.474 ns. An offset would
be added only where flat timing showed a path that needs it, within 1.2 ns
of the balanced tree.

Inputs and resets
=================

The ODU input has no ready signal. The demultiplexer must send at most two
beats of one tributary in any eight consecutive ``core_clk`` cycles. A pattern
that breaks the rule overflows that client's eight-word queue. The words that
do not fit are dropped and counted in DROP, the queue is emptied, and the
client's write side loses delineation at its next GFP header and
resynchronizes, as the interface specification describes.

The three resets are active low and asserted asynchronously. Each is
synchronized inside the block, and each can be asserted alone, at any time
and in any order. Release them in any order as well: each domain waits for
the others before it starts again.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The ODU pipeline, the word queues, the loop filter, the register file
       and every client's write side are reset. Each read side sees its
       write side go and flushes, so the client outputs send idles. CTRL,
       LF_SCALE and LF_GAIN return to their reset values, and APB accesses
       other than ID complete with PSLVERR until the reset has crossed back.
   * - ``tx_rst_n``
     - Every client's read side, phase accumulator and encoder are reset and
       the outputs go low until release. The write sides see it and flush
       their buffers and event slots, and writing restarts at the next
       superblock after both sides are out of reset. APB is not affected.
   * - ``apb_rst_n``
     - The APB slave is reset and holds ``apb_pready`` low. The register file
       and the data path keep running. A transfer that starts in the first
       cycle after release is served.

The APB slave does not use ``apb_penable``. It starts a transfer on any cycle
with ``apb_psel`` high, which any APB3 master satisfies, and its
``apb_pready`` comes from a register.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Order
   * - north
     - ``odu_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - ODU pins and clock within 300 um of the centre
   * - north
     - ``scan_in``, ``scan_out``
     - each partition's chains above that partition
   * - south
     - ``client_data``, ``client_valid``, ``client_pi``
     - SerDes lane order, client 0 westmost, each client's bits together
       below its partition column
   * - south
     - ``tx_clk``, ``tx_rst_n``
     - centre channel
   * - west
     - ``apb_*``
     - on the band's stretch of the edge, above partition 0

Power
=====

The supply pins are the ends of the TopMetal2 stripes on the west and east
edges, one VDD and one VSS pair every 50.4 um, and the chip's grid must join
every pin on both edges. The static IR-drop limit of 3% per rail is counted
from the block's supply pins, and inside the block it is shared as 1% for the
top's TopMetal2 grid and 2% inside each partition. The drop of the chip's own
grid up to the block pins is not part of it. The top's grid takes every
TopMetal1 strap of the band down to the band's lowest rails, so all 119 VSS
straps and all 118 VDD straps reach them.

.. list-table:: Static IR drop from the block pins (run r15)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share of the 3% limit
   * - ``galium_gmp`` (TopMetal2 grid)
     - 0.672%
     - 0.754%
     - 1%
   * - ``client_pair``
     - 0.056%
     - 0.046%
     - 2%

In the workload run the block draws 184.04 mW at the typical corner (run
r15). That figure counts each partition at the 28.14 mW of its own sign-off
run.

Scan
====

The block has 30 scan chains, each on one clock and at most 1,000 flops long,
with no lockup latches. Scan shift runs at 25 MHz on all three clock roots
with ``scan_en`` and ``test_mode`` at 1, and ``test_mode`` also bypasses the
reset synchronizers so that the reset pins act directly. In functional mode
both must be held at 0. The SRAMs are disabled in scan test, and their BIST
inputs are tied off. The flop counts below are those of the chains stitched
in run r15, where every chain was traced and shifted in gate-level
simulation. The top's nine ``core_clk`` chains are full, so a flop added at
the top needs a tenth chain and a wider ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - ``scan_in`` / ``scan_out`` bits
     - Clock
     - Chains
     - Flops
   * - 5\ *i* and 5\ *i*\ +1
     - ``core_clk``
     - partition *i* write sides
     - 1,079
   * - 5\ *i*\ +2 to 5\ *i*\ +4
     - ``tx_clk``
     - partition *i* read sides
     - 2,353
   * - 20 to 28
     - ``core_clk``
     - top level
     - 8,960
   * - 29
     - ``apb_clk``
     - APB slave
     - 174

Hand-off
========

``make handoff`` builds the hand-off in ``build/handoff`` from each level's
final database. The hand-off of release 1.0 was built from run r15's
databases, and all four SDCs read back. It has one folder for each level
(``galium_gmp`` and ``client_pair``) and the clock schedule beside them.
The partition's files are there for flat timing across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the level's layout, the top with the four partition layouts in place
   * - LEF
     - outline, pins and blockages
   * - Liberty
     - timing model of the level's ports at the slow, typical and fast
       corners
   * - netlist
     - Verilog netlist with scan inserted
   * - SPEF
     - parasitics, one file a corner (slow with 12% more wire capacitance
       than the nominal extraction, fast with 12% less)
   * - SDC
     - constraints for ``func`` and ``shift``, standing alone
   * - clock schedule
     - every deliberate clock offset, with the flat slack of the SRAM ports
       and the one-cycle loops

The project's SDCs count each port budget from the mean clock arrival at the
level's registers, which a procedure of the sign-off installation works out on
the built tree. The hand-off SDCs carry the result instead, so they stand
alone. Each level's final netlist is loaded with its SPEF at the slow and fast
corners (the top with the partitions' Liberty views, as sign-off times it),
the mode's SDC is read, and OpenSTA's ``write_sdc`` writes it out again. Each
budget names its reference register with ``-reference_pin``. Every pattern is
expanded to the objects it matched, so a file fits only the netlist handed off
with it. The target fails unless each file has no ``source`` line and no path
into an installation, reads back without a warning in a fresh OpenSTA session
with the netlist from the hand-off, and is written again unchanged. The top has
no ``tx_clk`` register of its own, so its ``client_*`` budgets keep the clock
pin as their reference.

Release 1.1 changes the partition's GDS, netlist, SPEF and Liberty views,
and with them the top's GDS and Liberty views. The top's own database, LEF,
pins, netlist and SDCs stay as in release 1.0, and the partition's LEF is
the same. ``make handoff`` at commit ``6a9d523`` builds release 1.1's
hand-off from ``build/eco1``; it passed on run r17's databases, with every
SDC read back. Later sources build the same change as a netlist patch of
74 cells (run r19), which has not been released, so the views to
integrate are release 1.1's from ``6a9d523``. For the patched partition,
Liberty views written as release 1.0's give ``core_rst_n`` a setup
constraint of 7.489 ns against ``tx_clk`` at the slow corner (4.887 ns in
release 1.0), from the reset's scan-bypass path to the residence registers
that the patch lengthens, and a top timed on them misses setup by 0.472 ns
on that pin (run r21). From commit ``7e74c95`` the partition's 1.1 views
are written with ``test_mode`` at 0, for functional mode, and the top meets
setup on them (+0.143 ns, run r21). A chip that times its test mode on
these views does not see the reset pins' paths that ``test_mode`` opens
inside the partition; the partition's own shift-mode sign-off times them
within the 40 ns shift period. The only change at the ports is
the PTP correction, which is on average 0.09 count (about 1.4 ns) long in
1.1 where it was 0.41 count short in 1.0, as the interface specification
states.

The SRAM views are the kit's own, with Liberty at all three corners. The
kit's fast SRAM corner is characterized at -55 C and the cells' at -40 C, and
the fast figures pair them. The top is timed at sign-off on the partitions'
Liberty views, and flat timing on both netlists with each level's SPEF checks
the views.

Hold buffers
============

``make hold-table`` counts hold buffers on each level's final database and
writes the Hold buffers report. A cell counts when hold repair named it
``hold<N>`` in the clock tree, global route or ECO stage, or when it is an
``sg13g2_dlygate`` delay cell, which synthesis never uses.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Area (um²)
     - Standard cells (um²)
     - Share
     - Budget
   * - ``client_pair`` (run r15)
     - 129
     - 2,106.5
     - 456,158.3
     - 0.46%
     - 8%
   * - ``galium_gmp`` (run r15)
     - 3,204
     - 52,320.0
     - 1,043,925.9
     - 5.01%
     - 8%

Sign-off
========

Both levels of release 1.0 are signed off. Run r15 built them to GDS with one
``make signoff`` from a clean checkout of commit ``c36a735``, and the
sign-off command gave SIGNOFF PASS on every check that applies at each level.
The project's own checks in the same run passed as well.

.. list-table:: Sign-off results (run r15)
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``client_pair``
     - ``galium_gmp``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Worst slack, every mode and corner
     - setup +0.537 ns, hold +0.051 ns
     - setup +0.143 ns, hold +0.027 ns
   * - Flat timing with both netlists and every SPEF
     - timed with the top
     - passes in both modes at slow and fast, setup +0.143 ns, hold +0.027 ns
   * - Clock slew at the typical corner (at most 150 ps)
     - 63.4 ps
     - 126.9 ps
   * - DRC and LVS
     - clean
     - clean
   * - Antennas, sign-off's check on the technology LEF's rules
     - no net over
     - no net over
   * - Antennas, the kit's deck made strict about diodes (ratio 220)
     - no marker
     - 16 marks on four gate shapes, worst ratio 201.40

Release 1.1 was built by one ``make signoff`` from a clean checkout of
commit ``6a9d523`` (run r17), which rebuilt release 1.0's databases byte for
byte and applied the ECO. The partition's configuration
``client_pair-eco1`` gave SIGNOFF PASS on 31 checks (setup +0.549 ns, hold
+0.044 ns), and its release run passed. The top's configuration
``galium_gmp-eco1`` gave SIGNOFF OPEN: 30 checks pass, setup +0.143 ns and
hold +0.027 ns as in 1.0, and the frozen check and the goals on its figures
stand pending because the sign-off command's frozen check stops on a
database that equals its start, which the top's is. The project's
byte-for-byte comparison of the top's database (``make frozen-top-eco``)
passes in their place, and the top's release run fails on those items
alone. Every own check of the run passed on the 1.1 databases.

Some checks see less than the whole block. The top's DRC runs without the
kit's extra rules, as the sign-off command does for a design of over 10,000
cells, and density was checked at neither level. The partition is a black
box in the top's DRC and LVS and passes both on its own. The partition's
abstract carries no antenna gate area on its inputs, so sign-off's antenna
check at the top does not see them. The strict deck reads the full GDS,
inputs included.

Known misses
============

- No clock trunk of our own was designed for the outline. The trees are
  built and balanced by the tool, and their spread stays inside the 0.6 ns
  limit (see Insertion and port budgets above).
- The word queues are placed by the placer, not above their pairs. In run
  r15 the cells of queue 0 lie on average 2.3 mm east of the centre of pair
  0, and every path still meets timing.
- The events and tx counter transfers from the pairs are not registered at
  the top, because the top's nine ``core_clk`` scan chains are full.
- The flag word of a superblock is read 14 to 15 cycles before its block 0
  reaches the pins. It holds no characters, and the egress latency is
  counted from the blocks' words.
- The interface specification lists three places where the RTL's behaviour
  is narrower than the wording of the specification (a tagged message that
  can leave uncorrected when the reader is right behind the writer, LF_SCALE
  read during the multiply, and the fill level for a few cycles after a
  flush). A head slot is retired at an /S/ when the frame's superblock count
  is 1 to 31 past the slot's, and, while no slot is being looked up, once
  the buffer's read count is 2 to 31 past it, as the specification's Slots
  section states.

Changes since release 1.1
=========================

The current sources mend ten faults of the demap path. What a chip sees of
them at the pins and registers:

- The superblock CRC-16 is GFP-T's generator of ITU-T G.7041 (x^16 + x^15 +
  x^12 + x^10 + x^4 + x^3 + x^2 + x + 1). Releases 1.0 and 1.1 checked it
  with the cHEC's generator, so they count every superblock of a standard
  GFP-T stream as a CRC error in SB[15:0] (the data still passes).
- A superblock whose last byte ends an input word (one frame in four) has
  its flag word written without waiting for the next word, so its event
  messages are corrected within the stated tolerance.
- Event messages whose /S/ follows four or more control characters in its
  block are corrected, and frames too short to hold the correction field
  before their FCS pass unchanged and are not counted as event messages.
- A slot left behind no longer blocks or corrupts later corrections.
- A read-side flush no longer sends a corrected message with its received
  FCS.
- A ``cfg_enable`` low pulse of any length flushes both sides. The read side
  now flushes one ``core_clk`` cycle later than before (see the interface
  specification's Requests that meet).
- PTP_RD and RD_ERR keep their values while ``tx_rst_n`` is low.
- After a queue overflow the superblock with the gap is not sent, except in
  the case that the interface specification's Input rule gives.
- The APB link resets assert and release on their own clock. The APB side
  now answers with ``apb_pslverr`` from the fourth ``apb_clk`` edge after
  ``core_rst_n`` falls, and after release from cycle 4 or 5 (the interface
  specification's Resets section).
