R07: the scripted ECO stage on R06, through make signoff
=========================================================

R07 is R06's routed database after one round of the scripted ECO stage (flow/eco.tcl), run through ``make signoff BUILD=build/r06 ECO_PARASITICS=build/r06/signoff/gomelo/parasitics SIGNOFF_FLAGS=--record THREADS=8`` at commit c63a4ba. The ECO read the extracted parasitics of R06's own sign-off run, and the stages before it were up to date, so make went straight to the seal ring and fill, the sign-off run in all three modes and the own checks. The run wrote runs/signoff.csv anew.

Note that the ECO database was written by a draft of flow/eco.tcl from before its commit. That draft timed the repair against the flow's written 6_final.sdc rather than the flow SDC read again on the tree, put a sg13g2_dlygate4sd1_1 in front of every tx pad, and ended with a report that stopped with a Tcl error after the database had been written; the final report and GDS were then made by the commands of flow/eco.mk. The commands it logged up to write_db are the ones of the committed script. A fresh ``make signoff`` runs the committed script and will not give exactly this database.

ECO round
---------

.. list-table::
   :header-rows: 1

   * - Item (ECO session, slow and fast corners loaded)
     - Before
     - After
   * - Setup and hold endpoints below margin
     - 0 and 0
     - 0 and 0 (10 hold buffers)
   * - Slew violations (pads included)
     - 40
     - 19
   * - Capacitance violations (pads included)
     - 19
     - 19
   * - Nets rewired
     -
     - 97 touched, 41 unrouted and routed again; 0 router markers, 0 antenna violations

The round added 11 tx delay cells under dont_touch and 35 buffers from repair_design, took the fill cells out and put them back, and took the clock tree's non-default rules off before routing (on the reloaded database they gave about 2,500 Metal1 markers that the router could not clear). It ran 37 minutes on 4 threads.

Sign-off
--------

::

   SIGNOFF FAIL gomelo (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R06
     - R07
   * - lock, design, size, structure, equiv, rtl, crossings, bench, coverage, mutants, gatesim, goals
     - pass
     - pass
   * - placement, macros, grid, antenna, routing, power, ir, parasitics, corners
     - pass
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass
     - pass
   * - lvs
     - no GDS
     - pass
   * - drc
     - no GDS
     - pass (838 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted)
   * - slack
     - tx hold -0.116 ns, 11 of 12 outputs
     - tx hold -0.006 ns, 2 of 12 outputs (tx_fail and one more)
   * - electrical
     - slew on 23 pins, capacitance on 2 (slow)
     - slew on 5 pins, capacitance on 1 (slow)

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
   * - func, mbist
     - +0.404 / +3.140 / +3.611
     - +0.119 / +0.074 / -0.006
   * - shift
     - +2.396 / +4.451 / +5.637
     - +0.119 / +0.074 / -0.006

The worst register paths behind these figures (the slack table also counts port, gating and recovery checks):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup path
     - Worst hold path
   * - func and mbist, slow
     - +0.404 ns, trial 2 key equation, select_high_lambda[0] to a correction register of g_polynomial[15]
     - +0.119 ns, u_mbist.bist_address[4] to recv_bank2 A_BIST_ADDR[4]
   * - func and mbist, typical
     - +3.140 ns, u_spi.request_address[5] to u_registers.code_length[0]
     - +0.074 ns, u_mbist.bist_address[2] to recv_bank5 A_BIST_ADDR[2]
   * - func and mbist, fast
     - +3.611 ns, trial 0 key equation window[5][3] to scan_lockup_0_0
     - +0.048 ns, recv_bank0 data_q[1] to its A_DIN[1]; -0.006 ns on the tx_fail output
   * - shift, slow / typical / fast
     - +3.893 / +5.281 / +6.048 ns, rst_n to u_registers.response_data[0]
     - as in func, and -0.006 ns on the tx_fail output at fast

The static drop is 4.6 mV (0.39%) on VDD, fed only at the pads, against 1.6%. Total power at typical is 75.2 mW on the sign-off workload. The clock-pin slew is 134 ps at typical (limit 150), and the port registers lie within 1.13 ns of their mean. The layout holds 40,949 placed cells, 58.4% of the core. The two failing checks had no pending rows when the run started, so the verdict is FAIL. The rows written since (signoff/pending) carry the figures, and the same results would read OPEN.

Remaining misses
----------------

* Hold at the fast corner on tx_fail and one other tx output, by 6 ps. The sd1 delay cell gives about 0.09 ns where about 0.12 was needed. The committed ECO script uses sg13g2_dlygate4sd3_1, and the tree stage now keeps its own delay cells under dont_touch.
* Slew on five SRAM BIST inputs (A_BIST_ADDR[3] of recv_bank1 at 1.03 ns against 0.60 at slow). Their nets reach three banks through diodes that the legalizer put far from their pins.
* Capacitance on recv_bank5's A_DOUT[4] (131 fF against 64), the net lengthened by a diode legalized 140 um from its flop. From the next run the flow takes such diodes out again (853 of 1,008 end more than 30 um from their pin on R06's tree database).
* One-trial power, 0.633 of full load (limit 0.50), and the CODE_LENGTH fault of the run length_stop, both listed in signoff/pending.

Own checks
----------

The own checks ran on R07's final database. They were run once by hand while sign-off was running, and again by make signoff.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 25 MHz, final netlist
     - pass: chains of 1,159, 1,158, 1,159 and 1,158 flops shifted in 1,200 cycles
   * - four-state reset
     - pass: control outputs known for 100 rx cycles after reset
   * - flops behind clock gates
     - pass: 91.3% of 4,641 (limit 85%)
   * - power ratios (typical, OpenRCX parasitics)
     - idle 0.118 (pass), one trial 0.633 (fail, limit 0.50), full load 36.56 mW; no SRAM enabled while idle
   * - known misses
     - length_stop fails as listed
   * - floorplan on the final layout
     - pass: core 1,090.56 x 1,455.30 um at 51.97% on the scan-mapped netlist, 58.0% as placed; keep-out empty of cells, wires and grid; pads on their sides; banks as planned; no signal on TopMetal2

Clock arrival at the slow corner from the clock report, with the flow's extracted parasitics:

::

   rx port registers (rx_clk)              13 pins  insertion 1.985 to 2.050 ns, mean 2.010, spread 0.065 ns
   tx port registers (rx_clk)              11 pins  insertion 1.834 to 2.059 ns, mean 1.882, spread 0.225 ns
   SPI port registers (spi_clk)            23 pins  insertion 0.932 to 0.947 ns, mean 0.941, spread 0.015 ns
   macro clock pins (core_clk)              8 pins  insertion 2.681 to 2.946 ns, mean 2.784, spread 0.265 ns
   capture registers (core_clk)           160 pins  insertion 2.814 to 3.087 ns, mean 2.939, spread 0.273 ns
   all core_clk registers                4218 pins  insertion 1.645 to 3.551 ns, mean 2.834, spread 1.905 ns

A second ECO round
------------------

A second round of the committed script on R07's database, with R07's own extraction, was run as a trial and not signed off. Sign-off's slack, electrical, routing and antenna checks on the result (``--only``, build folder r08-partial) found every slew miss gone, the SRAM BIST pins among them, no router marker and no antenna violation. The tx hold miss (-0.006 ns) and the capacitance on recv_bank5's A_DOUT[4] (130.8 fF) stayed. The script adds a tx delay cell only where a pad has none, and it does not move diodes. Both need a change to the script: a tx delay sized from the sign-off slack, and far diodes on macro nets taken out before the repair.
