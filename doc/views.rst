Hand-off views
==============

``make views`` writes the views that package, test and chip integration take from us into ``$(BUILD)/views/``. Every view comes from the ECO stage's final database (``6_final.odb`` of the eco variant), which is the database that sign-off checks, and the GDS is the finished one with seal ring and fill. ``make signoff`` builds the views last, after sign-off and the own checks, whatever those found. The target redoes its work when the content of its inputs changes (the database, the GDS, the scan chain table, the constraints and the scripts), not their dates.

To write the views from a finished build folder without building it, name that folder, for example ``make views BUILD=build/mine VIEWS_FROM=build/r06``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Corner or mode
     - Read back by
   * - Layout with seal ring and fill
     - gomelo_chip.gds
     - copy of the finished GDS (KLayout, scripts/finish_gds.py)
     - all
     - KLayout: the single top cell is gomelo_chip, with shapes on Metal1 to TopMetal2
   * - Abstract LEF
     - gomelo_chip.lef
     - OpenROAD write_abstract_lef -bloat_occupied_layers
     - all
     - OpenROAD read_lef after the kit's technology LEF: macro gomelo_chip, every pin with a shape, the database's 46 ports
   * - Timing models
     - gomelo_chip_slow_1p08V_125C.lib, gomelo_chip_typ_1p20V_25C.lib, gomelo_chip_fast_1p32V_m40C.lib
     - OpenROAD write_timing_model, one session for each corner with that corner alone loaded
     - func
     - OpenROAD read_liberty: cell gomelo_chip with timing arcs and the database's ports
   * - Netlist
     - gomelo_chip.v
     - OpenROAD write_verilog, without fill, decap, antenna, bond pad and pad spacer cells
     - all
     - OpenROAD read_verilog and link_design with the kit's LEF and typical Liberty: top gomelo_chip, 42 signal ports
   * - Netlist for LVS
     - gomelo_chip_lvs.v
     - OpenROAD write_verilog -include_pwr_gnd, every instance
     - all
     - as the netlist, with the supply ports VDD, VSS, IOVDD and IOVSS
   * - Parasitics
     - gomelo_chip_slow_1p08V_125C.spef, gomelo_chip_typ_1p20V_25C.spef, gomelo_chip_fast_1p32V_m40C.spef
     - OpenRCX extract_parasitics with the platform's rules, then adjust_rc
     - see below
     - OpenROAD read_spef on the LVS netlist
   * - Constraints
     - gomelo_chip_func.sdc, gomelo_chip_mbist.sdc, gomelo_chip_shift.sdc
     - OpenROAD write_sdc after the mode's SDC is read on the final database
     - func, mbist, shift
     - OpenROAD read_sdc on the netlist
   * - Pad order
     - gomelo_chip_pads.csv
     - scripts/pad_order.py
     - all
     - the script's own checks
   * - Scan chains
     - gomelo_chip_scan_chains.tsv
     - scripts/scan_report.py, traced against the stitch's scan_chains.tsv
     - shift
     - the script's own checks

scripts/read_back_views.sh reads each view once, as the last step of ``make views``, and the target fails if any read fails. A read fails when the tool stops with an error, logs any warning other than the few about the kit's own files that the script lists, finds another top, or sees other ports than the database has. The logs are kept in ``views/logs/``.

Constraints
-----------

Each mode's SDC is written by OpenROAD from the final database after the committed mode SDC (constraints/func.sdc, mbist.sdc or shift.sdc) has been read there, so that every name matches the netlist. Every clock is set to propagated before the file is written, as sign-off times it. The written files need neither our constraint folder nor the sign-off helper that the committed SDC sources. The tx output delays count from the forwarded clock tx_clk at its own port, exactly as in sign-off, because no register is clocked by tx_clk and the port budget then has no reference pin.

Parasitics
----------

The kit gives one OpenRCX rules file, which is nominal. We extract once with it. The typical SPEF is that extraction. The slow and fast SPEF are the same extraction with every ground and coupling capacitance multiplied by 1.12 and 0.88 (adjust_rc), which is the scaling that the sign-off timing applies to its own extraction for its slow and fast corners. Resistance is not scaled. These two files are therefore not extractions at maximum and minimum RC.

The SPEF holds the nets of the antenna diodes, which the plain netlist leaves out, so it must be read on the LVS netlist or on the database.

Timing models
-------------

Each model is written in an OpenROAD session of its own with only its corner's Liberty loaded (standard cells from the flow platform, as the flow and sign-off use them, and the kit's pad and SRAM views), the corner's SPEF above and the func mode's constraints. With several corners loaded, the fast model would take the slow corner's delays and hide hold misses.

The model's SDC is the written func view with two changes, and the build keeps it as ``views/logs/func_model.sdc``:

- The set_driving_cell lines are left out. write_timing_model keeps a driving cell, and on the clock port it would add that cell's delay to every arc.
- The forwarded clock tx_clk is left out. As a generated clock on an output port, it gives the model an arc from tx_clk to itself, and no delay from rx_clk to tx_clk. Without it, the tx_clk port has an ordinary rising_edge arc from rx_clk.

write_timing_model leaves out the port delays, the port loads and the OCV derates, and the arcs hold no clock uncertainty. Inputs get setup and hold arcs against their clock port, and outputs a clock-to-output arc that is a table over the load. Clock ports get their insertion delay as min_clock_tree_path and max_clock_tree_path. The outputs have no minimum clock-to-output delay, so hold at the board cannot be checked from the model. The supply ports appear as plain input pins without timing.

scripts/compare_liberty.py compares the port arcs of the three models with sign-off timing of the same database and prints a table. Its STA sessions read the corner's Liberty, the SPEF above and the committed func SDC with its driving cells and derates, and then set the compared inputs' delay to zero, so that the timer's figure is the port's own requirement. The differences that follow from the OCV derates and the driving cells are expected. The run record of R07 views gives the figures.
