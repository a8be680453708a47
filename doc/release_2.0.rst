Release 2.0
===========

Release 2.0 hands over the four-trial Gomelo-RSD chip as built by run R17 (runs/r17_signoff.rst). Its flow stages ran on commit 5a50320's files, its ECO stage on a01d523's, and its closing sign-off on 716f88c's, whose constraints bound the one scan hop that timing rx_clk at 8.84 ns made visible. Commit bdd38ac, after the release, changes one layout input, the spacing of the core ring (below).

Sign-off gives SIGNOFF PASS on R17 with all 29 checks passed, and ``signoff run --release`` gives SIGNOFF PASS with 30 passed, the record check against runs/signoff.csv among them. One of the project's own checks fails, the one-trial power ratio (signoff/pending), so release 2.0 is not signed off. The hand-off views were written from R17's build folder and read back (runs/r17_views.rst).

Release 2.0's GDS breaks the kit's recommended rule TM2.bR (TopMetal2 space of 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um) in two places: the VDD and VSS rings of the core ring, 10 um wide, run 3 um apart along the south and north sides of the core, at (955.44, 350.16) and (955.44, 1,944.30) um. Sign-off does not show it. scripts/topmetal2_space.py finds both in run R20, a rebuild of release 2.0's files, and main holds the ring 5 um apart from bdd38ac on (run R19, runs/r19_signoff.rst).

Contents
--------

The release holds the four-trial RTL (TRIALS = 4, ERASURES reset 0xC840, TRIAL_ENABLE reset 0xF) with the mends below, the chip testbench with checks for each of them, constraints for func, mbist and shift with rx_clk and tx_clk at 8.84 ns, the flow with its ECO stage, and the documents. The die is 1,911 x 2,302 um (4,399,122 um2) around a 1,170.72 x 1,561.14 um core.

Changes since release 1.2
-------------------------

* Four trials, erasing 0, 4, 8 and 12 positions, on a larger outline (73007d9).
* The output stage reads up to 32 words ahead into its skid buffer (8 before), so no output is abandoned while rx_clk runs at any period from 8.84 to 10 ns. Before, codewords of 226 to 239 symbols at the least legal spacing could lose their last one or two corrections at 10 ns (7bb346d).
* Pipeline control spaces K starts by max(160, n + 12) core cycles, K and the previous codeword's C and select, instead of 266 for every n, which made K stages drift late at 8.84 ns (7bb346d).
* The link counters take the rx datapath reset through a synchronizer, so DISCARDED also counts codewords discarded by a reset made while rx_clk was stopped. The tx output registers and the counters' event flops sit on the pad reset and clear at the rx_clk edge after a datapath reset, so the tx pads change only on rx_clk edges (7bb346d, 5a50320).
* rx_clk and tx_clk are timed at 8.84 ns, the fastest rx clock that the interface allows, in func, mbist, the flow and the hand-off SDC (2e802eb).
* The schedule proof reads the read-ahead and the K spacing from the RTL and checks the single-port rule of the error banks (7bb346d).
* The flow takes the tree builder's spacing rule off the clock nets before global routing, and the ECO stage holds SRAM outputs to their capacitance limit (2e802eb, a01d523).
* The interface specification states six rules that a reader had to guess (cdec043).

What is open
------------

* One-trial power misses 0.50: trial 3 alone on the full-load words draws 0.534 of full load and trial 2 alone 0.529 (signoff/pending).
* The flow's own constraints still time the rx_clk to spi_clk scan hop as a plain setup path, so the flow's reports show it at -3.7 ns, where sign-off bounds it as a crossing.
