Interface
=========

Gomelo-RSD decodes CCSDS RS(255,239) codewords that arrive on the rx port with a 3-bit reliability per symbol, and sends the corrected codewords out on the tx port at a constant latency. Software configures and observes the chip over the SPI port. This page gives everything that can be seen at the pads and in the registers, with the numbers that a testbench needs.

Pads
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Side
     - Timing
   * - core_clk
     - in
     - 1
     - N
     - core clock, 133 MHz (7.518 ns)
   * - rst_n
     - in
     - 1
     - N
     - asynchronous, active low
   * - spi_sck, spi_csn, spi_mosi
     - in
     - 1 each
     - N
     - spi_clk (spi_sck, 20 MHz), 20 ns, spi_mosi from falling spi_sck
   * - spi_miso
     - out
     - 1
     - N
     - spi_clk, 20 ns
   * - rx_clk
     - in
     - 1
     - W
     - rx clock from the demodulator, 100 MHz
   * - rx_valid, rx_sof, rx_data, rx_rel
     - in
     - 1, 1, 8, 3
     - W
     - rx_clk, 4.5 ns
   * - tx_clk
     - out
     - 1
     - E
     - rx_clk forwarded
   * - tx_valid, tx_sof, tx_data, tx_fail
     - out
     - 1, 1, 8, 1
     - E
     - tx_clk, 4.0 ns, 10 pF
   * - test_mode, scan_en
     - in
     - 1 each
     - S
     - static in functional use (both 0)
   * - scan_in, scan_out
     - in, out
     - 4 each
     - S
     - scan shift at 25 MHz

The three input clocks are asynchronous to each other. In scan shift the tester drives core_clk, rx_clk and spi_sck with one 25 MHz clock, holds test_mode and scan_en high, and shifts four chains from scan_in[k] to scan_out[k]. In functional use scan_out carries the chains' last flops and has no meaning.

Receive port
------------

A symbol is taken at a rising edge of rx_clk when rx_valid is high. rx_data is the symbol in the CCSDS dual basis, and rx_rel its reliability (0 is the least reliable, 7 the most). A codeword is n symbols, the first with rx_sof high. n is the value of CODE_LENGTH that the rx side holds when the codeword's rx_sof is taken (see Register write timing below). Symbols of one codeword may have gaps of rx_valid low between them. Symbols with rx_valid high outside a codeword are ignored, as is rx_sof with rx_valid low.

The decoder needs a codeword's last symbol at least 300 core cycles after the previous one, which the rx side checks in rx cycles. A codeword is accepted when, at its last symbol,

* its last symbol comes at least 226 rx cycles after the last symbol of the previous accepted codeword, and
* its release (below) comes no earlier than the previous accepted codeword's release plus that codeword's n.

Otherwise the codeword is dropped whole and counted in OVERRUN. An rx_sof that arrives before the current codeword's n-th symbol cuts that codeword short, which is dropped and counted the same way, and starts a new codeword. An rx_sof in the place of the n-th symbol cuts the codeword short too. A dropped codeword never appears on tx, and the codewords before and after it are decoded normally. At n = 255 back to back (gap 0) the first rule always holds. After an n change from a long to a short codeword the second rule needs a gap of about L_rx(255) - L_rx(n_new) + 255 - n_new rx cycles.

Transmit port
-------------

tx_clk is rx_clk forwarded through the chip and runs whenever rx_clk runs, resets included. tx_valid, tx_sof, tx_data and tx_fail are launched on the rising edge of rx_clk and are sampled by the frame processor on the next rising edge of tx_clk. A codeword leaves as n symbols on n consecutive cycles, with tx_sof on the first, in the order they arrived. tx_data is the corrected symbol in the dual basis. tx_fail is high on every symbol of a codeword that no trial could decode, whose symbols then leave exactly as received, and on the symbols of an abandoned codeword from the point of abandonment on (below). While tx_valid is low, tx_sof, tx_data and tx_fail are 0.

Latency
~~~~~~~

If the last symbol of an accepted codeword is taken at rx_clk edge E, the codeword's first symbol (tx_sof high) is sampled by the frame processor at tx_clk edge E + L_rx(n), with

    L_rx(n) = n - floor(n / 8) + 176 rx cycles.

This holds exactly for every accepted codeword and for rx_clk periods from 8.84 ns to 10 ns (rx-to-core period ratios 1.176 to 1.33). For n = 255, L_rx = 400 rx cycles, which is 4.0 us or 532 core cycles at 100 MHz, against the limit of 640 core cycles. The derivation, and the proof that decoding has ended by then for every n, is in the specification.

Abandoned output
~~~~~~~~~~~~~~~~

The two error banks are shared by alternate codewords, so the output of codeword N has to finish reading its error bank before the Chien-Forney stage of codeword N+2 starts. That always holds while rx_clk runs, at any period from 8.84 to 10 ns. If rx_clk stops while N is leaving and N+2 has already arrived, N's output is abandoned when N+2's Chien-Forney stage must start: ABANDONED counts up, and N's symbols from the point of abandonment on leave uncorrected, with tx_fail high, when rx_clk runs again. Symbols before the point of abandonment leave corrected, and where the point falls is free. Codewords N+1 and N+2 are not affected.

SPI port
--------

The SPI port is mode 0: spi_csn low frames a transfer, spi_mosi is sampled on rising spi_sck edges, and spi_miso changes after rising edges. The master changes spi_mosi after falling edges, and each bit must settle within 20 ns of the falling edge, which at 20 MHz is 5 ns before the rising edge that samples it. The first bit must settle at least 5 ns before the first rising edge. Each frame starts with a header byte, most significant bit first: bit 7 is 1 for a read and 0 for a write, bits 6 to 0 are the register address.

* A write frame sends 16 data bits after the header, most significant first. The write happens after the 24th rising edge. Further edges until CSN rises are ignored. A frame with fewer than 24 edges writes nothing.
* A read frame has a turnaround byte after the header (8 edges, MOSI ignored), then 16 data bits. The chip drives data bit 15 after the 16th rising edge and the next bits after the following edges, so that the master samples bit 15 at the 17th rising edge and bit 0 at the 32nd. The value read is the register's value a few core cycles after the header's 8th edge.
* spi_miso is 0 outside the data bits of a read. A read or write of an unused address returns 0 and changes nothing.

spi_csn high resets the frame logic asynchronously and aborts a partial frame. It must fall at least 20 ns before the first rising spi_sck edge of a frame, and stay high for at least 100 ns between frames. spi_sck may run only while spi_csn is low.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and are ignored on writes. The register file is reset by rst_n only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5253
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - bit 0 CORE_RESET, bit 1 LINK_RESET
   * - 0x02
     - CODE_LENGTH
     - RW
     - 0x00FF
     - bits 7:0 codeword length n; a write of a value below 33 is ignored
   * - 0x03
     - TRIAL_ENABLE
     - RW
     - 0x000F
     - bits 3:0, bit k enables trial k (k = 0 to 3)
   * - 0x04
     - ERASURES
     - RW
     - 0xC840
     - bits 4k+3:4k, the number of erased positions of trial k (k = 0 to 3); 13 to 15 act as 12
   * - 0x05
     - MBIST
     - RW
     - 0x0000
     - write bit 0 = 1 to start; read bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bits 15:8 failing macro
   * - 0x06
     - STATUS
     - RO
     - 0x0001
     - bit 0 datapath in reset
   * - 0x08
     - DECODED
     - RO
     - 0x0000
     - codewords decided with a winning trial
   * - 0x09
     - FAILED
     - RO
     - 0x0000
     - codewords that no trial decoded
   * - 0x0A
     - ABANDONED
     - RO
     - 0x0000
     - outputs abandoned
   * - 0x0B
     - OVERRUN
     - RO
     - 0x0000
     - bits 7:0, codewords dropped by the input rule
   * - 0x0C
     - DISCARDED
     - RO
     - 0x0000
     - bits 7:0, codewords discarded by a datapath reset

The chip has four trials. TRIAL_ENABLE bits 15:4 read 0 and ignore writes, and every bit of ERASURES can be written and read back. By default the trials erase 0, 4, 8 and 12 positions. Counters count up by one per event and wrap. OVERRUN and DISCARDED show an event within 400 ns of running rx_clk. DECODED and FAILED count at the select decision of each codeword, between 160 + n core cycles after the codeword's last symbol and 200 + n core cycles after the third rising rx_clk edge that follows it. The MBIST failing-macro bits are recv_bank0 to recv_bank5 in bits 8 to 13 and error_bank0 and error_bank1 in bits 14 and 15. STATUS bit 0 reads 1 during the first core cycles after rst_n, while CONTROL holds a reset bit, and while MBIST runs, and for up to four core cycles after BUSY clears while the reset release passes through the synchronizers.

Resets
------

rst_n resets the whole chip. rst_n must stay low for at least 10 ns. The core and rx_clk logic leave reset through reset synchronizers: an rx_sof taken at the first or second rising rx_clk edge after rst_n rises is ignored with its codeword, and one at the third edge or later is accepted. An SPI frame may start once rst_n is high.

CORE_RESET resets the decoder datapath and LINK_RESET the rx_clk logic. Because a codeword must never be separated from its release stamp, each of them also flushes the other side: while either bit is 1, every codeword in the chip is discarded (received, partial, being decoded, waiting for release or leaving on tx), both link FIFOs are emptied, all release stamps are cleared, the rx port ignores its inputs and tx_valid is low from the first rising rx_clk edge after the reset takes hold. The tx outputs are cleared at a rising rx_clk edge, never between edges, so a symbol launched before rx_clk stopped is still taken at the first edge after the restart. A codeword cut off on tx simply ends. DISCARDED counts each codeword whose rx_sof was taken at least one rx_clk edge before the reset took hold and whose last symbol had not left on tx. Codewords discarded by a reset made while rx_clk is stopped are counted once rx_clk runs again. The register file, the SPI port and the counters keep their state.

After a datapath reset the input rule starts afresh: the first accepted codeword has no previous one to be compared with. When the bit is written back to 0, the rx port accepts the first rx_sof that comes at least 200 ns after the rising spi_sck edge that samples the last data bit of that write. An rx_sof earlier than that may be accepted or ignored. Where rx_clk is stopped when the bit is cleared, the rx_sof must also come at the third rising rx_clk edge after the restart or later. tx restarts with the tx_sof of the first codeword accepted after the reset.

Writes that meet traffic
------------------------

* CODE_LENGTH applies to every codeword whose rx_sof comes at least 300 ns after the rising spi_sck edge that samples the write's last data bit, counting only time in which rx_clk runs. A codeword whose rx_sof falls inside that window gets either the old or the new n, and the same n on every side of the chip. Writes made while rx_clk is stopped are not lost: the last of them applies to every codeword whose rx_sof comes at least 300 ns after rx_clk restarts. A codeword whose rx_sof comes within those 300 ns gets the n in force before the stop or any value written during it.
* TRIAL_ENABLE and ERASURES are sampled once per codeword when its key-equation stage starts, at most 20 core cycles after the third rising rx_clk edge that follows its last symbol, and travel with it to the select decision. A write takes effect within 150 ns of its last data edge and never changes a codeword that has already been sampled.
* A write of CONTROL takes effect within 150 ns of its last data edge, as above.
* Counter reads race their own updates: a read returns the value before or after an update that falls in the same core cycle, never a mixture.

Memory BIST
-----------

Writing MBIST bit 0 = 1 starts March C- on all eight memories at once (ignored while BUSY). The start takes effect within 150 ns of its last data edge. The run first holds the datapath in reset as CORE_RESET does, discarding and counting codewords in flight, then takes the memories over through their BIST ports, and finally releases the datapath. After the run the rx port accepts the first rx_sof that comes at least 200 ns after BUSY clears and, where rx_clk is stopped then, at the third rising rx_clk edge after the restart or later. BUSY is 1 from the write until the datapath is released. DONE is set at the end of the run and cleared at the next start, FAIL is set when any macro failed, and bits 15:8 name the failing macros. A run takes about 10 x 256 core cycles plus a few tens, about 20 us.
