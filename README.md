# Gomelo-RSD

Gomelo-RSD is a parallel-trial GMD Reed-Solomon decoder chip for the CCSDS RS(255,239) outer code of satellite receivers, in IHP SG13G2. Symbols arrive from the demodulator FPGA at up to 100 Msym/s with a 3-bit reliability each. Four trial decoders erase 0, 4, 8 and 12 of the least reliable positions and decode errors and erasures at once, and the trial whose corrections carry the lowest reliability sum wins. The corrected codewords leave at a constant latency on the transmit port. The core runs at 133 MHz with eight SRAMs in a 64-pad ring.

![Layout of run R15 with seal ring and fill](runs/r15_layout.png)

**Status: not signed off.** Main is now the four-trial design of release 2.0, laid out only to the tree stage (run T5, runs/t5_tree_stage.rst). The last signed-off database is release 1.2 at commit 92d8e05, the three-trial chip of run R15, which gives SIGNOFF PASS with all 29 checks of sign-off passed (runs/r15_signoff.rst, doc/release_1.2.rst). The layout picture above is R15's.

Release 1.2 misses one of the project's own targets: one trial alone draws 0.575 (trial 0) and 0.615 (trial 2 at 12 erasures) of full load against 0.50 (signoff/pending). Four trials are the answer of release 2.0. At T5's tree stage, with parasitics estimated from placement, the heaviest single-trial case (trial 3 alone on the full-load words) draws 0.520 of full load, so the power work that follows must cut the part that does not scale with the trials to about 9.25 mW (T5 record). Global routing of T5 did not finish, and main has no routed, extracted or signed-off figure yet.

Releases are named by their commits, since the repository keeps no tags: release 1.0 is 1ce9d65 (R08), 1.1 is 94b9225 (R12) and 1.2 is 92d8e05 (R15).

## RTL freeze and changes after it

The RTL was frozen at commit c6e7bca. The die is 1,831 x 2,196 um and the core runs from (370.08, 366.66) to (1,460.64, 1,821.96) um, 1,090.56 x 1,455.30 um (4:3, taller than wide). A later RTL change needs a reason from a report, a review or a failing test. Two came after the freeze: CODE_LENGTH is offered to the rx side with an acknowledge (3acc6ca, because the directed run length_stop lost writes made while rx_clk was stopped), and the sorter, the output skid buffer and the tx release stamps are gated by their writes (145a20f, from R07's power breakdown). Both were reviewed (doc/design_review.rst), and mutants and coverage were run again on them (doc/verification.rst). Release 1.2 adds a third (88ff858, 58b33d8): registers that load on an event are clocked only on it, from R12's power breakdown (runs/r12_power_breakdown.rst), where they were clocked on 75 to 100% of cycles and changed on 0 to 0.6% of them. It was reviewed in the same way, and mutants and coverage were run again. Release 2.0 makes a fourth change (73007d9): the chip moves from three to four trials, with TRIALS = 4, ERASURES reset 0xC840 (0, 4, 8 and 12 erasures) and TRIAL_ENABLE reset 0xF, and the outline grows to a 1,911 x 2,302 um die around a 1,170.72 x 1,561.14 um core, which flow/size_floorplan.py gives at 52% for the four-trial netlist. The reason is the one target that release 1.2 misses. On R15's extracted database one trial alone draws 0.575 (trial 0) and 0.615 (trial 2 at 12 erasures) of full load against 0.50 (runs/r15_signoff.rst). With K trials that ratio is (S + T) / (S + the sum of the K trials), and R15 measured the part that does not scale with the trials, S, at 10.4 to 10.7 mW against 4.3 to 5.1 mW for one trial. At three trials the limit needs S at about 4.8 mW, below what the symbol-rate work alone draws. A four-trial build of the release 1.2 RTL gave 0.482 and 0.516 at the tree stage (runs/t4_sizing.rst), and four trials are the specification's planned size. The rest of the pipeline already follows TRIALS, so the package is the only RTL file that changed. The synthesis script changed once after the freeze without an RTL change (8742e39): arrays are mapped to one register per element and the key equation flops are kept apart, so that sign-off's rtl check can pair every register with the RTL (runs/r10_signoff.rst).

## Targets and results

The measured column is release 1.2's three-trial chip (R15). The last column gives what main's four-trial design has so far, from run T5 at the tree stage or from the testbench on its RTL.

| Target (specification) | Limit | Release 1.2, three trials | Run | Main, four trials |
|---|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 7.518 ns, slack >= 0 | +0.175 ns (func and mbist), +2.998 ns (shift) | R15 sign-off | +0.325 ns at the tree stage, func, placement parasitics (T5, scripts/tree_stage_paths.tcl) |
| Hold at every corner | slack >= 0 | +0.041 ns worst (fast); tx outputs +0.222 ns at fast against the forwarded clock | R15 sign-off | not repaired yet |
| SPI MOSI, budget from the falling spi_sck edge | slack >= 0 | setup +1.472 / +2.465 / +3.001 ns (slow / typical / fast), hold +25.25 ns or more | R15 sign-off, scripts/port_slack.tcl | not run |
| Throughput | <= 300 core cycles per codeword | 300 (throughput run, rx at 8.84 ns) | bench, R15 sign-off | 300 (bench on the RTL) |
| Latency, last symbol in to first out | <= 640 core cycles, constant | 533, exactly L_rx(n) for every codeword | bench, R15 sign-off | 533 (bench on the RTL) |
| Gate-level simulation, MBIST over SPI included | every bench run passes | every run passes on the synthesized and final netlists from three random starts and all ones | R15 sign-off | the power runs pass on T5's tree-stage netlist |
| Flops behind clock gates | >= 85% | 95.4% of 4,691 flops and lockup latches (4,683 scan flops, 8 latches; final netlist) | R15, scripts/gated_flops.py | not run |
| Idle power / full load | <= 15% | 8.9% (2.28 of 25.74 mW, typical, extracted) | R15, scripts/power_ratios.sh | 8.0% (2.53 of 31.53 mW, tree stage, estimated) |
| One-trial power / full load, any one trial | <= 50% | 57.5% (trial 0), 61.5% (trial 2 with 12 erasures): missed, see signoff/pending | R15, scripts/power_ratios.sh | 52.0% (trial 3 on the full-load words), 51.8% (trial 2), tree stage, estimated: missed |
| No SRAM enabled while idle | none | no A_MEN activity in the idle run on the final netlist | R15, scripts/power_ratios.sh | none at the tree stage |
| Static IR drop per rail, fed at the pads | <= 1.6% at full load | 0.28% on VDD, 0.24% on VSS | R15 sign-off | not run |
| Core outline | 4:3, taller than wide, 52% | 1,090.56 x 1,455.30 um, 51.99% (scan-mapped netlist), 56.5% as placed | R15, scripts/check_floorplan.py | 1,170.72 x 1,561.14 um, 52.01% scan-mapped, 56% after the tree (T5) |
| Die area | <= 4,440,000 um2 (four-trial goal; 4,021,000 for release 1.2) | 4,020,876 um2 | R15 sign-off | 4,399,122 um2 (T5) |
| Placed cells | about 30,000 | 35,498 synthesized cells; 39,577 placed with clock tree, repair buffers and diodes | R15 sign-off | 44,765 synthesized; 47,553 after the tree (T5) |
| Scan | 4 chains, equal within one flop, 25 MHz | 1,171, 1,171, 1,171 and 1,170 flops; shift simulation passes every chain of the final netlist | R15, scripts/scan_shift.sh | not run |
| Layers | signals Metal1 to TopMetal1, TopMetal2 power only | no signal net or port on TopMetal2 | R15 sign-off, scripts/check_floorplan.py | not routed |
| DRC, LVS | clean | both clean (markers inside the kit's pad cells where a bond pad meets its I/O cell are not counted) | R15 sign-off | not routed |
| Electrical | slew, capacitance, fanout within limits | no pin over its limit at any corner; sign-off holds the 17 listed pad pins that face the board to their delay tables' range and does not judge their slew | R15 sign-off | not routed |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top gomelo_chip (pad ring), core gomelo_core |
| tb/ | chip testbench (tb/gomelo_tb.sv), unit benches, scan shift and four-state benches |
| model/ | Python reference model, vector generator and schedule proof |
| tests/cases/ | generated vector files of the testbench |
| constraints/ | SDC by mode: func, mbist, shift |
| flow/ | ORFS configuration and the project's floorplan, pad, macro, grid, scan and clock-tree hooks |
| scripts/ | the project's own checks: floorplan, gated flops, four-state reset, scan shift, power ratios |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, floorplan, verification, model, design review, integration notes, hand-off views, release note |
| runs/ | run table, run records, layout picture |

## Tools

The project needs OpenROAD with ORFS ($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in $PDK_ROOT, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/gomelo.toml` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, schedule proof, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and placement, `signoff run --early` on the placed database, floorplan checks |
| `make bench` | every run of the chip testbench on the RTL with Verilator: the twelve runs of sign-off and the eight single-trial runs of the power measurement |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place`, `make flow-grt`, `make flow-route`, `make flow-final`, `make flow-eco` | the physical flow up to each stage, under build/flow; flow-eco is the scripted ECO on the routed database |
| `make signoff` | the full rebuild to GDS through the ECO stage, seal ring and fill, the sign-off run, the project's own checks, then the hand-off views; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, gated flops, power ratios, floorplan, and the clock report |
| `make views` | the hand-off views of the final database in build/views (GDS, LEF, Liberty by corner, netlists, SPEF by corner, SDC by mode, pad table, scan chains), each read back |

CI runs `.ci/run`, which installs what it uses and then runs `make ci`. From a clean clone of commit 69fa807 (four trials), started with an empty environment (env -i with only PATH) and an empty HOME, its own install step included, it passed in 720 s with THREADS=4. The mutants item of sign-off is open there (signoff/pending), and the placed database came out byte-identical to run T5's.

build/ is a link to a cache folder on the build machine and is never committed; a clean checkout builds everything from the committed files.
