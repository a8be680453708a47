Release 1.1
===========

Release 1.1 hands over the Gomelo-RSD chip as built by run R12, the closing ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit 6f05667 with an empty build folder (runs/r12_signoff.rst). The release commit is 94b9225, the one that adds this note. The commits between 6f05667 and it change only the documents, the run records, signoff/pending, runs/signoff.csv and .ci/run, so a ``make signoff`` at 94b9225 rebuilds R12's stages from the same inputs. The repository keeps no release tags, so the release is named by that commit.

Sign-off gives SIGNOFF PASS on R12, with all 29 checks passed, and ``signoff run signoff/gomelo.toml --release`` on the same results gives SIGNOFF PASS with 30 (the record check compares the figures with runs/signoff.csv, 17 of 17). The design is still not signed off, because one of the project's own checks fails: the one-trial power ratio, listed in signoff/pending after three attempts. The specification lets the release go on from the best routed database in that case, which R12's is.

Contents
--------

The release holds the RTL with the two changes made after the freeze (the CODE_LENGTH acknowledge, and the write-gated sorter, skid buffer and tx release stamps), the testbench with twelve runs, constraints for func, mbist and shift, the flow with its clock tree of sg13g2_buf_4 and the scripted ECO stage, and the documents. ``make signoff`` rebuilds the GDS with seal ring and fill and writes the hand-off views from the final database: an abstract LEF, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF by corner, SDC by mode, the pad order table and the scan chain report (see Hand-off views). The integration notes give clocks, resets, port timing, supplies, the monitor keep-out, layers, and the scan and MBIST procedures, all from R12.

What R12 shows
--------------

DRC and LVS are clean, and every electrical limit is met. Setup and hold are met in every mode at every corner (setup +0.235 ns at slow, hold +0.051 ns at fast, tx outputs +0.208 ns of hold at fast). The clock pin slew is at most 110 ps at typical, the rx_clk port registers lie within 0.373 ns of their mean at slow, and the static drop is 0.30% on each rail, fed at the pads. Gate-level simulation of the synthesized and final netlists passes every bench run from four starts, MBIST over SPI and length_stop included. Latency is 533 core cycles and throughput one codeword per 300 cycles. Sign-off power on the workload is 66.5 mW at typical, and standard-cell power is 30.47 mW at full load and 3.45 mW idle.

Changes since release 1.0
-------------------------

Release 1.0 was R08's database, which failed sign-off on rtl, crossings, grid, ir and clocks. Every one of those passes on R12, from these changes in the flow (the RTL is the same):

* Synthesis keeps one register per array element and the key equation's select registers apart, so that sign-off's rtl check can pair every register with the RTL (8742e39).
* The tx delay cells have their supplies tied, long clock leaves are split, weak tree buffers are upsized, and a slow clock gate gets a buffer beside it (f1ff852, 7dd5625, c888551).
* The flops at the ends of the scan chains sit at most one clock-gate level above the usual depth of their clock, which keeps the shift-mode port registers within 1.2 ns of their mean (7dd5625).
* The ECO times each corner with the kit's corner capacitance, repairs setup to 0.15 ns, buffers long wires behind small drivers, and puts every held clock wire back as the router read it (047acc3, 201f5b6, 954381a, 6f05667).
* The crossing entry of the CODE_LENGTH acknowledge is named correctly (f1ff852).

What is open
------------

* One-trial power is 0.603 of full load with trial 0 alone and 0.644 with trial 2 alone at 12 erasures (limit 0.50). Three attempts lowered full-load power by about a sixth but not the ratio, because the shared units work at the symbol rate whatever the number of trials (signoff/pending).
* R11, a run between the two releases, had one Metal2 short between an ECO hold buffer and a held clock wire that the router did not report. Its cause is not known. R12 has no short, and the ECO's restore of the held wires did not act in R12, so it is untested.
