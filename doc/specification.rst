Gomelo-RSD specification
========================

Gomelo-RSD is a generalized minimum distance (GMD) Reed-Solomon decoder chip for the CCSDS RS(255,239) outer code of a satellite receiver. It sits between the demodulator FPGA, which runs the inner Viterbi decoder and sends each symbol with a 3-bit reliability, and the frame processor. Four trial decoders work on every codeword at once. Each erases its own number of least reliable positions (0, 4, 8 and 12 by default) and decodes errors and erasures. The trial whose corrections carry the lowest reliability sum wins, and its corrections are applied on the way out.

The chip is built in IHP SG13G2 with a 133 MHz core clock, about 30,000 placed standard cells, eight SRAM macros and a 64-pad ring. This page is the plan: the code, the pipeline and its schedule, the memories, clocks and resets, test, clock gating, power grid and floorplan. What is seen at the pads and in the registers is in the interface specification, and the floorplan details are in the floorplan notes.

Code
----

The code is RS(255,239) over GF(2^8) with field polynomial x^8 + x^7 + x^2 + x + 1, generator roots beta^j for j = 120 to 135 and beta = alpha^11, as the CCSDS blue book "TM Synchronization and Channel Coding" defines it in its Reed-Solomon section. Symbols at the pads are in the book's dual (Berlekamp) basis, and the chip converts them to the conventional basis on the way in and back on the way out. The codeword length n is set by register from 33 to 255. A shortened codeword is the full codeword with its 255 - n leading zero symbols left out, so nothing but the symbol count changes.

Positions are counted in arrival order. The symbol with arrival index a (0 for the first) is the coefficient of degree i = n - 1 - a, and its error locator is X = beta^(n-1-a). Every memory address is the arrival index, and every stage walks a = 0 to n - 1 upward.

Decoding
--------

Each trial follows the decoder chain of "FPGA Implementation of Reed-Solomon Decoder for IEEE 802.16 WiMAX Systems using Simulink-Sysgen Design Environment" (section 2, the RS decoder), in which the known erasure locations seed the inversionless Berlekamp-Massey algorithm.

Receive stage
~~~~~~~~~~~~~

As symbols arrive, the receive stage computes the 16 syndromes S_j = r(beta^j), j = 120 to 135, by Horner's rule (highest degree first), the running powers beta^a and beta^-a, and keeps the 12 least reliable positions in a streaming sorter. The sorter orders entries by reliability and then by arrival: a new symbol enters only when its reliability is strictly below the twelfth entry's, so among equal reliabilities the earlier symbol ranks first. Each entry holds beta^-a. At the last symbol the stage hands over the syndromes, the 12 entries, beta^(n-1) and beta^-(n-1). The erasure locator of entry j is X_j = beta^(n-1) beta^-a_j.

Trial decoder
~~~~~~~~~~~~~

A trial with e erasures (register ERASURES, values above 12 act as 12) runs these steps:

#. The erasure locator Gamma(x), the product of (1 + X_j x) over the e least reliable entries.
#. Berlekamp-Massey seeded with the erasures: Lambda = B = Gamma and L = e, then for r = e + 1 to 16 the discrepancy D = sum over j = 0..L of Lambda_j S_(119+r-j). If D is nonzero and 2L <= r - 1 + e, Lambda becomes Lambda - D x B, B becomes the old Lambda divided by D, and L becomes r + e - L. Otherwise Lambda becomes Lambda - D x B and B becomes x B. The hardware runs the inversionless form, in which Lambda carries a nonzero scale factor that cancels below.
#. The evaluator Omega(x) = S(x) Lambda(x) mod x^16, with S(x) = S_120 + S_121 x + ... + S_135 x^15.
#. The Chien-Forney search at one position per cycle over a = 0 to n - 1. Position a is a root when Lambda(X^-1) = 0 with X^-1 = beta^-(n-1-a), and its error value is e_a = X^-120 Omega(X^-1) / Lambda_odd(X^-1), where Lambda_odd is the sum of the odd-degree terms of Lambda. This is Forney's formula for a first root of 120 in characteristic 2.
#. The trial fails unless L equals the number of roots found among the n positions and 2L <= 16 + e. A trial that fails, or that TRIAL_ENABLE disables, is out of the comparison.
#. The reliability sum adds the reliabilities of the positions whose error value is nonzero.

The failure rule counts the Berlekamp-Massey length L with its erasures, not the locator's degree. A locator whose top coefficient cancels has a degree below L and can have as many roots as its degree, although the corrected word is not a codeword. The second review of the plan gave such a case for the trial with 12 erasures, and the rule above rejects it.

Because the search runs upward in a while the degree runs downward, the trial starts from the coefficients Lambda_l beta^(-(n-1) l) and multiplies term l by beta^l at every position. The Forney factor X^-120 is folded into the evaluator: its terms start at Omega_l beta^(-(n-1)(l+120)) and step by beta^(l+120), which saves a register and a multiplier. These start values are computed in the key-equation stage. A root at which Lambda_odd is zero (a repeated root, which always fails the rule below) gets error value 0.

Select and output
~~~~~~~~~~~~~~~~~

A comparator tree picks the lowest sum among the trials still in the comparison, with ties going to the lower trial index. The output stage XORs the winner's error value into each received symbol and converts it to the dual basis. If no trial remains, the codeword leaves as received, with tx_fail high on every symbol.

Note that the lowest sum is not always the codeword that was sent. The trial with 12 erasures has only four syndromes left for errors, so it sometimes decodes to another codeword, and that codeword can carry a lower sum than a correct decode by another trial. In the model's patterns with errors of reliability 2 to 4 outside the erased positions this happened in about one word in six. It is the selection rule the customer asked for, so the chip keeps it, and every test compares against the model's decision rather than against the codeword that was sent.

Pipeline
--------

All decoding runs in the core clock domain at 133 MHz (7.518 ns). The stages of one codeword follow each other, and different codewords occupy different stages at once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work per codeword
     - Core cycles
   * - R
     - rx link, receive stage
     - cross from rx_clk, convert, syndromes, sorter, write a receive bank
     - as symbols arrive, then 4 to k_start
   * - K
     - trial decoder, key equation
     - erasure locator, Berlekamp-Massey, evaluator, start values
     - exactly 160
   * - C
     - trial decoder, Chien-Forney
     - one position per cycle, broadcast from the receive bank, error bytes to the error bank
     - n + 8
   * - S
     - trial select
     - comparator tree
     - 4
   * - O
     - output stage, tx link
     - read both banks, correct, convert, cross to rx_clk, release
     - paced by tx

K of codeword N + 1 overlaps C of codeword N inside each trial, so every trial holds a second set of locator and evaluator registers, loaded when the first broadcast word of a codeword arrives. All trials run in lock step: the broadcast of position and reliability is read once from the receive bank, registered at the source and again in each trial. Each trial returns the error value of position a exactly 6 cycles after that position's broadcast word, and the error values of all trials are written as one word to the error bank at address a (byte k for trial k). Its result (enabled, fail, sum) is valid 8 cycles after the last broadcast word.

TRIAL_ENABLE and ERASURES are sampled for each codeword when its K stage starts and travel with it through K, C and select. A trial therefore joins or leaves only at the start of a K stage, and a change of these registers in mid-traffic never mixes the state of two codewords.

Schedule
~~~~~~~~

The schedule of every stage starts at a codeword's last symbol, so the input rule is stated on last symbols. The stages need 300 core cycles between last symbols at n = 255 (K 160 and C 263 both fit, and the output leaves at one symbol per rx cycle), which is one codeword every 2.26 us, or 112.9 Msym/s at n = 255 against the 100 Msym/s of the link.

The rx side checks the rule in rx cycles: last symbols at least 226 rx cycles apart (300 core cycles at 100 MHz), and no release before the previous codeword has left (below). The trials take a new codeword once K and the previous codeword's C and select are done, so pipeline control starts each K stage at least max(160, n + 12) core cycles after the one before, where n is the previous codeword's length (K 160, C n + 8, select 4). The input rule keeps the handovers further apart than that at every allowed rx clock, so no K stage is ever held back. At the fastest rx clock allowed (8.84 ns, a period ratio of 1.176) 226 rx cycles are 265.7 core cycles, and after the jitter of the synchronizers handovers come at least 262 core cycles apart, against at most 238 for n <= 226. For n > 226 the codeword itself is longer than 226 symbols, so its last symbols are at least n rx cycles apart, which is more than n + 12 core cycles. A codeword that breaks the rule, or that an rx_sof cuts short, is dropped whole by the rx side, which marks its last FIFO entry so that the core discards its bank. The codewords around it are unaffected.

Release latency
~~~~~~~~~~~~~~~

The latency from a codeword's last symbol in to its first symbol out is counted on rx_clk, which is also tx_clk, so it is exactly constant at the ports whatever the phase between the clocks. The rx side stamps each accepted last symbol with a free-running rx cycle count and releases the first symbol

    L_rx(n) = n - floor(n/8) + 176 rx cycles

later. The core side must have decoded the codeword and moved its first symbol across the tx FIFO before then. In core cycles it needs

    D(n) = 3 (rx FIFO) + 4 (R) + 160 (K) + n + 8 (C) + 4 (S) + 4 (O read, capture, FIFO write) = n + 183,

plus 2 rx cycles on the way in and 3 on the way out. The slowest case in rx cycles is the fastest rx clock, a ratio rho = 1.176, where D(n) takes (n + 183) / 1.176 rx cycles, or 0.850 n + 155.6. L_rx(n) - 5 grows as 0.875 n + 171, so the margin is smallest at n = 33 and grows with n. model/schedule.py computes every n from 33 to 255 at rho = 1.176 and 1.33; its table is included below. At 100 MHz and n = 255, L_rx = 400 rx cycles is 532 core cycles, against the limit of 640.

Error-bank windows
~~~~~~~~~~~~~~~~~~

The two error banks serve alternate codewords, and each is a single-port macro that bank control never reads and writes in one cycle. So the output of codeword N must have issued all its error-bank reads before stage C of codeword N + 2 starts on the same bank, which is 156 core cycles after N + 2's k_start. The output stage reads ahead of the tx side: up to 16 words wait in the tx FIFO and up to 32 more are read ahead of it into the skid buffer, so N's last read waits only for word n - 49 to leave on tx, plus about 5 core cycles for the FIFO's read pointer to cross. That is about L_rx(n) + n - 49 rx cycles after N's last symbol, while C of N + 2 starts at least 2 max(226, n) + 2 + 159 / rho rx cycles after it. model/schedule.py checks this for every n and every sequence of lengths at both ends of the rx clock range, with the RTL's read-ahead and K-stage spacing, and the smallest margin is in the table below. The receive banks are used in turn, six of them, and the check that N's bank is free before N + 6 writes it is in the same table.

If rx_clk stops while codeword N is leaving and N + 2 has already arrived, the gap above is lost. The output of N is then abandoned when C of N + 2 must start: its remaining symbols are read from the receive bank alone and sent uncorrected with tx_fail high, and ABANDONED counts up. C is never delayed, so N + 1 and N + 2 decode normally.

.. include:: schedule_table.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Word
   * - recv_bank0 to recv_bank5
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - codeword N in bank N mod 6
     - [7:0] symbol (conventional), [10:8] reliability, [15:11] write-masked
   * - error_bank0, error_bank1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - codeword N in bank N mod 2
     - byte k is trial k's error value at that address

Each macro sits behind a wrapper (sram_256x16, sram_256x32) that ties A_DLY to 1 and carries the BIST port. In any cycle each stage accesses a different bank, so single-port macros serve: R writes the bank of the codeword arriving, C reads the bank of the codeword in its Chien-Forney stage, and O reads the bank of the codeword leaving. A dropped codeword's bank is reused by the next codeword.

At the slow corner the macros' clock-to-output is 5.06 to 5.22 ns (256x32) at the clock tree's slew, so each read is captured by a register at the macro's pins before any logic, one cycle after the read. The capture register sits below the same leaf clock gate as its macro, and that gate stays open for one cycle after every read so that the capture always gets its edge. The address and data hold of the macros is about 1.0 ns at the slow corner and 0.4 ns at the fast one at realistic slews, so two delay cells are budgeted on each address net and one on each data or control net, placed in the channel in front of the pins. A_MEN is high only in a cycle that reads or writes the macro. The macros' data is held until the next read, so a capture a cycle late would still be correct, but the plan does not rely on it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - func, mbist
     - shift
     - Setup, hold uncertainty
   * - core_clk
     - pad core_clk
     - 7.518 ns
     - 40 ns
     - 0.2, 0.05 ns
   * - rx_clk
     - pad rx_clk
     - 8.84 ns
     - 40 ns
     - 0.3, 0.05 ns
   * - spi_clk
     - pad spi_sck
     - 50 ns
     - 40 ns
     - 1.0, 0.05 ns
   * - tx_clk
     - generated on the tx_clk output from rx_clk
     - 8.84 ns
     -
     - 0.3, 0.05 ns

rx_clk and tx_clk are timed at the fastest rx clock that the interface allows, so every rx period from 8.84 to 10 ns is covered. The three pad clocks are asynchronous in func and mbist. Single signals cross through two-flop synchronizers behind the wrapper sync_2ff, the links through Gray-pointer FIFOs, and the SPI front end talks to the register file by a toggle handshake with held data. Every crossing is bounded by set_max_delay of at most one core period. In shift mode the tester drives the three clock pads with one 25 MHz clock, so the three are timed together.

tx_clk is rx_clk forwarded through its own branch of the rx_clk tree to an output pad of the same type as the tx data pads, so the two pads' delays cancel to first order and the board sees data and clock from one source. The data leave from flops on the rx_clk tree through one delay cell (sg13g2_dlygate4sd3_1) in front of each pad, which the clock-tree stage of the flow inserts and keeps out of the timing repair. The margin is set by hold at the fast corner, where a falling data pad is 0.53 ns quicker than the rising clock pad (R07's fast-corner hold path). With the smaller sg13g2_dlygate4sd1_1 (0.15 ns) run R07 missed hold by 6 ps. The larger cell adds 0.18 ns at the fast corner and 0.40 ns at the slow one. Sign-off of run R19 (release 2.0 with its core ring mended) measures these margins at the tx pins with rx_clk and tx_clk at 8.84 ns (worst of the 11 outputs at each corner):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - slow
     - +0.856 ns (tx_data[7])
     - +0.861 ns (tx_data[1])
   * - typical
     - +2.313 ns (tx_data[7])
     - +0.334 ns (tx_data[1])
   * - fast
     - +3.111 ns (tx_data[7])
     - +0.095 ns (tx_data[1])

In R08 the hold margin at fast was only +0.075 ns, because an sg13g2_buf_4 drove the branch to the tx_clk pad with a slow edge, which delayed that pad by about 0.13 ns. The tree stage now gives such a buffer sg13g2_buf_8, which moves tx_clk earlier.

The clock trees are planned per domain. core_clk has about 4,300 clock pins behind up to three levels of clock gates, and its tree is built by the flow's own script (flow/clock_tree.tcl) rather than the tree builder, whose binary tree spent about one buffer on every two loads and up to nine levels below a leaf gate (R12: 1,982 cells for 4,251 pins, 1.97 to 3.97 ns of insertion at the slow corner). Every net, from the pad and from each gate, gets buffers with at most seven loads each, sg13g2_buf_2 at the leaves within 140 um and sg13g2_buf_4 above, which leaves one load under the kit's fanout limit for an antenna diode. A gate drives its flops straight only when there are two at most, close together. The loads of a net that reach their flops through fewer gates and buffers get a subtree of their own with buffers on top, so that every core_clk flop is the same number of stages from the pad when the script ends. Two sg13g2_buf_16 carry the clock from the pad to the middle of the core. The tree stage then splits the few nets still too long, puts an sg13g2_buf_8 beside slow gates and upsizes buffers whose loads see more than 0.15 ns of slew at the slow corner, before and after legalization, which moves some flops one to three stages deeper. rx_clk (364 clock pins in R15) and spi_sck (69) keep the tree builder's tree with buffers every 100 um and without its dummy loads, because the tx_clk branch and the tx hold margins above rest on it.

.. list-table::
   :header-rows: 1

   * - Domain
     - Plan
     - Tree stage of R14, slow corner, placement parasitics
   * - core_clk
     - seven loads a buffer, equal stages from the pad, insertion spread under 1.3 ns, clock pins under 150 ps at typical
     - 1,216 cells for 4,275 pins, insertion 2.36 to 3.54 ns, worst clock pin 125 ps at typical
   * - rx_clk
     - tree builder, buffers every 100 um
     - 196 cells for 364 pins, insertion 1.90 to 3.33 ns

CODE_LENGTH lives in the core's register file, but the rx side needs n to find a codeword's last symbol and to compute its release. The register file therefore offers n to the rx side in a held register with a request toggle, and the rx side copies the offer once the toggle has crossed and answers with an acknowledge toggle. A new offer goes out only when the acknowledge has come back and the register differs from the last offer, so the held value never changes while the rx side may be sampling it, and the last value written always arrives, however many writes come while rx_clk is stopped. The rx side latches its copy once at each rx_sof, and it marks the last symbol in the rx FIFO. The core counts the symbols up to that mark and never reads CODE_LENGTH itself, so both sides always agree on n for every codeword.

With both clocks running, one offer takes at most three rx cycles to be copied and three core cycles for its acknowledge to return. A write that meets an offer still in flight waits for that round trip and then needs one more crossing, about 100 ns in all at 100 MHz and 133 MHz, which stays inside the 300 ns that the interface allows.

Resets
~~~~~~

Each clock domain has its own reset synchronizer, asynchronously asserted and released after two edges of its clock. Bank control stays on the core reset rather than the datapath reset, because MBIST holds the datapath in reset while it still needs the memory clock gates and capture registers. Every stage that requests a memory access is on the datapath reset, so a datapath reset still stops every functional access within a cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it resets
   * - rst_n
     - all
     - everything, the register file and counters included
   * - core reset
     - core_clk
     - register file, MBIST controller, bank control (rst_n synchronized)
   * - core datapath reset
     - core_clk
     - receive stage, pipeline control, trials, select, output stage, the core ends of both FIFOs
   * - rx datapath reset
     - rx_clk
     - rx link, release stamps, tx link, the rx ends of both FIFOs
   * - SPI frame reset
     - spi_sck
     - the SPI frame state (rst_n low or spi_csn high)

CORE_RESET is meant to reset the decoder datapath and LINK_RESET the rx_clk logic. A reset of one side alone would separate codewords from their release stamps: a codeword in stage K would leave in the next codeword's slot after LINK_RESET, and after CORE_RESET the next codeword would be matched to an old stamp. Both bits therefore drive both datapath resets, each through its own domain's synchronizer, as MBIST does while it runs. While either is held, every codeword in the chip is discarded and counted, both FIFOs are empty, the stamps are cleared, the rx port ignores its inputs and tx is idle from the first rising rx_clk edge after the reset takes hold. Afterwards the rx port waits for an rx_sof and tx restarts with a tx_sof. No port accepts a transfer while the logic behind it is in reset: rx symbols are ignored until two rx_clk edges after the rx datapath reset is released, and the SPI front end ignores SCK while spi_csn is high.

The rx_clk domain keeps its counters (OVERRUN, DISCARDED and the count of codewords in flight) under rst_n alone, so that a datapath reset can count what it discards. They reach the register file as Gray codes through synchronizers. test_mode routes rst_n straight to every asynchronous reset, so the synchronizers can sit in the scan chains.

Modes
~~~~~

The three modes are func, mbist and shift. In mbist the MBIST controller owns the macros' BIST ports. MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all eight macros at once with all-zero and all-one words. Starting it holds the datapath reset until it ends. The controller drives the BIST pins from registers and leaves two idle cycles on each side of every change of A_BIST_EN, one more than the datasheet asks, and the wrappers hold A_MEN low around it. Afterwards the rx port waits for an rx_sof.

Test
----

Every flop becomes a scan flop (sg13g2_sdfrbpq_1) right after the floorplan, before the power grid, and the core is sized on the scan flops' area. Four chains of equal length (within one flop) run from scan_in to scan_out and are stitched by location after global placement (flow/scan_chains.tcl, which lists the chains in scan_chains.tsv beside the database). The flops are split into four strips from west to east, and each chain runs north and back south through its strip, with the flops of other clocks moved together to keep clock changes few. Where a chain passes from one clock domain to another it goes through a lockup latch (sg13g2_dllrq_1, transparent while the launching clock is low, reset tied off). Their number follows the placement (seven in run R07), and scripts/scan_report.py lists them for each database. Each chain ends on the flop nearest its scan_out pad that has a reset and is not a synchronizer's first stage, so that scan_out is known after reset. test_mode routes rst_n straight to every asynchronous reset, and scan_en makes every clock gate transparent.

Clock gating and power
----------------------

Payload customers buy the part for power that follows traffic. The core clock tree has root gates (clock_gate, around sg13g2_slgcp_1) for the receive stage, each trial, each trial's K and C stages, the select and output stage, the memories, the register file and the MBIST controller. Leaf gates sit below them on register groups that load together. The storage of both link FIFOs, the skid buffer of the output stage and the release stamps of the tx link are gated per entry, so a write toggles only the entry it writes. The sorter in the receive stage has its own gate, which opens only when a symbol goes into the list. Several stages use the same macro at different times, so the memories have a root gate of their own, enabled a cycle ahead by any stage's access request, and each macro a leaf gate that opens only in its access cycles and the capture cycle after a read.

Below the root gates, a register that loads only on an event is clocked only on that event. In the rx link the framing registers load on symbols, the codeword length and latency on rx_sof, the release stamp and the previous end on last symbols, and the link counters on their events. The OVERRUN and DISCARDED synchronizers in the register file are clocked only for the first two cycles of an SPI request, and the answer waits for them (two core cycles later than a free-running synchronizer would allow). The macro wrappers take their write data only on writes (the error banks only where a byte changes), and capture a read byte by byte: the output stage's reads capture the winner's error byte and the receive symbol, the broadcast reads the reliability, and MBIST every byte. The output stage clocks its codeword registers on decisions and loads, and its request and stage attributes only when they change, and pipeline control clocks its delay line only when a bit of it changes. At least 85% of flops sit behind a gate.

The full-load run plays workload.hex, 24 words that take four error classes in turn, one aimed at each trial with its default erasure count. On R12's netlist the heaviest single class measured (8 errors above the 12 least reliable positions, every trial's locator at full length) drew 1.77% more standard-cell power than the workload, and no class drew more than 2% more (run record "R12 full load by error-pattern class"). The macros drew up to 12% more in classes without failed words, so cells and macros together reached 3.3% more. The workload stays the full-load run.

The targets are measured on the routed netlist with the bench's idle, one-trial and full-load runs: idle standard-cell power within 15% of full load, one-trial mode (one TRIAL_ENABLE bit set) at full rate within 50%, and no SRAM enabled while idle. The one-trial runs of the power measurement are trial3_alone_workload and trial2_alone_workload: trial 3 or trial 2 alone, with the default erasure counts, on the full-load words. They were chosen by measuring each trial alone at the four-trial tree stage (run record T5), once on the full-load words and once on words built for that trial, decodable by it with its erasures in use. Two orderings held in every pair. A trial alone draws more on the full-load words than on its own words, and a trial with more erasures draws more than one with fewer, in its Chien-Forney stage, whose locator holds e + v terms. The part that does not scale with the trials moved by only 0.15 mW across the runs. So trial 3 alone on the full-load words bounds all eight cases (0.520 of full load at T5), and trial 2 on the same words comes next (0.518). The second run is kept because the two are within 0.5% of full load of each other. The bench's one_trial and one_trial_erasures runs (trial 0 on one_trial.hex and trial 3 on one_trial_erasures.hex) remain functional runs.

Units and size
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells (plan)
   * - trial decoder x 4
     - trial_decoder, key_equation, chien_forney
     - 5,000 each (about 8,800 placed)
   * - receive stage
     - receive_stage
     - 1,800
   * - bank control and read capture
     - bank_control, sram_256x16, sram_256x32
     - 1,200
   * - pipeline control, select and output
     - pipeline_control, trial_select, output_stage
     - 900
   * - rx and tx links
     - rx_link, tx_link, async_fifo, link_counters
     - 700
   * - SPI front end and register file
     - spi_frontend, register_file
     - 900
   * - MBIST controller
     - mbist_controller
     - 900
   * - clock gates, resets, pads
     - clock_gate, sync_2ff, reset_sync, reset_control, gomelo_chip
     - 600

The number of trials (TRIALS in the package) is the sizing parameter, 3 or 4, planned at 4. The plan's estimate of about 27,000 cells at synthesis and 30,000 placed assumed 5,000 cells a trial. A trial measures about 8,800 cells at the tree stage (in the T4 record, trial 3 has 5,757 in its key-equation stage and 3,062 in its Chien-Forney stage), so four trials give about 45,000 cells at synthesis and about 48,000 placed with the clock tree, hold and repair buffers, well under the ceiling of 60,000. Releases 1.0 to 1.2 had three trials, erasing 0, 6 and 12 positions, because three came nearest 30,000 placed cells. With K trials the one-trial power ratio is (S + T) / (S + the sum of the K trials), where S is the power that does not scale with the trials and T is the enabled trial's, and at three trials the limit of 0.50 needs S at about one trial's power, which the symbol-rate work alone exceeds. Release 2.0 therefore has four trials, erasing 0, 4, 8 and 12 positions. The runs record the counts.

Floorplan, power grid and layers
--------------------------------

The data flows west to east. The receive stage sits at the middle of the west edge next to the rx pads, and select and output in a strip along the east edge next to the tx pads. The two error banks lie along the south core edge with their pins facing north. A channel at least 180 um high above them holds the read capture registers and the hold cells of the macro inputs, and the first row of three receive banks sits above it with pins facing down into the same channel. The second row of three sits back to back above the first, pins facing north toward the broadcast source and the write pipeline. The four trials fill the field north of the banks. They are not held to regions, because the placer cannot hold one, so where each trial lands is read from the placement and recorded in the run records. Control, the register file and MBIST sit north-centre near the SPI pads. A 350 x 350 um square at the north-east core corner has no cells, no signal wires and no grid straps, for a temperature and total-dose monitor added at assembly.

The core is 4:3, taller than wide, at 52% utilization counted with the macros on the scan-mapped netlist. With about 470,000 um2 of cells and 267,740 um2 of macros that is about 1.42 mm2, or 1,030 x 1,375 um. The pad rows (14 pads north and south, 18 east and west, 80 um wide and 320 um deep with bond pad and seal offset) need about 40 um more per row for the I/O fillers that supply pads need between neighbours, so the die is about 1,800 x 2,120 um. The exact outline, pad order, macro placement and grid are derived in the floorplan notes from the first synthesis and frozen with the RTL.

Signals use Metal1 to Metal5 and TopMetal1 between the straps. TopMetal2 carries power only. The grid is Metal1 rails, TopMetal1 and TopMetal2 straps and a core ring on both, joined to six core VDD and six core VSS pads spread over all four sides. Each macro gets Metal5 straps across its Metal4 supply pins. The static drop limit is 2% per rail at 1.25 times full-load power, which is 1.6% at the full-load workload that sign-off simulates, fed only at the supply pads.
