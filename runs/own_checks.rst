Own checks of the reset, floorplan and power targets
====================================================

The targets that the sign-off command does not measure are held by the project's own checks in
``checks.mk``. Each check prints its figure and a PASS or FAIL line, and exits non-zero on a
miss and whenever it cannot run (a missing file, a line it cannot read, a simulation that ends
without its verdict). ``make own-checks`` runs all five and ``make own-checks-selftest`` feeds
each of them a wrong input, passing only when every check rejects it. The layout checks read
``LAYOUT_DEF`` (the placed DEF by default) and the power check also ``LAYOUT_SPEF``.

What is counted
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Definition
   * - ``check-reset-x``
     - The RTL of ``design.json`` with the models in ``sim/`` runs in four states from all
       registers unknown. Both reset pins are unknown for 2 ns, then ``rst_n`` is held low for
       15 ns and ``presetn`` for 20 ns (the specification's minimum lengths at the nominal
       clocks) with both clocks running and idle inputs (no valid, ``m_out_tready`` high, no APB
       access, ``scan_en`` and ``test_mode`` low). From the first release on, ``s_flow_tready``,
       ``s_grad_tready``, ``m_out_tvalid``, ``m_out_tlast``, ``m_out_tuser``, ``apb_pready``,
       ``apb_pslverr`` and ``scan_out`` are sampled at every falling ``clk`` edge for 400
       cycles, and a single unknown or floating bit fails.
   * - ``check-utilization``
     - Standard cells, tap cells and macros over the L outline, which is the die less the
       keep-out at its north-east corner, as the floorplan section of the specification sizes
       the core. Fill and decap cells are not counted. The check passes when the figure rounds
       to 62 %.
   * - ``check-gating``
     - Flip-flops whose clock pin is reached from a clock port through a clock-gate cell,
       walking back through buffers and inverters. ``pclk`` flops are counted in the total like
       ``clk`` flops, and lockup latches and the gates themselves are not flops here.
   * - ``check-vt``
     - SLVT cells by count among the standard cells that carry logic (taps, fill, decap and
       macros left out), against at most 25 %. The area share is printed beside it.
   * - ``check-power``
     - The layout's netlist, written from the DEF, runs in the top-level testbench with the
       kit's behavioural cell models and the project's SRAM models. Each of the runs ``idle``,
       ``partial`` and ``workload`` is simulated once for the power window that the testbench
       prints and once more to record the switching activity of every net over that window.
       The activity of each net is set on its driver pin, and power is reported at the typical
       corner. Standard-cell power is the total less the macros. Idle must stay within 15 % of
       the sustained (workload) power and the partial run within 52 %.

Results
-------

The checks were run on the placed design of run ``place-2lane`` and on the first routed layout
(``6_final.def`` with its extracted ``6_final.spef``). That layout was routed before the reset
bypass cells were kept and before the clock tree was rebuilt with fewer hold buffers, so its
area and clock power will move with the next route. The reset simulation ran on the RTL of
this commit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Check
     - Placed (``place-2lane``)
     - Routed
     - Target
     - Routed verdict
   * - unknown control outputs after reset (RTL)
     - 0 of 407 samples
     -
     - 0
     - PASS
   * - utilization of the L outline
     - 63.2 %
     - 65.6 %
     - 62 %
     - FAIL
   * - flops behind clock gates
     - 95.9 % (20,607 of 21,499)
     - 95.9 % (20,607 of 21,499)
     - at least 92 %
     - PASS
   * - SLVT share of cells
     - 9.2 % (8,033 of 87,351)
     - 12.0 % (12,432 of 103,962)
     - at most 25 %
     - PASS
   * - idle over sustained standard-cell power
     - 10.3 % (estimate)
     - 23.4 %
     - at most 15 %
     - FAIL
   * - partial over sustained standard-cell power
     - 50.5 % (estimate)
     - 54.3 %
     - at most 52 %
     - FAIL

The routed outline holds 15,843 um2 of standard cells, 301 um2 of taps and 27,898 um2 of
macros in 67,149 um2 (the 76,303 um2 die less the 9,154 um2 notch), with 18,362 um2 of fill and
decap left out. The placement that this layout was built on came to 63.1 % (14,178 um2 of
cells), so the clock tree and the hold buffers added 1,665 um2. The SLVT
share by area is 5.2 % placed and 8.3 % routed. Of the ungated flops, 850 are on ``clk`` (pin
registers, skid buffers, synchronisers and the sequencer's enables) and 42 on ``pclk``.

Power at the typical corner, in mW:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - Placed, cells
     - Routed, cells
     - Sequential
     - Combinational
     - Clock
     - Window (ns)
   * - idle
     - 2.239
     - 7.659
     - 2.930
     - 0.146
     - 4.583
     - 29,924
   * - partial
     - 10.941
     - 17.756
     - 6.959
     - 4.619
     - 6.191
     - 74,289
   * - workload
     - 21.684
     - 32.715
     - 12.788
     - 11.339
     - 8.592
     - 29,718

The split into groups is that of the routed layout. The placed design has no clock tree, so
its clock group holds only the clock gates (0.19 mW at idle). In the routed layout the tree
above the clock gates toggles in every cycle whether the gates are open or not, and at idle it
takes 4.6 of the 7.7 mW, which alone is 14 % of the sustained power. This is the load that
the design review expected the leaf clock gates to put on the idle clock, and it is the cause
of both power misses. The SRAMs draw about 71.5 mW in every run from their typical Liberty
view and are not part of the ratios.

Every bench run passed on both netlists at gate level (``BENCH PASS`` in ``idle``, ``partial``
and ``workload``), because each power window is taken from a full run.

What the figures rest on
------------------------

- The placed power figures use parasitics estimated from placement and ideal clocks. They are
  estimates, and the routed figures replace them.
- Power is at the typical corner only. The gate-level simulation has no delays, so glitch
  power in the combinational logic is not counted.
- The SRAM Liberty is a typical view only, which sets the load of their pins.
- The four-state reset check covers the RTL. On the routed netlist in four states every
  control output is known after reset except ``scan_out``, because the chains end on datapath
  flops that have no reset. This was seen once and is not a make target.
- The routed DEF keeps only a placement blockage over the notch, and no longer the keep-outs on
  each layer that the placed DEF has.

Bad inputs
----------

``make own-checks-selftest`` ran on the placed design of ``place-2lane`` and every check
rejected its input:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - Result
   * - ``check-reset-x``
     - ``rst_n`` held for 1.5 ns instead of 15 ns
     - ``apb_pready`` and ``apb_pslverr`` unknown in 12 of 425 samples
   * - ``check-reset-x``
     - the drain's ``out_valid`` register forced unknown for one cycle after reset
     - ``m_out_tvalid`` unknown in 401 of 408 samples
   * - ``check-utilization``
     - die doubled in width and height, notch moved to its corner
     - 14.3 %
   * - ``check-gating``
     - every load of a clock-gate output moved onto the ``clk`` net
     - 0.0 %
   * - ``check-vt``
     - every standard cell made SLVT
     - 100.0 %
   * - ``check-power``
     - the idle activity given as the sustained run
     - 100.0 % for both ratios
