Hand-off views of route-5
=========================

The hand-off views were written by ``make views`` from the routed database of run ``route-5``
(commit ``3e59487``), with the view scripts of commit ``509ff24``. The outline and the RTL will
still change before release, so every file and figure below is that of ``route-5``. The same
target writes them again from the final database, with the build folder as its only argument
(``make views BUILD=...``).

Files
-----

The files are written to ``views/`` in the build folder, with their SHA-256 sums in
``merapi_ofr.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Source and method
   * - ``merapi_ofr.gds``
     - ``6_final.gds`` of the finishing stage, the routed DEF merged with the cells' GDS. It
       contains the filler cells placed before detailed routing. The kit has no metal fill rules,
       so there is no density fill.
   * - ``merapi_ofr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session, whose
       obstructions are then redrawn by ``scripts/views/abstract_lef.py``: M1 to M7 are blocked
       over the L, and the notch and M8 and M9 carry no shape. The writer itself blocks every used
       layer over the whole bounding box, M8, M9 and the notch included.
   * - ``merapi_ofr_slow.lib``, ``merapi_ofr_fast.lib``
     - ``write_timing_model`` on the routed database with its SPEF and propagated clocks, each
       corner in a session of its own, from the functional constraints without
       ``set_driving_cell`` (``views.sdc``).
   * - ``merapi_ofr.v``
     - ``6_final.v``, the routed netlist without filler, tap and other physical-only cells.
   * - ``merapi_ofr.spef``
     - ``6_final.spef``. The kit's extraction rules hold one process corner, so one SPEF serves
       the slow, typical and fast timing corners, as in sign-off. The target fails if the rules
       ever hold more than one.
   * - ``merapi_ofr.func.sdc``, ``merapi_ofr.shift.sdc``
     - the constraints of the two modes as committed. Both source the sign-off command's SDC
       procedures (``/opt/signoff/sdc.tcl``) for the mean clock arrival.

The views took 5 min 12 s: about 30 s for the two model sessions, and the rest mostly for the
model comparison, whose sessions read the routed netlist and its SPEF.

Abstract against the layout
---------------------------

``make views-check`` (``scripts/views/check_lef.py``) reads the LEF and the routed DEF. It fails
where the LEF's size differs from the die, where a pin differs in name, layer, shape, direction
or use, where an obstruction or pin reaches into the notch, where a layer of M1 to M7 is not
blocked over the whole L, where M8 or M9 carries a shape, or where a signal pin is off the
outline. The notch is the placement blockage at the north-east corner of the DEF. On
``route-5``::

    outline: die 263.520 x 288.900 um, LEF size 263.520 x 288.900 um
    notch: (184.464, 173.349) to (263.520, 288.900), 30.0 % of the width and 40.0 % of the height
    blocked M1: 100.00 % of the L
    free M8: 0 shapes
    free M9: 0 shapes
    pins: 833 of 833 match the DEF in layer, shape and direction
    PASS abstract against layout

``make views-check-selftest`` runs the check on two bad abstracts, and both failed. The
writer's own abstract failed with 19 faults (every layer reaches into the notch, M8 and M9 are
blocked, and the implant and pad layers carry obstructions), and a copy with ``s_flow_tvalid``
moved to y = 10 um failed on that pin::

    pins: 832 of 833 match the DEF in layer, shape and direction
      pin s_flow_tvalid differs: LEF [('M4', (0, 10000, 84, 10024))] against DEF [('M4', (0, 7872, 84, 7896))]
    FAIL abstract against layout: 1 faults

Timing models against the block
-------------------------------

``make views-timing`` (``scripts/views/model_timing.tcl``) times the routed netlist with the
corner's libraries, the SPEF and ``views.sdc``, and the model alone in a top of its own, in
separate sessions of the open timer. Each port gets a delay of zero against the ideal edge at
its clock port, which is the reference of the model's arcs. The table gives setup and hold of
inputs, and the latest and earliest clock-to-output of outputs, at the slow corner, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 12 10 12 10 14

   * - Port
     - Clock
     - Arcs
     - Setup or late, block
     - Model
     - Hold or early, block
     - Model
     - Largest difference
   * - ``s_flow_tdata[0]``
     - clk
     - setup, hold
     - -127.9
     - -128.0
     - 249.2
     - 249.4
     - +0.2
   * - ``s_grad_tdata[0]``
     - clk
     - setup, hold
     - -173.9
     - -174.0
     - 298.0
     - 298.3
     - +0.3
   * - ``m_out_tready``
     - clk
     - setup, hold
     - -84.5
     - -84.7
     - 361.4
     - 361.7
     - +0.3
   * - ``m_out_tdata[0]``
     - clk
     - clock to output
     - 646.5
     - 647.2
     - 548.3
     - 548.4
     - +0.7
   * - ``apb_paddr[2]``
     - pclk
     - setup, hold
     - -264.2
     - -264.1
     - 361.0
     - 360.9
     - -0.1
   * - ``apb_psel``
     - pclk
     - setup, hold
     - -159.5
     - -159.5
     - 373.2
     - 373.1
     - -0.1
   * - ``apb_pwrite``
     - pclk
     - setup, hold
     - -263.9
     - -263.9
     - 370.7
     - 370.6
     - -0.1
   * - ``apb_pwdata[0]``
     - pclk
     - setup, hold
     - -248.2
     - -248.1
     - 359.8
     - 359.7
     - -0.1
   * - ``apb_pstrb[0]``
     - pclk
     - setup, hold
     - -256.6
     - -256.5
     - 364.2
     - 364.1
     - +0.1
   * - ``apb_prdata[0]``
     - pclk
     - clock to output
     - 848.1
     - 848.3
     - 722.5
     - 722.3
     - -0.2
   * - ``apb_pready``
     - pclk
     - clock to output
     - 840.2
     - 839.5
     - 674.0
     - 673.8
     - -0.7
   * - ``apb_pslverr``
     - pclk
     - clock to output
     - 824.4
     - 825.0
     - 709.7
     - 709.0
     - -0.7

At the fast corner the largest difference is 0.5 ps (``apb_pslverr``), with
``s_flow_tdata[0]`` at -85.6 ps setup and 152.5 ps hold and ``m_out_tdata[0]`` at 354.7 and
305.9 ps. ``apb_penable`` has no timing path in either view, because the bridge does not use
it, and ``apb_paddr[1:0]`` are ignored likewise.

The first comparison read the model without a derate, and the output arcs then differed by 5 %
(``m_out_tdata[0]`` at 616.4 and 577.3 ps in the model against 646.5 and 548.3 in the block),
while the inputs agreed. The model's delay arcs carry no on-chip variation and its setup and
hold checks do. The model side of the comparison therefore applies the 5 % cell derate that the
chip's constraints apply to every cell, and a chip that reads the models must do the same.

The writer warns that it leaves out path exceptions with ``-through`` or ``-to``. The
functional constraints have such exceptions only between ``clk`` and ``pclk``, on paths inside
the block, so no port arc is affected.

Not checked
-----------

The LEF was compared with the DEF, not with the GDS. Only the thirteen ports above were
compared with the models, and pin capacitances and limits in the models were not compared.
No typical-corner model is written.
