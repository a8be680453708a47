# Gomelo-RSD

Gomelo-RSD is a parallel-trial GMD Reed-Solomon decoder chip for the CCSDS RS(255,239) outer code of satellite receivers, in IHP SG13G2. Symbols arrive from the demodulator FPGA at up to 100 Msym/s with a 3-bit reliability each. Four trial decoders erase 0, 4, 8 and 12 of the least reliable positions and decode errors and erasures at once, and the trial whose corrections carry the lowest reliability sum wins. The corrected codewords leave at a constant latency on the transmit port. The core runs at 133 MHz with eight SRAMs in a 64-pad ring.

![Layout of run R19 with seal ring and fill](runs/r19_layout.png)

**Status: release 2.0 with its core ring mended (run R19), not signed off: sign-off gives SIGNOFF PASS, and one of the project's own targets is missed.** One trial alone draws 0.534 of full load (trial 3 on the full-load words) against the limit of 0.50, as signoff/pending lists. Main is the four-trial chip, laid out in run R19 (runs/r19_signoff.rst) with rx_clk and tx_clk timed at 8.84 ns. R19 differs from release 2.0's run R17 in one layout input: the VDD and VSS rings of the core ring are 5 um apart, where release 2.0's were 3 um apart on TopMetal2 and broke the kit's recommended rule TM2.bR in two places, which sign-off does not show. The project's own check scripts/topmetal2_space.py finds those two places in run R20, a rebuild of release 2.0's files, and none in R19. Sign-off of R19's database gives SIGNOFF PASS with all 28 checks that it ran passed, and `signoff run --release` on it in the repository's checkout (files of 8c64fde) gives SIGNOFF PASS with 30 passed, the lock and record checks among them. The hand-off views of R19 were written by make signoff from its build folder.

Releases are named by their commits, since the repository keeps no tags: release 1.0 is 1ce9d65 (R08), 1.1 is 94b9225 (R12), 1.2 is 92d8e05 (R15) and 2.0 is 716f88c (R17). Release 2.0's GDS breaks TM2.bR in the core ring (runs/r19_signoff.rst); main after bdd38ac holds the mended ring.

## RTL freeze and changes after it

The RTL was frozen at commit c6e7bca. A later RTL change needs a reason from a report, a review or a failing test. Five came after the freeze: the CODE_LENGTH acknowledge (3acc6ca), write gating of the sorter, the skid buffer and the release stamps (145a20f), clocking on events for registers that load on an event (88ff858, 58b33d8), four trials on a larger outline (73007d9), and the four port-level mends of release 2.0 (7bb346d, 5a50320). The RTL freeze section of runs/README.rst gives each with its reason. The first three were reviewed (doc/design_review.rst), and mutants and coverage were run again after each (doc/verification.rst). The synthesis script changed once after the freeze without an RTL change (8742e39), so that sign-off's rtl check can pair every register with the RTL (runs/r10_signoff.rst).

## Targets and results

Every figure is the four-trial chip of run R19 (commit bdd38ac): its sign-off run, the own checks of make signoff, or scripts/port_slack.tcl on its database with sign-off's parasitics. The TopMetal2 space figure is scripts/topmetal2_space.py on R19's finished GDS, and on release 2.0's ring as rebuilt in run R20.

| Target (specification) | Limit | R19 | Source |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 7.518 ns, slack >= 0 | +0.157 ns (func and mbist), +3.51 ns (shift) | sign-off |
| rx_clk and tx_clk | 8.84 ns in func and mbist | timed at 8.84 ns; rx inputs setup +1.499 ns (slow), hold +0.128 ns (fast); tx outputs setup +0.856 ns (slow), hold +0.095 ns (fast) against tx_clk | sign-off, scripts/port_slack.tcl |
| Hold at every corner | slack >= 0 | +0.015 ns worst (fast) | sign-off |
| SPI MOSI, budget from the falling spi_sck edge | slack >= 0 | setup +2.456 / +3.038 / +3.375 ns (slow / typical / fast), hold +25.118 ns or more | scripts/port_slack.tcl |
| Throughput | <= 300 core cycles per codeword | 300 (throughput run, rx at 8.84 ns) | bench, sign-off goals |
| Latency, last symbol in to first out | <= 640 core cycles, constant | 533, exactly L_rx(n) for every codeword | bench, sign-off goals |
| No output abandoned while rx_clk runs | none at any rx period from 8.84 to 10 ns | schedule proof: the last error-bank read comes 18 rx cycles (10 ns) and 33 (8.84 ns) before it must; shortened run at n = 228 | make schedule, bench |
| Gate-level simulation, MBIST over SPI included | every bench run passes | passes (gatesim, 24 of 24 items) | sign-off |
| Flops behind clock gates | >= 85% | 96.2% of 5,826 flops (final netlist) | scripts/gated_flops.py |
| Idle power / full load | <= 15% | 8.0% (2.59 of 32.46 mW, typical, extracted) | scripts/power_ratios.sh |
| One-trial power / full load, any one trial | <= 50% | 53.4% (trial 3 on the full-load words), 52.9% (trial 2): missed, see signoff/pending | scripts/power_ratios.sh |
| No SRAM enabled while idle | none | no A_MEN activity in the idle run | scripts/power_ratios.sh |
| Static IR drop per rail, fed at the pads | <= 1.6% at full load | 0.31% on VDD, 0.32% on VSS | sign-off |
| Core outline | 4:3, taller than wide, 52% | 1,170.72 x 1,561.14 um, 53.20% scan-mapped, 57.8% as placed | scripts/check_floorplan.py, sign-off |
| Die area | <= 4,440,000 um2 | 4,399,122 um2 (1,911 x 2,302 um) | sign-off goals |
| Placed cells | about 30,000 | 45,129 synthesized (36,148 without buffers and ties); 49,848 placed with clock tree, repair buffers and diodes | sign-off |
| Scan | 4 chains, equal within one flop, 25 MHz | 1,455, 1,455, 1,455 and 1,454 flops; shift simulation passes every chain of the final netlist | scripts/scan_shift.sh |
| Layers | signals Metal1 to TopMetal1, TopMetal2 power only | no signal net or port on TopMetal2 | sign-off, scripts/check_floorplan.py |
| DRC, LVS | clean | both clean (markers inside the kit's pad cells where a bond pad meets its I/O cell are not counted) | sign-off |
| The kit's recommended rule TM2.bR | TopMetal2 space >= 5.0 um beside a line wider than 5.0 um over more than 50.0 um | 0 violations (release 2.0's ring, R20: 2, at (955.44, 350.16) and (955.44, 1,944.30) um) | scripts/topmetal2_space.py |
| Electrical | slew, capacitance, fanout within limits | no pin over its limit at any corner; sign-off holds the 17 listed pad pins that face the board to their delay tables' range and does not judge their slew | sign-off |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30, 15 of 20 | sign-off |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top gomelo_chip (pad ring), core gomelo_core |
| tb/ | chip testbench (tb/gomelo_tb.sv), unit benches, scan shift and four-state benches |
| model/ | Python reference model, vector generator and schedule proof |
| tests/cases/ | generated vector files of the testbench |
| constraints/ | SDC by mode: func, mbist, shift |
| flow/ | ORFS configuration and the project's floorplan, pad, macro, grid, scan and clock-tree hooks |
| scripts/ | the project's own checks: floorplan, gated flops, four-state reset, scan shift, power ratios, TopMetal2 space beside wide lines |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, floorplan, verification, model, design review, integration notes, hand-off views, release note |
| runs/ | run table, run records, layout picture |

## Tools

The project needs OpenROAD with ORFS ($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in $PDK_ROOT, and the installed `signoff` command, which is the project's sign-off. The design is signed off only when `signoff run signoff/gomelo.toml` gives `SIGNOFF PASS` and the project's own checks (`make own-checks`) pass as well.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, schedule proof, self-test of the TopMetal2 space check, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and placement, `signoff run --early` on the placed database, floorplan checks |
| `make bench` | every run of the chip testbench on the RTL with Verilator: the twelve runs of sign-off and the eight single-trial runs of the power measurement |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place`, `make flow-grt`, `make flow-route`, `make flow-final`, `make flow-eco` | the physical flow up to each stage, under build/flow; flow-eco is the scripted ECO on the routed database |
| `make signoff` | the full rebuild to GDS through the ECO stage, seal ring and fill, the sign-off run, the project's own checks, then the hand-off views; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, gated flops, power ratios, floorplan, the clock report, and the TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR) on the finished GDS |
| `make views` | the hand-off views of the final database in build/views (GDS, LEF, Liberty by corner, netlists, SPEF by corner, SDC by mode, pad table, scan chains), each read back |

CI runs `.ci/run`, which installs what it uses and then runs `make ci`. From a clean clone of commit d01ab82, started with an empty environment (env -i with only PATH) and an empty HOME, its own install step included, it passed in 1,591 s with THREADS=4 while a sign-off run shared the machine. The self-test of the TopMetal2 space check passed its 13 cases, signoff-ci ends in SIGNOFF PARTIAL with every check it runs passed, mutants included (the lock is not applicable in a clone with no lock beside it), and the placed database came out byte-identical to run R19's.

build/ is a link to a cache folder on the build machine and is never committed; a clean checkout builds everything from the committed files.
