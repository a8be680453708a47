R16: release 1.2 built from an empty build folder
=================================================

R15 took its stages up to the routed database from R14's build folder. R16 asks whether commit 57d2d80 gives the same chip from nothing. It is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of 57d2d80 with an empty build folder, on the same machine, started beside R15.

It does. The base databases from 1_synth.odb to 6_final.odb, the final netlist of the routed database and the ECO stage's 6_final.odb and 6_final.v have the same MD5 as R15's (R14's, for the stages that R15 took over). The synthesized netlist differs only in its source path attributes and the extracted SPEF in its date line. The ECO GDS differs only in the dates of its library and cell headers. The filled GDS files differ in their bytes, and a KLayout XOR of every layer of the two finds no polygon. Sign-off gave ``SIGNOFF PASS gomelo: 29 passed`` again, runs/signoff.csv came out identical to R15's, the own checks gave the same figures to the last digit (one_trial 0.575 and one_trial_erasures 0.615, which fail as listed; idle 0.089), and the views were read back with 0 failures.

The run took 2 h 3 min: the routed database after 1 h 13 min, the ECO at 1 h 24 min, sign-off at 2 h and the views at 2 h 3 min, with R15's sign-off and a --release run sharing the machine.
