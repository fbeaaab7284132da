Lane count from the first synthesis
===================================

The first synthesis of the whole RTL was run at both lane counts, with the slow-corner
libraries of all three threshold flavours, registers kept and instantiated clock gates kept
(``make synth``, the synthesis script in the tools folder). The RTL was that of commit
``3eeed53``, with ``LANES`` set to 4 and to 2 in the package and nothing else changed. Cells
are counted by unit from a hierarchical run of the same script, and the flat netlist total is
given below the tables.

.. list-table:: Cells by unit, four lanes
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
   * - ``ofr_lane``
     - 4
     - 46,272
     - 6,326.5
   * - ``ofr_gather``
     - 1
     - 30,978
     - 4,964.1
   * - ``ofr_edge_slice``
     - 4
     - 13,212
     - 1,955.8
   * - ``ofr_outlier``
     - 1
     - 7,575
     - 1,151.8
   * - ``ofr_flow_in``
     - 1
     - 5,141
     - 776.4
   * - ``ofr_out``
     - 1
     - 4,740
     - 813.7
   * - ``ofr_regs``
     - 1
     - 1,686
     - 265.6
   * - ``ofr_grad_in``
     - 1
     - 1,132
     - 175.2
   * - clock gates
     - 207
     - 617
     - 81.3
   * - ``ofr_seq``, ``ofr_apb``, synchronisers, top
     -
     - 706
     - 91.0
   * - total
     -
     - 112,116
     - 43,878.5

.. list-table:: Cells by unit, two lanes
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
   * - ``ofr_gather``
     - 1
     - 30,337
     - 4,838.6
   * - ``ofr_lane``
     - 2
     - 21,952
     - 3,085.4
   * - ``ofr_outlier``
     - 1
     - 7,530
     - 1,148.8
   * - ``ofr_edge_slice``
     - 2
     - 7,064
     - 1,026.3
   * - ``ofr_flow_in``
     - 1
     - 5,149
     - 776.7
   * - ``ofr_out``
     - 1
     - 4,759
     - 814.1
   * - ``ofr_regs``
     - 1
     - 1,673
     - 264.9
   * - ``ofr_grad_in``
     - 1
     - 1,123
     - 174.7
   * - clock gates
     - 206
     - 614
     - 80.9
   * - ``ofr_seq``, ``ofr_apb``, synchronisers, top
     -
     - 705
     - 91.3
   * - total
     -
     - 80,963
     - 39,580.0

The areas include the 19 SRAMs (27,277 um2). The flat netlists have 106,330 cells at four
lanes and 77,093 at two (21,478 flops, 8.5 % SLVT).

Choice
------

``LANES`` is set to 2, the value whose count lies nearest the planned 80,000 cells (77,093
against 106,330). The gather is about five times its estimate, because its bank input and
output registers alone hold about 7,100 flops, and this moved the four-lane count far above
the plan. Two lanes also keep the design inside what the sign-off runs fit on this machine.

The consequences are stated in the specification. A tile takes 40,118 cycles at two lanes
(bench run ``straddle``, RTL simulation) instead of 23,055 at four. The sign-off goal of
25,000 cycles a tile is stated for four lanes, and the requirements scale the sweep share
inversely with the lane count, so the goal stands open in the pending list with its figure.
At 1.35 GHz two lanes give about 105 Mpx/s, which misses the 155 Mpx/s of the scope.
