Power of release-1.0 at three loads
===================================

``make power-report LAYOUT_RUN=release-1.0`` gave the power of the routed layout of run
``release-1.0`` (commit ``ac00f74``) from its extracted parasitics (``6_final.spef``) and the
gate-level activity that ``make check-power`` records on the same layout's netlist. Each corner
runs in an OpenROAD session of its own with that corner's cell libraries, and the three sessions
took about 9 minutes side by side. The SRAMs have one typical view, which every corner reads.

Loads
-----

The activity of each load covers the power window that the testbench prints for its run on the
netlist of ``release-1.0``.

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
     - 83 to 74,373
     - one tile every 100,298 cycles, 40 % of the full tile rate
   * - sustained
     - ``workload``
     - 29,798 to 59,517
     - the second of two tiles at the full rate, 40,123 cycles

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
     - 0.53
     - 0.17
     - 0.00
     - 0.25
     - 0.95
     - 3.0 %
     - 2.4 (estimate)
   * - typical
     - partial
     - 3.98
     - 5.15
     - 4.17
     - 0.24
     - 13.54
     - 42.2 %
     - 30.1 (estimate)
   * - typical
     - sustained
     - 9.12
     - 12.34
     - 10.44
     - 0.22
     - 32.12
     - 100.0 %
     - 71.5 (estimate)
   * - slow
     - idle
     - 0.41
     - 0.14
     - 0.00
     - 1.68
     - 2.23
     - 8.1 %
     - 2.4 (estimate)
   * - slow
     - partial
     - 3.12
     - 4.22
     - 3.53
     - 1.60
     - 12.47
     - 45.2 %
     - 30.1 (estimate)
   * - slow
     - sustained
     - 7.14
     - 10.11
     - 8.82
     - 1.50
     - 27.56
     - 100.0 %
     - 71.5 (estimate)
   * - fast
     - idle
     - 0.68
     - 0.22
     - 0.00
     - 0.16
     - 1.06
     - 2.6 %
     - 2.4 (estimate)
   * - fast
     - partial
     - 5.13
     - 6.63
     - 5.45
     - 0.15
     - 17.36
     - 41.9 %
     - 30.1 (estimate)
   * - fast
     - sustained
     - 11.76
     - 15.88
     - 13.62
     - 0.14
     - 41.40
     - 100.0 %
     - 71.5 (estimate)

The SRAM column comes from the macros' one typical model at every corner, so each figure in it
is an estimate. The model now follows the SRAMs' activity, with 2.4, 30.1 and 71.5 mW for the
19 SRAMs at the three loads. The grid and its static drop were checked with each active SRAM
drawing 3 mW, 57 mW for the 19, which is an assumption and not a result of this report.

At idle and at 40 % of the tile rate the standard cells take 3.0 % and 42.2 % of the sustained
power at the typical corner, against the specification's 15 % and 52 %. The own power check,
which reads the same activity at the typical corner with ideal clocks, gave the same shares
(0.966, 13.705 and 32.495 mW). This report propagates the clocks through the routed tree.

At the slow corner (0.63 V, 100 C) leakage is about seven times that of the typical corner
(0.7 V, 25 C), so the idle share rises to 8.1 %. The fast corner (0.77 V, 0 C) gives the most
dynamic power, 41.40 mW of standard cells at the sustained load.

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
     - 13
     - 0.159
     - 0.125
     - 0.204
   * - trunk to the clock gates
     - 23
     - 0.147
     - 0.115
     - 0.192
   * - trunk to free-running registers
     - 26
     - 0.179
     - 0.141
     - 0.231
   * - SRAM clock chains
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - clock gates
     - 646
     - 0.013
     - 0.012
     - 0.016
   * - clock gates to the registers
     - 3372
     - 0.001
     - 0.018
     - 0.001
   * - pclk tree
     - 52
     - 0.029
     - 0.023
     - 0.037
   * - rest of the clock network
     -
     - 0.000
     - 0.000
     - 0.000
   * - clock network
     - 4132
     - 0.528
     - 0.434
     - 0.681

Of the 0.53 mW of idle clock power at the typical corner, 0.31 mW go to the trunk and its
branches to the 646 clock gates, and 0.18 mW to the branches of free-running registers. The
3,372 cells below the gates take 0.001 mW, so the gates hold their branches still at idle. No
ungated buffer drives an SRAM clock pin alone, so the row of SRAM clock chains is empty. A
change of the clock gating is judged by these rows before and after it. Report lines of the
typical session::

    clock tree: trunk 13 cells, feed 23 cells, free 26 cells, sram 0 cells, gate 646 cells, leaf 3372 cells, pclk 52 cells
    power typical idle clock 0.526 sequential 0.172 combinational 0.000 leakage 0.251 cells 0.950 srams 2.449 macros 19 window 29924 nets 113113 113115
    tree typical idle trunk 0.159 13 feed 0.147 23 free 0.179 26 sram 0.000 0 gate 0.013 646 leaf 0.001 3372 pclk 0.029 52 other -0.000 0
    power typical sustained clock 9.120 sequential 12.340 combinational 10.438 leakage 0.223 cells 32.121 srams 71.518 macros 19 window 29719 nets 113113 113115

Every net of the layout but two had an activity from the simulation (113,113 of 113,115).

Against route-5
---------------

The shares below come from the own power check at the typical corner on each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells, typical corner
     - ``route-5``
     - ``release-1.0``
     - Limit
   * - idle, of sustained
     - 29.4 %
     - 3.0 %
     - 15 %
   * - partial, of sustained
     - 57.9 %
     - 42.2 %
     - 52 %
   * - sustained (mW)
     - 34.43
     - 32.50
     -

Both shares now meet their limits. In the power report at the typical corner, the idle clock
network fell from 6.87 mW on ``route-5`` to 0.53 mW and the trunk from 82 cells to 13, and the
SRAMs' model figure at idle fell from 71.5 mW to 2.4 mW.

Not covered
-----------

The activity comes from a simulation without cell delays, so glitch power is left out. The
SRAM power was not measured, and rests on the model and on the 3 mW assumption. The idle
clock table counts the tree's cells and wires only, with the clock pins of registers and SRAMs
in the sequential and SRAM figures.
