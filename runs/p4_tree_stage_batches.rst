P4: release 1.2 batches judged at the tree stage
================================================

Release 1.2 cuts the standard-cell power that does not scale with the trials (S) at its causes, in two batches. The RTL stops clocking registers that do not change (commit 88ff858, reasons in the R12 power breakdown), and the tree stage rebuilds the core_clk tree (flow/clock_tree.tcl). As with P1 to P3, each batch was judged at the tree stage with scripts/power_ratios.sh (placement parasitics, typical corner, 4 threads) before any full run. Power is in mW. The clock columns come from scratch scripts that read the tree stage database at the slow corner with placement parasitics (insertion over all core_clk clock pins, and setup slack to core_clk registers after the tree stage's repair). Clock-pin slew is read at the typical corner, where sign-off allows 150 ps.

The four databases:

- A. R12's placement with R12's tree settings, rebuilt by the tree stage (ORFS do-cts in a scratch folder). This is the reference.
- B. R12's placement with the first version of the new tree (seven stages from the pad, eight loads a buffer, no balancing buffers after the stage).
- C. This release's RTL, through synthesis, placement and the tree stage of the build folder, with the same first version of the tree.
- D. As C, with the tree after review R4-1 and R4-2 (bc8db2d, 39e693c): leaves of at most seven loads within 140 um, a buffer under every gate, two sg13g2_buf_16 from the pad, rx_clk buffers 100 um apart, slew repair at 0.15 ns at the slow corner before and after legalization. This is the flow of the closing run R14.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - workload
     - 30.61
     - 27.24
     - 25.39
     - 25.96
   * - clock power at full load
     - 8.94
     - 5.72
     - 5.62
     - 6.21
   * - one_trial (ratio)
     - 18.44 (0.602)
     - 16.20 (0.595)
     - 14.52 (0.572)
     - 14.97 (0.577)
   * - one_trial_erasures (ratio)
     - 19.70 (0.644)
     - 17.35 (0.637)
     - 15.62 (0.615)
     - 16.01 (0.617)
   * - idle (ratio)
     - 3.455 (0.113)
     - 2.795 (0.103)
     - 2.133 (0.084)
     - 2.339 (0.090)
   * - core_clk tree cells
     - 1,982
     - 740
     - 749
     - 1,216
   * - core_clk insertion
     - 2.21 to 4.20 ns
     - 2.33 to 3.56 ns
     - 2.19 to 3.78 ns
     - 2.36 to 3.54 ns
   * - clock pins above 150 ps at typical
     - 0 (worst 122 ps)
     - 152 (worst 201 ps)
     - not read
     - 0 (worst 125 ps)
   * - worst core_clk setup slack
     - +0.58 ns
     - +0.33 ns
     - +0.55 ns
     - +0.34 ns
   * - hold buffers of the tree stage
     - 683
     - 541
     - 490
     - 463

The tree alone (A to B) took 36% off the clock power and 11% off full load, and moved the one-trial ratio only from 0.602 to 0.595, because the trials' own trees shrank as much as the rest. The RTL batch (B to C, on a new placement) took full load down by another 1.9 mW. The first tree left 152 clock pins above sign-off's slew limit, since a leaf of eight flops could span 300 um behind one sg13g2_buf_2 and a gate could drive eight flops itself (review R4-1). The fixed tree costs 0.6 mW of it back, and still draws 31% less clock power than A.

Measured by unit on C (scripts/power_units.tcl on each dump), S is 10.2 mW in one_trial and 10.5 mW in one_trial_erasures, against 13.7 and 14.0 in R12, and one trial is 4.3 (trial 0) to 5.1 mW (trial 2 at 12 erasures). The trial-2 run would need S at about 4.6 mW. What remains of S is mostly work at the symbol rate: the syndromes (1.65), bank control (1.95), the receive write path (1.18), the output stage (1.07), the FIFOs (1.71), the links (1.27) and the trunks (0.39).

Not judged at this stage: routing, extracted parasitics and sign-off, which are in the R14 record.
