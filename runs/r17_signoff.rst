R17: closing run of release 2.0
===============================

R17 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 5a50320, the four-trial RTL with the mends of release 2.0 and rx_clk and tx_clk timed at 8.84 ns. The flow stages from synthesis to the routed database ran on 5a50320's files. The clone was brought up to a01d523 before the ECO stage began, so the ECO ran with the SRAM-output rule of that commit (below). Sign-off then ran three times on the same GDS and database, each time with the constraints and configuration of the clone as it stood:

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Files
     - Verdict
   * - first (make signoff)
     - cbfdc5c
     - SIGNOFF FAIL: slack (one scan hop, below) and mutants (the pending row that the mutants now make redundant was still read)
   * - second (stopped)
     - 2dc452a
     - constrained failed on the same hop, set free but unbounded; stopped before DRC
   * - third
     - 716f88c
     - SIGNOFF PASS, all 29 checks passed

The first sign-off and the own checks of make signoff ran on the database as built. The first attempt of R17 at 7bb346d stopped in the placed database's checks with one unconstrained endpoint in shift mode (``u_core.u_reset.u_rx_hold_sync.meta$_DFF_PN0_/D``, the new synchronizer's input, which test mode took from rst_n). 5a50320 holds that input low in test mode, and the run was started again.

Flow
----

The clock tree's double-spacing rule is now taken off before global routing (flow/global_route_prep.tcl, 1,850 nets), which was T5's stop. Global routing met every layer with no overflow at 16.5% of the resources, and its repair added 93 buffers and 51 hold buffers. The flow's own report then shows one setup endpoint at -3.85 ns, the scan hop discussed below, which its repair could not move. Detailed routing took 20 min 27 s on 8 threads and ended with 0 violations. From synthesis to the GDS with seal ring and fill the run took about 50 minutes.

The ECO stage read the flow's extraction. It buffered two SRAM data outputs above 85% of their bus limit of 64 fF, both of recv_bank3 (A_DOUT[6] at 72.3 fF and A_DOUT[7] at 89.1 fF), 14 SRAM inputs for slew, and added 47 hold buffers::

   ECO heavy net u_core.u_banks.recv_bank3.macro_data\[6\]: 72.3 fF on RM_IHPSG13_1P_256x16_c2_bm_bist/A_DOUT[6] (limit 64 fF)
   ECO heavy net u_core.u_banks.recv_bank3.macro_data\[7\]: 89.1 fF on RM_IHPSG13_1P_256x16_c2_bm_bist/A_DOUT[7] (limit 64 fF)
   ECO macro output buffers: 2
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO nets rerouted: 214, untouched among them: 54

The SRAM-output rule came from a scratch build of main's four-trial RTL at 8.84 ns, whose sign-off failed electrical on recv_bank3's A_DOUT[7] at 67.68 fF against 64 fF. Its ECO had skipped macro drivers. On that build's routed database the new rule listed six SRAM outputs (54.9 to 67.7 fF) and buffered them.

The scan hop
------------

The first sign-off failed setup in func and mbist at every corner on one endpoint, -3.718 ns at slow::

   fail setup/func/slow_1p08V_125C: -3.7176 ns (at least 0), scan_lockup_0_1/Q to u_core.u_spi.shift_in[20]$_DFFE_PN0N_/SCD; 1 of 12415 endpoints miss, by 3.718 ns in all

The chain stitching of this netlist hops from an rx_clk lockup latch to the scan input of an spi_clk flop. With rx_clk at 8.84 ns against spi_clk at 50 ns the two clocks have no common period, and the scan input's setup check, which the kit's Liberty gives no condition, lands on an edge pair 3.8 us into the waveform. No functional path joins the two clocks (the crossings check lists none), and scan_en = 0 deselects the scan input in these modes. A setup false path (2dc452a) left the hop unbounded, which the constrained check failed. 716f88c bounds it as the other crossings of func and mbist are bounded, set_max_delay 7.5 with clock latency ignored and hold set free. Shift mode times the hop on one tester clock. Neither file is read by a layout step, so the database stands. The flow's own constraints (flow/gomelo_flow.sdc) still time the hop as a plain setup path, so the flow's reports at global route and in the ECO show it at -3.85 and -3.72 ns.

Results
-------

The third sign-off run::

   SIGNOFF PASS gomelo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 53 minutes on 8 threads, most of it in DRC, which ran beside the other checks, and wrote runs/signoff.csv. ``signoff run --release`` on the same database with the files of 518efe2 (no --only, nothing pending among sign-off's items) then gave::

   SIGNOFF PASS gomelo: 30 passed; not applicable: frozen, rebuilt, levels, faults


Figures from the third sign-off, unless marked. Power, IR drop and the extracted parasitics come from sign-off's own tools.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (release 1.2, three trials)
     - R17 (release 2.0, four trials)
   * - Synthesized cells, logic cells without buffers and ties
     - 35,498
     - 45,129, 36,148
   * - Placed cells (tree, repair, diodes, fill aside)
     - 39,577
     - 49,848
   * - Cell area, utilization as placed
     - 56.5%
     - 787,981 um2, 57.8% of the 1,170.72 x 1,561.14 um core with the macros
   * - Setup, func, slow corner
     - +0.175 ns at 10 ns rx
     - +0.159 ns (trial 3 key equation), rx_clk and tx_clk at 8.84 ns
   * - Hold, worst of all modes and corners
     - +0.041 ns
     - +0.010 ns (fast, trial 2 key equation scan input)
   * - tx outputs against tx_clk, slow setup and fast hold
     - +2.631 ns and +0.222 ns at 10 ns
     - +0.844 ns (tx_data[7]) and +0.101 ns (tx_data[1]) at 8.84 ns
   * - Wire length, vias, router markers
     - not compared
     - 2.37 m, 329,870, 0
   * - Static IR drop, VDD and VSS
     - 0.28%, 0.24%
     - 0.31%, 0.32% (3.8 mV)
   * - Sign-off power on the workload (typical)
     - 61.6 mW (34.5 in the pads)
     - 68.0 mW (34.8 in the pads, 4.4 in the SRAMs)
   * - DRC, LVS, antenna, electrical
     - clean
     - clean (DRC in 56 min)

Mutants caught 26 of 30 over all modules and 15 of 20 in control logic, and the twelve bench runs covered 1,253 of 1,260 lines (99.44%) and 440 of 449 branches (98.00%).

Own checks
----------

make signoff ran the own checks on the final database. Scan shift passes on all four chains (1,455, 1,455, 1,455 and 1,454 flops), the four-state reset check passes, 96.2% of 5,826 flops sit behind a clock gate, and the floorplan check passes (53.20% of the core scan-mapped, bank channel 183.62 um, no signal on TopMetal2). The power script fails on the one-trial limit, as signoff/pending lists::

   run                      cells mW     seq mW    comb mW   clock mW  macros mW    pads mW  annotated   ratio  limit result
   workload                   32.436     17.058      7.766      7.612      5.832     39.219      99.3%   1.000      -   PASS
   trial3_alone_workload      17.315      8.782      3.763      4.770      4.244     39.304      99.3%   0.534   0.50   FAIL
   trial2_alone_workload      17.174      8.673      3.709      4.792      4.284     38.763      99.3%   0.529   0.50   FAIL
   idle                        2.591      0.850      0.022      1.720      0.000     14.036      99.3%   0.080   0.15   PASS

The extracted figures are 0.014 and 0.011 above T5's placement estimates, and the standard cells draw 32.4 mW at full load against T5's 31.5, with the larger skid buffer and the extracted wires. The one-trial limit was not worked on in release 2.0.

Not checked
-----------

R17 wrote no hand-off views. By the time make signoff reached them the clone held 716f88c, whose func and mbist constraints are inputs of the tree stage's content stamp, although no step there reads them, so make views started the flow again from the clock tree. That rebuild was stopped in detailed routing, before it reached the ECO results and the GDS that sign-off reads.

R18 is make signoff from an empty build folder at 716f88c, started to rebuild every result from the committed files. Its base and ECO final databases (6_final.odb) and its final netlist are byte-identical to R17's. Its GDS files differ in their bytes. R18's sign-off, own checks and views had not finished when this record was written. The views were later written from R17's build folder, and a KLayout XOR finds no difference between R17's and R18's finished GDS (R17 views record).
