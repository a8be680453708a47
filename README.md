# Gomelo-RSD

Gomelo-RSD is a parallel-trial GMD Reed-Solomon decoder chip for the CCSDS RS(255,239) outer code of satellite receivers, in IHP SG13G2. Symbols arrive from the demodulator FPGA at up to 100 Msym/s with a 3-bit reliability each. Three trial decoders erase 0, 6 and 12 of the least reliable positions and decode errors and erasures at once, and the trial whose corrections carry the lowest reliability sum wins. The corrected codewords leave at a constant latency on the transmit port. The core runs at 133 MHz with eight SRAMs in a 64-pad ring.

![Layout of run R15 with seal ring and fill](runs/r15_layout.png)

**Status: not signed off.** Release 1.2 (power recovery, doc/release_1.2.rst) carries the database of run R15, which gives SIGNOFF PASS with all 29 checks of sign-off passed (runs/r15_signoff.rst). One of the project's own targets is still missed: one-trial power is 0.575 of full load with trial 0 and 0.615 with trial 2 at 12 erasures, against 0.50 (signoff/pending). Release 1.2 lowered full-load standard-cell power from 30.47 to 25.74 mW and idle from 3.45 to 2.28 mW. A sign-off run with --release fails mutants alone, because the fixed chip testbench catches 25 of the 30 mutants (signoff/pending). Release 1.1 (R12) builds from its tag.

## RTL freeze and changes after it

The RTL was frozen at commit c6e7bca. The die is 1,831 x 2,196 um and the core runs from (370.08, 366.66) to (1,460.64, 1,821.96) um, 1,090.56 x 1,455.30 um (4:3, taller than wide). A later RTL change needs a reason from a report, a review or a failing test. Two came after the freeze: CODE_LENGTH is offered to the rx side with an acknowledge (3acc6ca, because the directed run length_stop lost writes made while rx_clk was stopped), and the sorter, the output skid buffer and the tx release stamps are gated by their writes (145a20f, from R07's power breakdown). Both were reviewed (doc/design_review.rst), and mutants and coverage were run again on them (doc/verification.rst). Release 1.2 adds a third (88ff858, 58b33d8): registers that load on an event are clocked only on it, from R12's power breakdown (runs/r12_power_breakdown.rst), where they were clocked on 75 to 100% of cycles and changed on 0 to 0.6% of them. It was reviewed in the same way, and mutants and coverage were run again. The synthesis script changed once after the freeze without an RTL change (8742e39): arrays are mapped to one register per element and the key equation flops are kept apart, so that sign-off's rtl check can pair every register with the RTL (runs/r10_signoff.rst).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 7.518 ns, slack >= 0 | +0.175 ns (func and mbist), +2.998 ns (shift) | R15 sign-off |
| Hold at every corner | slack >= 0 | +0.041 ns worst (fast); tx outputs +0.222 ns at fast against the forwarded clock | R15 sign-off |
| SPI MOSI, budget from the falling spi_sck edge | slack >= 0 | setup +1.472 / +2.465 / +3.001 ns (slow / typical / fast), hold +25.25 ns or more | R15 sign-off, scripts/port_slack.tcl |
| Throughput | <= 300 core cycles per codeword | 300 (throughput run, rx at 8.84 ns) | bench, R15 sign-off |
| Latency, last symbol in to first out | <= 640 core cycles, constant | 533, exactly L_rx(n) for every codeword | bench, R15 sign-off |
| Gate-level simulation, MBIST over SPI included | every bench run passes | every run passes on the synthesized and final netlists from three random starts and all ones | R15 sign-off |
| Flops behind clock gates | >= 85% | 95.4% of 4,691 flops and lockup latches (4,683 scan flops, 8 latches; final netlist) | R15, scripts/gated_flops.py |
| Idle power / full load | <= 15% | 8.9% (2.28 of 25.74 mW, typical, extracted) | R15, scripts/power_ratios.sh |
| One-trial power / full load, any one trial | <= 50% | 57.5% (trial 0), 61.5% (trial 2 with 12 erasures): missed, see signoff/pending | R15, scripts/power_ratios.sh |
| No SRAM enabled while idle | none | no A_MEN activity in the idle run on the final netlist | R15, scripts/power_ratios.sh |
| Static IR drop per rail, fed at the pads | <= 1.6% at full load | 0.28% on VDD, 0.24% on VSS | R15 sign-off |
| Core outline | 4:3, taller than wide, 52% | 1,090.56 x 1,455.30 um, 51.99% (scan-mapped netlist), 56.5% as placed | R15, scripts/check_floorplan.py |
| Die area (goal at freeze) | <= 4,021,000 um2 | 4,020,876 um2 | R15 sign-off |
| Placed cells | about 30,000 | 35,498 synthesized cells; 39,577 placed with clock tree, repair buffers and diodes | R15 sign-off |
| Scan | 4 chains, equal within one flop, 25 MHz | 1,171, 1,171, 1,171 and 1,170 flops; shift simulation passes every chain of the final netlist | R15, scripts/scan_shift.sh |
| Layers | signals Metal1 to TopMetal1, TopMetal2 power only | no signal net or port on TopMetal2 | R15 sign-off, scripts/check_floorplan.py |
| DRC, LVS | clean | both clean (markers inside the kit's pad cells where a bond pad meets its I/O cell are not counted) | R15 sign-off |
| Electrical | slew, capacitance, fanout within limits | no pin over its limit at any corner; sign-off holds the 17 listed pad pins that face the board to their delay tables' range and does not judge their slew | R15 sign-off |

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
| `make bench` | every run of the chip testbench and of the extra testbench (tb/extra) on the RTL with Verilator |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place`, `make flow-grt`, `make flow-route`, `make flow-final`, `make flow-eco` | the physical flow up to each stage, under build/flow; flow-eco is the scripted ECO on the routed database |
| `make signoff` | the full rebuild to GDS through the ECO stage, seal ring and fill, the sign-off run, the project's own checks, then the hand-off views; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, gated flops, power ratios, floorplan, and the clock report |
| `make views` | the hand-off views of the final database in build/views (GDS, LEF, Liberty by corner, netlists, SPEF by corner, SDC by mode, pad table, scan chains), each read back |

CI runs `.ci/run`, which installs what it uses and then runs `make ci`. From a clean clone at tag v1.2, started with an empty environment (env -i with only PATH) and an empty HOME, its own install step included, it passed in 626 s with THREADS=4.

build/ is a link to a cache folder on the build machine and is never committed; a clean checkout builds everything from the committed files.
