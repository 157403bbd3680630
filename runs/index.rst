Runs
====

Each row is one run of the flow. Timing is at the slow corner with 5% derates
and the specification's uncertainties; before the clock tree it uses ideal
clocks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01 <r01_first_synthesis>`
     - e84419c
     - client_pair
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 355,243 (cells, without macros)
   * - :doc:`r02 <r02_first_placement>`
     - 6685d5e
     - client_pair
     - detailed placement
     - +0.866 (core_clk)
     - 0
     - -
     - -
     - -
     - 722,767 (with macros)
   * - :doc:`r02 <r02_first_placement>`
     - 6685d5e
     - galium_gmp
     - detailed placement
     - -1.702 (core_clk)
     - -289.6
     - -
     - -
     - -
     - 4,937,090 (with blocks)
