Release 1.2
===========

Release 1.2 hands over the Gomelo-RSD chip as built by run R15, the closing ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of commit 57d2d80 (runs/r15_signoff.rst). R15 took the stages up to the routed database from run R14, whose inputs are byte-identical, and ran the ECO, the finished GDS, sign-off, the own checks and the views itself. The release commit is 92d8e05, the one that adds this note. The commits between 57d2d80 and it change only the documents, the run records, signoff/pending and runs/signoff.csv, so a ``make signoff`` at 92d8e05 builds R15's stages from the same inputs. The repository keeps no release tags, so the release is named by that commit.

Sign-off gives SIGNOFF PASS on R15 with all 29 checks passed. The design is still not signed off, for two reasons listed in signoff/pending. One own check fails, the one-trial power ratio. And ``signoff run --release`` on R15 fails mutants with 29 checks passed, because at a release only the chip testbench counts, which is fixed for this release and catches 25 of the 30 mutants (85% is asked; the extra testbench catches a 26th). Its record check passes, 17 of 17 figures against runs/signoff.csv. The specification lets the release go on from the best routed database in that case, which R15's is.

Contents
--------

The release holds the RTL with the third change after the freeze (registers that load on an event are clocked only on it), the chip testbench unchanged, an extra testbench for reliability sums (tb/extra), constraints for func, mbist and shift with the SPI MOSI budget counted from the falling spi_sck edge, the flow with its own core_clk tree (flow/clock_tree.tcl) and the scripted ECO stage, and the documents. ``make signoff`` rebuilds the GDS with seal ring and fill and writes the hand-off views from the final database, as in release 1.1. The integration notes give R15's figures.

What R15 shows
--------------

DRC and LVS are clean, and every electrical limit is met. Setup and hold are met in every mode at every corner (setup +0.175 ns at slow, hold +0.041 ns at fast, tx outputs +0.222 ns of hold at fast, spi_mosi +1.472 ns of setup at slow against the falling-edge budget). The clock pin slew is at most 97 ps at typical, the rx_clk port registers lie within 0.230 ns of their mean at slow, and the static drop is 0.28% on VDD and 0.24% on VSS, fed at the pads. Gate-level simulation of the synthesized and final netlists passes every bench run from four starts. Latency is 533 core cycles and throughput one codeword per 300 cycles.

Standard-cell power at full load is 25.74 mW (R12: 30.47), idle 2.28 mW (3.45) and clock power 5.90 mW (8.86), typical corner, extracted. The one-trial ratios are 0.575 with trial 0 and 0.615 with trial 2 at 12 erasures (R12: 0.603 and 0.644). Sign-off power on the workload is 61.6 mW, 34.5 mW of it in the pads.

Changes since release 1.1
-------------------------

* Registers that load on an event are clocked only on it: the rx link, the link counters, the count synchronizers, the SRAM wrappers' capture and write data byte by byte, the output stage and the pipeline delay line (88ff858, 58b33d8). Each change names its cause in R12's power breakdown, was reviewed (doc/design_review.rst, R4), and mutants and coverage were run again.
* The core_clk tree is built by the flow's own script with at most seven loads a buffer, balanced in depth from the pad, which took its buffers from 1,982 to 1,216 and its insertion spread at slow from 2.0 to 1.1 ns (bb42039, bc8db2d, 39e693c).
* The SPI MOSI input budget counts from the falling spi_sck edge, as a mode 0 master drives it (4240fa7).
* The ECO stage takes the clock rule off the tree's nets instead of holding them, and buffers any net above 85% of its driver's capacitance limit (84e2b0c, 6f33aaf, 57d2d80).
* The power script names the nets it finds without parasitics, and fails on any that is not a pad bond net or an unconnected output (50e968c).

What is open
------------

* One-trial power misses 0.50 (signoff/pending). The part of the power that does not scale with the trials is 10.4 to 10.7 mW, and the trial-2 run needs it at about 4.8 mW. A four-trial build of the same RTL would give 0.482 and 0.516 at the tree stage (T4 record).
* ``signoff run --release`` fails mutants with the fixed chip testbench (25 of 30, signoff/pending).
* The kit's antenna deck without the credit for a protecting diode flags one net at a ratio of 200.5 against 200 (R15 record). Sign-off and the kit's own deck pass it.
