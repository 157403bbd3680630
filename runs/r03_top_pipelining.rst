Top pipelining for placed core_clk timing
=========================================

Run r02 left the top 1.7 ns short on ``core_clk``. Rerun on the flow with the
solved 6:1 outline, the same RTL was worse, because the band had grown to
5.7 mm:

.. code-block:: text

   Startpoint: packed_client[0]_reg
   Endpoint: u_packer.word_valid_reg
   Placed core_clk: WNS -3.755 ns, TNS -305.6 ns, 246 failing endpoints

The placer spreads the top's pipeline along the whole band (in one run
``jc_decode`` sat near x = 1,200 to 2,200 um and the packer near 5,000 um), and
it also fills the 20 um rows of the south margin. A compact centre is
therefore not something the floorplan can promise, so we changed the RTL
instead (commit ``e5df1bd``):

- the word packer reads each beat's client context one cycle ahead, so its
  one-cycle loop is a bypass mux, the leftover logic and one register set;
- the queue pointers and load decisions of all eight clients are made next to
  the packer, and the words reach one queue block per pair through a
  registered broadcast, with an output register at the pair's ``wr_*`` pins;
- ``sigma_delta`` forms its position sum with and without the wrap in
  parallel, and spreads the lane marks over three stages;
- client selects travel one-hot, and partition events only enable the
  incremented count in the status counters.

The ODU path grows from 9 to 13 register stages. A side-by-side Verilator run
of the old and new top, with random beats under the input rule, JC errors,
rule violations and a mid-run reset, matched every word stream, frequency word
and APB read (six configurations of 300,000 cycles). The testbench's residence
window moved by the four added cycles, and all ten runs pass.

.. list-table::
   :header-rows: 1

   * - Top, placed, slow corner
     - core_clk WNS / TNS (ns)
     - Failing endpoints
     - Flip-flops
   * - Before (previous RTL, solved outline)
     - -3.755 / -305.6
     - 246
     - 7,136
   * - After
     - +0.827 / 0
     - 0
     - 8,601

The extra flip-flops push the top's ``core_clk`` flops to 8,427, over eight
chains of 1,000, so the top gets a ninth ``core_clk`` chain and ``scan_in`` and
``scan_out`` become 30 bits. Nothing after placement was run.
