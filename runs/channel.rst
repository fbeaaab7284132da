Lane channel crossings of route-5
=================================

The eight working banks stand in two columns in the west limb, the red banks 0 to 3 from x =
71.55 to 104.80 um and the black banks 4 to 7 from x = 151.20 to 184.45 um, both from y = 99.36
to 288.72 um. Their pins face the lane channel between them, which is 46.4 um wide. The anchor
and gradient band lies below, with its top at y = 84.00 um. The global route of ``route-5``
overflows by 9,658 tracks in its last congestion report (7,965 at the end of the first global
route, most of it on M6), and the congestion picture below shows it over the north half of
the red column. This record measures which nets cross the channel and the columns beside it, against
the tracks that cross the same lines.

All figures come from the routed design of ``route-5`` (commit ``3e59487``), measured with
``make crossing BUILD=/var/cache/merapi_build/flow5`` (``scripts/crossing.tcl``). It reads the
routed DEF and the global router's last congestion report, the one written after power
recovery, which is the state that detailed routing started from. Another layout is measured
with ``make crossing BUILD=build/flowN``, and the results go to ``build/crossing/flowN``
(``CROSSING_DEF`` and ``CONGESTION`` name other inputs). A run takes about a minute and 1.2 GB.
It fails when the layout, the congestion report or the expected macros are missing, as was seen
with a missing report.

Method
------

A cut is a line at a fixed x or y over a span. A net crosses it when its pins lie on both sides
of the line and its pin box overlaps the span. Nets joined by buffers and inverters count as
one signal for their kind, which is taken from its source and loads: the pins of the working,
anchor and gradient macros, clock pins, clock-gate enables, scan pins, and the unit of each
cell (``u_gather``, ``g_lane*``, ``u_seq``, ``u_out``, ``u_flow_in`` and so on). Most logic
cells of the flat netlist carry no unit in their name. They take the unit that most of their
neighbours on nets of up to 32 pins have, over a few passes, and 10 of 59,792 were left
without one.

The tracks that cross a vertical cut are those of the horizontal layers M2, M4 and M6, and a
horizontal cut is crossed by M3, M5 and M7. They are read from the layout's track grid, which
has the technology LEF's pitches (36 nm on M3, 48 nm on M4 and M5, 64 nm on M6 and M7) and on
M2 the kit's mixed grid of 45 and 36 nm, about 39 nm on average. A
track is taken where a supply wire or a macro obstruction on its layer comes within half a
pitch of it at the line. The macros block M1 to M4, so only M6 and the gaps between stacked
banks cross a column. Overflow is the congestion report's excess of routes over tracks,
summed over the gcells that the line passes through, over the lines within 5 um either side,
and for the worst single line within 5 um. The global router uses 75 % of each layer's tracks,
so a cut with more than 0.75 nets per free track cannot be routed straight across.

.. list-table:: Cuts
   :header-rows: 1
   :widths: 20 18 22 40

   * - Cut
     - Line (um)
     - Span (um)
     - Separates
   * - red face
     - x = 105.80
     - y = 99.36 to 288.72
     - red pins from the channel, 1 um inside the channel in the macros' halo
   * - channel middle
     - x = 128.00
     - y = 84.00 to 288.72
     - the two halves of the channel
   * - black face
     - x = 150.20
     - y = 99.36 to 288.72
     - black pins from the channel, 1 um inside the channel in the macros' halo
   * - band edge
     - y = 84.00
     - x = 88.07 to 240.87
     - the anchor and gradient band from everything north of it
   * - over red column
     - x = 88.17
     - y = 99.36 to 288.72
     - the north-west corner from the channel, across the red banks
   * - over black column
     - x = 167.82
     - y = 99.36 to 288.72
     - the channel from the lane area east of the field, across the black banks

Demand and supply
-----------------

.. list-table:: Nets crossing each cut, free tracks and overflow, ``route-5``
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind
     - red face
     - channel middle
     - black face
     - band edge
     - over red column
     - over black column
   * - working-bank read data
     - 1,024
     - 819
     - 1,024
     - 0
     - 0
     - 0
   * - working-bank write data
     - 636
     - 2
     - 1,025
     - 0
     - 702
     - 1
   * - working-bank address and control
     - 33
     - 1
     - 32
     - 0
     - 1
     - 0
   * - anchor and gradient data
     - 1
     - 63
     - 0
     - 541
     - 1
     - 0
   * - enables (clock-gate enables and sequencer outputs)
     - 62
     - 64
     - 13
     - 32
     - 59
     - 11
   * - lane results
     - 120
     - 251
     - 77
     - 7
     - 120
     - 76
   * - lane operands (gather to lanes)
     - 190
     - 145
     - 15
     - 7
     - 190
     - 14
   * - lane internal
     - 59
     - 55
     - 238
     - 242
     - 59
     - 233
   * - gather internal
     - 237
     - 1,267
     - 34
     - 27
     - 224
     - 16
   * - drain and output
     - 50
     - 398
     - 8
     - 50
     - 15
     - 6
   * - ingress and load
     - 315
     - 348
     - 67
     - 24
     - 312
     - 10
   * - clock
     - 43
     - 310
     - 41
     - 63
     - 29
     - 31
   * - scan
     - 42
     - 121
     - 16
     - 220
     - 42
     - 15
   * - other
     - 3
     - 43
     - 15
     - 32
     - 3
     - 9
   * - **all nets**
     - **2,815**
     - **3,887**
     - **2,605**
     - **1,245**
     - **1,757**
     - **422**
   * - free tracks M2 / M3 (of all)
     - 4,910 (4,910)
     - 4,550 (5,308)
     - 4,910 (4,910)
     - 4,244 (4,244)
     - 54 (4,910)
     - 54 (4,910)
   * - free tracks M4 / M5
     - 3,945 (3,945)
     - 4,265 (4,265)
     - 3,945 (3,945)
     - 2,987 (3,183)
     - 42 (3,945)
     - 42 (3,945)
   * - free tracks M6 / M7
     - 2,573 (2,959)
     - 2,781 (3,199)
     - 2,573 (2,959)
     - 2,110 (2,388)
     - 2,573 (2,959)
     - 2,573 (2,959)
   * - **free tracks**
     - **11,428**
     - **11,596**
     - **11,428**
     - **9,341**
     - **2,669**
     - **2,669**
   * - nets per free track
     - 0.25
     - 0.34
     - 0.23
     - 0.13
     - 0.66
     - 0.16
   * - overflow on the line (gcells)
     - 2 (2)
     - 3 (3)
     - 0 (0)
     - 0 (0)
     - 61 (52)
     - 0 (0)
   * - overflow within 5 um
     - 2,225
     - 129
     - 288
     - 0
     - 1,318
     - 0
   * - worst line within 5 um
     - 365
     - 25
     - 93
     - 0
     - 110
     - 0

The free-track rows give the layer that crosses the cut, M2, M4 and M6 for the vertical cuts
and M3, M5 and M7 for the band edge. The face cuts lie in the 2 um halo, where there are no
rows, so no M2 rail takes a track there. The M6 straps of the grid take 386 of the 2,959 M6
tracks over the field.

The channel has room at its faces and through its middle, at a quarter to a third of a net per
free track. The shortage lies over the red column, where 1,757 nets share 2,669 free tracks,
nearly all of them on M6, and 2,225 tracks of overflow lie within 5 um of the red pins. The
crossings are not spread evenly over the column's height:

.. list-table:: Over the red column by quarter of its height
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - y (um)
     - Nets
     - Free tracks
     - Nets per free track
     - Largest kinds
   * - 241.38 to 288.72
     - 513
     - 665
     - 0.77
     - write data 184, lane operands 131, gather internal 130
   * - 194.04 to 241.38
     - 684
     - 663
     - 1.03
     - ingress 212, write data 184, lane results 102
   * - 146.70 to 194.04
     - 479
     - 673
     - 0.71
     - write data 314, ingress 83
   * - 99.36 to 146.70
     - 81
     - 668
     - 0.12
     - write data 20, ingress 15

The cause is the placement of logic in the north-west corner of the west limb, above the
backward field and west of the red column. Two thirds of the red banks' write-back registers
(``u_gather.work_bank[0..3].group*``, 189 of 272 for banks 0 and 1, 173 and 174 for banks 2
and 3) stand there, so their write data crosses the red column to the pins on its east edge.
Each lane is split over three places. Of its named registers about 59 % stand east of the
field below the notch, 27 % in the north-west corner and the rest in the channel, so operands
and results cross the red column too. The load data from the ingress on the west edge also crosses it to the black banks'
write-back registers in the channel.

.. list-table:: Logic cell area by x (um2), repeaters not counted
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Unit
     - west of x = 71.55
     - red column
     - channel
     - black column
     - east of x = 184.45
   * - gather
     - 981
     - 184
     - 3,222
     - 154
     - 747
   * - lanes
     - 960
     - 0
     - 257
     - 7
     - 2,855
   * - ingress
     - 820
     - 89
     - 186
     - 3
     - 120
   * - outlier check
     - 844
     - 200
     - 11
     - 16
     - 51
   * - drain and output
     - 0
     - 107
     - 491
     - 4
     - 106

The columns of the red and black macros also hold cells above and below the field.

.. image:: channel_congestion.png
   :width: 420

The picture shows the global route overflow of ``route-5`` from its last congestion report,
drawn by ``make crossing`` (``scripts/crossing.tcl``, which writes it to
``build/crossing/flow5/congestion.png``). Gcells whose horizontal or vertical edges are over
capacity are orange for one track and red for four or more, the macros are grey and the cuts
are blue lines. Areas without rows, the notch among them, are black.

Options
-------

The three proposals were estimated by taking the nets that each one moves out of the lists of
``route-5``, with the rest of the placement unchanged. No layout was run for any of them, so
these are estimates. The worst quarter is y = 194.04 to 241.38 um over the red column.

.. list-table:: Estimated nets against free tracks
   :header-rows: 1
   :widths: 32 14 14 14 13 13

   * - Option
     - red face
     - channel middle
     - black face
     - over red column
     - worst quarter
   * - ``route-5`` as measured
     - 2,815 / 11,428
     - 3,887 / 11,596
     - 2,605 / 11,428
     - 1,757 / 2,669
     - 684 / 663
   * - (a) outline 5 % larger, placement as now
     - 2,815 / 11,428
     - 3,887 / 11,596
     - 2,605 / 11,428
     - 1,757 / 2,669
     - 684 / 663
   * - (a) with the north-west lanes and red write-back held in the channel
     - about 2,650 / 11,428
     - about 3,890 / 11,596
     - 2,605 / 11,428
     - about 510 / 2,669
     - about 260 / 663
   * - (b) another bank order
     - 2,815 / 11,428
     - 3,887 / 11,596
     - 2,605 / 11,428
     - 1,757 / 2,669
     - 684 / 663
   * - (b) red column turned to face west
     - about 2,180 / 11,428
     - 3,887 / 11,596
     - 2,605 / 11,428
     - about 2,110 / 2,669
     - about 760 / 663
   * - (c) selection and write-back at the pins
     - about 1,410 / 11,428
     - about 3,270 / 11,596
     - about 810 / 11,428
     - about 880 / 2,669
     - about 430 / 663
   * - (c) and no lane logic in the north-west corner
     - about 1,040 / 11,428
     - about 3,270 / 11,596
     - about 810 / 11,428
     - about 510 / 2,669
     - about 260 / 663

(a) The bounding box grows from 76,131 to 80,190 um2, which also meets the utilization target
of 62 %. The stacks fix the height at 288.9 um, so the die widens by 14.0 um, of which the
floorplan's rules give 9.8 um to the channel (the black column follows the notch) and 4.2 um to
the east. A vertical cut keeps its length, so no track is added over the columns or at the
faces. The band edge gains about 600 free tracks, where none are needed. The added area,
1,865 um2 at 9.8 um over the field's height (2,660 um2 at 14.0 um), can take the north-west
lane parts and red write-back (1,941 um2 of cells, about 2,770 um2 at 70 % density) only in
part, and only if the placement is held there. Without that, the demand stays as it is.

(b) Each bank's read and write buses end at its own pins, so an order within a column moves
no net across any cut. Turning the red column to face west, with the gather left in the
channel, puts its 1,024 read and 33 address nets across the column while taking off its 702
write-data nets, which is worse. Splitting the
banks over two channels was found to cost about 1,280 M6 wires in the design review (finding
R11).

(c) At two lanes the read data entering the channel falls from 8 x 256 to 8 x 2 x 32 = 512
nets, 768 fewer at each face and about 614 fewer through the middle. The write word, built at
the pins from the lane results, no longer crosses a face or the red column, which removes 636
and 1,025 nets at the faces, the 702 write-data nets over the red column and the 180 history
nets of the write-back that cross it now. The faces and the middle were not short of tracks, so
most of the gain there is in wire length and in the gather's area. Over the red column the
worst quarter falls from 684 to about 430 nets on 663 free tracks (0.65, inside the router's
0.75). With the lanes also kept out of the north-west corner, it falls to about 260 (0.40).

Recommendation
--------------

The shortage is over the red column, not in the channel, and only the options that take the
write-back and the lane logic off that column reach it. Building the write word at the pins
(the write-back part of option (c)) together with keeping the lanes east of the field or in
the channel brings the worst quarter from 684 to about 260 nets on 663 free tracks, and the
whole column from 1,757 to about 510 nets on 2,669. The write-back registers of the red banks
can be held at their pins by placement alone, without the pixel selection, and give the same
figure over the column. That holds 1,088 registers, where ``place-3`` held every register of
each SRAM at its pins and global routing failed at the channel's edge. The outline growth (a) is needed for the utilization target anyway,
but by itself it adds no track across the columns and leaves 684 nets on 663 tracks. A bank
order (b) changes nothing.

Not measured
------------

No layout was run for any option, and every figure in the options table is an estimate. A
net's crossing is judged from its pin box, so detours around macros and the layer that a net
takes are not seen. The unit of an unnamed logic cell is inferred from its neighbours. The
SRAM macros have an abstract view, so their obstructions are taken as the whole footprint on
M1 to M4.
