Verification
============

The chip testbench (tb/gomelo_tb.sv, module gomelo_tb) checks Gomelo-RSD at its pads against the interface specification. It was written from the specification and the vector files alone, without the RTL, and it reaches the design only through the ports of gomelo_chip. The expected symbols come from the vector files in tests/cases, which the reference model writes (see "Reference model and vectors"). The testbench works out the rest itself from the interface rules as it drives the pads: the release edge of every codeword, which codewords are dropped or discarded, and the value of every counter.

Each run is one scenario, picked with +test=NAME, and ends in BENCH PASS or BENCH FAIL. The core clock period comes from +period_ns (7.518 ns by default). make bench builds the testbench with Verilator, runs the twelve runs that sign-off runs and the eight one-trial runs of the power measurement, and prints a verdict line for each.

How the testbench works
-----------------------

Clocks. core_clk runs at +period_ns and rx_clk at 10 ns (8.84 ns in the throughput run), with unrelated phases. spi_sck runs only inside SPI frames, at 50 ns. test_mode, scan_en and scan_in are held at 0.

Reset. rst_n is high for the first 45 ns, long enough for every reset synchronizer to take a 1 on the running clocks, and then low for about 120 ns. spi_csn rises at 5 ns. An event-driven simulator applies an asynchronous reset only on its falling edge, so without the high start a simulation that begins with every flop at 0 leaves the flops behind a closed clock gate unreset. Outputs are judged from 105 ns on, while rst_n is still low.

rx driver. Symbols are put on the pads at the falling edge of rx_clk and taken at the next rising edge. Records are sent with the gaps of the file. When n changes, CODE_LENGTH is written inside the gap, with its last data edge 310 ns before the next rx_sof, so the write lands as late as the specification allows. In the shortened run the gaps also carry random rx_data and an occasional rx_sof with rx_valid low, which must be ignored.

rx model. At every rising rx_clk edge the testbench follows the rx port as the specification describes it. It latches n at each accepted rx_sof, counts symbols, treats an rx_sof before the n-th symbol as a cut, and applies the input rule at each last symbol against the last accepted codeword. It knows when the port is closed: during rst_n and the two rx edges after it, while CONTROL holds a reset bit, for 200 ns after the bit is cleared (and until the fourth rx edge after a restart where the bit was cleared while rx_clk was stopped), and during MBIST. Where the files carry a drop flag, the model's decision must match it.

tx monitor. tx_data, tx_sof, tx_valid and tx_fail are sampled at the falling edge of tx_clk, which is the value that the frame processor takes at the next rising edge. An accepted codeword must start exactly L_rx(n) rx edges after its last symbol, with tx_sof on its first symbol only, and must leave on n consecutive cycles. Between codewords tx_valid, tx_sof, tx_data and tx_fail must all be 0. tx_clk must follow rx_clk edge for edge. In every run and at any time while rst_n is high, a change of tx_valid, tx_sof, tx_data or tx_fail must carry the time of the last rising rx_clk edge. The kit's pad models and sign-off's gate-level simulation have no delays, so no window is allowed, and a simulation with SDF timing would need one.

SPI master. Frames are mode 0 with a 25 ns setup from spi_csn low to the first rising edge (20 ns where a run tests the minimum) and at least 100 ns with spi_csn high between frames. MISO is read just before each rising edge, so that the read is free of races in a simulation without delays. spi_miso must be 0 between frames and outside the data bits of every frame, after them as well as before.

Windows of uncertainty. A write of CONTROL, MBIST, TRIAL_ENABLE or ERASURES acts within 150 ns, and CODE_LENGTH within 300 ns. The specification does not say exactly when inside these windows, so the testbench places its writes so that nothing it checks happens inside them. A reset write must not come within 20 rx cycles of a last symbol, a release or the end of an output, and not between the earliest and latest possible select decisions of a waiting codeword, (160 + n) and (200 + n) core cycles after its last symbol. After the latest one, the codeword counts in DECODED or FAILED. The one exception is the end of the resets run, which aims a reset at the decision on purpose (see below). An rx_sof must not fall inside a window either. The testbench fails with a message starting "bench:" when its own schedule would break these rules.

Register values. The testbench keeps its own copy of the four-trial values of the interface specification's register table and imports nothing from rtl/. TRIAL_ENABLE resets to 0x000F with bits 3:0 read-write, and ERASURES resets to 0xC840 (0, 4, 8 and 12 erasures for trials 0 to 3) with all 16 bits read-write. The reset checks, the idle and resets runs, and the shadow copies that decide when a run must write a register all use these values.

Counters. DECODED and FAILED are counted as each codeword starts on tx, since its select decision has passed by then. OVERRUN, DISCARDED and ABANDONED follow the rx model and the reset and rx_clk events. A codeword counts as discarded when its rx_sof was accepted and its last symbol had not left on tx. A run reads the counters at the end, once the last codeword has started on tx.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - workload
     - workload.hex back to back at 100 MHz from the third rx edge after reset, all trials on, stopped soon after the last output
     - every symbol and tx_fail, exact L_rx(n) for every codeword, no overlap on tx, DECODED and FAILED
     - DR-1, DR-2, R2-5, R2-6
   * - throughput
     - throughput.hex back to back with rx_clk at 8.84 ns, last symbols 300 core cycles apart, then 90 codewords of 33 symbols with last symbols exactly 226 rx edges apart
     - as workload, and the largest tx_sof spacing within 300 core cycles (taken before the 33-symbol stream), exact L_rx(n) for every codeword of the stream, all counters
     - DR-1, R2-5
   * - idle
     - reset, TRIAL_ENABLE and ERASURES written, then 30 us of clocks without traffic
     - ERASURES reset value, tx idle throughout, every counter 0, STATUS 0
     - DR-2
   * - one_trial
     - TRIAL_ENABLE = 0001 and ERASURES at reset, one_trial.hex at full rate
     - the file enables trial 0 alone with ERASURES at reset, every symbol, latency, all counters
     -
   * - one_trial_erasures
     - TRIAL_ENABLE = 0008 and ERASURES at reset (trial 3 at 12), one_trial_erasures.hex at full rate
     - the file enables trial 3 alone with ERASURES at reset, every symbol, latency, all counters
     -
   * - shortened
     - shortened.hex with its gaps and n changes, then a codeword cut by an early rx_sof, then one whose next rx_sof comes in the slot of its n-th symbol, then one codeword at n = 100, rx_clk stopped, CODE_LENGTH written to 226 and then 33, rx_clk restarted and a 33-symbol codeword 300 ns later, then four 228-symbol codewords back to back at 10 ns with every rx_rel at 7 and errors at a = 221, 223, 225 and 227
     - drop decisions against the file, dropped codewords absent, neighbours exact, OVERRUN, latency at every n, CODE_LENGTH reading 33 with rx_clk stopped, the 33-symbol codeword decoding with its exact latency, every symbol of the 228-symbol codewords corrected with tx_fail low and ABANDONED 0
     - DR-5, R2-3, R2-5, CODE_LENGTH handshake
   * - uncorrectable
     - uncorrectable.hex, including the length-versus-degree word and the sorter tie
     - tx_fail on every symbol and the symbols as received where no trial decodes, FAILED
     - R2-1
   * - resets
     - traffic.hex with CORE_RESET, then LINK_RESET, written while one codeword leaves, one waits for release and one arrives, then a frame cut by spi_csn, then rst_n in mid-traffic, then CORE_RESET moved across the select decision of a codeword with every trial off
     - tx stops within the write's 150 ns and stays idle, STATUS during the reset, DISCARDED, first rx_sof 200 ns after the release decodes with its exact latency, aborted write changes nothing, frame with its first edge 20 ns after spi_csn falls, rx_sof at the second rx edge after rst_n ignored and at the third decoded, ID read in the frame that starts as rst_n rises, DECODED never counting a codeword that no trial may decode, FAILED counting it only when the reset comes after its decision
     - DR-3, DR-7, R2-2
   * - rx_stop
     - traffic.hex, rx_clk stopped for 3 us while codeword N leaves and N + 2 has arrived, then twice three codewords back to back with rx_clk stopped five edges after the third's last symbol and CORE_RESET (then LINK_RESET) set and cleared during the stop
     - N's tx_fail from a point no earlier than the symbols already out, its tail as received, ABANDONED = 1, N + 1 and N + 2 exact, nothing leaving after the restarts, DISCARDED 3 after each reset
     - DR-6
   * - reliability_sums
     - reliability_sums.hex from tests/extra, 24 words back to back at n = 255 in the reset configuration
     - flag nibble 0 and one n on every record, ID after rst_n, every symbol and tx_fail, exact L_rx(n), all counters, a 200 us watchdog
     - mutant 4
   * - registers
     - first frame after rst_n is a write, then every address, frames of 40 edges, four CORE_RESET pulses while idle, then register writes racing traffic, then erasure_config.hex and trial_mask.hex, then trials 1, 2 and 3 each alone without erasures on one_trial.hex, then trials 0, 1 and 2 each alone at 12 erasures on one_trial_erasures.hex
     - reset values, read-write and masked bits, read-only and unused addresses, CODE_LENGTH below 33 ignored, edges beyond the frame ignored and MISO 0 after the data bits, STATUS under CONTROL, DISCARDED unchanged by resets with nothing in flight, TRIAL_ENABLE and ERASURES changes reaching only later codewords, trial_mask.hex enabling trials 1 and 3, every trial decoding as trial 0 does at 0 erasures and as trial 3 does at 12
     - DR-3, R2-4, mutant 96
   * - mbist
     - MBIST started over SPI while one codeword leaves, one waits and one arrives, a codeword sent while it runs, traffic after it ends
     - BUSY and STATUS during the run, DONE alone at the end (no FAIL, no failing macro), DISCARDED, the codeword sent during the run ignored, decoding after the next rx_sof
     - DR-8, R2-6
   * - trial0_alone to trial3_alone
     - trialK_alone.hex, words for trial K at its default erasure count, TRIAL_ENABLE = 1 << K and ERASURES at reset, at full rate
     - as one_trial, the file enabling trial K alone with ERASURES at reset
     -
   * - trial0_alone_workload to trial3_alone_workload
     - trialK_alone_workload.hex, the words of workload.hex with trial K alone
     - as one_trial
     -

The last eight runs are in make bench but not in design.json, because sign-off takes at most twelve runs. They give scripts/power_ratios.sh the activity of each trial alone (see "Checks outside the testbench"). Each takes under 0.4 s of CPU time on the RTL. The twelve runs of sign-off take 4.0 s of simulation together (its figure rtl_simulation_s), against the 40 s that design.json allows.

The race in the registers run works without a second set of expected outputs. TRIAL_ENABLE is cleared after codeword a has passed its sampling point (300 ns after its last symbol) and set again after b has. a and c must decode as the file says, and b must leave as received with tx_fail on every symbol. For ERASURES, trial 0 alone is enabled and its count is raised from 0 to 12 after A, then lowered again after B. The testbench picks A, B and C from one_trial.hex among words with at least three errors outside the 12 least reliable positions. Such a word cannot be decoded correctly with 12 erasures, so B must leave differently from the file (with tx_fail on every symbol, or as another word), while A and C must match it.

The trials are identical apart from their erasure counts, so trials 1, 2 and 3 alone with ERASURES at 0 must put out exactly what one_trial.hex expects of trial 0, and trials 0, 1 and 2 alone at 12 erasures what one_trial_erasures.hex expects of trial 3. The registers run plays three records of one_trial.hex for each trial at 0 erasures. At 12 erasures it gives each trial one word with no error beside its erasures, one with one error and one with two, so that the locator reaches degree 12, 13 and 14. The testbench counts the errors outside the 12 least reliable positions itself, taking the earlier position on a tie as the sorter does. Note that a decodable word never needs a locator above degree 12 in a trial with 8 or fewer erasures, so at the default counts only trial 3 uses locator coefficients 13 and 14. Mutant 96 of the four-trial draw (trial 2's coefficient 14 left out of the scaling) showed this gap.

At three trials, TRIAL_ENABLE bit 3 and ERASURES bits 15:12 were masked. ERASURES now has no masked bit, so its writes of 0xFFFF and 0x1234 show that every bit can be set and that each nibble keeps its own value, and they no longer test a mask. A write of 0xEDCB, the complement of 0x1234, was added between them so that every bit is seen to change both ways. TRIAL_ENABLE keeps bits 15:4 masked. 0xFFFF must read 0x000F, and writes of 0xFFF0 (read 0x0000) and 0x005A (read 0x000A) were added so that the mask is seen with the trial bits clear and with a mixed pattern. The write of 0x000D, which showed the mask of bit 3 at three trials, now reads 0x000D. The expected values are written as the value and the testbench's mask, so they follow the register table.

The four idle CORE_RESET pulses start at phases 12.5 ns apart, so that the rx side sees the reset on both odd and even rx cycles. With nothing in flight, DISCARDED must stay where it was.

The end of the resets run aims CORE_RESET at the select decision itself. TRIAL_ENABLE is 0, so no trial can win and DECODED must never count the codeword, whenever the reset comes. Whether FAILED counts a codeword that is decided and discarded in the same cycle is left open by the specification, so either count is accepted there. Each attempt sends one codeword of traffic.hex and writes CORE_RESET with its last data edge 1 ns after the core_clk edge that lies a given number of core cycles after the last symbol. The reset is then cleared, and DECODED and FAILED are read.

* The first attempt, at 160 + n cycles less the write's 150 ns and two more cycles (393 for n = 255), has the reset in force before any decision is possible, so FAILED must not count.
* The second, at n + 200 cycles (455), comes after the latest decision (key-equation start within 20 cycles, 160 for K, n + 8 for C and 4 for select), so FAILED must count.
* The testbench then halves the interval until the two offsets are one core cycle apart. The last offset without a count is the one whose reset meets the decision in its own cycle.

Because rx_clk and core_clk are unrelated, the decision would move by a core cycle from one codeword to the next. The testbench therefore starts every codeword so that its last symbol is taken 1.0 to 1.25 ns after a core_clk edge, and equal offsets then meet the same core cycle. At 7.518 ns the search takes eight attempts and ends between 428 (not counted) and 429 (counted). Every attempt adds one to DISCARDED, which is checked at the end of the run.

Reliability sums
----------------

The reliability_sums run plays words whose winner only the reliability sums settle. It reads tests/extra/reliability_sums.hex (+extra_cases=FOLDER gives another folder), which tb/extra/make_extra_cases.py writes from the reference model in the format of tests/cases (make extra-cases). Every record must have flag nibble 0 and the n of record 0, or the run fails before power-up. ID must then read 0x5253 in the first frame after rst_n. The codewords are judged as in the other file runs. The watchdog of this run is 200 us instead of 600 us, and the run ends at 76 us.

It exists for mutant 4, which both the release 1.2 draw and the four-trial draw contain. Each receive bank captures the upper byte of a read, which holds the reliability, only for broadcast reads. With that capture lost in recv_bank4, every reliability sum of a codeword in bank 4 is 0 and the lowest enabled trial that did not fail wins. Few words of tests/cases would leave differently with every sum equal, and at release 1.2 none of them was written to bank 4.

Every word lies between two codewords C and C' that differ in 17 positions (a minimum-weight codeword). Two trials decode it to different codewords, and the reliabilities give the higher trial the lower sum. The default erasure counts (0, 4, 8 and 12) apply.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Kind
     - Received word
     - Trials
   * - trial 1 over trial 0
     - C with the symbols of C' on 8 of the 17 positions, at reliability 3 to 7. The other 9 are at reliability 0 or 1
     - 0 finds C, 1 to 3 erase their way to C' with a lower sum
   * - trial 2 over trial 0
     - as above, but 2 of the 9 and 2 correct symbols elsewhere are at reliability 0 and the other 7 at 1, so that only 2 of the 9 are among the 4 least reliable
     - 0 finds C, 1 fails, 2 finds C'
   * - trial 2 over trial 1
     - 8 symbols of C' and one error outside both supports, so the word is 9 symbols from C and 10 from C'. The error outside, 2 of the 8 and 1 of the 9 are at reliability 0, the other 8 of the 9 at 1
     - 0 fails, 1 finds C, 2 finds C' at a lower sum
   * - trial 3 over trial 2
     - as above, but the 4 least reliable hold only 2 of the errors toward C
     - 0 and 1 fail, 2 finds C, 3 finds C' at a lower sum

The generator keeps a word only when the model picks the intended trial and the lowest enabled trial that did not fail would put out another word, so any loss of the reliabilities on the way to the sums changes tx. The 24 words go to the six receive banks in turn, with the kinds shifted by one on each round, so every bank gets every kind.

At release 1.2 this run was the one run of a second testbench, tb/extra/gomelo_extra_tb.sv, which sign-off ran as an extra bench. A release run counts only the chip testbench, so the run now belongs to it and the extra testbench is gone. The extra testbench also refused a file of more than 32 records or 16,384 words, the sizes of its tables, where the chip testbench takes 256 records and 65,536 words. The chip testbench also checks tx_clk against rx_clk and reads ABANDONED and DISCARDED, and sign-off now judges the run on the netlists and at a release as well. Kept as a second testbench, the extra testbench would catch no mutant that the chip testbench misses, and every sign-off run now judges the same runs as a release run. Sign-off takes at most twelve runs, so the former length_stop run became the end of the shortened run to make room.

Figures
-------

Every run that decodes prints FIGURE latency_cycles, the largest latency over its codewords in core cycles, rounded up. It is counted in rx edges from the edge that takes the last symbol to the tx_clk edge at which tx_sof is sampled, times the rx period, so the rx_clk stop does not enter it. At 100 MHz this is 400 rx cycles for n = 255, or 533 core cycles against the limit of 640. The throughput run prints 471.

The throughput run also prints FIGURE codeword_cycles, the largest spacing between consecutive tx_sof in core cycles, rounded up. Back to back at 8.84 ns it is 255 x 8.84 / 7.518 = 299.8, printed as 300, which meets the specification's goal of 300.

Checks outside the testbench
----------------------------

The specification requires that no SRAM is enabled while idle, and the macro wrappers must hold A_MEN low around changes of A_BIST_EN. The testbench cannot see inside the design, so these are assertions in the SRAM wrappers of the RTL. A failed assertion fails the run it occurs in, the idle and mbist runs in particular. Sign-off measures the power of the workload run. The idle and one-trial ratios come from scripts/power_ratios.sh, which runs the idle, trial3_alone_workload, trial2_alone_workload and workload runs on a netlist and reads their activity into OpenROAD with the parasitics. The two one-trial runs are those that bounded every trial alone at the tree stage of run T5 (specification, Clock gating and power). Both are held to the one-trial limit, and the script also counts A_MEN activity of every macro in the idle run. With --runs "trial0_alone trial0_alone_workload ..." it measures the listed runs in place of these two, holds each to the one-trial limit and prints its ratio in the table, and workload and idle are always run. A run that fails or cannot run fails the script. The gate-level bench is built from the netlist, the cell models and the two bench files, and imports nothing from rtl/. Scan shift and the four-state reset check are separate scripts.

scripts/topmetal2_space.py holds the finished GDS to the kit's recommended TopMetal2 rule TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, the space is at least 5.0 um. It finds every TopMetal2 space under 5.0 um with a projection above 50.0 um, on all of TopMetal2 of the whole hierarchy, flat and merged, and counts one as a violation when its gap runs for more than 50.0 um along a wide part (what survives shrinking by 2.5 um and growing back). TopMetal2 inside an inductor mark is left out, as in the kit's deck. The check is one of make own-checks and writes its markers to build/topmetal2_space.lyrdb. The kit's own deck, as installed and with its recommended rules on, measures the rule as a separation between TopMetal2 and its wide parts, and that separation reports nothing between two wide lines that lie side by side. Its topmetal2 table passed the routed GDS of release 2.0's files with no TM2.bR marker, while this check finds the two places where the 10 um VDD and VSS rings ran 3 um apart, at (955.44, 350.16) and (955.44, 1,944.30) um (run R20, in the R19 record). make ci runs scripts/topmetal2_space_test.py, which writes 11 small layouts and expects the check to fail on five of them (two 10 um lines 3 um apart, a 10 um line beside a 3 um line, two 6 um straps 4 um apart, two vertical 10 um lines 4.9 um apart, and a line that is wide for 60 of its 100 um run) and pass on six (5 um apart, two 4 um lines, a 40 um run, two lines exactly 5.0 um wide, a line wide for 30 of its 100 um run, and two 10 um lines 3 um apart inside an inductor mark), and to fail on a missing GDS and a missing top cell. Scratch copies of the check with a space of 4.0 um, with the whole layer taken as wide, with any touch of a wide part counted, and with the inductor marks kept in each failed the self-test.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and a mutant counts as caught when some run fails. The draw follows the RTL, so it changed with the three RTL changes after the freeze, with the clock gating of release 1.2 and again with the fourth trial. We ran the mutants on the four-trial RTL with this testbench, in a clean clone of commit 69fa807 (4 threads)::

    signoff run signoff/gomelo.toml --only design,bench,coverage,mutants --out OUT -j 4

    FAIL  mutants      2 of 3 items passed, 272 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
            fail pending/all: nothing fails under the pending row gomelo:mutants:all: remove the row

This is the run of make signoff-ci at commit a01d523 in a clean clone (4 threads). Both bars are met, so the pending row that the last item names was removed, and the item passes from the next commit on. The same run covered 1253 of 1260 lines (99.44%) and 440 of 449 branches (98.00%), and its twelve runs took 4.2 s of simulation (rtl_simulation_s). The full sign-off run of R17 draws the same mutants (runs/r17_signoff.rst).

In earlier draws three survivors led to checks. A last-symbol detector that ignored rx_sof let a codeword cut in the slot of its n-th symbol through, and a count of codewords in flight that was wrong on every other rx cycle gave DISCARDED counts after a reset with nothing in flight. A select decision that lost its reset stayed valid for one cycle into a datapath reset, after the fail flag had been cleared, so a codeword that no trial decoded was counted in DECODED. The reset sweep at the end of the resets run catches it at 428 core cycles. Mutant 4 of release 1.2 (recv_bank4 never captures the reliability byte) led to the reliability_sums words, and the run now fails on every word written to bank 4.

We read each of the nine survivors of this draw against the RTL and the specification, and none of them was proved. Sign-off replaced none of them either. Its equivalence proof reports a difference or stops at its frame limit for each, and its analysis of differences that no output uses stopped at its processor limit on all but 110, where the difference reaches an output. Mutants 1, 5, 18, 23, 91 and 92 are the mutants of the same numbers at release 1.2, and 100, 101 and 105 are release 1.2's 101, 102 and 100. Mutant 103 of release 1.2 has left the draw, and 13 and 110 are new. Mutants 5 and 18 were also run at release 1.2 in a probe testbench outside the project, against sign-off's mutated design of the release-1.2 working tree. Its results are in their rows below.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - 1
     - byte 2 of the write data register of error_bank0 loses its reset
     - the byte is loaded by every write whose data differs from it, so A_DIN is right on every write whatever the byte held before. Between writes A_WEN is low and the macro ignores A_DIN, and MBIST writes through A_BIST_DIN
   * - 5
     - the rx side takes the CODE_LENGTH offer at every rx edge, not only once the offer's toggle has crossed
     - the register file changes the offer only after the rx side has acknowledged the previous one, and the toggle reaches the rx side two or three rx edges later. The new n therefore applies a few tens of ns earlier, inside the 300 ns window. The probe saw the mutant take the new n for some rx_sof 15 to 30 ns after the write's last data edge, where the RTL takes it from 35 ns on. After the window both hold the same n
   * - 18
     - the SPI front end sets its write flag at every rising edge that is not the 8th of a read, rather than only at the 24th of a write
     - the flag is still right at the edge that toggles the request. The register file takes it only in the core cycle in which the synchronized toggle arrives, at most three core cycles (23 ns) after that edge, and the next rising edge comes at least 50 ns later at the rated 20 MHz. The probe wrote ERASURES, read TRIAL_ENABLE twice and read CONTROL, with the same values as the RTL
   * - 23, 91, 102
     - a root gate held open (select and output stage, pipeline, receive stage)
     - clocked while idle, the flops behind each gate keep their values or take values that are used only together with a valid flag, which stays low. The pipeline busy flag also feeds the idle assertion of the SRAM wrappers, which reaches no port. Only the power changes
   * - 92
     - the Chien-Forney stage of trial 2 stays busy after its first codeword, so its gate never closes
     - the stage then also runs on codewords for which trial 2 is disabled. Its result_enabled is 0 for them, so select ignores its fail flag and sum, and the output stage reads only the winner's error byte. The next codeword for which trial 2 is enabled reloads the terms, the root count and the sum at its first word
   * - 101
     - the first flag of the broadcast loses its reset
     - the trials and their Chien-Forney stages take the flag only together with broadcast_valid, which is reset. The delay line reloads it at the first handover after the reset, long before the first broadcast word
   * - 106
     - the Forney output flag of trial 2 loses its reset
     - the flag acts only together with the last flag or a nonzero error value, and both are reset. Under the reset the stage gate closes, and the first edge after the next start loads the flag from the reset pipeline before either of them can change

In the same run, the twelve runs cover 1253 of 1260 lines (99.44%) and 440 of 449 branches (98.00%), against 90% each. The frames of 40 edges were added for the one point that the ports could reach, an SPI edge count that stops at 32. The remaining points cannot be reached from the ports in functional use.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reason
   * - default arms of the key-equation and MBIST state machines
     - no input leads to an unused state code
   * - MBIST sequencer idle without a start
     - its root gate opens only on a start or while a run is busy
   * - abandonment of a codeword that still waits in the output queue
     - codeword N + 2, which takes the error bank of a waiting codeword N, has its last symbol at least 452 rx cycles after N's, while N's release, and with it the end of N - 1's output, comes at most 400 rx cycles after it. An rx_clk stop holds both sides alike, so N is always being read when N + 2 takes its bank, which is the case the rx_stop run covers
   * - release with an empty tx FIFO
     - the schedule proof shows that every first symbol is in the tx FIFO before its release at the rated clocks
   * - test_mode arms of the reset synchronizers and of the SPI frame reset
     - test_mode is high only in scan shift, which the scan shift script runs on the netlist
   * - input-rule count at a rejected last symbol once it has saturated
     - the count's gate opens only at a last symbol or while it runs, and a saturated count (1023) meets both parts of the input rule, since the output of the previous codeword ends at most 655 rx cycles after its last symbol

Limits
------

The testbench does not check where inside its 150 ns window a reset acts, nor that an rx_sof within 200 ns of the release of a datapath reset is ignored, because the specification gives no exact time. The point at which an abandoned output turns to tx_fail is only bounded from below by the symbols already out, since the symbols already in the tx FIFO leave corrected. CODE_LENGTH is never changed within 300 ns of an rx_sof, so the case where either n may apply is not exercised. The testbench reads MISO only at the sampling points, not between them. It cannot see clock gating, so a gate held open is found only by the power figures. Apart from the sweep at the end of the resets run, a datapath reset never starts after the earliest select decision of a waiting codeword.

The end of the shortened run writes CODE_LENGTH while rx_clk is stopped. It sends a codeword of shortened.hex at n = 100, stops rx_clk, writes 226 and then 33, reads CODE_LENGTH back, restarts rx_clk and sends a 33-symbol codeword 300 ns after the restart, which must decode and leave on tx. Before the acknowledge was added to the CODE_LENGTH handshake, the two writes cancelled out in the toggle, the rx side stayed at n = 100, and the run failed with "record 1: tx_valid low at symbol 0 of 33" (the first RTL change after the freeze fixed this, see the README). A scratch copy of the four-trial RTL whose register file offers a new n without waiting for the acknowledge fails the shortened run with the same line, while the registers and workload runs pass on it. An rx side that takes the held value once two consecutive rx_clk samples of it agree also passes the run, so the run tests the rule and not one implementation.

Every check was seen to fail once. The testbench was rebuilt with one expectation changed at a time (the L_rx offset, the tx_sof position, each counter, both input rules, the throughput limit, the abandonment point, the race expectations, a register value, the MBIST result, the CSN abort, the rst_n edge count, the MISO level, tx_clk, the reset deadline, its own scheduling guards and the watchdog), and the vector files were corrupted (an expected symbol, an expected tx_fail, a drop flag, a record header, a missing file). The checks added for the mutants were treated the same way: one more DISCARDED after the idle resets, a codeword cut in the slot of its n-th symbol taken as complete, a wrong value after the frames of 40 edges, a MISO data window one edge short, 12 erasures in the single-trial rotation, the two ends of the reset sweep exchanged, FAILED expected two higher during the sweep, and the sweep's discards left out of DISCARDED. The DECODED check of the sweep was seen to fail on the select decision without its reset. Each change made its run print BENCH FAIL.

The checks of the former extra testbench were seen to fail once against the release-1.2 working tree. Copies of the RTL had recv_bank4's reliability capture disabled (mutant 4 by hand), the L_rx offset one higher, another chip ID, an input rule of 300 rx cycles and MISO high before the 4th edge of every frame. The vector file had one expected symbol changed, one expected tx_fail set, one record header broken, one record shortened to 254 symbols, or was missing. The rx model's own guards against an rx_sof inside a codeword and against a driver out of step, and the check of MISO between frames, were not made to fail.

The four checks that the reliability_sums run took from the extra testbench (flag nibble, one n, ID after rst_n and the 200 us watchdog) were seen to fail once in the chip testbench on the four-trial RTL, each on one scratch input. The registers run of the testbench copy with the shorter watchdog passed at 282 us, so the watchdog of 200 us applies to reliability_sums alone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - First line
   * - reliability_sums.hex with flag nibble 2 on record 0
     - reliability_sums.hex: record 0 has a bad header 0xc2ff0000
   * - reliability_sums.hex with record 5 shortened to 254 symbols
     - bench: record 5 has another n than record 0
   * - RTL copy whose ID reads 0x5254
     - ID after rst_n: register 0x00 reads 0x5254, expected 0x5253
   * - testbench copy with a watchdog of 50 us for this run
     - watchdog: the run did not finish (at 50,000 ns)

The checks added for four trials were seen to fail as well. A scratch copy of the repository with the package back at three trials (TRIALS = 3, ERASURES_RESET 0x0C60) fails 16 of the 20 runs of make bench. These are the lines that each run printed first:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - First line
   * - workload
     - record 5 symbol 0: tx_data 0x62 tx_fail 1, expected 0x62 0
   * - throughput
     - record 1 symbol 0: tx_data 0xcd tx_fail 1, expected 0x7f 0
   * - idle
     - ERASURES reset value: register 0x04 reads 0x0c60, expected 0xc840
   * - one_trial_erasures
     - record 0 symbol 0: tx_data 0xa0 tx_fail 1, expected 0xa0 0
   * - shortened
     - record 7 symbol 21: tx_data 0x40 tx_fail 0, expected 0xd0 0
   * - uncorrectable
     - record 6 symbol 0: tx_data 0x02 tx_fail 1, expected 0x02 0
   * - resets
     - record 4 symbol 0: tx_data 0xbf tx_fail 1, expected 0xbf 0
   * - rx_stop
     - record 2 symbol 0: tx_data 0x55 tx_fail 1, expected 0x55 0
   * - registers
     - register step 3: 0x03 reads 0x0007, expected 0x000f (then steps 11, 14 to 18, 45 and 46, and decoding)
   * - mbist
     - record 4 symbol 0: tx_data 0xbf tx_fail 1, expected 0xbf 0
   * - trial1_alone
     - record 11 symbol 0: tx_data 0x9c tx_fail 1, expected 0x9c 0
   * - trial2_alone
     - record 11 symbol 1: tx_data 0xf0 tx_fail 0, expected 0x91 0
   * - trial3_alone
     - record 0 symbol 0: tx_data 0xd6 tx_fail 1, expected 0xd6 0
   * - trial1_alone_workload
     - record 1 symbol 0: tx_data 0x54 tx_fail 1, expected 0x41 0
   * - trial2_alone_workload
     - record 1 symbol 0: tx_data 0x61 tx_fail 0, expected 0x54 1
   * - trial3_alone_workload
     - record 0 symbol 0: tx_data 0x3c tx_fail 1, expected 0x3c 0

one_trial, trial0_alone and trial0_alone_workload pass there, because trial 0 at 0 erasures is the same at three trials. reliability_sums passes as well, so its words leave as the same codewords with the three-trial defaults.

The testbench was also rebuilt with one expectation changed at a time: the 0xFFF0 and the 0x005A writes of TRIAL_ENABLE expected through a mask of 0x00FF (register steps 13 and 14 failed), and the rotation at 12 erasures writing ERASURES 0x8888 (a word of one_trial_erasures.hex left with tx_fail on every symbol). Case folders with trial3_alone.hex in place of trial2_alone.hex, erasure_config.hex in place of trial_mask.hex, and trial2_alone.hex in place of one_trial_erasures.hex made the file checks fail ("bench: trial2_alone.hex must enable trial 2 alone with ERASURES at 0xc840", "bench: trial_mask.hex must enable trials 1 and 3", "bench: one_trial_erasures.hex must enable trial 3 alone at 12 erasures"). A copy of reliability_sums.hex with one expected symbol changed failed its run. Sign-off's mutated design of the four-trial RTL failed the reliability_sums run with mutant 4 on and the registers run with mutant 96 on, and passed both with no mutant on.
