R17 views: hand-off views of the R17 database
=============================================

The views of release 2.0 were written from R17's build folder, because R17's own ``make signoff`` did not reach them (R17 record, Not checked). The database is the ECO stage's ``6_final.odb`` of R17 and the GDS is R17's ``fill/gomelo_chip.gds``, the two that sign-off checked. The views were written from the repository at commit 9a48dc3, whose view scripts and constraints are those of 716f88c, with::

  make views BUILD=<empty folder> VIEWS_FROM=<R17 build folder>

The target ran from an empty folder in 2 minutes 12 seconds with three threads, and its read-back passed on the first attempt. No script was changed.

What was built and read back
----------------------------

The plain netlist is byte for byte R17's ECO-stage ``6_final.v``, and the GDS is byte for byte R17's finished GDS. The typical SPEF equals R17's ECO-stage extraction (``6_final.spef``) apart from its date line. Each Liberty model was written in a session with its own corner alone loaded. No session that wrote a view logged a warning or an error.

::

  PASS pad order: 64 pads (42 signal, 12 core supply, 10 I/O supply), written to .../gomelo_chip_pads.csv
  PASS scan chains: 4 chains of 1455, 1455, 1455, 1454 flops, 7 lockup latches, traced from scan_in to scan_out and equal to scan_chains.tsv
  PASS lef: gomelo_chip, 46 ports
  PASS liberty_slow_1p08V_125C: gomelo_chip, 46 ports ARCS 117
  PASS liberty_typ_1p20V_25C: gomelo_chip, 46 ports ARCS 117
  PASS liberty_fast_1p32V_m40C: gomelo_chip, 46 ports ARCS 117
  PASS netlist: gomelo_chip, 42 ports
  PASS netlist_lvs: gomelo_chip, 46 ports
  PASS spef_slow_1p08V_125C: gomelo_chip, 46 ports
  PASS spef_typ_1p20V_25C: gomelo_chip, 46 ports
  PASS spef_fast_1p32V_m40C: gomelo_chip, 46 ports
  PASS sdc_func: gomelo_chip, 42 ports CLOCKS core_clk rx_clk spi_clk tx_clk
  PASS sdc_mbist: gomelo_chip, 42 ports CLOCKS core_clk rx_clk spi_clk tx_clk
  PASS sdc_shift: gomelo_chip, 42 ports CLOCKS shift_core_clk shift_rx_clk shift_spi_clk tx_clk
  PASS gds: top gomelo_chip, 57 layers, 303 cells, 1911.0 x 2302.0 um
  PASS gomelo_chip_pads.csv: 65 lines
  PASS gomelo_chip_scan_chains.tsv: 5827 lines
  read-back failures: 0

The pad and scan tables of the integration notes were written by the same scripts on the same database (scripts/pad_order.py with --rst, scripts/scan_report.py with --rst), and the spi_mosi table there by scripts/port_slack.tcl with sign-off's SPEF of each corner.

Liberty models against sign-off timing
--------------------------------------

``scripts/compare_liberty.py <views> <R17 ECO database> --by-bus`` ran with three threads. The quantities and the method are those of the R07 views record, with rx_clk and tx_clk at 8.84 ns. Each bus has one row, for its bit with the largest difference, and a difference is Liberty minus STA, in ns.

================  ================  ================  ============  ==========  ==========
Port              Corner            Check             Liberty (ns)  STA (ns)    Difference
================  ================  ================  ============  ==========  ==========
``rx_data[*]``    slow_1p08V_125C   hold              -1.287        -0.947      -0.340
``rx_data[*]``    slow_1p08V_125C   setup             2.097         2.529       -0.432
``rx_rel[*]``     slow_1p08V_125C   hold              -1.269        -0.929      -0.340
``rx_rel[*]``     slow_1p08V_125C   setup             2.081         2.514       -0.432
``rx_sof``        slow_1p08V_125C   hold              -0.740        -0.435      -0.305
``rx_sof``        slow_1p08V_125C   setup             1.486         1.887       -0.401
``rx_valid``      slow_1p08V_125C   hold              -0.841        -0.530      -0.311
``rx_valid``      slow_1p08V_125C   setup             1.578         1.983       -0.405
``spi_csn``       slow_1p08V_125C   hold              -0.854        -0.727      -0.127
``spi_csn``       slow_1p08V_125C   setup             1.819         2.114       -0.295
``spi_miso``      slow_1p08V_125C   clock to output   5.776         6.379       -0.603
``spi_mosi``      slow_1p08V_125C   hold              -0.592        -0.418      -0.174
``spi_mosi``      slow_1p08V_125C   setup             1.268         1.532       -0.264
``tx_data[*]``    slow_1p08V_125C   clock to output   8.722         9.475       -0.753
``tx_fail``       slow_1p08V_125C   clock to output   8.276         9.007       -0.731
``tx_sof``        slow_1p08V_125C   clock to output   7.714         8.417       -0.703
``tx_valid``      slow_1p08V_125C   clock to output   7.782         8.489       -0.706
``rx_data[*]``    typ_1p20V_25C     hold              -0.840        -0.635      -0.206
``rx_data[*]``    typ_1p20V_25C     setup             1.326         1.606       -0.280
``rx_rel[*]``     typ_1p20V_25C     hold              -0.831        -0.626      -0.206
``rx_rel[*]``     typ_1p20V_25C     setup             1.319         1.599       -0.280
``rx_sof``        typ_1p20V_25C     hold              -0.458        -0.273      -0.185
``rx_sof``        typ_1p20V_25C     setup             0.908         1.166       -0.258
``rx_valid``      typ_1p20V_25C     hold              -0.513        -0.325      -0.188
``rx_valid``      typ_1p20V_25C     setup             0.956         1.217       -0.261
``spi_csn``       typ_1p20V_25C     hold              -0.510        -0.446      -0.064
``spi_csn``       typ_1p20V_25C     setup             1.111         1.305       -0.194
``spi_miso``      typ_1p20V_25C     clock to output   3.535         3.904       -0.369
``spi_mosi``      typ_1p20V_25C     hold              -0.364        -0.260      -0.104
``spi_mosi``      typ_1p20V_25C     setup             0.777         0.952       -0.175
``tx_data[*]``    typ_1p20V_25C     clock to output   5.292         5.749       -0.457
``tx_fail``       typ_1p20V_25C     clock to output   5.029         5.473       -0.444
``tx_sof``        typ_1p20V_25C     clock to output   4.713         5.141       -0.428
``tx_valid``      typ_1p20V_25C     clock to output   4.751         5.181       -0.430
``rx_data[*]``    fast_1p32V_m40C   hold              -0.612        -0.478      -0.134
``rx_data[*]``    fast_1p32V_m40C   setup             0.874         1.079       -0.205
``rx_rel[*]``     fast_1p32V_m40C   hold              -0.608        -0.474      -0.134
``rx_rel[*]``     fast_1p32V_m40C   setup             0.871         1.076       -0.205
``rx_sof``        fast_1p32V_m40C   hold              -0.308        -0.189      -0.119
``rx_sof``        fast_1p32V_m40C   setup             0.574         0.764       -0.190
``rx_valid``      fast_1p32V_m40C   hold              -0.339        -0.218      -0.121
``rx_valid``      fast_1p32V_m40C   setup             0.602         0.794       -0.191
``spi_csn``       fast_1p32V_m40C   hold              -0.297        -0.279      -0.019
``spi_csn``       fast_1p32V_m40C   setup             0.678         0.825       -0.147
``spi_miso``      fast_1p32V_m40C   clock to output   2.425         2.669       -0.244
``spi_mosi``      fast_1p32V_m40C   hold              -0.243        -0.178      -0.065
``spi_mosi``      fast_1p32V_m40C   setup             0.481         0.616       -0.135
``tx_data[*]``    fast_1p32V_m40C   clock to output   3.533         3.833       -0.300
``tx_fail``       fast_1p32V_m40C   clock to output   3.374         3.666       -0.292
``tx_sof``        fast_1p32V_m40C   clock to output   3.195         3.477       -0.283
``tx_valid``      fast_1p32V_m40C   clock to output   3.217         3.501       -0.284
================  ================  ================  ============  ==========  ==========

Every model arc is smaller than the STA figure, as on R07 and R08. The STA figures of the outputs equal the data arrival times in the setup reports of R17's sign-off, for example 9.475 ns on tx_data[7] and 6.379 ns on spi_miso at the slow corner. The gap on the tx outputs at the slow corner, 0.70 to 0.75 ns, is the board's driving cell on rx_clk plus the 5% late derate on a path of about 9 ns. The hold arcs of the models are up to 0.34 ns less strict than STA at the slow corner and up to 0.13 ns at the fast corner. The models remain nominal, and whoever times the chip from them must add the board's driver and OCV.

R18's GDS
---------

R18 (make signoff from an empty build folder at 716f88c) wrote a finished GDS of the same size as R17's whose bytes differ from the header on. A KLayout XOR of the two, merged shapes of every one of the 57 layers and datatypes from the top cell down, finds no polygon on any of them, so the difference lies in the file's order and dates, not in the layout. The XOR was a one-off script run outside the repository.

Not checked
-----------

- The input figures come from the comparison's own STA session with a zero input delay, so only the output figures could be matched against sign-off's reports.
- The rx_clk to tx_clk arc was read back but not compared, the models have no minimum clock-to-output arcs, the LVS netlist was read by OpenROAD only, and the read-back does not check that every net is annotated.
- The slow and fast SPEF are the nominal extraction with capacitance scaled by 1.12 and 0.88, not extractions at maximum and minimum RC.
- R18's sign-off, own checks and views were stopped before they ended, and they were not run again.
