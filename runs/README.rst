Runs
====

Each flow run that decided something has a record here, and each full sign-off run has one of its own (R05 sign-off, R06, R07, R08, R10, R11, R12, R13, R14, R15, R16, R17, and R19 with R20). P1 to P4 are power attempts judged at the tree stage, T4 a sizing run at four trials, and T5 the first build of the four-trial RTL on main. Figures are from the run's own reports at the slow corner (1.08 V, 125 C) with 0.2 ns setup uncertainty and 5% derates, unless the table says otherwise. Before the clock tree the clocks are ideal, and the macros' timing rests on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (placed)
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Area / utilization
     - Decided
   * - R01
     - a99d4e1
     - detailed placement
     - 41,906
     - -1.22
     - -197.4
     - not repaired
     - not run
     - not run
     - 766,157 um2 / 54%
     - three trials instead of four (R01 trials)
   * - R02
     - 3273abb
     - detailed placement
     - 34,259
     - 0.00 (worst +0.50)
     - 0.00
     - -0.58 (SRAM data pin, before repair)
     - not run
     - not run
     - 774,832 um2 / 43% on R01's outline
     - three trials meet placed timing (R02 probe)
   * - R03
     - c6e7bca
     - detailed routing, stopped after 11 passes
     - 37,689
     - 0.00 (worst +0.20 at global route)
     - 0.00
     - repaired by the flow (733 hold buffers)
     - 0
     - about 500 router markers, not converging
     - 59% after the tree and repair
     - bank channels and no Metal2-4 over banks (R03 record)
   * - R04
     - 043466e
     - global route, routing stopped after the first pass
     - 37,689
     - 0.00 (worst +0.17)
     - 0.00
     - repaired by the flow
     - 0
     - not run
     - 59%
     - restitched chains pass crossings (R04/R05 record)
   * - R05
     - 37ef95e
     - detailed routing, finish, GDS
     - 37,695
     - 0.00 (ORFS final report)
     - 0.00
     - 11 misses in the flow's two-corner report
     - 0
     - 0 router markers
     - 57% after the tree and repair
     - first full sign-off run (R05 sign-off record)
   * - R06
     - f875d84
     - make signoff from synthesis, GDS by hand
     - 40,870
     - +0.404 (sign-off)
     - 0.00
     - -0.116 (tx outputs, fast corner, sign-off)
     - 0
     - 0 router markers; DRC and LVS not run (no GDS)
     - 58.4%
     - flow fixes of the R05 sign-off hold (R06 record)
   * - R07
     - c63a4ba
     - R06 after the ECO stage, make signoff
     - 40,949
     - +0.404 (sign-off)
     - 0.00
     - -0.006 (2 tx outputs, fast corner, sign-off)
     - 0
     - 0 router markers, DRC and LVS clean
     - 58.4%
     - the database before the closing work (R07 record)
   * - P1
     - 145a20f (RTL), 3acc6ca (flow)
     - clock tree, power at the tree stage
     - 39,577 (after the tree)
     - +0.27 (flow, after the tree)
     - 0.00
     - repaired by the flow
     - not run
     - not run
     - as R07
     - sorter and skid gates: one trial 0.604 (P1 record)
   * - P2
     - P1 with leaf buffers
     - clock tree, power at the tree stage
     - 39,615 (after the tree)
     - +0.20 (flow, after the tree)
     - 0.00
     - repaired by the flow
     - not run
     - not run
     - as R07
     - small leaf buffers lower power but raise the ratios (P2 record)
   * - P3
     - e3bdd5e
     - clock tree, power at the tree stage
     - 38,734 (after the tree)
     - +0.34 (flow, after the tree)
     - 0.00
     - repaired by the flow
     - not run
     - not run
     - as R07
     - tree of sg13g2_buf_4: full load 29.7 mW against 35.3 (P3 record)
   * - P4
     - 88ff858 (RTL), 39e693c (tree)
     - clock tree, power at the tree stage
     - 39,882 (after the tree, D)
     - +0.34 (core_clk, flow, after the tree, D)
     - 0.00
     - repaired by the flow
     - not run
     - not run
     - as R07
     - clocking only registers that change and a tree of seven loads a buffer: full load 25.96 mW, one trial 0.577 and 0.617 (P4 record)
   * - T4
     - 88ff858 with TRIALS = 4
     - clock tree, power at the tree stage
     - 47,196 (after the tree)
     - +0.02 (tx_fail), +0.81 core_clk (flow, after the tree)
     - 0.00
     - repaired by the flow
     - not run
     - not run
     - 1,170.72 x 1,561.14 um core / 56% after the tree
     - four trials would give 0.482 and 0.516; main keeps three (T4 record)
   * - T5
     - 73007d9 (four trials on main)
     - clock tree; global routing stopped (GRT-0116 after repair)
     - 47,553 (after the tree)
     - +0.325 (func, slow, one corner, scripts/tree_stage_paths.tcl)
     - 0.00
     - not repaired
     - 0 at the first route; congestion after repair
     - not run
     - 1,170.72 x 1,561.14 um core / 56% after the tree
     - trial 3 alone on the full-load words bounds every single-trial case (0.520), trial 2 next (0.518); they become the power script's one-trial runs; S target 9.25 mW (T5 record)
   * - R08
     - e3bdd5e, ECO from ff95204
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 40,042
     - +0.138 (sign-off)
     - 0.00
     - +0.039 (sign-off); tx outputs +0.075 at fast
     - 0
     - 0 router markers, DRC and LVS clean
     - 56.6% as placed
     - closing run: SIGNOFF FAIL on rtl, crossings, grid, ir, clocks (R08 record)
   * - R09
     - 45b2eab
     - global route (make flow-grt)
     - not counted
     - +0.34 (flow, after the tree)
     - 0.00
     - repaired by the flow
     - 0
     - not run
     - as R08
     - the tree-stage fixes of R08's misses hold through global routing (R08 record)
   * - R10
     - 7dd5625
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 40,058
     - -0.029 (sign-off, slow)
     - -0.029
     - -0.031 (sign-off, slow, one scan hop)
     - 0
     - 0 router markers, DRC and LVS clean
     - 57.0% as placed
     - clocks, grid, ir and crossings pass; SIGNOFF FAIL on slack, rtl open (R10 record)
   * - R11
     - 7835968, ECO from 201f5b6
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 41,277
     - +0.158 (sign-off)
     - 0.00
     - +0.031 (sign-off, typical); tx outputs +0.212 at fast
     - 0
     - 0 router markers, DRC clean; sign-off finds one Metal2 short, which fails routing and LVS
     - 57.6% as placed
     - slack and rtl pass; SIGNOFF FAIL on electrical (one net), routing and lvs (one short) (R11 record)
   * - R12
     - 6f05667
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 41,124
     - +0.235 (sign-off)
     - 0.00
     - +0.051 (sign-off, fast); tx outputs +0.208 at fast
     - 0
     - 0 router markers, DRC and LVS clean
     - 57.1% as placed
     - SIGNOFF PASS, 29 checks; the own power-ratio check fails as listed (R12 record)
   * - R13
     - 94b9225 (release 1.1)
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 41,124
     - +0.235 (sign-off)
     - 0.00
     - +0.051 (sign-off, fast)
     - 0
     - 0 router markers, DRC and LVS clean
     - 57.1% as placed
     - a rebuild at the release commit gives R12's databases bit for bit (R13 record)
   * - R14
     - 39e693c, ECO tries to f3248f7
     - make signoff from a clean checkout, stopped at the ECO stage
     - 39,604 (routed, before the ECO)
     - +0.175 (sign-off of the routed database)
     - 0.00
     - -0.008 at fast before the ECO
     - 0
     - 0 router markers; the ECO left three held clock nets unrouted
     - 56.4% as placed
     - release 1.2's flow routes clean; the ECO must not hold the clock rule nets (R14 record)
   * - R15
     - 57d2d80 (stages to routing from R14)
     - ECO, GDS, sign-off, own checks, views
     - 39,577
     - +0.175 (sign-off)
     - 0.00
     - +0.041 (sign-off, fast); tx outputs +0.222 at fast
     - 0
     - 0 router markers, DRC and LVS clean
     - 56.5% as placed
     - SIGNOFF PASS, 29 checks; full load 25.74 mW, one trial 0.575 and 0.615 (R15 record)
   * - R16
     - 57d2d80
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 39,577
     - +0.175 (sign-off)
     - 0.00
     - +0.041 (sign-off, fast)
     - 0
     - 0 router markers, DRC and LVS clean
     - 56.5% as placed
     - an empty build folder gives R15's databases bit for bit (R16 record)
   * - R17
     - 5a50320 (flow), a01d523 (ECO), 716f88c (sign-off)
     - make signoff from a clean checkout, GDS, sign-off, own checks; views written afterwards from its build folder (R17 views record)
     - 49,848
     - +0.159 (sign-off, rx_clk at 8.84 ns)
     - 0.00
     - +0.010 (sign-off, fast); tx outputs +0.101 at fast
     - 0
     - 0 router markers, DRC and LVS clean
     - 57.8% as placed
     - closing run of release 2.0 (R17 record)
   * - R19
     - bdd38ac
     - make signoff from a clean checkout, GDS, sign-off, own checks, views
     - 49,848
     - +0.157 (sign-off)
     - 0.00
     - +0.015 (sign-off, fast); tx outputs +0.095 at fast
     - 0
     - 0 router markers, DRC and LVS clean; TopMetal2 space check 0
     - 57.8% as placed
     - core ring 5 um apart, for the kit's recommended rule TM2.bR (R19 record)
   * - R20
     - 050ead9, flow at 4 threads
     - finished GDS, no sign-off
     - not read
     - not read
     - not read
     - not read
     - not read
     - TopMetal2 space check 2 (the core ring); the kit's deck 0
     - not read
     - release 2.0's ring has the two TM2.bR violations, and the kit's deck does not see them (R19 record)


RTL freeze
----------

The RTL was frozen at commit c6e7bca. R05, R06 and R07 are built from it, R08 from the RTL with the two changes below, and the floorplan is fixed by its synthesized netlist (R06 synthesis: 36,202 standard cells, of them 28,855 logic cells and 4,820 flops). At the freeze the die was 1,831 x 2,196 um. The core ran from (370.08, 366.66) to (1,460.64, 1,821.96) um, 1,090.56 um wide and 1,455.30 um tall (aspect 1.33), and the scan-mapped cells filled 51.96% of it. Release 2.0 moved to a 1,911 x 2,302 um die with four trials (73007d9). A later RTL change needs a reason from a report, a review or a failing test, and its record names that reason. Five changes came after the freeze, each followed by a new mutant draw and coverage run (doc/verification.rst). The first three were reviewed (doc/design_review.rst, R3 and R4), and the last two have had no review of their own:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 3acc6ca
     - CODE_LENGTH is offered to the rx side with an acknowledge
     - the directed run length_stop failed: two writes while rx_clk was stopped were lost
   * - 145a20f
     - the sorter, the skid buffer of the output stage and the tx release stamps are gated by their writes
     - R07's power breakdown (runs/r07_power_breakdown.rst): these registers were clocked far more often than they changed
   * - 88ff858, 58b33d8
     - registers that load on an event are clocked only on it (rx link, link counters, count synchronizers, byte-wise SRAM capture and write data, output stage, pipeline delay line)
     - R12's power breakdown (runs/r12_power_breakdown.rst): registers clocked on 75 to 100% of cycles that changed on 0 to 0.6% of them, in the part of the power that does not scale with the trials
   * - 73007d9
     - four trials, erasing 0, 4, 8 and 12 positions
     - one-trial power of release 1.2 (R15): 0.575 and 0.615 of full load against 0.50
   * - 7bb346d, 5a50320
     - skid buffer of 32 words, K starts spaced by max(160, n + 12), link counters on a synchronized rx datapath reset, tx and link event flops on the pad reset
     - four faults at the pads of the four-trial chip, each caught by a chip testbench check that fails at 44bae4f (5b7067a)
