R12: the closing run, SIGNOFF PASS
==================================

R12 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 6f05667 with an empty build folder, run once from synthesis to the hand-off views without a stop. Against R11 it adds the buffer that the tree stage puts beside a slow clock gate (c888551), the ECO's buffers on long wires behind small drivers (954381a) and the ECO's restore of the held clock wires (6f05667). The run took 1 h 34 min to the end of the views: synthesis to the tree 7 minutes, global route 3, detailed route 25, the ECO 21, sign-off 32 (DRC 1,895 s), the own checks 4 and the views 2. It ran beside a CI try on the same machine.

Flow and ECO
------------

Synthesis gave 36,414 cells (sign-off counts 36,384), the same netlist size as R11, and 4,656 scan flops in four chains of 1,164 with 12 lockup latches. The tree stage split 22 clock nets (58 buffers), upsized 24 tree buffers, put a buffer beside 8 clock gates with slow outputs and needed no clock repeater. Global routing had no overflow on any layer (Metal2 35.3% used, Metal3 26.5%), and the detailed route ended with 0 markers.

The ECO read the design with the kit's corner capacitance at slow and fast. Before repair it found 0 setup and 6 hold endpoints below margin, 31 slew, 17 capacitance and 3 fanout items (pads included). It added 7 buffers at SRAM inputs and 2 on long wires, repaired hold to 0 endpoints below margin, and left 17 slew and 17 capacitance items, all on pad pins that face the board (sign-off holds those to the pads' delay tables). It touched 100 nets, held the 506 nets of the clock rules as fixed wires, and routed in two passes (one antenna round) to 0 markers and 0 antenna violations. The router wrote none of the held wires back changed (``ECO held nets changed by the router and restored: 0``), so the restore that 6f05667 added did not act in this run. 137 nets were rerouted, 37 of them untouched nets that the router moved.

Sign-off
--------

::

   SIGNOFF PASS gomelo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

After the run, ``signoff run signoff/gomelo.toml --release`` on the same build folder, with its own --out, gave ``SIGNOFF PASS gomelo: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check comparing the figures with runs/signoff.csv (17 of 17).

Every check passed: lock, design, size, structure, bench, antenna, equiv, crossings, placement, coverage, grid, parasitics, electrical, corners, slack, macros, power, clocks, constrained, sdc, exceptions, routing, gatesim, ir, lvs, mutants, rtl, drc and goals. Notes that sign-off printed with them: rtl and equiv compare with scan_en and test_mode at 0 and leave the four scan outputs out, and one of 15,012 rtl compare points (``trial[2]`` root_found) rests on 20,000 random cycles rather than a proof; mutants passes with 8 survivors, listed in doc/verification.rst; DRC does not count 838 markers inside the kit's pad cells, where a bond pad meets its I/O cell; LVS and DRC treat the SRAMs, pads and pad fillers as black boxes; power takes its activity from a run without cell delays, so glitch power is left out; IR leaves out the pads' own current and IOVDD and IOVSS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R12
   * - Setup, slow / typical / fast, func and mbist
     - +0.235 / +3.022 / +3.394 ns
   * - Setup, slow / typical / fast, shift
     - +3.205 / +4.890 / +5.870 ns
   * - Hold, slow / typical / fast, every mode
     - +0.152 / +0.089 / +0.051 ns
   * - tx outputs against tx_clk, slow / typical / fast
     - hold +1.194 / +0.528 / +0.208 ns, setup +2.561 / +3.779 / +4.436 ns
   * - Clock pin slew, worst at typical
     - 110 ps (limit 150), recv_bank4 capture_pending
   * - Port register skew, rx_clk at slow
     - 0.373 ns (limit 0.5)
   * - Static IR drop, fed at the pads
     - 0.30% on VDD (3.55 mV), 0.30% on VSS (3.57 mV)
   * - Power on the workload, typical
     - 66.5 mW (35.0 mW of it in the pads)
   * - Placed cells, cell area, wire
     - 41,124 cells, 644,446 um2, 1.997 m of wire, 277,121 vias

The worst paths per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup path
     - Worst hold path
   * - func and mbist, slow
     - +0.235 ns, u_spi.request_address[5] to u_registers.code_length[5]
     - +0.152 ns, u_tx_link.g_stamp[0].value[10] to the scan input of u_tx_link.push_index[1]
   * - func and mbist, typical
     - +3.022 ns, u_spi.request_address[5] to u_registers.erasures[8]
     - +0.089 ns, u_tx_link.g_stamp[1].value[5] to the scan input of g_stamp[3].value[5]
   * - func and mbist, fast
     - +3.394 ns, u_registers.erasures[7] to scan_lockup_1_0
     - +0.051 ns, recv_bank5 data_q[3] to its A_DIN[3]
   * - shift, slow / typical / fast
     - +3.205 / +4.890 / +5.870 ns, rst_n to the reset of a trial 1 error_value register (recovery)
     - +0.152 / +0.089 / +0.051 ns, the same hold paths as in func

The tx outputs have a delay cell each in front of the pad, placed by the tree stage. At fast their worst hold is +0.208 ns (tx_valid), against the +0.05 ns that the closing work asked for.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass: four chains of 1,164 flops shifted in 1,205 cycles
   * - four-state reset
     - pass: control outputs known for 100 rx cycles after reset
   * - flops behind clock gates
     - pass: 92.4% of 4,668 flops and lockup latches (4,656 scan flops and 12 latches; limit 85%)
   * - power ratios (typical, OpenRCX parasitics)
     - fail, as listed in signoff/pending: full load 30.47 mW, one_trial 18.39 mW (0.603), one_trial_erasures 19.64 mW (0.644), limit 0.50; idle 3.45 mW (0.113, limit 0.15, pass); no SRAM enabled while idle; parasitics missing on 303 of 40,030 nets
   * - floorplan on the final layout
     - pass: core 1,090.56 x 1,455.30 um, 52.13% on the scan-mapped netlist, 57.11% as placed; keep-out empty of cells, wires and grid; 64 pads in order; banks as planned; no signal on TopMetal2

make signoff then built the hand-off views from the ECO database (GDS, LEF, Liberty at three corners, each written in its own session, netlists, SPEF at three corners, SDC by mode, pad table and scan chains), and every view was read back without a failure. The make ends with exit status 1 because of the one failing own check.

Clock arrival from the clock report, slow and fast corners:

::

   slow  tx port registers (rx_clk)   11 pins  insertion 2.507 to 2.805 ns, spread 0.299 ns
   slow  macro clock pins (core_clk)   8 pins  insertion 3.019 to 3.503 ns, spread 0.484 ns
   slow  all core_clk registers     4243 pins  insertion 1.966 to 3.974 ns, spread 2.008 ns
   fast  tx port registers (rx_clk)   11 pins  insertion 1.055 to 1.181 ns, spread 0.126 ns
   fast  all core_clk registers     4243 pins  insertion 0.841 to 1.688 ns, spread 0.847 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R11
     - R12
   * - Sign-off verdict
     - FAIL, 27 passed (slack, electrical)
     - FAIL, 26 passed (electrical, routing, lvs)
     - PASS, 29 passed
   * - Setup at slow, func
     - +0.404 ns
     - +0.158 ns
     - +0.235 ns
   * - Hold, worst of all corners
     - -0.006 ns (fast, tx outputs)
     - +0.031 ns (typical)
     - +0.051 ns (fast)
   * - Hold at fast, tx outputs
     - -0.006 ns
     - +0.212 ns
     - +0.208 ns
   * - Electrical items over their limit at slow
     - 5 slew, 1 capacitance
     - 4 slew (one net)
     - 0
   * - Router markers / shorts found by sign-off
     - 0 / 0
     - 0 / 1
     - 0 / 0
   * - Clock pin slew at typical, worst
     - 134 ps
     - 143 ps
     - 110 ps
   * - Static IR drop on VDD
     - 0.39%
     - 0.309%
     - 0.30%
   * - Sign-off power on the workload
     - 75.2 mW
     - 66.6 mW
     - 66.5 mW
   * - One-trial power ratio, trial 0 / trial 2 with 12 erasures
     - 0.633 / not run
     - 0.605 / 0.646
     - 0.603 / 0.644
   * - Placed cells
     - 40,949
     - 41,277
     - 41,124

What failed or went unchecked
-----------------------------

* The one-trial power ratio, 0.603 and 0.644 against 0.50, is the one miss. It stays in signoff/pending after the three attempts P1 to P3.
* The cause of R11's Metal2 short is still not known. R12's router changed none of the held wires, and no short appeared, so the restore that 6f05667 added is untested on a case where it acts. The R11 record's guess that the router takes a held wire narrower than its rule does not hold: the tree's rule on R12's tree database keeps the layers' default widths and doubles only the spacing (Metal2 0.20 um wide at 0.42 um spacing), and the OpenROAD router source reads every wire of the database at the layer's default width.
* The mutant survivors and the one rtl compare point that rests on random cycles are as sign-off lists them above.
