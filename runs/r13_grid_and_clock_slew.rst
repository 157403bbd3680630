Grid at the band's lowest rail, clock slew in the tree, last stages tried
=========================================================================

Run r13 rebuilds the top from its grid stage on, with the partition of run
r12 unchanged, at 8 threads (``make gds-top views-top THREADS=8``), after
three fixes at the causes of run r12's open sign-off checks. Alongside, the
two rewritten last stages ran on a copy of run r12's routed top (6 threads)
to see them work before the run reaches them. The top's run did not reach
its final stage in this session: it stopped twice on the global router's
incremental mode, each time fixed in the flow and restarted, and its ECO
stage was running when the session's time ran out. Nothing here was signed
off; the README's figures stay those of run r12.

Fixes in the flow
-----------------

.. list-table::
   :header-rows: 1

   * - Open check (run r12)
     - Cause
     - Change (commit)
   * - IR drop, VSS 2.04% (1.32% after the grid stage) against 1%
     - ``flow/pdn_top.tcl`` looked for the band's strap ends within one row
       pair above the partitions; the VSS straps end 7.2 um above the band's
       lowest VSS rail (789.80 um), so it took no strap down and said
       nothing
     - each net's band straps that end above its lowest rail are taken
       down to TopMetal1's spacing above the partitions, with the via stack
       of the lowest rail they reach moved down; the stage stops when a
       net's lowest rail still misses a strap (``38de24e``). Seen to fail
       on a copy with the old one-row-pair window: ``no VSS rail or band
       strap above the partitions``. In this run: ``VDD at 793.58 um, 0
       straps taken down ... 118 of 118 straps reach it``; ``VSS at 789.80
       um, 119 straps taken down to 788.98 um, 119 of 119 straps reach
       it``. ``flow/eco_grid.py``, which joined 11 straps on the routed
       database, is removed.
   * - Clock-pin slew at the typical corner, 10 pins up to 172 ps against
       150
     - the flow times slow and fast only; two ``sg13g2_buf_2`` balance
       buffers and one ``sg13g2_buf_8`` leaf buffer drove those pins, and
       the leaf net of that buffer spanned 18 to 1,225 um
     - the tree stage (``flow/cts_top.tcl``) sizes up every buffer whose
       register clock pins see more than 0.16 ns at slow on the placement
       estimate, and splits a net that a ``buf_16`` can't bring under it at
       its widest gap, a ``buf_8`` at each side's centre; the bound comes
       from run r12's ratio of routed typical to estimated slow slew on the
       same buffer (172 ps to 0.207 ns). ``flow/eco_clock.tcl`` is a stage,
       times the typical corner on the routed top and sizes what is left
       (``38de24e``, ``bd0429e``, ``32346f0``, ``959ea0a``).
   * - Antenna, 3 nets (458, 396, 372) after the antenna stage
     - the stage routed the diode nets and every port and partition-pin net
       again (``flow/reroute.tcl`` says why those) and checked nothing after
     - up to three rounds: while the router's check finds pins over the
       ratio, a diode by each and the same routing again (``38de24e``)

Commit hashes in this table are the flow commits of this run; ``git log
flow/`` lists them in order.

Tree stage
----------

On this run's placement the clock-slew step sized 41 buffers (39 balance
buffers from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, two leaf buffers from
``sg13g2_buf_8`` to ``sg13g2_buf_16``) and split one leaf net,
``clkbuf_leaf_139_core_clk_regs`` (five loads near x = 68 um, three near
x = 976 um). After the balance passes (259 balance buffers) and repair:

- ``core_clk`` registers, slow, placement estimate: 2.729 to 3.217 ns, mean
  2.890 ns (8,960 registers); fast: 1.315 to 1.769 ns.
- Hold buffers at this stage: 1,918, 31,320.2 um², 3.15% of 995,849.8 um².

Global routing
--------------

The first routing cleared its overflow in 24 of its 30 extra iterations
(run r12's tree database, routed by the same script as a probe: 18),
45.87% usage against 44.84% and 5.68 against 5.57 m of wire. The routes of
the repaired nets and then of the antenna diodes stopped twice with
``GRT-0232`` (congestion too high); both now pass ``-allow_congestion``,
and the stage prints the gcells left over capacity: ``Repaired routes: 0
gcells over capacity`` (``3000b05``, ``e73a134``). Setup at the slow corner on the global routes was
-1.196 ns on 6 ``core_clk`` endpoints (run r12: -2.269 ns on 17).

.. image:: r13_galium_gmp_congestion.png
   :alt: Run r13's top after global routing, with the congestion map shown
         (no gcell over capacity)

Changing ``flow/global_route.tcl`` and ``flow/eco.tcl`` reran the
partition's stages that use them; both gave databases identical to run
r12's, so the partition's later stages and views kept their stamps.

Detailed routing and ECO
------------------------

Detailed routing took 2,471 s with its antenna rounds and ended with no
violation. On the extracted wires ``core_clk`` missed setup by 3.088 ns on
48 endpoints (run r12: 3.183 ns on 53); hold met at both corners (+0.016
ns fast).

The ECO stopped twice in its tx_clk step, which takes the tree's delay
buffers ahead of the late partition pins out. The first pass removed two
buffers; the second removed the next buffer of a chain from a net that the
first had merged, and the global router's incremental mode stopped with
``GRT-0703`` (no segment connects to the pin position). Routing the merged
nets between the passes gave the same error. The step now removes, in one
call, as many buffers per chain as the measured buffer delays call for
(``13330c4``, then ``ee5ff42``).
The ECO with that change was running when the session ended.

Trial of the last stages on run r12's routed top
------------------------------------------------

Both stages ran on a copy of run r12's ``6_4_eco_timing.odb``, 6 threads.

- ``flow/eco_clock.tcl``: at the typical corner on the extracted wires, 20
  clock pins over the 0.145 ns target behind six buffers; five balance
  buffers went from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and the leaf
  buffer ``clkbuf_leaf_137_core_clk_regs`` from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16``, worst sink 0.107 ns after. Routed in the sizing
  session, after its extraction, the first attempt started detailed routing
  from 849,821 violations and was stopped; the stage now writes its changes
  and routes them in a new session (``flow/eco_route.tcl``, shared with the
  last sizing), which went from 6,051 violations to none in 28 minutes.
- ``flow/eco_antenna.tcl`` with its rounds: 95 pins, then 5, then 2, and 1
  pin left after the third round (102 diodes, 2 h 3 min). Each round routes
  the about 1,650 port and partition-pin nets again, and each time a few of
  them come out over the ratio where they were not before; the diodes of
  the later rounds sat 7 to 29 um from their pins. Three rounds therefore
  do not clear the top on this evidence: the rounds leave fewer nets than
  the single pass of run r12 (3) but not none.

Weaknesses found
----------------

- The antenna stage's rounds converge slowly (above), and each costs 30 to
  50 minutes of detailed routing.
- The clock-slew bound in the tree stage rests on one buffer's ratio of
  routed to estimated slew; ``flow/eco_clock.tcl`` remains the check on the
  routed wires.
- The leaf split puts the far group's buffer at its loads' centre, so the
  800 um wire to it stays on the upstream net; its input slew is not
  checked against the 150 ps clock-pin limit, which sign-off applies to
  register clock pins.
