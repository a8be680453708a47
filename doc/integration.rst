Integration notes
=================

Gomelo-RSD is a complete chip of 1,911 x 2,302 um in IHP SG13G2, with one ring of 64 pads and a 70 um bond pad on the outside of each. Codewords arrive from the demodulator FPGA on the west side and leave for the frame processor on the east side. Clock, reset and SPI enter from the north, and the test pins are on the south. The interface specification defines the ports and registers, and here we add what the package, the board and chip integration need to build the chip into a system.

The layout, timing, power and test figures come from run R19 (runs/r19_signoff.rst), unless a figure names another source. R19 is release 2.0 with its core ring mended: the VDD and VSS rings are 5 um apart, as the kit's recommended rule TM2.bR asks, where release 2.0's run R17 had them 3 um apart. Sign-off of R19 gives SIGNOFF PASS, with all 28 checks that it ran passed, and ``signoff run --release`` on it gives SIGNOFF PASS with 30 passed. One of the project's own targets, the one-trial power ratio, is missed, so the chip is not signed off, and the miss is listed at the end. The hand-off views of R19 were written by make signoff from its build folder; runs/r17_views.rst describes the views and how they are read back.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin (pad)
     - Clock
     - Rate
     - Source
     - Setup uncertainty assumed
   * - core_clk (8)
     - core clock
     - 133 MHz (7.518 ns)
     - oscillator on the board
     - 0.2 ns
   * - rx_clk (55)
     - receive clock
     - 100 MHz (10 ns), 113 MHz (8.84 ns) at most
     - demodulator FPGA, with rx data
     - 0.3 ns
   * - spi_sck (4)
     - SPI clock
     - 20 MHz (50 ns) at most
     - SPI master, only while spi_csn is low
     - 1.0 ns
   * - tx_clk (26), output
     - forwarded clock
     - as rx_clk
     - rx_clk through the chip
     - 0.3 ns

The three input clocks are asynchronous to each other, and the chip makes no assumption about their phases. The hold uncertainty is 0.05 ns on every clock, and a 50% duty cycle is assumed. The latency and throughput of the interface specification hold for rx_clk periods from 8.84 to 10 ns.

core_clk must run for any register access, because the register file and the MBIST controller are in the core domain. rx_clk may stop, and tx_clk stops with it. The interface specification says what happens to a codeword that is leaving at that moment.

tx_clk is rx_clk taken through its own branch of the rx_clk tree to an output pad of the same type as the tx data pads. In R19's sign-off timing, tx_clk rises at its pin 2.36 to 2.64 ns (fast corner), 3.45 to 3.86 ns (typical) and 5.68 to 6.35 ns (slow) after the rx_clk edge, with 10 pF on tx_clk. These delays include that of the sg13g2_buf_4 which models the board's rx_clk driver. Each range runs from the early to the late delay with the 5% derates of sign-off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it resets
     - Release
   * - rst_n (pad 2)
     - board, active low
     - the whole chip, the registers and counters included
     - through a two-flop synchronizer in each clock domain
   * - CORE_RESET, LINK_RESET
     - CONTROL register bits 0 and 1
     - both datapaths, whichever bit is set
     - when the bit is written back to 0
   * - MBIST run
     - MBIST register bit 0
     - both datapaths, as CORE_RESET
     - when BUSY clears
   * - SPI frame reset
     - spi_csn high (pad 3)
     - the SPI frame logic, so a partial frame is aborted
     - when spi_csn falls

rst_n is asserted asynchronously, and each domain leaves reset on the second edge of its own clock after rst_n rises. core_clk and rx_clk must therefore run for the chip to leave reset. An rx_sof at the first or second rising rx_clk edge after rst_n rises is ignored with its codeword, and one at the third edge or later is accepted. An SPI frame may start as soon as rst_n is high. The shortest low time of rst_n is given in the Resets section of the interface specification. The testbench holds rst_n low for about 120 ns with the clocks running, and that is the only pulse that has been simulated.

CORE_RESET and LINK_RESET each reset both the decoder datapath and the rx_clk logic, because a codeword must never be separated from its release stamp. While either bit is 1, every codeword in the chip is discarded and the rx port ignores its inputs. tx_valid is low from the first rising rx_clk edge after the reset takes hold. The tx outputs change only at rising rx_clk edges, never between edges, so a symbol launched before rx_clk stopped is still taken at the first edge after the restart. The register file, the SPI port and the counters keep their state. A write of CONTROL takes effect within 150 ns of its last data edge. The Resets section of the interface specification says which codewords DISCARDED counts and when the rx port accepts an rx_sof again after the bit is cleared, with rx_clk running or stopped.

With test_mode high, rst_n drives every asynchronous reset directly, past the synchronizers and past spi_csn, so that the synchronizer flops can sit in the scan chains.

Port timing at the pins
-----------------------

The board times each port against its own clock at the chip's pins. The budgets below are those of the constraints of the func and mbist modes, which have the same port timing. Every output is loaded with 10 pF, and every input is modelled as driven by a sg13g2_buf_4 cell. All signal pads are the kit's 3.3 V cells (sg13g2_IOPadIn for inputs, sg13g2_IOPadOut16mA for outputs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference at the pins
     - Budget
     - R19 sign-off, or scripts/port_slack.tcl where named
   * - rx_valid, rx_sof, rx_data[7:0], rx_rel[2:0]
     - rising rx_clk
     - each input changes no earlier than a rising edge and settles at most 4.5 ns after it, for the next edge to sample
     - setup slack 1.51 ns (slow), hold slack +0.336 ns (slow), +0.207 ns (typical), +0.128 ns (fast, hold from scripts/port_slack.tcl)
   * - tx_valid, tx_sof, tx_data[7:0], tx_fail
     - rising tx_clk
     - each output changes no earlier than the tx_clk edge that launches it and settles at least 4.0 ns before the next one, which the frame processor samples
     - setup slack 0.856 ns (slow), 2.313 ns (typical), 3.111 ns (fast), hold slack +0.861 ns (slow), +0.334 ns (typical), +0.095 ns (fast)
   * - spi_mosi
     - falling spi_sck
     - changes no earlier than a falling edge and settles at most 20 ns after it, 5 ns before the rising edge that samples it
     - setup slack 2.48 ns (slow), hold slack +25.12 ns (fast, from scripts/port_slack.tcl, below)
   * - spi_csn
     - rising spi_sck
     - falls at least 20 ns before the first rising edge of a frame
     - recovery slack 16.9 ns (slow, scripts/port_slack.tcl), removal slack +0.23 ns (fast)
   * - spi_miso
     - rising spi_sck
     - changes no earlier than a rising edge and settles at least 20 ns before the next one
     - setup slack 22.6 ns (slow), hold slack +1.95 ns (fast, scripts/port_slack.tcl)
   * - rst_n
     - none (asynchronous)
     - only its wire delay is bounded, 7.5 ns
     - met, recovery slack 4.92 ns (slow, scripts/port_slack.tcl)
   * - test_mode, scan_en
     - none
     - held at 0 in functional use
     -

Each tx output passes through a delay cell (sg13g2_dlygate4sd3_1) in front of its pad, which holds it after the tx_clk edge. At the fast corner the earliest of them, tx_data[1], changes about 106 ps after tx_clk rises at the pins in R19. After the 50 ps of hold uncertainty and the 39 ps that sign-off credits back for the clock path that both edges share, that leaves +0.095 ns of hold slack. A frame processor that needs a longer hold time at its pins must get it from the board (for example a tx_clk trace a little shorter than the data traces).

A mode 0 SPI master changes MOSI after the falling spi_sck edge, so the MOSI budget counts from that edge. Sign-off of R19 times spi_mosi with this budget, and scripts/port_slack.tcl times it on R19's final database as well, in one OpenROAD session per corner. Each session reads the func constraints, sign-off's extracted parasitics of that corner and the kit's Liberty views of the cells, pads and SRAMs, and it times with propagated clocks and on-chip variation as sign-off does. The script takes the corner, the database and the SPEF from the variables CORNER, ODB and SPEF, and the port from PORT (spi_mosi by default).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - slow
     - +2.456 ns
     - +25.342 ns
   * - typical
     - +3.038 ns
     - +25.195 ns
   * - fast
     - +3.375 ns
     - +25.118 ns

The worst setup path ends at u_core.u_spi.shift_in[0] at every corner, and the worst hold path at u_core.u_spi.shift_in[0] (slow) or u_core.u_spi.request_address[0] (typical and fast). Both pass through the pad and a hold delay cell (hold24772, sg13g2_dlygate4sd3_1, 0.78 ns on the setup path at the slow corner). At the slow corner the chip needs MOSI at its pin 2.54 ns before the rising edge, so a master that meets the 20 ns budget at a 50% duty cycle is inside what R19 shows. Sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3) rather than the kit's (0.1.4), and its own setup slacks on spi_mosi are 11 to 20 ps larger (+2.476, +3.053 and +3.386 ns). The other figures that the port table takes from scripts/port_slack.tcl rest on the kit's Liberty in the same way.

Supplies and IR drop
--------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal, corners timed
     - Pads
     - Feeds
   * - VDD
     - 1.2 V, 1.08 to 1.32 V
     - 7, 11, 14, 16, 34, 47
     - core cells, SRAMs, core side of the pad cells
   * - VSS
     - 0 V
     - 1, 9, 13, 18, 45, 64
     - as VDD
   * - IOVDD
     - 3.3 V, 3.0 to 3.6 V
     - 10, 15, 19, 46, 63
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 12, 17, 25, 33, 48
     - as IOVDD

The six core VDD and six core VSS pads are spread over all four sides and join a core ring on TopMetal1 and TopMetal2 around the core. The I/O supplies run in the pad ring, joined by abutment. The drop figure below assumes that all six VDD and all six VSS pads are bonded.

Sign-off of R19 gives 68.0 mW in total at the typical corner on the full-load workload, 34.8 mW of it in the pad cells with their 10 pF loads and 4.4 mW in the SRAMs. The SRAM figure rests on the kit's Liberty views and is an estimate. Sign-off does not split the power by supply net, so no current per pad is given.

Sign-off's static IR check on R19 gives 3.68 mV (0.31%) on VDD and 3.81 mV (0.32%) on VSS at the full-load workload, against the specification's limit of 2% at 1.25 times full load, which is 1.6% at the workload. The analysis feeds each net only at the TopMetal2 pin shapes of its six pads, with ideal supplies there, and leaves out the pads' own current. IOVDD and IOVSS were not analysed. The figure covers the die from the pads inward, so the package, the bond wires and the board need their own share of the supply budget, since their drops add to the die's.

Monitor keep-out
----------------

A 350 um square at the north-east corner of the core is left empty for the temperature and total-dose monitor that is added at assembly.

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - lower left
     - 1,190.80
     - 1,577.80
   * - upper right (the core's corner)
     - 1,540.80
     - 1,927.80

Coordinates are from the lower-left corner of the die. The square's east edge is 370.20 um and its north edge 374.20 um from the die edges.

The floorplan puts a hard placement blockage and a routing obstruction on every routing layer from Metal1 to TopMetal2 over the square, and no rows in it. The floorplan check (scripts/check_floorplan.py) found the following on R19's final database:

* no instance overlaps the square, which covers logic, tap, fill and antenna cells,
* no routed wire of a signal net and no shape of a supply net (straps, rails, rings) overlaps it,
* no row overlaps it,
* the placement blockage and the obstructions on every routing layer are present.

When the GDS is finished (scripts/finish_gds.py), the script stops if any shape of the routed GDS other than the die outline lies in the square, and it keeps the density fill out of the square and out of a margin of one fill spacing around it. The filled GDS is not searched again. Sign-off DRC, the density rules included, passed on R19's filled GDS with the square empty.

The core ring, 5 um outside the core on TopMetal1 and TopMetal2, passes north and east of the square and is the nearest supply. The TopMetal1 straps of the grid stop at the square's south edge and the TopMetal2 straps at its west edge. Only supply pads face the square (pads 10 to 14 on the north side and 15 to 19 on the east side). The chip gives the monitor no connection, and its supply and signal wiring is added at assembly.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Signal wiring in R19
   * - Metal1
     - cell pins and the rails of the rows
     - 0 mm
   * - Metal2 to Metal5
     - signals, Metal5 also the bank straps of the grid
     - 665.1, 769.2, 682.8 and 227.3 mm
   * - TopMetal1
     - signals between the vertical straps, vertical straps, core ring
     - 29.6 mm
   * - TopMetal2
     - power only: horizontal straps, core ring, supply pins
     - none

The SRAMs block Metal1 to Metal4 over their area. Each signal port is a TopMetal1 shape on its bond pad, and each supply port is a TopMetal2 shape on its bond pad. The bond pads (bondpad_70x70) cover Metal2 to TopMetal2. Density fill is added to every layer in the finished GDS, outside the pads, the SRAMs and the monitor keep-out, and on Metal1 also outside the logic cells.

Test hand-off
-------------

Scan
~~~~

Every flop of the chip is a scan flop (sg13g2_sdfrbpq_1, 5,819 of them) in one of four chains. The chains run from scan_in[k] to scan_out[k] on the south side. scan_in[0] to scan_in[3] are pads 44 down to 41, test_mode is pad 40 and scan_en pad 39, and scan_out[0] to scan_out[3] are pads 38 down to 35. The SRAMs are not in the chains, and MBIST tests them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional use
     - Shift
     - Capture
   * - test_mode
     - 0
     - 1
     - 1
   * - scan_en
     - 0
     - 1
     - 0
   * - core_clk, rx_clk, spi_sck
     - own clocks
     - one 25 MHz tester clock on all three
     - one pulse (see below)
   * - rst_n
     - reset
     - 1
     - 1, or 0 to reset every flop directly
   * - spi_csn
     - frame select
     - any level, since it resets nothing in test mode
     - as the pattern sets it

With scan_en high every clock gate is transparent, so every flop is clocked in shift. A shift cycle works as follows. The tester changes scan_in at most 20 ns after a rising edge of the shift clock, the flops take it at the next rising edge, and scan_out is valid from 20 ns before that edge until it. Inputs change and outputs are strobed at the falling edge in our own simulation. The lockup latches add no shift cycle, so a chain of N flops delays scan_in by exactly N rising edges. The chains hold 1,455, 1,455, 1,455 and 1,454 flops, so a load takes 1,455 shift cycles. The last flop of a chain drives scan_out directly, so its bit is on the pin before the first shift edge of an unload.

A capture is one rising edge with scan_en low, after which scan_en goes high again for the unload. The clock gates then follow their functional enables, which come from scan flops, so the ATPG model must include the gate cells (sg13g2_slgcp_1). Capture has no timing mode of its own in the constraints, and no capture has been simulated. The paths between the three clock domains have no hold check in any mode. A capture that pulses two domains together may therefore take unreliable values across the crossings, and the pattern generator should pulse one clock per capture or treat flops that capture from another domain as unknown. The SRAM outputs reach the capture registers in the chains and are unknown to ATPG unless the macros are modelled. No patterns and no fault coverage have been produced.

Where a chain passes from one clock to another it goes through a lockup latch (sg13g2_dllrq_1), which is clocked by the launching flop's clock and passes the bit while that clock is low. R19 has seven of them, and chain 2 has none. The tables below are generated by scripts/scan_report.py from R19's final database and the chain listing that the stitch wrote. The script traces each chain in the netlist from the scan_in pad through the scan inputs and outputs of the flops and latches (and any buffer or delay cell that repair put in between) to the scan_out pad, and it fails when the trace and the listing differ in order, clock or length, when a clock change has no latch, or when a scan flop is left out. The clock is named by its pin.

.. Generated by scripts/scan_report.py from 6_final.odb and scan_chains.tsv

=====  ==========  ===========  =====  ==============  =========================================================================  =========================================================================
Chain  Scan in     Scan out     Flops  Lockup latches  First flop                                                                 Last flop
=====  ==========  ===========  =====  ==============  =========================================================================  =========================================================================
0      scan_in[0]  scan_out[0]  1455   3               ``u_core.u_banks.error_bank0.g_data[0].g_written.data_byte[2]$_DFF_PN0_``  ``u_core.u_banks.error_bank0.g_capture[3].read_byte[1]$_DFF_PN0_``
1      scan_in[1]  scan_out[1]  1455   2               ``u_core.u_banks.error_bank1.g_capture[0].read_byte[5]$_DFF_PN0_``         ``u_core.u_banks.error_bank1.g_capture[3].read_byte[3]$_DFF_PN0_``
2      scan_in[2]  scan_out[2]  1455   0               ``u_core.u_output.queue_bank[1][2]$_DFFE_PP_``                             ``u_core.u_banks.error_bank1.g_data[3].g_written.data_byte[3]$_DFF_PN0_``
3      scan_in[3]  scan_out[3]  1454   2               ``u_core.u_output.g_skid[22].entry[2]$_DFF_P_``                            ``u_core.trial[3].u_trial.u_chien_forney.error_value[6]$_DFF_PN0_``
=====  ==========  ===========  =====  ==============  =========================================================================  =========================================================================

=====  ===============  ==========  ========  ======  ======  ===================================================================
Chain  Latch            From clock  To clock  x (um)  y (um)  After flop
=====  ===============  ==========  ========  ======  ======  ===================================================================
0      scan_lockup_0_0  core_clk    rx_clk    573.6   1540.3  ``u_core.trial[0].u_trial.u_key_equation.window[14][7]$_SDFF_PP0_``
0      scan_lockup_0_1  rx_clk      spi_sck   600.5   1600.8  ``u_core.u_rx_fifo.write_gray[0]$_DFF_PN0_``
0      scan_lockup_0_2  spi_sck     core_clk  710.4   1736.9  ``u_core.u_spi.request_address[3]$_DFFE_PN0P_``
1      scan_lockup_1_0  core_clk    spi_sck   758.9   1782.3  ``u_core.trial[2].u_trial.u_key_equation.window[4][6]$_SDFF_PP0_``
1      scan_lockup_1_1  spi_sck     core_clk  759.4   1823.8  ``u_core.u_spi.edge_count[2]$_DFFE_PN0P_``
3      scan_lockup_3_0  core_clk    rx_clk    1450.6  712.5   ``u_core.trial[3].u_trial.u_chien_forney.omega_term[0][3]$_DFF_P_``
3      scan_lockup_3_1  rx_clk      core_clk  1478.4  516.0   ``u_core.u_tx_link.tx_data[1]$_DFF_PN0_``
=====  ===============  ==========  ========  ======  ======  ===================================================================

The full flop order, one line per flop in shift order from scan_in with its position, clock and location, is written for the hand-off by::

   openroad -no_init -no_splash -exit -python scripts/scan_report.py 6_final.odb \
     --chains scan_chains.tsv --out scan_order.tsv --rst scan_tables.rst

The instance names are those of the database. In the Verilog netlist they appear as escaped identifiers, without the backslashes before the brackets.

The evidence is the scan shift simulation (scripts/scan_shift.sh) of R19's final netlist in Icarus. It shifts a pattern and a walking one through all four chains at 25 MHz, with test_mode and scan_en high and the three clock pins driven together, and measures each chain's length at scan_out. The check ran inside R19's ``make signoff`` with the chain listing beside the netlist, and it passed with the four lengths above in 1,496 shift cycles. The shift mode is also timed in R19's sign-off at all three corners, with at least 3.51 ns of setup and recovery slack at the slow corner and at least +0.015 ns of hold slack at the fast corner (+0.095 ns on the tx outputs), as in the functional mode. The four-state reset check of R19 shows every control output, scan_out included, known after reset.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all eight SRAMs at once through their BIST ports, with all-zero and all-one words. It is started and read over SPI, and it needs core_clk. The steps are these.

#. Write 0x0001 to MBIST (address 0x05). The write frame is the header byte 0x05 and the data 0x0001. A start while BUSY is set is ignored.
#. From then on MBIST reads 0x0001 (BUSY) and STATUS (address 0x06) reads 0x0001. The start takes effect within 150 ns of the write's last data edge. The run holds both datapaths in reset as CORE_RESET does, so codewords in flight are discarded and counted in DISCARDED and the rx port ignores its inputs. tx_valid is low from the first rising rx_clk edge after the reset takes hold.
#. Read MBIST until BUSY is 0. The run then reads 0x0002 (DONE) when every macro passed. When a macro failed, FAIL (bit 2) is set and bits 15:8 name the failing macros, as in the table below.
#. STATUS reads 0 again within four core cycles after BUSY clears. The rx port then accepts the first rx_sof that comes at least 200 ns after BUSY clears and, where rx_clk is stopped then, at the third rising rx_clk edge after the restart or later. DONE, FAIL and the macro bits stay until the next start.

.. list-table::
   :header-rows: 1

   * - MBIST bit
     - Macro
     - Instance
     - Value read when it alone fails
   * - 8 to 13
     - recv_bank0 to recv_bank5 (RM_IHPSG13_1P_256x16_c2_bm_bist)
     - u_core.u_banks.recv_bank0.u_sram to recv_bank5
     - 0x0106, 0x0206, 0x0406, 0x0806, 0x1006, 0x2006
   * - 14, 15
     - error_bank0, error_bank1 (RM_IHPSG13_1P_256x32_c2_bm_bist)
     - u_core.u_banks.error_bank0.u_sram, error_bank1
     - 0x4006, 0x8006

A macro's bit is set by any mismatch during the run. The failing address and bit are not recorded.

A run takes 2,571 core cycles from the start pulse to the release of the datapath, 19.3 us at 133 MHz. The march itself is 10 operations at each of 256 addresses, 2,560 cycles, and the rest is the hand-over of the macros to their BIST ports with idle cycles on both sides. The SPI write reaches the controller a few core cycles after its last data edge. Polling MBIST about 25 us after the write, or until BUSY clears, is therefore enough.

The evidence is the testbench's mbist run on R19's final netlist in the gate-level simulation of sign-off, which passed from three random starts and from all ones, as every bench run did there on the synthesized and the final netlist (gatesim, 24 of 24 items). The mbist run starts MBIST over SPI while one codeword leaves, one waits and one arrives, and it checks BUSY and STATUS during the run, DONE alone at the end, DISCARDED, that a codeword sent during the run is ignored, and that decoding resumes after the next rx_sof. The SRAMs there are the kit's behavioural models, which never fail, so the failure report has been exercised only on the RTL. The unit bench of the MBIST controller injects a stuck-at-one bit in recv_bank2, a stuck-at-zero bit in error_bank1 and an address alias in recv_bank4, and it reads the macro bits 0x04, 0x80 and 0x10 for them. The run time of 2,571 cycles is from that bench.

Pad order
---------

Pads are numbered clockwise as seen from above the die, starting with pad 1, the west-most pad of the north row. The north row is numbered from west to east (1 to 14), the east row from north to south (15 to 32), the south row from east to west (33 to 46) and the west row from south to north (47 to 64). The package's pin numbers follow from the bonding diagram, which is not part of this repository.

The table is generated by scripts/pad_order.py from R19's final database and flow/pads.tsv. The script reads each pad cell and its bond pad from the database and names the pad by the port whose pin shape lies on that bond pad. The coordinates are the centre of the bondpad_70x70 instance, in um from the lower-left corner of the die. The script fails if a pad of the table is missing from the database, if the database holds a pad that the table lacks, if a pad is on another side or out of its order, if a pad has no bond pad or its bond pad carries another net, or if a port reaches no pad.

.. Generated by scripts/pad_order.py from 6_final.odb and flow/pads.tsv

===  ===========  =====  ===========  =========  ===================  ===============  ===============
Pad  Name         Side   Function     Direction  Cell                 Bond pad x (um)  Bond pad y (um)
===  ===========  =====  ===========  =========  ===================  ===============  ===============
1    VSS          north  core supply  ground     sg13g2_IOPadVss      370.0            2197.0
2    rst_n        north  signal       in         sg13g2_IOPadIn       460.0            2197.0
3    spi_csn      north  signal       in         sg13g2_IOPadIn       550.0            2197.0
4    spi_sck      north  signal       in         sg13g2_IOPadIn       640.0            2197.0
5    spi_mosi     north  signal       in         sg13g2_IOPadIn       730.0            2197.0
6    spi_miso     north  signal       out        sg13g2_IOPadOut16mA  820.0            2197.0
7    VDD          north  core supply  power      sg13g2_IOPadVdd      910.0            2197.0
8    core_clk     north  signal       in         sg13g2_IOPadIn       1000.0           2197.0
9    VSS          north  core supply  ground     sg13g2_IOPadVss      1090.0           2197.0
10   IOVDD        north  I/O supply   power      sg13g2_IOPadIOVdd    1180.0           2197.0
11   VDD          north  core supply  power      sg13g2_IOPadVdd      1270.0           2197.0
12   IOVSS        north  I/O supply   ground     sg13g2_IOPadIOVss    1360.0           2197.0
13   VSS          north  core supply  ground     sg13g2_IOPadVss      1450.0           2197.0
14   VDD          north  core supply  power      sg13g2_IOPadVdd      1540.0           2197.0
15   IOVDD        east   I/O supply   power      sg13g2_IOPadIOVdd    1806.0           1930.0
16   VDD          east   core supply  power      sg13g2_IOPadVdd      1806.0           1838.0
17   IOVSS        east   I/O supply   ground     sg13g2_IOPadIOVss    1806.0           1746.0
18   VSS          east   core supply  ground     sg13g2_IOPadVss      1806.0           1655.0
19   IOVDD        east   I/O supply   power      sg13g2_IOPadIOVdd    1806.0           1563.0
20   tx_data[7]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           1471.0
21   tx_data[6]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           1380.0
22   tx_data[5]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           1288.0
23   tx_data[4]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           1196.0
24   tx_fail      east   signal       out        sg13g2_IOPadOut16mA  1806.0           1105.0
25   IOVSS        east   I/O supply   ground     sg13g2_IOPadIOVss    1806.0           1013.0
26   tx_clk       east   signal       out        sg13g2_IOPadOut16mA  1806.0           921.0
27   tx_valid     east   signal       out        sg13g2_IOPadOut16mA  1806.0           830.0
28   tx_sof       east   signal       out        sg13g2_IOPadOut16mA  1806.0           738.0
29   tx_data[3]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           646.0
30   tx_data[2]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           555.0
31   tx_data[1]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           463.0
32   tx_data[0]   east   signal       out        sg13g2_IOPadOut16mA  1806.0           371.0
33   IOVSS        south  I/O supply   ground     sg13g2_IOPadIOVss    1540.0           105.0
34   VDD          south  core supply  power      sg13g2_IOPadVdd      1450.0           105.0
35   scan_out[3]  south  signal       out        sg13g2_IOPadOut16mA  1360.0           105.0
36   scan_out[2]  south  signal       out        sg13g2_IOPadOut16mA  1270.0           105.0
37   scan_out[1]  south  signal       out        sg13g2_IOPadOut16mA  1180.0           105.0
38   scan_out[0]  south  signal       out        sg13g2_IOPadOut16mA  1090.0           105.0
39   scan_en      south  signal       in         sg13g2_IOPadIn       1000.0           105.0
40   test_mode    south  signal       in         sg13g2_IOPadIn       910.0            105.0
41   scan_in[3]   south  signal       in         sg13g2_IOPadIn       820.0            105.0
42   scan_in[2]   south  signal       in         sg13g2_IOPadIn       730.0            105.0
43   scan_in[1]   south  signal       in         sg13g2_IOPadIn       640.0            105.0
44   scan_in[0]   south  signal       in         sg13g2_IOPadIn       550.0            105.0
45   VSS          south  core supply  ground     sg13g2_IOPadVss      460.0            105.0
46   IOVDD        south  I/O supply   power      sg13g2_IOPadIOVdd    370.0            105.0
47   VDD          west   core supply  power      sg13g2_IOPadVdd      105.0            371.0
48   IOVSS        west   I/O supply   ground     sg13g2_IOPadIOVss    105.0            463.0
49   rx_sof       west   signal       in         sg13g2_IOPadIn       105.0            555.0
50   rx_valid     west   signal       in         sg13g2_IOPadIn       105.0            646.0
51   rx_data[0]   west   signal       in         sg13g2_IOPadIn       105.0            738.0
52   rx_data[1]   west   signal       in         sg13g2_IOPadIn       105.0            830.0
53   rx_data[2]   west   signal       in         sg13g2_IOPadIn       105.0            921.0
54   rx_data[3]   west   signal       in         sg13g2_IOPadIn       105.0            1013.0
55   rx_clk       west   signal       in         sg13g2_IOPadIn       105.0            1105.0
56   rx_data[4]   west   signal       in         sg13g2_IOPadIn       105.0            1196.0
57   rx_data[5]   west   signal       in         sg13g2_IOPadIn       105.0            1288.0
58   rx_data[6]   west   signal       in         sg13g2_IOPadIn       105.0            1380.0
59   rx_data[7]   west   signal       in         sg13g2_IOPadIn       105.0            1471.0
60   rx_rel[0]    west   signal       in         sg13g2_IOPadIn       105.0            1563.0
61   rx_rel[1]    west   signal       in         sg13g2_IOPadIn       105.0            1655.0
62   rx_rel[2]    west   signal       in         sg13g2_IOPadIn       105.0            1746.0
63   IOVDD        west   I/O supply   power      sg13g2_IOPadIOVdd    105.0            1838.0
64   VSS          west   core supply  ground     sg13g2_IOPadVss      105.0            1930.0
===  ===========  =====  ===========  =========  ===================  ===============  ===============

Known misses
------------

R19 ends in SIGNOFF PASS, with all 28 checks that sign-off ran there passed (lock, frozen, rebuilt, levels, faults and record are not applicable in its clone), and ``signoff run --release`` on it gives SIGNOFF PASS with 30 passed. Of the project's own checks only the one-trial power ratio fails, and it is listed in signoff/pending. The chip is therefore not signed off, and ``make signoff`` ends with an error after it has built and read back the hand-off views.

.. list-table::
   :header-rows: 1

   * - Miss
     - R19 figure
     - What it means for integration
   * - one-trial power
     - 0.534 of full load with trial 3 alone and 0.529 with trial 2 alone on the full-load words, against 0.50 (standard cells, 17.324 and 17.183 mW against 32.459 mW, typical corner, extracted parasitics). Idle is 0.080 (limit 0.15).
     - none for the board, since the full-load power above is not affected

Sign-off's notes on R19 say what its passes leave out. The rtl and equiv checks compare with scan_en and test_mode at 0 and leave the four scan outputs out. Within that, the rtl check proves every output, register and macro input of the final netlist equal to the RTL, except 2 of its 18,456 compare points (root_found of the Chien-Forney stage in trials 0 and 3), which rest on 20,000 random cycles. DRC and LVS take the SRAMs, the pad cells and the pad fillers as the kit's black boxes, and DRC does not count 838 markers inside the pad cells, where a bond pad meets its I/O cell. The power figure takes its activity from a simulation without cell delays, so glitch power is left out.

The end of the shortened run writes CODE_LENGTH twice while rx_clk is stopped. It passed on R19's final netlist in the gate-level simulation of sign-off from all four starts, as did the rx_stop run, which resets the datapath while rx_clk is stopped.

Timing at the SRAM pins, the SRAM power and the MBIST timing rest on the kit's Liberty views of the macros, so those figures are estimates.

Power-up sequencing of VDD and IOVDD, simultaneous switching of the twelve 16 mA tx outputs, ESD beyond the kit's pad cells, and the package and board share of the supply drop were not checked for this page.
