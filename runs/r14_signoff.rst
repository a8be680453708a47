R14: closing run of release 1.2, stopped at the ECO stage
=========================================================

R14 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 39e693c with an empty build folder. Synthesis to the routed database ran once without a stop: 35,456 cells at synthesis (4,926 scan flops), 39,604 placed standard cells without fill, no global-route overflow, and 0 detailed-route markers after 45 minutes of routing. The tree stage rebuilt the core_clk tree (1,216 cells for 4,275 clock pins, insertion 2.36 to 3.54 ns at slow with placement parasitics), see the P4 record.

The ECO stage stopped with ``ECO left unrouted nets``. Three fixes were pulled into the clone, and the ECO ran again after each (the earlier stages were not redone, since their inputs did not change): c7589a2 lets a held net that gets a diode be rerouted, 2fa06de takes the clock rule off touched nets (none had one), and f3248f7 routes again, without their rule, the held nets the router had left without a wire. The log of the last try names them::

   ECO held net left without a wire, routed again without its rule: clktree_net_58218269
   ECO held net left without a wire, routed again without its rule: clktree_net_72818415
   ECO held net left without a wire, routed again without its rule: clktree_net_48418171
   [WARNING ODB-0232] Net clktree_net_58218269 is not routed.
   Error: eco.tcl, 420 ECO left unrouted nets

The router rips up three held core_clk leaf nets and does not route them again. In the last try the antenna round had just put 11 diodes on 4 nets, and the router read 28 more guides in the route after it than in the first; whether the three nets were among those four was not checked, so the cause is not known. The ECO of 84e2b0c no longer holds any net: it takes the clock rule off every net instead, and R15 continues from R14's routed database with it (R15 record). No ECO database, GDS or sign-off of a final database exists for R14 itself, and its own checks and views did not run.

Sign-off of the routed database before the ECO
----------------------------------------------

To have figures, sign-off ran on the base 6_final.odb of R14 with every check but drc, lvs (no GDS with fill), frozen and the project checks::

   SIGNOFF FAIL gomelo (not signed off): 25 passed; failed: slack, electrical

The two failures are what the ECO stage repairs: hold at fast is -0.008 ns on recv_bank0 A_REN (2 of 10,014 endpoints), seven SRAM A_BIST_EN pins reach 1.20 ns of slew against 1.0, and one pin drives 304 fF against 300. Everything else passed, gatesim, rtl, equiv, crossings, clocks, mutants (26 of 30 and 14 of 20 with the extra testbench), power and ir among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (final database)
     - R14 (routed, before the ECO)
   * - Setup at slow, func
     - +0.235 ns
     - +0.175 ns
   * - Hold at fast, func
     - +0.051 ns
     - -0.008 ns (ECO not run)
   * - tx hold slow / typ / fast
     - +1.194 / +0.528 / +0.208 ns
     - +1.174 / +0.529 / +0.222 ns
   * - tx setup at slow
     - +2.561 ns
     - +2.631 ns
   * - spi_mosi setup slow / typ / fast (falling-edge budget)
     - not timed so
     - +1.473 / +2.465 / +3.001 ns (hold +25.3 ns or more)
   * - Clock pin slew at typical
     - 110 ps
     - 97 ps
   * - rx_clk port register skew at slow
     - 0.373 ns
     - 0.230 ns
   * - IR drop VDD / VSS
     - 0.30% / 0.30%
     - 0.27% / 0.24%
   * - Sign-off power on the workload
     - 66.5 mW
     - 61.6 mW
   * - Standard cells at full load (power script, extracted, typical)
     - 30.47 mW
     - 25.74 mW
   * - clock power at full load
     - 8.86 mW
     - 5.89 mW
   * - one_trial, one_trial_erasures, idle ratios
     - 0.603, 0.644, 0.113
     - 0.575, 0.615, 0.089
   * - S / T (trial 0, trial 2)
     - 13.7-14.0 / 4.7, 5.7 mW
     - 10.4-10.8 / 4.3, 5.1 mW

The MOSI slacks are scripts/port_slack.tcl with sign-off's extracted parasitics of each corner. S and T are scripts/power_units.tcl on each dump of the power script. runs/r14_layout.png is the routed GDS before the ECO, without seal ring and fill.

Not run: the ECO, fill and seal ring, DRC, LVS, the record check, the own checks other than the power script, the clock report and the views.
