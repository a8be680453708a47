R06: the R05 sign-off fixes, through make signoff
=================================================

R06 is the first run of ``make signoff BUILD=build/r06 THREADS=8`` from synthesis, at commit f875d84, which holds the flow fixes of 2d50e4f and the constraints with budgets counted from the clock pins and three tester clocks in shift mode. It carries every flow fix that the R05 sign-off run called for (R05 sign-off record) and adds the SRAM antenna diodes and the decap of the kit's notes. The RTL is the frozen one.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan
     - 36,202 standard cells, 28,855 of them logic; core 1,090.56 x 1,455.30 um at 51.96%, as frozen
   * - clock tree
     - 11 tx delay cells, 2 gated-tree roots split (4 buffers), 623 hold buffers; then 93 hold buffers from the shift-mode session (worst shift hold -0.964 ns before, +0.051 after)
   * - global route
     - 1,008 diodes at the SRAM pins, no overflow, worst setup slack +0.21 ns, TNS 0, antenna violations repaired to 0
   * - detailed route
     - 6,367 decap cells ahead of the router (target 200 pF at the cells' estimated capacitance); 0 violations after 72 minutes on 8 threads, no antenna violation
   * - final
     - 40,870 placed cells, 58.4% of the core

Sign-off
--------

::

   SIGNOFF FAIL gomelo (not signed off): 25 passed; failed: drc, lvs, slack, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

Against R05, routing, clocks, sdc and mutants now pass. The top-layer check finds no signal on TopMetal2, the clock-pin slew is 128 ps (limit 150), the port registers lie within 1.13 ns of their mean, every port budget holds against the pin, and the bench catches 26 of 30 mutants. The static drop is 4.6 mV (0.39%) fed at the pads, against 1.6%. Total power at typical is 75.2 mW (standard cells 32.9, macros 4.0, pads 38.3).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typical / fast (ns)
     - Hold, slow / typical / fast (ns)
   * - func, mbist
     - +0.404 / +3.140 / +3.611
     - +0.142 / +0.027 / -0.116
   * - shift
     - +3.438 / +5.024 / +5.945
     - +0.142 / +0.027 / -0.116

The remaining failures, and their causes:

* drc and lvs could not run. ORFS's do-finish streams no GDS and the Makefile named the finished GDS before setting it, so there was no GDS when sign-off started. Both are fixed in the Makefile (commit d9361ab), and the GDS was streamed and finished by hand afterwards for the ECO stage.
* Hold at the fast corner on 11 of the 12 tx outputs (-0.116 ns on tx_fail). The delay cells that the tree stage put in front of the tx pads were taken out again by the setup repair as unneeded buffers. They need dont_touch.
* Slew on the SRAMs' A_BIST_REN and other BIST inputs (2.30 ns against 0.60 at slow): one sg13g2_buf_1 from the fan-out repair drives three banks' pins around the bank rows.
* Capacitance on recv_bank5's A_DOUT[4] (130 fF against 64): the diode meant for the pin of its capture flop was legalized 140 um away, so the net runs there and back.
* record: the figures moved from R05's runs/signoff.csv as expected after these changes (setup +0.40 ns against -18.5, cell area +4.4%).

The own checks did not run, because the failing sign-off stopped make (fixed in the same commit). The scripted ECO stage (flow/eco.tcl) takes the routed database from here (R07).
