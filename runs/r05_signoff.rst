R05 sign-off run
================

This is the first complete sign-off run of the chip, on R05's routed database (6_final.odb of commit 37ef95e's flow) and on its GDS after seal ring and fill (scripts/finish_gds.py, commit 57780f3). It ran as ``signoff run signoff/gomelo.toml -j 6 --record`` in all three modes (func, mbist, shift) at the slow, typical and fast corners, and took 85 minutes, most of it in DRC. It also wrote the first runs/signoff.csv.

Verdict
-------

::

   SIGNOFF FAIL gomelo (not signed off): 23 passed; failed: routing, slack, clocks, electrical, sdc;
   open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
     - 28,855 logic cells of 60,000; the final netlist equals the synthesized one with scan_en and test_mode at 0
   * - bench, coverage, gatesim, goals
     - pass
     - every bench run on the RTL and on the synthesized and final netlists (three random starts and all ones each), MBIST over SPI included; latency 533, codeword spacing 300
   * - mutants
     - open
     - 25 of 30 (bar 26), listed in signoff/pending
   * - placement, macros, grid, antenna, lvs, drc
     - pass
     - 838 DRC markers lie inside the kit's pad cells where a bond pad meets its I/O cell; sign-off does not count them
   * - power, ir
     - pass
     - 68.2 mW in all at typical (cells 29.8, macros 4.0, pads 34.5); static drop 4.2 mV (0.35%) on VDD and 0.33% on VSS, fed only at the six pads of each rail, against 1.6%
   * - parasitics, corners, constrained, exceptions
     - pass
     -
   * - routing
     - fail
     - 42 signal ports on TopMetal2 of their bond pads
   * - slack
     - fail
     - see below
   * - clocks
     - fail
     - one clock pin at 151.6 ps slew (limit 150, typical); spi port registers 1.77 ns from the mean of the shift clock's port registers
   * - electrical
     - fail
     - two clock-tree roots at 16 loads; slew and capacitance on 11 pins at the slow corner
   * - sdc
     - fail
     - rx, spi and scan budgets shifted by the clock tree's insertion delay

Worst slack by mode and corner
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func, mbist
     - slow
     - -18.50 (scan_in to a chain head); -0.58 on the gating check of recv_bank5's input gate
     - +0.091
   * - func, mbist
     - typical
     - -16.28 (scan_in)
     - +0.044
   * - func, mbist
     - fast
     - -15.06 (scan_in)
     - -0.098 (tx_data[5] against tx_clk, 11 of 12 tx outputs)
   * - shift
     - slow
     - +3.89
     - -0.953 (u_spi.request_data[10] to u_registers.erasures[10]/D, 47 endpoints)
   * - shift
     - typical
     - +5.25
     - -0.607
   * - shift
     - fast
     - +6.04
     - -0.417 (and the tx outputs as in func)

Diagnosis
---------

The setup failures in func and mbist are the scan inputs. Their 20 ns tester budget was timed against core_clk through the scan inputs of the chain heads, which scan_en = 0 deselects. The one functional setup miss is a clock-gate enable in the memory controller (-0.58 ns): an inv_1 drove 307 fF with a 1.57 ns edge, which the flow's repair left because its capacitance limit had no margin for sign-off's maximum RC (1.12 times the rules' capacitance).

The tx hold miss is the one the flow could not judge. The forwarded clock leaves through three tree buffers while the data comes through the whole rx_clk tree and a flop, and with two corners loaded the flow mixes the forwarded clock's latency. Sign-off, with one corner at a time, finds the data 0.1 ns early at the fast corner.

In shift mode the tester's clock drives all three clock pins, so the functional crossings from spi_clk to core_clk are timed as one clock. The spi tree is about 1.7 ns shorter than the core tree, and the D-pin hold checks of the capture flops stand although scan_en deselects D, because the kit's Liberty gives that check no condition. The flow repairs hold only with its own constraints, where these paths are asynchronous.

The sdc failures come from the port budgets. At pads, sign-off counts a budget from the clock pin's edge, and our SDCs counted it from the mean arrival at the registers, which moved every rx, spi and scan budget by the insertion delay (rx_data at 1.88 ns instead of 0 for the minimum). The same mean in shift mode mixed the spi registers with the core's.

The routing failure is the ports. place_bondpad put each signal port on TopMetal2 over its bond pad, and TopMetal2 carries power only.

The congestion map of the flow's final report shows the trial field and the channel above the receive banks as the busiest areas, with no global-route overflow.

.. image:: r05_congestion.png

What follows
------------

R06 carries the fixes into the flow: a split of every clock net above 8 loads after the tree, a delay cell in front of each tx pad, hold repair in shift mode in a session of its own, budgets counted from the clock pins, three tester clocks in shift mode, a setup false path from scan_in in func and mbist with the equivalence check as its proof, slew and capacitance repair with 20% margin, data nets kept to 6 loads so that the router's antenna diodes stay within the limit of 8, and signal ports moved to TopMetal1 of their bond pads. It also adds the diodes at the SRAM pins and the decap that the kit's notes ask for. What still misses after that is for the scripted ECO stage on the routed database.

Not checked by this run: the ratios of idle and one-trial power (scripts/power_ratios.sh, run separately on the same database, see signoff/pending) and the project's other own checks, which ``make signoff`` runs after sign-off.
