First placement at both levels
==============================

The first pass of the flow took both levels through floorplan, scan flop
replacement, power grid and global and detailed placement, with ideal clocks,
5% derates and the specification's uncertainties at the slow corner. The
partition was placed first and its abstract and Liberty views written, one
corner a session, for the top.

.. image:: r02_client_pair_place.png

.. image:: r02_galium_gmp_place.png

The partition met timing with margin. Its worst ``core_clk`` path runs from
the event tagger's byte index into a slot entry:

.. code-block:: text

   Startpoint: client[0].u_lane.u_event_tagger.index[4]_reg
   Endpoint: client[0].u_lane.u_event_slots.entry[0][27]_reg
                                        0.866   slack (MET)

The top missed ``core_clk`` by 1.7 ns. The word packer's per-client leftover
registers had been pulled along the 5.4 mm band toward their clients' word
queues, so the one-cycle context loop crossed the band twice through chains of
16x buffers:

.. code-block:: text

   Startpoint: packed_client[0]_reg
   Endpoint: u_packer.gen_client[4].leftover[23]_reg
     5    0.258    1.667    1.266    1.874 ^ _49088_/Y (sg13g2_nor2_2)
     ...
                                       -1.702   slack (VIOLATED)
   Placed core_clk: WNS -1.702 ns, TNS -289.627 ns, 410 failing endpoints

The fix is in the RTL: the context loops stay at the centre and the packed
words reach the queues through registered broadcast stages. The one ``apb_clk``
miss came from a combinational ``apb_penable`` to ``apb_pready`` path, which
was taken out again.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization at floorplan
     - core_clk WNS / TNS (ns)
     - tx_clk WNS (ns)
     - apb_clk WNS (ns)
   * - ``client_pair``
     - 1,334.4 x 784.5
     - 52.4%
     - +0.866 / 0
     - +6.147
     - n/a
   * - ``galium_gmp``
     - 5,427.8 x 971.5 (5.6:1)
     - 57.7%
     - -1.702 / -289.6
     - +7.491
     - -1.082

Not run: clock trees, routing, hold, sign-off timing. The strip came out at
5.6:1 because the partition outline was solved at a fixed aspect; the next
floorplan solves the three sizes together.
