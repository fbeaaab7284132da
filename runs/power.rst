Power of release-1.2 at three loads
===================================

``make power-report LAYOUT_RUN=release-1.2`` gave the power of the routed layout of run
``route-32`` (flow of commit ``0b4a7f4``), whose DEF, netlist and SPEF the release run
``release-1.2`` rebuilt byte for byte (``6_final.def`` with MD5
``a4e3b31b1e62149a714063cfc70541a0``), from its extracted parasitics (``6_final.spef``) and the
gate-level activity that ``make check-power THREADS=4`` recorded on the same layout's netlist just
before it. Each corner runs in an OpenROAD session of its own with that corner's cell libraries,
and the three sessions took about 8 minutes side by side. The SRAMs have one typical view, which
every corner reads. The power scripts, the constraints and the testbench are unchanged since
``release-1.1``.

Loads
-----

The activity of each load covers the power window that the testbench prints for its run on the
netlist of ``route-32``. The windows and the traffic are those of ``release-1.1`` to the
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
first input beat to its last output beat. The six simulations took about 6 minutes.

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
     - 0.72
     - 0.18
     - 0.00
     - 0.19
     - 1.09
     - 3.1 %
     - 2.4 (estimate)
   * - typical
     - partial
     - 5.24
     - 5.32
     - 4.20
     - 0.18
     - 14.95
     - 42.2 %
     - 30.1 (estimate)
   * - typical
     - sustained
     - 11.99
     - 12.77
     - 10.51
     - 0.17
     - 35.44
     - 100.0 %
     - 71.5 (estimate)
   * - slow
     - idle
     - 0.56
     - 0.14
     - 0.00
     - 1.33
     - 2.04
     - 6.9 %
     - 2.4 (estimate)
   * - slow
     - partial
     - 4.09
     - 4.33
     - 3.47
     - 1.29
     - 13.19
     - 44.5 %
     - 30.1 (estimate)
   * - slow
     - sustained
     - 9.36
     - 10.37
     - 8.69
     - 1.22
     - 29.64
     - 100.0 %
     - 71.5 (estimate)
   * - fast
     - idle
     - 0.94
     - 0.22
     - 0.00
     - 0.12
     - 1.28
     - 2.8 %
     - 2.4 (estimate)
   * - fast
     - partial
     - 6.79
     - 6.82
     - 5.48
     - 0.12
     - 19.20
     - 42.0 %
     - 30.1 (estimate)
   * - fast
     - sustained
     - 15.52
     - 16.36
     - 13.70
     - 0.11
     - 45.69
     - 100.0 %
     - 71.5 (estimate)

The SRAM column comes from the macros' one typical model at every corner, so each figure in it
is an estimate. The model follows the SRAMs' activity, with 2.4, 30.1 and 71.5 mW for the 19
SRAMs at the three loads, as on ``release-1.1``. The grid and its static drop were checked with
each active SRAM drawing 3 mW, 57 mW for the 19, which is an assumption and not a result of this
report.

At idle and at 40 % of the tile rate the standard cells take 3.1 % and 42.2 % of the sustained
power at the typical corner, against the specification's 15 % and 52 %. The own power check,
which reads the same activity at the typical corner with ideal clocks, was run with
``LAYOUT_SPEF`` set to ``6_final.spef`` this time, so its figures rest on the extracted
parasitics too. It passed with the same shares as this report, 3.1 % and 42.2 % (1.106, 15.147
and 35.891 mW)::

    parasitics extracted, .../flow/orfs/results/asap7/merapi_ofr/base/6_final.spef
    PASS idle standard-cell power 3.1 % of sustained, limit 15 %
    PASS partial standard-cell power 42.2 % of sustained, limit 52 %

Its absolute figures lie up to 0.46 mW above those of this report, which propagates the clocks
through the routed tree.

At the slow corner (0.63 V, 100 C) leakage is about seven times that of the typical corner
(0.7 V, 25 C), so the idle share rises to 6.9 %. The fast corner (0.77 V, 0 C) gives the most
dynamic power, 45.69 mW of standard cells at the sustained load.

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
     - 19
     - 0.183
     - 0.144
     - 0.237
   * - trunk to the clock gates
     - 23
     - 0.141
     - 0.110
     - 0.185
   * - trunk to free-running registers
     - 78
     - 0.354
     - 0.276
     - 0.461
   * - SRAM clock chains
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - clock gates
     - 647
     - 0.013
     - 0.012
     - 0.016
   * - clock gates to the registers
     - 4489
     - 0.002
     - 0.027
     - 0.001
   * - pclk tree
     - 56
     - 0.031
     - 0.024
     - 0.040
   * - rest of the clock network
     -
     - 0.000
     - 0.000
     - 0.000
   * - clock network
     - 5312
     - 0.724
     - 0.593
     - 0.940

Of the 0.72 mW of idle clock power at the typical corner, 0.32 mW go to the trunk and its
branches to the 647 clock gates, and 0.35 mW to the branches of free-running registers. The
4,489 cells below the gates take 0.002 mW, so the gates hold their branches still at idle. No
ungated buffer drives an SRAM clock pin alone, so the row of SRAM clock chains is empty. Report
lines of the typical session::

    clock tree: trunk 19 cells, feed 23 cells, free 78 cells, sram 0 cells, gate 647 cells, leaf 4489 cells, pclk 56 cells
    power typical idle clock 0.722 sequential 0.176 combinational 0.000 leakage 0.190 cells 1.088 srams 2.449 macros 19 window 29924 nets 110977 110979
    tree typical idle trunk 0.183 19 feed 0.141 23 free 0.354 78 sram 0.000 0 gate 0.013 647 leaf 0.002 4489 pclk 0.031 56 other -0.000 0
    power typical sustained clock 11.988 sequential 12.765 combinational 10.510 leakage 0.173 cells 35.436 srams 71.518 macros 19 window 29719 nets 110977 110979

Every net of the layout but two had an activity from the simulation (110,977 of 110,979).

Against release-1.1
-------------------

Both columns come from this report at the typical corner, on each layout's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells, typical corner
     - ``route-27`` (``release-1.1``)
     - ``route-32`` (``release-1.2``)
     - Limit
   * - idle, of sustained
     - 2.8 %
     - 3.1 %
     - 15 %
   * - partial, of sustained
     - 42.0 %
     - 42.2 %
     - 52 %
   * - sustained (mW)
     - 34.08
     - 35.44
     -
   * - sustained clock network (mW)
     - 11.34
     - 11.99
     -
   * - sustained sequential (mW)
     - 12.09
     - 12.77
     -
   * - idle clock network (mW)
     - 0.57
     - 0.72
     -
   * - leakage at idle (mW)
     - 0.20
     - 0.19
     -
   * - clock network cells
     - 5,035
     - 5,312
     -

Both shares still meet their limits and rose by 0.3 and 0.2 points. The sustained power rose by
1.35 mW, of which 0.65 mW are the clock network and 0.68 mW sequential power. Combinational power
and leakage each changed by less than 0.1 mW at every load and corner. The idle clock power rose
by 0.15 mW. The branches to free-running registers grew from 37 to 78 cells and from 0.17 to 0.35
mW, while the trunk shrank from 24 to 19 cells and from 0.24 to 0.18 mW. The cells below the
gates grew from 4,253 to 4,489. The layout of ``route-32`` places the leaf buffer of each lone
port register at its registers and walks the scan chains by clock arrival, but which of these
changes added the cells was not traced. The SRAM figures and the windows are unchanged.

SRAM power of the two builds
----------------------------

The four-lane layout ``x4-17`` (``make x4-power-report LAYOUT_RUN=x4-17``) gives 2.45, 30.09 and
71.54 mW for its SRAMs, the two-lane figures to within 0.1 mW, because the macros' Liberty charges
power per clock edge and not per access. In ``fakeram7_64x256`` and ``fakeram_256x128`` alike the
``clk`` pin has one ``internal_power`` group, ``rise_power`` and ``fall_power`` of 1.345 pJ with no
``when``, so a macro takes 2.69 pJ in every cycle that its clock toggles, whether ``ce_in`` is
asserted or not. The ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` pins carry 0.013 pJ a
transition (``wd_in`` in two groups under ``when`` on ``we_in``, of equal value), and
``cell_leakage_power`` is 128.9 uW.

The enables' activity does reach the macros. This report sets each net's activity on its driver,
and the gated SRAM clock leaves leakage alone at idle. Sign-off's power check sets it on every
macro pin by name (``ce_in`` high for 24 % of the window at a working bank, 4 % at a gradient
bank), and its instance table still gives every macro 3.63 mW of internal power to within 0.01 mW.
All 19 SRAMs are clocked from the gather's gate, which is open through the whole tile, and each
bench load is set as a share of its own build's tile rate. Both builds therefore clock their SRAMs
in every cycle of the sustained window and in 40 % of the partial one, and the column is that share
of 69.0 mW (19 x 2.69 pJ at 1.35 GHz) plus 2.45 mW of leakage. The other pins add less than 0.1 mW.
A tile costs about 2.05 uJ of dynamic SRAM energy at two lanes and 1.18 uJ at four, and a model
charged per access would set the two builds apart. The column stays an estimate. Sign-off's check
adds the 3 mW of ``[power.macro_mw]`` to each macro on top of the Liberty figure (129.5 mW of macro
power on the four-lane release build, 72.5 plus 57.0), while this report leaves that setting to the
grid. How the timer weighs the 0.013 pJ of the input pins was not traced. Sign-off's table puts
them at 0.2 to 10 uW a macro, below what the annotated transitions would give.

Not covered
-----------

The activity comes from a simulation without cell delays, so glitch power is left out. The
SRAM power was not measured, and rests on the model and on the 3 mW assumption. The idle
clock table counts the tree's cells and wires only, with the clock pins of registers and SRAMs
in the sequential and SRAM figures. The report ran on the layout of ``route-32`` in this build
and not on the release run's own files, which are the same bytes. Sign-off's power check gave
163.97 mW on ``route-32`` (recorded in *Synthesis aim, output band and scan order*), and its
figures for the release run were not read here.
