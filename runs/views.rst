Hand-off views of release-1.0
=============================

The hand-off views were written by ``make views BUILD=...`` from the routed database of run
``release-1.0`` (commit ``ac00f74``). The view scripts are unchanged since commit ``509ff24``.
Every file and figure below is that of ``release-1.0``, the layout that is handed to the chip.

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
       obstructions are then redrawn by ``scripts/views/abstract_lef.py``. M1 to M7 are blocked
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

The sums of ``release-1.0`` are these.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - SHA-256
   * - ``merapi_ofr.gds``
     - ``49c03b8b82e3a692c82b9965d445d03eb60768b0462a4dffd2f712a078b93cfe``
   * - ``merapi_ofr.lef``
     - ``37a6913d8cbad499dd87036465be80dc060c02bac01584db2b7ce5fab43e3b6f``
   * - ``merapi_ofr.v``
     - ``8e753848c4a90e61d918151f79064c2b1876d9620cee0a435cb51423d7f3d8af``
   * - ``merapi_ofr.spef``
     - ``25254957d2c5db67701ab949e6eae34c2f3ec80a1ebad342b1f32c7c10c0a4d6``
   * - ``merapi_ofr_slow.lib``
     - ``dd919d707e5fec0c9bd75073e0216681b654cf88792215d066f4b0b301ca6bc4``
   * - ``merapi_ofr_fast.lib``
     - ``59a5341ee9e63793936fd8902157972ddd8d5e93df7fbd20f999c0b7abdfdfb0``
   * - ``merapi_ofr.func.sdc``
     - ``472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904``
   * - ``merapi_ofr.shift.sdc``
     - ``0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0``

The views took about 4 minutes by the times of their files. The two model sessions took about
25 s, and the model comparison, whose sessions read the routed netlist and its SPEF, took the
remaining 3.5 minutes.

Abstract against the layout
---------------------------

``make views-check`` (``scripts/views/check_lef.py``) reads the LEF and the routed DEF. It fails
where the LEF's size differs from the die, where a pin differs in name, layer, shape, direction
or use, where an obstruction or pin reaches into the notch, where a layer of M1 to M7 is not
blocked over the whole L, where M8 or M9 carries a shape, or where a signal pin is off the
outline. The notch is the placement blockage at the north-east corner of the DEF. On
``release-1.0`` the check passed::

    outline: die 278.856 x 288.900 um, LEF size 278.856 x 288.900 um
    notch: (195.210, 173.349) to (278.856, 288.900), 30.0 % of the width and 40.0 % of the height
    blocked M1: 100.00 % of the L
    free M8: 0 shapes
    free M9: 0 shapes
    pins: 833 of 833 match the DEF in layer, shape and direction
    PASS abstract against layout

M2 to M7 are blocked over 100.00 % of the L as well. ``make views-check-selftest`` runs the
check on two bad abstracts, and on ``release-1.0`` both failed. The writer's own abstract failed
with 19 faults. Every layer of it reaches into the notch, M8 and M9 carry a shape, and the
implant and pad layers carry obstructions. A copy with ``s_flow_tvalid`` moved to y = 10 um
failed on that pin::

    pins: 832 of 833 match the DEF in layer, shape and direction
      pin s_flow_tvalid differs: LEF [('M4', (0, 10000, 84, 10024))] against DEF [('M4', (0, 10080, 84, 10104))]
    FAIL abstract against layout: 1 faults

Timing models against the block
-------------------------------

``make views-timing`` (``scripts/views/model_timing.tcl``) times the routed netlist with the
corner's libraries, the SPEF and ``views.sdc``, and the model alone in a top of its own, in
separate sessions of the open timer. Each port gets a delay of zero against the ideal edge at
its clock port, which is the reference of the model's arcs. The model side applies the 5 % cell
derate that the chip's constraints apply to every cell, because the model's delay arcs carry no
on-chip variation while its setup and hold checks do. A chip that reads the models must do the
same. On ``route-5`` a comparison without that derate left the output arcs 5 % apart, while the
inputs agreed.

The table gives setup and hold of inputs, and the latest and earliest clock-to-output of
outputs, at the slow corner, in ps.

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
     - -237.7
     - -237.7
     - 380.0
     - 380.0
     - +0.0
   * - ``s_grad_tdata[0]``
     - clk
     - setup, hold
     - -238.0
     - -238.3
     - 366.2
     - 366.5
     - -0.3
   * - ``m_out_tready``
     - clk
     - setup, hold
     - -260.6
     - -260.8
     - 435.4
     - 435.5
     - -0.2
   * - ``m_out_tdata[0]``
     - clk
     - clock to output
     - 833.2
     - 833.9
     - 682.5
     - 674.5
     - -8.0
   * - ``apb_paddr[2]``
     - pclk
     - setup, hold
     - -255.5
     - -255.4
     - 414.4
     - 414.5
     - +0.1
   * - ``apb_psel``
     - pclk
     - setup, hold
     - -108.5
     - -108.4
     - 458.9
     - 458.8
     - +0.1
   * - ``apb_pwrite``
     - pclk
     - setup, hold
     - -345.3
     - -345.2
     - 455.9
     - 455.7
     - -0.2
   * - ``apb_pwdata[0]``
     - pclk
     - setup, hold
     - -341.3
     - -341.2
     - 456.7
     - 456.5
     - -0.2
   * - ``apb_pstrb[0]``
     - pclk
     - setup, hold
     - -237.9
     - -237.9
     - 372.7
     - 372.8
     - +0.1
   * - ``apb_prdata[0]``
     - pclk
     - clock to output
     - 794.9
     - 794.4
     - 670.2
     - 669.8
     - -0.5
   * - ``apb_pready``
     - pclk
     - clock to output
     - 914.1
     - 913.5
     - 691.5
     - 691.3
     - -0.6
   * - ``apb_pslverr``
     - pclk
     - clock to output
     - 819.3
     - 819.1
     - 684.6
     - 684.1
     - -0.5

The largest difference is 8.0 ps, on the earliest clock-to-output of ``m_out_tdata[0]``, where
the model gives 674.5 ps against 682.5 ps in the block. Its latest clock-to-output is 0.7 ps
later than the block's, so the model of this output is the more pessimistic on both sides. Every
other port agrees within 0.6 ps. At the fast corner the largest difference is 0.4 ps
(``m_out_tdata[0]``), with ``s_flow_tdata[0]`` at -145.1 ps setup and 215.7 ps hold and
``m_out_tdata[0]`` at 443.1 and 367.6 ps in the block. ``apb_penable`` has no timing path in
either view, because the bridge does not use it, and ``apb_paddr[1:0]`` are ignored likewise.

The model writer warns that it leaves out path exceptions with ``-through`` or ``-to``. The
functional constraints have such exceptions only between ``clk`` and ``pclk``, on paths inside
the block, so no port arc is affected.

Not checked
-----------

The LEF was compared with the DEF, not with the GDS. Only the thirteen ports above were
compared with the models, and pin capacitances and limits in the models were not compared. The
cause of the 8.0 ps difference at ``m_out_tdata[0]`` was not traced. No typical-corner model is
written.
