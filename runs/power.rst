Power of release-1.1 at three loads
===================================

``make power-report LAYOUT_RUN=release-1.1`` gave the power of the routed layout of run
``route-27`` (commit ``a1ebae7``), which the release run ``release-1.1`` rebuilt byte for byte,
from its extracted parasitics (``6_final.spef``) and the gate-level activity that
``make check-power THREADS=3`` recorded on the same layout's netlist just before it. Each corner
runs in an OpenROAD session of its own with that corner's cell libraries, and the three sessions
took about 8 minutes side by side. The SRAMs have one typical view, which every corner reads. The
power scripts and the testbench are unchanged since ``release-1.0``.

Loads
-----

The activity of each load covers the power window that the testbench prints for its run on the
netlist of ``route-27``. The windows and the traffic are those of ``release-1.0`` to the
nanosecond.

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

Every bench run passed on the netlist (``BENCH PASS``), each tile taking 40,118 cycles from its
first input beat to its last output beat.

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
     - 0.57
     - 0.17
     - 0.00
     - 0.20
     - 0.95
     - 2.8 %
     - 2.4 (estimate)
   * - typical
     - partial
     - 4.89
     - 5.05
     - 4.19
     - 0.19
     - 14.33
     - 42.0 %
     - 30.1 (estimate)
   * - typical
     - sustained
     - 11.34
     - 12.09
     - 10.47
     - 0.18
     - 34.08
     - 100.0 %
     - 71.5 (estimate)
   * - slow
     - idle
     - 0.45
     - 0.14
     - 0.00
     - 1.39
     - 1.98
     - 6.9 %
     - 2.4 (estimate)
   * - slow
     - partial
     - 3.83
     - 4.11
     - 3.47
     - 1.35
     - 12.75
     - 44.5 %
     - 30.1 (estimate)
   * - slow
     - sustained
     - 8.86
     - 9.82
     - 8.68
     - 1.26
     - 28.62
     - 100.0 %
     - 71.5 (estimate)
   * - fast
     - idle
     - 0.74
     - 0.22
     - 0.00
     - 0.13
     - 1.09
     - 2.5 %
     - 2.4 (estimate)
   * - fast
     - partial
     - 6.33
     - 6.49
     - 5.46
     - 0.12
     - 18.40
     - 41.8 %
     - 30.1 (estimate)
   * - fast
     - sustained
     - 14.66
     - 15.52
     - 13.66
     - 0.12
     - 43.96
     - 100.0 %
     - 71.5 (estimate)

The SRAM column comes from the macros' one typical model at every corner, so each figure in it
is an estimate. The model follows the SRAMs' activity, with 2.4, 30.1 and 71.5 mW for the 19
SRAMs at the three loads, as on ``release-1.0``. The grid and its static drop were checked with
each active SRAM drawing 3 mW, 57 mW for the 19, which is an assumption and not a result of this
report.

At idle and at 40 % of the tile rate the standard cells take 2.8 % and 42.0 % of the sustained
power at the typical corner, against the specification's 15 % and 52 %. The own power check,
which reads the same activity at the typical corner with ideal clocks, passed with 2.6 % and
41.9 % (0.806, 13.174 and 31.405 mW). It was run without ``LAYOUT_SPEF``, so it estimated the
parasitics from placement and its figures are estimates::

    parasitics estimated from placement, so every figure below is an estimate
    PASS idle standard-cell power 2.6 % of sustained, limit 15 %
    PASS partial standard-cell power 41.9 % of sustained, limit 52 %

Its last step (``scripts/own/power.tcl``) was then run alone on the same activity with
``LAYOUT_SPEF`` set to ``6_final.spef``, as on ``release-1.0``, and gave the same shares as this
report, 2.8 % and 42.0 % (0.963, 14.513 and 34.518 mW). This report reads the SPEF too and
propagates the clocks through the routed tree.

At the slow corner (0.63 V, 100 C) leakage is about seven times that of the typical corner
(0.7 V, 25 C), so the idle share rises to 6.9 %. The fast corner (0.77 V, 0 C) gives the most
dynamic power, 43.96 mW of standard cells at the sustained load.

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
     - 24
     - 0.243
     - 0.191
     - 0.313
   * - trunk to the clock gates
     - 16
     - 0.112
     - 0.088
     - 0.144
   * - trunk to free-running registers
     - 37
     - 0.171
     - 0.133
     - 0.221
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
     - 4253
     - 0.002
     - 0.026
     - 0.001
   * - pclk tree
     - 59
     - 0.036
     - 0.029
     - 0.047
   * - rest of the clock network
     -
     - 0.000
     - 0.000
     - 0.000
   * - clock network
     - 5035
     - 0.577
     - 0.479
     - 0.742

Of the 0.57 mW of idle clock power at the typical corner, 0.36 mW go to the trunk and its
branches to the 646 clock gates, and 0.17 mW to the branches of free-running registers. The
4,253 cells below the gates take 0.002 mW, so the gates hold their branches still at idle. No
ungated buffer drives an SRAM clock pin alone, so the row of SRAM clock chains is empty. Report
lines of the typical session::

    clock tree: trunk 24 cells, feed 16 cells, free 37 cells, sram 0 cells, gate 646 cells, leaf 4253 cells, pclk 59 cells
    power typical idle clock 0.574 sequential 0.173 combinational 0.000 leakage 0.199 cells 0.946 srams 2.449 macros 19 window 29924 nets 116610 116612
    tree typical idle trunk 0.243 24 feed 0.112 16 free 0.171 37 sram 0.000 0 gate 0.013 646 leaf 0.002 4253 pclk 0.036 59 other -0.000 0
    power typical sustained clock 11.338 sequential 12.090 combinational 10.475 leakage 0.181 cells 34.084 srams 71.518 macros 19 window 29719 nets 116610 116612

Every net of the layout but two had an activity from the simulation (116,610 of 116,612).

Against release-1.0
-------------------

Both columns come from this report at the typical corner, on each layout's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells, typical corner
     - ``release-1.0``
     - ``route-27`` (``release-1.1``)
     - Limit
   * - idle, of sustained
     - 3.0 %
     - 2.8 %
     - 15 %
   * - partial, of sustained
     - 42.2 %
     - 42.0 %
     - 52 %
   * - sustained (mW)
     - 32.12
     - 34.08
     -
   * - sustained clock network (mW)
     - 9.12
     - 11.34
     -
   * - idle clock network (mW)
     - 0.53
     - 0.57
     -
   * - leakage at idle (mW)
     - 0.25
     - 0.20
     -
   * - clock network cells
     - 4,132
     - 5,035
     -

Both shares still meet their limits and fell slightly. Every standard-cell figure changed. The
sustained power rose by 1.96 mW, of which 2.22 mW are the clock network, whose cells below the
gates grew from 3,372 to 4,253 and whose trunk grew from 13 to 24 cells with the finer tree of
``route-27``. Sequential and combinational power changed by less than 0.3 mW at each load.
Leakage fell by about a fifth at every corner although the cell area grew, and the cause was not
traced. The SRAM figures and the windows are unchanged.

Not covered
-----------

The activity comes from a simulation without cell delays, so glitch power is left out. The
SRAM power was not measured, and rests on the model and on the 3 mW assumption. The idle
clock table counts the tree's cells and wires only, with the clock pins of registers and SRAMs
in the sequential and SRAM figures. The sign-off's power figures of ``release-1.1`` are in its
run record.
