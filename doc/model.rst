Reference model and vectors
===========================

The reference model (model/gomelo_model.py) computes what Gomelo-RSD puts on tx for every codeword it accepts, and the values that pass between its stages on the way. The testbench never runs it. It reads vector files that the model wrote beforehand into tests/cases, while the unit bench of the trial decoder calls the model directly for its own vectors. The model is plain Python 3.11 with the standard library. Only the schedule proof (model/schedule.py) uses numpy.

What the model computes
-----------------------

The model follows the Code and Decoding sections of the specification step for step, with positions by arrival index a and memory addresses equal to a. It holds the trial count (TRIALS = 4) and the default erasure counts (0, 4, 8 and 12 for trials 0 to 3). The reset values of TRIAL_ENABLE (0xF) and ERASURES (0xC840, trial 0 in bits 3:0) are derived from them, and both vector generators take them from there. The field tables come from the field polynomial 0x187 with alpha = 0x02, so beta = 0xad, beta^-1 = 0x3e and the Forney step beta^120 = 0x78.

The dual basis is typed in as the eight rows of the conventional-to-dual matrix of the CCSDS blue book "TM Synchronization and Channel Coding", section 4.3.9 (0x8d, 0xef, 0xec, 0x86, 0xfa, 0x99, 0xaf, 0x7b), where bit k of a conventional symbol adds row 7 - k. We do not trust the typing alone. The self-test checks the definition behind the matrix in section 4.4.2 of the same book: every dual bit z_j is the trace form Tr(alpha^(117 j) z), with z_0 in bit 7, the bit sent first. It also reads rtl/gomelo_pkg.sv and checks that its conversion columns, field polynomial, beta constants, TRIALS and ERASURES_RESET agree with the model.

A few details are fixed by the model where the specification leaves room:

* The Berlekamp-Massey step is the textbook form with an inversion. The trial hardware runs it inversionless, so its locator and evaluator carry a common nonzero factor. Only L, the roots, the error values, the sums and the fail flags are compared exactly, and the locator and evaluator up to that factor.
* The Chien-Forney search steps the scaled coefficients as the hardware does. The self-test compares it with direct evaluation at every position.
* Where Lambda_odd(X^-1) is 0 at a root (a repeated root), the error value is 0. Such a trial always fails, because its roots are fewer than L.
* The reliability sum is 8 bits wide but never exceeds 112, because a trial has at most 16 roots.
* A trial disabled by TRIAL_ENABLE is still computed and returned with enabled False, and select ignores it.
* The input rule (admit_codewords) decides from the lengths and gaps which codewords are dropped, each against the last accepted codeword.

Expected outputs are the model's decision, which is not always the codeword that was sent. When the errors outside the erased positions are many, the trial with 12 erasures can find another codeword at a lower reliability sum than the true error pattern, and by the select rule it wins. The summary that make cases prints counts these words for every file.

Interface
~~~~~~~~~

Other scripts use these names, and they stay stable.

.. list-table::
   :header-rows: 1

   * - Name
     - Returns
   * - gf_mul, gf_inv, gf_pow, to_dual, to_conventional
     - field arithmetic and the basis conversions on single symbols
   * - encode(info_conventional, n)
     - n conventional symbols in arrival order, the n - 16 information symbols first
   * - receive_handover(received_conventional, reliabilities, n)
     - dict with syndromes (16, index m is S_(120+m)), erasure_q (12, entry 0 least reliable), erasure_positions, beta_n1, beta_inv_n1 and n
   * - run_trial(handover, reliabilities, erasures, enabled)
     - TrialResult with fail, sum, errors (n values by arrival index), length (L), degree, roots, root_positions, gamma, locator and evaluator
   * - trial_decode(received_conventional, reliabilities, n, e)
     - run_trial on the handover of that word
   * - gmd_decode(received_dual, reliabilities, n, trial_enable_mask, erasure_counts)
     - DecodeResult with winner (trial index or None), fail, output_dual (n symbols), trials and handover. The defaults are the reset configuration
   * - TRIALS, DEFAULT_ERASURES, ENABLE_RESET, ERASURES_RESET
     - trial count, default erasure counts and the two reset values
   * - pack_erasures(counts), unpack_erasures(register)
     - conversion between the ERASURES word and one count per trial
   * - L_rx(n), admit_codewords(lengths, gaps)
     - release latency in rx cycles, and the accept decision of each codeword

Self-test
~~~~~~~~~

make model-test runs model/selftest.py, which prints one line per group and PASS or FAIL last. It checks the field and the dual basis as above, the encoder (systematic, zero syndromes at beta^120 to beta^135 for n from 33 to 255), clean words, and the Chien-Forney stepping. For every erasure count from 0 to 15 and every v with 2v + e <= 16 it decodes six random words, with errors on some erased positions and on v others (a = 0 and a = n - 1 first where they are free). Each must give the sent codeword, L and a root count both equal to e + v (e taken as 12 above 12), and the right sum. Beyond the bound, any trial that passes the failure rule must return a codeword.

The directed cases are the length-versus-degree word below, a sorter tie and a select tie. In the sorter tie only the earlier arrival among equal reliabilities lets trial 3, with its 12 erasures, decode. The select tie runs with erasure counts 8, 15, 4 and 0 (patterns.SELECT_TIE_ERASURES). Trial 0 alone finds one codeword and trials 1 to 3 find another at the same sum, so the output is right only when the tie goes to trial 0. The test then runs the input rule on its boundaries.

To see that the self-test can fail, make model-test runs it again five times, each time with one rule of the model broken: a flipped entry of the dual table, the older failure rule (locator degree equal to roots), a sorter that lets a later equal reliability displace an earlier one, a select that gives ties to the higher trial index, and the model set back to three trials with 0, 6 and 12 erasures. Every such run must end in FAIL, or the target fails.

The checks written for four trials were also seen to fail on scratch copies of model/ and rtl/gomelo_pkg.sv, each with one value changed. Every run below ended with exit status 1, and all but the last printed FAIL.

.. list-table::
   :header-rows: 1

   * - Changed value
     - Checks that failed
   * - DEFAULT_ERASURES = (0, 4, 12, 8) in the model
     - package ERASURES_RESET, sorter tie word, ERASURES and TRIAL_ENABLE reset values
   * - SELECT_TIE_ERASURES = (8, 15, 4, 8)
     - select tie word: trial 0 alone finds the first codeword
   * - ERASURES_RESET = 16'h0c60 in the package
     - package ERASURES_RESET
   * - TRIALS = 3 in the package
     - package TRIALS
   * - three-trials mutation
     - package TRIALS, package ERASURES_RESET, sorter tie word, ERASURES fields, ERASURES and TRIAL_ENABLE reset values
   * - TRIALS = 5 in the model
     - the model stops on import, because the four default counts do not fill five fields

Length-versus-degree case
~~~~~~~~~~~~~~~~~~~~~~~~~

With 12 erasures only four modified syndromes T_12 to T_15 remain. patterns.length_degree_case picks the 12 erased positions, one further position p with locator a = X_p, and sets T_12 to T_15 to 0, 1, a and a^2 with random T_0 to T_11. It then solves for an error pattern on 16 positions that gives those syndromes. Berlekamp-Massey ends with L = 14 and the locator Gamma(x)(1 + a x), whose x^14 term has cancelled. That locator has degree 13 and 13 roots in the codeword, so a rule on the degree would accept it and put out a word that is not a codeword. The length rule rejects it. The case is kept where the trials with 0, 4 and 8 erasures fail too, so the codeword leaves with tx_fail set.

Vector files
------------

Every file in tests/cases is written by make cases from fixed seeds, so that the same checkout always writes the same bytes. Each file is read with $readmemh as 32-bit words, one per line, after a first comment line that names the command.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - number of codeword records C
   * - 1
     - configuration {12'h0, trial_enable[3:0], erasures[15:0]}, the TRIAL_ENABLE and ERASURES values that the expected outputs assume (nibble k of erasures is trial k)
   * - 2
     - header of the first record {4'hC, flags[3:0], n[7:0], gap[15:0]}
   * - 3 to n + 2
     - n symbol words of the first record, then the next header, and so on

A symbol word holds one rx symbol and the tx symbol expected in its place.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - rx_data, dual basis
   * - 23:19
     - 0
   * - 18:16
     - rx_rel
   * - 15:9
     - 0
   * - 8
     - expected tx_fail
   * - 7:0
     - expected tx_data, dual basis

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 0
     - the codeword is dropped by the input rule and never appears on tx (its expected fields are 0)
   * - 1
     - n differs from the previous record, or from the reset value 255 for the first record
   * - 2
     - no enabled trial decodes it, so every symbol leaves as received with tx_fail set

The symbols of one record are sent on consecutive rx cycles, the first with rx_sof. The gap is the number of idle rx cycles (rx_valid low) between the previous record's last symbol and this record's first. The first record's gap counts from whenever the bench starts sending. The drop decisions assume the gaps exactly as written, so the bench must never stretch a gap. When flag bit 1 is set it writes CODE_LENGTH after the previous record's first symbol and early enough that the write takes effect before this record's rx_sof (300 ns after its last data edge, as the interface specification states). Most such gaps are 600 rx cycles or longer, but two in shortened.hex are 416 and 417, so that write has to start while the previous codeword is still arriving. Every codeword that is not dropped leaves exactly L_rx(n) rx cycles after its last symbol.

Files
~~~~~

Every file runs at n = 255 with gap 0 unless the table says otherwise. Winners are counted for trials 0 to 3.

.. list-table::
   :header-rows: 1

   * - File
     - Configuration
     - Codewords
     - Content
     - Outcome
   * - workload.hex
     - 000fc840
     - 24
     - full load: 12 positions at reliability 0 or 1, up to 9 of them in error, and errors at reliability 2 to 4. Four classes in turn, each aimed at one trial (below)
     - winners 6, 5, 6, 7, 1 of them another codeword
   * - throughput.hex
     - 000fc840
     - 12
     - the same classes, for the run with rx_clk at 8.84 ns
     - winners 3, 2, 3, 4, 1 of them another codeword
   * - one_trial.hex
     - 0001c840
     - 16
     - trial 0 alone, errors only, 0 to 8 errors at any reliability
     - trial 0 wins all
   * - one_trial_erasures.hex
     - 0008c840
     - 16
     - trial 3 alone with its 12 erasures, from all 12 erased positions in error down to none, and up to two errors outside them
     - trial 3 wins all
   * - shortened.hex
     - 000fc840
     - 17, n = 33 to 255
     - n changes, drops and rule boundaries (table below)
     - 4 dropped, 13 decoded
   * - uncorrectable.hex
     - 000fc840
     - 8
     - correctable and uncorrectable words, the length-versus-degree case and the sorter tie
     - 4 with tx_fail
   * - traffic.hex
     - 000fc840
     - 12, gap 40
     - moderate errors, for the reset, rx_clk-stop and MBIST runs
     - winners 8, 2, 2, 0
   * - erasure_config.hex
     - 000f04f8
     - 6
     - erasure counts 8, 15 (taken as 12), 4 and 0, with the select tie first
     - winners 4, 2, 0, 0
   * - trial_mask.hex
     - 000ac840
     - 6
     - only trials 1 and 3 enabled, on words of the four classes
     - winners 0, 3, 0, 2, 1 with tx_fail, 1 another codeword
   * - trial0_alone_workload.hex to trial3_alone_workload.hex
     - 0001c840, 0002c840, 0004c840, 0008c840
     - 24
     - the words of workload.hex (same seed), with trial k alone
     - trial k decodes 6, 12, 12 and 13 of them (4 of the 13 another codeword), the rest leave with tx_fail
   * - trial0_alone.hex to trial3_alone.hex
     - 0001c840, 0002c840, 0004c840, 0008c840
     - 16
     - words made for trial k alone with its default count e, from no errors to its limit (below)
     - trial k decodes all

The workload classes erase their way up the trials. A word of the class for trial k has few enough errors outside the e_k least reliable positions (e_k its default count) for 2v + e_k <= 16, and too many outside the erasures of every lower trial. The lower trials therefore fail unless one of them finds another codeword, and the classes for trials 1 to 3 sit on the limit in about half of their words.

.. list-table::
   :header-rows: 1

   * - Class
     - Errors among the 12 least reliable (slot 0 least reliable)
     - Errors above them
   * - trial 0
     - up to 4 anywhere in slots 0 to 11
     - up to 4, and at most 8 errors in all
   * - trial 1
     - slots 0 to 3 and up to 2 of slots 4 to 11
     - 5 or 6 outside slots 0 to 3 in all
   * - trial 2
     - slots 0 to 7 and up to 1 of slots 8 to 11
     - 3 or 4 outside slots 0 to 7 in all
   * - trial 3
     - 2 of slots 0 to 3, 3 of slots 4 to 7, and slots 8 to 11
     - 1 or 2

Word j of the file for trial k (j = 0 to 12, then three more at 12) has round(j e / 12) errors on the e erased positions and round(j v / 12) outside them, with v = (16 - e) / 2. For trials 0 to 2 some of the outer errors lie on the slots e to 11 that a larger count would erase. At least the last four words of each file sit on 2v + e = 16. Trial 0 has no erasures, so its file carries 0 to 8 errors.

The records of shortened.hex run through these cases.

.. list-table::
   :header-rows: 1

   * - Record
     - n
     - Gap
     - Outcome
   * - 0
     - 255
     - 0
     - decoded
   * - 1, 2
     - 33, 100
     - 600
     - decoded after an n change
   * - 3
     - 100
     - 50
     - dropped, last symbols 150 rx cycles apart
   * - 4
     - 100
     - 10
     - decoded, 260 after record 2, the last accepted one
   * - 5
     - 100
     - 100
     - dropped, 200 apart
   * - 6
     - 100
     - 126
     - decoded
   * - 7, 8, 9
     - 226, 239, 255
     - 600
     - decoded after n changes
   * - 10
     - 33
     - 416
     - dropped, its release one cycle before the end of record 9 on tx
   * - 11
     - 255
     - 600
     - decoded
   * - 12
     - 33
     - 417
     - decoded, its release right after the end of record 11
   * - 13
     - 33
     - 193
     - decoded, exactly 226 apart
   * - 14
     - 33
     - 192
     - dropped, 225 apart
   * - 15, 16
     - 33, 255
     - 300, 600
     - decoded

In uncorrectable.hex, records 1, 2, 5 and 7 fail in every trial. Record 1 is the length-versus-degree case and the others carry 20, 11 and 9 errors above reliability 1. Record 3 is the sorter tie, with 14 positions at reliability 0 of which the first 12 are in error and one more error elsewhere. Only trial 3 decodes it, and only when the sorter keeps the 12 earliest. Record 4 sits exactly on 2v + e = 16 for trial 3, and record 6 is a word of the trial-2 class.

In erasure_config.hex, record 0 has two codewords at reliability sum 8. Trial 0 (8 erasures) finds one, and trials 1 to 3 (12, 4 and no erasures) find the other, so the output is right only if the tie goes to trial 0. A count of 6 to 10 for trial 3 would break this, because trial 3 would then find the first codeword too.

Schedule proof
--------------

make schedule runs model/schedule.py, which checks the release latency and the bank windows for every n from 33 to 255, for every sequence of lengths that the input rule accepts, and at the two ends of the rx-to-core period ratio (1.176 with rx_clk at 8.84 ns, 1.33 at 10 ns). Every margin is affine in the inverse ratio, so the two ends bound every ratio between them, and the script also sweeps nine ratios in between. It writes the table into the specification (generated file schedule_table.rst) and exits with 1 when any margin is negative.

Because the output stage reads at most 16 words ahead of tx, the first word of a codeword released right after the previous one waits for that codeword's tail to drain, and the second row covers this. For the error bank the worst case is a reader as late as its tx slot allows, so the third row takes that.

The release of N + 1 has a margin of exactly 0 whenever codewords of n >= 226 arrive back to back or the release rule of the input rule decides. The tx side then sends the two codewords without an idle cycle between them, which is allowed. The receive-bank row counts the first codeword after N + 5 as the writer, because a dropped codeword writes the bank in turn before it is dropped.

The table is part of the specification, in its section on the release latency.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Work
   * - make cases
     - writes tests/cases and prints the outcome of every file
   * - make model-test
     - self-test, then the five broken models, each of which must fail
   * - make extra-cases
     - writes tests/extra for the testbench's reliability_sums run
   * - make schedule
     - schedule proof, writes doc/schedule_table.rst
