Power of route-5 at three loads
===============================

``make power-report LAYOUT_RUN=route-5`` gave the power of the routed layout of run ``route-5``
(commit ``3e59487``) from its extracted parasitics (``6_final.spef``) and the gate-level
activity that ``make check-power`` records on the same layout's netlist. Each corner runs in an
OpenROAD session of its own with that corner's cell libraries, and the three sessions took
11 minutes side by side. The SRAMs have one typical view, which every corner reads.

Loads
-----

The activity of each load covers the power window that the testbench prints for its run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Load
     - Bench run
     - Window (ns)
     - Traffic
   * - idle
     - ``idle``
     - 753 to 30,677
     - no tile, clocks running
   * - partial
     - ``partial``
     - 81 to 74,370
     - one tile every 100,296 cycles, 40 % of the full tile rate
   * - sustained
     - ``workload``
     - 29,797 to 59,515
     - the second of two tiles at the full rate, 40,122 cycles

Results
-------

Power in mW. Clock network, sequential and combinational are dynamic power, and leakage is
that of every standard cell. The ratio to sustained is that of the standard cells.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 12 9 10 9 14

   * - Corner
     - Load
     - Clock network
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - Of sustained
     - SRAMs
   * - typical
     - idle
     - 6.87
     - 2.82
     - 0.00
     - 0.21
     - 9.90
     - 29.1 %
     - 71.5 (estimate)
   * - typical
     - partial
     - 8.31
     - 6.90
     - 4.24
     - 0.20
     - 19.65
     - 57.8 %
     - 71.5 (estimate)
   * - typical
     - sustained
     - 10.41
     - 12.81
     - 10.60
     - 0.19
     - 34.01
     - 100.0 %
     - 71.5 (estimate)
   * - slow
     - idle
     - 5.38
     - 2.28
     - 0.00
     - 1.45
     - 9.11
     - 31.8 %
     - 71.5 (estimate)
   * - slow
     - partial
     - 6.50
     - 5.62
     - 3.50
     - 1.39
     - 17.01
     - 59.3 %
     - 71.5 (estimate)
   * - slow
     - sustained
     - 8.13
     - 10.45
     - 8.77
     - 1.31
     - 28.66
     - 100.0 %
     - 71.5 (estimate)
   * - fast
     - idle
     - 8.86
     - 3.61
     - 0.00
     - 0.14
     - 12.60
     - 28.7 %
     - 71.5 (estimate)
   * - fast
     - partial
     - 10.73
     - 8.86
     - 5.53
     - 0.13
     - 25.25
     - 57.6 %
     - 71.5 (estimate)
   * - fast
     - sustained
     - 13.44
     - 16.45
     - 13.85
     - 0.12
     - 43.87
     - 100.0 %
     - 71.5 (estimate)

The SRAM column comes from the macros' one typical model at every corner, so each figure in it
is an estimate. The model gives 71.5 mW for the 19 SRAMs at every load within 0.1 mW, so it
hardly follows their activity. The grid and its static drop were checked with each active SRAM
drawing 3 mW, 57 mW for the 19. At idle and at
40 % of the tile rate the standard cells take 29.1 % and 57.8 % of the sustained power at the
typical corner, against the specification's 15 % and 52 %. The own power check, which reads the
same activity at the typical corner, gave 29.4 % and 57.9 % (10.12, 19.94 and 34.43 mW). That
check leaves the clocks ideal, while this report propagates them through the routed tree.

At the slow corner (0.63 V, 100 C) leakage is about seven times that of the typical corner
(0.7 V, 25 C), so the idle share rises to 31.8 %. The fast corner (0.77 V, 0 C) gives the most
dynamic power, 43.87 mW of standard cells at the sustained load.

Clock tree at idle
------------------

The report walks each clock from its port through buffers, inverters and clock gates. An
ungated buffer belongs to the trunk where its fanout reaches both gates and registers, and
otherwise to the branches to the clock gates, to free-running registers, or to one SRAM. Each
figure is in mW and holds a cell with its leakage and the wires that it drives.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Level
     - Cells
     - Typical
     - Slow
     - Fast
   * - clk trunk, to gates and registers
     - 82
     - 1.309
     - 1.023
     - 1.687
   * - trunk to the clock gates
     - 206
     - 2.188
     - 1.700
     - 2.848
   * - trunk to free-running registers
     - 199
     - 1.264
     - 0.988
     - 1.633
   * - SRAM clock chains
     - 19
     - 0.393
     - 0.315
     - 0.484
   * - clock gates
     - 632
     - 0.338
     - 0.275
     - 0.443
   * - clock gates to the registers
     - 2771
     - 1.343
     - 1.069
     - 1.717
   * - pclk tree
     - 55
     - 0.038
     - 0.030
     - 0.050
   * - rest of the clock network
     - 
     - 0.000
     - 0.000
     - 0.000
   * - clock network
     - 3964
     - 6.873
     - 5.400
     - 8.862

Of the 6.87 mW of idle clock power at the typical corner, 3.50 mW go to the trunk and its
branches to the 632 clock gates, and 1.26 mW to the branches of free-running registers, while
the gated branches below the gates take 1.34 mW. A change of the clock gating is judged by
these rows before and after it, above all those of the gates, the branches to them and the
branches below them. Report lines of the typical session::

    power typical idle clock 6.871 sequential 2.821 combinational 0.000 leakage 0.213 cells 9.905 srams 71.451 macros 19 window 29924 nets 106881 106883
    tree typical idle trunk 1.309 82 feed 2.188 206 free 1.264 199 sram 0.393 19 gate 0.338 632 leaf 1.343 2771 pclk 0.038 55 other 0.000 0
    power typical sustained clock 10.406 sequential 12.812 combinational 10.595 leakage 0.194 cells 34.007 srams 71.520 macros 19 window 29718 nets 106881 106883

Every net of the layout but two had an activity from the simulation (106,881 of 106,883).

Not covered
-----------

The activity comes from a simulation without cell delays, so glitch power is left out. The
SRAM power was not measured, and rests on the model and on the 3 mW assumption. The idle
clock table counts the tree's cells and wires only, with the clock pins of registers and SRAMs
in the sequential and SRAM figures.
