R11: the closing run with the synthesis and ECO fixes
=====================================================

R11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 7835968 with an empty build folder. Once the flow had written its final database, the make was stopped and the clone fast-forwarded to 201f5b6, and ``make signoff`` went on from the ECO stage: the commits in between change only flow/eco.mk and flow/eco.tcl, which no earlier stage reads, so by the content stamps of flow/flow.mk a run at 201f5b6 rebuilds the same stages. Against R10 it adds the synthesis that keeps one register per array element and the key equation selects apart (8742e39), and the ECO that times each corner with the kit's corner capacitance (047acc3) and repairs setup to 0.15 ns (201f5b6). The run took about 3 h 40 min to the end of sign-off: synthesis to the tree 13 minutes, global route 9, detailed route 56, the ECO 63 (its first detailed route alone 35), sign-off 77 (DRC alone 67), then the own checks and the views.

Flow and ECO
------------

Synthesis gave 36,414 cells (R10: 34,676; sign-off counts 36,384 and 34,646) and 4,656 scan flops in four chains of 1,164, with 12 lockup latches. Global routing had no overflow and the detailed route ended with 0 markers. The tree stage split 22 clock nets (58 buffers) and upsized 24 tree buffers, and no clock load needed a repeater. In the ECO's view with corner capacitance the worst setup slack was +0.17 ns at slow before repair, so setup needed no repair, and 8 hold endpoints below margin were repaired. The ECO touched 100 nets and rerouted 121, 21 of them untouched nets that the router moved, with the 498 nets of the clock rules held as fixed wires.

Sign-off
--------

::

   SIGNOFF FAIL gomelo (not signed off): 26 passed; failed: routing, lvs, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - R11
   * - slack
     - fail: setup -0.029 ns and hold -0.031 ns at slow
     - pass at every mode and corner: setup +0.158 ns (func, mbist) and +3.821 ns (shift) at slow, hold +0.031 ns at typical, tx outputs +0.212 ns of hold at fast
   * - rtl
     - fail (open): 886 registers of the trial decoders
     - pass: every register proved but ``trial[2]`` root_found, which rests on 64 random runs of 20,000 cycles with no difference
   * - electrical
     - pass
     - fail at slow: 4 pins of one net at 2.66 ns of slew (limit 2.507)
   * - routing, lvs
     - pass
     - fail: one short on Metal2 between net18595 and spi_sck_core at (658.08, 1582.14) um, which LVS also finds
   * - clocks
     - pass (worst clock pin 148 ps)
     - pass (worst clock pin 143 ps at typical, shift port skew 0.63 ns at slow)
   * - every other check
     - pass
     - pass (DRC 4,023 s; IR 0.309% on VDD and 0.300% on VSS; power 66.6 mW on the workload)

The worst paths per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup path
     - Worst hold path
   * - func and mbist, slow
     - +0.158 ns, u_output.skid_count[2] to u_tx_fifo.full
     - +0.046 ns, u_mbist.bist_address[3] to error_bank0 A_BIST_ADDR[3]
   * - func and mbist, typical
     - +2.980 ns, u_spi.request_address[5] to u_registers.erasures[8]
     - +0.031 ns, the same hold path
   * - func and mbist, fast
     - +3.356 ns, u_registers.erasures[7] to scan_lockup_1_0
     - +0.050 ns, the same hold path
   * - shift, slow / typical / fast
     - +3.821 / +5.259 / +6.046 ns, rst_n to u_registers.response_data[0]
     - +0.046 / +0.031 / +0.050 ns, the same hold path

Causes of the misses
--------------------

The slew miss is the net ``_08335_``: an sg13g2_nand3_1 at (690, 992) um drives three loads of recv_bank1 about 450 um away, at (737 to 741, 569 to 592) um. The ECO saw the load pins at 2.73 ns before its repair, but repair_design judges slew at the driver, whose own output is inside the limit, so the net stayed as it was. The ECO now gives every net whose worst load is above 2.0 ns an sg13g2_buf_4 beside its driver (commit after R11). Run as the ECO stage on R11's routed database in a copy of its build folder, this buffered two nets, and sign-off's electrical check alone on that database passed, 28 of 28 items. The routing and LVS checks were not run on it.

The short joins net18595, the output of the hold buffer hold18596 that the ECO placed at (667, 1582) um, and spi_sck_core, the clock net from the spi_sck pad, whose wire the ECO held fixed under its non-default rule. The router ended its two passes with 0 markers, so it did not see the overlap, a 0.2 x 0.29 um piece on Metal2. The cause is not found. One explanation that fits is that the router takes the fixed wire at the default width, while the net's rule widens it. R08 and R10 had no such short with the same scheme. It is listed in signoff/pending.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass: four chains of 1,164 flops shifted in 1,205 cycles
   * - four-state reset
     - pass
   * - flops behind clock gates
     - pass: 92.4% of 4,668 (limit 85%)
   * - power ratios (typical, OpenRCX parasitics)
     - full load 30.62 mW, idle 0.113 (pass), one_trial 0.605 and one_trial_erasures 0.646 (fail, limit 0.50); no SRAM enabled while idle
   * - floorplan on the final layout
     - pass: 52.13% of the core on the scan-mapped netlist, 57.26% as placed

make signoff then built the hand-off views from the ECO database, and every view was read back without a failure. The die is 4,020,876 um2, inside the goal of 4,021,000. CI (.ci/run from a clean clone of commit c888551 with an empty HOME, its own install step included) passed in 1,091 s while R11 was running on the same machine.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
     - R11
   * - Setup at slow, func
     - +0.138 ns
     - -0.029 ns
     - +0.158 ns
   * - Hold, worst of all corners
     - +0.039 ns (fast)
     - -0.031 ns (slow)
     - +0.031 ns (typical)
   * - Hold at fast, tx outputs
     - +0.075 ns
     - +0.109 ns
     - +0.212 ns
   * - Clock pin slew at typical, worst
     - 223 ps
     - 148 ps
     - 143 ps
   * - Shift port skew at slow
     - 1.365 ns
     - 0.86 ns
     - 0.63 ns
   * - IR drop, VDD / VSS
     - not run
     - 0.335% / 0.307%
     - 0.309% / 0.300%
   * - Sign-off power on the workload
     - 66.1 mW
     - 66.2 mW
     - 66.6 mW
   * - Synthesized cells / placed cells
     - 34,646 / 40,042
     - 34,646 / 40,058
     - 36,384 / 41,277
   * - Checks failed in sign-off
     - rtl, crossings, grid, ir, clocks
     - slack (rtl open)
     - electrical, routing, lvs

Not checked in this run: the ECO's long-wire buffers (tried only as above) and the buffer that the tree stage now puts behind a slow clock gate (commit c888551), which came after R11 started.
