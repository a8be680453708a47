T5: the four-trial chip at the tree stage
=========================================

T5 is the first build of the four-trial RTL on main (commit 73007d9: TRIALS = 4, ERASURES reset 0xC840, TRIAL_ENABLE reset 0xF) on the outline that flow/size_floorplan.py gives at 52%. It ran ``make flow-cts`` in a clean clone of 73007d9 with an empty build folder (8 threads), and then ``make flow-grt`` from there. The power runs used the testbench of commit 38c0ea2 and the case files of 7cfb404, in a clone of 38c0ea2. It answers three questions: which one-trial runs bound every trial alone, what S each of them needs, and what caused the two tree-stage readings of the T4 record.

Outline and cells
-----------------

Synthesis gave 44,765 cells, 35,769 without buffers and ties, and 5,834 flops, the same census as T4. The synthesized and placed databases are byte-identical to T4's (same MD5 for 1_synth.odb and 3_place.odb), because the RTL differs from T4's copy only in comments. The tree stage differs, since T4 ran an earlier version of flow/clock_tree.tcl and flow/post_cts.tcl than release 1.2's::

    core                        1170.72 x 1561.14 um, aspect 1.3335
    utilization                 52.02 %
    die                         1911 x 2302 um (pad rows alone 1800 x 2120 um)

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (release 1.2, three trials)
     - T5 (four trials)
   * - standard cells after synthesis
     - 35,498
     - 44,765
   * - after detailed placement
     - 36,208
     - 45,305
   * - after the tree stage
     - 38,219
     - 47,553
   * - utilization at floorplan, placement, tree
     - 52%, 54%, 56%
     - 52%, 54%, 56%
   * - die area
     - 4,020,876 um2
     - 4,399,122 um2 (goal 4,440,000)

scripts/check_floorplan.py passed every check on the placed database (52.01% scan-mapped utilization, keep-out empty, pads in order, banks as planned, channel 183.62 um).

Where the units were placed
---------------------------

scripts/unit_placement.py gives each cell the unit of its instance name, and flat-named logic the unit of the labelled cells it drives, as scripts/power_units.tcl does (47,213 of 47,553 cells labelled). The table gives the centre of each unit's cells and the span of the middle 90% of them, in um. scripts/unit_picture.py drew the picture from the same table (runs/t5_units.png).

.. image:: t5_units.png

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre
     - x span
     - y span
   * - trial 0
     - 8,988
     - (583, 1266)
     - 415 to 823
     - 1011 to 1514
   * - trial 1
     - 8,901
     - (933, 1670)
     - 778 to 1115
     - 1400 to 1892
   * - trial 2
     - 9,062
     - (1263, 953)
     - 1024 to 1460
     - 656 to 1200
   * - trial 3
     - 8,908
     - (1249, 1363)
     - 1026 to 1464
     - 1170 to 1552
   * - select
     - 236
     - (1007, 1076)
     - 947 to 1049
     - 1041 to 1113
   * - output stage
     - 1,392
     - (939, 772)
     - 786 to 1207
     - 535 to 1109
   * - tx FIFO
     - 906
     - (1308, 555)
     - 1165 to 1403
     - 429 to 644
   * - tx link
     - 756
     - (990, 1090)
     - 472 to 1414
     - 440 to 1824

Trial 2 fills the east strip that the plan keeps for select and the output stage, as the third trial did in R15, and trial 3 takes the north-east below the keep-out. The tx link is split: its release stamp queue, indices and sending flag (335 cells) sit in the north-west beside the rx link, which writes the stamps, and its output flops with the tx FIFO (400 cells) at the south-east by the tx pads. The tx_fail flop is at (1509.6, 1149.1), 90 um from its pad. The longest tx link path is pop_index to sending inside the north-west group, +1.89 ns at the slow corner, as in R15 (+1.81 ns to the tx FIFO's empty flag).

Timing at the tree stage
------------------------

The flow's tree-stage report (4_cts_final.rpt) gives -0.17 ns on tx_fail against tx_clk and -0.86 ns on a removal check, close to T4's +0.02 and -0.97 ns. Both readings come from the same two facts about that report, and neither is in the database that the tree stage writes:

* ORFS writes the report at the end of its tree step, before flow/post_cts.tcl replaces the core_clk tree. The removal path in it runs through buffers named clkbuf_leaf_* and clkbuf_regs_*, and none of them is in 4_cts.odb. In that builder tree the receive-bank capture flops sit behind three levels of gates, each with its own buffered subtree, and are clocked at 4.31 ns while the core reset synchronizer is clocked at 2.04 ns. The reset path from the synchronizer is 1.13 ns long, so removal fails by 0.86 ns. R15's own tree stage shows the same in its report (-0.45 ns to recv_bank5.address_q), so this is not new with four trials.
* The session has the slow and fast corners loaded at once. The forwarded tx_clk then takes its latency from the fast corner while the data path is timed at the slow one: in the tx_fail path the capture side takes 0.08 ns in the rx_clk input pad and 1.89 ns in the tx_clk output pad, which are fast-corner delays, while the launch side takes 0.25 ns and 4.88 ns in the rx_clk and tx_fail pads at the slow corner. The post-tree repair in the same session chases these tx ports (10 buffers for tx_data, and 425 hold buffers against a tx hold reading of -3.45 ns that it could not repair).

scripts/tree_stage_paths.tcl reads a tree-stage database at one corner with placement parasitics and constraints/func.sdc, as sign-off times the chip. At the slow corner::

    run    tx_fail setup   tx_fail hold   worst removal   removal at recv_bank capture flops   worst setup
    T4     +2.967          +0.992         +0.445          +0.559                               -1.764 (SPI to CODE_LENGTH)
    R15    +2.690          +1.230         +0.470          +0.771                               +0.072
    T5     +2.726          +1.195         +0.591          +0.839 (recv_bank1 read_byte[0])      +0.325

So T4's +0.02 ns on tx_fail and its -0.97 ns removal need no RTL change. What the flow should change is in its reports and repair: judge the tx ports with one corner loaded, and read the tree stage from 4_cts.odb rather than from the builder's report. That is left to the next power and closure work. T4's -1.764 ns setup reading from SPI to CODE_LENGTH belongs to T4's earlier tree scripts, and T5 has +0.608 ns on the same kind of path.

Global routing
--------------

``make flow-grt`` on T5 stopped. The first global route met every layer with no overflow after 9 extra iterations (17.4% of resources used, as R15's 17.5%). After repair_design added 121 buffers, the incremental route ended in GRT-0116 (congestion), and the stage wrote no database::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The flow writes no report of that incremental route, so the stage was repeated on a copy of T5's build folder with a copy of the ORFS script in which that one route allows congestion (SCRIPTS_DIR pointed at the copy, nothing else changed). The repeated stage got past it, then ran repair_timing and stopped with the same error on the next incremental route. Its congestion report lists four global-routing cells, each 7.2 um square, short by one or two vertical tracks:

.. list-table::
   :header-rows: 1

   * - Cell (um)
     - Capacity, usage
     - Nets
   * - (460.8, 1252.8), in trial 0
     - 19, 21
     - four core_clk tree nets and three gated clocks of trial 0's key-equation correction gates
   * - (1389.6, 482.4) and (1389.6, 489.6), in the tx FIFO
     - 19, 20
     - four core_clk tree nets, the entry clocks of tx FIFO entries 0 and 4, entry data
   * - (907.2, 856.8), the channel between recv_bank4 and recv_bank5
     - 13, 14
     - three core_clk tree nets, recv_bank5's capture gate clock, receive read data

Every one of them is crowded by core_clk tree nets, and those carry the tree builder's double-spacing rule (1,742 nets of 4_cts.odb have a CTS_NDR rule, the tree nets named above among them), while gated clocks such as the tx FIFO's entry clocks have none. The repair in that stage again chased the tx ports of the mixed-corner session (6 buffers against tx_data[5] at -0.69 ns, 47 hold buffers against tx_data[2] at -3.43 ns, neither repaired). The fix belongs to the closure work: the clock rule where clock nets bunch, or fewer clock nets through those cells, and the tx ports judged with one corner in the flow's repair.

Power: every trial alone
------------------------

scripts/power_ratios.sh ran on 4_cts.odb with parasitics estimated from placement (typical corner, 4 threads), so every figure is an estimate. Besides workload and idle it ran the bench's one_trial and one_trial_erasures runs and the eight single-trial runs: trial k alone (TRIAL_ENABLE = 1 << k, ERASURES at reset) on the full-load words (trialK_alone_workload, the 24 words of workload.hex) and on words built for it (trialK_alone, 16 words that trial k decodes with its erasures in use, from none in error to its limit 2v + e = 16). Every gate-level run printed BENCH PASS, and 99.4% of the pins were annotated::

    run                      cells mW     seq mW    comb mW   clock mW  annotated   ratio  limit result
    workload                   31.531     16.609      7.615      7.307      99.4%   1.000      -   PASS
    one_trial                  15.220      7.565      2.913      4.742      99.4%   0.483   0.50   PASS
    one_trial_erasures         16.210      8.187      3.437      4.587      99.4%   0.514   0.50   FAIL
    trial0_alone               15.488      7.703      3.039      4.747      99.4%   0.491   0.50   PASS
    trial1_alone               15.764      7.889      3.225      4.650      99.4%   0.500   0.50   PASS
    trial2_alone               16.126      8.077      3.415      4.634      99.4%   0.511   0.50   FAIL
    trial3_alone               16.260      8.212      3.460      4.588      99.4%   0.516   0.50   FAIL
    trial0_alone_workload      15.806      7.894      3.247      4.665      99.4%   0.501   0.50   FAIL
    trial1_alone_workload      16.083      8.079      3.392      4.612      99.4%   0.510   0.50   FAIL
    trial2_alone_workload      16.332      8.214      3.524      4.594      99.4%   0.518   0.50   FAIL
    trial3_alone_workload      16.410      8.315      3.546      4.549      99.4%   0.520   0.50   FAIL
    idle                        2.528      0.802      0.019      1.707      99.4%   0.080   0.15   PASS
    SRAM enables while idle: 8 macros, 0 A_MEN toggles, 0.0 ns high: PASS

scripts/power_units.tcl then read each dump with the same database, constraints/func.sdc and the script's parasitics, one thread a session. Every session attributed every cell, and its units added up to the tool's groups. T is the enabled trial's own cells (key equation, Chien-Forney and the rest of the trial), and S is everything else, the disabled trials included. At full load the four trials draw 4.833, 4.981, 5.236 and 5.289 mW (20.339 mW together), and S is 11.192 mW. The last two columns give the cut d of S, the same in the run and at full load, that brings the run to 0.49, and the S that then remains: (P - d) / (31.531 - d) = 0.49.

.. list-table::
   :header-rows: 1

   * - Run
     - cells mW
     - T
     - S
     - ratio
     - cut for 0.49
     - S at 0.49
   * - trial0_alone
     - 15.488
     - 4.462
     - 11.026
     - 0.491
     - 0.074
     - 10.952
   * - trial1_alone
     - 15.764
     - 4.699
     - 11.065
     - 0.500
     - 0.615
     - 10.450
   * - trial2_alone
     - 16.126
     - 5.063
     - 11.063
     - 0.511
     - 1.325
     - 9.738
   * - trial3_alone
     - 16.260
     - 5.174
     - 11.086
     - 0.516
     - 1.588
     - 9.498
   * - trial0_alone_workload
     - 15.806
     - 4.822
     - 10.984
     - 0.501
     - 0.698
     - 10.286
   * - trial1_alone_workload
     - 16.083
     - 4.971
     - 11.112
     - 0.510
     - 1.241
     - 9.871
   * - trial2_alone_workload
     - 16.332
     - 5.229
     - 11.103
     - 0.518
     - 1.729
     - 9.374
   * - trial3_alone_workload
     - 16.410
     - 5.279
     - 11.131
     - 0.520
     - 1.882
     - 9.249
   * - one_trial (trial 0, one_trial.hex)
     - 15.220
     - 4.431
     - 10.789
     - 0.483
     - 0
     - 10.789
   * - one_trial_erasures (trial 3, one_trial_erasures.hex)
     - 16.210
     - 5.117
     - 11.093
     - 0.514
     - 1.490
     - 9.603

The unit table of scripts/power_units.tcl for full load, the two heaviest runs, trial 3 on its own words and idle (trial k is its key equation, Chien-Forney stage and the rest of the trial; the other rows are S):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - workload
     - trial3_alone_workload
     - trial2_alone_workload
     - trial3_alone
     - idle
   * - trial 0
     - 4.833
     - 0.061
     - 0.061
     - 0.060
     - 0.027
   * - trial 1
     - 4.981
     - 0.036
     - 0.030
     - 0.036
     - 0.022
   * - trial 2
     - 5.236
     - 0.040
     - 5.229
     - 0.040
     - 0.019
   * - trial 3
     - 5.289
     - 5.279
     - 0.031
     - 5.174
     - 0.019
   * - syndromes
     - 1.726
     - 1.728
     - 1.728
     - 1.665
     - 0.000
   * - sorter
     - 0.536
     - 0.535
     - 0.535
     - 0.484
     - 0.000
   * - receive write path
     - 1.269
     - 1.268
     - 1.268
     - 1.222
     - 0.002
   * - rx link
     - 0.994
     - 0.994
     - 0.994
     - 0.982
     - 0.610
   * - rx FIFO
     - 0.673
     - 0.673
     - 0.673
     - 0.657
     - 0.271
   * - pipeline control
     - 0.392
     - 0.392
     - 0.392
     - 0.389
     - 0.002
   * - select
     - 0.010
     - 0.008
     - 0.005
     - 0.008
     - 0.000
   * - output stage
     - 1.085
     - 1.067
     - 1.068
     - 1.082
     - 0.002
   * - tx FIFO
     - 1.141
     - 1.137
     - 1.141
     - 1.139
     - 0.513
   * - tx link
     - 0.490
     - 0.485
     - 0.485
     - 0.491
     - 0.238
   * - bank control
     - 2.044
     - 1.878
     - 1.873
     - 2.000
     - 0.003
   * - registers and SPI
     - 0.128
     - 0.127
     - 0.127
     - 0.126
     - 0.122
   * - MBIST
     - 0.008
     - 0.007
     - 0.007
     - 0.008
     - 0.002
   * - reset and control
     - 0.126
     - 0.126
     - 0.126
     - 0.126
     - 0.126
   * - counters
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.002
   * - scan
     - 0.033
     - 0.033
     - 0.023
     - 0.033
     - 0.016
   * - core_clk trunk
     - 0.385
     - 0.385
     - 0.385
     - 0.385
     - 0.385
   * - rx_clk trunk
     - 0.149
     - 0.149
     - 0.149
     - 0.149
     - 0.149
   * - total
     - 31.531
     - 16.410
     - 16.332
     - 16.260
     - 2.528

Two orderings hold in every pair. On the full-load words each trial alone draws about its full-load figure (trial 3: 5.279 against 5.289 mW), and 0.10 to 0.36 mW more than on its own words, which run from no error to the trial's limit. And T rises with the erasure count, by 0.05 to 0.36 mW from one trial to the next. The rise is in the Chien-Forney stage (3.13, 3.34, 3.68 and 3.93 mW for trials 0 to 3 on their own words, 3.38, 3.54, 3.79 and 3.99 on the full-load words), whose locator holds e + v terms, so more of its term registers change at every position and more roots need a Forney value. The key-equation stage stays between 1.2 and 1.4 mW. S moves by only 0.15 mW across the ten runs (10.98 to 11.13 mW), since the symbol-rate units see the same traffic at n = 255 in every run. So trial 3 alone on the full-load words bounds all eight, at 0.520, and trial 2 alone on the same words comes next at 0.518, 0.08 mW below it.

The bench's one-trial runs for the power script are therefore trial3_alone_workload and trial2_alone_workload. The second is kept because its margin to the first is under 0.5% of full load, less than a later layout change could move. The one_trial and one_trial_erasures runs keep their place among the bench's functional runs. The S target of the power work that follows is the S of trial3_alone_workload at 0.49: 9.25 mW at this stage, a cut of 1.88 mW from 11.13 mW. The cut must come from S, since both runs keep their T, and the largest parts of S in that run are bank control (1.88 mW), syndromes (1.73), the receive write path (1.27), the tx FIFO (1.14), the output stage (1.07), the rx link (0.99), the rx FIFO (0.67), the sorter (0.54), the tx link (0.49), pipeline control (0.39) and the core_clk trunk (0.39).

The T4 record gave 0.482 and 0.516 for one_trial and one_trial_erasures on T4's tree. T5 gives 0.483 and 0.514 on release 1.2's tree.

Not run
-------

Detailed routing, extraction, the ECO stage and sign-off were not run, and global routing did not finish. Hold in the functional mode was not repaired beyond what the tree stage does. The gate-level power runs used placement parasitics only. Scan shift, the four-state reset check and MBIST on this netlist were not run.
