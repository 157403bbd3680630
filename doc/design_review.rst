========================
Galium-GMP design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets, and a second
review of the plan followed. Each finding below held for the plan and was
fixed in the specification. A serious finding breaks the function or a limit,
and a moderate one costs accuracy or margin in some cases. The testbench runs
are those listed in the specification. No test or run in these tables has
been run yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 17 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 62.5 MHz the port carries 1,250.000 Mbaud and the frequency
       word stops at one. A client at +100 ppm (1,250.125 Mbaud) fills a
       half-full buffer in about 77 ms, and the throughput figure met 1,250
       only while the loop was clipped.
     - serious
     - ``tx_clk`` runs 200 to 250 ppm above 62.5 MHz, and timing is closed at
       15.996 ns. The workload runs clients at +100 ppm on a +200 ppm
       ``tx_clk``, and a second run holds them at -100 ppm.
     - workload (``FIGURE client_mbaud``, fill in bounds), slow_clients
     - not yet run
   * - R2
     - The read time was taken when B_ADDR was presented. A /S/ at position 6
       of a block left three cycles after one at position 0 of the same word,
       and a block was complete only one or two reads later, so the latency
       to the frame start varied by about five cycles (80 ns).
     - serious
     - The read time is taken when the /S/ leaves ``ttt_decode``, and the
       egress latency is counted from there. The flag word is read before the
       block, so the latency from a block's read to its first character at
       the pins is constant.
     - ptp_model case ptp_positions, residence and egress latency of each
       corrected message
     - not yet run
   * - R3
     - Pairs aligned to blocks put the /S/, and so the correction field, in
       lane 1 on about half the links. The field then spanned five pairs and
       a four-pair window lost its carry (-0.5 ns plus 8 us came out near
       -1,100 s). An idle slot inside the field did the same.
     - serious
     - ``ttt_decode`` pairs characters with the /S/ in lane 0, and the window
       has pair slots with valid flags, now six (S4).
     - ptp_model case ptp_positions
     - not yet run
   * - R4
     - With only the oldest slot matched, a tagged message lost to an
       overflow left its slot at the head for good and every later message
       went uncorrected. Popping on each message instead paired a message
       without a slot with a later message's write time.
     - serious
     - A slot is popped only on an address match. A head slot that the read
       side has passed is retired and counted.
     - ptp_slots
     - not yet run
   * - R5
     - A Sync behind an 802.1Q tag, or over IPv4 with IHL 6, matched neither
       rule and passed uncorrected and uncounted.
     - serious
     - Up to two VLAN tags (0x8100, 0x88A8) are skipped and IHL 5 to 15 is
       accepted.
     - ptp_model case ptp_tags
     - not yet run
   * - R6
     - Four back-to-back beats of one tributary made about 15 words while 4
       were written, and the eight-word queue overflowed with no ready signal
       on the ODU input. Beats of one client can come back to back.
     - serious
     - Input rule of at most two beats of one tributary in any eight cycles,
       stated in the interface specification and the integration notes. A
       violation drops and counts words and flushes the client.
     - burst (at the limit with no loss, beyond it with a counted drop and
       recovery)
     - not yet run
   * - R7
     - The accumulator count reaches the write side through two ``core_clk``
       flops, so each write time was 1 to 2 counts old and each residence
       was overstated by 16 to 32 ns.
     - moderate
     - The synchronizer's mean age (WRITE_LAG, 2 counts) is added to the write
       time, and the specification states the remaining error, within one
       count plus 250 ppm. The plan had subtracted it (S3).
     - residence against simulation time for each corrected message
     - not yet run
   * - R8
     - Idles re-encoded as the far end chose them left the line at the wrong
       running disparity after a corrected message or after reset.
     - moderate
     - ``enc_8b10b`` chooses /I1/ or /I2/ by its own running disparity.
     - disparity at the pins in all runs, tx_reset
     - not yet run
   * - R9
     - An APB access in the first cycles after ``apb_rst_n`` was released was
       either completed while the slave was still in reset or hung the bus.
     - moderate
     - ``apb_pready`` is low while the slave's synchronized reset is asserted,
       and a transfer starts on any cycle with ``apb_psel`` high.
     - apb_reset, core_reset and tx_reset, each with an access in the first
       cycle after the reset ends
     - not yet run
   * - R10
     - With held data and request launched on one ``apb_clk`` edge, a data bit
       at 19.5 ns met a 20 ns bound but arrived after the core side captured
       it at about 17.9 ns.
     - moderate
     - The held register is loaded one source cycle before the request rises,
       and held data is bounded by one destination period.
     - sign-off crossing and constrained timing checks at both levels
     - not yet run
   * - R11
     - A ``PTP_SLOTS`` of 6 gives a pointer that counts to 11. Gray(11) to
       Gray(0) changes three bits, so the read side could see an unwritten
       slot.
     - moderate
     - ``PTP_SLOTS`` is 2, 4 or 8, checked at elaboration.
     - elaboration with ``PTP_SLOTS`` = 6, which must fail
     - not yet run
   * - R12
     - An 85 um band at 58% left about 3 um² for each of the top's other
       cells once its 3,800 flops (2,048 in the word queues) were placed.
     - moderate
     - The band is sized from its flop count, about 100 um, and the strip is
       solved again at about 5,450 x 910 um.
     - first floorplan from the synthesized area, utilization check in CI
     - not yet run
   * - R13
     - A later A_CLK pushed insertion to 5.8 ns against 4.6 ns, and neither
       SRAM offset served a failing path, since both had 6 to 8 ns of slack.
     - moderate
     - The balanced tree is held to 3.4 ns, offsets are added only where flat
       timing shows a need, and the SRAM clocks stay on the balanced tree.
       The port A read-back added since has 1.36 ns and is met by placing its
       capture register at the macro.
     - flat timing across the hierarchy, insertion check, clock schedule
     - not yet run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 17 11

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - GFP-T sends a superblock's eight flag bits after its 64 data bytes.
       The decoder waits about 16 words for block 0's flag, and the block's
       first character reaches the pins about 27 cycles after its read,
       against a limit of 12. The event tagger assumed the same order, and a
       model written from the plan's format would have agreed with both.
     - serious
     - The write side stores the flag byte in the slot's first word, ahead of
       the data, and publishes a superblock only when it is complete and
       scanned. The tagger reads the finished superblock back and uses the
       write time kept for the word that holds the /S/.
     - all runs in the GFP-T format, egress latency of each corrected
       message
     - not yet run
   * - S2
     - A later fragment of a UDP datagram has protocol 17 but no UDP header.
       When its payload bytes 2 and 3 are 0x013F and byte 8 has a low nibble
       of 0 to 3, both recognizers took it for an event message, zeroed two
       bytes, added a residence to eight more and sent a valid FCS. With
       random payload one fragment in 262,144 is hit, about every three
       seconds on a link full of 1,518-byte fragments.
     - serious
     - Both recognizers require a fragment offset of 0 and MF clear.
     - ptp_model case ptp_tags (a later fragment that imitates an event
       message passes unchanged)
     - not yet run
   * - S3
     - The count seen in ``core_clk`` is old, so the synchronizer's lag must be
       added to the write time, not subtracted. Subtracting it made each
       residence about 2.2 counts (35 ns) too long, always with one sign, and
       a model written from the same rule would have agreed.
     - moderate
     - The write time is the synchronized count plus WRITE_LAG. The testbench
       checks the residence against simulation time from the buffer write to
       the pins, not against the modelled count.
     - residence against simulation time for each corrected message
     - not yet run
   * - S4
     - A transmitter that drops a preamble octet moves all bytes after the
       SFD by one lane, and the correction field spans five pairs from lane
       1. With ``tx_clk`` at +200 ppm and a nominal client one cycle in 5,000
       is idle, and an idle slot inside the field stretches it over six
       slots, one more than the window held. About 4 such messages in 5,000
       lost their carry.
     - serious
     - The window has six pair slots, which takes the twelfth latency cycle
       (EGRESS_COUNTS is 9), and all fields are located from the SFD.
     - ptp_model case ptp_positions (both preamble lengths, an idle slot at
       each place in the field)
     - not yet run

Changes to the plan
===================

.. list-table::
   :header-rows: 1
   :widths: 30 36 22 12

   * - Change
     - Reason
     - Covered by
     - Status
   * - The stream is GFP-T with the flag byte after the data. Each slot stores
       the flag word first, the tagger reads the finished superblock back
       through port A, and only complete, scanned superblocks are published.
     - S1
     - as S1
     - not yet run
   * - IPv4 fragments other than the first are not recognized.
     - S2
     - as S2
     - not yet run
   * - The write time is the synchronized count plus the synchronizer's mean
       age.
     - S3 and R7
     - as S3
     - not yet run
   * - The correction window has six pair slots and the egress latency is 12
       cycles.
     - S4
     - as S4
     - not yet run
   * - The buffer holds 30 superblock slots of 17 words (510 of 512 words),
       15.36 us of client characters, where the plan counted 512 words.
     - A slot holds one superblock with its flag word, so the buffer is kept
       in whole superblocks.
     - workload (fill in bounds), burst
     - not yet run
   * - LF_SCALE is written for the clocks in use.
     - The fill term corrects only ±14.3 ppm and ``tx_clk`` runs at least 200
       ppm fast. With the reset value the frequency word saturates and the
       buffer of a +100 ppm client drains in about 77 ms.
     - workload and slow_clients with LF_SCALE written for their ``tx_clk``
       and FREQ checked against the formula
     - not yet run
