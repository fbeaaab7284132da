Four-lane derivative, synthesis to routed layout
================================================

The derivative ``merapi_ofr_x4`` is the block's RTL with the four-lane package, built by
``make x4-synth`` and ``make x4-layout`` into ``build/x4/`` on 7 threads. This record gives its
synthesis, the settings that four lanes changed in the flow, and every layout run with its figures.
The runs are listed in ``runs/runs.csv`` under the names ``synth-x4`` and ``x4-1`` onwards.

Synthesis
---------

The first four-lane synthesis used the synthesis settings of release 1.2 unchanged
(``tools/synth.tcl``, commit ``31b6403``). It gave 105,739 cells, 26,816 of them registers, and
43,733 um2 with the SRAMs, of which 16,456 um2 are standard cells. The lane-count trial on older RTL
had given 106,330. Synthesis reported the clock met by 1 ps on its estimate of the layout, with the
latest path inside a lane (``g_lane[3].u_lane.s3_diff`` to ``s4_low``), as at two lanes.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Two lanes
     - Four lanes
     - Growth
   * - cells
     - 76,897
     - 105,739
     - 1.375
   * - registers
     - 21,790
     - 26,816
     - 1.231
   * - standard-cell area, um2
     - 12,273
     - 16,456
     - 1.341
   * - standard-cell area with scan flops, um2
     - 13,864
     - 18,414
     - 1.328

The four lanes take 46,768 cells and their edge slices 13,504 (unit report of ``make x4-synth``).

Global-route capacity
---------------------

Release 1.2 ended global routing at 14,540 tracks of overflow with the platform's cut of a quarter
on every layer, while detailed routing left no violation. ``scripts/route_capacity.py`` measures,
on a routed DEF, the share of each layer's tracks that detailed routing filled along the layer's
direction in tiles of 4.32 um. On the final DEF of release 1.2 (rebuilt by ``make synth layout``
at ``64e358e``, byte-identical):

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 14 18

   * - Layer
     - Median
     - 90th
     - 99th
     - 99.9th
     - Fullest
     - Adjustment
   * - M2
     - 0.13
     - 0.28
     - 0.41
     - 0.59
     - 0.65
     - 0.40
   * - M3
     - 0.24
     - 0.66
     - 0.73
     - 0.76
     - 0.77
     - 0.20
   * - M4
     - 0.21
     - 0.53
     - 0.65
     - 0.74
     - 0.79
     - 0.25
   * - M5
     - 0.22
     - 0.68
     - 0.80
     - 0.85
     - 0.87
     - 0.10
   * - M6
     - 0.25
     - 0.55
     - 0.70
     - 0.80
     - 0.84
     - 0.15
   * - M7
     - 0.18
     - 0.54
     - 0.75
     - 0.82
     - 0.90
     - 0.15

The derivative's global route (``flow/fastroute_x4.tcl``) takes one less the 99.9th percentile,
rounded down to 0.05, as each layer's adjustment: detailed routing filled that share in its fullest
tiles without a violation. M2 gets less than the stock capacity, since its tracks serve pin access,
and M5 to M7 get more. The two-lane block keeps the platform's value, so that its layout stays
that of release 1.2. The full table is ``runs/x4/capacity_release_1_2.txt``.

On the first four-lane placement (``x4-1``), a global route of a copy (``make x4-place-congestion``)
found 1,147 gcell edges over capacity by 1,159 tracks at the stock value, and 105 edges by 108
tracks at the new one.

First placement
---------------

.. image:: x4/placement_first.png
   :width: 420

.. image:: x4/congestion_first.png
   :width: 420

``x4-1`` is the first placement, with the outline from release 1.2's growth (1.197 over the cells
with scan flops) and the stock layer adjustment: a box of 316.872 x 288.900 um and an L of
80,559 um2. The lane channel widens with the box, since the black column stands at the notch and
the red column at the west limb, to 81.7 um between the column faces. Lanes 0 and 1 were placed
in the channel, south and north of the gather, and lanes 2 and 3 east of the black column below
the notch. Setup at placement (placement parasitics, ideal clocks) was -40.7 ps on lane paths
(stage 3 to stage 4 of the relaxation update) against +5.5 ps for release 1.2.

The congestion map (orange: gcells over capacity) shows the overflow over the macros, where only
M5 to M7 are free: the foot of the backward column in the west limb, the anchor pair at the mouth
of the lane channel, and along the black column's west face. The channel itself holds none.
Across the channel's middle 3,718 nets meet 11,596 free tracks (0.32 nets a track), and across the
black face 2,804 nets meet 11,428 (``crossing.txt`` of the placement).

Layout runs
-----------

Every run below went from placement to GDS with ``make x4-layout`` on 7 threads, in about ten
minutes, with the per-layer capacity. Detailed routing left no violation and no unrouted net in
any of them. Setup and hold are the own route check's (``make x4-check-route``, slow and fast
corners on the flow's extraction) unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 9 27 10 10 9 9 10 16

   * - Run
     - Change
     - Box width, um
     - Global-route overflow
     - Setup, ps
     - Hold, ps
     - Utilization
     - Hold buffers
   * - x4-2
     - first routed layout, growth 1.197
     - 316.872
     - 509
     - +6.0
     - +11.8
     - 61.4 %
     - 15,204 (11.0 %)
   * - x4-3a
     - growth 1.172, as x4-2 grew
     - 313.956
     - 327
     - -10.8
     - +10.2
     - 62.4 %
     - 19,675 (13.8 %)
   * - x4-3b
     - x4-3a with a synthesis late derate of 1.15
     - 314.928
     - 266
     - -196.2
     - +10.5
     - 61.9 %
     -
   * - x4-3c
     - x4-3a from its tree, ECO area price 30
     - 313.956
     - 274
     - -22.0
     - +10.2
     - 62.3 %
     - 18,329 (13.0 %)
   * - x4-3d
     - growth 1.180, ECO area price 30
     - 314.874
     - 246
     - -41.9
     - +10.1
     - 61.5 %
     - 13,546 (10.0 %)
   * - x4-4
     - growth 1.173
     - 314.064
     - 785
     - -8.4
     - +10.2
     - 62.2 %
     - 17,891 (12.7 %)
   * - x4-5
     - growth 1.190
     - 316.008
     - 203
     - +3.8
     - +10.6
     - 61.7 %
     - 14,539 (10.6 %)
   * - x4-6
     - x4-4 with hold margin 5 ps
     - 314.064
     - 759
     - +1.4
     - +8.7
     - 61.9 %
     - 14,980 (10.9 %)
   * - x4-7
     - x4-5 with hold margin 5 ps
     - 316.008
     - 218
     - +6.2
     - +6.3
     - 61.2 %
     - 11,315 (8.4 %)
   * - x4-8
     - growth 1.157 with hold margin 5 ps
     - 312.174
     - 281
     - +5.7
     - +7.5
     - 62.1 %
     - 13,410 (9.9 %)
   * - x4-9
     - growth 1.160 with hold margin 5 ps
     - 312.552
     - 534
     - -91.3 (ECO)
     - +6.8 (ECO)
     -
     -

The first routes of global routing start near 110,000 tracks over capacity in every run and end
between 203 and 785, against 14,540 for release 1.2 at the stock adjustment. The overflow that is
left sits on M6 (248 of 281 tracks on ``x4-8``). In ``x4-8`` its hot spots are the east half of
the lane channel between 130 and 200 um from the south edge, where the tightest gcell
(152.8, 149.3 um) reads 115 % of what detailed routing can fill, the west face of the anchor pair
at the channel's mouth, and the foot of the black column's east face (map below, from
``make x4-crossing``). Across the channel's middle 4,223 nets meet 11,596 free tracks.

.. image:: x4/congestion_x4_8.png
   :width: 420

Small changes moved setup by tens of picoseconds, as on the two-lane block. Where a run missed,
the misses had different causes: the gather's coarse clock-gate enable (``x4-3a``), stream input
registers clocked 72 to 94 ps before the port reference (``x4-3d``), and scan outputs after the
ECO's chain-end swap (``x4-3b``). ``x4-3c`` also showed that a rerun from the clock tree read the
chain list that the earlier ECO had rewritten; the ECO now keeps the list it started from, and the
restitch drops that copy. The synthesis derate of ``x4-3b`` was not taken further.

Hold margin and outline
~~~~~~~~~~~~~~~~~~~~~~~

On ``x4-2`` the flow's fast-corner hold (+11.8 ps) and sign-off's (+11.3 ps) agreed within a
picosecond, as on release 1.2 (+10.1 and +9.1 ps). A hold margin of 5 ps in place of 10 therefore
still leaves sign-off a margin, and on the placement of ``x4-4`` it cut the hold buffers from
17,891 to 14,980 (``x4-6``). The fewer buffers shrank the routed cells, so the growth was measured
again on ``x4-7`` (1.155) and set to 1.157 for ``x4-8``.

Sign-off of ``x4-2``, ``signoff run signoff/merapi_ofr_x4.toml --only clocks,slack,electrical``
(-j 4): slack passed with +3.9 ps of setup and +11.3 ps of hold, electrical passed, and clocks
(port skew, clock-pin slew) passed; the run took 38 minutes, of which clocks took 31.

Port-register skew
------------------

The first sign-off run of the derivative (``x4-signoff-1``, layout ``x4-8``) failed port skew at the
slow corner: 45.4 ps against 37, 44 of 1,024 port registers over. Sign-off's timing files of that run
give the cause. It measures every port register against the mean arrival of all 26,729 sinks of
``clk`` (616.4 ps), while the flow's balancing after the tree (``flow/port_clocks.tcl``) aims at the
port registers' own mean, which lay 12.2 ps later (628.6 ps). 43 of the registers over the bound are
the stream inputs below two copies of the flow input's pin gate, ``u_icg_copy249`` (33 registers, all
over, up to +45.4 ps) and ``u_icg_copy248`` (10 of 33 over). The first copy holds 7 registers near
y = 14 um and 26 near y = 83 um, since the split of large gates halves the flops by count and the pin
registers lie in clusters along the west edge; its clock pin was fed from 57 um away. The 44th is
``u_outlier.stage_valid[13]``, 37.6 ps early. The two-lane block passes with the same flow (33.3 ps on
release 1.2).

Two kinds of fix were tried (runs ``x4-10`` to ``x4-17`` in ``runs/runs.csv``):

- At the tree (``x4-10`` to ``x4-13``): gate copies cut at gaps over 20 um, the balancing aimed at the
  sinks' mean, any narrowing move kept, gates of lone scan ends moved whole, and moves allowed up to
  65 ps of slow-corner clock slew. After routing the port registers spread -20.6 to +19.6 ps, but
  the new tree made a new layout: ``x4-13`` missed setup by 111.6 ps on a stream input whose port
  buffer was legalised 35 um from its pin, and by 40 ps in lane 3. These changes were dropped.
- On the routed database (``x4-14`` to ``x4-17``): the layout of ``x4-8`` is kept through routing, and
  the ECO, after the scan-end swap, moves the clock pin of each gate of port registers, or of each
  port register outside such a gate, that stands more than 25 ps from the sinks' mean, to a net of
  the same tree within 60 um (``flow/port_clock_eco.tcl``). Each move is timed again by placement
  estimate, since a move loads the net it joins: ``x4-14`` planned all moves at once and put ten gates
  on one leaf, which left the four gates already there up to 59.5 ps late. The move that is kept
  brings its item within the tolerance and moves it least, since the flow closed timing on the
  clock as it stood: in ``x4-15`` and ``x4-16`` the stream inputs moved 42 ps earlier kept the hold
  buffers of their late clock, and setup was met by 0.2 ps. The final repair has four rounds in place
  of two (``x4-16``), since its second round was undone.

``x4-17`` is the derivative's layout: 11 clock pins moved, the port registers -22.0 to +27.0 ps about
the sinks' mean on the flow's extraction (about 0.93 of that in sign-off's measure), setup +3.6 ps and
hold +7.5 ps by the own route check. The two-lane block sets none of these variables, so its flow is
unchanged.

Hold buffers by class
---------------------

``make hold-report`` follows each string of hold buffers to its loads. The two-lane figures are
those of release 1.2 (``runs/hold_buffers_merapi_ofr.json``), the four-lane ones those of ``x4-8``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Two lanes
     - Four lanes
     - Growth
   * - input ports
     - 1,292
     - 1,479
     - 1.14
   * - scan inputs
     - 1,327
     - 2,190
     - 1.65
   * - SRAM inputs
     - 411
     - 408
     - 0.99
   * - other functional paths
     - 7,737
     - 9,333
     - 1.21
   * - all, share of the cells
     - 10,767 of 102,546 (10.5 %)
     - 13,410 of 136,059 (9.9 %)
     - 1.25, against 1.33 for the cells

The release layout ``x4-17``, which is ``x4-8`` with the port-clock ECO, has 1,482, 2,199, 408 and
9,336 in these classes, 13,425 of 136,072 cells (9.9 %), by the hold report of the release run.

The scan inputs grow fastest. Nearly all their hold buffers stand where a chain passes from one
clock leaf to another (on ``x4-2``, 3,398 of 3,597, against 1,184 of 1,327 at two lanes); why the
derivative has more such steps that need padding was not traced. The largest group of
the other functional paths is the SRAM read data into the gather's read registers, 5,307 of the
9,336 buffers on the release layout, and these buffers are needed at the slow corner only. The
SRAMs' clock to output is 218 ps at every corner, since they have one typical view, while the
advance of their clocks over the read registers grows with the tree's delay: about 71 ps at the fast
corner and 141 ps at the slow one, to which the derates of the branches that the two do not share
add. The split by group and corner is in the record Hold padding: split and recovery, section Split.

Placement-stage setup
---------------------

The own placement check times the placed design with ideal clocks. On the two-lane block it reads
+5.5 ps; on the derivative it reads -40.7 ps (``x4-2``) to -60.5 ps (``x4-5``), and -45.5 ps on
``x4-8``, always on the lanes' arithmetic (stages 3 to 6 of the relaxation update) and the
outlier's energy sums. The clock tree's skew and the repairs after it close these paths on every
routed run above. The miss stands as an own open row (``merapi_ofr_x4_place_setup``), which the
placement check reads.

Scan chain parity
-----------------

The derivative's 32 chains hold 838 flops each and none inverts on the placed netlist. On ``x4-8``
chains 11 and 29 invert after the ECO and at no stage before it (``scripts/scan/parity_diff.py`` on
netlists written from the placed DEF, from the routed database before the ECO, and from the final
DEF). The cause is the one found on the two-lane block: at a moved tail the ECO moves only the
repeaters that serve ``scan_out`` alone, and an inverter that also feeds logic stays on the old
last flop.

.. list-table::
   :header-rows: 1
   :widths: 8 32 36 24

   * - Chain
     - Old last flop
     - New last flop
     - Inverter left behind
   * - 11
     - ``u_out.even_middle_q[4]``
     - ``u_gather.history_entry[0].flow_q[15]``
     - ``rebuffer3224``
   * - 29
     - ``g_lane[2].u_lane.s4_high[1][1][13]``
     - ``u_gather.engine_grad_addr_q[4]``
     - ``_135146_``
