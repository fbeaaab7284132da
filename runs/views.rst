Hand-off views of release-1.1
=============================

The hand-off views were written by ``make views THREADS=3`` from the routed database of run
``route-27`` (commit ``a1ebae7``), which the release run ``release-1.1`` rebuilt byte for byte
(``6_final.def`` with MD5 ``da18d8e4f681becaa32f73313d0e404c``). The view scripts are unchanged
since commit ``509ff24``. Every file and figure below is that of this layout, which is handed to
the chip, and replaces those of ``release-1.0`` (commit ``ac00f74``).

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

The sums of ``release-1.1`` are these. Every file but the two constraint files differs from
``release-1.0``, and the constraints are those of ``release-1.0`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - SHA-256
   * - ``merapi_ofr.gds``
     - ``e183da9b1257f63f48cf814923efdf1fd492568da11a145df64e454a75b13603``
   * - ``merapi_ofr.lef``
     - ``adbd5d34e47973b7155a457cb282e846c8fb7a7c00c5874573aca7af20c73d55``
   * - ``merapi_ofr.v``
     - ``3543a1d261bb83dd94c3e5206c92e9aa88e4f502d87de904f4f2d96fc0f19c27``
   * - ``merapi_ofr.spef``
     - ``23610a1bc9a959d261d2c520114ec9d22d96c607c58ce1c7f70e24d1075349bb``
   * - ``merapi_ofr_slow.lib``
     - ``2fa8b583bcb2d7d225f6b2b8d5eb8aa8f6e241b6793a103c101e825afe4c5779``
   * - ``merapi_ofr_fast.lib``
     - ``bbcf61a7f9356ab09ac35f9d36fc1d6aafbf25a9f98a47329a4a6015f48b4e8a``
   * - ``merapi_ofr.func.sdc``
     - ``472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904``
   * - ``merapi_ofr.shift.sdc``
     - ``0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0``

The views took about 4 minutes by the times of their files, as on ``release-1.0``. The two model
sessions took about 25 s, and the model comparison, whose sessions read the routed netlist and its
SPEF, took the remaining 3.5 minutes.

Abstract against the layout
---------------------------

``make views-check`` (``scripts/views/check_lef.py``) reads the LEF and the routed DEF. It fails
where the LEF's size differs from the die, where a pin differs in name, layer, shape, direction
or use, where an obstruction or pin reaches into the notch, where a layer of M1 to M7 is not
blocked over the whole L, where M8 or M9 carries a shape, or where a signal pin is off the
outline. The notch is the placement blockage at the north-east corner of the DEF. On
``release-1.1`` the check passed::

    outline: die 278.856 x 288.900 um, LEF size 278.856 x 288.900 um
    notch: (195.210, 173.349) to (278.856, 288.900), 30.0 % of the width and 40.0 % of the height
    blocked M1: 100.00 % of the L
    free M8: 0 shapes
    free M9: 0 shapes
    pins: 833 of 833 match the DEF in layer, shape and direction
    PASS abstract against layout

M2 to M7 are blocked over 100.00 % of the L as well. ``make views-check-selftest`` runs the
check on two bad abstracts, and on ``release-1.1`` both failed. The writer's own abstract failed
with 19 faults. Every layer of it reaches into the notch, M8 and M9 carry a shape, and the
implant and pad layers carry obstructions. A copy with ``s_flow_tvalid`` moved to y = 10 um
failed on that pin, which now sits at y = 4.332 um (10.092 um on ``release-1.0``) since the
gradient pins were spread over the south of the west edge::

    pins: 832 of 833 match the DEF in layer, shape and direction
      pin s_flow_tvalid differs: LEF [('M4', (0, 10000, 84, 10024))] against DEF [('M4', (0, 4320, 84, 4344))]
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
     - -325.6
     - -325.5
     - 460.2
     - 460.1
     - +0.1
   * - ``s_grad_tdata[0]``
     - clk
     - setup, hold
     - -404.3
     - -404.2
     - 538.7
     - 538.7
     - +0.1
   * - ``m_out_tready``
     - clk
     - setup, hold
     - -324.0
     - -323.8
     - 517.8
     - 517.8
     - +0.2
   * - ``m_out_tdata[0]``
     - clk
     - clock to output
     - 900.7
     - 901.0
     - 753.4
     - 748.7
     - -4.7
   * - ``apb_paddr[2]``
     - pclk
     - setup, hold
     - -289.5
     - -289.3
     - 442.7
     - 442.4
     - -0.3
   * - ``apb_psel``
     - pclk
     - setup, hold
     - -56.1
     - -55.9
     - 539.0
     - 539.0
     - +0.2
   * - ``apb_pwrite``
     - pclk
     - setup, hold
     - -440.6
     - -440.6
     - 561.6
     - 561.6
     - +0.0
   * - ``apb_pwdata[0]``
     - pclk
     - setup, hold
     - -392.4
     - -392.4
     - 526.1
     - 526.1
     - +0.0
   * - ``apb_pstrb[0]``
     - pclk
     - setup, hold
     - -293.3
     - -293.2
     - 469.2
     - 469.1
     - +0.1
   * - ``apb_prdata[0]``
     - pclk
     - clock to output
     - 907.7
     - 907.5
     - 775.6
     - 775.1
     - -0.5
   * - ``apb_pready``
     - pclk
     - clock to output
     - 1015.4
     - 1014.9
     - 787.2
     - 786.7
     - -0.5
   * - ``apb_pslverr``
     - pclk
     - clock to output
     - 999.2
     - 999.7
     - 857.1
     - 856.7
     - +0.5

The largest difference is 4.7 ps (8.0 ps on ``release-1.0``), on the earliest clock-to-output of
``m_out_tdata[0]``, where the model gives 748.7 ps against 753.4 ps in the block. Its latest
clock-to-output is 0.3 ps later than the block's, so the model of this output is the more
pessimistic on both sides. Every other port agrees within 0.5 ps. At the fast corner the largest
difference is 4.0 ps, on the hold of ``m_out_tready``, which the model asks for as 261.4 ps against
257.4 ps in the block, on the safe side. The other ports agree within 0.4 ps there, with
``s_flow_tdata[0]`` at -180.9 ps setup and 248.1 ps hold and ``m_out_tdata[0]`` at 482.5 and
399.3 ps in the block.

Every arc moved against ``release-1.0``, in line with the later mean clock arrival at the
registers of ``route-27`` (655.7 ps for ``clk`` and 663.0 ps for ``pclk`` at the slow corner,
against 565 and 566 ps). At the slow corner the hold of every input is 28 to 173 ps longer, every
clock-to-output is 67 to 180 ps later, and the setup of every input but ``apb_psel`` is 34 to
166 ps more negative. The setup of ``apb_psel`` went from -108.5 to -56.1 ps. The tables of both corners are in ``model_timing.rst`` of the views. ``apb_penable`` has no timing path in
either view, because the bridge does not use it, and ``apb_paddr[1:0]`` are ignored likewise.

The model writer warns that it leaves out path exceptions with ``-through`` or ``-to``. The
functional constraints have such exceptions only between ``clk`` and ``pclk``, on paths inside
the block, so no port arc is affected.

Not checked
-----------

The LEF was compared with the DEF, not with the GDS. Only the twelve ports above and
``apb_penable`` were compared with the models, and pin capacitances and limits in the models were
not compared. The causes of the 4.7 ps difference at ``m_out_tdata[0]`` and the 4.0 ps difference
at ``m_out_tready`` were not traced. No typical-corner model is
written.
