# Gomelo-RSD

Gomelo-RSD is a parallel-trial GMD Reed-Solomon decoder chip for the CCSDS RS(255,239) outer code of satellite receivers, in IHP SG13G2. Symbols arrive from the demodulator FPGA at up to 100 Msym/s with a 3-bit reliability each. Three trial decoders erase 0, 6 and 12 of the least reliable positions and decode errors and erasures at once, and the trial whose corrections carry the lowest reliability sum wins. The corrected codewords leave at a constant latency on the transmit port. The core runs at 133 MHz with eight SRAMs in a 64-pad ring.

![Layout of run R07 with seal ring and fill](runs/r07_layout.png)

**Status: not signed off.** The last full run of `make signoff` (R07: R06's routed database after the scripted ECO stage) ends in SIGNOFF FAIL, with 27 of 29 judged checks passed, DRC and LVS among them. The two that fail are 6 ps of hold on two tx outputs at the fast corner, and slew and capacitance on six SRAM pins. Both now have pending rows with their figures, written after the run. The one-trial power ratio misses its target and a CODE_LENGTH fault found by a testbench probe is open. signoff/pending lists every miss with its figure, and runs/r07_signoff.rst has the run.

## RTL freeze

The RTL is frozen at commit c6e7bca. Its synthesized netlist has 36,202 standard cells, 28,855 of them logic cells. The die is 1,831 x 2,196 um and the core runs from (370.08, 366.66) to (1,460.64, 1,821.96) um, 1,090.56 x 1,455.30 um (4:3, taller than wide), filled to 51.96% by the scan-mapped cells. A later RTL change needs a reason from a report, a review or a failing test. The first one waiting is the CODE_LENGTH handshake, which loses two writes made while rx_clk is stopped (directed run length_stop, a listed miss).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 7.518 ns, slack >= 0 | +0.404 ns (func and mbist), +2.396 ns (shift) | R07 sign-off |
| Hold at every corner | slack >= 0 | -0.006 ns on 2 of 12 tx outputs at the fast corner against the forwarded clock, every other endpoint met (worst +0.074 ns): missed, see signoff/pending | R07 sign-off |
| Throughput | <= 300 core cycles per codeword | 300 (throughput run, rx at 8.84 ns) | bench, R07 sign-off |
| Latency, last symbol in to first out | <= 640 core cycles, constant | 533, exactly L_rx(n) for every codeword | bench, R07 sign-off |
| Gate-level simulation, MBIST over SPI included | every bench run passes | passes on the synthesized and final netlists from three random starts and all ones | R07 sign-off |
| Flops behind clock gates | >= 85% | 91.3% of 4,641 flops (final netlist) | R07, scripts/gated_flops.py |
| Idle power / full load | <= 15% | 11.8% (4.30 of 36.56 mW, typical, extracted) | R07, scripts/power_ratios.sh |
| One-trial power / full load | <= 50% | 63.3% (23.13 of 36.56 mW): missed, see signoff/pending | R07, scripts/power_ratios.sh |
| No SRAM enabled while idle | none | no A_MEN activity in the idle run on the final netlist | R07, scripts/power_ratios.sh |
| Static IR drop per rail, fed at the pads | <= 1.6% at full load | 0.39% (4.6 mV) on VDD, fed only at the six VDD and six VSS pads | R07 sign-off |
| Core outline | 4:3, taller than wide, 52% | 1,090.56 x 1,455.30 um, 51.97% (scan-mapped netlist), 58.0% as placed | R07, scripts/check_floorplan.py |
| Placed cells | about 30,000 | 28,855 logic cells; 40,949 placed with clock tree, repair buffers and diodes | R07 sign-off |
| Scan | 4 chains, equal within one flop, 25 MHz | 1,158 to 1,159 flops, 8 lockup latches; shift simulation passes every chain of the final netlist | R07, scripts/scan_shift.sh |
| Layers | signals Metal1 to TopMetal1, TopMetal2 power only | no signal net or port on TopMetal2 | R07 sign-off, scripts/check_floorplan.py |
| DRC, LVS | clean | DRC clean (838 markers inside the kit's pad cells where a bond pad meets its I/O cell are not counted), LVS clean | R07 sign-off |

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
| doc/ | specification, interface, floorplan, verification, model, design review |
| runs/ | run table, run records, layout picture |

## Tools

The project needs OpenROAD with ORFS ($FLOW_HOME), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in $PDK_ROOT, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/gomelo.toml` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model self-test, schedule proof, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and placement, `signoff run --early` on the placed database, floorplan checks |
| `make bench` | every testbench run on the RTL with Verilator |
| `make cases` | regenerates tests/cases from the model |
| `make flow-place`, `make flow-grt`, `make flow-route`, `make flow-final`, `make flow-eco` | the physical flow up to each stage, under build/flow; flow-eco is the scripted ECO on the routed database |
| `make signoff` | the full rebuild to GDS through the ECO stage, seal ring and fill, the sign-off run, then the project's own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, gated flops, power ratios, the known misses, floorplan, and the clock report |

build/ is a link to a cache folder on the build machine and is never committed; a clean checkout builds everything from the committed files.
