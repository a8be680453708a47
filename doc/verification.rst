Verification
============

The chip testbench (tb/gomelo_tb.sv, module gomelo_tb) checks Gomelo-RSD at its pads against the interface specification. It was written from the specification and the vector files alone, without the RTL, and it reaches the design only through the ports of gomelo_chip. The expected symbols come from the vector files in tests/cases, which the reference model writes (see "Reference model and vectors"). The testbench works out the rest itself from the interface rules as it drives the pads: the release edge of every codeword, which codewords are dropped or discarded, and the value of every counter.

Each run is one scenario, picked with +test=NAME, and ends in BENCH PASS or BENCH FAIL. The core clock period comes from +period_ns (7.518 ns by default). make bench builds this testbench and the extra testbench (see "Extra testbench") with Verilator, runs the twelve runs of the first and the run of the second, and prints a verdict line for each.

How the testbench works
-----------------------

Clocks. core_clk runs at +period_ns and rx_clk at 10 ns (8.84 ns in the throughput run), with unrelated phases. spi_sck runs only inside SPI frames, at 50 ns. test_mode, scan_en and scan_in are held at 0.

Reset. rst_n is high for the first 45 ns, long enough for every reset synchronizer to take a 1 on the running clocks, and then low for about 120 ns. spi_csn rises at 5 ns. An event-driven simulator applies an asynchronous reset only on its falling edge, so without the high start a simulation that begins with every flop at 0 leaves the flops behind a closed clock gate unreset. Outputs are judged from 105 ns on, while rst_n is still low.

rx driver. Symbols are put on the pads at the falling edge of rx_clk and taken at the next rising edge. Records are sent with the gaps of the file. When n changes, CODE_LENGTH is written inside the gap, with its last data edge 310 ns before the next rx_sof, so the write lands as late as the specification allows. In the shortened run the gaps also carry random rx_data and an occasional rx_sof with rx_valid low, which must be ignored.

rx model. At every rising rx_clk edge the testbench follows the rx port as the specification describes it. It latches n at each accepted rx_sof, counts symbols, treats an rx_sof before the n-th symbol as a cut, and applies the input rule at each last symbol against the last accepted codeword. It knows when the port is closed: during rst_n and the two rx edges after it, while CONTROL holds a reset bit, for 200 ns after the bit is cleared, and during MBIST. Where the files carry a drop flag, the model's decision must match it.

tx monitor. tx_data, tx_sof, tx_valid and tx_fail are sampled at the falling edge of tx_clk, which is the value that the frame processor takes at the next rising edge. An accepted codeword must start exactly L_rx(n) rx edges after its last symbol, with tx_sof on its first symbol only, and must leave on n consecutive cycles. Between codewords tx_valid, tx_sof, tx_data and tx_fail must all be 0. tx_clk must follow rx_clk edge for edge.

SPI master. Frames are mode 0 with a 25 ns setup from spi_csn low to the first rising edge (20 ns where a run tests the minimum) and at least 100 ns with spi_csn high between frames. MISO is read just before each rising edge, so that the read is free of races in a simulation without delays. spi_miso must be 0 between frames and outside the data bits of every frame, after them as well as before.

Windows of uncertainty. A write of CONTROL, MBIST, TRIAL_ENABLE or ERASURES acts within 150 ns, and CODE_LENGTH within 300 ns. The specification does not say exactly when inside these windows, so the testbench places its writes so that nothing it checks happens inside them. A reset write must not come within 20 rx cycles of a last symbol, a release or the end of an output, and not after the earliest possible select decision of a waiting codeword, (160 + n) core cycles after its last symbol. The one exception is the end of the resets run, which aims a reset at the decision on purpose (see below). An rx_sof must not fall inside a window either. The testbench fails with a message starting "bench:" when its own schedule would break these rules.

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
     - throughput.hex back to back with rx_clk at 8.84 ns, last symbols 300 core cycles apart
     - as workload, and the largest tx_sof spacing within 300 core cycles
     - DR-1, R2-5
   * - idle
     - reset, TRIAL_ENABLE and ERASURES written, then 30 us of clocks without traffic
     - ERASURES reset value, tx idle throughout, every counter 0, STATUS 0
     - DR-2
   * - one_trial
     - TRIAL_ENABLE = 0001, one_trial.hex at full rate
     - every symbol, latency, all counters
     -
   * - one_trial_erasures
     - TRIAL_ENABLE = 0004 and ERASURES at reset (trial 2 at 12), one_trial_erasures.hex at full rate
     - every symbol, latency, all counters
     -
   * - shortened
     - shortened.hex with its gaps and n changes, then a codeword cut by an early rx_sof, then one whose next rx_sof comes in the slot of its n-th symbol
     - drop decisions against the file, dropped codewords absent, neighbours exact, OVERRUN, latency at every n
     - DR-5, R2-3, R2-5
   * - uncorrectable
     - uncorrectable.hex, including the length-versus-degree word and the sorter tie
     - tx_fail on every symbol and the symbols as received where no trial decodes, FAILED
     - R2-1
   * - resets
     - traffic.hex with CORE_RESET, then LINK_RESET, written while one codeword leaves, one waits for release and one arrives, then a frame cut by spi_csn, then rst_n in mid-traffic, then CORE_RESET moved across the select decision of a codeword with every trial off
     - tx stops within the write's 150 ns and stays idle, STATUS during the reset, DISCARDED, first rx_sof 200 ns after the release decodes with its exact latency, aborted write changes nothing, frame with its first edge 20 ns after spi_csn falls, rx_sof at the second rx edge after rst_n ignored and at the third decoded, ID read in the frame that starts as rst_n rises, DECODED never counting a codeword that no trial may decode, FAILED counting it only when the reset comes after its decision
     - DR-3, DR-7, R2-2
   * - rx_stop
     - traffic.hex, rx_clk stopped for 3 us while codeword N leaves and N + 2 has arrived
     - N's tx_fail from a point no earlier than the symbols already out, its tail as received, ABANDONED = 1, N + 1 and N + 2 exact
     - DR-6
   * - length_stop
     - one codeword of shortened.hex at n = 100, rx_clk stopped, CODE_LENGTH written to 226 and then 33, rx_clk restarted, a 33-symbol codeword 300 ns later
     - CODE_LENGTH reads 33, the 33-symbol codeword decodes with its exact latency, DECODED
     - CODE_LENGTH handshake
   * - registers
     - first frame after rst_n is a write, then every address, frames of 40 edges, four CORE_RESET pulses while idle, then register writes racing traffic, then erasure_config.hex and trial_mask.hex, then trials 1 and 2 each alone without erasures on one_trial.hex
     - reset values, masks, read-only and unused addresses, CODE_LENGTH below 33 ignored, edges beyond the frame ignored and MISO 0 after the data bits, STATUS under CONTROL, DISCARDED unchanged by resets with nothing in flight, TRIAL_ENABLE and ERASURES changes reaching only later codewords, every trial decoding as trial 0 does
     - DR-3, R2-4
   * - mbist
     - MBIST started over SPI while one codeword leaves, one waits and one arrives, a codeword sent while it runs, traffic after it ends
     - BUSY and STATUS during the run, DONE alone at the end (no FAIL, no failing macro), DISCARDED, the codeword sent during the run ignored, decoding after the next rx_sof
     - DR-8, R2-6

The race in the registers run works without a second set of expected outputs. TRIAL_ENABLE is cleared after codeword a has passed its sampling point (300 ns after its last symbol) and set again after b has. a and c must decode as the file says, and b must leave as received with tx_fail on every symbol. For ERASURES, trial 0 alone is enabled and its count is raised from 0 to 12 after A, then lowered again after B. The testbench picks A, B and C from one_trial.hex among words with at least three errors outside the 12 least reliable positions. Such a word cannot be decoded correctly with 12 erasures, so B must leave differently from the file (with tx_fail on every symbol, or as another word), while A and C must match it.

The trials are identical apart from their erasure counts, so trial 1 or trial 2 alone with ERASURES at 0 must put out exactly what one_trial.hex expects of trial 0. The registers run plays three records of that file for each. The four idle CORE_RESET pulses start at phases 12.5 ns apart, so that the rx side sees the reset on both odd and even rx cycles. With nothing in flight, DISCARDED must stay where it was.

The end of the resets run aims CORE_RESET at the select decision itself. TRIAL_ENABLE is 0, so no trial can win and DECODED must never count the codeword, whenever the reset comes. Whether FAILED counts a codeword that is decided and discarded in the same cycle is left open by the specification, so either count is accepted there. Each attempt sends one codeword of traffic.hex and writes CORE_RESET with its last data edge 1 ns after the core_clk edge that lies a given number of core cycles after the last symbol. The reset is then cleared, and DECODED and FAILED are read.

* The first attempt, at 160 + n cycles less the write's 150 ns and two more cycles (393 for n = 255), has the reset in force before any decision is possible, so FAILED must not count.
* The second, at n + 200 cycles (455), comes after the latest decision (key-equation start within 20 cycles, 160 for K, n + 8 for C and 4 for select), so FAILED must count.
* The testbench then halves the interval until the two offsets are one core cycle apart. The last offset without a count is the one whose reset meets the decision in its own cycle.

Because rx_clk and core_clk are unrelated, the decision would move by a core cycle from one codeword to the next. The testbench therefore starts every codeword so that its last symbol is taken 1.0 to 1.25 ns after a core_clk edge, and equal offsets then meet the same core cycle. At 7.518 ns the search takes eight attempts and ends between 428 (not counted) and 429 (counted). Every attempt adds one to DISCARDED, which is checked at the end of the run.

Extra testbench
---------------

The chip testbench is locked for the release, so a test that a mutant calls for after that goes into a second testbench of the same top, tb/extra/gomelo_extra_tb.sv (module gomelo_extra_tb). Sign-off runs it as an extra bench in the coverage and mutant checks, but a release run counts only the chip testbench. It drives and judges the pads as the chip testbench does, with the same clocks, reset, rx driver, tx monitor and SPI master, and reads its vectors from tests/extra in the format of tests/cases. tb/extra/make_extra_cases.py writes them from the reference model (make extra-cases).

It exists for mutant 4 of the release 1.2 draw. Since release 1.2 each receive bank captures the upper byte of a read, which holds the reliability, only for broadcast reads. With that capture lost in recv_bank4, every reliability sum of a codeword in bank 4 is 0 and the lowest enabled trial that did not fail wins. The model finds only 3 of the 113 accepted words of tests/cases that would leave differently with every sum equal, and none of them is written to bank 4 in the chip testbench's runs, so the mutant survived them.

Every word of reliability_sums.hex lies between two codewords C and C' that differ in 17 positions (a minimum-weight codeword). Two trials decode it to different codewords, and the reliabilities give the higher trial the lower sum. The default erasure counts (0, 6 and 12) apply.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Kind
     - Received word
     - Trials
   * - trial 1 over trial 0
     - C with the 8 symbols of C' on 8 of the 17 positions, at reliability 3 to 7. The other 9 are at reliability 0 or 1
     - 0 finds C (sum 24 or more), 1 and 2 find C' (sum 9 or less)
   * - trial 2 over trial 0
     - as above, but 3 of the 9 and 3 correct symbols elsewhere are at reliability 0 and the other 6 at 1, so that only 3 of the 9 are among the 6 least reliable
     - 0 finds C, 1 fails, 2 finds C' (sum 6)
   * - trial 2 over trial 1
     - 8 symbols of C' and one error outside both supports, so the word is 9 symbols from C and 10 from C'. The error outside, 3 of the 8 and 2 of the 9 are at reliability 0, six more of the 9 at 1
     - 0 fails, 1 finds C with 5 errors beside its 6 erasures (sum 25 or more), 2 finds C' with one error beside its 12 (sum 8 to 10)

The generator keeps a word only when the model picks the intended trial and the lowest enabled trial that did not fail would put out another word, so any loss of the reliabilities on the way to the sums changes tx.

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Run
     - Stimulus
     - Checks
     - Findings
   * - reliability_sums
     - reliability_sums.hex, 18 words back to back at n = 255 in the reset configuration, the three kinds in turn, so that each receive bank gets one of each
     - ID after rst_n, every symbol and tx_fail, exact L_rx(n), tx idle between codewords, all 18 codewords out, DECODED, FAILED and OVERRUN
     - mutant 4 of release 1.2

Figures
-------

Every run that decodes prints FIGURE latency_cycles, the largest latency over its codewords in core cycles, rounded up. It is counted in rx edges from the edge that takes the last symbol to the tx_clk edge at which tx_sof is sampled, times the rx period, so the rx_clk stop does not enter it. At 100 MHz this is 400 rx cycles for n = 255, or 533 core cycles against the limit of 640. The throughput run prints 471.

The throughput run also prints FIGURE codeword_cycles, the largest spacing between consecutive tx_sof in core cycles, rounded up. Back to back at 8.84 ns it is 255 x 8.84 / 7.518 = 299.8, printed as 300, which meets the specification's goal of 300.

Checks outside the testbench
----------------------------

The specification requires that no SRAM is enabled while idle, and the macro wrappers must hold A_MEN low around changes of A_BIST_EN. The testbench cannot see inside the design, so these are assertions in the SRAM wrappers of the RTL. A failed assertion fails the run it occurs in, the idle and mbist runs in particular. Sign-off measures the power of the workload run. The idle and one-trial ratios come from scripts/power_ratios.sh, which runs the idle, one_trial, one_trial_erasures and workload runs on a netlist and reads their activity into OpenROAD with the parasitics. Both one-trial runs are held to the one-trial limit, and the script also counts A_MEN activity of every macro in the idle run. Scan shift and the four-state reset check are separate scripts.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and a mutant counts as caught when some run fails. The draw follows the RTL, so it changed with the three RTL changes after the freeze (the CODE_LENGTH acknowledge, the sorter gate, and the per-entry gates of the skid buffer and the tx release stamps) and again with the clock gating of release 1.2. In a sign-off run of lock, design, bench, coverage and mutants on the release-1.2 working tree, the chip testbench and the extra testbench together catch 26 of the 30 (86.7%, the bar is 85%) and 14 of the 20 (70%, the bar is 70%). The chip testbench alone catches 25 of the 30 (83.3%) and the same 14 of the 20. Only the chip testbench counts in a release run, so there the draw over all modules is still one mutant short of its bar.

In earlier draws three survivors led to the checks added last. A last-symbol detector that ignored rx_sof let a codeword cut in the slot of its n-th symbol through, and a count of codewords in flight that was wrong on every other rx cycle gave DISCARDED counts after a reset with nothing in flight. A select decision that lost its reset stayed valid for one cycle into a datapath reset, after the fail flag had been cleared, so a codeword that no trial decoded was counted in DECODED. The reset sweep at the end of the resets run catches it at 428 core cycles. In the release 1.2 draw, mutant 4 (recv_bank4 never captures the reliability byte) led to the extra testbench, whose run fails on each of its three words in that bank.

We read each of the nine survivors of the present draw against the RTL and the specification. Eight of them change nothing at the ports in functional use. Four hold a clock gate open, and the testbenches cannot see power. Mutant 5 changes the ports, but only for an rx_sof inside the 300 ns after a CODE_LENGTH write, where the interface specification allows either n, so no expected result taken from the specification can tell it from the RTL. Mutants 5 and 18 were also run in a probe testbench outside the project, against sign-off's mutated design of the release-1.2 working tree. Its results are in their rows below.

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
   * - 100
     - the Forney output flag of trial 2 loses its reset
     - the flag acts only together with the last flag or a nonzero error value, and both are reset. Under the reset the stage gate closes, and the first edge after the next start loads the flag from the reset pipeline before either of them can change
   * - 101
     - the first flag of the broadcast loses its reset
     - the trials and their Chien-Forney stages take the flag only together with broadcast_valid, which is reset. The delay line reloads it at the first handover after the reset, long before the first broadcast word
   * - 103
     - in the scaling of trial 2, the pass for bit 3 of the degree starts at group 0 instead of group 2
     - groups 0 and 1 hold degrees 0 to 7, which have bit 3 clear, so the two extra steps load nothing. The key equation ends two cycles later, 150 instead of 148 core cycles after k_start at 0 erasures, the longest case, which is inside its 160. The registers run decodes with trial 2 alone at 0 erasures

In the same sign-off run, all runs together cover 1246 of 1253 lines (99.44%) and 434 of 443 branches (97.97%), against 90% each. The chip testbench alone covers the same points, which is what a release run counts. The frames of 40 edges were added for the one point that the ports could reach, an SPI edge count that stops at 32. The remaining points cannot be reached from the ports in functional use.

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

The run length_stop writes CODE_LENGTH while rx_clk is stopped. It sends a codeword of shortened.hex at n = 100, stops rx_clk, writes 226 and then 33, reads CODE_LENGTH back, restarts rx_clk and sends a 33-symbol codeword 300 ns after the restart, which must decode and leave on tx. Before the acknowledge was added to the CODE_LENGTH handshake, the two writes cancelled out in the toggle, the rx side stayed at n = 100, and the run failed with "record 1: tx_valid low at symbol 0 of 33" (the first RTL change after the freeze fixed this, see the README). An rx side that takes the held value once two consecutive rx_clk samples of it agree also passes the run, so the run tests the rule and not one implementation.

Every check was seen to fail once. The testbench was rebuilt with one expectation changed at a time (the L_rx offset, the tx_sof position, each counter, both input rules, the throughput limit, the abandonment point, the race expectations, a register value, the MBIST result, the CSN abort, the rst_n edge count, the MISO level, tx_clk, the reset deadline, its own scheduling guards and the watchdog), and the vector files were corrupted (an expected symbol, an expected tx_fail, a drop flag, a record header, a missing file). The checks added for the mutants were treated the same way: one more DISCARDED after the idle resets, a codeword cut in the slot of its n-th symbol taken as complete, a wrong value after the frames of 40 edges, a MISO data window one edge short, 12 erasures in the single-trial rotation, the two ends of the reset sweep exchanged, FAILED expected two higher during the sweep, and the sweep's discards left out of DISCARDED. The DECODED check of the sweep was seen to fail on the select decision without its reset. Each change made its run print BENCH FAIL.

The checks of the extra testbench were seen to fail once in the same way, each against the release-1.2 working tree. Copies of the RTL had recv_bank4's reliability capture disabled (mutant 4 by hand), the L_rx offset one higher, another chip ID, an input rule of 300 rx cycles and MISO high before the 4th edge of every frame. The vector file had one expected symbol changed, one expected tx_fail set, one record header broken, one record shortened to 254 symbols, or was missing. Copies of the testbench had its watchdog at 20 us and OVERRUN expected at 1. Each made the run print BENCH FAIL, and the run passes on the RTL. The rx model's own guards against an rx_sof inside a codeword and against a driver out of step, and the check of MISO between frames, were not made to fail.
