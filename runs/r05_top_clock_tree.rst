Top clock tree and a global route that did not converge
=======================================================

The top was taken through scan stitching and its clock tree on the routed
partition's views (flow at commit ``729f549`` plus the top stages), then
global routing was started. It did not converge and was stopped; detailed
routing was not started.

Scan: chains 20 to 28 on ``core_clk`` hold 935 to 940 flops each (8,427 in
all) and chain 29 on ``apb_clk`` holds 174.

Clock tree: buffering the trunk every 100 um gave 25 buffers in a row and
4.4 ns to the registers, so the trunk buffers stand 400 um apart, and the two
middle partitions get two buffers ahead of their ``tx_clk`` pins to match the
outer ones.

.. list-table:: Tree after repair
   :header-rows: 1

   * - Arrival (ns)
     - Slow corner
     - Fast corner
   * - core_clk at the partition pins
     - 1.71 to 2.01
     - 0.90 to 1.26
   * - tx_clk at the partition pins
     - 1.03 to 1.17
     - 0.51 to 0.82
   * - core_clk at the top's own flops
     - 2.46 to 3.21 (mean 2.92)
     - 1.27 to 1.71
   * - apb_clk
     - 0.56 to 0.61
     - 0.24 to 0.30

Adding the partition's own mean latency from its sign-off run (1.084 ns on
``core_clk``, 1.115 ns on ``tx_clk`` at the slow corner), the flat insertion
is at most about 3.2 ns against 4.6 ns, but the ``core_clk`` spread is about
0.76 ns at the slow corner against the 0.6 ns limit, from the top's own flops.
The partition's Liberty views give 0.68 to 0.96 ns of internal latency, about
0.3 ns less than its own run, so the tree balanced to too small a value.

Hold buffers: 1,610, 26,291 um2, 2.78% of 947,003 um2 of standard cells.

After the tree, ``core_clk`` missed setup by 8.0 ns at the slow corner
(TNS -226.9 ns, 227 endpoints). Global routing then reported:

.. code-block:: text

   total overflow 405,835, demand 124% of the usable tracks, Metal3 207%
   (a flat layer adjustment of 0.3 gave 388,995, 116%)

The cause is the band's capacity. The outline sized it for the synthesized
671,696 um2 of the top's cells at 58%, but scan flops (about +125,000 um2),
one tie cell per tied pin (41,000 um2), port, repair, clock and hold buffers
bring the top to 947,003 um2 by the tree stage, 91% of the band's rows. The
legalizer then moved cells up to 1 mm, which made both the timing miss and
the congestion. A band of about 270 to 290 um, solved from the area after
scan replacement with tie cells shared, is the next step; the strip stays
6:1 with wider and shorter partitions.

The placer had also put about 1,800 band cells in the 20 um south margin,
750 um from their logic, so the margin now carries a soft blockage. Global
routing warns of VSS wires outside the die at the core edge, which is still
to be found in the top's grid.
