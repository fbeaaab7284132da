Port registers: clock, window and slew
======================================

The stream budgets count from the mean clock arrival of the 1,025 port registers of ``clk``, and
each port register must be clocked within 37 ps of that mean at every corner. In the release run
(``release-1.0``, layout identical to ``route-13``) the gradient pin registers were clocked up to
58 ps after the mean at the slow corner, their clock pins saw 76 ps of slew at the typical corner,
and ``s_grad_tdata`` missed setup by 87 ps on 89 pins and hold by 9 ps on 3.

Capture clock of the two worst paths
------------------------------------

Both paths were timed again on the release database with sign-off's parasitics of each corner
and the functional constraints, one corner a session (a router script under
``build/an``, not committed). The launch side is the input delay, counted from the register that
the constraints take as the mean arrival.

``s_grad_tdata[23]`` to ``u_grad_in.pin_data[23]``, setup, slow corner, slack -88.3 ps:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14

   * - Stage (capture clock)
     - Cell
     - Delay ps
     - At ps
   * - ``clk`` port, root buffers ``clkbuf_0_clk``, ``clkbuf_leaf_0_clk``, ``clkbuf_1_1__f_clk``
     - BUFx12f
     - 147.9
     - 147.9
   * - ``clkbuf_leaf_4_clk``, one load at the end of a 22.6 ps wire
     - BUFx8
     - 73.4
     - 221.3
   * - coarse gate ``u_gate_grad_in.u_icg``
     - ICGx1
     - 21.7
     - 243.0
   * - four buffer levels of the coarse branch (``clkbuf_0__025442_`` to
       ``clkbuf_leaf_2__025442_``)
     - BUFx8, BUFx12f, BUFx4f, BUFx6f
     - 194.4
     - 437.4
   * - pin-gate copy ``u_grad_in.u_pin_gate.u_icg_copy344``
     - ICGx1
     - 27.7
     - 465.1
   * - leaf ``clkbuf_leaf_1__025445__copy344`` and its wire, 18 loads
     - BUFx8
     - 58.6
     - 523.7

The data side adds nine hold buffers (``hold38764`` to ``hold38768`` and ``hold25936`` to
``hold25939``) and the slew buffer ``load_slew31375``, 254 ps between the port and the input buffer
``input385``, whose 22.6 fF of wire gives 129 ps of slew at the register. The mean arrival that the
input delay counts from is 568.6 ps.

``s_grad_tdata[70]`` to ``u_grad_in.pin_data[70]``, hold, fast corner, slack -8.2 ps: the launch
counts from a gather register clocked at 260.3 ps. The capture clock takes the same root and
coarse gate (163.9 ps at the gate's output), then ``clkbuf_0__025442_``,
``clkbuf_leaf_0__025442_``, ``clkbuf_3_1__f__025442_`` and ``clkbuf_leaf_3__025442_`` (130.2 ps),
the pin-gate copy ``u_icg_copy346`` (28.8 ps) and its leaf (35.8 ps) to 358.7 ps, 98 ps after the
reference. The data path holds one ``rebuffer31819`` (34.2 ps) and the input buffer.

Cause
-----

The gradient pin registers sat two gate levels and up to six buffer levels below the root, and
the tree builder balanced the coarse branch against its own registers, not against the port
registers of the other streams. The io placer packed the 139 gradient pins into 17 um at the south
end of the west edge. Their registers, input buffers and hold buffers filled that corner, and the
leaf buffers of the pin-gate copies were legalised about 25 um away, which gave long leaf wires
and the slow clock edges. Routed leaf clock nets lie mostly on M2 to M4 (36 of 47 mm of leaf wire
on ``route-15``), while the tree was built and timed with M5's resistance, so the flow saw neither
the late arrival nor the slew.

Attempts
--------

The figures are port-register arrivals about their mean at the slow corner. Placement estimates
come from the clock tree stage, the others from the routed layout extracted with the kit's rules
and sign-off's cut resistances, or by sign-off itself.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Result
   * - ``cts-a``
     - Each pin and slot gate kept whole and placed at the middle of its registers
     - The tree builder moved each gate next to its driver; held in place, the slot trees spread
       over 86 ps (placement estimate). Dropped.
   * - ``cts-b``
     - Port registers in patches of at most 50 um and 40 flops, each with its own gate, and the
       tree below each gate rebuilt as one buffer
     - The gradient branch came out 90 to 150 ps late (placement estimate). Dropped.
   * - ``route-15``
     - Gate copies and port registers moved after the tree to the net below the same gate that
       narrows the spread (``flow/port_clocks.tcl``)
     - -28 to +28 ps by placement estimate; -49 to +58 ps by sign-off's parasitics, and sign-off
       setup -105.7 ps on ``s_grad_tdata``
   * - ``route-16``
     - Tree built and timed with M3's resistance; port registers in gate copies of their own
     - -54 to +41 ps; gradient leaves 25 um from their registers, clock-pin slew up to 82 ps
   * - ``route-17``
     - Every stream pin of the west edge placed at an even pitch
     - Global routing at 8,250 tracks of overflow; stopped at global route
   * - ``route-18``
     - Gradient pins alone spread over the south 50 um of the west edge
     - Gradient pin registers +1 to +11 ps; all port registers -76 to +72 ps, the extremes being
       registers on the coarse branches of the flow ingress and the output stage
   * - ``route-27``
     - SRAM chains tapped at the latest net within 100 um of the pin, with the port work above
     - Port registers -29 to +26 ps about their mean; every SRAM leads its input registers

Port-register arrivals
----------------------

Spread of the port registers' clock arrivals about their mean, worst register on either side. The
release figures are sign-off's (``port_skew`` items of the ``clocks`` check). The ``route-27``
figures come from the routed layout extracted with the kit's rules and sign-off's cut resistances
(a router script under ``build/an``, 962 registers found from the stream ports, where sign-off
counts 1,025), so they are the flow's own reading until the release run judges them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - ``release-1.0``
     - ``route-27``
     - Limit
   * - slow
     - +57.5 ps
     - -29.4 to +26.2 ps
     - 37.0 ps
   * - typical
     - +56.0 ps
     - -22.3 to +21.0 ps
     - 37.0 ps
   * - fast
     - +53.8 ps
     - -19.9 to +23.8 ps
     - 37.0 ps

The clock slew at the port registers is at most 66 ps at the typical corner on ``route-27``, on
``u_grad_in.ready_q``, which sits alone on the ingress's coarse branch. Its leaf buffer was left
outside the pin strip's region, because only the trees below port gates are pulled in. That miss is
open.

The release run judged the same layout (``release-1.1``). Sign-off's ``clocks`` check counts 1,025
port registers and found 8 over the bound at the slow corner (worst 96.3 ps, against 124 on
``release-1.0``), 5 at the typical corner (80.0 ps) and 1 at the fast corner (68.1 ps). The worst
is ``u_gather.anch_bank[0].read_q[52]``, which sign-off takes as a port register and the flow's
port balancing does not, because it finds port registers only through the stream ports' fan-in
and fan-out. Clock-pin slew at the typical corner
is over 60 ps on one pin, ``u_grad_in.ready_q`` at 66.3 ps, against 57 pins and 76.1 ps on
``release-1.0``. Both stay open.
