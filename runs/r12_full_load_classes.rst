R12 full load by error-pattern class
====================================

The specification defines full load as every trial busy on worst-case erasure patterns at 100 Msym/s. The power ratios, and sign-off's power and IR figures, take their activity from the bench's workload run, which plays workload.hex (24 words of 255 symbols back to back, four pattern classes in turn). Nothing showed that this mix is the heaviest case, so we measured the standard-cell power of each class on its own and of a few heavier ones on R12's netlist.

Setup
-----

Every figure comes from R12's final database (eco/6_final.odb of the R12 build), read with the OpenRCX typical parasitics that scripts/power_ratios.sh extracted from it for R12, constraints/func.sdc and the kit's typical Liberty (1.20 V, 25 C), as in the power check itself. We first ran the script as it stands on a copy of the checkout at commit 88daf3d, with four threads:

::

   scripts/power_ratios.sh --work <work> <R12 build>/flow/results/ihp-sg13g2/gomelo_chip/eco/6_final.odb \
     <R12 power folder>/parasitics.spef

Its netlist is byte for byte the one R12 used, and its table repeats R12's figures to the last digit (workload 30.473 mW, one_trial 0.603, one_trial_erasures 0.644, idle 0.113). Each class then got a file of its own in that copy, 24 words of 255 symbols with no gap and the reset configuration (every trial on, with 0, 6 and 12 erasures), drawn with the generator's own pattern functions and written with its own renderer. The bench binary that the script had built played each file as the workload run, with at most four simulations at once, and each dump was cut and analysed with the script's own steps:

::

   <work>/obj/power_tb +test=workload +cases=tests/cases/classes/<class> +activity=<class>.full.vcd
   POWER_STEP=power ... openroad -exit -no_init -no_splash -threads 1 scripts/power_ratios.tcl

The bench reads the file relative to the folder it runs in, so every simulation ran from the root of the copy. Every run ended with BENCH PASS, every window is the same 58,650 ns from the first tx_sof to the last, and 98.9% of pins carry activity from the dump in each.

Classes
-------

The first four classes are those that workload.hex takes in turn. In eight_outside, six_plus_five, twelve_plus_two, twelve_plus_three and full_rotation every trial's Berlekamp-Massey length is at its full value on every word (L = 8, 11 and 14 in the model), whereas six words of workload.hex leave trial 0 at L = 0 to 6. In all_decode every trial corrects every word, at L = 8, 8 and 12. Errors above the 12 least reliable positions are at reliability 2 to 4. The last class changes only the reliability profile. Reliability falls in eight steps along the word, so the sorter takes 96 insertions per word against about 37 with the usual profile.

.. list-table::
   :header-rows: 1

   * - Class
     - Errors in each word
     - Won by trial 0 / 1 / 2, failed
   * - workload
     - workload.hex as committed
     - 6 / 7 / 7, 4
   * - few_errors
     - at most 8, up to 4 of them among the 12 least reliable
     - 24 / 0 / 0, 0
   * - four_erased
     - 9 or 10, the 4 least reliable among them
     - 0 / 17 / 3, 4
   * - eight_erased
     - 11 or 12, the 8 least reliable among them
     - 0 / 9 / 7, 8
   * - twelve_erased
     - 8 of the 12 least reliable and 1 or 2 above them
     - 0 / 4 / 20, 0
   * - eight_outside
     - 8, all above the 12 least reliable
     - 15 / 0 / 9, 0
   * - six_plus_five
     - the 6 least reliable and 5 above the 12
     - 0 / 20 / 4, 0
   * - twelve_plus_two
     - the 12 least reliable and 2 above them
     - 0 / 0 / 24, 0
   * - twelve_plus_three
     - the 12 least reliable and 3 above them
     - 0 / 0 / 11, 13
   * - all_decode
     - the 8 least reliable, which every trial corrects
     - 24 / 0 / 0, 0
   * - full_rotation
     - eight_outside, six_plus_five and twelve_plus_two in turn
     - 7 / 6 / 11, 0
   * - fading_twelve_plus_two
     - as twelve_plus_two, with falling reliability
     - 0 / 0 / 24, 0

Every win by trial 2 in four_erased, eight_erased, eight_outside, six_plus_five and twelve_plus_three, and 3 of the 11 in full_rotation, is another codeword with a lower reliability sum, as the specification describes for the trial with 12 erasures.

Results
-------

Standard-cell power in mW, and the difference of the cell total from the workload:

.. list-table::
   :header-rows: 1

   * - Class
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Against workload
   * - workload
     - 15.292
     - 6.319
     - 8.862
     - 30.473
     -
   * - few_errors
     - 15.102
     - 6.079
     - 8.900
     - 30.081
     - -1.29%
   * - four_erased
     - 15.490
     - 6.513
     - 8.858
     - 30.862
     - +1.28%
   * - eight_erased
     - 15.429
     - 6.509
     - 8.821
     - 30.759
     - +0.94%
   * - twelve_erased
     - 15.514
     - 6.474
     - 8.900
     - 30.888
     - +1.36%
   * - eight_outside
     - 15.585
     - 6.527
     - 8.902
     - 31.013
     - +1.77%
   * - six_plus_five
     - 15.572
     - 6.515
     - 8.901
     - 30.987
     - +1.69%
   * - twelve_plus_two
     - 15.582
     - 6.521
     - 8.901
     - 31.003
     - +1.74%
   * - twelve_plus_three
     - 15.352
     - 6.504
     - 8.767
     - 30.623
     - +0.49%
   * - all_decode
     - 15.259
     - 6.215
     - 8.901
     - 30.376
     - -0.32%
   * - full_rotation
     - 15.562
     - 6.519
     - 8.902
     - 30.983
     - +1.67%
   * - fading_twelve_plus_two
     - 15.398
     - 6.407
     - 8.967
     - 30.773
     - +0.98%

A second draw of the three heaviest classes, with other seeds, gave 31.014 mW for eight_outside, 30.973 mW for six_plus_five and 31.012 mW for twelve_plus_two, within 0.05% of the first. The tool's groups for eight_outside:

::

   Sequential           1.4190e-02 1.3917e-03 3.2668e-06 1.5585e-02  20.8%
   Combinational        2.3027e-03 4.2202e-03 4.1391e-06 6.5270e-03   8.7%
   Clock                4.2677e-03 4.6287e-03 5.1796e-06 8.9016e-03  11.9%
   Macro                5.9297e-03 0.0000e+00 4.9504e-07 5.9302e-03   7.9%

scripts/power_units.tcl on the dumps of the workload and of eight_outside (``power units: PASS`` in both) puts the 0.54 mW between them in the trials and the bank control. Its unit totals leave out 0.004 mW of fill and decap cells. In mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - workload
     - eight_outside
     - Difference
   * - trial 0 K and C
     - 4.953
     - 5.146
     - +0.193
   * - trial 1 K and C
     - 5.716
     - 5.831
     - +0.115
   * - trial 2 K and C
     - 5.704
     - 5.788
     - +0.084
   * - bank control
     - 2.994
     - 3.113
     - +0.119
   * - output stage
     - 1.702
     - 1.720
     - +0.018
   * - every other unit
     - 9.399
     - 9.411
     - +0.012

Two things make the workload lighter. Its six few_errors words leave trial 0 with a short locator, so fewer Chien-Forney terms toggle (few_errors alone is 1.29% below the workload). Its four failed words skip the error-bank read in the output stage (read_error stays low), which saves bank control and SRAM power (twelve_plus_three, with 13 failed words, is 0.38 mW below twelve_plus_two).

A busy sorter does not make a heavier word. By power_units, fading_twelve_plus_two spends 0.17 mW more than twelve_plus_two in the sorter, but 0.22 mW less in the three Chien-Forney stages and 0.17 mW less in the bank control and the rx link and FIFO, which all carry the reliabilities that now change only seven times per word.

Conclusion
----------

No class is heavier than the workload by more than 2% in standard-cell power. The heaviest, eight_outside, draws 31.013 mW against 30.473 mW (+1.77%), and every class with the usual reliability profile that keeps all three locators at full length and fails no word lies between +1.64% and +1.78%, second draws included. Against 31.013 mW the ratios would be 0.593 and 0.633 for the one-trial runs and 0.111 for idle, so the workload remains the stricter denominator and no verdict changes.

The SRAM macros are another matter. They draw 5.91 to 5.93 mW in every class without failed words against 5.30 mW on the workload, so cells and macros together reach 36.94 mW against 35.77 mW (+3.3%) in eight_outside. IR was not run on these dumps. R12's static drop was 0.30% per rail against the specification's 2% at 1.25 times full load, and a drop that scales with current would move by about 0.01 percentage point (an estimate).

Not run
-------

Only the typical corner was run, as in the power check. The dumps come from the bench without cell delays, so glitch power is left out. IR and sign-off's own power check were not run on any class. The classes cover full-length words with no gaps. Shortened words, gaps, noise between words and other reliability profiles (uniform, or every symbol at one level) were not run, and only the three heaviest classes had a second draw. The macro figures rest on the kit's typical SRAM Liberty, and the pad power, which moves between 37.5 and 38.4 mW with the output data, was left out of the comparison.
