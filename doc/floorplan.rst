Floorplan
=========

Gomelo-RSD sits in a 1,911 x 2,302 um die, with one ring of 64 pads around a 1,170.72 x 1,561.14 um core. Symbols come in on the west side and leave on the east side, clock, reset and SPI enter from the north, and the scan pads are on the south. The eight SRAMs form one block in the south-west of the core, and the four trials fill the field above it. A 350 um square at the north-east corner of the core stays empty for the temperature and total-dose monitor that is added at assembly.

All coordinates below are in um from the lower-left corner of the die. The flow scripts compute every position from a few rules and two tables (flow/pads.tsv for the pad ring, flow/macros.tsv for the banks), so a change of core size moves everything with it.

Die and core
------------

The core is sized from the synthesized netlist, counted as it stands after the floorplan step (synthesis buffers removed, one tie cell for every tied pin) and with every flop at the area of its scan twin, since the chains replace each flop by a scan flop. flow/size_floorplan.py prints this census and the outline that follows from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells without buffers and ties (TRIALS = 4)
     - 35,769
   * - flops
     - 5,834
   * - cell area, scan-mapped
     - 682,920 um2
   * - macro area, eight banks
     - 267,740 um2
   * - core area
     - 1,827,658 um2 (52.02% utilization)
   * - core, 4:3 taller than wide
     - 1,170.72 x 1,561.14 um (2,439 sites, 413 rows)
   * - die
     - 1,911 x 2,302 um

The core width is rounded to the 0.48 um site and the height to the 3.78 um row. Its lower-left corner, (370.08, 366.66), lies on the row grid of the die so that tracks and rows line up.

A pad row is 320 um deep: 180 um of pad, a 70 um bond pad and 70 um to the seal ring. On rows of 14 and 18 pads of 80 um each, plus 40 um for the I/O fillers that supply pads need beside their neighbours, the pads alone would allow 1,800 x 2,120 um. The core and its ring need more, so the die is the core plus 320 um of pad row and 50 um for the core ring on each side. The core ring itself takes 30 um (two 10 um rings, 5 um apart, 5 um from the core), and the rest is room for the joints between pads and ring.

The plan assumed 470,000 um2 of cells at four trials, about 5,000 cells a trial. A trial takes about 8,800 cells once placed, and the four-trial netlist needs 682,920 um2 scan-mapped, 45% more than the plan, so the die is larger than the plan's 1,800 x 2,120 um. Releases 1.0 to 1.2 had three trials in a 1,831 x 2,196 um die with a 1,090.56 x 1,455.30 um core. The specification's die-area goal of 4,440,000 um2 leaves about 2% of cell area for later power changes over the 4,399,122 um2 of this die.

Pad ring
--------

The order in flow/pads.tsv is the order of the pad instances in rtl/gomelo_chip.sv. North and south rows read west to east, east and west rows south to north.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Order
   * - north
     - 14
     - vss_n0, rst_n, spi_csn, spi_sck, spi_mosi, spi_miso, vdd_n0, core_clk, vss_n1, iovdd_n0, vdd_n1, iovss_n0, vss_n2, vdd_n2
   * - east
     - 18
     - tx_data_0 to tx_data_3, tx_sof, tx_valid, tx_clk, iovss_e0, tx_fail, tx_data_4 to tx_data_7, iovdd_e0, vss_e0, iovss_e1, vdd_e0, iovdd_e1
   * - south
     - 14
     - iovdd_s0, vss_s0, scan_in_0 to scan_in_3, test_mode, scan_en, scan_out_0 to scan_out_3, vdd_s0, iovss_s0
   * - west
     - 18
     - vdd_w0, iovss_w0, rx_sof, rx_valid, rx_data_0 to rx_data_3, rx_clk, rx_data_4 to rx_data_7, rx_rel_0 to rx_rel_2, iovdd_w0, vss_w0

We chose the order from the data flow and the keep-out:

* The keep-out takes the last 350 um of the north and east core edges, so no signal may enter there. The last five pads of the north row and the last five of the east row are therefore supply pads (on this die north pad 9 starts at x = 1,140 and the keep-out at x = 1,190.80).
* The rx group sits in the middle of the west row, next to the receive stage. rx_data runs in bit order, with rx_clk in the middle of the group so that its skew to every data bit stays small.
* The tx group fills the east row below the keep-out, with tx_clk in its middle for the same reason. The one IOVSS pad among the tx pads gives the 16 mA drivers a return close by. The other IO supply pads of that side had to go above the group.
* core_clk is close to the middle of the north row, between a VDD and a VSS pad. The SPI pads sit west of it, near the register file and the MBIST controller.
* test_mode and scan_en are in the middle of the south row, because scan_en reaches every flop. The chain inputs are west of them and the outputs east of them.
* The twelve core supply pads are spread over all four sides: three VDD and three VSS on the north, one of each on the other sides.

Each row is filled evenly, so every pad has an I/O filler on both sides (5 um on the north and south rows and about 5.8 um on the east and west rows of this die). pad_ring.tcl places the pads, the corners, the fillers and the bond pads, and joins the pad rails by abutment.

Banks
-----

The SRAM signal pins are all on the lower edge of the macro in R0, so an R0 bank faces south and an MX bank faces north. The banks are stacked from the south-west corner of the core:

.. list-table::
   :header-rows: 1

   * - Row
     - Banks, west to east
     - Lower edge y
     - Orientation
     - Pins face
   * - error
     - error_bank0, error_bank1
     - 366.66 (flush with the core)
     - MX
     - north
   * - lower
     - recv_bank0, recv_bank1, recv_bank2
     - 669.06
     - R0
     - south
   * - upper
     - recv_bank3, recv_bank4, recv_bank5
     - 801.36
     - MX
     - north

The first bank of each row is flush with the west core edge, and the next one follows 40 um further east, rounded up to the site grid. The 40 um channels between neighbours carry the nets that cross the bank rows on Metal2 and Metal4: the output stage's reads of the upper row and the receive stage's writes of the lower row. Run R03 had 10 um gaps, and its detailed routing stalled at about 500 shorts over the middle banks (see the record of run R03). The channel between the error row and the lower receive row is 183.62 um high, which is 180 um rounded up to the row grid. It holds the read capture registers and the hold cells of the macro inputs of both rows, which face each other across it. The upper row sits back to back with the lower one, 13.5 um above it, and faces north toward the broadcast source and the write pipeline.

Every bank has a placement blockage as its halo: 40 um on the pin edge, 10 um on the other edges, and none beyond the core edge. Rows are cut 10 um around each bank, so no rail is left in the narrow gaps between banks.

Placement regions
-----------------

The receive block ends at x = 1,101.28 and the error row at x = 1,213.44, which leaves a strip of 327 to 440 um along the east edge for trial select and the output stage. That strip is open at the east mouth of the channel and faces the tx pads. Above the upper receive row (from y = 960.14 with its halo) the trial field spans the full core width, less the keep-out. The plan puts the receive stage at the middle of the west edge, select and output in the east strip, and control, the register file and MBIST near the SPI pads in the north.

No placement guides are used, and the placement meets that plan only in part. In run T5 (four trials, tree stage) the register file and the SPI front end land near the SPI pads in the north-west, and trial 0 and trial 1 fill the field above the banks in the west and the north. Trial 3 takes the north-east below the keep-out, and trial 2 fills the east strip that was meant for select and output, as the third trial did in the three-trial releases. Select sits in the middle of the core next to the receive stage, the output stage over the channel and up the middle, and the tx FIFO at the south-east corner in front of the lower tx pads. The rx link and its FIFO settle in the north-west, beside the upper half of the rx pads. The tx link is split across the core: its release stamp queue, its indices and its sending flag sit beside the rx link, which writes the stamps, while its output flops sit at the east edge by their pads, about 1,100 um away, next to the tx FIFO. The run record of T5 has the table and a picture. The global placer of this OpenROAD cannot hold a unit in a region yet: it counts every fixed macro against each region and stops with GPL-0301, and it keeps every other cell out of the region, which would push out the unnamed gates of the flat netlist. Moving the links to their pads is therefore still open.

Monitor keep-out
----------------

The square from (1,190.80, 1,577.80) to (1,540.80, 1,927.80) has a hard placement blockage, routing obstructions on every routing layer from Metal1 to TopMetal2, and no rows. The obstructions keep the router out, and they also keep the grid generator out, so the TopMetal1 straps stop at its south edge and the TopMetal2 straps at its west edge. The core ring still runs outside the core around that corner.

Power grid
----------

The core grid is one mesh, joined to the pads through the ring:

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch
   * - core ring, VDD and VSS
     - TopMetal1 and TopMetal2
     - 10 um, 5 um apart
     - 5 um outside the core
   * - rails
     - Metal1
     - 0.44 um
     - every row
   * - straps, vertical
     - TopMetal1
     - 2.2 um
     - 75.6 um per net
   * - straps, horizontal
     - TopMetal2
     - 6.0 um
     - 75.6 um per net
   * - bank straps, horizontal
     - Metal5
     - 2.0 um
     - 20 um per net

The two rings are 5 um apart because the VDD and VSS rings run side by side on TopMetal2, 10 um wide, and the kit's recommended rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um. The ring is joined to the supply pins of every pad, and the core VDD and VSS pads feed the pad rails. TopMetal1 straps stay narrow because signals route between them. The bank grid crosses the Metal4 supply pins of each macro (VDD!, VDDARRAY! and VSS!) and is joined to the TopMetal1 straps above it.

As a first estimate of the static drop we treat the straps as sheets. TopMetal2 at 6 um in 75.6 um is 0.18 ohm per square toward the east and west ring, TopMetal1 at 2.2 um in 75.6 um is 0.72 ohm per square toward the north and south ring, and together they give about 0.015 ohm from the ring to the middle of the core. The ring between two pads of one net (about 880 um of TopMetal1 and TopMetal2 side by side) adds about 0.016 ohm. The limit of 1.6% at full load is 19 mV at 1.2 V, which this grid meets up to about 0.6 A. The sign-off drop analysis, fed only at the pads, gives the real figure.

Layers and routing resources
----------------------------

Signals route on Metal2 to TopMetal1, with Metal1 for pin access, and TopMetal2 carries only the grid. The banks block Metal1 to Metal4 except between their full-height Metal4 supply stripes, where detailed routing cannot use the gaps, so global routing gets no resources on Metal2 to Metal4 over a bank, except in a 10 um strip along its pin edge (flow/fastroute.tcl). Tracks on Metal1 to Metal5 have a pitch of 0.48 um in x and 0.42 um in y, which is the grid of the cell pins. Global routing derates Metal2 by 65%, Metal3 by 50% and the layers above by 15%, because pin access crowds the two lowest layers.

Checks
------

scripts/check_floorplan.py reads the placed database, the floorplan database and the flow's settings, and prints one line per check. It fails unless all of these hold:

* The core is the configured outline, 4:3 within 1% and taller than wide.
* The floorplanned netlist, with flops counted as scan flops, and the macros fill 52% of the core within 2 points.
* No instance, row, supply shape or signal wire lies in the keep-out, which has a placement blockage and an obstruction on every routing layer.
* Every pad of the table is on its side, in its order, and no signal pad faces the keep-out.
* Every bank is found, and its signal pins face the edge that the plan gives. The error banks are flush with the south edge, with a channel of at least 180 um above them.
* Signals are limited to TopMetal1, and no signal net has a shape on TopMetal2.

flow/check_place.tcl runs after placement in each mode (the flow's constraints, func, mbist and shift). It fails on a name in the SDC that matches nothing, an unconstrained endpoint or unclocked register, a macro that is not fixed, outside the core, off the grid or overlapping another, a placement violation, a supply pin without a net, and a VDD or VSS grid that does not reach every instance.

Running the flow
----------------

``make flow-synth``, ``make flow-floorplan`` and ``make flow-place`` run ORFS on platform ihp-sg13g2 under build/flow and keep the database of each stage. A stage runs again when the content of its inputs changes. ``make flow-size`` prints the synthesis census and the outline again, and ``make check-floorplan`` runs the floorplan checks on the placed database.
