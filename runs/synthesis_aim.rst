Synthesis aim, output band and scan order (route-28 to route-31)
================================================================

Release 1.1 (layout of ``route-27``) missed setup at the slow corner by 33 ps on 354 endpoints, its
routed cells filled 63.1 % of the L against 62 %, 8 of 1,025 port registers were clocked outside the
37 ps bound, and one clock pin read 66 ps of slew at the typical corner. This record gives what was
read on that layout, the cause of each miss, the runs that followed, and their figures.

What was read on release 1.1
----------------------------

All figures of this section come from the release run's sign-off outputs (slow corner, functional
mode), timed again where a path is shown with sign-off's parasitics and its effective constraints in
an own OpenSTA session (script under ``build/an2``, not committed). The session gave the same slacks
as sign-off (-8.5 ps on ``scan_in[0]``, -2.5 ps on ``s_grad_tvalid``).

Failing endpoints by start and end (slow corner, setup):

.. list-table::
   :header-rows: 1
   :widths: 40 12 14

   * - From, to
     - Endpoints
     - Worst ps
   * - ``m_out_tready`` to ``u_out`` (slot valid, select, front)
     - 12
     - -33.0
   * - ``u_outlier`` to ``u_outlier``
     - 30
     - -24.8
   * - lane 0 to lane 0
     - 160
     - -23.1
   * - lane 1 to lane 1
     - 147
     - -22.7
   * - ``u_core_reset`` to ``u_gate_gather``
     - 1
     - -18.4
   * - ``scan_in[0]``, ``s_grad_tdata[46]``, ``s_grad_tvalid`` to ``u_grad_in``
     - 3
     - -8.5

``m_out_tready`` to ``u_out.slot_valid_q[0]``: the input delay of 370.4 ps counts from the clock
of ``u_out.stage1[4]`` (650.6 ps at the late derate). The port's net carries 21 fF to a buffer
45 um east of the pin; three repeaters take the signal 90 um north to the pop logic, and the data
path from the pin takes 270 ps. The capturing register is clocked 559.2 ps after the edge at the
early derate, 31 ps before the reference without derates. The output stage's cells stood between
80 and 110 um from the south edge (966 of 1,886), at the top of their region, which reached 91 um:
the placer drew them towards the drain, away from the pins.

The lane and outlier paths are arithmetic (squares, the low and high parts of the quotient, sums).
The synthesis log of the release netlist ends with two warnings. FLOW-040 gives the 741 ps clock
as missed by 131 ps on an estimate of the layout, and FLOW-042 says that the synthesis tool then
aimed at the period within reach, so other paths could miss by as much as the worst. The log names
``u_out.select_q[2]`` to ``m_out_tdata[60]`` as the latest path. The constraints give the stream
ports budgets from the registers' mean clock arrival; before the tree that reads as the clock
itself. Without a latency synthesis counts such a budget from the clock's source less the tree
depth that it foresees, so the output budget lost the whole tree and every other path was let
miss by 131 ps.

Hold padding: the routed netlist held 16,493 hold buffers (``hold*`` instances), traced forward to
the first cell that is not a hold buffer: 4,700 on scan inputs of flops, 4,300 behind input ports,
and the rest on functional paths between registers. The scan chains had been walked again by clock
leaf in walk order, so each change of leaf went to a later or an earlier clock at random.

ECO trials on the routed database
---------------------------------

Three ECO runs on ``route-27``'s routed database before its ECO, at 4 threads (names ``eco-1`` to
``eco-3`` in the table of runs), tested whether the repair could make up the time:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Variant
     - Round 1 ps
     - Final ps
   * - the flow's ECO as committed
     - -33.8
     - -33.8 (round 2 undone)
   * - with the repair at high effort
     - -33.9
     - -33.9 (round 2 undone)
   * - with a routed tree repair that may spend 20 ps of skew on data, and two rounds more
     - -33.8
     - -33.8 (rounds undone)

None gained, so the time was sought in synthesis and in the placement of the output stage.

Synthesis settings
------------------

Each build ran on the same RTL and constraints, in a scratch folder, with the estimate that the
synthesis log gives (FLOW-040):

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Build
     - Cells
     - Area um2
     - FLOW-040
   * - release 1.1 (medium effort)
     - 76,390
     - 39,488.0
     - missed by 131 ps
   * - clocks at latency 0
     - 78,157
     - 39,678.4
     - missed by 45 ps (``presetn`` to ``apb_pready``)
   * - and the reset ports' paths to the outputs left out
     - 78,008
     - 39,649.6
     - met, 1 ps to spare
   * - and high effort
     - 75,938
     - 39,480.4
     - met, 1 ps to spare
   * - latency 0, reset paths out, late derate 1.10, medium effort
     - 78,843
     - 39,712.9
     - met, 1 ps to spare
   * - latency 0, reset paths out, late derate 1.10, high effort (taken)
     - 76,897
     - 39,550.5
     - met, 1 ps to spare

``presetn`` reaches ``apb_pready`` only through the reset synchroniser's test-mode bypass
(``u_apb_reset.u_bypass``), which the constraints close by case analysis on ``test_mode``; synthesis
timed it. The taken build is the same file at 3 and at 8 threads (same checksum).

Layout changes
--------------

- The output stage's registers, and the 13 registers that ``m_out_tready`` reaches through the pop
  logic, are held in a band 35 um deep along the south edge below the lane channel, in place of the
  whole 91 um up to the channel's mouth.
- Each scan chain is walked with its clock leaves ordered by arrival, latest first, and this is
  done before the port registers are balanced. The first and last flop of each chain count as port
  registers there, since sign-off counts them (1,025 in release 1.1, against 962 that the
  balancing knew).
- The leaf buffer of each port register outside a gate of port registers is placed at the middle
  of its registers (``u_grad_in.ready_q`` had read 66 ps of clock slew at the typical corner).
- The box is capped at the outline goal of 81,700 um2; the growth of 1.221 that release 1.1 showed
  asks for 284.4 um of width, and the cap gives 282.744 um.

Runs
----

Both runs start from the committed flow with these changes, at 8 threads, and differ only in the
netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``route-28`` (taken build)
     - ``route-29`` (high effort, derate as the constraints)
   * - placement (flow, slow, ideal clocks)
     - -1.9 ps after repair; +5.5 ps in the placement check
     - +13.5 ps
   * - after the tree (flow)
     - -36.0 ps, 210 endpoints
     - -90.2 ps, 558 endpoints
   * - ECO rounds (flow)
     - -3.7, +0.3, +0.7 ps
     - -77.0, -35.5 ps, third undone
   * - hold (flow)
     - +10.1 ps
     - +11.1 ps
   * - global-route overflow
     - 14,540 tracks
     - 4,229 tracks
   * - detailed-route violations
     - 0
     - 0
   * - hold buffers in the routed netlist
     - 10,294 (about 770 on scan inputs)
     - not counted
   * - design area (cells, taps and macros)
     - 44,509 um2
     - 44,448 um2

One draw of each netlist was routed, so the two runs compare two layouts, not two settings in
general: earlier layouts of this flow varied by up to 90 ps with small changes.

Sign-off on ``route-28``
------------------------

``signoff run --only slack,clocks,electrical`` on ``route-28`` (own output folder):

- slack: every item passed; the only failure was the pending row for setup at the slow corner,
  with nothing failing under it. Worst setup +4.3 ps at the slow corner (``u_flow_in.pin_data[155]``),
  +95.8 ps typical, +147.4 ps fast; worst hold +8.8 ps in both modes (``u_out.work_hold[88]`` scan
  input).
- electrical: 13 of 13 items passed.
- clocks: 14 of 16 items passed. Clock-pin slew passed (the leaf of ``u_grad_in.ready_q`` now
  stands at its register). Port skew failed at the slow corner, 8 of 1,022 port registers over
  the 37 ps bound, worst ``u_gather.north_role_q[4][7]`` at +67.9 ps, and at the typical corner,
  6 over. All 8 were chain heads: the 32 heads stood +10 to +68 ps from the mean and the 32 tails
  -36 to +17 ps, because the chains are walked from the latest leaf to the earliest and the
  balancing after the tree moves a register only below its own gate, where no net reached the
  mean.

Own checks on the routed layout of ``route-28``: utilization 61.9 % of the L (die 81,685 um2,
cells 16,294 um2, taps 317 um2); clock report passed at the three corners (clock slew at most
34.3 ps at the slow corner and 23.5 ps at the typical; every SRAM leads its input registers at the
fast corner, the least by 41.1 ps; 411 hold buffers on SRAM inputs); placement, floorplan and route
checks passed; the scan shift simulation passed on all 32 chains; reset X, gating (99.4 %), Vt mix
(SLVT 10.1 %), power (idle 3.1 %, partial 42.2 %) and lane latency (16 cycles) passed; the three
equivalence proofs (synthesized netlist, routed netlist, gate copies) were EQUIVALENT. Sign-off's
power check alone on ``route-28`` passed (163.98 mW), with its workload run on the routed netlist.

Chain ends
----------

Two ways to put the chain ends at the mean were run:

- ``route-30`` began and ended each chain on the clock leaves nearest the port registers' mean
  when the chains are walked after the tree. The port registers came to -18 to +18 ps at the
  tree, but the layout after it differed from ``route-28`` from the first repair on: -70.5 ps
  after the tree, -57.0 ps after the ECO. Not taken.
- ``route-31`` keeps ``route-28`` up to its routed ECO and then, as part of the same ECO stage,
  swaps each chain end that stands more than 15 ps from the mean with the nearest flop of its
  chain within 80 um that stands as near. Only scan pins move, the touched nets are routed again,
  and two more repair rounds mend the hold of the new scan paths.

The first two versions of that step were wrong, and the checks caught both:

- ``eco-4`` moved, at a chain's tail, the input of the first repeater on the way from the old
  last flop to ``scan_out``. After the repairs that repeater (``rebuffer2452``) also drove an SRAM
  write enable, so ``g_anch[1]``'s ``we_in`` followed another register. The routed-netlist proof
  gave NOT-EQUIVALENT with that pin as the first difference, and sign-off's workload run on the
  routed netlist failed ("gradient stream accepted a beat after its part of the tile was
  complete"; ``gatesim`` failed 11 of its routed-netlist items).
- ``eco-5`` moved the input of the port buffer alone: equivalent in function, but 200 um of
  unbuffered wire to the new last flop left setup at -531 ps.
- The step taken moves the input of the repeaters that serve ``scan_out`` alone, found from the
  port back for as long as each net between them has no other load. All 48 ends that stood over
  15 ps from the mean moved, 8 repeaters that fed nothing were removed, and 157 nets were routed
  again; the ECO ended at +0.3 ps of setup and +10.1 ps of hold, and the routed netlist was
  EQUIVALENT (both proofs).

``signoff run --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,gatesim``
on ``route-31`` passed size, placement, electrical, slack (worst setup +1.1 ps at the slow corner,
``scan_in[6]`` into a new chain head), power and routing before it was stopped for ``route-32``;
clocks, constrained, exceptions and gatesim did not finish on it. The own route check failed on it:
it times the flow's final extraction and read -0.0 ps of setup at the slow corner.

``route-32`` is ``route-31`` with the ECO's last two rounds aiming at 5 ps of setup: the ECO ended
at +4.1 ps and +10.1 ps of hold, the route check read +3.8 ps, and both proofs of the routed netlist
were EQUIVALENT.

Sign-off on ``route-32``
------------------------

``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,gatesim``
on ``route-32`` (its own output folder) passed every check it ran; the only failure was the
pending row for ``clocks``, with nothing failing under it, and the record renewed
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - slack
     - setup +4.8 ps at the slow corner (``scan_in[8]`` into a chain head), +96.9 ps typical,
       +147.6 ps fast; hold +9.1 ps at the fast corner, both modes
   * - clocks
     - 0 of 1,022 port registers over the 37 ps bound: 33.3 ps at the slow corner
       (``u_flow_in.pin_valid``), 27.3 ps typical, 28.5 ps fast; clock-pin slew 23.2 ps at the
       typical corner, 0 of 21,794 pins over 60
   * - electrical
     - 13 of 13 items
   * - gatesim
     - 24 of 24 items, the routed netlist's runs among them
   * - power
     - 163.97 mW
   * - routing, size, placement, exceptions, constrained
     - passed; die 81,685 um2, cells 16,299 um2, 76,878 synthesized cells, 1.687 m of wire

Own checks on ``route-32``: route check +3.8 ps at the slow corner; clock report passed at the
three corners (411 hold buffers on SRAM inputs); scan shift simulation 32 of 32 chains;
utilization 61.9 %; gating 99.4 %; SLVT 10.1 % of 102,527 cells; idle and partial power 3.1 % and
42.2 %; the routed netlist's two proofs EQUIVALENT. The routed netlist holds 10,359 hold buffers
(16,493 in release 1.1).

The release run ``release-1.2`` (``make signoff`` of commit ``d1d66d0`` from a clean clone) rebuilt
``route-32`` byte for byte and gave ``SIGNOFF PASS``; its record is the release 1.2 sign-off run.
