Runs
====

Each row is one run of the flow, and the file of the same number beside this one is its record. Timing is at the slow corner with 5% derates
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
   * - r01
     - e84419c
     - client_pair
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 355,243 (cells, without macros)
   * - r02
     - 6685d5e
     - client_pair
     - detailed placement
     - +0.866 (core_clk)
     - 0
     - -
     - -
     - -
     - 722,767 (with macros)
   * - r02
     - 6685d5e
     - galium_gmp
     - detailed placement
     - -1.702 (core_clk)
     - -289.6
     - -
     - -
     - -
     - 4,937,090 (with blocks)
   * - r03
     - e5df1bd
     - client_pair
     - detailed placement
     - +0.888 (core_clk)
     - 0
     - -0.361 (tx_clk, ideal clocks)
     - -
     - -
     - 723,393 (with macros)
   * - r03
     - e5df1bd
     - galium_gmp
     - detailed placement
     - +0.827 (core_clk)
     - 0
     - +0.319 (core_clk, ideal clocks)
     - -
     - -
     - 5,059,552 (with blocks)
   * - r04
     - 729f549
     - client_pair
     - GDS, full sign-off
     - +0.948 (sign-off, func slow)
     - 0
     - +0.025 (sign-off, func fast)
     - 0
     - 0
     - 456,149 (standard cells)
   * - r05
     - 729f549
     - galium_gmp
     - clock tree; global route stopped
     - -8.00 (core_clk, after the tree)
     - -226.9
     - +0.03 (core_clk, fast)
     - 405,835
     - -
     - 947,003 (standard cells)
   * - r06
     - 46c0411
     - client_pair
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.892 (sign-off, func slow)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0
     - 460,050 (standard cells)
   * - r07
     - 9d03bfb
     - galium_gmp
     - GDS, full sign-off run
     - -0.448 (sign-off, func slow)
     - -1.096
     - +0.022 (flow, fast)
     - 0
     - 0 (router); sign-off DRC not finished
     - 1,004,648 (standard cells)
   * - r07
     - 30defd1
     - galium_gmp
     - GDS, sign-off without drc
     - -0.162 (sign-off, func slow)
     - -0.162
     - +0.018 (flow, fast)
     - 0
     - 0 (router); sign-off DRC not run
     - 1,015,779 (standard cells)
   * - r08
     - 1e1913e
     - client_pair
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.892 (sign-off, func slow)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 460,128 (standard cells)
   * - r08
     - 1e1913e
     - galium_gmp
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.217 (sign-off, func slow)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0
     - 1,020,954 (standard cells)
   * - r09
     - 5d0463b
     - galium_gmp
     - ECO to GDS, full sign-off (SIGNOFF PASS, kit's Liberty)
     - +0.094 (sign-off, func slow)
     - 0
     - +0.002 (sign-off, fast)
     - 0
     - 0
     - 1,021,244 (standard cells)
   * - r10
     - ca73246
     - client_pair
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.537 (sign-off, func slow)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 456,158 (standard cells)
   * - r10, attempt 1
     - a0c1b60
     - galium_gmp
     - global route, failed
     - +0.091 (tree)
     - 0
     - -
     - 5,597
     - -
     - -
   * - r10, attempt 2
     - 988521e with the word queues fenced above their pairs
     - galium_gmp
     - global placement, diverged
     - -
     - -
     - -
     - -
     - -
     - -
   * - r10, attempt 3
     - 988521e with place density 0.72
     - galium_gmp
     - global route, failed
     - -
     - -
     - -
     - 8,088
     - -
     - -
   * - r10, attempt 4
     - 988521e with the router's adjustments before placement
     - galium_gmp
     - global route, failed
     - -
     - -
     - -
     - 12,235
     - -
     - -
   * - r10, attempt 5
     - 988521e with Metal3 keeping 15% in reserve
     - galium_gmp
     - global route, failed
     - -
     - -
     - -
     - 856
     - -
     - -
   * - r10, attempt 6
     - a1bfb2e, plus the APB pins on the band's stretch of the west edge
     - galium_gmp
     - ECO, stopped in its antenna round at 137 violations
     - -3.183 (routed, before the ECO)
     - -
     - -
     - 0
     - 137 (stopped)
     - -
   * - r11, attempt 1
     - 8b864eb, from r10's routed top
     - galium_gmp
     - ECO, stopped by the router (DRT-1010 at the ports)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11, attempt 2
     - b8b2ff0
     - galium_gmp
     - ECO, stopped at 333,472 violations in the first iteration
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11, attempt 3
     - 3e375e2
     - galium_gmp
     - ECO routed clean, then stopped in its antenna round at 149
       violations; final stage of the clean route by hand
     - -0.084 (routed, flow report)
     - -
     - +0.034 (fast)
     - 0
     - 0 before the antenna round
     - -
   * - r12
     - 037a58a (partition)
     - client_pair
     - sign-off, SIGNOFF PASS, from an empty build folder
     - +0.537 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 456,158 (cells, without macros)
   * - r12
     - 05c280d
     - galium_gmp
     - sign-off, SIGNOFF FAIL on antenna, IR drop (VSS) and clock slew at
       the typical corner
     - +0.175 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 1,041,917 (cells, without partitions)
   * - r12, last stages
     - 928953c
     - galium_gmp
     - sign-off after the antenna and grid stages, SIGNOFF OPEN on antenna
       (3 nets), IR drop (VSS 1.32%) and clock slew at the typical corner
     - +0.136 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 1,042,435 (cells, without partitions)
   * - r13
     - ee5ff42
     - galium_gmp
     - ECO (running when the session ended); on the extracted wires after
       detailed routing, before the ECO
     - -3.088 (core_clk, flow's extraction)
     - -49.015
     - +0.016 (fast)
     - 0 (global routing)
     - 0 (router)
     - -
   * - r14
     - 2b1a261
     - client_pair
     - sign-off, SIGNOFF PASS, from an empty build folder
     - +0.537 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 456,158 (cells, without macros)
   * - r14
     - 2b1a261, antenna stage 6f6849b, last stage ef507dd
     - galium_gmp
     - sign-off, SIGNOFF PASS (30 checks) after the last stage; before it,
       SIGNOFF OPEN on one antenna net (210.45 against 200)
     - +0.143 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - 1,043,926 (cells, without partitions)
   * - r15
     - c36a735
     - client_pair
     - one ``make signoff`` from a clean checkout on an empty build folder:
       SIGNOFF PASS (30 checks), every own check passes
     - +0.537 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 456,158 (cells, without macros)
   * - r15
     - c36a735
     - galium_gmp
     - the same ``make signoff``: SIGNOFF PASS (31 checks), databases byte
       for byte those of run r14
     - +0.143 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - 1,043,926 (cells, without partitions)
   * - r16
     - 5a18833
     - client_pair
     - release 1.1's residence ECO on run r15's routed partition (340 cells
       added, 397 removed, 1,562 nets rerouted): SIGNOFF PASS (31 checks)
     - +0.549 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 452,867 (cells, without macros)
   * - r16
     - 5a18833
     - galium_gmp
     - release 1.0's top database with the 1.1 partition: SIGNOFF OPEN (29
       checks passed; frozen and its goals pending on a fault of the
       sign-off command)
     - +0.143 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - 1,043,926 (cells, without partitions)
   * - r17
     - 6a9d523
     - client_pair
     - release 1.1: one clean ``make signoff`` rebuilt release 1.0 and the
       ECO byte for byte (runs r15 and r16): SIGNOFF PASS (31 checks), and
       the release run passes
     - +0.549 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     - 452,867 (cells, without macros)
   * - r17
     - 6a9d523
     - galium_gmp
     - release 1.1's top in the same run: SIGNOFF OPEN (30 checks passed;
       frozen and its goals pending on a fault of the sign-off command),
       and the release run fails on those alone
     - +0.143 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - 1,043,926 (cells, without partitions)
   * - r18
     - 4b71912
     - client_pair
     - a clean ``make signoff`` on a machine about half as fast as run
       r17's: release 1.0's partition to GDS in about 35 minutes; the top
       can't reach sign-off within the session
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19
     - 249f41b
     - client_pair
     - release 1.1's ECO as a netlist patch on run r18's partition (74
       cells added, 0 removed, 679 nets rerouted): SIGNOFF PASS (31 checks,
       release run); the top not assembled
     - +0.541 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 457,000 (cells, without macros)
   * - r20
     - 57ed17a
     - client_pair
     - a clean ``make signoff`` of the netlist patch: release 1.0's
       partition and the ECO rebuilt byte for byte as runs r18 and r19;
       stopped by the end of the session in the top's release 1.0 stages
     - -
     - -
     - -
     - -
     - -
     - -
   * - r21
     - fbfcb94
     - galium_gmp
     - run r18's build folder taken up again with the sources of
       ``249f41b``: the top to GDS and assembled with the patched
       partition; the partition's release run passes; the top's sign-off
       fails setup on ``core_rst_n`` through the partition's views, and
       with the functional views of ``7e74c95`` is SIGNOFF OPEN on the tool
       rows alone once the record is renewed
     - +0.143 (sign-off, functional views); -0.472 (views of ``249f41b``)
     - 0 (functional views)
     - +0.027
     - 0
     - 0
     - 1,043,926 (top cells, without macros)
   * - r22
     - 0406cba
     - client_pair
     - a clean ``make signoff`` of the ten demap-path repairs: the partition
       routed to GDS with its views at the wider outline; sign-off on its
       databases passes everything but the mutants of that commit's bench
       and the record, with the die-area goal pending
     - +0.075 (final stage); +0.075 (sign-off)
     - 0
     - +0.060
     - 0
     - 0
     - 498,374 (cells, without macros)
   * - r22
     - 0406cba
     - galium_gmp
     - the same run: the top placed on the wider strip; global routing
       failed with congestion in the middle of the strip, which stopped
       the run
     - -
     - -
     - -0.291 (tree, before repair)
     - 142
     - -
     - -
   * - r23
     - 6145619
     - client_pair
     - the RTL of ``149c359`` (held superblock) laid out afresh at 12
       threads, the ECO stage run again with placement estimates; SIGNOFF
       PASS, 29 checks, record renewed
     - +0.109 (final stage); +0.109 (sign-off)
     - 0
     - +0.047
     - 0
     - 0
     - 497,385 (cells, without macros)
   * - r23
     - 6e6d495
     - galium_gmp
     - the same run: global routing of run r22's tree database without
       overflow at 10% Metal3 reserve; the top on the new partition
       stopped twice (tree-stage name lookup, a clock net routed 4.2 mm
       round) and was started again at 5% reserve with the clock-detour
       check, which stopped it after global routing (setup -91.8 ns after
       five antenna rounds)
     - +0.745 (global route of the tree database, before repair)
     - 0
     - -0.044 (same)
     - 0
     - -
     - -
   * - r24
     - a2f8f08
     - galium_gmp
     - run r23's top from the tree stage: balance window from the tree as
       built, hold repaired to 0.1 ns in the tree stage, global routing's
       diodes and repairs legalized with every other cell held; global
       routing without overflow, no antenna violation; detailed routing
       without violation after two antenna rounds (started again after a
       session stop); the ECO's legalization sends cells up to 879 um at
       the band's east end, so the layout is not expected to meet setup
     - +0.103 (global route); -1.379 (routed, before the ECO)
     - 0
     - +0.077 (global route, fast)
     - 0
     - -
     - 1,022,600 (cells after the tree, without macros)
   * - r25
     - 69fccf4
     - client_pair
     - both levels rebuilt from an empty build folder on a new machine; the
       partition to GDS and views, byte for byte run r23's, SIGNOFF PASS
       again (29 checks)
     - +0.109 (sign-off, func slow)
     - 0
     - +0.047 (sign-off, func fast)
     - 0
     - 0
     - 497,385 (standard cells)
   * - r25
     - ff509c4
     - galium_gmp
     - run r24's top again through detailed routing (no violation); the ECO
       takes out 1,074 of 4,084 delay cells with hold to spare before its
       repairs (two starts stopped on faults of the step, mended); a
       scratch copy keeps setup at +0.530 ns on placement estimates after
       the legalization; the ECO's routing and later stages not finished
       when recorded
     - -1.379 (routed, before the ECO); +0.530 (ECO legalization, placement
       estimates)
     - -15.532 (routed, before the ECO)
     - -0.033 (routed, fast, before the ECO)
     - 0
     - 0 (detailed routing)
     - 1,022,600 (cells after the tree, without macros)
   * - r26
     - 89d165f
     - client_pair
     - both levels rebuilt again from an empty build folder; the partition
       to GDS and views with run r23's sign-off figures, SIGNOFF PASS again
       (29 checks)
     - +0.109 (sign-off, func slow)
     - 0
     - +0.047 (sign-off, func fast)
     - 0
     - 0
     - 497,385 (standard cells)
   * - r26
     - 87daa85
     - galium_gmp
     - run r25's top again through detailed routing and the ECO's repairs,
       figure for figure; the ECO's routing of every signal net at 1,969
       violations after ten iterations, then stalled on one worker at
       1,592; later stages not run
     - -1.379 (routed, before the ECO); +0.263 (ECO repair estimate)
     - -15.532 (routed, before the ECO)
     - -0.033 (routed, fast, before the ECO); +0.080 (ECO repair estimate)
     - 0
     - 1,969 (ECO routing, ten iterations)
     - 1,022,600 (cells after the tree, without macros)
