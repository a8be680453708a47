Release 1.0
===========

Release 1.0 hands over the Gomelo-RSD chip as built by run R08, the closing ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder and pinned thread counts. The release commit is 1ce9d65, whose build inputs are those R08 ran (runs/r08_signoff.rst). It is not signed off. Sign-off ended in SIGNOFF FAIL, so ``signoff run signoff/gomelo.toml --release`` was not run.

Contents
--------

The release holds the RTL with the two changes made after the freeze (the CODE_LENGTH acknowledge and the write-gated sorter, skid buffer and tx release stamps), the testbench with twelve runs, constraints for func, mbist and shift, the flow with its clock tree of sg13g2_buf_4 and the scripted ECO stage, and the documents. ``make signoff`` rebuilds the GDS with seal ring and fill, and ``make views`` writes the hand-off views from the final database: an abstract LEF, Liberty models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF by corner, SDC by mode, the pad order table and the scan chain report (see Hand-off views). The integration notes give clocks, resets, port timing, supplies, the monitor keep-out, layers, and the scan and MBIST procedures.

What R08 shows
--------------

DRC and LVS are clean. Setup and hold are met in every mode at every corner (setup +0.138 ns at slow, hold +0.039 ns at fast, tx outputs +0.075 ns of hold at fast), and every electrical limit is met. Gate-level simulation of the final netlist passes every bench run, MBIST over SPI included. Latency is 533 core cycles and throughput one codeword per 300 cycles. Sign-off power on the workload is 66.1 mW at typical, and standard-cell power is 29.5 mW at full load, 3.1 mW idle.

What is open
------------

Each item has a row in signoff/pending with its figure.

Commits after the release fix three of the causes below in the flow and the configuration. They have not been through a full run, so the release stays on R08's database.

* rtl: sign-off cannot match 886 registers of the trial decoders to the RTL. The trial RTL is unchanged since R07, where the check passed, and the netlist passes equivalence against its synthesized netlist and every gate-level bench run. The cause is not found.
* grid and ir: the 11 tx delay cells had no supply connection in the database, so the drop analysis did not run. With those pins tied and nothing else changed, the drop is 0.378% on VDD (limit 1.6%). The flow now ties them, not yet through a full run.
* clocks: 15 clock pins over 150 ps at typical, and one shift-mode port register 1.365 ns from the mean at slow (limit 1.2). The flow now splits long clock leaves and upsizes weak tree buffers, not yet through a full run. The port skew is not addressed.
* crossings: one entry named the CODE_LENGTH acknowledge wrongly. It is corrected, and the check passes on R08's database.
* One-trial power is 0.607 of full load with trial 0 and 0.646 with trial 2 at 12 erasures (limit 0.50). Three attempts lowered full-load power by 19% but not the ratio, because the shared units work at the symbol rate whatever the number of trials.
