T4: four trials on the release 1.2 RTL, through the tree stage
==============================================================

T4 asks what four trials would cost and give once release 1.2 has taken the unchanging registers off the clock. The chip on main keeps three trials. With K trials the one-trial ratio is (S + T)/(S + K T), so 0.50 needs S at most (K - 2) T. At three trials that means S near T, and at four S near 2T. The error banks' 32-bit words already hold four error bytes, so a fourth trial needs no change to the banks.

The run was built from a copy of the working tree taken on 2026-12-22, while release 1.2 was still uncommitted. Its rtl/ folder matches commit 88ff858 except the package, where TRIALS is 4 and ERASURES_RESET is 0xC840 (0, 4, 8 and 12 erasures). TRIAL_MASK and ERASURES_MASK follow TRIALS, and the trials, bank control, select and output stage are already written for up to four trials, so no other RTL changed. In the copy the model has four trials with the same defaults, the case files were regenerated with every trial enabled (0xF, 0xC840), one_trial_erasures.hex enables trial 3 alone (0x8) because trial 3 now carries the 12 erasures, and trial_mask.hex enables trials 1 and 3 (0xA). The model self-test's three-trial expectations (sorter tie winner, select tie erasure counts, ERASURES reset value) were set to four trials, the outline in flow/config.mk was taken from flow/size_floorplan.py, and trial 3 was added to the unit table of scripts/power_units.tcl. The flow ran at 6 threads. The testbench files were not changed.

Outline and timing
------------------

Synthesis gave 44,765 cells, 35,769 without buffers and ties, and 5,834 sequential cells. flow/size_floorplan.py sized the core at 52% on the scan-mapped area (682,920 um2 of cells and 267,740 um2 of macros)::

    core                        1170.72 x 1561.14 um, aspect 1.3335
    utilization                 52.02 %
    die                         1911 x 2302 um (pad rows alone 1800 x 2120 um)
    export DIE_AREA = 0 0 1911 2302
    export CORE_AREA = 370.08 366.66 1540.80 1927.80

The pad ring, bank placement and monitor keep-out find the die and core in the database, so the outline was the only floorplan setting that changed. The banks keep their places at the south-west core corner, and the larger core adds room to the north and east. The placement checks passed with each of the four constraint files.

The tree stage ended with no setup violation. The worst path is the tx_fail output against the forwarded tx clock, and the worst core_clk path is again in trial 0's key-equation stage with +0.81 ns::

    cts final report_worst_slack
    worst slack max 0.02

    cts final setup_violation_count
    setup violation count 0

    Endpoint: tx_fail (output port clocked by tx_clk)
                                      0.02   slack (MET)

    Endpoint: u_core.trial[0].u_trial.u_key_equation.g_polynomial[13].correction_reg[0]$_DFF_P_
                                      0.81   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (three trials, R12 RTL)
     - T4 (four trials)
   * - cells after synthesis
     - 36,342
     - 44,765
   * - sequential cells after synthesis
     - 4,855
     - 5,834
   * - standard cells after detailed placement
     - 36,848
     - 45,305
   * - standard cells after the tree and shift hold repair
     - 39,882
     - 47,196
   * - die
     - 1,831 x 2,196 um
     - 1,911 x 2,302 um
   * - core
     - 1,090.56 x 1,455.30 um
     - 1,170.72 x 1,561.14 um
   * - utilization at floorplan, placement, tree
     - 52%, 54%, 56%
     - 52%, 54%, 56%
   * - worst setup slack after the tree
     - +0.16 ns (tx_fail)
     - +0.02 ns (tx_fail)
   * - worst core_clk setup slack after the tree
     - +0.59 ns
     - +0.81 ns

A trial holds about 8,830 cells at the tree stage (trial 3: 5,757 in the key-equation stage, 3,062 in the Chien-Forney stage and 8 more). Four trials placed 45,305 cells, about 15,000 above the 30,000 of the specification.

Hold is left for later stages, and the tree-stage report lists 848 hold violations (R12 had 598). The worst removal check reads -0.97 ns at the slow corner, on a reset pin of a receive-bank capture flop (R12 had +0.01 ns). We did not pursue it in this run.

Power
-----

scripts/power_ratios.sh ran on 4_cts.odb with parasitics estimated from placement, so every power figure here is an estimate. The gate-level workload, one_trial and one_trial_erasures runs printed BENCH PASS. The idle run failed on the testbench's three-trial reset value, and the script stopped there::

    BENCH FAIL at 1900.1 ns: ERASURES reset value: register 0x04 reads 0xc840, expected 0x0c60
    FAIL: the idle run on the netlist, see .../idle.sim.log
    power ratios: FAIL

The failing run still wrote its dump and its window (5.50 to 34.55 us). We cut that dump as the script does and ran the script again with all four dumps given by --activity. Note that the idle run writes the testbench's own reset values (TRIAL_ENABLE 0x7, ERASURES 0x0C60) before the window opens, so trial 3 is disabled during it. That changes little, because trial 3 draws 0.013 mW whenever it is disabled::

    run                  cells mW     seq mW    comb mW   clock mW  annotated   ratio  limit result
    workload               30.647     16.409      7.592      6.645      99.4%   1.000      -   PASS
    one_trial              14.784      7.514      3.029      4.241      99.4%   0.482   0.50   PASS
    one_trial_erasures     15.811      8.147      3.557      4.107      99.4%   0.516   0.50   FAIL
    idle                    2.373      0.800      0.019      1.555      99.4%   0.077   0.15   PASS
    SRAM enables while idle: 8 macros, 0 A_MEN toggles, 0.0 ns high: PASS
    power ratios: FAIL

scripts/power_units.tcl then read each dump with the same database, constraints/func.sdc and the script's parasitics.spef, one thread per session. Every session annotated 151,861 of 152,791 pins (99.4%), left no cell unattributed, and its units added up to the tool's groups. T is the enabled trial's own cells, and S is everything else, the disabled trials included (mW, typical corner).

.. list-table::
   :header-rows: 1

   * - Run
     - cells
     - T
     - S
     - ratio
     - R12 ratio (routed, extracted)
   * - idle
     - 2.373
     -
     -
     - 0.077
     - 0.113
   * - one_trial (trial 0)
     - 14.784
     - 4.374
     - 10.410
     - 0.482
     - 0.603
   * - one_trial_erasures (trial 3, 12 erasures)
     - 15.811
     - 5.055
     - 10.756
     - 0.516
     - 0.644 (trial 2)
   * - workload (four trials)
     - 30.647
     - 19.858
     - 10.789
     - 1.000
     - 1.000

The four trials draw 4.70, 4.86, 5.14 and 5.16 mW at full load. S is about 2.4 T against trial 0 and 2.1 T against the 12-erasure trial. The one_trial run is 0.018 under the limit and the one_trial_erasures run 0.016 over it. For the latter to meet 0.50, S would have to fall by 2 x 15.811 - 30.647 = 0.98 mW in both runs. The R12 column comes from the routed database with extracted parasitics and R12's RTL, so it differs from T4 in the trial count, the release 1.2 RTL and the stage at once. This run does not separate them.

Testbench at four trials
------------------------

make cases gave winners 6, 5, 6 and 7 for trials 0 to 3 on workload.hex, with 2 of them another codeword. The unchanged model self-test failed 2 checks (sorter tie word, ERASURES reset value), which expect three trials. With those expectations set to four trials it passed and caught all four mutations. The chip testbench ran on the RTL (make bench, 4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Note
   * - workload, one_trial, one_trial_erasures, shortened, uncorrectable, rx_stop, mbist
     - PASS
     - latency 533 core cycles
   * - throughput
     - PASS
     - 300 core cycles a codeword
   * - length_stop
     - PASS
     -
   * - idle
     - FAIL
     - ERASURES reads 0xC840 after reset, and the testbench expects 0x0C60
   * - resets
     - FAIL
     - traffic.hex carries 0xF and 0xC840, and the testbench expects the three-trial reset values 0x7 and 0x0C60
   * - registers
     - FAIL
     - 7 steps: TRIAL_ENABLE reads 0x000F and 0x000D where 0x0007 and 0x0005 are expected, and ERASURES keeps bits 15:12 (0xFFFF and 0x1234 where 0x0FFF and 0x0234 are expected)

Every failure comes from a reset value or register mask that the testbench fixes at three trials. No decoding or timing check failed.

Not run
-------

Global and detailed routing, extraction, the ECO stage and sign-off were not run, and neither was hold repair in the functional mode. The unit benches, lint, the gated-flop share, the floorplan check, scan shift, the four-state reset simulation and MBIST on the netlist were not run either. We did not build a three-trial design of the same RTL, so this run gives no three-trial S or T for release 1.2.
