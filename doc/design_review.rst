Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the plan, and who worked concrete cases through it. Each fault they could show is listed here with the fix now in the specification and the test or run that covers it. The result column is filled in as the tests land.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Release timed in core cycles: back-to-back n = 255 codewords released 254 to 256 rx cycles apart, so latency was not constant and two codewords could meet on tx.
     - serious
     - Latency counted on rx_clk from the rx-side last symbol, L_rx(n) = n - floor(n/8) + 176, derived for period ratios 1.176 to 1.33.
     - bench runs workload and throughput (exact L_rx per codeword, no overlap on tx); model/schedule.py
     - passed: exact L_rx on every codeword in all decoding runs; schedule margins 16 to 196 rx cycles
   * - DR-2
     - Each macro below one stage's root gate: the first codeword after idle written with no clock, or the last one of a burst read with no clock.
     - serious
     - Memory root gate enabled a cycle ahead by any stage's request, a leaf gate per macro, capture registers below the same gate.
     - bench runs workload and idle (idle-to-burst and burst-to-idle); gate-level runs of sign-off
     - passed on RTL (idle, workload, mbist runs) and on the synthesized and routed netlists of R05 and R07 (sign-off gatesim, every bench run from three random starts and from all ones)
   * - DR-3
     - SPI reset synchronizer on a clock that stops between frames: the first frame after rst_n loses two bits.
     - serious
     - Frame state reset asynchronously by rst_n low or CSN high, released at CSN fall 20 ns before the first SCK edge.
     - bench run resets (frame with its first edge 20 ns after CSN falls), registers
     - passed (resets, registers runs)
   * - DR-4
     - A 100 um channel under the receive banks leaves 20 um after halos, too small for capture flops, hold cells and output logic.
     - serious
     - Channel at least 180 um, select and output in an east strip, halos only on pin edges.
     - placement run: picture and density of the channel, global-route overflow
     - passed at placement (R03: channel 38.7% dense, no global-route overflow)
   * - DR-5
     - Input rule on codeword starts: with short or changed n two last symbols land 44 to 133 core cycles apart and N+1 would be released before N.
     - serious
     - Rule on last symbols (226 rx cycles) and on release order; n latched at rx_sof; a breaking codeword dropped whole and counted.
     - bench run shortened (gaps, n change, overruns)
     - passed (shortened run: 4 drops, neighbours exact)
   * - DR-6
     - rx_clk stops while N leaves: C of N+2 overwrites N's error bank and N's tail leaves with N+2's corrections.
     - serious
     - Output of N abandoned when C of N+2 must start; tail sent uncorrected with tx_fail, counted.
     - bench run rx_stop
     - passed (rx_stop run, ABANDONED = 1)
   * - DR-7
     - LINK_RESET in mid-codeword leaves a partial codeword in the core and tx sends 150 symbols without tx_sof; CORE_RESET truncates an output silently.
     - serious
     - Every codeword in the chip discarded and counted, both FIFOs flushed, rx waits for rx_sof, tx restarts at tx_sof.
     - bench run resets
     - passed (resets run)
   * - DR-8
     - MBIST with only TRIAL_ENABLE cleared: a bank written in the cycle before A_BIST_EN rises, symbols accepted but not stored, BIST data sent out.
     - serious
     - MBIST holds the datapath reset; wrappers hold A_MEN low around A_BIST_EN changes; rx waits for rx_sof.
     - bench run mbist (entered during traffic, assertion on the macro rule, decode after exit); gate-level runs of sign-off
     - passed on RTL (mbist run) and on the routed netlists of R05 and R07 (sign-off gatesim, MBIST over SPI included)
   * - DR-9
     - 52% of the core on a netlist without scan leaves the placed design at 67-71% of the free area, 78% in the trial field.
     - serious
     - 52% taken on the scan-mapped netlist, halos clipped at core edges and pinless sides.
     - first placement run: density by region and global-route overflow
     - passed at global route (R03: 59% with the tree and repair, no overflow)
   * - DR-10
     - Pad rows full to the micron, but supply pads need an I/O filler where they abut another pad.
     - serious
     - Die sized from pad rows plus about 40 um of fillers per row.
     - DRC of the pad ring in the first full run
     - passed: every pad has an I/O filler on both sides, and sign-off DRC of R05 and R07 is clean. The 838 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted
   * - DR-11
     - Macro clock-to-output and hold taken from the smallest table entries.
     - minor
     - 5.22 ns read and about 1.0 ns slow-corner hold; two delay cells per address net in the channel budget.
     - placed timing report of the macro read and hold paths; sign-off timing
     - passed at global route (R03) and in sign-off timing of R05 and R07: no macro read or macro-input hold path among the misses at any corner. Slew on SRAM input pins remains in R07 (five BIST pins, 1.03 ns against 0.60), listed in signoff/pending

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2-1
     - Trial with 12 erasures on an undecodable word whose modified syndromes are 0, 1, a, a^2: the locator's top coefficient vanishes, degree 13 with 13 roots passes "degree equals roots", and a non-codeword wins with tx_fail low.
     - serious
     - Fail unless the Berlekamp-Massey length L (erasures included) equals the roots found and 2L <= 16 + e, in RTL and model.
     - model self-test; trial unit bench; bench run uncorrectable (directed case)
     - passed (model self-test, trial unit bench, uncorrectable run)
   * - R2-2
     - A reset of one domain separates codewords from their release stamps: after LINK_RESET a decoded codeword leaves in the next one's slot; after CORE_RESET the next codeword takes an old stamp.
     - serious
     - Both reset bits reset both datapaths; every codeword and stamp cleared before either link accepts a new rx_sof.
     - bench run resets
     - passed (resets run)
   * - R2-3
     - n is read in the core but needed on the rx side; a multi-bit change crossing bit by bit, or the two sides latching n at different times, misframes codewords.
     - serious
     - n sent to rx_clk by a handshake with held data, latched once at rx_sof, last symbol marked in the rx FIFO; the core counts symbols.
     - bench run shortened (n changes); crossing check
     - passed (shortened run, rx_link unit bench); crossing check listed
   * - R2-4
     - TRIAL_ENABLE set in traffic makes idle trials join stage C with an old codeword's polynomials.
     - serious
     - TRIAL_ENABLE and ERASURES sampled per codeword at the start of K and carried through C and select.
     - bench run registers (write racing traffic)
     - passed (registers run)
   * - R2-5
     - With the plan's numbers the error-bank windows are 3 cycles apart at n = 255, and legal traffic at n = 226 is abandoned.
     - serious
     - Every stage walks the addresses upward, the error bank is free once read, output reads up to 16 words ahead; gaps recomputed for every n at both ratios.
     - model/schedule.py table; bench runs workload, throughput, shortened
     - passed (schedule table; workload, throughput, shortened runs)
   * - R2-6
     - A capture register below a leaf gate that opens only in access cycles gets no edge after an isolated read.
     - serious
     - The leaf gate stays open one cycle after each read, with A_MEN low in that cycle unless there is a new access.
     - bench runs workload and mbist; gate-level runs of sign-off
     - passed on RTL (workload, mbist runs) and on the routed netlists of R05 and R07 (sign-off gatesim)

Review of the changes after the freeze
--------------------------------------

Three RTL changes came after the freeze and were reviewed against the specification and the interface. The CODE_LENGTH offer now waits for an acknowledge from the rx side. The sorter in the receive stage has a clock gate of its own, which opens only when the new symbol goes into the list. The skid buffer in the output stage is gated per entry. The reason for the last two is the power breakdown of run R07 (runs/r07_power_breakdown.rst), where the sorter's registers changed on 3.5% and the skid registers on 4.6% of the edges that clocked them.

For the CODE_LENGTH offer we worked through a pad reset with an offer in flight, a pad reset while rx_clk is stopped followed by writes, rx_clk stopped and restarted with one or several writes pending, writes back to back, a write below 33, a write of the value already offered, a write that returns the register to the value in flight, and a write racing rx_sof. CORE_RESET, LINK_RESET and MBIST do not reach the offer or the rx copy, which sit on rst_n alone, so those cases do not arise. The register file and rx_link were run together at random clock ratios and at 133 and 100 MHz, with random writes, stops and pad resets (ten runs on five seeds, about 27,000 offers each). The offer never changed before the rx side had taken the previous one, and the rx copy always matched the register once rx_clk had run. At 133 and 100 MHz the longest time from the register's change to the rx copy was 110 ns of running rx_clk, inside the 300 ns that the interface allows. The same check fails on a copy that offers without waiting for the acknowledge (1,512 unsafe offers in one run).

For the sorter we worked through sof on a full list, cut-short and dropped codewords, equal reliabilities, n = 33, rst_n in mid-codeword and scan_en pulses. The list stays in ascending order with its empty slots last, and sof treats every slot as empty, so the new symbol moves some slot exactly when it goes below the twelfth. The changed receive stage was run beside the frozen one for 2 million cycles on each of three seeds (about 8,000 handovers each, with the gate closed on 79% of symbols). Every output matched in every cycle, and the new assertion never fired. A copy whose gate looks at the eleventh slot instead fails both the comparison and the assertion.

The changed output stage was run beside the frozen one in the same way (about 830,000 skid pushes per seed, with the tx FIFO full in bursts and rst_n pulses). Every output matched while scan_en was low. With scan_en high in the middle of traffic, the new buffer loads every entry rather than only the free one, so queued words change. The interface holds scan_en at 0 in functional use, and in scan shift the scan path feeds these flops, so this is not a fault. A copy that decodes the head instead of the tail fails the comparison.

Every new gate enable comes from registers through a few gates (a 3-bit compare for the sorter, a 3-bit decode beside the existing skid push, an 8-bit compare for the offer), and the latch-based gate holds it through the high phase. The only new crossing is the acknowledge, which goes through sync_2ff under the existing rx_clk to core_clk bound and is named in sign-off's crossing table. All new flops are on core_clk or rx_clk, so the scan chains need no new lockup latch. These points were checked by reading only. One more change came after this review: the four release stamps in tx_link are gated per entry like the FIFO entries, since a stamp is written once a codeword but was clocked on every rx cycle. It was not reviewed in this way and is covered by the tx_link unit bench and the chip bench only. No synthesis, timing, scan shift or gate-level run was made on the changed RTL. The chip bench passed all twelve runs on the working tree with the three changes.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R3-1
     - The link unit benches no longer build after the acknowledge was added. The register file bench still connects the removed CODE_LENGTH output and has no acknowledge, and the rx_link and tx_link benches leave the new acknowledge output open, which their build rejects. The rx_link unit bench that R2-3 cites therefore no longer runs, and nothing at unit level checks that an offer waits for its acknowledge.
     - minor
     - Connect the offer and the acknowledge in the register file bench, answer each offer from a model of the rx side, and check that no offer moves before the acknowledge, and none after a write of the same value or below 33. Connect the acknowledge in the rx_link and tx_link benches.
     - link unit benches (register file, rx_link, tx_link)
     - fixed: the register file bench answers each offer from a model of the rx side 30 ns after its toggle and counts offers that move before their acknowledge (none). A write of the same value is not checked there. All six link unit benches and their lint pass

Review of the release 1.2 power changes
---------------------------------------

Release 1.2 stops clocking registers that do not change, and it rebuilds the core_clk tree. The reasons are in the R12 power breakdown (run record "R12 power breakdown by unit and by clock-tree level"). On rx_clk, 202 ungated flops drew 0.75 mW of clock pins and their 114 buffers another 0.75 mW, in every run. The OVERRUN and DISCARDED synchronizers (32 flops) drew 0.18 mW and never changed. In the one-trial run bank control drew 3.05 mW, the output stage 1.72 mW and pipeline control 0.78 mW, with registers clocked on 87 to 100% of cycles that changed on 0 to 0.6% of them. The tree builder's core_clk tree held 1,982 buffers for 4,251 clock pins with 2.0 ns of spread at the slow corner. The RTL now gates the rx link's load-only registers and the link counters, clocks the count synchronizers only for the first two cycles of an SPI request, captures SRAM reads and loads write data byte by byte, and clocks the output stage's codeword and attribute registers and the pipeline's delay line only when they change. flow/clock_tree.tcl replaces the builder's core_clk buffers with a tree of eight loads a buffer (seven after the fix of R4-1).

We worked through every gated register against its old load condition. Each enable is either the register's own load condition (symbol, rx_sof, last symbol, SPI request, decision, issued read, valid word) or a compare of the register with its next value, and all of them come from flops of the gate's own clock. Cases worked through were rst_n, CORE_RESET, LINK_RESET and MBIST in mid-codeword, rx_clk stopped with a codeword leaving, cut-short and dropped codewords, n = 33 and 255, winners 0, 1 and 2, failed and abandoned outputs, the tx FIFO full and counter reads while the counts move. The two gated flops with a non-zero reset value (since_last and length_rx) get it through their asynchronous reset, so the gate does not matter in silicon. In simulation the other gated rx link flops still need a falling reset edge, which the testbench gives. The new per-byte capture registers load on the edge after the read, exactly as the whole word did, and read_bytes is registered in the same wrapper input stage as the address. The spacing count that replaces k_count restarts at every k_start and reaches the Chien-Forney load count (155) long before the next k_start is allowed (265), so both always agree. In the register file a request now stays pending for three cycles. Writes still act in the first. The synchronizers take their first sample at the end of the first cycle and pass it on at the end of the second, and the answer is registered at the end of the third, so it is a two-flop synchronizer of the Gray code on core_clk with a full core period to resolve. The answer comes back to the SPI side about six core cycles after the request toggle, well inside the 300 ns before the 14th rising edge that the front end needs.

The changed chip was then run beside the R12 RTL in one Verilator simulation, both on the same pins. Random traffic from the case files (n = 33 to 255, a quarter of the codewords with extra errors, gaps that break the input rule, cut-short codewords, gaps inside codewords) met random SPI traffic (reads of every register, writes of TRIAL_ENABLE, ERASURES and CODE_LENGTH, CONTROL pulses and MBIST starts), rst_n pulses and rx_clk stops. tx was compared on every rx cycle, and the rx link outputs, link counters, register file state, MBIST results, output stage writes and pipeline control outputs on every cycle. Four runs of 20 ms (two at an rx period of 10 ns and two at 8.84 ns) sent 21,172 codewords (870 cut short) with 5,230, 1,426 and 1,371 decisions for trials 0, 1 and 2, 6,923 failed words, 12 abandoned outputs, 244 pad resets, 531 rx_clk stops, 924 CONTROL pulses, 203 MBIST writes and 14,707 register reads. Everything matched in every cycle, and no register read differed from the R12 chip's. Of the 6,282 OVERRUN and DISCARDED reads, every one that no pad reset interrupted returned a count between the ones at the header's 8th and 16th edges. The check is sharp enough: copies that read byte 0 of every error word, clock the synchronizers once per request, leave chien_start out of the delay-line enable or leave the last symbol out of the spacing gate all fail it, and the unit bench of counter reads fails on the one-sample copy for every read. A copy that leaves the winner out of the attribute enable passes, because the winner only changes on a load, which opens that gate anyway. With scan_en pulsed in mid-traffic both RTLs go wrong (the R12 chip trips a bank control assertion 103 us into the run), and the new rx framing and read-issue registers then count on every pulsed edge. The interface holds scan_en at 0 in functional use, so this is not a fault.

No new crossing is added. Every new gate takes scan_en as its test enable, and every new flop is reset by rst_n or a datapath reset from reset_control, so test_mode reaches it. Synthesis of the changed RTL gives 35,456 cells against 36,342 for R12's RTL, and 95.4% of the flops behind a gate (4,469 of 4,683, against 92.5% for R12's RTL). The ungated rx_clk flops go from 199 to 95 and the ungated core_clk flops from 83 to 51. On that netlist with ideal clocks at the slow corner, the deepest new enable is the output stage's attribute compare at 2.26 ns (slack 4.82 ns), in line with the trials' own gates. The error-bank data gates take 1.33 ns and the delay-line gate 1.78 ns. The four-state reset check passes on the synthesized netlist. It cannot compile the RTL in Icarus because of the pad models, on R12's RTL as well. The chip bench passed all twelve runs on the changed RTL, and the link, core and trial unit benches, the links lint and sign-off's design check passed.

For the tree we ran the clock-tree stage with the changed settings and scripts on R12's placed database (R12's RTL, so none of the new gates are in it). The script removed 1,561 builder buffers and added 645 (36 of them padding), every one of the 4,251 clock pins was still on the tree, the dummy loads were gone, and hold repair added 541 buffers against 683 in R12's own tree stage. The spread of insertion at the slow corner with placement parasitics fell from 1.99 to 1.23 ns. The faults below are from that database. The tree also fills 425 core_clk nets to the Liberty limit of eight loads (19 in R12), while the flow's constraints keep two loads free for the diodes that antenna repair may add later. None was added to such a net in R12, so this is a risk rather than a shown fault. Not run were placement, routing and sign-off of the changed RTL, gate-level and scan shift simulation, coverage, mutants and the crossing check.

The fixes in the Result column came after this review. They were judged by the tree-stage figures given there and by the closing runs R14 and R15, and were not reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R4-1
     - The rebuilt core_clk tree leaves slow edges at the registers. A leaf group of eight flops can span about 300 um (x plus y) behind one sg13g2_buf_2, and a gate can drive up to eight flops itself. On R12's placement at the typical corner, 152 register clock pins are above sign-off's 150 ps (worst 201 ps at trial 0's correction_reg[1], eight flops over 113 by 185 um), 80 of them driven by a gate and 72 by a buf_2. R12's tree had none above 150 ps at the same stage (worst 122 ps) and 110 ps at sign-off. The upsizing pass runs once, so 21 buffers end the stage above its own 0.18 ns rule, and the pad drives the five top buffers directly (0.74 ns of slew at the slow corner against 0.47 ns in R12). No later stage resizes clock buffers, so sign-off's clock check is expected to fail.
     - serious
     - Bound the span of each leaf group, not only of the net, give every gate that drives flops a buffer, and put a buffer at the pad. Repeat the upsizing until no load pin is above its limit, and check again after detailed placement.
     - tree stage on this release's placement, clock-pin slew at typical; sign-off clocks
     - fixed (bc8db2d, 39e693c): leaves of at most seven loads within 140 um (x plus y), a buffer under every gate that drives more than two pins or pins far apart, two sg13g2_buf_16 between the pad and the top buffers, and the slew repair at 0.15 ns at the slow corner, repeated after detailed placement. On this release's placement no clock pin is above 150 ps at typical (worst 125 ps, placement parasitics). The tree has 1,216 core_clk cells instead of 749, so it saves less power than the first version. Sign-off figures are in the R15 record (clock pin slew 97 ps at typical)
   * - R4-2
     - The new tree settings also change the rx_clk tree, which the tree stage is meant to keep because the tx hold margin depends on it. With buffers 200 um apart and no dummy loads, the tx launch flops are clocked 0.14 ns earlier at the fast corner (seven buffers in place of ten) and the tx_clk branch only 0.06 ns earlier. tx_valid hold at the pins falls from +0.02 to -0.06 ns at the tree stage (placement parasitics), and an equal shift at sign-off would leave about +0.13 ns of the +0.208 ns that the specification and the integration notes give. Repair cannot raise it.
     - minor
     - Keep R12's settings for rx_clk (buffers 100 um apart). The core_clk tree is rebuilt anyway, so the spacing saves nothing there. Then time the tx outputs again and update the margins in the documents.
     - tx hold at the fast corner on the tree stage database; sign-off slack
     - fixed (bc8db2d): rx_clk buffers are 100 um apart again. The dummy loads stay off, since they only add load. The tx margins of R15 are in the specification's clocking section
   * - R4-3
     - The depth balance of flow/clock_tree.tcl does not survive the rest of the tree stage. clock_fanout.tcl counts a gate as a leaf load and puts 40 of its 51 buffers on the new nets, and 55 gates get an sg13g2_buf_8, so the sinks end 7 to 11 stages from the pad (69, 357, 1,583, 1,669 and 573 sinks) where the script reports 7 for all.
     - minor
     - Buffer weak gate outputs and bound net spans inside the tree script, and leave its nets out of clock_fanout.tcl, or count those buffers in the balance.
     - stage count per sink on the tree stage database
     - partly fixed (bc8db2d): gates now drive tree buffers rather than flops, so clock_fanout.tcl splits 7 nets instead of 51 and 35 gates get an sg13g2_buf_8 instead of 55. Those cells still come after the balance, so the stage count still differs between sinks. The insertion spread at the slow corner is 1.18 ns with placement parasitics, against 2.0 ns for the tree builder's tree
   * - R4-4
     - rx_link and link_counters give scan_en a default of 0. An instance that leaves it open builds and passes lint -Wall without a warning (Verilator reports the missing pin only without the default), and its gates then stay closed in scan shift, so the flops behind them get no shift clock. Five link unit benches already rely on the default.
     - minor
     - Remove the defaults and connect scan_en in the unit benches, as every other gated module requires.
     - lint of an instance without scan_en
     - fixed (58b33d8): no default, and the five link unit benches connect scan_en to 0. All seven link unit benches pass. async_fifo keeps its older default, which this review did not cover
