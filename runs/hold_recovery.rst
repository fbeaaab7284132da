Hold padding: split and recovery
================================

Release 2.1 meets hold with 10,767 hold buffers at two lanes and 13,425 at four, 10.5 % and 9.9 %
of the cells. The hold report counts them by the pins they feed. This record splits them further on
both release databases, by the paths they pad, the corner that needs them and the clock branches
of the two registers, and ranks the causes with the fix that each suggests.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Name here
     - Database
     - Cells
     - Hold buffers
   * - two lanes
     - release 2.1 ``merapi_ofr`` final layout, as sign-off exported it, with sign-off's extracted
       parasitics
     - 102,556
     - 10,767
   * - four lanes
     - release 2.1 ``merapi_ofr_x4`` final layout, likewise
     - 136,083
     - 13,425

Method
------

``scripts/hold_split.py`` follows each string of hold buffers from its first buffer to the pins it
feeds, as the hold report does, and times the database with openroad (``scripts/hold_split.tcl``)
at the fast and slow corners in the functional mode, with the libraries that the flow's
configuration selects and the functional constraints. The slack at a string's sinks less the
string's own delay is the slack without it, and the corner where that is lowest is the string's
binding corner. A string is needed where that slack is below 0 ps, and within the margin where it
lies between 0 ps and the flow's ``HOLD_SLACK_MARGIN`` (10 ps at two lanes, 5 ps at four). The
counts of needed buffers assume that every buffer of a string carries the string's mean delay. The
launching register is the start of the worst hold path at the sink, and the capturing register the
worst hold endpoint in its fanout. Clock branches are read from the netlist, through buffers and
clock gates up to ``clk``.

::

    python3 scripts/hold_split.py 6_final.v --odb final.odb --spef-slow SS.spef --spef-fast FF.spef \
      [--config flow/config_x4.mk] --stage placement=3_place.def --stage "clock tree=4_cts.def" \
      --work DIR --json split.json --summary split.txt

The script takes a DEF in place of the database (``--def``), and writes a JSON file and a text
summary. The two corners run side by side, one thread each. It took 183 s at two lanes and 209 s
at four, with 2.3 and 2.8 GB at most.

The split's timing agrees with sign-off's. At ``u_gather.work_bank[5].read_q[236]`` sign-off reads
+128.6 ps of hold at the fast corner and +46.2 ps at the slow one, and so does the split.

The shift mode is not timed by the split. With ``scan_en`` and ``test_mode`` at 1, openroad
drops the rising arc of every clock gate, since the gate's conditional arc is then true and its
unconditioned arc goes with it, and only 139 of the 21,813 clock pins saw a clock. The script
refuses such a scene. Sign-off's own reports of the shift mode give every padded endpoint the same
hold as the functional mode or more, apart from 34 endpoints at two lanes and 37 at four, so the
functional mode stands for both.

Split
-----

Slack without the padding
~~~~~~~~~~~~~~~~~~~~~~~~~

Buffers by class and by the slack that their string's sinks would have without them:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class, build
     - Buffers
     - Below 0 ps
     - 0 ps to margin
     - Over margin
     - Needed at 0 ps
     - Needed at margin
   * - input ports, two lanes
     - 1,292
     - 1,086
     - 115
     - 91
     - 515
     - 673
   * - scan inputs, two lanes
     - 1,327
     - 595
     - 465
     - 267
     - 335
     - 812
   * - SRAM inputs, two lanes
     - 411
     - 0
     - 1
     - 410
     - 0
     - 1
   * - other functional paths, two lanes
     - 7,737
     - 3,278
     - 1,327
     - 3,131
     - 1,275
     - 2,164
   * - all, two lanes
     - 10,767
     - 4,959
     - 1,908
     - 3,899
     - 2,125
     - 3,650
   * - input ports, four lanes
     - 1,482
     - 1,468
     - 3
     - 11
     - 778
     - 846
   * - scan inputs, four lanes
     - 2,199
     - 760
     - 308
     - 1,131
     - 373
     - 619
   * - SRAM inputs, four lanes
     - 408
     - 4
     - 3
     - 401
     - 4
     - 7
   * - other functional paths, four lanes
     - 9,336
     - 4,584
     - 698
     - 4,033
     - 1,877
     - 2,382
   * - all, four lanes
     - 13,425
     - 6,816
     - 1,012
     - 5,576
     - 3,032
     - 3,854

One string of the other functional paths at two lanes and strings of 21 buffers at four feed no
timed endpoint. Cut to what extracted timing asks at the margin, the padding would be 3,650 buffers
at two lanes and 3,854 at four, 3.8 % and 3.0 % of the cells that would be left.

Nearly every padded path ends far above its need. At the worst of the two corners, with the
padding in place:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Build
     - 5 to 10 ps
     - 10 to 20 ps
     - 20 to 40 ps
     - 40 to 80 ps
     - 80 ps and over
     - Untimed
   * - two lanes
     - 2
     - 189
     - 2,374
     - 5,894
     - 2,307
     - 1
   * - four lanes
     - 1
     - 24
     - 5,291
     - 5,984
     - 2,104
     - 21

Launching and capturing registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other functional paths by launching and capturing register group, the largest eight of each
build (indices other than the lane's dropped):

.. list-table::
   :header-rows: 1
   :widths: 36 36 14 14

   * - Launching group
     - Capturing group
     - Two lanes
     - Four lanes
   * - ``g_work[].u_work_bank.u_macro`` (SRAM)
     - ``u_gather.work_bank[].read_q``
     - 3,637
     - 3,984
   * - ``g_back[].u_back_bank.u_macro`` (SRAM)
     - ``u_gather.back_bank[].read_q``
     - 843
     - 423
   * - ``g_anch[].u_anch_bank.u_macro`` (SRAM)
     - ``u_gather.anch_bank[].read_q``
     - 297
     - 565
   * - ``g_grad[].u_grad_bank.u_macro`` (SRAM)
     - ``u_gather.grad_bank[].read_q``
     - 215
     - 245
   * - ``u_flow_in.red_low``, ``red_high``, ``black_low``, ``black_high``
     - ``u_gather.work_bank[].group[].flow_q``
     - 866
     - 408
   * - ``u_flow_in.anchor_even``, ``anchor_odd``
     - ``u_gather.anch_bank[].data_q``
     - 277
     - 643
   * - ``u_outlier.collector``
     - ``u_gather.anch_bank[].data_q``
     - 243
     - 232
   * - ``u_flow_in.back_first``, ``back_second``
     - ``u_gather.back_bank[].data_q``
     - 359
     - 183

The SRAM read data into the gather's read registers is the largest group: 5,053 buffers of 7,737
at two lanes and 5,307 of 9,336 at four, with the SRAMs' read data into ``history_entry[].flow_q``
(61 and 77). By launching and capturing unit, ``u_flow_in`` into ``u_gather`` follows (1,586 and
1,321). At four lanes ``u_gather`` into ``u_gather`` (550), ``u_gather`` into each lane (about 150
a lane) and ``u_apb``'s reset synchroniser into ``u_apb.prdata_reg`` (116) come next.

Failing corner
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Fast, two lanes
     - Slow, two lanes
     - Fast, four lanes
     - Slow, four lanes
   * - input ports
     - 371
     - 921
     - 174
     - 1,308
   * - scan inputs
     - 1,074
     - 253
     - 1,876
     - 323
   * - SRAM inputs
     - 411
     - 0
     - 408
     - 0
   * - other functional paths
     - 2,507
     - 5,229
     - 3,380
     - 5,935

The SRAM read data binds at the slow corner. The SRAMs' clock to output is 218 ps at every corner,
196 ps with the SRAMs' early derate, since they have one typical view. Their clocks are placed
ahead of their input registers at the fast corner, and that advance grows with the tree's delay.
On the mean of early and late arrival, each SRAM is clocked ahead of its read registers by 29 to
94 ps (mean 73) at the fast corner and by 49 to 185 ps (mean 139) at the slow one at two lanes, and
by 31 to 96 ps and 57 to 187 ps (means 71 and 141) at four. With the derates of the branches that
the SRAM's tap and the read registers do not share, the hold check sees 245 ps (two lanes) and
248 ps (four lanes) between the SRAM's early clock and the read register's late clock at the binding
corner, on average. At ``u_gather.work_bank[5].read_q[236]`` three buffers add 88 ps at the slow
corner, and without them the path would miss by 41.6 ps. The SRAMs' inputs meanwhile keep at
least 22.6 ps (two lanes) and 26.0 ps (four lanes) of hold at the fast corner, and 89.8 and
105.5 ps at the slow one.

Buffers of the SRAM read data by the slack without their string at the binding corner:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Build
     - Below -40 ps
     - -40 to -20 ps
     - -20 to 0 ps
     - 0 ps to margin
     - Over margin
   * - two lanes
     - 141
     - 966
     - 1,605
     - 724
     - 1,617
   * - four lanes
     - 46
     - 1,088
     - 2,259
     - 324
     - 1,590

Setup slack on the padded paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Buffers of the other functional paths by the setup slack left at the slow corner on the padded
path:

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Build
     - Below 25 ps
     - 25 to 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - 200 to 400 ps
     - 400 ps and over
   * - two lanes
     - 14
     - 13
     - 50
     - 734
     - 2,262
     - 4,664
   * - four lanes
     - 14
     - 55
     - 91
     - 1,414
     - 1,672
     - 6,080

Setup does not bind the hold padding. The input ports are the exception: 267 and 487 of their
buffers sit on paths with less than 25 ps of setup left.

Clock relation
~~~~~~~~~~~~~~

The other functional paths by the clock branch that the launching and capturing registers share,
with the mean of capture late arrival less launch early arrival at the binding corner:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Relation
     - Two lanes
     - Mean, ps
     - Four lanes
     - Mean, ps
   * - SRAM clock tap to register
     - 5,053
     - 244.7
     - 5,307
     - 247.9
   * - registers under different unit gates
     - 2,408
     - 64.1
     - 2,829
     - 77.7
   * - different gates under one unit gate
     - 191
     - 54.4
     - 1,072
     - 53.7
   * - copies of one split gate
     - 53
     - 76.7
     - 52
     - 50.8
   * - one gate, different leaves
     - 2
     - 67.4
     - 2
     - 61.0
   * - one leaf
     - 1
     - 38.2
     - 11
     - 41.5
   * - port or not traced
     - 28
     -
     - 42
     -

Registers under different unit gates share only the root buffers (three of 14 to 15 cells at four
lanes), so the derates of 11 to 12 unshared cells on each side go into the check. No padded path
runs within one leaf to speak of, and within one gate between leaves almost none.

Stage
~~~~~

Buffers by the flow stage that inserted them, from the release 2.0 layouts of each stage (the same
hold buffers but for the lane-count change):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Two lanes
     - Four lanes
   * - placement, ideal clocks
     - 413
     - 410
   * - clock tree, placement estimates
     - 5,574
     - 6,991
   * - global route and ECO
     - 4,780
     - 6,024

The placement stage's buffers stand almost all on SRAM inputs (410 and 402), and extracted timing
needs none of them at two lanes and 6 at four.

The flow's logs of those runs give the later stages apart. At two lanes the tree stage's repair
inserted 5,907 buffers for 2,626 endpoints under the margin, the repair after global routing 4,667
for 1,740, and the ECO on extracted wires 113. At four lanes the three inserted 7,697, 2,742 and
3,304, the last in two repairs of the ECO: 2,548 for 57 endpoints, and 756 for 38 after the chain
ends were swapped and the port registers' clock pins moved. So almost all of the two-lane padding
was placed on estimated wires, which the extracted timing then finds 20 to 80 ps too generous.

Scan steps
~~~~~~~~~~

Every scan step (a flop to the next flop's scan input, through buffers and inverters) by the clock
branch the two flops share. Steps through a lockup latch or the ports are left out, which leaves
1,247 of the 1,327 scan-input buffers at two lanes and 2,134 of 2,199 at four:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Relation
     - Steps, two lanes
     - Padded
     - Buffers
     - Steps, four lanes
     - Padded
     - Buffers
   * - one leaf
     - 17,164
     - 15
     - 15
     - 21,712
     - 0
     - 0
   * - one gate, different leaves
     - 781
     - 1
     - 2
     - 975
     - 5
     - 6
   * - copies of one split gate
     - 323
     - 40
     - 46
     - 270
     - 60
     - 67
   * - different gates under one unit gate
     - 2,435
     - 222
     - 256
     - 2,746
     - 740
     - 892
   * - different unit gates
     - 1,053
     - 641
     - 928
     - 1,077
     - 774
     - 1,169

Steps between unit gates share two cells of the tree at two lanes and three or four at four, and
61 % and 72 % of them are padded. Between gates of one unit the shared branch decides: at two lanes
733 steps sharing four to six cells hold 194 buffers, and 1,702 sharing seven or more hold 62.

Crossing steps (any change of leaf) by how much later the capturing flop is clocked than the
launching one at the fast corner, on the mean of early and late arrival:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Later by
     - Steps, two lanes
     - Padded
     - Buffers
     - Steps, four lanes
     - Padded
     - Buffers
   * - below -20 ps
     - 15
     - 5
     - 7
     - 18
     - 7
     - 8
   * - -20 to -10 ps
     - 152
     - 40
     - 46
     - 142
     - 48
     - 62
   * - -10 to 0 ps
     - 2,251
     - 334
     - 413
     - 2,524
     - 596
     - 735
   * - 0 to 10 ps
     - 1,986
     - 414
     - 569
     - 2,205
     - 787
     - 1,053
   * - 10 to 20 ps
     - 160
     - 85
     - 139
     - 160
     - 124
     - 223
   * - 20 ps and over
     - 28
     - 26
     - 58
     - 19
     - 17
     - 53

The latest-first order of release 1.2 is made on placement estimates after the tree. On the routed
tree 92 % (two lanes) and 93 % (four lanes) of the changes of leaf lie within 10 ps either way, and
47 % of them run to a later clock. The order then decides little, and the derates of the unshared cells decide the padding.

Growth of the scan padding at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan-input buffers grow 1.65 times (1,327 to 2,199) while the flops grow 1.23 times (21,790
to 26,816). The growth is not in the need:

- Flops per change of leaf are the same (21 % and 19 % of the steps change leaf), the chains are
  stitched and ordered alike, and the tree is 1.4 cells deeper (13.3 to 14.7 cells from ``clk`` to
  a flop, mean).
- The buffers that extracted timing needs grow with the crossing steps: 335 to 373 at 0 ps (1.11
  times), and 812 to 619 at the margin, which is 5 ps at four lanes in place of 10.
- The buffers beyond the margin grow from 515 to 1,580, and those not needed at all from 267 to
  1,131. By stage, the tree stage placed 1,048 and 1,058 scan-input buffers, and global routing and
  the ECO 279 and 1,141. The derivative's ECO inserted 3,304 hold buffers where the two-lane
  block's inserted 113, 756 of them after the chain-end swap and the port-register clock moves,
  whose worst endpoint was a scan input at -85.6 ps.

The 1.65 is therefore padding that the derivative's ECO left after its own later moves, on top of
steps between gates of one unit that are padded at 0.32 buffers a step against 0.11.

Causes
------

Ranked by the buffers each accounts for; the causes overlap, since the first is how much each
class is padded and the others are why the paths need any padding at all. The savings are
estimates from the split on the release layouts, not measured on a new layout.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Cause
     - Two lanes
     - Four lanes
     - Fix and estimated saving
   * - padding placed on estimated wires beyond what extracted timing needs at the margin
     - 7,117
     - 9,571
     - hold repaired on extracted wires only, and strings that extracted timing does not need
       taken out in the ECO; up to the whole count
   * - SRAM read data at the slow corner (SRAM clock tap ahead of the read registers)
     - 5,053
     - 5,307
     - SRAM clock target bounded by the read registers at the slow corner as well as by the inputs
       at the fast corner; about 1,440 and 1,600 of the 1,538 and 1,649 needed at the margin
   * - scan steps between gates, chiefly between unit gates
     - 1,327
     - 2,199
     - shared-branch rule within the latest-first order; most of the 928 and 1,169 on steps between
       unit gates
   * - input ports (constraints as specified)
     - 1,292
     - 1,482
     - none beyond the first fix; 673 and 846 needed at the margin stay
   * - registers under different unit gates, chiefly ``u_flow_in`` into the gather's data registers
     - 2,408
     - 2,829
     - clock-tree clustering that balances the gather's gated branches against the port
       registers' leaves; part of 626 and 733 needed at the margin (all other register paths)
   * - SRAM inputs padded at placement, before the SRAM clocks are advanced
     - 411
     - 408
     - no hold repair before the tree; 410 and 401, all but the needed 1 and 7

Padding on estimated wires. The tree stage repairs hold on placement estimates and the stage after
global routing on its own estimates, each to the full margin, and neither takes a buffer out when
later timing no longer needs it. Padded paths end 20 to 80 ps above 0 ps at their worst corner. In
the flow, the repairs before routing should fix setup alone, or hold with a negative margin that
catches only gross misses, and hold should be repaired once on extracted wires, where the flow's
timing and sign-off's agreed within a picosecond. The ECO should also drop any string whose sinks
keep the margin without it, as the split measures, before its rounds. At the margin the padding
would then be about 3,650 buffers at two lanes and 3,854 at four. The ECO then has to place the
needed buffers among routed wires, which the derivative's ECO did for 3,304 buffers.

SRAM read data. ``SRAM_CLOCK_EARLY`` (70 ps) aims each SRAM's clock ahead of its input registers
at the fast corner, and the tap is found on placement estimates. At the slow corner the same tap is
about twice as early, while the SRAM's clock to output stays at 218 ps, so the read path fails.
The SRAM inputs keep 22.6 and 26.0 ps at the fast corner with the tap as it is. The target should be
bounded from both sides for each SRAM: early enough for the inputs at the fast corner, and late
enough that the read registers keep the margin at the slow corner. Moving every SRAM's clock 20 ps
later at the fast corner, and so about 40 ps at the slow one, would leave 98 (two lanes) and 46
(four lanes) of the read buffers needed at the margin in place of 1,538 and 1,649. At two lanes 17
SRAM inputs hold less than 30 ps at the fast corner and would need a buffer each. At four lanes none
holds less than 25 ps. The SRAM clock pins are not among the sinks whose mean arrival the port budgets and
port-register skew count from, so these moves do not shift that mean.

Scan steps. Steps within a gate need no padding, steps between gates of one unit little where they
share seven cells or more, and steps between unit gates about one buffer each. Within each chain the
flops should be grouped by unit gate, then by gate, then by leaf, with the leaves of a group latest
first, so that a chain changes unit gate as seldom as its flops allow. Where it must change, the
next leaf is the one that shares the deepest branch. The order changes no clock arrival.

Registers under different unit gates. The port registers of ``u_flow_in`` are clocked near the
mean arrival, and the gather's data registers that they feed sit under the gather's unit gate and a
second gate, 64 ps (two lanes) and 78 ps (four lanes) later with the derates. A tree that balances
the gated branches against the leaves of the port registers, or clusters these registers under
fewer levels, takes the skew down. Such a change moves clock arrivals, so its effect on the mean
arrival of all ``clk`` sinks must be counted before it is kept (3.7 ps of margin).

Not run or not checked
----------------------

- The shift mode was not timed by the split (see Method). Sign-off's own shift reports were used
  for the comparison of the two modes.
- The typical corner was not timed; sign-off's hold binds at the fast and slow corners.
- The needed counts assume equal delay for every buffer of a string; strings in series on one
  path (470 and 502 buffers of the other functional paths at four lanes, found by a walk of six
  cells either side) are each judged with the other in place.
- The split's estimates of the savings were not checked fix by fix; the recovery below judged each
  change on whole layouts.

Recovery
--------

The flow changes were judged on whole layouts of the revision-B RTL, each from synthesis to the ECO
(``make synth layout``), with ``make hold-report`` on the final netlist. Every figure below is the
flow's own: setup at the end of the ECO on its exact extraction, and the last overflow of global
routing. Layouts of this flow move by tens of picoseconds and by a thousand hold buffers between
small changes, so a change was kept for its effect on the hold padding and on the placement, and
the final layouts were judged by the own checks and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 12 10 10

   * - Run
     - Change over the run before
     - Hold buffers
     - Setup, ps
     - Overflow
     - Threads
   * - ``rb-1``
     - release 2.1's flow, margin 5 ps, per-layer adjustments set at the floorplan
     - 10,188 (10.0 %)
     - -135.3
     - 146
     - 6
   * - ``rb-2``
     - the repair after the clock tree asked for setup alone
     - 10,001 (9.8 %)
     - -19.2
     -
     - 6
   * - ``rb-3``
     - the kit's delay cells free for repair
     - 6,398 (6.5 %)
     - +4.8
     - 119
     - 5
   * - ``rb-4``
     - ``rb-3`` with hold repaired after the clock tree as before
     - 8,079 (8.1 %)
     - +4.5
     -
     - 5
   * - ``rb-5``
     - ``rb-3`` with the adjustments set for global routing alone
     - 6,782 (6.9 %)
     - -99.9
     - 112
     - 5
   * - ``rb-7``
     - delay cells for hold repair at global routing alone, barred elsewhere
     - 9,318 inserted by global routing; stopped
     -
     -
     - 8
   * - ``rb-8``
     - spare clusters, area priced at 10 % of a period percent in every repair, the shared-branch
       rule in the scan order (5 ps)
     - 5,520 (5.7 %)
     - +8.3
     - 149
     - 8
   * - ``rb-10``
     - SRAMs clocked 50 ps ahead (70 before), branch rule within 10 ps, the outline derived again
     - 5,340 (5.5 %)
     - +2.2
     - 86
     - 8

Two lanes, by class (``make hold-report``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Release 2.1
     - ``rb-3``
     - ``rb-8``
     - ``rb-10``
   * - input ports
     - 1,292
     - 205
     - 531
     - 520
   * - scan inputs
     - 1,327
     - 599
     - 394
     - 274
   * - SRAM inputs
     - 411
     - 346
     - 468
     - 449
   * - other functional paths
     - 7,737
     - 5,248
     - 4,127
     - 4,097
   * - all, share of the cells
     - 10,767 (10.5 %)
     - 6,398 (6.5 %)
     - 5,520 (5.7 %)
     - 5,340 (5.5 %)

The delay cells gave most of the recovery. Barred with the platform's small cells, hold repair padded
each short path with strings of buffers averaging 26 ps a buffer (two lanes, Split), where one delay
cell (``HB1xp67`` to ``HB4xp67``) gives more. Asked for setup alone, the repair after the clock tree left hold to
the repair on global-route parasitics, which does not keep padding that later estimates no longer
need: ``rb-3`` ended 1,681 buffers below ``rb-4``. Clocking the SRAMs 50 ps ahead took the SRAM read
data's padding at the slow corner down and left the SRAM inputs' about as they were. The branch rule
took the scan padding from 394 to 274 buffers.

The repair after the clock tree still inserts some hold buffers when asked for setup alone, where
its own moves would break hold. Setting the delay cells free for hold repair alone (``rb-7``) left
that repair with ``BUFx2`` and padded more than either, so the cells are free to every repair.

Clock arrivals. Only the SRAM change moved clock arrivals: 19 SRAM clock pins, each up to 20 ps
later, among about 22,000 ``clk`` sinks, so the mean arrival moves by under 0.02 ps, against 3.7 ps
of port-skew margin. The input ports' hold constraints are as specified.

