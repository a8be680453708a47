R12 power breakdown by unit and by clock-tree level
===================================================

This is the starting point of release 1.2. The figures come from R12's final database (the ECO stage's 6_final.odb of the closing run R12), read with the OpenRCX parasitics that scripts/power_ratios.sh extracted from it, constraints/func.sdc and the kit's typical Liberty (1.20 V, 25 C). The activity is the four gate-level dumps that the same script made in R12 (idle, one_trial, one_trial_erasures and workload). Each dump was read by scripts/power_units.tcl in its own OpenROAD session, one thread::

   POWER_DB=.../eco/6_final.odb POWER_SDC=constraints/func.sdc POWER_SPEF=.../parasitics.spef \
     POWER_VCD=.../RUN.vcd openroad -exit -no_init -no_splash -threads 1 scripts/power_units.tcl

Every session passed its own checks: activity on 127,688 of 129,080 pins (98.9%), one unattributed cell (0.003 mW at most), and the units adding up to the tool's sequential, combinational and clock groups. The attribution rules are those of the R07 breakdown. Macros and pads are left out, and power is in mW.

S and T
-------

T is the enabled trial's own cells and S is everything else, the disabled trials included.

.. list-table::
   :header-rows: 1

   * - Run
     - cells
     - T
     - S
     - ratio
   * - idle
     - 3.441
     -
     -
     - 0.113
   * - one_trial (trial 0)
     - 18.383
     - 4.677
     - 13.706
     - 0.603
   * - one_trial_erasures (trial 2, 12 erasures)
     - 19.630
     - 5.652
     - 13.978
     - 0.644
   * - workload (three trials)
     - 30.468
     - 16.577
     - 13.891
     - 1.000

With S the same in both runs, the trial-2 run meets 0.50 only when S is at most 16.58 - 2 x 5.65 = 5.27 mW, and the trial-0 run when S is at most 7.22 mW. S has to lose about 8.6 mW.

R07's causes in R12
-------------------

Each cause that the R07 breakdown named is still there in R12, somewhat smaller after P1 to P3:

- rx_clk. 202 flops are ungated, with 0.75 mW of clock pins and 114 branch buffers with 0.75 mW, in every run, idle included (R07: about 250 flops, 0.95 and 1.29 mW). In the rx link, previous_end, release_time, latency, length and length_rx are clocked on every rx edge and change on 0.0 to 0.1% of them (0.034 to 0.043 mW of pins each).
- core_clk ungated branches. 86 buffers with 0.93 mW and 85 flops with 0.43 mW of pins in every run (R07: 1.11 and 0.42). The overrun and discarded synchronizers (32 flops, 0.18 mW) are clocked on every edge and never change.
- bank control. Its root gate is open on 100% of cycles. The error banks' read_data (64 flops) is clocked on 87 to 88% of cycles and changes on 0.2% of edges (0.32 mW of pins), and data_q (48 flops) on 75% with 0.5% changes (0.21 mW). The leaf gates' buffers take 0.84 mW.
- output stage. u_output_gate is open on 100% of cycles, and 111 flops sit directly under its first buffers (0.55 mW of pins, 0.61 mW of buffers). current_last_address and stage_winner do not change within a codeword (0.0% of edges).
- pipeline control. result_pending is clocked on 98% of cycles and changes on 0.6% of edges. The tx FIFO's storage gate is open on 75% of cycles while each entry opens on 4.7%.
- the clock tree. The core_clk registers see 1.97 to 3.97 ns of insertion at the slow corner, with 0.52 ns in the pad, 0.94 ns in the four trunk buffers to the root gates, about 0.2 ns in each gate, and then up to seven buffers below a root gate and up to nine below a leaf gate (scratch script on the final database, slow corner, extracted parasitics).

By unit
-------

Each cell gives the total, then clock / register / combinational in parentheses.

.. list-table::
   :header-rows: 1

   * - Unit
     - idle
     - one_trial
     - one_trial_erasures
     - workload
   * - trial 0 K
     - 0.001 (0.000 / 0.000 / 0.001)
     - 1.331 (0.345 / 0.493 / 0.493)
     - 0.012 (0.000 / 0.005 / 0.007)
     - 1.424 (0.354 / 0.521 / 0.549)
   * - trial 0 C
     - 0.001 (0.000 / 0.000 / 0.000)
     - 3.306 (0.797 / 1.921 / 0.588)
     - 0.017 (0.000 / 0.009 / 0.008)
     - 3.529 (0.798 / 2.056 / 0.675)
   * - trial 0 rest
     - 0.013 (0.002 / 0.011 / 0.000)
     - 0.040 (0.030 / 0.010 / 0.000)
     - 0.013 (0.002 / 0.011 / 0.000)
     - 0.040 (0.030 / 0.010 / 0.000)
   * - trial 1 K
     - 0.001 (0.000 / 0.000 / 0.001)
     - 0.001 (0.000 / 0.000 / 0.001)
     - 0.008 (0.000 / 0.005 / 0.004)
     - 1.521 (0.337 / 0.540 / 0.644)
   * - trial 1 C
     - 0.001 (0.000 / 0.000 / 0.000)
     - 0.026 (0.000 / 0.012 / 0.014)
     - 0.052 (0.000 / 0.023 / 0.029)
     - 4.195 (1.056 / 2.267 / 0.872)
   * - trial 1 rest
     - 0.079 (0.067 / 0.011 / 0.000)
     - 0.079 (0.067 / 0.011 / 0.000)
     - 0.079 (0.067 / 0.011 / 0.000)
     - 0.103 (0.093 / 0.010 / 0.000)
   * - trial 2 K
     - 0.001 (0.000 / 0.000 / 0.001)
     - 0.006 (0.000 / 0.002 / 0.003)
     - 1.289 (0.256 / 0.487 / 0.546)
     - 1.332 (0.263 / 0.500 / 0.569)
   * - trial 2 C
     - 0.001 (0.000 / 0.000 / 0.000)
     - 0.007 (0.000 / 0.006 / 0.000)
     - 4.302 (0.998 / 2.385 / 0.919)
     - 4.372 (1.000 / 2.433 / 0.939)
   * - trial 2 rest
     - 0.037 (0.026 / 0.011 / 0.000)
     - 0.037 (0.026 / 0.011 / 0.000)
     - 0.061 (0.051 / 0.010 / 0.000)
     - 0.061 (0.051 / 0.010 / 0.000)
   * - syndromes
     - 0.000 (0.000 / 0.000 / 0.000)
     - 1.643 (0.000 / 1.232 / 0.411)
     - 1.641 (0.000 / 1.230 / 0.411)
     - 1.706 (0.000 / 1.279 / 0.427)
   * - sorter
     - 0.000 (0.000 / 0.000 / 0.000)
     - 0.254 (0.000 / 0.145 / 0.109)
     - 0.511 (0.000 / 0.285 / 0.226)
     - 0.526 (0.000 / 0.294 / 0.232)
   * - receive write path
     - 0.002 (0.002 / 0.000 / 0.000)
     - 1.342 (0.562 / 0.535 / 0.245)
     - 1.348 (0.565 / 0.537 / 0.245)
     - 1.403 (0.589 / 0.559 / 0.255)
   * - rx link
     - 0.880 (0.386 / 0.483 / 0.011)
     - 1.041 (0.386 / 0.546 / 0.109)
     - 1.038 (0.386 / 0.545 / 0.108)
     - 1.041 (0.386 / 0.544 / 0.112)
   * - rx FIFO
     - 0.303 (0.143 / 0.160 / 0.000)
     - 0.668 (0.217 / 0.411 / 0.040)
     - 0.665 (0.217 / 0.408 / 0.040)
     - 0.680 (0.220 / 0.419 / 0.041)
   * - pipeline control
     - 0.002 (0.002 / 0.000 / 0.000)
     - 0.784 (0.363 / 0.393 / 0.028)
     - 0.779 (0.363 / 0.388 / 0.027)
     - 0.788 (0.366 / 0.395 / 0.027)
   * - select
     - 0.000 (0.000 / 0.000 / 0.000)
     - 0.006 (0.003 / 0.003 / 0.000)
     - 0.005 (0.003 / 0.002 / 0.000)
     - 0.006 (0.003 / 0.003 / 0.000)
   * - output stage
     - 0.002 (0.002 / 0.000 / 0.000)
     - 1.723 (0.683 / 0.915 / 0.125)
     - 1.723 (0.683 / 0.914 / 0.126)
     - 1.702 (0.683 / 0.893 / 0.126)
   * - tx FIFO
     - 0.638 (0.439 / 0.198 / 0.000)
     - 1.304 (0.558 / 0.551 / 0.196)
     - 1.303 (0.558 / 0.550 / 0.196)
     - 1.304 (0.558 / 0.551 / 0.196)
   * - tx link
     - 0.202 (0.113 / 0.086 / 0.003)
     - 0.438 (0.113 / 0.102 / 0.223)
     - 0.438 (0.113 / 0.102 / 0.222)
     - 0.436 (0.113 / 0.102 / 0.221)
   * - bank control
     - 0.003 (0.002 / 0.000 / 0.000)
     - 3.046 (1.162 / 1.477 / 0.406)
     - 3.050 (1.162 / 1.478 / 0.410)
     - 2.994 (1.134 / 1.438 / 0.422)
   * - registers and SPI
     - 0.711 (0.414 / 0.296 / 0.000)
     - 0.718 (0.415 / 0.303 / 0.000)
     - 0.717 (0.415 / 0.302 / 0.000)
     - 0.718 (0.415 / 0.303 / 0.000)
   * - MBIST
     - 0.002 (0.002 / 0.000 / 0.000)
     - 0.011 (0.002 / 0.003 / 0.006)
     - 0.009 (0.002 / 0.000 / 0.006)
     - 0.012 (0.002 / 0.003 / 0.007)
   * - reset and control
     - 0.066 (0.011 / 0.055 / 0.000)
     - 0.066 (0.011 / 0.055 / 0.000)
     - 0.066 (0.011 / 0.056 / 0.000)
     - 0.067 (0.011 / 0.056 / 0.000)
   * - counters
     - 0.186 (0.114 / 0.072 / 0.000)
     - 0.183 (0.114 / 0.069 / 0.000)
     - 0.183 (0.114 / 0.069 / 0.000)
     - 0.183 (0.114 / 0.069 / 0.000)
   * - scan
     - 0.026 (0.000 / 0.026 / 0.000)
     - 0.036 (0.000 / 0.035 / 0.000)
     - 0.034 (0.000 / 0.033 / 0.000)
     - 0.037 (0.000 / 0.036 / 0.001)
   * - core_clk trunk
     - 0.185 (0.185 / 0.000 / 0.000)
     - 0.185 (0.185 / 0.000 / 0.000)
     - 0.185 (0.185 / 0.000 / 0.000)
     - 0.185 (0.185 / 0.000 / 0.000)
   * - rx_clk trunk
     - 0.099 (0.099 / 0.000 / 0.000)
     - 0.099 (0.099 / 0.000 / 0.000)
     - 0.099 (0.099 / 0.000 / 0.000)
     - 0.099 (0.099 / 0.000 / 0.000)
   * - unattributed
     - 0.000 (0.000 / 0.000 / 0.000)
     - 0.003 (0.000 / 0.000 / 0.003)
     - 0.003 (0.000 / 0.000 / 0.003)
     - 0.003 (0.000 / 0.000 / 0.003)
   * - total
     - 3.441 (2.010 / 1.413 / 0.018)
     - 18.383 (6.137 / 9.244 / 3.002)
     - 19.630 (6.250 / 9.847 / 3.534)
     - 30.468 (8.857 / 15.292 / 6.319)

By clock-tree level
-------------------

Flops count their clock-pin power only. A root gate's subtree holds the gate, the buffers below it, its leaf gates with their buffers, and the clock pins of the flops below. The percentage is the share of cycles on which the root gate is open.

.. list-table::
   :header-rows: 1

   * - Level
     - idle
     - one_trial
     - one_trial_erasures
     - workload
   * - core_clk trunk buffers (13)
     - 0.185
     - 0.185
     - 0.185
     - 0.185
   * - core_clk root gates (10)
     - 0.020
     - 0.045
     - 0.045
     - 0.051
   * - core_clk ungated buffers (86)
     - 0.928
     - 0.928
     - 0.928
     - 0.928
   * - core_clk ungated flops (85)
     - 0.483
     - 0.432
     - 0.432
     - 0.429
   * - core_clk trial[2].u_trial.u_root_gate subtree (828 flops)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
     - 2.716 (83.7%)
     - 2.718 (84.0%)
   * - core_clk u_receive.u_root_gate subtree (591 flops)
     - 0.002 (0.0%)
     - 1.241 (89.8%)
     - 1.247 (89.8%)
     - 1.298 (93.3%)
   * - core_clk u_registers.u_root_gate subtree (101 flops)
     - 0.002 (0.0%)
     - 0.003 (0.3%)
     - 0.003 (0.3%)
     - 0.003 (0.3%)
   * - core_clk u_mbist.u_root_gate subtree (50 flops)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
   * - core_clk trial[0].u_trial.u_root_gate subtree (829 flops)
     - 0.002 (0.0%)
     - 2.793 (94.7%)
     - 0.002 (0.0%)
     - 2.781 (95.3%)
   * - core_clk trial[1].u_trial.u_root_gate subtree (828 flops)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
     - 0.002 (0.0%)
     - 2.929 (90.2%)
   * - core_clk u_output_gate subtree (287 flops)
     - 0.002 (0.0%)
     - 1.278 (100.0%)
     - 1.278 (100.0%)
     - 1.258 (100.0%)
   * - core_clk u_tx_fifo.u_storage_gate subtree (177 flops)
     - 0.002 (0.0%)
     - 0.159 (75.1%)
     - 0.159 (75.1%)
     - 0.159 (75.2%)
   * - core_clk u_pipeline.u_root_gate subtree (89 flops)
     - 0.002 (0.0%)
     - 0.683 (98.1%)
     - 0.683 (98.1%)
     - 0.688 (98.7%)
   * - core_clk u_banks.u_root_gate subtree (370 flops)
     - 0.002 (0.0%)
     - 2.192 (100.0%)
     - 2.191 (100.0%)
     - 2.108 (100.0%)
   * - rx_clk trunk buffers (6)
     - 0.089
     - 0.089
     - 0.089
     - 0.089
   * - rx_clk root gates (5)
     - 0.007
     - 0.009
     - 0.009
     - 0.009
   * - rx_clk ungated buffers (114)
     - 0.747
     - 0.747
     - 0.747
     - 0.747
   * - rx_clk ungated flops (202)
     - 0.849
     - 0.747
     - 0.747
     - 0.743
   * - rx_clk u_rx_fifo.u_storage_gate subtree (113 flops)
     - 0.001 (0.0%)
     - 0.119 (89.6%)
     - 0.119 (89.6%)
     - 0.124 (93.2%)
   * - rx_clk u_tx_link.g_stamp[0].u_stamp_gate subtree (12 flops)
     - 0.001 (0.0%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
   * - rx_clk u_tx_link.g_stamp[1].u_stamp_gate subtree (12 flops)
     - 0.001 (0.0%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
   * - rx_clk u_tx_link.g_stamp[3].u_stamp_gate subtree (12 flops)
     - 0.002 (0.0%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
   * - rx_clk u_tx_link.g_stamp[2].u_stamp_gate subtree (12 flops)
     - 0.002 (0.0%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
     - 0.002 (0.1%)
   * - spi_sck ungated buffers (32)
     - 0.033
     - 0.033
     - 0.033
     - 0.033
   * - spi_sck ungated flops (70)
     - 0.059
     - 0.059
     - 0.059
     - 0.059
