R15: closing run of release 1.2
===============================

R15 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 57d2d80. The stages from synthesis to the routed database were not built again: R14's build folder was copied into R15's, and since every input of those stages is byte-identical between 39e693c and 57d2d80, the flow's content stamps matched and make went straight to the ECO stage. The ECO, the GDS with seal ring and fill, sign-off, the own checks and the hand-off views then ran in R15. R16 rebuilds the same commit from an empty build folder (its own record).

The result is SIGNOFF PASS with all 29 checks passed::

   SIGNOFF PASS gomelo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's own checks only the one-trial power ratio fails, as in R12, so ``make signoff`` ends with exit status 2 after it has built and read back the views (read-back failures: 0).

ECO stage
---------

R14's ECO stopped three times on held clock nets that the router left without a wire. Two changes made it pass:

- The clock rule (doubled spacing at the default widths) is taken off all 1,493 tree nets before routing, instead of holding them as FIXED wires (84e2b0c). The script checks first that no rule widens a layer, and then that each re-encoded wire keeps every point and via. Both checks were seen to fail once in a scratch session on R14's routed database, the first with its comparison moved by one database unit and the second on a wire re-encoded without its last point. A net that the router still leaves without a wire gets a fresh incremental global route and one more detailed route. That retry did not act in R15 and is untested.
- A standard-cell output whose extracted net is above 85% of its Liberty capacitance limit at slow gets a buffer beside its driver (6f33aaf, 57d2d80). repair_design judges the net on placement estimates and had left an sg13g2_buf_1 at 304.5 fF against 300 fF in R14's ECO, which sign-off failed. The reading of the limits from the Liberty file stops the stage when none are found, which a run on another file showed.

From the log::

   ECO heavy net net16118: 304.3 fF on sg13g2_buf_1/X (limit 300 fF)
   ECO heavy net net15184: 281.3 fF on sg13g2_buf_1/X (limit 300 fF)
   ECO heavy net u_core.receive_word\[2\]: 282.9 fF on sg13g2_sdfrbpq_1/Q (limit 300 fF)
   ECO macro input buffers: 6
   ECO long wire buffers: 4
   [INFO RSZ-0032] Inserted 15 hold buffers.
   ECO nets touched: 65, wires removed: 29
   ECO nets whose clock rule was taken off: 1493
   ECO nets rerouted: 81, untouched among them: 16

repair_design added 11 buffers on 24 nets as well. The first detailed route took 191 s and left one antenna violation, which one diode and a second route of 180 s cleared, with 0 markers. Before the ECO the session saw 3 hold endpoints below margin, 24 slew, 18 capacitance and 5 fanout items, 17 of the slew and 17 of the capacitance items on pad pins that face the board. After it, setup and hold were at +0.18 and +0.05 ns and only the pad pins were left.

Before and after
----------------

R12 is the closing run of release 1.1. Both columns are read from the runs' sign-off reports, the power script (typical, OpenRCX parasitics), scripts/power_units.tcl on the same dumps, scripts/clock_report.tcl on the final database with the flow's extraction, and a scratch script that follows each clock from its pad through buffers, inverters and clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R15
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - Standard cells at full load
     - 30.47 mW
     - 25.74 mW
   * - one_trial (trial 0)
     - 18.39 mW, 0.603
     - 14.79 mW, 0.575
   * - one_trial_erasures (trial 2, 12 erasures)
     - 19.64 mW, 0.644
     - 15.83 mW, 0.615
   * - idle
     - 3.45 mW, 0.113
     - 2.28 mW, 0.089
   * - S with trial 0 / with trial 2
     - 13.71 / 13.98 mW
     - 10.44 / 10.72 mW
   * - T of trial 0 / trial 2
     - 4.68 / 5.65 mW
     - 4.35 / 5.10 mW
   * - clock power at full load (power script)
     - 8.86 mW
     - 5.90 mW
   * - Sign-off power on the workload
     - 66.5 mW (35.0 in the pads)
     - 61.6 mW (34.5 in the pads)
   * - core_clk tree: buffers and inverters, clock gates
     - 1,982 (1,522 sg13g2_buf_4, 217 sg13g2_buf_2, 216 inverters), 186
     - 1,216 (949 sg13g2_buf_2, 182 sg13g2_buf_4, 83 sg13g2_buf_8, 2 sg13g2_buf_16), 224
   * - rx_clk tree: buffers and inverters, clock gates
     - 199, 13
     - 196, 19
   * - spi_sck tree: buffers and inverters
     - 32
     - 19
   * - core_clk registers, insertion at slow / fast
     - 1.966 to 3.974 ns (spread 2.008) / 0.841 to 1.688 ns (0.847)
     - 2.152 to 3.232 ns (1.081) / 0.916 to 1.399 ns (0.483)
   * - core_clk macro clock pins at slow
     - 3.019 to 3.503 ns (0.484)
     - 2.468 to 2.735 ns (0.267)
   * - rx_clk registers at slow / fast
     - 1.776 to 2.891 ns (1.115) / 0.766 to 1.228 ns (0.462)
     - 1.988 to 2.892 ns (0.904) / 0.854 to 1.243 ns (0.389)
   * - spi_clk registers at slow / fast
     - 1.092 to 1.131 ns (0.040) / 0.456 to 0.474 ns (0.018)
     - 1.210 to 1.224 ns (0.014) / 0.513 to 0.521 ns (0.008)
   * - Setup, func and mbist, slow / typical / fast
     - +0.235 / +3.022 / +3.394 ns
     - +0.175 / +2.480 / +3.012 ns
   * - Hold, func and mbist, slow / typical / fast
     - +0.152 / +0.089 / +0.051 ns
     - +0.181 / +0.089 / +0.041 ns
   * - Setup (recovery), shift, slow / typical / fast
     - +3.205 / +4.890 / +5.870 ns
     - +2.998 / +4.753 / +5.762 ns
   * - Hold, shift, slow / typical / fast
     - +0.152 / +0.089 / +0.051 ns
     - +0.107 / +0.083 / +0.041 ns
   * - tx outputs, hold slow / typical / fast
     - +1.194 / +0.528 / +0.208 ns
     - +1.174 / +0.529 / +0.222 ns
   * - tx outputs, setup slow / typical / fast
     - +2.561 / +3.779 / +4.436 ns
     - +2.631 / +3.808 / +4.443 ns
   * - Clock pin slew, worst at typical
     - 110 ps
     - 97 ps
   * - rx_clk port register skew at slow
     - 0.373 ns
     - 0.230 ns
   * - Static IR drop, VDD / VSS
     - 0.30% / 0.30%
     - 0.28% / 0.24%
   * - Placed cells, cell area
     - 41,124, 644,446 um2
     - 39,577, 628,657 um2
   * - Wire, vias
     - 1.997 m, 277,121
     - 2.055 m, 274,435
   * - Flops behind clock gates
     - 92.4% of 4,668
     - 95.4% of 4,691

R12's clock figures for rx_clk and spi_clk, and its capture registers, come from a scratch copy of the clock report that finds the capture registers by their R12 names. In R12 the spi_mosi budget counted from the rising edge. In R15 it counts from the falling edge, and at typical and fast spi_mosi is the worst setup path of the chip.

S is the standard-cell power that does not belong to the enabled trial. With three trials the ratio is (S + T) / (S + 3T) to first order, and on R15's dumps the trial-2 run reaches 0.50 only with S at about 4.8 mW, the trial-0 run with S at about 6.3 mW. What is left of S works at the symbol rate whatever the number of trials. In the workload it is made of bank control 2.05, syndromes 1.71, the receive write path 1.21, the tx FIFO 1.07, the output stage 1.04, the rx link 0.79, the rx FIFO 0.67, the tx link 0.54, the sorter 0.51, pipeline control 0.41 and the clock trunks 0.45 mW.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup path
     - Worst hold path
   * - func and mbist, slow
     - +0.175 ns, trial 1 key equation, g_polynomial[11].correction_reg[3] to g_polynomial[7].lambda_reg[7]
     - +0.181 ns, error_bank0 address_q[2] to its A_ADDR[2]
   * - func and mbist, typical
     - +2.480 ns, spi_mosi to u_spi.shift_in[0]
     - +0.089 ns, error_bank0 address_q[2] to its A_ADDR[2]
   * - func and mbist, fast
     - +3.012 ns, spi_mosi to u_spi.shift_in[0]
     - +0.041 ns, error_bank1 address_q[6] to its A_ADDR[6]
   * - shift, slow / typical / fast
     - +2.998 / +4.753 / +5.762 ns, rst_n to the reset of u_output.word[9] (recovery)
     - +0.107 / +0.083 ns, u_rx_fifo.read_gray[0] to its read pointer synchronizer; +0.041 ns at fast as in func

The tx outputs' worst setup is tx_data[4] at every corner and their worst hold tx_data[0]. spi_mosi, timed again with scripts/port_slack.tcl and sign-off's parasitics of each corner, has +1.472 / +2.465 / +3.001 ns of setup and +25.807 / +25.448 / +25.254 ns of hold (slow / typical / fast).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: chains of 1,171, 1,171, 1,171 and 1,170 flops shifted in 1,212 cycles
   * - four-state reset
     - pass: control outputs known for 100 rx cycles after reset
   * - flops behind clock gates
     - pass: 95.4% of 4,691 (limit 85%)
   * - power ratios
     - fail, as listed in signoff/pending: full load 25.743 mW, one_trial 14.795 mW (0.575), one_trial_erasures 15.825 mW (0.615), limit 0.50; idle 2.284 mW (0.089, limit 0.15, pass); no SRAM enabled while idle; parasitics missing on 42 of 38,719 nets, all pad bond nets
   * - floorplan on the final layout
     - pass: core 1,090.56 x 1,455.30 um, 51.99% on the scan-mapped netlist; keep-out empty of cells, wires and grid; 64 pads in order; banks as planned; no signal on TopMetal2
   * - clock report, slow and fast
     - ran, figures above
   * - views
     - all built and read back, 0 failures

runs/r15_layout.png is the finished GDS with seal ring and fill.

Checked and left
----------------

The kit's antenna deck, run on R15's routed GDS with the credit for a protecting diode taken away (a stricter reading, since the kit's deck also counts a driver that only a higher metal joins), flags one net: two gate fingers of _42231_ (an sg13g2_a221oi_1 in trial 1's key equation) reach a cumulative ratio of 200.5 at Metal4, against 200. R14's routed database before its ECO gave the same. Sign-off's antenna check and the router's pass it, and the kit's own deck gives 0 markers on the same GDS, so it was left as it is.

After the run, ``signoff run signoff/gomelo.toml --release`` on the same build folder, with its own --out and 4 threads, gave::

   SIGNOFF FAIL gomelo (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The record check compared the figures with runs/signoff.csv and passed (17 of 17). At a release only the chip testbench counts for mutants, and it is fixed for this release, so mutant 4, which the extra testbench catches, survives there (signoff/pending, mutants_release).

Not run in R15: the synthesis to routing stages, taken from R14 as described above.
