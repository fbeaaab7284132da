Extraction and case analysis in the ECO stage
=============================================

The release layout (``route-13``, built again as ``release-1.0`` from ``ac00f74``) read 193 pins over
the 0.32 ns slew limit at the slow corner in sign-off, in both modes, while the flow's ECO stage read
none. Its setup slack at the end of the ECO stage was -144.7 ps, where sign-off read -87.2 ps. Both
gaps were traced on that one routed database, and neither comes from extraction.

Cause
-----

Sign-off's own parasitics (``SS.spef``, the platform's rules with cut resistances of 17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) and the flow's ``6_final.spef`` give the
five worst nets the same resistance within 2 % and the flow 4 to 9 % more capacitance. Every stage of
the flow sets the same cut resistances through the platform's ``setRC.tcl`` (V9 is left at zero, and
no signal reaches it), and OpenROAD reads the flow's file onto sign-off's database without an
unmatched name. Timed in OpenROAD with the same constraints, the flow's file gives slightly higher
slews than sign-off's (0.462 against 0.439 ns at the worst pin). Where sign-off read over 0.2 ns, it read at most 7 % more slew than the flow's file,
and on loads over 10 fF at most 23 % more (6 % for 99 in 100).

The slew gap comes from case analysis. ``scan_en`` and ``test_mode`` are constant in both modes, and
the router's timer starts a net that case analysis holds constant from a zero slew at its driver,
where sign-off propagates the driver's own. The ECO therefore saw only the wire's part of the slew:
0.154 ns at ``load_slew31293/A`` against 0.439 ns in sign-off. With the two ports left free, the same
timer read 0.463 ns and 210 pins over the limit. Every one of the 193 pins lay in the fan-out of the
two ports (1,337 nets).

The setup gap comes from the order of reading. Port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``), and the ECO read its constraints before any extraction, so
it chose ``u_gather.history_entry[1].flow_q[112]`` at 0.617 ns. Sign-off reads its parasitics first
and chose ``u_flow_in.pin_data[77]`` at 0.567 ns. On the worst path
(``s_grad_tdata[23]`` to ``u_grad_in.pin_data[23]``) the data path (0.385 against 0.383 ns) and the
capture clock (1.257 against 1.264 ns) agree, so the 49.6 ps of the reference make up most of the
57.5 ps between the two slacks.

Worst slew nets of the release layout at the slow corner, functional mode. R is the sum of the net's
resistors, R to sink the largest resistance from the driver to a sink, and the slew the range over
all sinks. The ECO reads the same slew in the shift mode, and in both modes it read the driver's
output at zero.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 14 18 12 12 12

   * - net
     - sinks
     - R sign-off / flow (ohm)
     - R to sink sign-off / flow (ohm)
     - C sign-off / flow / ECO (fF)
     - slew sign-off (ns)
     - slew flow file (ns)
     - slew in ECO (ns)
   * - ``net850``
     - 24
     - 6,640 / 6,547
     - 3,159 / 3,126
     - 40.1 / 43.0 / 43.3
     - 0.403-0.439
     - 0.426-0.462
     - 0.011-0.154
   * - ``net14729``
     - 11
     - 1,594 / 1,572
     - 956 / 943
     - 6.8 / 7.3 / 7.4
     - 0.368-0.369
     - 0.376-0.377
     - 0.009-0.022
   * - ``net860``
     - 32
     - 7,042 / 6,920
     - 2,965 / 2,910
     - 31.7 / 34.7 / 34.8
     - 0.358-0.367
     - 0.381-0.390
     - 0.025-0.078
   * - ``net863``
     - 22
     - 6,006 / 5,926
     - 2,867 / 2,834
     - 32.4 / 33.8 / 34.3
     - 0.334-0.360
     - 0.344-0.371
     - 0.024-0.121
   * - ``net854``
     - 13
     - 5,635 / 5,545
     - 2,474 / 2,443
     - 37.0 / 39.6 / 39.8
     - 0.350-0.357
     - 0.371-0.378
     - 0.070-0.093

Fix
---

The ECO stage (``tools/eco.tcl``) extracts every net exactly before it reads the constraints, so the
ports count from the register that sign-off picks, and it passes ``-exact`` to each round's
extraction. A third mode reads the shift constraints with ``scan_en`` and ``test_mode`` free and no
path checked, at the slow corner only, so that the repair sees their slew and load as sign-off does.
The ECO keeps 10 % of the slew limit and 20 % of the load limit in hand (``ECO_SLEW_MARGIN``,
``ECO_CAP_MARGIN``), from the ratios above. ``SLEW_MARGIN`` and ``CAP_MARGIN`` stay at 30 and 20 for
the repairs on estimated wires, which this record did not measure.

The scan-enable and test-enable distribution is now built as a tree before the clock tree
(``flow/scan_enable_tree.tcl``, sourced at the end of the pre-CTS hook, after the clock-gate copies
that take their original's test enable). It walks from the two ports and from the gate that only they
drive, through buffers and inverters, to 21,810 scan-enable and 648 test-enable sinks, removes the
1,361 repeaters that placement had left there, and builds the tree again: leaves of at most 32 sinks
within 50 um of half perimeter on ``BUFx6f``, branches of four on ``BUFx8``, repeaters every 60 um.
A leaf whose buffer legalisation moves more than 10 um is split into four. The cells and nets are
``dont_touch``. The first layout (``slew-1``) had no such split, and its pin-register leaf at the die
edge read 0.319 ns in sign-off after its buffer moved 30 um and the router went round the crowded
edge. The clock tree builder then moves clock gates, so that test-enable leaves built before it read
up to 0.282 ns in sign-off (``slew-2``). The script takes down a tree of its own before it builds one,
so it can run again after the clock tree, which ``slew-3`` did: its worst tree pin read 0.208 ns on
sign-off's parasitics (``u_grad_in.pin_last/SE``).

Results
-------

``eco-release`` is the new ECO stage of ``2446351`` on the release's database before its ECO, with
the old margins of 30 and 20; it was not finished or signed off. ``slew-1`` (``59b9226``),
``slew-2`` (``a2fd36a``) and ``slew-3`` ran ``make synth place cts route eco`` at 6 threads from one
placement, and ``signoff run --only slack,electrical`` at 4 jobs. ``slew-3`` is ``7ddc4c2`` with one
line that was not committed: ``flow/post_cts.tcl`` sources the tree script a second time, after the
clock tree and before the port buffers, so that the test-enable leaves follow the moved clock gates. Setup is the functional mode at the slow corner,
hold the fast corner, both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - run
     - setup, ECO (ps)
     - setup, sign-off (ps)
     - hold, ECO (ps)
     - hold, sign-off (ps)
     - pins over slew limit, sign-off
     - worst slew, sign-off (ns)
   * - ``release-1.0``
     - -144.7
     - -87.2
     - +10.3
     - -9.2
     - 193 (SS, both modes)
     - 0.439
   * - ``eco-release``
     - -88.2
     - not run
     - +10.5
     - not run
     - not run (ECO: 215 before, 0 after)
     - not run
   * - ``slew-1``
     - -90.5
     - -92.0
     - +9.9
     - +8.1
     - 0
     - 0.319
   * - ``slew-2``
     - -98.4
     - -103.3
     - +10.4
     - +8.6
     - 0
     - 0.293
   * - ``slew-3``
     - -114.2
     - -118.9
     - +10.6
     - +7.0
     - 0
     - 0.292

The flow's setup now lies within 5 ps of sign-off's. In the three new layouts no pin is over the
slew or load limit at any corner in either mode, and the worst load is 15.8 fF against 23.0. The
worst slews of ``slew-2`` (``u_grad_in.skid_data[9]/D``) and ``slew-3`` (``load_slew14085/A``) are
off the tree, and ``slew-3`` passed every electrical item.

The five worst nets of the tree in ``slew-2``, read as above, with the ECO's third mode in the last
column. The first three are test-enable leaves whose clock gates the clock tree builder moved after the
tree was built (their sinks now lie up to 150 um apart).

.. list-table::
   :header-rows: 1
   :widths: 20 6 14 14 16 10 10 10

   * - net
     - sinks
     - R sign-off / flow (ohm)
     - R to sink sign-off / flow (ohm)
     - C sign-off / flow (fF)
     - slew sign-off (ns)
     - slew flow file (ns)
     - slew in ECO, free ports (ns)
   * - ``test_enable_tree_1563_net``
     - 20
     - 8,818 / 8,705
     - 2,854 / 2,825
     - 78.7 / 79.3
     - 0.243-0.282
     - 0.244-0.280
     - 0.245-0.280
   * - ``test_enable_tree_1554_net``
     - 5
     - 5,231 / 5,169
     - 4,179 / 4,134
     - 44.8 / 44.9
     - 0.136-0.261
     - 0.136-0.256
     - 0.137-0.257
   * - ``test_enable_tree_1572_net``
     - 21
     - 7,790 / 7,693
     - 4,041 / 4,008
     - 49.6 / 50.8
     - 0.163-0.242
     - 0.166-0.245
     - 0.166-0.245
   * - ``scan_en_tree_1743_net``
     - 6
     - 4,691 / 4,659
     - 4,474 / 4,447
     - 24.8 / 26.4
     - 0.236
     - 0.239-0.240
     - 0.239-0.240
   * - ``scan_en_tree_1708_net``
     - 6
     - 5,010 / 4,953
     - 4,847 / 4,795
     - 20.6 / 22.4
     - 0.217-0.219
     - 0.225-0.227
     - 0.225-0.227

Open items
----------

Setup is not met. ``slew-1`` misses on 84 endpoints, all on the paths of the stream pin registers
as on the release. ``slew-2`` misses on 524, of which 418 lie in the lanes, and ``slew-3`` on 344, of
which 233 lie in the lanes. The worst lane path is an adder chain of 0.72 ns. The layouts differ only
by the tree's buffers, and the clock tree and routing that follow came out worse, with global-route
overflow at 1,541 and 1,252 tracks against 1,489 on ``slew-1`` and 925 on the release. Whether the
tree costs the lanes setup or these are the spread between layouts was not settled. In ``slew-1`` the repair after global
routing took the input buffers off ``s_flow_tvalid`` and ``s_grad_tuser[0]``, which sign-off's
``port_buffers`` item failed. Repairs on estimated wires were not compared with sign-off, so
``SLEW_MARGIN`` and ``CAP_MARGIN`` keep their values without a measurement. The clock checks, the
full sign-off and the own checks were not run on either layout.
