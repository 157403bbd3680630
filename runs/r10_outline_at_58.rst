Both levels at the specification's outline
==========================================

Run r10 rebuilt both levels from synthesis on the outline that the
specification's starting utilization gives (52% in the partition, 58% in the
top's band, no allowance for the tree), with the egress pipeline one cycle
shorter, the fill level and locked flags registered at the top, diodes on the
SRAM inputs and wider hold margins in the ECO. The partition and the first
top stages ran at commit ``ca73246``'s RTL, the top's back end at commit
``a1bfb2e``, all at 8 threads.

Outline
-------

The band used to hold the top's scan netlist plus 18% for the tree and repair
at 58%, which put 49.3% in its rows when placement started. Solved without the
allowance from the netlists of commit ``ca73246``, the partition is 1,497.60 x
767.34 um and the strip 6,079.68 x 1,013.04 um with a 225.70 um band, against
the goals of 1,165,000 and 6,200,000 um².

Attempts at the specification's outline
---------------------------------------

Each attempt ran the top from its floorplan to global routing (8 or 6
threads). The first ran on the flow of commit ``a0c1b60`` with the RTL before
this run's changes, the others on the netlists of this run, from commit
``988521e`` with the change named. Overflow is the router's total after 30
rounds of congestion repair.

.. list-table::
   :header-rows: 1
   :widths: 6 44 18 32

   * - Attempt
     - Change
     - Overflow
     - Seen
   * - 1
     - the outline solved with no allowance, flow otherwise as in run r09
     - 5,597 (Metal3 4,635)
     - horizontal overflow over the middle of the strip, x 3,000 to
       4,500 um, where nets that found no band track were pushed over
       partition 2
   * - 2
     - each word queue's registers fenced above its own pair
       (``dbRegion``, ``dbGroup``)
     - not reached
     - the placer set the regions' densities negative (GPL-0302) and
       diverged (GPL-0305); without a group it ignored the regions
   * - 3
     - place density 0.72 instead of 0.65
     - 8,088 (Metal3 6,650)
     - cells packed closer in the same hot spot
   * - 4
     - the router's layer adjustments set before global placement
     - 12,235
     - the placer's own estimate then saw 401 of overflow at best, and it
       inflated cells by 13%
   * - 5
     - Metal3 keeps 15% of its tracks in reserve instead of 25%
     - 856 (vertical only)
     - eight APB inputs whose pins lay on the west edge beside partition 0
       ran up its 4.8 um margin
   * - 6
     - attempt 5 with the APB pins on the band's stretch of the west edge
     - 0
     - carried on to detailed routing as run r10


The nets that cross each cut, traced to the registers at their ends
(``make band-cuts`` on the placement of attempt 6), are mostly the register
file's read of the client words, the loop filter and the word queues, which the
placer draws toward the packer east of the middle:

.. code-block:: text

   cut 0 at 1512 um: 652 nets
       104  u_apb_regs -> u_apb_regs
        51  gen_queue[0] -> gen_queue[0]
        47  u_loop_filter -> u_loop_filter
   cut 1 at 3040 um: 624 nets
        86  u_apb_regs -> u_apb_regs
        85  gen_queue[1] -> gen_queue[1]
        82  gen_queue[0] -> gen_queue[0]+gen_queue[1]
        70  port -> pipeline
   cut 2 at 4567 um: 601 nets
       164  u_packer -> gen_queue[0]
        80  gen_queue[0] -> gen_queue[0]+gen_queue[1]+gen_queue[2]+gen_queue[3]

Synthesis merges the four queues' identical input registers into queue 0's,
which is why queue 0 appears to feed the other three. The queues' registers
lie at x = 2,847, 3,166, 5,134 and 5,868 um (medians), so queue 0 sits about
2 mm east of its pair.

Paths across the strip
----------------------

Worst setup slack of each class at detailed placement (ideal clocks), before
on attempt 1 (old RTL, same outline) and after on this run:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - pair ``fill_level`` into the loop filter
     - -0.071 ns (``u_pair1/fill_level[8]`` to ``u_loop_filter.fill[3]_reg``)
     - +3.756 ns to ``fill_level_held``, +1.318 ns worst into the loop filter
   * - pair ``stat_locked`` into the STATUS select
     - +2.744 ns
     - +3.622 ns to ``locked_held``
   * - pair ``stat_event`` into the counters
     - +2.143 ns
     - +1.871 ns (not registered)
   * - word queue read select into its output register
     - +2.340 ns
     - +1.869 ns (queue placement unchanged)

Partition
---------

The partition's back end ran once, on the flow of commit ``a0c1b60``. Its
global-route stage placed 110 diodes on SRAM inputs with logic drivers, and
the ECO repaired hold to 0.05 ns before its reroute. The full sign-off run
passed (``build/signoff/pair_r10b``, run with ``--record``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.0558 %, VSS 0.0456 %)
   PASS  mutants      2 of 2 items passed     (27 of 30, 18 of 20)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS client_pair: 29 passed

The first full run of the same build failed only ``record``, because the
figures moved from run r09's: setup 0.874 to 0.537 ns, wire length +8%.
The strict antenna deck, which marked 8 gates at ratios 203 to 253 in run r08,
marks none on this GDS (6 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - die
     - 1,533.12 x 756.00 um
     - 1,497.60 x 767.34 um
   * - setup / hold (sign-off)
     - +0.874 / +0.025 ns
     - +0.537 / +0.051 ns
   * - hold buffers
     - 0.40%
     - 0.46% (129 cells)
   * - IR drop VDD
     - 0.067%
     - 0.056%
   * - strict antenna deck
     - 8 gates, 203 to 253
     - none

Top
---

Attempt 6 routed globally with no overflow, but its timing there was not
met: 17 ``core_clk`` endpoints at -2.269 ns, all ODU inputs and the CRC
flags behind ``ingress_select``, whose nets came out of the incremental
reroute after repair with slews of 5 to 7 ns (limit 2.51). Detailed routing
went ahead anyway, because the ECO repairs on the extracted wires and routes
every net again. Detailed routing took 49 minutes with no violation left.
On the extracted wires ``core_clk`` missed setup by 3.183 ns at 53 endpoints
and hold by 0.049 ns. The ECO fixed 430 slew and 458 capacitance violations
with 543 buffers, brought setup to +0.340 ns on its estimate and hold to
+0.080 ns with 267 hold buffers, and then routed every signal again. That
reroute took 1 hour 45 minutes and left no violation. Its first antenna round
then placed 289 diodes for 147 nets, after which detailed routing started
from 17,223 violations. It was at 379 after ten iterations of about ten
minutes each and at 137 after thirteen, the last taking 20 minutes, when
this record was written, so it was not converging within the session. So the top has no final
database, sign-off run, flat timing or strict antenna run at this commit
yet.

In run r09 the ECO's antenna rounds repaired 125, 15 and 3 nets with short
reroutes. Here the diodes go into rows that are 72% full by then (1,022,538 um² of
cells in the band and margin after routing), so we
expect the legalizer moved many neighbours and the router started again on
much of the band. Repairing antennas in the ECO before its full reroute,
rather than after it, would leave one routing pass. This is reasoning from
the violation counts, not a measured cause.

Not checked
-----------

The top's own checks on its final database (flat timing, clock schedule,
hold-buffer table, scan shift, strict antenna deck) did not run. Run r10's
GDS and layout picture of the top do not exist yet, so the README still
shows run r09's.

