R19: core ring 5 um apart
=========================

R19 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit bdd38ac, with an empty build folder. bdd38ac changes one input of the layout against release 2.0: the VDD and VSS rings of the core ring, 10 um wide on TopMetal1 and TopMetal2, are 5 um apart instead of 3 um (flow/pdn.tcl). On TopMetal2 the two rings had run side by side, 3 um apart, along the whole north and south sides of the core, which breaks the kit's recommended rule TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, the space is at least 5.0 um. The ring now takes 30 um outside the core instead of 28 um, within the 50 um that the floorplan keeps for it, so the die, the core, the pads and the banks stay where they were.

R20 is the same make target at commit 050ead9 (release 2.0's files), in its own build folder, with the flow at four threads (FLOW_THREADS=4), run beside R19 up to the finished GDS only. It is not a rebuild of R17, which ran at eight threads, and it was made to have release 2.0's ring in a GDS of this machine.

The TopMetal2 space check
-------------------------

scripts/topmetal2_space.py (doc/verification.rst, Checks outside the testbench) on the three GDS files:

.. list-table::
   :header-rows: 1

   * - GDS
     - Result
   * - R20, routed (6_final.gds, before the ECO)
     - FAIL, 2 violations: space 3.00 um over 1,200.72 um at (955.44, 350.16) and at (955.44, 1,944.30)
   * - R20, finished (seal ring and fill)
     - FAIL, the same 2 violations
   * - R19, finished
     - PASS, 0 violations (206 TopMetal2 shapes, 199 wide parts, no space under 5.0 um over more than 50.0 um)

The two places are the middle of the 3 um gap between the rings on the south and north sides. The kit's deck (run_drc.py, table topmetal2, recommended rules on) passed R20's routed GDS with no TM2.bR marker in 75 s, which shows the deck's blind spot for two wide lines side by side.

Flow
----

The floorplan and its grid are the only stage inputs that changed, so every stage ran. Global routing met every layer with no overflow at 16.50% of the resources. Detailed routing ended with 0 violations. The route stage took 48 min (2,879 s) and the whole run 1 h 43 min from synthesis to the finished GDS, against about 50 min for R17; R20's four-thread flow, a 75 s deck run and the check's own runs shared the machine during it, and the stage's time was not looked into further. The ECO stage read the flow's extraction and buffered one SRAM data output above 85% of its bus limit (recv_bank3 A_DOUT[7], 76.0 fF against 64 fF), 17 SRAM inputs for slew, and added 17 hold buffers; it rerouted 227 nets. The flow's own reports still show the scan hop at -3.72 ns (R17 record, The scan hop), which sign-off times with its own bound.

Results
-------

The sign-off run of make signoff::

   SIGNOFF PASS gomelo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no lock beside it. ``signoff run --only lock`` in the repository's own checkout at b0eb646 (bdd38ac and the TopMetal2 space check) then passed it, 2 of 2 items. The DRC check took 78 min. The 838 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are the same kind as R17's and are not counted by sign-off.

``signoff run --release`` on R19's database, started in the repository's checkout at 8c64fde (d01ab82, which changed only the two TopMetal2 scripts, landed while it ran), then gave::

   SIGNOFF PASS gomelo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 17 of 17 items against runs/signoff.csv. Its DRC took 24 min, with the note that the kit's extra rules were not run for a release of over 10,000 cells; the make signoff run above ran them and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 2.0)
     - R19
   * - Placed cells, cell area, utilization
     - 49,848, 787,981 um2, 57.8%
     - 49,848, 788,036 um2, 57.8%
   * - Setup, func, slow corner
     - +0.159 ns
     - +0.157 ns (beta_n1[7] to trial 3 key equation)
   * - Setup, shift, slow corner
     - +3.49 ns
     - +3.51 ns
   * - Hold, worst of all modes and corners
     - +0.010 ns (fast)
     - +0.015 ns (fast, erasures[12] to a trial 2 key equation scan input)
   * - tx outputs, setup slow / typical / fast
     - +0.844 / +2.307 / +3.107 ns
     - +0.856 / +2.313 / +3.111 ns
   * - tx outputs, hold slow / typical / fast
     - +0.880 / +0.344 / +0.101 ns
     - +0.861 / +0.334 / +0.095 ns
   * - Wire length, vias, router markers
     - 2.37 m, 329,870, 0
     - 2.374 m, 329,955, 0
   * - Static IR drop, VDD and VSS
     - 0.31%, 0.32%
     - 0.31% (3.68 mV), 0.32% (3.81 mV)
   * - Sign-off power on the workload (typical)
     - 68.0 mW (34.8 in the pads, 4.4 in the SRAMs)
     - 68.0 mW (34.8 in the pads, 4.4 in the SRAMs)
   * - DRC, LVS, antenna, electrical
     - clean
     - clean

Mutants caught 26 of 30 over all modules and 15 of 20 in control logic, and the twelve bench runs covered 99.44% of lines and 98.00% of branches, as for R17.

scripts/port_slack.tcl with sign-off's SPEF of each corner on R19: spi_mosi setup +2.456 / +3.038 / +3.375 ns and hold +25.342 / +25.195 / +25.118 ns (slow / typical / fast); the rx inputs setup +1.499 ns (slow, rx_data[2]) and hold +0.128 ns (fast, rx_sof).

Own checks
----------

make signoff ran the own checks of bdd38ac on the final database. Scan shift passes on all four chains (1,455, 1,455, 1,455 and 1,454 flops, 1,496 shift cycles), the four-state reset check passes, 96.2% of 5,826 flops sit behind a clock gate, and the floorplan check passes (53.20% of the core scan-mapped, bank channel 183.62 um, no signal on TopMetal2). The power script fails on the one-trial limit, as signoff/pending lists::

   run                      cells mW     seq mW    comb mW   clock mW  macros mW    pads mW  annotated   ratio  limit result
   workload                   32.459     17.058      7.771      7.630      5.832     39.220      99.3%   1.000      -   PASS
   trial3_alone_workload      17.324      8.782      3.765      4.778      4.244     39.305      99.3%   0.534   0.50   FAIL
   trial2_alone_workload      17.183      8.672      3.711      4.800      4.284     38.764      99.3%   0.529   0.50   FAIL
   idle                        2.594      0.850      0.022      1.722      0.000     14.037      99.3%   0.080   0.15   PASS

The TopMetal2 space check came after bdd38ac, so make signoff did not run it; it was run by hand on R19's finished GDS (above) and passed.

make signoff then wrote the hand-off views from R19's build folder and read every one of them back with 0 failures (GDS of 57 layers and 303 cells, 1,911.0 x 2,302.0 um). It ended with an error because the power script had failed.
