Partition routed to GDS and first full sign-off
===============================================

The partition was taken from placement through scan stitching, the clock
tree, global and detailed routing, fill and a KLayout GDS, and its views were
written from the routed database, one corner a session. The flow is at commit
``729f549``, the RTL at ``e5df1bd``.

.. image:: r04_client_pair_final.png

The five chains hold 538 and 535 flops on ``core_clk`` and 787, 793 and 791
on ``tx_clk``. The SRAM clock pins were taken off before the tree and put back
on leaf nets with room under the fanout limit of 8. A first tree with a root
buffer every 100 um reached 1.95 ns on ``tx_clk``; at 200 um the slow-corner
insertion is 0.65 to 0.91 ns on ``core_clk`` and 0.73 to 1.01 ns on ``tx_clk``,
with 0.26 and 0.29 ns of skew (views sessions, no driver on the clock port).
Global routing ended with no overflow (Metal2 63%, Metal3 59% used), and the
detailed router left no marker:

.. code-block:: text

   Hold buffers: 117, 1910.6 um2, 0.42% of 456149.2 um2 of standard cells (budget 8%)
   wire 1,150,751 um, 197,327 vias, 0 violations

.. list-table:: Timing after routing, extracted
   :header-rows: 1

   * - Clock
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - core_clk
     - +0.867
     - +0.083
     - +3.462
     - +0.019
   * - tx_clk
     - +5.625
     - +0.130
     - +6.774
     - +0.039

The sign-off command's full run on this layout passed 26 checks, among them
slack (worst setup +0.948 ns, hold +0.025 ns), clocks (mean latency 1.115 ns,
skew 0.178 ns, clock slew 71 ps), drc and lvs with no marker, antenna, ir
(0.07%), power (27.9 mW), gatesim, equiv, crossings and mutants. It failed
three:

- electrical: client 0's SRAM ``A_DIN[1]`` has a 0.623 ns slew against
  0.595 ns at the slow corner. A NOR2 about 100 um from the pin drives it
  directly. Wider repair margins at global route fixed the earlier SRAM
  output load and scan-wire load misses; this pin needs a tighter transition
  limit on the SRAM inputs during that repair.
- rtl: 119 registers of the RTL found no partner in the final netlist, and
  every next state and reset downstream of them then failed to match. equiv
  (final netlist against synthesis) and gatesim pass, and the testbench
  passes on the RTL as read_slang reads it, so the registers' names after
  synthesis are the suspect: flip-flops are renamed after flattening by the
  wire they drive, which can be a port name higher in the hierarchy
  (``client[0].u_lane.client_valid`` for the encoder's ``out_valid``).
- record: ``runs/signoff.csv`` had no row for the partition yet.

Not run: a rebuild with the slew fix, and the top's back end on these views.
