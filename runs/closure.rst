Closure of the routed design
============================

This record follows the routed design from run ``route-5`` to the release run. Each class of
miss of the ``route-5`` sign-off was traced to a cause and fixed there, in the order of the
classes below. Layouts were judged at global routing and with the flow's own timing after the
ECO stage. The sign-off figures are those of the release run (``make signoff`` from a clean
clone), named in each table.

Lane channel and outline
------------------------

The outline grew to 62 % of the routed area: the floorplan now grows the synthesized cells by
1.163, the routed-to-synthesized ratio of ``route-5``, and the bounding box became
278.856 x 288.900 um (80,561 um2) with the merged RTL.

The crossing demand of ``route-5`` is in ``runs/channel.rst``. The channel's faces ran at a
quarter to a third of a net per free track, while M6 over the red column carried 1,757 nets on
2,669 free tracks, 684 on 663 in its worst quarter. The cause was placement: about 13,000 cells
stood in the corner west of the red banks and above the backward field, and their wires to the
lanes and to the red banks' pins crossed the column. Three answers were tried.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Trial
     - Overflow after global routing (tracks)
     - Setup WNS (ps)
     - Outcome
   * - ``route-5``
     - 7,965
     - -86.7 (routed)
     - reference
   * - gather hands each bank's word out a part at a time (``gather-parts``)
     - 14,139
     - -191.7 (global route)
     - worse, not taken (``runs/rtl_freeze.rst``)
   * - lanes and red write-back registers held in regions (``place-4``)
     - 629,338
     - not routed
     - global routing failed, dropped
   * - corner above the backward field kept clear by a soft placement blockage (``route-13``)
     - 925
     - -88.8 (routed, flow timing)
     - taken

With the corner clear, M6 over the red column carries 753 nets on 2,669 free tracks and no
overflow lies within 5 um of any cut (``make crossing`` on ``route-13``). The congestion map of
``route-13`` is ``runs/channel_congestion_corner.png``, against ``runs/channel_congestion.png`` of
``route-5``.

Port-fed enables
----------------

``m_out_tready`` now moves only the pointer of a two-slot output stage and clears the slot just
sent, so it meets 13 one-bit registers and no clock-gate enable. The ingresses count accepted
beats a cycle late, so ``s_flow_tvalid`` and ``s_grad_tvalid`` meet a few one-bit registers. The
interface description lists what each input meets first. On ``route-13`` the sign-off found no
miss on ``m_out_tready`` or on the output ports. The worst setup path moved to the gradient
input: ``s_grad_tdata`` into the gradient pin registers missed setup by 87 ps at the slow corner
on 89 endpoints and hold by 9 ps at the fast corner on 3. The port arrives at 45 % of the
period against the mean clock arrival, and the pin registers, behind the ingress's coarse gate
and its split pin gate, are clocked early at one corner and late at the other, so the window is
too narrow for the hold buffers that the fast corner needs. This is open.

Power at idle and at 40 % load
------------------------------

Six coarse gates now stop each unit's branch of the tree while the unit is idle, with the fine
gates below them and the SRAMs clocked from the gather's gate. On the first coarse-gated layout
(``gate-1``) ``make check-power`` gave 4.4 % at idle and 43.0 % at 40 % load, against 15 % and
52 % (29.4 % and 57.9 % on ``route-5``). The clock network at idle fell from 7.0 of 10.1 mW to
1.14 of 1.55 mW. The coarse gates are left whole by the flow: split like fine gates, as on
``gate-1`` and ``route-12``, their copies stood among the registers, registers behind both gate
levels were clocked up to 690 ps after the root, and setup fell to -225 ps. Left whole, the
internal paths of ``route-13`` met setup in sign-off. The idle clock power by tree level of
``route-5`` is in ``runs/power.rst``.

The gating testbench holds each coarse gate and the engine gate to the idle rules of the
specification, from port events. It catches mutants 14, 94 and 107 (``runs/coverage.rst``).

Clock tree
----------

The SRAM clock chains of ``route-5`` came up to 30 ps late on their target. A chain that comes
late is now taken down and built again from a higher tap, allowing for the delay of its first
buffer and wire. Taps far up the tree hung long wires on first-level nets (286 ps of slew on one
on ``route-7``), so a tap must lie within 100 um of the pin. On the release layout four SRAMs
are clocked less than 45 ps ahead of their input registers at the fast corner (15.8 ps at the
worst, ``g_grad[1]``), where the distance limit stops the climb. The output-stage registers of
``route-5`` no longer stand out, but the gradient pin registers, behind the ingress's coarse gate
and the copies of its pin gate, are clocked up to 58 ps after the mean arrival against 37, and
their clock pins see 76 ps of slew at the typical corner against 60. These stay open.

Hold in shift
-------------

The ECO stage loads the shift constraints as a second mode, with a scene at each corner, and
repairs hold in both modes on extracted wires. On the ECO of ``route-5`` the sign-off's hold in
shift passed (-27 ps before), and on ``route-13`` the only hold misses left are the three
gradient input pins above, in both modes. No path was cut.

Electrical
----------

Every output port now gets its own buffer, so the four scan outputs that met logic are
buffered. Slew remains open. The sign-off extracts the slow corner with its own rules and reads
long nets far slower than the flow's one-corner extraction: on ``route-13`` 193 pins read over
0.32 ns at the slow corner (worst 0.44 ns on scan-enable branches to clock-gate test enables),
where the flow reads 0.16 ns on the same net. Repairs keep 30 % of the slew limit and 20 % of
the load limit in hand. A round that split every wire over 120 um before the routed repair
(``eco-13``) added 1,086 buffers and left 26 routing faults, so it was not taken.

Equivalence
-----------

The proofs and the ``rtl`` check are recorded in ``runs/equivalence.rst``. The routed proof
folds the clock-gate copies into their originals and compares the folded netlist with the
RTL and, register by register, with the routed one. The ``rtl`` check paired the three copies of
the edge-pass select crosswise, and they are listed under ``[[retimed]]`` with that reason. The
flag-row store has a fourth row, so its read is in range and the proof no longer lets an x of
the reference pass.

Router DRC
----------

The four M4 spacing errors of every earlier layout lay in 0.02 um gaps between side-by-side
macros, whose obstructions reach their edges. Macros now stand 0.072 um apart, the wide-metal
spacing, and every later layout of the flow routed with no violation.

ECO stage
---------

``make eco`` runs on the routed database after detailed routing and before the finishing
stages. The landing test and ``make signoff`` run it. It repairs setup, hold and the slew and
load limits on extracted wires, routes each round and undoes rounds that lose. Setting the slew
limit 30 % below the libraries' inside the ECO took ``route-5`` from -89 to -214 ps of setup in
the round that cut the slew misses, so it was dropped.

After release 1.0
-----------------

Two explanations above were later found wrong. The slow-corner slew misses on the scan-enable
branches did not come from a one-corner extraction: the flow's SPEF agrees with sign-off's within
2 % of resistance, but the repair's timer starts a net held constant by case analysis from a zero
slew, so the ECO never saw those nets (``runs/extraction.rst``). The gradient pin registers were
late because their pins were packed into 17 um and the clock leaves were legalised away from them
(``runs/port_clocks.rst``). Release 1.1 is recorded in ``runs/release_1_1.rst``.
