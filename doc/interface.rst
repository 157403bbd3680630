====================================
Galium-GMP interface specification
====================================

This is what a testbench sees at the ports and registers of ``galium_gmp`` and
of its partition ``client_pair``. Sizes, formats and the reasons behind them
are in the specification.

Top-level ports
===============

An output holds the value in the Reset column while the reset of its clock's
domain is asserted, and an input marked ignored has no effect then.

.. list-table:: ``galium_gmp``
   :header-rows: 1
   :widths: 20 7 7 9 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     - \-
     - \-
     - 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - \-
     - reset of the ``core_clk`` domain, active low
   * - ``odu_data``
     - in
     - 128
     - core
     - ignored
     - beat, lane *k* in [8\ *k*\ +7:8\ *k*], lane 0 first
   * - ``odu_trib``
     - in
     - 3
     - core
     - ignored
     - tributary of the beat, equal to the client number
   * - ``odu_valid``
     - in
     - 1
     - core
     - ignored
     - the beat is valid
   * - ``odu_sor``
     - in
     - 1
     - core
     - ignored
     - overhead beat, the first beat of a row
   * - ``odu_sof``
     - in
     - 1
     - core
     - ignored
     - with ``odu_sor``, the overhead beat of row 1
   * - ``tx_clk``
     - in
     - 1
     - \-
     - \-
     - from the SerDes group, 200 to 250 ppm above 62.5 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - \-
     - reset of the ``tx_clk`` domain, active low
   * - ``client_data``
     - out
     - 160
     - tx
     - 0
     - client *c* in [20\ *c*\ +19:20\ *c*], first symbol in [9:0], second in
       [19:10], bit 0 of a symbol is 8B/10B bit *a*, first on the line
   * - ``client_valid``
     - out
     - 8
     - tx
     - 0
     - client *c* in bit *c*, the two symbols are valid
   * - ``client_pi``
     - out
     - 128
     - tx
     - 0
     - client *c* in [16\ *c*\ +15:16\ *c*], phase-interpolator word
   * - ``apb_clk``
     - in
     - 1
     - \-
     - \-
     - 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - \-
     - reset of the ``apb_clk`` domain, active low
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - ignored
     - byte address, a multiple of 4
   * - ``apb_psel``, ``apb_pwrite``
     - in
     - 1
     - apb
     - ignored
     - APB3
   * - ``apb_penable``
     - in
     - 1
     - apb
     - \-
     - not used
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - ignored
     - APB3
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - 0
     - APB3, valid with ``apb_pready`` on a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - 0
     - APB3
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - \-
     - \-
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30
     - \-
     - \-
     - chains, [5\ *i*\ +4:5\ *i*] of partition *i*, [28:20] the top's
       ``core_clk`` chains, [29] its ``apb_clk`` chain, each shifted by its
       own clock. The chains are stitched after placement, so in the RTL
       ``scan_in`` is not connected and ``scan_out`` is 0.

Partition ports
===============

``client_pair`` *i* serves clients 2\ *i* (low half of each pair field) and
2\ *i*\ +1 (high half). All ports are registered inside the partition. The
parameter ``PTP_SLOTS`` is 2, and 4 or 8 are also accepted. Any other value
stops elaboration. The Reset column is read as at the top.

.. list-table:: ``client_pair``, north edge (``core_clk``)
   :header-rows: 1
   :widths: 20 7 7 9 57

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - \-
     - clock and reset
   * - ``wr_valid``
     - in
     - 2
     - ignored
     - one word for the client in this cycle
   * - ``wr_data``
     - in
     - 64
     - ignored
     - [31:0] and [63:32], the tributary's data bytes in order, four to a
       word, first byte in [7:0]
   * - ``freq_word``
     - in
     - 64
     - ignored
     - frequency word per client, taken in the cycle of its ``freq_load``.
       PTP corrections are exact for words of at least 0.8 x 2^32
   * - ``freq_load``
     - in
     - 2
     - ignored
     - one-cycle strobe, a new frequency word
   * - ``fill_level``
     - out
     - 10
     - 0
     - [4:0] and [9:5], published superblocks not yet read as the write side
       sees the read count, 0 to 30. Around a reset or a disable it can
       briefly show other values (see Resets and Requests that meet).
   * - ``stat_event``
     - out
     - 10
     - 0
     - one-cycle pulses, [4:0] and [9:5], bit 0 delineation lost, 1 superblock
       CRC error, 2 superblock dropped, 3 event message not tagged, 4 event
       message tagged
   * - ``stat_locked``
     - out
     - 2
     - 0
     - delineation in SYNC, level
   * - ``stat_tx_valid``
     - out
     - 1
     - 0
     - one-cycle strobe, a ``tx_clk`` counter value has arrived
   * - ``stat_tx_select``
     - out
     - 3
     - held
     - {client, counter}, counter 0 corrected, 1 uncorrected, 2 slots retired,
       3 underflows, not defined before the first strobe after power-up
   * - ``stat_tx_value``
     - out
     - 16
     - held
     - value of the selected counter when it was sent, not defined before the
       first strobe after power-up
   * - ``cfg_enable``
     - in
     - 2
     - ignored
     - client enabled, a disabled client is held flushed
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - \-
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - \-
     - [1:0] the ``core_clk`` chains, [4:2] the ``tx_clk`` chains, not
       connected in the RTL as at the top

.. list-table:: ``client_pair``, south edge (``tx_clk``)
   :header-rows: 1
   :widths: 20 7 7 9 57

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     - \-
     - clock and reset
   * - ``client_data``
     - out
     - 40
     - 0
     - [19:0] and [39:20], as at the top
   * - ``client_valid``
     - out
     - 2
     - 0
     - as at the top
   * - ``client_pi``
     - out
     - 32
     - 0
     - [15:0] and [31:16], as at the top

ODU input
=========

A beat is 16 bytes of one OPU0 row of tributary ``odu_trib``, presented with
``odu_valid`` high. A row is one overhead beat (``odu_sor`` high, and
``odu_sof`` high as well in row 1) followed by 238 payload beats, and rows 1 to
4 make a frame of 4 x 238 x 16 = 15,232 payload bytes. The block has no ready
signal and takes a beat in any cycle. ``odu_sor`` and ``odu_sof`` are ignored
while ``odu_valid`` is low. Byte positions restart at each ``odu_sof`` beat, and
a row with the wrong number of beats misplaces that tributary's bytes until
that tributary's next ``odu_sof`` beat.

Lanes 0 and 1 of an overhead beat carry OPU0 columns 15 and 16. Lanes 2 to 15
are ignored.

.. list-table:: Overhead beat
   :header-rows: 1
   :widths: 12 44 44

   * - Row
     - Lane 0 (column 15)
     - Lane 1 (column 16)
   * - 1
     - JC4, CnD[9:5] in [7:3]
     - JC1, Cm[13:6]
   * - 2
     - JC5, CnD[4:0] in [7:3]
     - JC2, {Cm[5:0], II, DI}
   * - 3
     - JC6, CRC-5 in [7:3]
     - JC3, CRC-8 over JC1 and JC2
   * - 4
     - PSI, ignored
     - reserved, ignored

CRC-8 uses x^8 + x^3 + x^2 + 1 and CRC-5 uses x^5 + x^4 + x^2 + 1 over
CnD[9:0], both with initial value 0, MSB first. The low three bits of JC4 to
JC6 are ignored. The JC bytes of frame *f* give Cm and CnD for frame *f* + 1,
and they are checked only once an ``odu_sof`` beat of the tributary has been
seen. When CRC-8 fails, the previous Cm is kept for the next frame, and when
CRC-5 fails the previous CnD is kept. Each failure is counted. After reset,
and until its first good JC, a client's Cm is 0, and Cm = 0 carries no data.
Payload byte *j* (1 to 15,232, row by row, lane 0 first) is a data byte when
(*j* x Cm mod 15,232) < Cm.

Input rule
----------

At most two beats of one tributary may arrive in any eight consecutive cycles.
A pattern that breaks the rule can overflow that client's eight-word queue at
the top. The words that do not fit are counted in DROP[15:0], and the queue is
emptied at the same time, which loses eight more words without counting them.
The client's stream then has a gap, so its delineation fails at the next GFP
header (counted in SB[31:16] if it was in SYNC). The superblock being written
(the one whose frame holds the gap) is lost, and writing restarts as after a
flush. If the gap leaves that superblock's CRC-16 good (one case in 65,536),
it is sent when the tributary's next word comes after its publish (the
specification's Write side section). Other clients are not affected.

Client outputs
==============

``tx_clk`` must run at least 200 ppm above 62.5 MHz, so that a port is faster
than any client at +100 ppm, and at most 250 ppm above it, the frequency at
which timing is closed.

A client's output carries one pair slot per ``tx_clk`` cycle. When
``client_valid`` is high, ``client_data`` holds two 8B/10B symbols with the
running disparity chained from the first to the second and on to the next
valid pair. When it is low, ``client_data`` carries no symbols and its value is
not defined. ``client_pi`` is the upper half of the client's phase accumulator
after the addition that made this pair slot, and it belongs to the same cycle
as ``client_valid``.

A pair of K28.5 and D5.6 or D16.2 is an idle. It is sent as /I1/ (K28.5 D5.6)
when the running disparity before the K28.5 is positive and as /I2/ (K28.5
D16.2) when it is negative. Every other pair, including /C1/ and /C2/, passes
unchanged. Before the read side has started, and after an underflow, all
valid pairs are idles. The running disparity is negative after a ``tx_clk``
reset.

A block's first character reaches ``client_data`` 12 ``tx_clk`` cycles after
the buffer read of the block's first word and 11 after the read of its second,
and this latency does not change. An event message is a frame with the PTP
header described in the specification, an event messageType (0 to 3) and room
for the whole correction field before its FCS. The correction field of a
corrected message has gained its residence, modulo 2^64, within one count
(16 ns) plus 250 ppm of the residence. The residence runs from the
``core_clk`` edge that writes the flag word of the superblock holding the
frame's /S/, less (63 - k) x 8 ns for an /S/ at character k = 8 x block +
position of that superblock, to the ``tx_clk`` edge that puts the /S/ symbol on
``client_data``. The flag word is written at the ``core_clk``
edge that follows the edge at which the partition's input register takes the
word at ``wr_data`` holding the superblock's last byte (frame byte 74), for
every alignment of the frame to the words. On average the correction is
0.09 count (about 1.4 ns) long of the residence, and each correction lies
between 0.41 count below and 0.59 count above it, plus the rate term of up
to 250 ppm. The UDP checksum of a corrected message over IPv4 is zero, and its FCS
is the received FCS with the same error syndrome, so a message with a bad FCS
is corrected and its FCS stays bad. Every other frame passes unchanged,
including an event message that found no event slot, whose UDP checksum is
kept.

APB registers
=============

The slave is APB3 on ``apb_clk``. It starts a transfer on any cycle with
``apb_psel`` high and does not look at ``apb_penable``. ``apb_pready`` comes
from a register. It is low in the setup phase and rises in the access phase,
for one cycle, at the earliest in the cycle after the setup phase.
``apb_prdata`` and ``apb_pslverr`` are valid only in that cycle. ID, and any
access while ``core_clk`` is seen in reset, complete without wait states. An
access to any other address, an unmapped one included, crosses to
``core_clk`` and back. At the nominal
clocks it has 8 or 9 wait states in RTL simulation, and a synchronizer that
resolves late can add one on each way, so the number of wait states is not
fixed.

``apb_pslverr`` is 1 for an unmapped address (including one that is not a
multiple of 4), for a write to a read-only register (the write is ignored),
and for any access other than ID while ``core_clk`` is in reset. Unused bits
read 0 and ignore writes. A write takes effect in ``core_clk`` before its
``apb_pready``, so the next access sees it.

.. list-table:: Common registers
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4741_0001
   * - 0x004
     - CTRL
     - RW
     - [7:0] client enable, reset 0xFF
   * - 0x008
     - LF_SCALE
     - RW
     - loop filter scale, reset 421,395,178 (0x191D_FAEA), see below
   * - 0x00C
     - LF_GAIN
     - RW
     - [15:0] fill gain, reset 32,768
   * - 0x010
     - STATUS
     - RO
     - [7:0] delineation in SYNC, per client, one ``core_clk`` cycle behind
       the pairs' ``stat_locked``

Client *c* (0 to 7) has eight read-only registers at 0x100 + 0x20 x *c*. All
counters are 16 bits and wrap, and a read does not clear them. Every counter
but DROP[15:0] has at most one event a cycle, DROP[15:0] can add up to three
words in one cycle, and no event is lost. ``core_rst_n`` clears the counters of
JC_ERR to PTP_WR and the copies in PTP_RD and RD_ERR, and ``tx_rst_n`` clears
the ``tx_clk`` counters behind those copies.

.. list-table:: Client registers
   :header-rows: 1
   :widths: 10 14 38 38

   * - Offset
     - Name
     - [15:0]
     - [31:16]
   * - 0x00
     - CM
     - [13:0] Cm in use
     - [25:16] CnD in use, [30] II and [31] DI of the JC that gave the Cm in
       use
   * - 0x04
     - FREQ
     - last frequency word sent, [31:0]
     -
   * - 0x08
     - JC_ERR
     - CRC-8 errors
     - CRC-5 errors
   * - 0x0C
     - DROP
     - words dropped by the queue
     - superblocks dropped, buffer or tagger full
   * - 0x10
     - SB
     - superblock CRC errors
     - delineation losses
   * - 0x14
     - PTP_WR
     - event messages tagged
     - event messages not tagged, slots full
   * - 0x18
     - PTP_RD
     - messages corrected
     - event messages uncorrected, no slot
   * - 0x1C
     - RD_ERR
     - slots retired
     - underflows

FREQ is not defined until the client's first frequency word after power-up,
and a ``core_clk`` reset does not clear it. PTP_RD and RD_ERR are copies of
counters in the ``tx_clk`` domain. Each pair sends its eight counter values in
turn, one per crossing, and each half of a copy takes the last value that
arrived, so the two halves can be from different moments. A round of eight
values takes about 1.3 us at the nominal clocks in RTL simulation, and the
copies are exact 2 us after the client's read side counted its last event.

The loop filter computes a client's frequency word once per frame as

   floor(B x LF_SCALE / N) + LF_GAIN x (fill - 15), saturated to 0 and 2^32 - 1,

where B = 8 x Cm + CnD - CnD of the client's previous computation (0 for the
first), taken as 0 if it is negative, N is the difference of the cycle
numbers of the client's last two ``odu_sof`` beats and *fill* is the client's
``fill_level`` at its pair's port one ``core_clk`` cycle before the engine
loads the client's values, because the top registers it once on the way.
B is computed at the client's ``odu_sof`` beat, and Cm and CnD are those
decoded from the JC bytes of the frame that ends at that beat, which are in
use from it.
LF_GAIN is
unsigned and the fill error is signed. The reset value of LF_SCALE is
round(2^32 x (64 / 1,200) x f_core / f_tx) for ``core_clk`` at 115 MHz and
``tx_clk`` at 62.5 MHz + 200 ppm. With the reset value of LF_GAIN the fill term
moves the word by 7.6 ppm per superblock, which holds any ``tx_clk`` from +200
to +250 ppm without software. Software can write LF_SCALE with the same
formula for other clocks.

After a ``core_clk`` reset a client's first computation is due at its second
``odu_sof`` beat, and another at each beat after that. One engine serves all
clients, one at a time and the lowest client number first, and takes 77
``core_clk`` cycles for each. With the engine free, the word appears in FREQ
and at the pair's ``freq_word``, with ``freq_load``, 80 ``core_clk`` cycles
after the ``odu_sof`` beat, and at most 7 x 77 cycles later when all eight
clients are due together. The word of a disabled client is computed but not
sent.

Resets
======

Each reset can be asserted alone, at any time and in any order. No port
accepts a transfer while the logic behind it is in reset, and that includes
the two or three cycles of its own clock that the reset synchronizer takes
after release. When resets overlap, each side of a client stays flushed until
its own reset and the other side's have both ended.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - Beats are ignored. The read sides of all clients are flushed, so their
       valid pairs are idles, and their event slots are empty. APB accesses
       other than ID complete with ``apb_pslverr``, including one in progress
       when the reset arrives. The ``tx_clk`` counters keep their values, and
       so do the accumulators' frequency words.
     - CTRL, LF_SCALE, LF_GAIN and all counters have their reset values.
       PTP_RD and RD_ERR read 0 until the ``tx_clk`` counters' values
       arrive again. Each client's Cm is 0 until its first good JC, and the
       loop filter sends its first frequency word within three frames.
       Each write side can ignore its words for up to 18 ``core_clk`` cycles
       after release, while the disable handshake that the reset starts
       completes. Writing restarts at the first complete superblock after
       delineation, and the read side starts at 15 superblocks. Each
       client's ``fill_level`` can show any value from 0 to 31 for up to ten
       ``core_clk`` cycles after release.
   * - ``tx_rst_n``
     - ``client_valid`` is low. Each client's write side ignores its words
       without counting them and holds, its slots are empty, its
       ``fill_level`` is 0 within five ``core_clk`` cycles and can show any
       value from 0 to 31 before that, and its STATUS bit
       is 0. PTP_RD and RD_ERR keep their last values. The top keeps
       running, its counters keep counting and its APB accesses are not
       affected.
     - The ``tx_clk`` counters are 0, and PTP_RD and RD_ERR follow within a
       round. The accumulators use the default word (FREQ_DEFAULT,
       4,294,537,799) until a frequency word arrives. A word sent while
       ``tx_rst_n`` was low arrives just after release, and if there were
       several the latest follows and stays. Writing restarts as after a
       core reset.
   * - ``apb_rst_n``
     - ``apb_pready`` is low. An access in progress is abandoned, and a write
       that had already reached ``core_clk`` still takes effect. The
       ``core_clk`` side sees the reset two or three cycles late, so a write
       whose request is still crossing can take effect or be lost. The
       ``core_clk`` registers keep their values.
     - An access that is waiting when the reset ends, or that starts in the
       first cycle after it, is served once the slave leaves reset, two or
       three ``apb_clk`` cycles later. It never completes with the response
       of an abandoned access.

Here cycle *n* after a release is the cycle that ends at the *n*\ th rising
edge of the clock after the reset input rises. A beat in cycle 1 or 2 after
``core_rst_n`` rises is ignored, one in cycle 3 can be taken or ignored, and
later beats are taken. The APB side sees ``core_clk``'s reset through its own
three-stage synchronizer, for assertion and release. An access whose setup
phase is in ``apb_clk`` cycle 1 to 3 after ``core_rst_n`` rises therefore
completes at once with ``apb_pslverr``, one in cycle 4 can complete either
way, and later accesses are served. Counting ``apb_clk`` edges after
``core_rst_n`` falls in the same way, accesses are still served at edges 1
and 2, either way at edge 3, and from edge 4 on every access other than ID
completes with ``apb_pslverr``, including one that waits for its response.
An access that completes at edges 1 to 3 can carry a response that had
already left ``core_clk``.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB access while its crossing from the last access is still finishing
     - The access waits with ``apb_pready`` low. Accesses never overlap.
   * - Register read while the register changes
     - All 32 bits are taken in one ``core_clk`` cycle between the setup phase
       and completion, so a CM or counter word is always from one cycle.
       Whether a change in that window is included is free.
   * - Write to LF_GAIN or CTRL during a loop-filter computation
     - The engine takes LF_GAIN when it starts a client and CTRL when it
       sends the word. The computation uses the old or the new value, and
       the order is free. The next computation uses the new value.
   * - Write to LF_SCALE during a loop-filter computation
     - The engine reads LF_SCALE once for each bit of B in the 18 cycles
       after it starts a client. A write in that window gives a word formed
       from both values, which lies between the words of the old and the new
       value. The next computation uses the new value.
   * - Frequency word loaded while the last one is still crossing
     - The newer value replaces the pending one and is sent when the current
       transfer ends. The latest value wins, and a value in between can be
       skipped.
   * - Event message while the client's slots are full
     - The message is not tagged and is counted in PTP_WR[31:16]. It passes
       unchanged, UDP checksum included, and is counted again in
       PTP_RD[31:16]. The write side sees a slot freed by the read side two
       to three ``core_clk`` cycles late, so the slots can look full for that
       long after a pop. Push and pop act on different entries and both take
       effect.
   * - Event message read soon after it was written
     - The tagger decides at PTP byte 19 and pushes the slot when it
       publishes the superblock that holds that byte. The read side looks
       at the head slot once, at least four ``tx_clk`` cycles after it sees
       the /S/'s superblock published, so a slot pushed in the /S/'s own
       superblock is always found. PTP byte 19 can also lie in one of the
       next two superblocks. If that superblock is not yet published when
       the /S/ is read, which happens only with the buffer nearly empty, the
       message passes unchanged and is counted in PTP_RD[31:16], and its
       slot is retired once the read side has left it behind (next row).
   * - Head slot that the read side has passed
     - At each /S/ the read side retires every head slot whose frame it has
       passed and counts each in RD_ERR[15:0], until it finds the frame's
       own slot, a later one or none. In any other ``tx_clk`` cycle in which
       no slot is being looked up, it retires and counts a head slot once the
       buffer's read count is two to 31 superblocks past the slot's, so a
       slot left behind is retired within two superblocks, idle or not (the
       specification's Slots section gives the rule).
   * - Port A write and tagger read-back in one cycle
     - The write goes first and the read-back waits for a cycle without one.
       They never address the same word, because the tagger reads a finished
       superblock and the writes go to the next slot.
   * - Superblock completed while the tagger holds two
     - The tagger holds the superblock it is scanning and one more. A third
       is dropped whole and counted in DROP[31:16] with the superblocks
       dropped for a full buffer.
   * - Superblock arriving while the buffer is full
     - When 30 superblocks are written and not yet read, as the write side
       sees the read count, a superblock whose first word arrives is dropped
       whole and counted in DROP[31:16]. The client's stream then lacks its
       64 characters.
   * - Read side needs a block and none is published (underflow)
     - The underflow is counted in RD_ERR[31:16], and that pair slot and all
       later ones carry idles, so a frame being sent is cut off. The read
       side starts again once 15 superblocks are waiting, at the first block
       that holds a comma, and the characters before it are discarded.
   * - Port A write and port B read of one word
     - Cannot happen. Port B reads only published superblocks and port A
       writes only the unpublished one.
   * - Client disabled in CTRL
     - The client's write side is flushed at once. It ignores the client's
       words without counting them, empties its slots and shows STATUS 0
       with no delineation loss counted. It raises a disable request at the
       next ``core_clk`` edge, and the read side is flushed from the second
       or third ``tx_clk`` edge after that, so a frame being sent is cut off
       and idles follow at the rate of the last frequency word. Characters
       already read from the buffer by then still reach the pins whole, with
       their frame's correction and regenerated FCS. Until the read side's
       acknowledge is seen back in ``core_clk``, for up to about 130 ns, the
       client's ``fill_level`` can show a wrong value, and then it reads 0.
       A disable of any length, one ``core_clk`` cycle included, flushes
       both sides. The request falls at the first ``core_clk`` edge at which
       the client is enabled and the acknowledge is back, the read side
       leaves its flush two or three ``tx_clk`` edges later, and the write
       side two or three ``core_clk`` edges after that, so both restart
       from zero. The top goes on with the tributary (CM, JC_ERR,
       DROP[15:0]), and no frequency word is sent for the client. Enabling
       it restarts writing at the first complete superblock after
       delineation, and reading at 15 superblocks.
