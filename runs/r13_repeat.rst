R13: R12 built again at the release commit
==========================================

R13 is the same ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` as R12, in a fresh clone checked out at release 1.1's commit 94b9225 with an empty build folder, on the same machine. The commits between R12's 6f05667 and 94b9225 change no build input, so R13 asks whether a rebuild at that commit gives R12's database.

It does. Every stage database from synthesis to the ECO stage's 6_final.odb has the same SHA-1 as in R12 (from 1_synth.odb, 0a7a40c3, to 6_1_fill.odb, 30a1b05d, in the flow's report table), and so do the final netlist and the ECO database. The GDS files differ in their bytes only by the time stamps in their library and cell headers and, in the filled GDS, by the order in which the fill shapes are written; a KLayout LayoutDiff of the two filled GDS files finds the same geometry. Sign-off gave ``SIGNOFF PASS gomelo: 29 passed`` again, runs/signoff.csv came out identical, and the own checks gave the same figures to the last digit (one_trial 0.603 and one_trial_erasures 0.644, which fail as listed; idle 0.113). The views were read back with 0 failures.

The run took 1 h 43 min: route done after 38 minutes, the ECO at 61, sign-off after 98 (DRC 2,140 s) and the views at 103. The small difference from R12 is the machine's load, not the work: the ECO and the routers logged the same marker counts in every pass.
