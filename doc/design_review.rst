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

Review of the four-trial plan
-----------------------------

The plan for four trials was reviewed once more by a reviewer with the requirements, the plan, the specification's limits and the T4, R15 and P4 records, across all three classes of failure. Its findings and where they stand:

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-12
     - The target for S was set from four times one trial, but the four trials draw 19.86 mW together at T4, not 4 x 5.06 mW, so the planned cut of 1.3 mW would leave the 12-erasure run at 0.494.
     - serious
     - Take the S target from the measured sum of the trials, list each cut by unit with its measured saving, and judge the cuts at the tree stage before the outline is fixed again.
     - tree-stage power by unit before and after each batch; sign-off power ratios on the routed database
     - open: the target is set from the measured sum at T5's tree stage (trials 4.83, 4.98, 5.24 and 5.29 mW, 20.34 mW together). The bounding run needs S at 9.25 mW for 0.49, a cut of 1.88 mW from 11.13 mW, with its S listed by unit in the T5 record. No cut has been made yet
   * - DR-13
     - The plan said the one-trial runs use the workload's words, but T4's figures came from files built for trial 0 and for the 12-erasure trial. Two runs then need not show any one trial.
     - serious
     - Choose the one-trial runs by measurement: each trial alone on the full-load words and on its own words at the four-trial tree stage. The runs that bound all eight become the bench's, and the specification says why.
     - eight gate-level power runs on the four-trial tree-stage database; the chosen runs in the bench and the power script
     - done (T5): trial 3 alone on the full-load words bounds all eight (0.520) and trial 2 on them comes next (0.518). Both are runs of the testbench (trial3_alone_workload, trial2_alone_workload) and the default one-trial runs of scripts/power_ratios.sh, and the specification's section on clock gating and power gives the reason
   * - DR-14
     - A bench that takes TRIALS from the package passes a three-trial RTL with three-trial case files, and an import would stop the power script's gate-level build, which has no package.
     - serious
     - The bench holds its own four-trial constants from the register table and imports nothing from rtl/. A three-trial RTL must fail it.
     - the bench on a three-trial RTL (fails) and on the four-trial RTL (passes); the power script's gate-level build
     - done: the bench's constants are its own (review above). On a scratch copy with TRIALS = 3 and the three-trial reset values, 16 of its 20 runs fail (verification plan). The power script built and ran its gate-level bench on T5's netlist
   * - DR-15
     - A die goal of 4,460,000 um2 allows about 3% more cell area, not 1.4%, because the pad ring adds a fixed width.
     - minor
     - Goal of 4,440,000 um2, about 2% of cell area over the four-trial build.
     - sign-off die-area goal
     - the specification's limits carry 4,440,000 um2. T5's die is 4,399,122 um2. No sign-off of the four-trial die has run yet
   * - DR-16
     - The trials cannot be held to regions, T4 did not record where the trials and the tx link landed, and its -0.97 ns removal was compared with R12 rather than release 1.2's own tree stage. The unit table and the extra bench were still written for three trials.
     - minor
     - Read and record the units' placement, compare the removal with release 1.2's tree stage, and bring the unit table and the extra bench to four trials.
     - tree-stage record of the four-trial build
     - done (T5): placement table and picture, the tx_fail and removal readings traced to the report that the flow writes before the core_clk tree is rebuilt and with both corners loaded (one corner on the tree-stage database: tx_fail +2.73 ns, removal +0.84 ns, R15's tree stage +2.69 and +0.77 ns). scripts/power_units.tcl counts four trials, and the extra bench's run is now a run of the chip testbench

Review of the four-trial testbench
----------------------------------

The move from three to four trials gives the chip testbench (tb/gomelo_tb.sv), the power bench (tb/power/power_tb.sv) and scripts/power_ratios.sh their own four-trial constants. We reviewed that change against 73007d9, whose testbench equals that of release 1.2 (92d8e05), and took the rules it had to meet from the register table (Interface, Registers: TRIAL_ENABLE reset 0x000F over bits 3:0, ERASURES reset 0xC840 over bits 15:0). We read the release 1.2 bench through, every fail call, every expect_register and register step, each run's loops and guards and each guard on the case files, and found each check's new form. We also read the power bench, the source list and failure rules of the power script, the headers of the regenerated case files, and the timing figures that the bench types in (L_rx, the 226-cycle spacing and the 160 cycles of the key equation), which the specification still gives unchanged.

Nothing is imported from rtl/. The bench has no import, no include, no reference to gomelo_pkg and no hierarchical path into the DUT, and the power bench reaches the DUT only through $dumpvars on the whole instance. The new localparams (TRIALS 4, TRIAL_ENABLE_RESET and TRIAL_ENABLE_MASK 0x000F, ERASURES_RESET 0xC840, ERASURES_MASK 0xFFFF) equal the register table. The power bench is unchanged, and the gate-level source list of the power script holds the cell, clock gate, SRAM and pad models, the netlist and the two benches, with no RTL file. A Verilator lint of the two benches against an empty stand-in gomelo_chip, with no RTL file at all, passes, and without the stand-in the only error is the missing gomelo_chip.

We built the bench under review with Verilator 5.046 (-j 4, the flags of tb/bench.mk) on the RTL of 897917e and the case files of 7cfb404. All twenty runs of its run list pass: the twelve sign-off runs and the eight trial runs trial0_alone to trial3_alone and trial0_alone_workload to trial3_alone_workload. The worst latency is 533 core cycles in the decoding runs, 471 in throughput (codeword_cycles 300) and 352 in length_stop. Each new check was seen to fail on a bad input. Headers changed in copies of the case files give "trial_mask.hex must enable trials 1 and 3" (mask 0x5), "one_trial_erasures.hex must enable trial 3 alone" (trial 2), "one_trial.hex must enable trial 0 alone" (ERASURES 0x0C60) and "one_trial.hex needs 9 records" (8 records). Copies of the RTL with one change each fail the registers run as follows.

* ERASURES written through the three-trial mask 0x0FFF fails register steps 16, 17, 18 and 46, two trial_mask.hex words and the DECODED and FAILED counts. The idle, workload, one_trial_erasures and trial3_alone runs pass on it, because the reset value is still right.
* TRIAL_ENABLE written through 0x7 fails steps 11, 14, 15 and 45.
* ERASURES bit 13 set on every write fails the first write after rst_n, steps 18 and 46 and the frames of 40 edges.
* TRIAL_ENABLE bits 7:4 ORed into bits 3:0 fails steps 13 and 14. By our reading the release 1.2 writes (0xFFFF, 0x0000 and 0x000D) read back correctly on this copy, so the carried-over steps alone would pass it. That bench was not run on it.
* Trial 3 given 8 erasures instead of its field fails one_trial_erasures, trial3_alone, workload and registers.

The argument checks of the power script were run in a scratch copy, and an empty --runs list, a list naming workload or idle, a name given twice, a name with other characters than a to z, 0 to 9 and underscore, and an --activity run outside the list each fail before any tool starts. A bash test of the new job limit showed that every job's exit status (0, 3, 5, 124) is still returned after the job has been reaped, with at most the limit running. The power script itself was not run on a database, so no gate-level simulation or power figure comes from this review. The unit benches, tb/extra and sign-off were not run.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 10

   * - Run or scenario
     - Release 1.2 condition
     - New condition
     - Verdict
   * - every run, case files
     - record count present and within 256 records, header nibble 0xC, n at least 33, record within the vector memory
     - unchanged
     - same
   * - every run, the bench's own schedule
     - every "bench:" guard of the rx model, the reset model, the SPI master and play (CODE_LENGTH window, input rule against the drop flag, rx_sof in a reset window, n held, driver in step, release while leaving, reset near a last symbol, output end, release or decision, two frames, write in the past, gap too short)
     - unchanged
     - same
   * - every decoding run, tx
     - each symbol's tx_data and tx_fail as the file says, tx_valid high for n symbols, tx_sof on symbol 0 alone, tx_clk following rx_clk, tx idle and 0 between codewords
     - unchanged
     - same
   * - every decoding run, latency
     - tx_sof exactly L_rx(n) = n - floor(n/8) + 176 rx edges after the last symbol, no codeword due while another leaves
     - unchanged
     - same
   * - every run, SPI
     - spi_miso 0 between frames and outside the data bits
     - unchanged
     - same
   * - every run, counters
     - DECODED and FAILED as the model counts, and in the runs that ask for all, ABANDONED, OVERRUN and DISCARDED (bits 7:0)
     - unchanged
     - same
   * - every run, main
     - an unknown test name fails, watchdog at 600 us
     - unchanged, with the eight trial runs added to the known names
     - same
   * - throughput
     - codewords leave at most 300 core cycles apart at an rx period of 8.84 ns
     - unchanged
     - same
   * - idle
     - ERASURES reads its reset 0x0C60, then 30 us with tx idle, every counter 0 and STATUS 0
     - ERASURES reads 0xC840, the rest unchanged
     - same
   * - one_trial
     - one_trial.hex decoded as the file says, all counters
     - unchanged
     - same
   * - one_trial_erasures
     - one_trial_erasures.hex decoded as the file says with its header applied (trial 2 alone, ERASURES 0x0C60, so 12 erasures)
     - the regenerated file with trial 3 alone at ERASURES 0xC840 (12 erasures)
     - same
   * - one_trial, one_trial_erasures headers
     - no check
     - the header must enable trial 0 (trial 3) alone with ERASURES 0xC840
     - new
   * - shortened
     - codewords cut by rx_sof dropped and counted, the last record's n equal to CODE_LENGTH
     - unchanged
     - same
   * - uncorrectable
     - tx_fail on every symbol and the symbols as received where no trial decodes, with pauses inside codewords
     - unchanged
     - same
   * - resets, guards on traffic.hex
     - 12 records, header TRIAL_ENABLE 0x0007 and ERASURES 0x0C60 (the resets), n = 255
     - 12 records, header 0x000F and 0xC840, n = 255
     - same
   * - resets, datapath and pad resets
     - STATUS 0x0001 and CONTROL read back while a reset bit is set, DISCARDED, tx cut within the deadline, aborted CODE_LENGTH write leaves 0x00FF, ID 0x5253 in the frame as rst_n rises, rx_sof at the second edge ignored and at the third decoded
     - unchanged
     - same
   * - resets, sweep over the decision
     - TRIAL_ENABLE 0, DECODED never counts, FAILED does not count at the early offset, counts at the late one, either at the decision, then TRIAL_ENABLE back to reset (0x0007)
     - unchanged, back to 0x000F
     - same
   * - rx_stop
     - 6 records, record 1 leaving and decodable when rx_clk stops, tx_fail from the stop point and not before, ABANDONED
     - unchanged
     - same
   * - length_stop
     - records of 100 and 33 symbols, CODE_LENGTH reads 33 after two writes with rx_clk stopped, the codeword at 33 decodes
     - unchanged
     - same
   * - mbist
     - 5 records, MBIST 0x0001 and STATUS 0x0001 after the start, bits 15:2 clear while busy, 0x0002 at the end, STATUS 0 afterwards
     - unchanged
     - same
   * - registers, first write after rst_n
     - ERASURES 0x0A5A read back
     - unchanged
     - same
   * - registers, reset values
     - ID 0x5253, CONTROL 0, CODE_LENGTH 0x00FF, TRIAL_ENABLE 0x0007, MBIST 0, STATUS 0, counters 0
     - TRIAL_ENABLE 0x000F, the rest unchanged
     - same
   * - registers, TRIAL_ENABLE 0xFFFF
     - reads 0x0007 (bits 15:3 ignored)
     - reads 0x000F (bits 15:4 ignored)
     - same
   * - registers, TRIAL_ENABLE 0x0000
     - reads 0x0000
     - unchanged
     - same
   * - registers, TRIAL_ENABLE 0x000D
     - reads 0x0005 (bit 3 ignored, bit 1 clear)
     - reads 0x000D (bits 3, 2 and 0 stored, bit 1 clear)
     - same
   * - registers, TRIAL_ENABLE 0xFFF0 and 0x005A
     - no check
     - read 0x0000 and 0x000A, so no upper bit reaches bits 3:0
     - new
   * - registers, ERASURES 0xFFFF
     - reads 0x0FFF (bits 15:12 ignored, 11:0 stored)
     - reads 0xFFFF (every bit stored)
     - same
   * - registers, ERASURES 0x1234
     - reads 0x0234
     - reads 0x1234
     - same
   * - registers, ERASURES 0xEDCB
     - no check
     - reads 0xEDCB, the complement of 0x1234, so every bit is read back at 0 and at 1
     - new
   * - registers, other addresses
     - CODE_LENGTH below 33 ignored and upper byte dropped, CONTROL bits and STATUS under them, MBIST write of 0xFFFE, read-only registers unchanged and unused addresses 0 after writes of 0xFFFF (26 steps)
     - unchanged
     - same
   * - registers, final read-back
     - TRIAL_ENABLE 0x0005, ERASURES 0x0234, CODE_LENGTH 0x0064, CONTROL 0
     - TRIAL_ENABLE 0x000D, ERASURES 0x1234, the rest unchanged
     - same
   * - registers, frames of 40 edges
     - ERASURES 0x0F0F written and read back
     - unchanged
     - same
   * - registers, idle CORE_RESET pulses
     - DISCARDED unchanged by four pulses with nothing in flight
     - unchanged
     - same
   * - registers, TRIAL_ENABLE race
     - 3 decodable workload.hex records, a and c as the file says, b with tx_fail on every symbol and as received
     - unchanged
     - same
   * - registers, ERASURES race
     - one_trial.hex enables trial 0 alone with field 0, 3 records with 3 or more errors outside the 12 least reliable, field 0 raised to 12, B leaves differently, A and C as the file says
     - unchanged
     - same
   * - registers, erasure_config.hex
     - played with its header (0x0007, 0x04F8, trial 1 at 15), header not checked
     - played with its header (0x000F, 0x04F8, trial 1 at 15, trial 3 at 0), header not checked
     - same
   * - registers, trial_mask.hex
     - played with its header (0x0005, trials 0 and 2), header not checked
     - played with its header (0x000A, trials 1 and 3)
     - same
   * - registers, trial_mask.hex header
     - no check
     - the header must be 0x000A
     - new
   * - registers, single-trial rotation count
     - one_trial.hex holds 6 records
     - one_trial.hex holds 9 records, 3 (TRIALS - 1)
     - stricter
   * - registers, single-trial rotation
     - trials 1 and 2, each alone with ERASURES 0, decode three records each as trial 0 does
     - trials 1, 2 and 3
     - stricter
   * - trial runs
     - none
     - trialN_alone and trialN_alone_workload decoded as the files say, all counters, the header must enable trial N alone with ERASURES 0xC840
     - new
   * - power script, build and runs
     - gate-level bench without RTL files, every run exits 0 within 900 s with BENCH PASS last and no BENCH FAIL, %Error or %Fatal, an activity window and a power session without error
     - unchanged, with at most four simulations and four power sessions at once
     - same
   * - power script, limits
     - one_trial and one_trial_erasures at most 0.50 of workload, idle at most 0.15, 95% of pins annotated, parasitics on 95% of nets with every gap explained, no SRAM enable while idle
     - every run of --runs (by default the same two) at most 0.50, the rest unchanged
     - same
   * - power script, --runs
     - no option
     - an empty list, workload, idle, a name given twice or a name with other characters fails
     - new

The table counts 36 same, 2 stricter and 6 new, with nothing looser or removed. The findings are these.

* No release 1.2 check became looser. ERASURES had four ignored bits at three trials and has none now, so the read-back of 0xFFFF can only show missing bits, and a write path left at the three-trial mask 0x0FFF fails it (steps 16, 17, 18 and 46). Together with 0x1234, 0xEDCB shows a bit stuck at 1 anywhere. A write path that drops bits is still caught only by the registers run, as in release 1.2, because the other runs keep the reset value or, as idle does, send no traffic after writing it.
* trial_mask.hex now enables trials 1 and 3, so no run enables trials 0 and 2 together with 1 and 3 off, as the release 1.2 mask did. The comparator takes pairs 0 and 1 and 2 and 3, and each pair's case of the even trial alone still runs (one_trial, trial2_alone and trial 2 in the rotation), but not both at once with the final compare between them. We found no fault that only this mask would show, so it is noted and not counted as looser.
* --runs replaces the two default one-trial runs instead of adding to them. Read as written, with --runs "trial1_alone" the script holds trial 1 alone to the limit and passes without the trial 0 run or the trial 3 run at 12 erasures. The call among the own checks of make signoff gives no --runs, so sign-off runs the two defaults as in release 1.2. To avoid a narrower run by hand, the default runs could always be kept, with --runs adding to them.
* Nothing in the three reviewed files is still written for three trials. Verification, as committed in 897917e, still is: it gives one_trial_erasures as TRIAL_ENABLE 0004 with trial 2 at 12, the rotation as trials 1 and 2, the reliability_sums counts as 0, 6 and 12, and the power script's runs without --runs.

Runs moved into the chip testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second change followed 38c0ea2. The extra testbench (tb/extra/gomelo_extra_tb.sv) is deleted, and its one run reliability_sums is now a run of the chip testbench that reads tests/extra/reliability_sums.hex. Sign-off takes at most twelve bench runs, so length_stop became the end of the shortened run, and design.json lists reliability_sums in its place. The registers run also gained a test that runs trials 0 to 2 alone at 12 erasures on words of one_trial_erasures.hex.

We read the changed testbench and its diff against 38c0ea2 (design.json, signoff/gomelo.toml, tb/bench.mk, tb/gomelo_tb.sv), the extra testbench at release 1.2 (92d8e05) and at 38c0ea2, which differ only in the reset values of TRIAL_ENABLE and ERASURES, and the length_stop run of 38c0ea2. Against these we read the register table, "Writes that meet traffic" and "Resets" in the interface, the CODE_LENGTH offer and the sorter order in the specification, and the model's trial decoder, which takes the erasure count and no trial index. We built the changed testbench, the testbench of 38c0ea2 and the extra testbench of 38c0ea2 in a scratch folder with Verilator 5.046 (-j 4, the flags of tb/bench.mk), on the RTL and case files of a0573b9. All twenty runs of the new run list pass. The twelve sign-off runs take 2.8 s of CPU time together, shortened 0.35 s and registers 0.70 s. The shortened run now ends at 147 us and registers at 282 us, inside the 600 us watchdog. On a scratch copy of a0573b9 with the change applied, sign-off's design and bench checks pass (signoff run signoff/gomelo.toml --only design,bench: 14 of 14 and 17 of 17 items, bench_latency_cycles 533, bench_codeword_cycles 300).

Copies of the RTL with one change each were run on the old and the new testbench.

* recv_bank4 never captures the reliability byte (mutant 4 by hand). The new reliability_sums run and the extra testbench print the same eight failures, on records 4, 10, 16 and 22 (first "record 4 symbol 5: tx_data 0x09 tx_fail 0, expected 0xcb 0"). The new workload, shortened and registers runs pass on it.
* The register file offers a new n without waiting for the acknowledge. The new shortened run fails with "record 1: tx_valid low at symbol 0 of 33", as length_stop of 38c0ea2 does, and the shortened run of 38c0ea2 and the new registers run pass.
* Coefficient 14 of trial 2's locator left out of the scaling. The new registers run fails on word 10 of one_trial_erasures.hex (record 78 of the run), the one with two errors beside the erasures. The registers run of 38c0ea2 passes, as do the new workload, one_trial_erasures, trial2_alone and trial2_alone_workload runs.
* The same for other trials and coefficients. Trial 0 at coefficient 14 fails on word 1 alone, and trial 2 at 13 on words 6 and 10. Trial 1 at 13 fails on words 4 and 9, but also on two words of erasure_config.hex, where trial 1 has 15 erasures. Trial 0 at 12 fails on words 0, 1 and 2 and on a word of erasure_config.hex, where trial 0 has 8 erasures and can reach degree 12.

Copies of the case files were also run. reliability_sums.hex with the flag nibble of record 0 set to 2 passes the new run and fails the extra testbench ("record 0 has a bad header 0xc2ff0000"). With the nibble set to 1 both fail. one_trial_erasures.hex cut to its first eight words fails the registers run with "one_trial_erasures.hex has fewer than 2 words with 2 errors beside 12 erasures". An instrumented copy of each testbench printed the counts that length_stop expects at its end: DECODED 2 and every other counter 0 at 38c0ea2, and DECODED 17, OVERRUN 6 and the others 0 in the new shortened run.

.. list-table::
   :header-rows: 1
   :widths: 18 34 34 14

   * - Check
     - Before
     - After
     - Verdict
   * - reliability_sums, file load
     - 1 to 32 records, header nibble 0xC, flag nibble 0, n at least 33, record within the vector memory
     - up to 256 records, nibble 0xC, n at least 33, within memory, flag nibble read as the record's flags
     - looser (file only)
   * - reliability_sums, one n
     - every record has the n of record 0
     - no guard, and play writes CODE_LENGTH before a change of n
     - removed (file only)
   * - reliability_sums, configuration
     - header TRIAL_ENABLE and ERASURES written where they differ from reset, CODE_LENGTH if n is not 255, then 300 ns
     - configure writes where the shadow differs, and no rx_sof within 300 ns of a write
     - same
   * - reliability_sums, ID after rst_n
     - ID reads 0x5253 in the first frame
     - no read in this run (register step 0 and the resets run read it)
     - removed
   * - reliability_sums, input rule
     - every record accepted, a drop fails
     - acceptance must match flag bit 0, which is 0 on every record
     - same
   * - reliability_sums, tx
     - every symbol's tx_data and tx_fail, tx_valid for n symbols, tx_sof on symbol 0 alone, tx idle and 0 between codewords
     - unchanged
     - same
   * - reliability_sums, latency
     - tx_sof exactly L_rx(n) rx edges after the last symbol, a missing tx_sof fails
     - unchanged, and no codeword due while another leaves
     - same
   * - reliability_sums, count on tx
     - 24 of 24 codewords left on tx
     - every accepted codeword starts at its release edge, else a failure
     - same
   * - reliability_sums, tx_clk
     - no check
     - tx_clk follows rx_clk edge for edge
     - new
   * - reliability_sums, counters
     - DECODED, FAILED, OVERRUN 0
     - DECODED, FAILED, ABANDONED 0, OVERRUN 0, DISCARDED 0
     - stricter
   * - reliability_sums, SPI
     - spi_miso 0 between frames and outside the data bits
     - unchanged
     - same
   * - reliability_sums, watchdog
     - 200 us (the run ends at 75 us)
     - 600 us (the run ends at 74 us)
     - looser, no effect
   * - reliability_sums, in sign-off
     - extra bench, judged by coverage and mutants only, not at a release and not on netlists
     - a bench run, judged on the RTL, on both netlists, by coverage and mutants and at a release
     - stricter
   * - length_stop, file guard
     - shortened.hex holds records of 100 and 33 symbols
     - unchanged, over the records of shortened.hex, the only file loaded
     - same
   * - length_stop, starting state
     - power_up, CODE_LENGTH 255 from reset, counters 0, no previous codeword
     - wait_drained after shortened, CODE_LENGTH 255 from its last record, the previous codeword left on tx
     - same
   * - length_stop, n = 100
     - CODE_LENGTH written to 100, the codeword decodes with its exact latency
     - unchanged
     - same
   * - length_stop, writes while rx_clk is stopped
     - 226 and 33 written, CODE_LENGTH reads 33
     - unchanged
     - same
   * - length_stop, codeword at 33
     - sent 300 ns after the restart, decodes with its exact latency
     - unchanged
     - same
   * - length_stop, counters
     - DECODED 2, FAILED, ABANDONED, OVERRUN and DISCARDED 0
     - DECODED 17, OVERRUN 6, FAILED, ABANDONED and DISCARDED 0, counted on from the shortened records
     - stricter
   * - length_stop, verdict and figure
     - a run of its own, latency_cycles 352
     - the end of shortened, with its verdict and latency_cycles 533
     - removed (report only)
   * - registers, one_trial_erasures.hex header
     - no check
     - the file must enable trial 3 alone with 12 in bits 15:12 of ERASURES
     - new
   * - registers, words at 12 erasures
     - no check
     - each of trials 0 to 2 needs a decodable word with 0, 1 and 2 errors outside the 12 least reliable positions, a different one for each trial
     - new
   * - registers, trials 0 to 2 at 12 erasures
     - no check
     - ERASURES 0xCCCC and each trial alone decode three words exactly as the file gives for trial 3
     - new

The table counts 11 same, 3 stricter, 4 new, 2 looser and 3 removed. Of the looser and removed rows only the ID read concerns the chip, and it is still checked in the registers and resets runs. The findings are these.

* The new test at 12 erasures is correct. ERASURES 0xCCCC gives 12 in every field of the register table. The interface and the specification make the trials differ only in their erasure counts, and with one trial enabled select takes that trial's result, so the file's expectations for trial 3 alone hold for trial k alone. The model agrees, since its trial decoder takes no trial index. The testbench counts the errors beside the erasures with the specification's sorter order (a tie goes to the earlier symbol), and our own count of the file agrees. Trial 0 gets words 0, 2 and 1 of the file, trial 1 words 3, 4 and 9, and trial 2 words 5, 6 and 10. The ERASURES and TRIAL_ENABLE writes of each trial start after the last symbol of the trial before has been taken. Their frames take about 1.2 us each, well past the 20 core cycles in which that codeword samples the registers, and the next word waits 300 ns after the last write.
* reliability_sums lost its own file guards (flag nibble 0 and one n), so the verification page's "the same or stricter checks" is not exact for it. A flag nibble of 2 now passes, as shown above. tb/extra/make_extra_cases.py writes flag nibble 0 and refuses a plan that breaks the input rule, and with these words at n = 255 and no gap a drop flag still fails the run, so only a file edited by hand could pass with wrong flags. We count this as minor. The page could state the difference, or the run could require flag nibble 0.
* length_stop no longer starts from power_up, but the case still starts from the state it needs. The rx side holds 255 before the n = 100 write, as after reset, because the last record of shortened.hex is 255 symbols long. The offer's acknowledge has long returned, and the previous codeword has left tx, so both input rules hold for the codeword at 100 with a wide margin. The counters now start from DECODED 15 and OVERRUN 6, so by our reading a counter that the rx_clk stop or the CODE_LENGTH writes cleared would now show, where the old run expected zeros. The run has no verdict line of its own, and it is not reached when shortened stops after 12 failures. The latency figure of the codeword at 33 is no longer printed. No check is lost with this.
* The 12-erasure test writes the same count to every field, so it cannot show a trial that reads another trial's field. By our reading the different counts of workload.hex and erasure_config.hex would show it, but we ran no copy of the RTL with such a fault. Its header check asks for exactly 0xC in bits 15:12, although 13 to 15 act as 12, which only narrows the files it accepts.
* Not run were gate-level simulation, coverage and mutants of sign-off, the power script and the unit benches. The failures on mutated RTL above come from our own copies, not from sign-off's mutated design.

After this review the reliability_sums run got its four checks back: every record must carry flag nibble 0 and the n of record 0, ID is read after rst_n, and the run has a watchdog of 200 us. Each was seen to fail once, on a file with a bad header, a file with a 254-symbol record, an RTL copy with another chip ID and a bench copy with a 50 us watchdog (verification plan, Reliability sums). That fix was not reviewed again in this way.
