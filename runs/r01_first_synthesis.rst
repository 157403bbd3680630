First synthesis
===============

This run sized the design. Both levels were synthesized by ``flow/synth.tcl``
(Yosys, flattened, ABC mapping for delay against the slow 1.08 V 125 C
library, flip-flops keeping their RTL names) from the RTL at commit
``e84419c``.

The partition came out far above the planned 16,000 cells, with four event
slots a client and with two:

.. code-block:: text

       25436 6.68E+05 cells          (PTP_SLOTS = 4)
       24730 6.57E+05 cells          (PTP_SLOTS = 2)
        3444                         flip-flops (PTP_SLOTS = 2)

The cell counts include about 2,000 single buffers that ABC leaves behind and
the floorplan stage removes. The read side of one client alone is about 6,000
cells, half of its area in flip-flops (the six-slot correction window, the
block decoder and the delayed phase-interpolator word). We set ``PTP_SLOTS``
to 2, the legal value that comes nearest the planned 16,000.

The top's own logic came to 36,731 cells including 7,739 ABC buffers, with
about 7,140 flip-flops. The plan's 3,800 flip-flops left out the 1,536 status
counter bits of the register map, the per-client JC and loop-filter state and
the nine-stage 128-bit data path.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - Limit at synthesis
   * - ``client_pair``
     - 16,000
     - 24,730
     - 1,073 core_clk, 2,371 tx_clk
     - 48,000
   * - ``galium_gmp`` (own logic)
     - 12,000
     - 36,731 (28,992 without ABC buffers)
     - 6,962 core_clk, 174 apb_clk
     - 36,000

Two consequences were taken into the design. A partition's 1,073 core_clk
flip-flops no longer fit one scan chain of at most 1,000, so the partition has
five chains (two on ``core_clk``, three on ``tx_clk``) and the top eight
``core_clk`` chains and one ``apb_clk`` chain. The top's band had to be about
twice as high as planned, which the floorplan now solves together with the
partition outline and the 6:1 ratio.
