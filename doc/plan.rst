========================
Galium-GMP specification
========================

Galium-GMP recovers eight Gigabit Ethernet cell-site links from the eight ODU0
tributaries of one OTU2. It takes OPU0 rows from the ODU2 demultiplexer to its
north, undoes the GMP mapping and the GFP-T transcoding, and sends each client
to the SerDes group to its south as 8B/10B symbols with a phase-interpolator
word. On the way it adds the residence time of each PTP event message to the
message's correction field.

The block is a 6:1 strip in IHP SG13G2. The top level (``galium_gmp``) holds the
demapping pipeline that all clients share, a time-shared loop filter and the
APB registers. Four copies of one hardened partition (``client_pair``) sit in a
row below it, and each serves two clients with one two-port SRAM per client.
Ports and registers are specified in the interface specification.

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 12 24 12 14 14 10

   * - Level
     - Module
     - Instances
     - Own cells, first estimate
     - Own cells, synthesized (run r01)
     - Own cells, released (run r15)
     - Cell limit
   * - top
     - ``galium_gmp``
     - 1
     - 12,000
     - 36,731
     - 46,442
     - 24,000
   * - partition
     - ``client_pair``
     - ``u_pair0`` to ``u_pair3``, pair *i* serving clients 2\ *i* and 2\ *i*\ +1
     - 16,000
     - 24,730
     - 26,697
     - 32,000

The synthesized counts include the buffers that ABC leaves behind and the
floorplan stage removes. In run r01 these were about 2,000 in a partition and
7,739 in the top, whose own logic was 28,992 cells without them. The top's own
logic is about twice the planned size, with about 7,140 flops against 3,800,
because the estimate left out the 1,536 status counter bits, the per-client JC
and loop-filter state and the 128-bit data path between the stages.

The released counts are those of commit ``c36a735``, built in run r15, and
include 8,048 buffers in the top and 2,189 in a partition. Sign-off's size
check leaves buffers and tie cells out and allows 1.5 times the cell limit, so
it counts 32,185 cells at the top against 36,000 and 22,275 in the partition
against 48,000 (run r15).

The partition's size depends on ``PTP_SLOTS``, the number of PTP event slots
per client, and 2, 4 and 8 are legal. The first synthesis gave 25,436 cells a
partition with four slots and 24,730 with two, so ``PTP_SLOTS`` is 2, the legal
value nearest the planned 16,000. About 6,000 cells of a partition are the
read side of one client, half of their area in flops (the six-slot correction
window, the block decoder and the delayed phase-interpolator word). Fewer
slots limit how many event messages can wait in one buffer, not the
throughput.

Growth since the first synthesis
================================

The top has 9,711 more cells than in run r01, and less than half of them come
from the RTL. To see where they come from, we synthesized the RTL of run r01
(commit ``e84419c``) again with the first committed flow (commit ``eb1813a``),
and then took in each later change to the top's RTL or to the synthesis
script. The steps add up to the released count.

.. list-table:: The top's synthesized cells, step by step
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - Netlist
     - RTL and flow
     - Cells
     - Flops
     - Tie cells
   * - run r01
     - ``e84419c``, run r01's script
     - 36,731
     - 7,136
     - not reported
   * - the same RTL with one tie cell for each tied pin
     - ``e84419c``, flow of ``eb1813a``
     - 41,187
     - 7,136
     - 4,462
   * - the top pipelined for placed timing (run r03)
     - ``eb1813a``
     - 44,774
     - 8,601
     - 5,725
   * - every RTL register kept as a flop of its own
     - RTL of ``eb1813a``, flow of ``4f10cd1``
     - 46,264
     - 9,086
     - 6,209
   * - the pairs' fill levels and locked flags registered (``ca73246``)
     - ``c36a735``
     - 46,442
     - 9,134
     - 6,209

On run r01's RTL the committed flow gives the same 7,136 flops and 7,739
buffers as run r01, and its 4,462 tie cells account for the 4,456 cells
more. Nearly every tie cell holds the reset input of a flop that has no reset,
because every flop is mapped to ``sg13g2_dfrbpq_1`` (6,185 of the 6,209 tie
cells in the release). Beyond those first tie cells, the release has 1,998
more flops, 1,747 more tie cells for the new flops without a reset, 741 more
inverters, 460 more other logic cells and 309 more buffers.

The flops can be traced to their units by name in the flattened netlists.
The table compares run r01's RTL with the release, both synthesized with the
committed flow.

.. list-table:: The top's flops by unit
   :header-rows: 1
   :widths: 20 11 11 58

   * - Unit
     - ``e84419c``
     - ``c36a735``
     - What was added
   * - ``word_queue`` (four)
     - 2,267
     - 3,144
     - A registered broadcast stage and the output registers at the pairs'
       ``wr_*`` pins, less the pointers and drop counts that moved to the
       packer (493 in all). Each queue block also keeps its own copy of the
       128-bit broadcast word, which the first flow had merged into one (384).
   * - ``sigma_delta``
     - 611
     - 1,125
     - The position sums with and without the wrap and the lane marks spread
       over three stages (413), and duplicate registers that the first flow
       had merged (101).
   * - ``word_packer``
     - 228
     - 513
     - The client context read one cycle ahead with its bypass, and the
       queue pointers from the queues (64).
   * - ``apb_regs``
     - 285
     - 432
     - The register file's registered group read and word selects.
   * - ``loop_filter``
     - 850
     - 903
     - Registered loads of Cm, CnD and the previous CnD, and a one-hot client
       select.
   * - ``status_counters``
     - 1,536
     - 1,584
     - A register on each client's word drop count (24). The other 24 are
       the packer's drop counts, which the flattened netlist names after the
       counters' input.
   * - top level
     - 718
     - 796
     - One-hot client selects along the pipeline in place of binary ones (30
       more) and the pairs' fill levels and locked flags (48).
   * - ``jc_decode``, ``byte_compactor`` and the reset synchronizer
     - 641
     - 637
     - Nothing. The compactor has four flops fewer.

A synthesis with the hierarchy kept (flow of ``c36a735`` on both RTL
versions) puts the rest of the logic growth mostly in the word queues (about
1,050 cells), the packer (about 940) and the status counters (about 810),
while the APB registers lose about 1,070 and the loop filter about 360.

The partition grew much less, and again mostly by tie cells. The RTL of
commit ``6685d5e`` (``PTP_SLOTS`` of 2, as run r01 synthesized it) gives
26,945 cells with the flow of ``eb1813a``, 2,219 of them tie cells, and the
3,444 flops of run r01. Keeping every register adds 52 cells, and the FCS
regeneration sharing the encoder's cycle (commit ``ceaf987``) removes 300
cells and 70 flops, which gives the released 26,697.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 18 38

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup / hold)
     - Domain
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - 0.3 / 0.05 ns
     - ODU input, top pipeline, loop filter, core side of the registers,
       partition write sides, SRAM A ports
   * - ``tx_clk``
     - 15.996 ns (62.5 MHz + 250 ppm)
     - 40 ns
     - 0.4 / 0.05 ns
     - partition read sides, SRAM B ports, client outputs
   * - ``apb_clk``
     - 20.0 ns (50 MHz)
     - 40 ns
     - 0.5 / 0.05 ns
     - APB3 slave front end

The three clocks are asynchronous to each other in both modes. In ``shift``
mode ``scan_en`` and ``test_mode`` are 1 and all three roots run at 25 MHz.
Every clock has its own active-low reset (``core_rst_n``, ``tx_rst_n``,
``apb_rst_n``), asserted asynchronously and released through a two-flop
synchronizer in each level that uses it, so a partition never depends on a
reset synchronized two millimetres away. ``test_mode`` bypasses the
synchronizers.

Rates
=====

An ODU0 frame is 4 x 3,824 bytes and reaches us as 4 x 239 = 956 beats of 16
bytes, so a tributary sends one beat per 128 bits of ODU0. At 1,244,160 kbit/s
that is 9.72 M beats/s per tributary and 77.76 M beats/s (9.953 Gb/s) for
eight. The top accepts one beat per core cycle, 115 M beats/s or 14.72 Gb/s, so
the input is about 68% busy. The 20 ppm server tolerance does not change these
figures at the precision given.

Each client's GFP-T stream runs at 1,171,875 kbit/s. One 75-byte (600-bit)
GFP-T frame carries one superblock of 64 characters, and 64 characters at 125
Mcharacters/s take 512 ns, the time that 600 bits take at that rate. Per
client this is 10.19 stream bits or 0.32 words of 32 bits per core cycle, so
the partition's interface of one word per client per cycle is 32% busy.

A client port carries 20 bits per ``tx_clk`` cycle. At 62.5 MHz that is
1,250.000 Mbaud, while a client at +100 ppm sends 1,250.125 Mbaud. The
frequency word cannot exceed one, so the port must always be faster than the
client, and ``tx_clk`` must run at least 200 ppm above 62.5 MHz (62.5125 MHz,
1,250.25 Mbaud). A client at +100 ppm then needs 1.0001 / 1.0002 = 0.9999 of
the port's capacity. Timing is closed at 15.996 ns, which is 62.5156 MHz
(+250 ppm), so ``tx_clk`` may run between +200 and +250 ppm.

GMP demapping
=============

The OPU0 payload is 15,232 bytes per frame. The ODU0 frame rate is
1,244,160 kbit/s / 122,368 bits = 10,167.36 frames/s (98.354 us a frame), so the
payload carries 15,232 x 8 x 10,167.36 = 1,238,954.31 kbit/s. A client of
1,171,875 kbit/s fills on average

   Cm = 15,232 x 1,171,875 / 1,238,954.31 = 14,407.31 bytes per frame.

With the client at -100 ppm and the server at +20 ppm the mean falls to
14,405.58, and in the opposite case it rises to 14,409.04. A frame's Cm is an
integer, so it takes values from 14,405 to 14,410. This fits the 14-bit Cm
field with room to spare, and about 825 bytes of each frame are stuff.

Payload byte *j* of a frame (1 to 15,232, row by row, lane 0 first) is data when
(*j* x Cm mod 15,232) < Cm. For a beat we need all 16 positions at once, so the
per-client context holds the value for the beat's first byte and advances it
by 16 x Cm mod 15,232 per payload beat. With Cm = 14,407 the step is 2,032, and
a payload beat carries 15.13 data bytes on average. The JC bytes of one frame
give Cm and CnD for the next. CnD is the leftover of client bits after the
frame, 0 to 7 for a mapper that maps whole bytes, and only the loop filter
uses it.

Client stream format
====================

The data bytes of a tributary form a continuous stream of 75-byte GFP-T frames,
one superblock each.

.. list-table:: GFP-T frame
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - Content
   * - 0-1
     - PLI = 71 (0x0047), MSB first
   * - 2-3
     - cHEC, CRC-16 over bytes 0-1
   * - 4-5
     - type 0x1000 (not checked)
   * - 6-7
     - tHEC, CRC-16 over bytes 4-5 (not checked)
   * - 8-71
     - blocks 0 to 7 of the superblock, 8 bytes each
   * - 72
     - flag byte, bit 7 for block 0 down to bit 0 for block 7
   * - 73-74
     - superblock CRC-16 over bytes 8-72

The cHEC and tHEC use x^16 + x^12 + x^5 + 1. The superblock CRC-16 is
GFP-T's (ITU-T G.7041, clause 8.1.2.1), x^16 + x^15 + x^12 + x^10 + x^4 +
x^3 + x^2 + x + 1. Every CRC-16 here starts at 0 and takes each byte MSB
first, so a superblock of 0x80 and 64 zero bytes has the CRC 0x9AA2. The
four core-header bytes are XORed with B6 AB 31 E0 on the line. Bytes 4 to 74
are scrambled with the self-synchronous x^43 + 1 scrambler, MSB of each byte
first, whose state runs on across frames and holds during core headers. The
descrambler's output bit is the input bit XOR the input bit received 43
payload bits earlier.

Delineation runs per client. In HUNT each byte position is tested for a PLI
of 71 with a correct cHEC. In PRESYNC the next header, 75 bytes on, must also
be correct. If it is not, the client goes back to HUNT and resumes the search
with the next input word, one to four bytes after the start of the header
that failed. In SYNC one incorrect header sends it
to HUNT and counts a delineation loss. The buffer takes only frames found in
SYNC, and the first superblock stored is the one carried by the frame whose
header made the state SYNC. A superblock whose CRC-16 fails is still written
and counted.

A block with flag 0 holds eight data characters in order. A block with flag 1
holds at least one control character. It starts with control octets
{more[7], position[6:4], code[3:0]}, where *more* is 1 when another control
octet follows and *position* is the character's place 0 to 7 in the block. The
data characters follow in order and fill the remaining places.

.. list-table:: Control codes
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Character
   * - 0 to 7
     - K28.0 to K28.7
   * - 8, 9, 10, 11
     - K23.7 (/R/), K27.7 (/S/), K29.7 (/T/), K30.7 (/V/)
   * - 12
     - 10B_ERR, sent as /V/
   * - 13 to 15
     - reserved, sent as /V/

A frame is /S/, preamble, SFD, the MAC frame with its FCS, then /T/ /R/ (and a
second /R/ to end on an even character) and idles. /S/ and all commas are on
even characters. A transmitter may drop one preamble octet, so the SFD and all
later bytes can fall in either lane, and all fields are located from the SFD.

Top pipeline
============

.. list-table:: Top level, ``core_clk``
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Work
   * - 1
     - ``odu_ingress``
     - input registers at the north pins, beat type, one-hot client select
   * - 2
     - ``jc_decode``
     - per client JC1 to JC6 capture, CRC-8 on Cm, CRC-5 on CnD
   * - 3-6
     - ``sigma_delta``
     - context loop that reads the client's position and writes back the
       advanced position, with a bypass for the same client on the next cycle,
       then the lane multiples and the data or stuff marks of lanes 0 to 7 and
       8 to 15
   * - 7-8
     - ``byte_compactor``
     - prefix counts and a log shifter pack the data bytes to the low lanes
   * - 9-10
     - ``word_packer``
     - second context loop, holding a residue of 0 to 3 bytes per client, up
       to four words out, then the rotation to the queue positions and every
       queue's pointers and load decisions
   * - 11-13
     - ``word_queue`` x 4
     - one block above each pair: a registered broadcast of the words and
       loads, eight words per client, and an output register at the pair's
       ``wr_*`` pins

The band is 5.7 mm long and the placer spreads the pipeline along it, so each
one-cycle loop is kept to one register set and its bypass, and every stage
that crosses the band carries little logic. Client selects travel one-hot for
the same reason.

The same holds for the wires between the band and the pairs. Every pair port
is registered inside the pair, but the unit at the top end of a wire can sit
4 mm away, because the placer puts each unit where its own wires are
shortest. In run r09 the loop filter sat above pair 0 and the storage of pair
0's word queue near the centre of the band, 2.4 mm from the queue's output
register. The two wires that end in a wide select, the fill level and the
locked flags, therefore get one register at the top, which the placer can put
anywhere along the wire. Both change slowly, so the extra cycle costs them
nothing.

.. list-table:: Wires between the band and the pairs (``core_clk``)
   :header-rows: 1
   :widths: 30 36 34

   * - Pair port
     - Top end
     - Wire
   * - ``wr_valid``, ``wr_data``
     - word queue output register
     - register to register
   * - ``freq_word``, ``freq_load``
     - loop filter word registers and send strobe
     - register to register
   * - ``cfg_enable``
     - CTRL register
     - register to register
   * - ``fill_level``
     - ``fill_level_held``, then the loop filter's client select
     - register to register, one cycle added
   * - ``stat_locked``
     - ``locked_held``, then the STATUS read select
     - register to register, one cycle added
   * - ``stat_event``
     - the increment of each event counter
     - into the counter's carry chain
   * - ``stat_tx_valid``, ``stat_tx_select``, ``stat_tx_value``
     - the tx counter copies, whose clock gates are enabled by the strobe
       and a three-bit select compare
     - value register to register, strobe and select into the compare

The events and the tx counter transfers stay direct because their 56 flops do
not fit the top's nine ``core_clk`` scan chains (see `Test`_). The word queue
registers everything it takes from the packer, so that broadcast is register
to register. When the placer moves a queue's storage away from its pair,
though, the read select and the 8:1 read mux lie in front of the long wire to
the output register. The placer most likely prefers this because the queue
takes 128 data wires from the packer and sends only 64 to its pair. That
path missed setup in run r07 and was closed by the ECO's repair.

Beats of one client can arrive back to back, which is why both context loops
close in one cycle. A beat brings at most 16 data bytes, which with a residue
of three bytes makes at most four words. The input rule allows two beats of
one tributary in any eight cycles, so at most eight words arrive while eight
leave, and an eight-word queue holds the worst burst. A beat pattern outside
the rule can overflow the queue, with the result given in the interface
specification.

The loop filter visits each client once per frame, after that client's JC
bytes are decoded. It divides the frame's stream bits B by the frame period N
in core cycles (11,311 nominal), scales the result by LF_SCALE and adds LF_GAIN
times the fill error in superblocks. The exact formula is given with the
registers in the interface specification. We take

   B = 8 x Cm + CnD - CnD of the same client's previous computation,

because the leftover bits of one frame are carried by the next. Counting the
whole CnD in every frame would overstate the rate by up to 7 bits in about
115,000, or 61 ppm.

The word is the client's pair rate as a fraction of ``tx_clk``. A stream bit is
worth 64/1,200 of a pair, and a ``tx_clk`` cycle lasts f_core / f_tx core
cycles, so

   LF_SCALE = 2^32 x (64 / 1,200) x (f_core / f_tx).

The reset value is for ``core_clk`` at 115 MHz and ``tx_clk`` at the lowest
frequency allowed, 62.5 MHz + 200 ppm:

   round(2^32 x (64 / 1,200) x 115 / (62.5 x 1.0002)) = 421,395,178 (0x191D_FAEA).

LF_GAIN resets to 32,768, which is 32,768 / 2^32 = 7.6 ppm of the word per
superblock of fill error, so the fill term spans ±114 ppm over ±15
superblocks. When ``tx_clk`` runs faster than assumed, the rate term is too
large and the fill settles below the middle until the fill term makes up the
difference. At the fastest ``tx_clk`` allowed, 50 ppm above the assumed one,
the fill settles about 6.6 superblocks below half full, so the reset values
serve the whole ``tx_clk`` range without software. Software can still write
LF_SCALE for other clocks.

Partition
=========

Each client has a write side on ``core_clk`` and a read side on ``tx_clk``
around one RM_IHPSG13_2P_512x32_c2_bm_bist. Port A writes and reads back for
the event tagger. Port B only reads.

Buffer
------

The buffer holds 30 superblock slots of 17 words (words 0 to 509, with 510 and
511 unused).

.. list-table:: Slot *s*
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Content
   * - 17\ *s*
     - flag byte in [31:24], CRC error in [23], zero below, written when the
       superblock is complete
   * - 17\ *s* + 1 + 2\ *b*
     - bytes 0 to 3 of block *b* as received (byte 0 in [7:0])
   * - 17\ *s* + 2 + 2\ *b*
     - bytes 4 to 7 of block *b*

The flag byte arrives after the data, but the read side needs it before
block 0, so it is stored in the slot's first word. The flag word is written
at the ``core_clk`` edge after the cycle in which the partition's input
register holds the word with byte 74. For one frame in four (align 0) that
word also holds the last byte of data word 15, and port A takes one write a
cycle, so the flag word goes first and word 15 follows in the next cycle
from a holding register. That cycle is always free, because the next input
word is a core header, and the tagger reads word 15 back at least 16 cycles
later. A slot holds 64 characters,
so the buffer holds 30 x 64 = 1,920 characters, which is 1,920 / 125
Mcharacters/s = 15.36 us of client data. The read side starts at half full (15
superblocks, 7.68 us), which leaves 7.68 us of margin against both underflow
and overflow.

Port A takes 17 writes and 16 read-backs per superblock, 33 of the 58.9 core
cycles that a superblock lasts. Writes have priority. The tightest SRAM path is
the read-back on ``core_clk``. At the slow corner the library gives about
6.7 ns from A_CLK to A_DOUT, which with 5% derate and 0.3 ns of uncertainty
leaves 8.695 - 0.3 - 7.04 = 1.36 ns for the wire and setup. The capture
register is therefore placed at the macro's pins. The B port has 8.56 ns for
the same path at 15.996 ns.

Write side
----------

``gfp_deframer`` delineates and descrambles the stream, ``buffer_write`` writes
the slots and keeps the pointers, and ``event_tagger`` scans each finished
superblock. Pointers count superblocks modulo 64, and each side also keeps its
slot index (0 to 29) and base address (stepping by 17, wrapping at 510).
Publishing a superblock advances the write count and pushes the slots found
in it, and it never happens before the tagger has scanned the superblock. A
superblock with a good CRC is published after the tagger's scan without
waiting for more input. With the tagger idle, that publish comes at least 19
``core_clk`` cycles after the input word with byte 74 (20 when byte 74 is in
``wr_data[31:24]``), and a good superblock is withdrawn if the core header
after it fails before then. A superblock whose CRC-16 check fails is published
only after the core header after it has been checked: it is published as
soon as that header passes and withdrawn if the header fails, however long
the next word takes. A withdrawn superblock is never published, the next
superblock is written into its slot, and the slots found in it are not
pushed. When 30 superblocks are published or pending and not yet read, the
next superblock is dropped whole and counted.

A gap in a client's stream, such as the one that a queue overflow leaves,
shifts the bytes of its frame against the delineation. The superblock that
holds it fails its CRC-16 and the header after it fails too, so the
superblock is withdrawn and writing restarts as after a flush. A gap that
leaves the superblock's CRC-16 good (one case in 65,536) can't be told from a
good superblock. Such a superblock is handled as a good one, so it is sent
when the next input word comes after its publish.

The tagger reads the superblock's 16 data words back through port A, decodes
the blocks and parses frames with the rules in `PTP`_. For each event message
it pushes a slot holding the /S/ address and the write time of the /S/'s
superblock. It decides at PTP byte 19, the fourth byte after the correction
field, because only there is it known that the field lies before the FCS. A
decision waits in a register and is pushed when the superblock in which it
was made is published. Two decisions can fall in one superblock (a short
UDP message with its field just clear of the FCS, followed by another
message), so two can wait. The /S/ is found among all the control octets of
its block, which can run on into the block's second word. Writes always win port A, and the read-back uses the cycles
without a write. The tagger holds at most two completed superblocks, the one
it is scanning and one waiting. If a third completes first, it is dropped
whole and counted with the superblocks dropped for a full buffer. This needs
a client running at more than half a word per cycle for several superblocks,
while a client at the ODU0 rate brings 0.32 words per cycle on average.

Read side
---------

.. list-table:: Read side, latency from the cycle that presents the B_ADDR of a block's first word
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work
   * - \-
     - ``phase_accum``
     - acc += freq each cycle, the carry marks a valid pair slot, acc[31:16]
       after the add is the PI word, and a free-running 16-bit count of
       ``tx_clk`` cycles is the residence timebase
   * - 0
     - ``buffer_read``
     - read decision, B_ADDR of the first word presented
   * - 1
     - ``buffer_read``, SRAM
     - B_ADDR of the second word presented, the first word's B_DOUT
       registered at the end of the cycle
   * - 2
     - SRAM
     - the second word's B_DOUT registered at the end of the cycle
   * - 3-4
     - ``ttt_decode``
     - block decode, two characters a cycle, lane 0 even
   * - 5-10
     - ``ptp_update``
     - six pair slots with valid flags, UDP checksum zeroing, correction
       update with full carry
   * - 11
     - ``fcs_regen``, ``enc_8b10b``
     - FCS of modified frames, then two symbols with the running disparity
       chained through both, into the output registers
   * - 12
     - pins
     - symbols on ``client_data``

The egress latency adds up as two cycles to present the block's two
addresses, one in the SRAM, two in ``ttt_decode``, six in ``ptp_update`` and
one for ``fcs_regen`` and the encoder together, 12 cycles in all (191.95 ns at
15.996 ns), which is the limit. Both words of every block are therefore read
at most 12 cycles before the block's first character reaches the pins, the
first word 12 cycles and the second 11. The pipeline advances in each cycle
and an idle slot travels through it with its valid flag low, so the latency
never changes. ``make egress-latency`` measures the latency in simulation of
one partition, block by block, for both clients.

``fcs_regen`` has no output register. Its byte fixes feed the encoder
directly, because a cycle of their own would put a block's first word 13
cycles ahead of the pins. The longest path of that cycle runs from the window
through the CRC step and both symbols to the output registers. In a synthesis
of the read side before placement it takes about 7.1 ns at the slow corner, no
longer than the window's adder path.

The accumulator runs ahead of the pipeline by its depth, so that the read
decision can read each block's two words in consecutive cycles just in time
for the block's first character. The flag word is read once per superblock in
a free cycle before block 0. It holds no characters, and the latency is not
counted from it. For a client at nominal rate and ``tx_clk`` at +200 ppm, one
cycle in 5,000 is idle. The PI word travels down the pipeline with its pair
slot, so ``client_pi`` belongs to the same cycle as ``client_valid``.

Until the first frequency word arrives after a ``tx_clk`` reset, the
accumulator uses FREQ_DEFAULT = floor(2^32 x 0.9999) = 4,294,537,799, the word
for a +100 ppm client on a +200 ppm port.

The read side starts after reset, flush or underflow once the fill reaches 15
superblocks. It aligns pairs on the first comma and drops one character if
that comma is odd. Until it starts, and after an underflow, valid slots carry
idles. A pair of K28.5 and D5.6 or D16.2 is an idle, and the encoder sends it
again as /I1/ when the running disparity is positive before the K28.5 and as
/I2/ when it is negative, whatever the far end chose. Every other pair,
including /C1/ and /C2/, passes unchanged.

PTP
===

Both the tagger and ``ptp_update`` use the same recognition rules. After /S/,
the preamble and the SFD come DA (6 bytes) and SA (6), then up to two VLAN
tags (TPID 0x8100 or 0x88A8, 4 bytes each), then the EtherType:

* 0x88F7: the PTP header starts at the next byte.
* 0x0800: IPv4 with version 4, IHL 5 to 15, fragment offset 0, MF clear and
  protocol 17, then UDP at 4 x IHL bytes from the IPv4 header with destination
  port 319. The PTP header starts 8 bytes into the UDP header.

A frame with a control character (such as /V/) in its DA or SA is not an
event message. The message is an event message when the low nibble of PTP byte 0 is 0 to 3
and the frame is long enough to hold the whole correction field before its
FCS. The correction field is PTP bytes 8 to 15, a signed 64-bit count of
nanoseconds x 2^16, and it wraps at 64 bits.

Slots
-----

A slot holds the 12-bit /S/ address {superblock count[5:0], block[2:0],
character[2:0]} and a 16-bit write time. The slots of a client form an
asynchronous FIFO of ``PTP_SLOTS`` (2) entries with Gray pointers. Only 2, 4
and 8 are legal, because a Gray count over any other range changes more than
one bit when it wraps, and elaboration fails on any other value. When the
slots are full the message is not tagged and passes unchanged.

At each frame's /S/, ``ptp_update`` looks at the head slot. A head slot that
the frame has passed is retired and counted, and the next one is checked. A
slot is passed when the frame's superblock count minus the slot's, modulo
64, is 1 to 31, or 0 with the slot's character before the frame's. In every
other ``tx_clk`` cycle, while no slot is being looked up, the head slot is
also retired and counted when the buffer's read count minus the slot's
superblock count, modulo 64, is 2 to 31. The read count leads the frames in
``ptp_update`` by at most one superblock, so a slot left behind, for example
by a message read before the superblock with its PTP byte 0 was published,
never falls more than two superblocks behind, and the comparison modulo 64
can't wrap however long the link stays idle. Two /S/ never share a superblock, because the shortest frame
with its preamble and gap is longer than 64 characters. A slot whose address
equals the frame's is popped with that frame and its write time is used. An
event message with no matching slot passes completely unchanged, UDP checksum
included, and is counted. Matching by address keeps one lost message from
shifting the write times of all later ones.

Residence
---------

The write time is taken once per superblock. It is the accumulator count,
seen in ``core_clk`` through a Gray two-flop synchronizer, in the cycle that
writes the superblock's flag word, plus WRITE_LAG. The read time is the count
in the cycle in which the /S/ leaves ``ttt_decode`` (cycle 4), and the /S/
reaches the pins 8 cycles later (EGRESS_COUNTS).

The flag word is written when the superblock is complete, but the /S/ came in
earlier. When the /S/ is character k = 8 x block + position of its
superblock, the superblock completes 63 - k characters after it, and at 125
Mcharacters/s a character takes 8 ns, half a count. We therefore count the
residence in half counts, and ``ptp_update`` takes k from the slot address:

   residence_half = 2 x (read time - write time + 8) + (63 - k) + LAG_TRIM_HALF, modulo 2^17,

   correctionField += residence_half x 8 x 2^16 = residence_half << 19.

LAG_TRIM_HALF is 1, as the end of this section derives. For example, take an /S/ at position 4 of block 2
(k = 20) in a superblock with a write time of 4,189, read at a count of 4,661.
The residence is 2 x (4,661 - 4,189 + 8) + 43 + 1 = 1,004 half counts, or
8,032 ns, and 1,004 << 19 = 0x1F60_0000 is added. A correction field of
-0.5 ns (0xFFFF_FFFF_FFFF_8000) becomes 0x0000_0000_1F5F_8000, with the carry
running through all eight bytes. The six pair slots hold the whole field even when it
starts in lane 1 and one idle slot falls inside it (1 + 2 + 2 + 2 + 1 bytes
over five valid slots and one idle).

For UDP over IPv4 the checksum of a corrected message is set to zero.
``fcs_regen`` sends the received FCS XOR CRC-32 of the received frame XOR
CRC-32 of the sent frame. A message with a bad FCS is therefore corrected and
keeps its error syndrome, and frames that were not modified pass unchanged.

The synchronized count is old when it is used. The first synchronizer flop
captures the count on average half a count after it changed, and the count is
used two ``core_clk`` edges later, so its mean age is
0.5 + 2 x 8.695 / 15.996 = 1.59 counts. The write time is kept in whole
counts, so WRITE_LAG rounds this to 2. The residence is counted in half
counts, though, so ``ptp_update`` takes half a count back (LAG_TRIM_HALF = 1)
and the lag that it counts is 1.5 counts, the nearest half count to 1.59. The
mean error is then +0.09 count (about 1.4 ns long), and the added residence
lies between 0.41 count below and 0.59 count above the time from the
``core_clk`` edge that writes the flag word, less (63 - k) x 8 ns, to the
``tx_clk`` edge that puts the /S/ symbol on ``client_data``. A count is taken
as 16 ns while ``tx_clk`` runs 200 to 250 ppm fast, which adds at most 3.9 ns
for a full buffer. Together these give the tolerance stated for the client
outputs in the interface specification. A transparent clock's constant
error is budgeted in nanoseconds across the whole system, which is why the
lag is centred to the half count rather than rounded to a whole one.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Crossing
     - Scheme
     - Bound
   * - buffer write and read counts
     - 6-bit Gray, two-flop synchronizer
     - source period
   * - event slot pointers, slot contents as held data
     - Gray, two-flop synchronizer, contents qualified by the pointer
     - source period, one destination period
   * - accumulator count to the write side
     - 16-bit Gray, two-flop synchronizer
     - source period
   * - frequency word to ``tx_clk``, ``tx_clk`` counters to ``core_clk``
     - held register with four-phase request and acknowledge
     - one destination period
   * - APB to ``core_clk`` and back
     - held register with four-phase request and acknowledge
     - one destination period
   * - client disable to the read side, and its acknowledge back
     - four-phase request and acknowledge, two-flop synchronizers
     - source period
   * - a domain's own reset
     - asserted at once, released through the domain's reset synchronizer
     - \-
   * - another domain's reset, as a flush or a link reset
     - three-stage synchronizer whose first stage alone is cleared by the
       other domain's reset pin
     - \-

The held-register crossing follows the rate matcher of "USB 2.0 Interface IP
Core Design and Development", section 3.2.5. The held register is loaded one
source cycle before the request rises, so the data has a full source cycle
more than the request. It is never loaded while its source is in reset,
because a request that the reset drops can still be caught on the far side,
which then takes the held value. All crossings are constrained with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never with
a clock group.

Resets
======

A domain that must react to another domain's reset receives that reset
through a synchronizer on its own clock, as a flush, for assertion as well as
release. The other domain's reset pin clears only the synchronizer's first
stage, so a pulse of any width is caught, and the two stages after it make
the flush rise and fall on the receiving clock, two or three cycles late.
Flops that the flush reaches therefore never see it change near their clock
edge. The APB crossings' link resets are built the same way, and in
``test_mode`` they follow only their own domain's reset pin, so scan controls
them. The read side flushes
while the write side is in reset or while the client's disable request is up.
A disable of any length raises that request, which the write side holds
until the read side's acknowledge has come back with the client enabled
again, and the write side stays flushed until the acknowledge has fallen, so
both sides restart from zero. The write side
flushes and holds while the read side is in reset, and both empty the event
slots. The APB side answers accesses to ``core_clk`` registers with an error
while ``core_clk`` is in reset. Writing restarts at the next superblock after
both sides are out of reset, because delineation hunts again after a flush.
What each reset does at the ports is given in the interface specification.

Floorplan
=========

The first floorplan below is drawn from the estimates. After the first
synthesis it is redrawn from the synthesized area, keeping the utilizations,
where utilization is standard-cell area over the core area left after macros
and their halos. The partition outline, the band height and the 6:1 ratio
depend on each other and are solved together.

Partition floorplan
-------------------

The SRAM is 685.49 x 219.77 um with its pins along one long edge on Metal2.
Both SRAMs sit in the middle column, client 0's in R0 at the north with its
pins facing down, client 1's mirrored (MX) at the south with its pins facing
up, so both pin rows face a middle band. Logic columns of 290 um on the west
and east join the band. Client 0's logic takes the west column and the upper
band, client 1's the east column and the lower band. The write interfaces
enter on the north edge of each column, and each client's outputs leave on
the south edge below its column.

.. list-table:: Partition outline (first floorplan)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - width 1,340 um
     - 290 + 760 + 290, the middle column being 685.49 plus 37 um each side
   * - height 790 um
     - 2 x 219.77 for the SRAMs plus a 350 um middle band
   * - macros with a 10 um halo
     - 2 x 705.49 x 239.77 = 338,300 um²
   * - core left for cells
     - 1,340 x 790 - 338,300 = 720,300 um²
   * - cell area at 52%
     - 374,600 um², 23.4 um² for each of 16,000 cells

A scan flop (sg13g2_sdfrbpq_1) is 63.5 um² and a typical gate with its share
of buffers about 9 um², so the outline holds 16,000 cells while no more than
about a quarter of them are flops.

Top floorplan
-------------

The four partitions sit in a row along the south edge, client pair 0 to the
west, with 30 um plain channels between them and a 20 um south margin for the
``tx_clk`` trunk and the client wires. The top's own logic is a band along the
north edge. The APB slave is at its west end, the ODU pins and shared pipeline
at its centre, and each pair's word queues and frequency registers directly
above that partition.

.. list-table:: Top outline (first floorplan)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - width 5,450 um
     - 4 x 1,340 + 3 x 30
   * - band cell area
     - 3,800 flops x 63.5 um² + 8,200 other cells x 9 um² = 315,100 um²
   * - band height 100 um
     - 315,100 / 0.58 / 5,450 = 99.7 um
   * - height 910 um
     - 100 + 790 + 20
   * - ratio
     - 5,450 / 910 = 5.99

The band is sized from its flop count rather than from an average cell,
because 2,048 of the top's 3,800 flops are in the word queues.

Solved outline
--------------

The first synthesis found the top's own logic about twice the estimate, so the
outline is solved again from both synthesized netlists (``flow/outline.tcl``).
Cell area is counted as placement starts from it: buffers removed, one tie
cell for each tied pin, and every flop replaced by its scan twin. For a strip
of width W and height W / 6, the band, the south margin and the two edge rows
take the top's row area divided by W, and each partition is (W - 3 x 30) / 4
wide and takes the rest of the height. The partition's core must hold its
cells at 52% plus the two SRAMs with their halos, and that core grows with W,
so W is found by bisection.

The band is sized for the specification's 58% on the netlist that placement
starts from, with no allowance for what the clock tree and the repair of long
wires add later. Until run r09 it also held an 18% allowance for that growth,
which put only 49.3% in its rows when placement started and made the strip
4.4% larger than the specification's outline. The growth now has to fit in the
42% left. The sizes below are from the netlists of commit ``ca73246``.

.. list-table:: Solved outline
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - partition cell area
     - 401,973 um², so 1,120,927 um² of core including 347,901 um² kept out
       around the SRAMs
   * - top cell area
     - 835,876 um², so 1,441,166 um² of rows at 58%
   * - strip width
     - 6,079.2 um from the bisection, 6,079.68 um on the site grid
   * - partition
     - 1,497.60 x 767.34 um (1,149,168 um²)
   * - band
     - 225.70 um, with the 20 um south margin and one empty row at each edge
   * - strip
     - 6,079.68 x 1,013.04 um (6,158,959 um²), ratio 6.001

Because the partition's width follows the top's area, a change to the top's
RTL moves the partition outline too, and the flow then rebuilds both levels.

Clocks and skew
===============

``core_clk`` enters at the centre of the north edge and runs as a trunk along
the band to each partition's north pin. ``tx_clk`` enters at the centre of the
south edge and runs along the south margin to each partition's south pin.
``apb_clk`` stays at the west end. The SRAM clock pins hang on the register
tree.

.. list-table:: Insertion and skew budget, ``core_clk`` and ``tx_clk``
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Budget
     - Note
   * - balanced tree inside the partition
     - 1.5 ns
     - estimate
   * - top trunk to the partition pin
     - 1.9 ns
     - estimate, up to 2.1 mm from the root
   * - balanced tree from the block pin
     - 3.4 ns
     - sum of the two
   * - largest deliberate offset
     - 1.2 ns
     - limit
   * - insertion from the block pin
     - 4.6 ns
     - 3.4 + 1.2, matching the neighbours' launch
   * - unscheduled skew per domain
     - 0.6 ns
     - limit

Insertion is counted flat through the partition. Deliberate offsets are added
only where flat timing shows a path that needs one, and each goes into the
clock schedule with the path it serves. None is planned now. The SRAM paths
other than the port A read-back have several nanoseconds of slack, so the
macro clocks stay on the balanced tree. The likeliest candidate is the
broadcast from the packer to the word queues at the far ends of the band,
where a later capture clock gives the long wire time. A later capture clock
costs hold margin at the fast corner, and hold buffers must stay under 8% of
standard-cell area at each level.

The tree builder gives each clock gate in the band a small tree of its own and
balances those trees only coarsely, so the top's registers landed 0.63 ns apart
at the slow corner, the earliest and the latest both behind word queue slot
gates. After the builder, the flow puts buffers ahead of every group of
registers on one leaf net that arrives more than 0.45 ns before the latest
register, and ahead of each partition's ``core_clk`` pin until its registers,
counted with the internal latency of the partition's view, arrive no earlier.
This is balancing, not a deliberate offset, and it leaves the partitions'
registers inside the top's range. Flat timing (``make flat-timing``) times the
top's netlist with each partition's own netlist and SPEF in each mode and
corner, and checks every register and SRAM clock pin against the 3.4 ns
balanced tree and the 0.6 ns spread.

The routed stages extract one SPEF with the kit's rules and read it at each
corner with the wire capacitance scaled as sign-off scales it, 12% more at
the slow corner and 12% less at the fast one. The views and flat timing read
the same scaled copies. Until run r08 the flow read the nominal SPEF at both
corners, so the top's ECO timed one long band wire 0.41 ns faster than
sign-off did and left that path 0.16 ns short (run r07).

Power grid
==========

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for their grid
and supply pins. Metal5 stripes cross the SRAMs' Metal4 supply pins (VDD!,
VDDARRAY! and VSS!, with VDDARRAY! tied to VDD). The top routes signals up to
TopMetal1 in the band, channels and margin, and owns TopMetal2 for power,
which it joins to the partitions' TopMetal1 straps.

The static IR-drop limit of 3% per rail covers the path from the block's
supply pins to any cell. A cell inside a partition sees the top's drop and
the partition's drop in series, so the limit is shared out as 1% (12 mV at
1.2 V) for the top's TopMetal2 grid and 2% (24 mV) inside a partition. The top
gets the smaller share because its grid is thick, wide TopMetal2, while the
partition's current reaches the cells through Metal5 and Metal1.

The top's TopMetal2 stripes run the length of the strip in VDD and VSS pairs
on a 50.4 um pitch, and the chip feeds them only at the west and east edges.
The middle of the strip is 3.1 mm from either feed, so the stripes' own
resistance sets the drop there. With 5 um stripes the band's middle dropped
16.7 mV (1.4%), so the stripes are 14 um wide, which takes TopMetal2 to 56%
of the area, inside the kit's density range of 25% to 70%. The first pair,
over the 20 um south margin, stays 5 um wide to fit it. Upright TopMetal1
straps on the same pitch carry the current down to the Metal1 rails in the
band and the margin, and one VDD and VSS pair in each channel joins the band,
the partitions' grid and the margin into one net each. pdngen stops the
band's straps 3.28 um above the partitions and so misses the band's lowest
VDD rail. The flow takes each strap down to TopMetal1's spacing above the
partitions and adds the rail's via stack, since that rail alone dropped
28 mV at the strip's ends (run r07).

Test
====

Scan chains never mix clock domains, so no lockup latches are needed. No chain
is longer than 1,000 flops or ends on a synchronizer's first stage. The chain
counts follow the flop counts of synthesis, with every RTL register kept.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 16 12 20 30

   * - Level
     - Clock
     - Chains
     - Flops (commit ``4f10cd1``)
     - ``scan_in`` / ``scan_out`` bits
   * - partition *i*
     - ``core_clk``
     - 2
     - 1,079
     - [5\ *i*\ +1:5\ *i*]
   * - partition *i*
     - ``tx_clk``
     - 3
     - 2,423
     - [5\ *i*\ +4:5\ *i*\ +2]
   * - top
     - ``core_clk``
     - 9
     - 8,912
     - [28:20]
   * - top
     - ``apb_clk``
     - 1
     - 174
     - [29]

With ``fill_level_held`` and ``locked_held`` the top has 8,960 ``core_clk``
flops. The stitching puts each synchronizer's first stage right ahead of its second in
the same chain, so the strip that holds the top's four first stages gets
996 + 4 = 1,000 flops. Any further flop at the top needs a tenth ``core_clk``
chain.

A partition's ports are ``scan_in[4:0]`` and ``scan_out[4:0]``, with [1:0] on
``core_clk`` and [4:2] on ``tx_clk``. Clock gates take ``scan_en`` or
``test_mode`` on their test enable, and the SRAMs are disabled in ``shift``.

The self-checking testbench at the top level is written from this
specification and the interface specification. A reference model generates
the directed cases (Ethernet frames with PTP event messages, 1000BASE-X
characters, GFP-T and GMP into OPU0 beats) and the expected outputs, and the
other runs generate their traffic in the testbench. Every run checks the
symbols at the pins, the running disparity of idles, the counters and the
residence of each corrected message against simulation time, measured from
the ODU beat that carries the last byte of the /S/'s superblock. The twelve runs
below pass on the RTL under the sign-off tool's bench check.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Checks
     - Result
   * - workload
     - all eight clients, beats back to back, ``tx_clk`` at +200 ppm, clients at
       +100 ppm with PTP traffic, no drop or underflow, FREQ within the fill
       term's reach of the client's rate, ``FIGURE odu_gbps`` (at least 14.7)
       and ``FIGURE client_mbaud`` (the lowest port rate over 20,500
       ``tx_clk`` cycles, at least 1,250)
     - pass, 14.719 Gb/s and 1,250.006 Mbaud
   * - slow_clients
     - as workload with clients at -100 ppm, then a dry spell that runs every
       buffer empty once, restarts it on the next superblock and retires one
       slot, with the PTP and error counters compared exactly with the pins
     - pass
   * - core_reset, tx_reset, apb_reset
     - each reset alone in mid-traffic, with an access in the first cycle after
       it ends, register reset values and PSLVERR rules. tx_reset then holds
       ``tx_rst_n`` low across two of client 3's frequency words, with LF_GAIN
       changed between them, and checks that both words and those of clients
       0 to 2 match the loop filter's formula exactly at fill 0, and that the
       phase steps after release follow the second word and FREQ
     - pass
   * - fill_term
     - every client's FREQ against the loop filter's formula, exactly, at
       three fill levels that set and clear every fill bit between them: 11
       (GFP headers spoiled from the 13th frame on, so the read side never
       starts), 30 (LF_SCALE at 0 stops the read sides) and 0 (``tx_rst_n``
       held low, LF_GAIN at 65,535)
     - pass
   * - jc_errors
     - CRC-8 and CRC-5 errors counted exactly, Cm changes of 2%, and the CM
       register of clients 0 to 3 read about every 2 us and compared whole
       (Cm, CnD, II and DI) with the word that the JC bytes on the wire give:
       those of the last frame with a good CRC-8 for Cm, II and DI, and of
       the last with a good CRC-5 for CnD. A JC sent with a bad CRC-8 carries
       II and DI opposite to those in use. Some read must match a word with
       II set and one with DI set.
     - pass, 184 reads, 67 with II and 13 with DI
   * - burst
     - input rule at its limit (no loss) and beyond it (counted drop, recovery)
     - pass
   * - ptp_model
     - directed cases ptp_positions (/S/ at every block position, both
       preamble lengths) and ptp_tags (0, 1 and 2 VLAN tags, IHL 5, 6 and 15,
       IPv4 fragments that imitate an event message, bad FCS)
     - pass, 46 messages corrected
   * - ptp_slots
     - full slots with lost messages, correct updates afterwards
     - pass, 11 messages not tagged and passed unchanged
   * - ptp_mix
     - four clients at -150,000 to +100 ppm with random event messages, short
       preambles, bad FCS and look-alikes, /S/ at every even block position,
       fields starting in both lanes and an idle cycle at every place in a
       field
     - pass, 123 messages corrected
   * - ptp_short
     - clients 4 to 7 with UDP/IPv4 event messages, three in four behind a
       short preamble, so that the last byte of the UDP header falls in lane
       0, with nonzero checksums and some bad FCS
     - pass, 19 messages corrected, 16 of them behind a short preamble

Every run also checks the first phase-interpolator steps of all clients
against the default frequency word, and workload and slow_clients compare
each client's phase steps with its FREQ register. The workload ends with all
clients disabled and enabled again in mid-traffic. Before their counting
window, workload and slow_clients read the CM register of all eight clients
about every 4 us and compare it as jc_errors does, without the demand for
II and DI, since in that window each client's word in use is the reset
value or that of its first JC, whose Cm rises from 0 (workload 256 reads,
62 with II; slow_clients 240 reads, 46 with II).

The sign-off tool's mutation check draws 30 mutants over all modules and 20
more in control logic. In the partition's full run (run r10) the testbench
catches 27 of 30 and 18 of 20 (bars 26 and 14). None of the five survivors
changes anything that the interface specification defines, so no run was
added for them. With each survivor of run r06 switched on in turn, the client
outputs and APB responses of all ten runs of that time were the same, cycle
for cycle, as without it. The five survivors of run r10 are five of those
six, and the sixth, the frequency crossing's return to LOAD, was not drawn.

.. list-table:: Mutation survivors
   :header-rows: 1
   :widths: 32 68

   * - Survivor
     - Why the ports cannot show it
   * - first stage of the partition's own ``tx_clk`` reset synchronizer stuck
       at 1
     - Only the counter crossing is released, one ``tx_clk`` cycle early. The
       client counters are still in reset in that cycle and read 0, so PTP_RD
       and RD_ERR receive the same values one cycle sooner, and the time of a
       round is not specified.
   * - port A enable of client 1's buffer stuck at 1
     - MEN is low only when WEN and REN are low too, and an enabled macro with
       neither does nothing. The difference is left to scan shift, in which the
       SRAMs are meant to be disabled and the client outputs are not specified.
   * - deframer state without its reset (client 1)
     - The client's enable is reset to 0 with ``core_rst_n``, so the deframer
       is flushed and its state is HUNT from the first ``core_clk`` edge in
       reset. Until that edge every flag and counter that the state drives is
       held in reset as well.
   * - valid flag of window slot 3 stuck at 1 in the FCS marking (client 1)
     - Marking reaches slot 3 short of four FCS characters only when slot 1 or
       2 is idle as well, and then it marks the characters of an idle slot 3.
       These leave with ``client_valid`` low, and the encoder's running
       disparity and the FCS difference register both skip idle slots.
   * - accumulator carry without its reset (client 0)
     - In reset the accumulator is 0 and the frequency word is FREQ_DEFAULT,
       below 2^32, so the sum cannot carry and the carry loads 0 at the first
       ``tx_clk`` edge in reset. Until that edge every valid flag that it drives
       is held in reset as well.

In the top's full run (run r07) the testbench catches 26 of 30 and 18 of 20.
Four of the six survivors change nothing that the interface specification
defines. The other two showed tests that were missing, listed below the table.

.. list-table:: Mutation survivors of the top
   :header-rows: 1
   :widths: 32 68

   * - Survivor
     - Why the ports cannot show it
   * - second stage of the request synchronizer in pair 2's counter crossing
       without its reset
     - The first stage is held at 0 in reset, and the partition's ``core_clk``
       reset is released only after two or more ``core_clk`` edges. The second
       stage therefore holds 0 before release, and the acknowledge and valid
       flags that it drives are held in reset until then.
   * - port B enable of client 7's buffer with ``test_mode`` ignored
     - ``test_mode`` is 0 in functional mode, so the enable is unchanged there.
       In scan shift port B only reads, the flops take their scan inputs and
       the client outputs are not specified.
   * - ``scan_en`` stuck at 0 in the test enable of a word queue's clock gate
     - ``scan_en`` and ``test_mode`` are both 0 in functional mode and both 1 in
       scan shift, so the test enable is the same in every specified mode.
   * - preamble byte other than 0x55 or 0xD5 sends the tagger to FRAME
       instead of IDLE (client 3)
     - It acts only on a frame whose preamble holds such a byte, and no
       outcome is specified for one. The byte count it then starts from is
       past the EtherType's position once one frame has been parsed, so it can
       tag only in the first two superblocks after a ``core_clk`` reset.

The two misses were these:

* Client 7's ``ptp_update`` never marks the frame as UDP/IPv4 when the last
  byte of the UDP header arrives in lane 0, so the UDP checksum of such a
  corrected message is kept instead of zeroed. That happens only with a short
  preamble, which ptp_mix sends on clients 0 to 3 alone. The case is a
  corrected UDP/IPv4 event message with a short preamble and a nonzero
  checksum on client 7.
* The frequency crossing of client 3 reports itself idle while its request
  waits for the acknowledge. A word loaded then is lost instead of sent when
  the transfer ends. The wait outlasts the loop filter's 50 or more cycles
  between words only while ``tx_rst_n`` is low. The case is ``tx_rst_n`` held
  low across two of the client's frequency words, with LF_GAIN written
  between them. After release the client's phase steps must follow the second
  word, which FREQ shows.

The first case is now the run ptp_short, and the second ends tx_reset. With
either survivor written into a copy of the RTL, its case fails (``UDP checksum
8616 not zeroed`` on client 7, ``511 of 511 steps wrong`` on client 3) and
every other run passes. The mutation check has not been run again with them.

In run r15 the top's run catches 28 of 30 and 19 of 20. Its three survivors
are of the kinds in the table above: the second stage of pair 2's request
synchronizer without its reset, ``test_mode`` ignored in the port B enable of
a buffer (pair 3, client 1), and the tagger's return to IDLE turned into
another state (pair 1, client 1). We did not switch them on one at a time
against the ports as we did for run r07's survivors.

Besides the testbench, ``scripts/four_state.sh`` runs a short four-state
simulation in Icarus with the kit's cell models, in which no control output
(``client_valid``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) may be
unknown after reset, and ``scripts/scan_shift.sh`` shifts a pseudo-random
pattern through every chain of the partition's gate-level netlist, once the
chains in the routed database match the order that the stitching wrote.

Own checks
----------

The sign-off tool does not cover the checks below, so the project runs its own
scripts (``make four-state egress-latency scan-shift-pair scan-shift-top
prove-exceptions hold-budget flat-timing check-floorplan-top``). Each was seen
to fail once on a deliberately bad input, given to a copy of what the script
reads and never to the script.

.. list-table:: Own checks and the bad input that failed each
   :header-rows: 1
   :widths: 22 38 40

   * - Script
     - Holds
     - Bad input and result
   * - ``four_state.sh``
     - no control output unknown after reset
     - ``phase_accum`` with the reset of its frequency word removed:
       ``FOUR-STATE FAIL (484 errors)``, ``client_valid`` unknown
   * - ``egress_latency.sh``
     - at most 12 ``tx_clk`` cycles from the read of a block's first word to
       the block's first character at the pins, the same for every block.
       Every corrected event message gains its residence, timed from the flag
       word write at the SRAM A port to the /S/ at the pins, within one count
       plus 250 ppm. At least 256 messages cover every possible k on both
       clients, the worst error is at most 12.41 ns, and the mean is within
       4 ns of zero and, without the bench's rate term, within 4 ns of 0.09
       count long (the Egress bench section)
     - limit set to 11 (``EGRESS_LIMIT=11``): ``EGRESS LATENCY 12 cycles,
       2434 samples, limit 11, FAIL``. EGRESS_COUNTS set to 7 and to 9 in a
       copy of 1.0's ``ptp_update.v``: ``RESIDENCE ... mean -21.252 ns`` and
       ``mean 10.748 ns``, both ``FAIL``. The 1.1 bench on 1.0's
       ``ptp_update.v``: ``RESIDENCE error -12.674 to 3.426 ns, worst 12.674
       ns, mean -4.498 ns ... FAIL``, and on a copy half a count long:
       ``RESIDENCE error 3.326 to 19.426 ns ... mean 11.502 ns ... FAIL``.
       Messages spaced 576 characters apart (one k a client) and a run of
       76 messages both failed its coverage checks
   * - ``cases.sh``
     - ten directed cases at the partition's and the top's ports: the flag
       word edge for a superblock ending on a word boundary, /S/ after five
       or more control characters, frames too short for the correction field
       before the FCS, a read-side flush during a corrected message, short
       ``cfg_enable`` pulses, a slot left behind, the G.7041 superblock CRC,
       PTP_RD and RD_ERR through ``tx_rst_n``, and a queue overflow's gap,
       also with the tributary's next word over 20 cycles late
     - every case on the RTL before these rules were met (release 1.1's
       sources): ``CASE word_boundary FAIL: ... error -358.854 ns``,
       ``CASE stale_slot FAIL: ... error 43216.650 ns``, ``CASE short_frame
       FAIL: ... D00 where the stream has Daf``, ``CASE enable_pulse FAIL:
       client 0: fill_level 31``, and a FAIL for each of the other five.
       The late word also failed on commit ``4074653``, whose superblock
       with a bad CRC did not wait for the header check: ``CASE
       overflow_late_word FAIL: overflow 0: superblock 58 at the pins ...
       56 of the next 64 not in the stream``
   * - ``reset_paths.py``
     - on the flattened RTL of each level, every asynchronous reset's fan-in
       holds only reset pins and flops of its own clock, and no flop takes
       another domain's reset but through a synchronizer of its own clock
     - release 1.1's sources: ``RESET PATHS client_pair FAIL: 343 flops, 8
       cleared from another domain, 112 violations`` and ``RESET PATHS
       galium_gmp FAIL: 1936 flops, 54 cleared from another domain, 535
       violations``
   * - ``scan_shift.sh``
     - each chain traced in the routed database from ``scan_in`` through every
       flop's SCD to ``scan_out``, in the order of ``scan_chains.txt``, with
       every scan flop on exactly one chain, then a pattern shifted through
       every chain of the final netlist
     - the scan inputs of two flops in different chains swapped in a copy of
       the partition's database: ``SCAN SHIFT FAIL (527 errors)``. Positions
       100 and 101 of chain 2 swapped in a copy of the partition's chain list
       (``PAIR_CHAINS=``), and the same two flops swapped in the chain of a
       database copy: ``FAIL chain 2 position 100: listed
       client[0].u_lane.counters[7]_reg, traced
       client[0].u_lane.counters[39]_reg``. The delayed model of
       ``sg13g2_sdfrbpq_2`` taken out of a copy of ``tests/models``:
       ``FAIL sg13g2_sdfrbpq_2 is in the netlist with no delayed model in
       tests/models``
   * - ``hold_budget.tcl``
     - hold-buffer area under 8% of standard-cell area, counting every cell
       that hold repair names ``hold<N>`` and every ``sg13g2_dlygate`` cell
     - 2,400 delay cells named ``eco_delay<N>`` added to a copy of the
       partition: ``8.22%``, ``FAIL hold buffers over budget``
   * - ``clock_schedule.tcl``
     - each scheduled offset measured flat from the block pin, within 0.1 ns
       of the schedule and within 1.2 ns, the balanced tree within 3.4 ns,
       insertion within 4.6 ns and the unscheduled spread within 0.6 ns
       (``func``), and every loop and SRAM pattern matching registers
     - a schedule entry of 2 ns: ``FAIL offset 0: 2.000 ns is outside 0 to
       1.2 ns``; a loop pattern that matches nothing: ``FAIL ... matches
       nothing``
   * - ``handoff_sdc_check.tcl``
     - each hand-off SDC has no ``source`` line and no installation path,
       reads back with the hand-off netlist without a warning, and is
       written again unchanged
     - ``source /opt/signoff/sdc.tcl`` put first in a copy: ``FAIL ...:1:
       source /opt/signoff/sdc.tcl``; a port that does not exist: ``FAIL
       ...: Warning 366``
   * - ``prove_exceptions.tcl``
     - every exception in both modes' SDCs, recorded as they are read,
       covers only paths between two clocks or from a reset port, a held
       register never runs on the clock it is bounded toward, every first
       stage named is reached, and case settings sit on unclocked inputs.
       Each reset port reaches a register only through a ``reset_sync``
       whose two stages run on the register's own clock, past its
       ``test_mode`` bypass, or (at the top) at a partition's pin of the
       same name
     - first stages widened to ``*_sync.*/D`` in a copy of the partition's
       SDCs (``SDC_DIR=``): ``FAIL set_max_delay (client_pair.sdc:72) covers
       u_counter_xfer.u_request_sync.stage1_reg/Q to
       u_counter_xfer.u_request_sync.q_reg/D, both on core_clk``, 68 failures
       in each mode. A copy of the top with ``u_apb_reset_seen`` clocked by
       ``apb_clk``: ``FAIL apb_rst_n reaches 11 asynchronous pins on core_clk
       past u_apb_regs.u_apb_reset_seen, a synchronizer on apb_clk``
   * - ``check_floorplan.tcl``
     - utilization, halos, pin sides, macro orientation, chains, layers
     - a flop moved into an SRAM halo: ``FAIL _44306_ lies within the halo``
   * - ``flat_timing.tcl``
     - setup and hold over both netlists and every SPEF, flat insertion
       within 3.4 ns and spread within 0.6 ns per domain
     - the top's routed netlist and SPEF from before its ECO:
       ``func slow setup: worst slack -0.321 ns``, ``FAIL flat timing func
       slow``
   * - ``clock_detours.tcl``
     - after the top's global routing, no clock net's guides cover more
       than twice its bounding box and 300 um
     - the top's tree database of run r23 routed with 10% of Metal3 held
       back: ``clock nets routed far round: delaynet_38_core_clk (858 um
       box, 4226 um route)``

Five other bad inputs passed at first. ``check_floorplan.tcl`` looked for
cells in halos but not for cells outside the core, so a flop moved into the
core margin or outside the die passed. It now checks every placed cell
against the core, and both copies fail (``FAIL _44306_ at (0.0, 189.0) lies
outside the core``). ``scan_shift.sh`` took only the chain lengths from
the chain list, so both swaps of chain 2 above passed the shift simulation,
because a chain of the same length shifts the same pattern. It now traces
every chain in the routed database with ``scan_chains.tcl`` before it
simulates, and both copies fail. At the top the partitions' chains are
traced in the partition's own database. The top's database only has to
carry ``scan_in[5i+k]`` to pin ``scan_in[k]`` of partition i (``u_pair0``
to ``u_pair3``) and its ``scan_out[k]`` back to ``scan_out[5i+k]``. The
trace passes on both levels' final databases (run r08). ``prove_exceptions.tcl`` used to check its own name
patterns for first stages and held registers, not what the SDC's
exceptions match, so an exception widened to ``*_sync.*/D`` could not fail
it. It now reads ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` in a session
each, with the exception commands wrapped to record their objects, and
lists every path that each exception covers. A full or setup-only false
path, a disabled arc or an exception named by string fails, because the
script cannot list what it covers. The flow's own additions in
``read_constraints``, which sign-off does not read, are not checked. On
the placed databases the proof passes with 12 exceptions at the partition
and 14 at the top in each mode, none of them within one clock.

Partition views
===============

The partition's Liberty views are written for functional mode, with
``test_mode`` at 0. A timing model keeps each path's delay but drops its
exception. With ``test_mode`` free, each reset pin reaches every register of
its domain through the synchronizers' scan bypass, a path that the partition
bounds by the 40 ns shift period, and the model would turn it into a setup
constraint of the pin that the top times within one function period. With
``test_mode`` at 0 the constraint is the synchronizers' own. The top then
times its shift mode with functional views, so the reset pins' paths into a
partition's registers that ``test_mode`` opens are not timed end to end at
the top. The partition's own shift-mode sign-off times them from its pins
within the 40 ns shift period.

Egress bench
============

The egress bench decides the residence. It sends event messages 578
characters apart (nine superblocks and two characters), so that each /S/
lands two places further into its superblock than the one before. Client
0's grid starts on an even character and reaches every even k, client 1's
every odd k, and each client sends at least 128 messages. The bench holds
every correction within one count plus 250 ppm, the worst error within
12.41 ns, the mean within 4 ns of zero and, once the rate term of its own
250 ppm fast ``tx_clk`` is taken out, within 4 ns of +0.09 count, which is
midway to a design half a count off either way. Every possible k must be
seen on both clients.
