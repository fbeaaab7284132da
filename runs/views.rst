Hand-off views of release-1.2
=============================

The hand-off views were written by ``make views THREADS=4`` from the routed database of run
``route-32`` (flow of commit ``0b4a7f4``). The release run ``release-1.2``, ``make signoff`` of
commit ``d1d66d0`` from a clean clone, rebuilt that database. Its ``6_final.def`` (MD5
``a4e3b31b1e62149a714063cfc70541a0``), ``6_final.odb``, ``6_final.v`` and ``6_final.spef`` are
byte-identical to those of ``route-32``, and its ``6_final.gds`` has the same geometry by a KLayout
layout comparison and differs from it only outside the geometry. Between the two commits only
records, documents, the pending list and the tools notes changed. Every file and figure below is
that of this layout, which is handed to the chip as release 1.2, and replaces those of
``release-1.1`` (``route-27``, commit ``a1ebae7``). The view scripts are unchanged since commit
``509ff24``.

The views had already been written once in the same build. They were written again for this
record, and the second run gave the same SHA-256 sum for every file and the same comparison tables.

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

The sums of ``release-1.2`` are these. Every file but the two constraint files differs from
``release-1.1``, and the constraints are unchanged since ``release-1.0``. The sum of
``merapi_ofr.gds`` is that of the GDS of ``route-32``. The release run's own GDS has the same
geometry but other bytes, so a copy of it gives another sum. Every other view is written from the
DEF, database, netlist and SPEF, which are the same files in both runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - SHA-256
   * - ``merapi_ofr.gds``
     - ``5a8324b73b4bfaac016f314a1087fe225b4115ac448528d07263dd9c2aeadec3``
   * - ``merapi_ofr.lef``
     - ``6e4817cef49b25df6695b8c08ca56f2bacdbce14219768c3ae73edf892b6144a``
   * - ``merapi_ofr.v``
     - ``a9f1f83cf9d59aca4db9e77e25b3b0fd3c50bd6adb6f3171a6189c5e39a18b13``
   * - ``merapi_ofr.spef``
     - ``0ce7b0890b5e987f5878f008a430b3e876b504454c7e482c1581870872d623b6``
   * - ``merapi_ofr_slow.lib``
     - ``ad5f796195e791841df1192bb4f473be5a999051ed391245a607bcb4a4ef8e45``
   * - ``merapi_ofr_fast.lib``
     - ``379d0f21c26330bd797a2af3f89c05ad073afbc556b8bb5b71d373c7abd9b35a``
   * - ``merapi_ofr.func.sdc``
     - ``472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904``
   * - ``merapi_ofr.shift.sdc``
     - ``0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0``

The views took 3 minutes 55 seconds. The two model sessions took about 25 s, and the model
comparison, whose sessions read the routed netlist and its SPEF, took the remaining 3.5 minutes.

Abstract against the layout
---------------------------

``make views-check`` (``scripts/views/check_lef.py``) reads the LEF and the routed DEF. It fails
where the LEF's size differs from the die, where a pin differs in name, layer, shape, direction
or use, where an obstruction or pin reaches into the notch, where a layer of M1 to M7 is not
blocked over the whole L, where M8 or M9 carries a shape, or where a signal pin is off the
outline. The notch is the placement blockage at the north-east corner of the DEF. On
``release-1.2`` the check passed::

    outline: die 282.744 x 288.900 um, LEF size 282.744 x 288.900 um
    notch: (197.964, 173.349) to (282.744, 288.900), 30.0 % of the width and 40.0 % of the height
    blocked M1: 100.00 % of the L
    free M8: 0 shapes
    free M9: 0 shapes
    pins: 833 of 833 match the DEF in layer, shape and direction
    PASS abstract against layout

M2 to M7 are blocked over 100.00 % of the L as well. The die is 3.888 um wider than on
``release-1.1`` (278.856 um) and as tall, so the notch now starts at x = 197.964 um (195.210 um).
``make views-check-selftest`` runs the check on two bad abstracts, and on ``release-1.2`` both
failed. The writer's own abstract failed with 19 faults. Every layer of it reaches into the notch,
M8 and M9 carry a shape, and the implant and pad layers carry obstructions. A copy with
``s_flow_tvalid`` moved to y = 10 um failed on that pin, which sits at y = 12.588 um on this
layout (4.332 um on ``release-1.1``)::

    pins: 832 of 833 match the DEF in layer, shape and direction
      pin s_flow_tvalid differs: LEF [('M4', (0, 10000, 84, 10024))] against DEF [('M4', (0, 12576, 84, 12600))]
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
     - -317.3
     - -317.2
     - 446.6
     - 446.4
     - -0.2
   * - ``s_grad_tdata[0]``
     - clk
     - setup, hold
     - -258.2
     - -258.2
     - 400.0
     - 400.0
     - +0.0
   * - ``m_out_tready``
     - clk
     - setup, hold
     - -321.9
     - -321.0
     - 502.8
     - 502.7
     - +0.9
   * - ``m_out_tdata[0]``
     - clk
     - clock to output
     - 811.5
     - 811.7
     - 644.2
     - 643.2
     - -1.0
   * - ``apb_paddr[2]``
     - pclk
     - setup, hold
     - -102.5
     - -102.4
     - 289.0
     - 288.8
     - -0.2
   * - ``apb_psel``
     - pclk
     - setup, hold
     - -50.4
     - -50.3
     - 341.5
     - 341.4
     - -0.1
   * - ``apb_pwrite``
     - pclk
     - setup, hold
     - -163.6
     - -163.7
     - 309.4
     - 309.5
     - +0.1
   * - ``apb_pwdata[0]``
     - pclk
     - setup, hold
     - -246.5
     - -246.4
     - 408.8
     - 408.8
     - +0.1
   * - ``apb_pstrb[0]``
     - pclk
     - setup, hold
     - -255.4
     - -255.3
     - 398.6
     - 398.5
     - -0.1
   * - ``apb_prdata[0]``
     - pclk
     - clock to output
     - 908.7
     - 908.4
     - 771.9
     - 771.6
     - -0.3
   * - ``apb_pready``
     - pclk
     - clock to output
     - 1209.3
     - 1209.3
     - 930.3
     - 929.4
     - -0.9
   * - ``apb_pslverr``
     - pclk
     - clock to output
     - 875.3
     - 875.1
     - 758.8
     - 758.4
     - -0.4

The largest difference is 1.0 ps (4.7 ps on ``release-1.1``), on the earliest clock-to-output of
``m_out_tdata[0]``, where the model gives 643.2 ps against 644.2 ps in the block, on the safe
side for hold at the chip. The two others over 0.5 ps are on the safe side too. The model asks
``m_out_tready`` for 0.9 ps more setup, and gives ``apb_pready`` an earliest clock-to-output
0.9 ps earlier. Every other port agrees within 0.4 ps. At the fast corner the largest difference
is 0.4 ps (4.0 ps on ``release-1.1``), on the latest clock-to-output of ``apb_prdata[0]`` and
``apb_pslverr``, which the model gives later than the block. There ``s_flow_tdata[0]`` has
-173.7 ps setup and 241.3 ps hold and ``m_out_tdata[0]`` leaves at 432.3 and 337.4 ps in the
block.

Every arc moved against ``release-1.1``. The mean clock arrival at the registers of ``route-32`` is
earlier, 616.8 ps for ``clk`` and 605.0 ps for ``pclk`` at the slow corner against 655.7 and 663.0
ps. At the slow corner the hold of every input is 13.6 to 252.2 ps shorter, and the setup of every
input is 2.1 to 277.0 ps less negative. The clock-to-output of ``m_out_tdata[0]`` is 89.2 (latest)
and 109.2 ps (earliest) earlier, and that of ``apb_pslverr`` 123.9 and 98.3 ps earlier.
``apb_prdata[0]`` moved by less than 4 ps. ``apb_pready`` is the exception, 193.9 and 143.1 ps
later, at 1,209.3 ps, still within the 3 ns that its 40 % budget outside leaves to the block. Most
of these moves are larger than the change of the mean arrival, and the rest of their cause was not
traced. The tables of both corners are in ``model_timing.rst`` of the views. ``apb_penable`` has no
timing path in either view, because the bridge does not use it, and ``apb_paddr[1:0]`` are ignored
likewise.

The model writer warns that it leaves out path exceptions with ``-through`` or ``-to``. The
functional constraints have such exceptions only between ``clk`` and ``pclk``, on paths inside
the block, so no port arc is affected.

Not checked
-----------

The LEF was compared with the DEF, not with the GDS. The views were written from the database of
``route-32`` and not from the release run's files. That run's GDS was not opened here, and its
geometry is taken as equal on the strength of the KLayout comparison made in the release run.
Only the twelve ports above and ``apb_penable`` were compared with the models, and pin
capacitances and limits in the models were not compared. The cause of the later
``apb_pready`` arcs was not traced. No typical-corner model is written.
