R10: make signoff with the tree-stage fixes of R08
==================================================

R10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 7dd5625 with an empty build folder. It carries the fixes of R08's misses made at their cause (commits f1ff852 and 7dd5625): the tx delay cells are tied to their supplies before they are locked, the synchroniser entry names the acknowledge flop as the netlist does, leaf clock nets that span more than 400 um are split, tree buffers with a slow load above 0.18 ns become sg13g2_buf_8 and a far group of clock loads gets a repeater, and scan chains end on flops at their clock's usual gate depth. The run took 3 h 10 min: synthesis to the tree 15 minutes, global route 8, detailed route 56, the ECO 23, sign-off 65, then the own checks and the views.

Flow and ECO
------------

Global routing had no overflow and the detailed route ended with 0 markers. The tree stage split 21 clock nets (51 buffers), upsized 29 tree buffers and put one repeater on the rx_clk net that R09 had left at 182 ps. Chain 3 now ends on ``u_core.trial[2].u_trial.u_key_equation.select_high_correction[1]`` (two clock gates deep, as the other chain ends) in place of ``u_core.u_tx_fifo.write_binary[3]`` (no gate). The ECO saw 0 setup and 15 hold endpoints below margin, 26 slew and 18 capacitance violations (pads included), touched 98 nets and rerouted 127, 29 of them untouched nets that the router moved, with the 496 nets of the clock rules held as fixed wires.

Sign-off
--------

::

   SIGNOFF FAIL gomelo (not signed off): 27 passed; failed: slack; open: rtl;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R08
     - R10
   * - clocks
     - fail: 15 pins over 150 ps at typical (worst 223 ps); shift port skew 1.365 ns (limit 1.2)
     - pass: worst clock pin 148 ps at typical, shift port skew 0.86 ns at slow
   * - grid, ir
     - fail: 22 supply pins on no net
     - pass: IR 0.335% on VDD and 0.307% on VSS (limit 1.6%)
   * - crossings
     - fail: acknowledge under another name
     - pass
   * - slack
     - pass: setup +0.138 ns, hold +0.039 ns
     - fail: setup -0.029 ns and hold -0.031 ns at slow, one endpoint each
   * - rtl
     - fail: 886 registers of the trial decoders
     - the same 886 registers, open under its pending row
   * - drc, lvs, electrical, power and every other check
     - pass
     - pass (DRC 3,776 s; power 66.2 mW on the workload)

Both slack misses are at the slow corner and pass at typical and fast. The setup miss runs from ``u_core.u_banks.recv_bank4.read_data[1]`` through an sg13g2_o21ai_1 with 106 fF of wire (1.39 ns) to ``u_core.u_output.word[0]``. The hold miss is a scan hop from ``u_core.u_mbist.check_pending[2]`` to the scan input of ``recv_bank4.read_data[7]``, whose clock arrives 3.1 ns after the launch clock. Both sit behind the recv_bank4 leaf gate, an sg13g2_slgcp_1 that drives 133 fF of clock wire at 0.84 ns of slew at slow, so that its registers are clocked about 5.2 ns after the clock pad.

Causes and fixes
----------------

The ECO had passed both paths in its own view: it read the flow's nominal extraction at the slow and the fast corner alike, while sign-off scales capacitance by 1.12 at slow and 0.88 at fast. With the same scaling (commit 047acc3), the ECO on R10's routed database sees setup at -0.03 ns and 22 hold endpoints below margin before repair, as sign-off does. That ECO repaired setup by pin swaps and one resize to +0.052 ns in its own view, but sign-off read the rerouted path at -0.065 ns, since the repaired nets were estimated from placement in place of their routed wires. The ECO's setup margin is therefore 0.15 ns (commit 201f5b6). Both ECO trials are in the table below; neither is in R10's own result.

The rtl miss is caused in synthesis. The check fails the same way on the synthesized database of R09, so no layout step causes it. Synthesis folded the array omega_term into two 64-bit words, whose flop names match other elements of the RTL, and merged ``select_high_window[0]`` with ``select_low_window[0]``, which have the same next state. Mapping the arrays to flops before synthesis and keeping the key equation flops apart (commit 8742e39) makes the check pass on a synthesized database: every register proved but one, which rests on 64 random runs of 20,000 cycles with no difference. That change gives 36,414 synthesized cells against 34,676.

.. list-table::
   :header-rows: 1

   * - ECO on R10's routed database
     - ECO view before repair
     - ECO view after repair
     - Sign-off timing checks on the result
   * - R10 (nominal extraction at both corners)
     - setup +0.40 ns, hold -0.28 ns
     - setup +0.40 ns, hold +0.05 ns
     - setup -0.029 ns, hold -0.031 ns at slow
   * - capacitance scaled by corner, setup margin 0.05 ns
     - setup -0.03 ns, hold -0.34 ns
     - setup +0.05 ns, hold +0.05 ns
     - setup -0.065 ns at slow (2 endpoints); hold, clocks and electrical pass
   * - capacitance scaled by corner, setup margin 0.15 ns
     - setup -0.03 ns, hold -0.34 ns
     - setup +0.21 ns, hold +0.05 ns
     - see the run table

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass: four chains of 1,161 flops shifted in 1,202 cycles
   * - four-state reset
     - pass
   * - flops behind clock gates
     - pass: 92.3% of 4,652 (limit 85%)
   * - power ratios (typical, OpenRCX parasitics)
     - full load 30.00 mW, idle 0.113 (pass), one_trial 0.613 and one_trial_erasures 0.652 (fail, limit 0.50); no SRAM enabled while idle
   * - floorplan on the final layout
     - pass: 51.46% of the core on the scan-mapped netlist, 56.68% as placed; keep-out empty; pads and banks as planned

The layout holds 40,058 placed cells. The die is 4,020,876 um2, inside the goal of 4,021,000.

Not checked in this run: the synthesis change for the rtl check and the ECO changes, which came after it and need the next full run.
