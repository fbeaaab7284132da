Release history
===============

Merapi-OFR has had five releases, from 1.0 to 2.1. Each release is built by its own commit, and each
was judged by release runs of ``make signoff`` (and of ``make x4-signoff`` from release 2.0 on) from
a clean clone with ``build/`` empty. The sign-off verdict, the own checks and the figures below come
from those runs, whose records are named in each section. Runs are listed by name in ``runs/runs.csv``.
Revision B (release 3.0, commit ``31139c2``), the base-layer release after 2.1, has a record of
its own, Revision B, and the README's targets.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 30 22

   * - Release
     - Commit
     - Builds
     - Release runs
     - Verdict
   * - 1.0
     - ``ac00f74``
     - ``merapi_ofr``
     - ``release-1.0``, 6,592 s
     - ``SIGNOFF FAIL``, not signed off
   * - 1.1
     - ``a1ebae7``
     - ``merapi_ofr``
     - ``release-1.1``, 6,213 s
     - ``SIGNOFF OPEN``, not signed off
   * - 1.2
     - ``d1d66d0``
     - ``merapi_ofr``
     - ``release-1.2``, 6,389 s
     - ``SIGNOFF PASS``
   * - 2.0
     - ``0415503``
     - ``merapi_ofr`` and ``merapi_ofr_x4``
     - ``release-2.0-two-lane``, 6,028 s; ``release-2.0-x4``, 7,404 s, and
       ``release-2.0-x4-signoff``, 2,037 s
     - ``SIGNOFF PASS`` for both builds
   * - 2.1
     - ``ba8d64e``
     - ``merapi_ofr_eco`` and ``merapi_ofr_x4_eco``, the CONFIG register change on each released
       database
     - ``release-2.1-two-lane``, 5,175 s; ``release-2.1-x4``, 5,741 s
     - ``SIGNOFF PASS`` for both changes

The two-lane block's figures across the releases, from the sign-off and the own checks of each
release run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 2.0
     - 2.1
   * - setup at the slow corner
     - -87.2 ps, 89 endpoints
     - -33.0 ps, 354 endpoints
     - +4.8 ps
     - +4.8 ps
     - +4.8 ps
   * - hold at the fast corner
     - -9.2 ps, 3 endpoints
     - +8.7 ps
     - +9.1 ps
     - +9.1 ps
     - +9.1 ps
   * - port registers over 37 ps from the mean clock arrival, slow corner
     - 124 of 1,025, worst 57.5 ps
     - 8 of 1,025, worst 96.3 ps
     - none, worst 33.3 ps
     - none, worst 33.3 ps
     - none, worst 33.3 ps
   * - clock-pin slew at the typical corner (60 ps)
     - 76.1 ps, 57 pins over
     - 66.3 ps, 1 pin over
     - 23.2 ps
     - 23.2 ps
     - 23.2 ps
   * - pins over the slew limit of 0.32 ns
     - 193
     - 0
     - 0
     - 0
     - 0
   * - global-route overflow, tracks
     - 925
     - 1,263
     - 14,540
     - 14,540
     - 14,540
   * - router DRC violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - die bounding box, um2
     - 80,561
     - 80,561
     - 81,685
     - 81,685
     - 81,685
   * - utilization of the L outline
     - 62.4 %
     - 63.1 %
     - 61.9 %
     - 61.9 %
     - 61.9 %
   * - placed cells
     - 104,765
     - 108,224
     - 102,527
     - 102,527
     - 102,537
   * - SLVT share
     - 14.5 %
     - 11.5 %
     - 10.1 %
     - 10.1 %
     - 10.1 %
   * - idle and 40 % power against sustained
     - 3.0 %, 42.2 %
     - 2.8 %, 42.0 %
     - 3.1 %, 42.2 %
     - 3.1 %, 42.2 %
     - 3.1 %, 42.2 %
   * - mutants caught, of 30 and of 20 in control
     - 28, 16 (top bench alone)
     - 29, 18
     - 29, 18
     - 29, 18
     - 29, 18
   * - cycles a tile
     - 40,123
     - 40,123
     - 40,123
     - 40,123
     - 40,123

Release 2.1
-----------

Release 2.1 is commit ``ba8d64e``. It adds the read-only register CONFIG at 0x014, which reads the
lane count, and raises ID to 0x4F465202 in both builds, so that software can tell the builds and the
releases apart (Interface, section Registers). The change was made on each build's released routed
database as an ECO. The patch ``eco/config_register.patch`` was applied to a copy of the RTL and
testbench, the patched copy was resynthesized with the release's settings, and
``flow/config_register.tcl`` added the new logic at the D pins of ``ack_err`` and ``ack_rdata``. The
change added 10 cells at two lanes and 11 at four, and removed, resized and moved none. Each change
had its own sign-off configuration (``merapi_ofr_eco``, ``merapi_ofr_x4_eco``) with the build's
limits, a ``[frozen]`` table and its own goals. The change is recorded in `CONFIG register change
<eco_config_register.rst>`_.

Release 2.1 is built at its own commit by ``make config-signoff`` and ``make x4-config-signoff``.
Each target first rebuilds its released build, which gives release 2.0's final DEFs byte for byte
(two lanes MD5 ``a4e3b31b1e62149a714063cfc70541a0``, four lanes
``2f391af468a078ab5933ce35047586b4``), and then makes the change. Revision B folds the register
into the RTL, so the patch no longer applies there. The patch, the two change configurations, the
``config-*`` targets and the change's steps in CI are retired with revision B.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 10 38

   * - Run
     - Command
     - Commit
     - Time
     - Verdict
   * - ``release-2.1-two-lane``
     - ``make config-signoff``
     - ``2cbf84a``
     - 5,175 s
     - ``SIGNOFF PASS``, 30 checks with the frozen check, every own check passed
       (``runs/signoff_release_2_1.txt``)
   * - ``release-2.1-x4``
     - ``make x4-config-signoff``
     - ``ba8d64e``
     - 5,741 s
     - ``SIGNOFF PASS``, 30 checks with the frozen check, every own check passed
       (``runs/x4/signoff_release_2_1.txt``)

Both runs started from a clean clone with ``build/`` and ``HOME`` empty. The commits between
``2cbf84a`` and ``ba8d64e`` change only the derivative's records and the documents, and ``ba8d64e``
holds the figures of both changes in ``runs/signoff.csv``. The commits after it change records,
documents and the picture target, up to revision B. ``make ci-all`` from a clean clone of
``064cdbb`` passed in 1,734 s with the change's steps (two lanes 1,236 s and its change done at
1,332 s, four lanes 1,625 s and its change at 1,733 s).

Every limit of each build applied to its change unchanged. The figures that the tables below leave
out are those of the released build, given under releases 2.0 and 1.2, which each run gave again.

.. list-table:: Two-lane change ``merapi_ofr_eco``, run ``release-2.1-two-lane``
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target
     - Limit
     - Measured
     - Measured by
   * - cells added, filler cells not counted
     - 100
     - 10
     - sign-off ``frozen`` and ``goals``
   * - cells moved
     - 0
     - 0, none removed or resized, 27 nets rerouted
     - sign-off ``frozen`` and ``goals``
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - unchanged
     - sign-off ``frozen``
   * - core clock, setup at the slow corner
     - 740.7 ps, slack 0
     - +4.8 ps (+96.9 ps typical, +147.6 ps fast)
     - sign-off
   * - hold at every corner, both modes
     - 0 ps
     - +9.1 ps at the fast corner
     - sign-off
   * - port registers against the mean clock arrival, clock-pin slew
     - 37 ps, 60 ps
     - 33.3 ps at the slow corner, 23.2 ps
     - sign-off
   * - DRC, LVS, IR drop, crossings, routing
     - pass
     - pass, static drop 0.78 % and 0.92 %
     - sign-off
   * - netlist against the resynthesized patched RTL, and against the patched RTL
     - equivalent, pass
     - equivalent, pass
     - sign-off ``equiv`` and ``rtl``, ``make config-equiv-final``
   * - released netlist against the patched RTL
     - differs at the patched registers only
     - ``ack_err``, ``ack_rdata[0]`` and ``ack_rdata[1]``
     - ``make config-extent``
   * - patched testbench, coverage, mutants
     - pass, 90 %, 26 of 30 and 14 of 20
     - 16 of 16, 99.55 % and 99.17 %, 29 of 30 and 18 of 20
     - sign-off
   * - scan shift, four-state reset, lane latency, clock report
     - pass, 0, 16 cycles, pass
     - 32 chains pass, 0, 16, pass
     - own checks
   * - utilization, gating, SLVT, idle and partial power
     - 62 %, 92 %, 25 %, 15 % and 52 %
     - 61.9 %, 99.4 %, 10.1 %, 3.1 % and 42.2 %
     - own checks
   * - hold buffers against the released share
     - 10.5 %
     - 10.5 % (10,767 of 102,556)
     - ``make config-hold-report``
   * - abstract's pins against release 2.0's
     - equal
     - equal, 833 pins
     - ``make config-views-pins``

.. list-table:: Four-lane change ``merapi_ofr_x4_eco``, run ``release-2.1-x4``
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target
     - Limit
     - Measured
     - Measured by
   * - cells added, filler cells not counted
     - 100
     - 11
     - sign-off ``frozen`` and ``goals``
   * - cells moved
     - 0
     - 0, none removed or resized, 26 nets rerouted
     - sign-off ``frozen`` and ``goals``
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - unchanged
     - sign-off ``frozen``
   * - die area
     - 91,400 um2
     - 90,187 um2
     - sign-off ``goals``
   * - core clock, setup at the slow corner
     - 740.7 ps, slack 0
     - +3.7 ps (+117.7 ps typical, +163.9 ps fast)
     - sign-off
   * - hold at every corner, both modes
     - 0 ps
     - +6.4 ps at the fast corner
     - sign-off
   * - port registers against the mean clock arrival, clock-pin slew
     - 37 ps, 60 ps
     - 26.6 ps at the slow corner, 37.4 ps
     - sign-off
   * - DRC, LVS, IR drop, crossings, routing
     - pass
     - pass, static drop 1.00 % and 0.93 %
     - sign-off
   * - netlist against the resynthesized patched RTL, and against the patched RTL
     - equivalent, pass
     - equivalent, pass
     - sign-off ``equiv`` and ``rtl``, ``make x4-config-equiv-final``
   * - released netlist against the patched RTL
     - differs at the patched registers only
     - ``ack_err`` and ``ack_rdata`` bits 0 to 2
     - ``make x4-config-extent``
   * - patched testbench, coverage, mutants
     - pass, 90 %, 26 of 30 and 14 of 20
     - 16 of 16, 99.55 % and 98.54 %, 29 of 30 and 17 of 20
     - sign-off
   * - scan shift, four-state reset, lane latency, clock report
     - pass, 0, 16 cycles, pass
     - 32 chains pass, 0, 14, pass
     - own checks
   * - utilization, gating, SLVT, idle and partial power
     - 62 %, 92 %, 25 %, 15 % and 52 %
     - 62.1 %, 99.5 %, 11.9 %, 2.0 % and 41.5 %
     - own checks
   * - hold buffers against the two-lane block's share
     - 10.5 %
     - 9.9 % (13,425 of 136,083)
     - ``make x4-config-hold-report``
   * - abstract's pins against release 2.0's
     - equal
     - equal, 833 pins
     - ``make x4-config-views-pins``

.. image:: change.png
   :width: 360

The two-lane change's 10 cells (red) among the released cells, between two SRAMs, drawn by ``make
config-change-picture`` from run ``release-2.1-two-lane``.

.. image:: x4/change.png
   :width: 360

The derivative's 11 new cells (red), beside an SRAM, drawn by ``make x4-config-change-picture``
from run ``release-2.1-x4``.

The deliverables of release 2.1 are those of release 2.0, written from each change's database by
``make config-views``, ``make x4-config-views`` and ``make config-power-report``. Both abstracts
hold release 2.0's 833 pins in the same order, and their checksums are in the change's record.

Release 2.0
-----------

Release 2.0 is commit ``0415503``. It adds the four-lane derivative ``merapi_ofr_x4`` beside the
two-lane block, which stays the design of record and is unchanged: its release run rebuilt release
1.2's final DEF byte for byte. The derivative is the same RTL built with four lanes for the 155
Mpx/s of the scope, which two lanes miss at about 105 Mpx/s (`Lane count from the first synthesis
<lane_count.rst>`_). A tile takes 23,056 cycles against 25,000, about 184 Mpx/s, in a box 10.4 %
larger. Its hand-off views carry the cell name ``merapi_ofr_x4`` (Integration of the four-lane
derivative). The runs are recorded in `Release 2.0 sign-off runs <release_2_0.rst>`_ and the
derivative's layout in `Four-lane derivative, synthesis to routed layout
<derivative_layout.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 10 38

   * - Run
     - Command
     - Commit
     - Time
     - Verdict
   * - ``release-2.0-two-lane``
     - ``make signoff``
     - ``526b4ea``
     - 6,028 s
     - ``SIGNOFF PASS``, 29 checks, every own check passed (``runs/signoff_release_2_0.txt``)
   * - ``release-2.0-x4``
     - ``make x4-signoff``
     - ``17da730``
     - 7,404 s
     - ``SIGNOFF FAIL``, 28 checks passed and ``record`` failed for want of the derivative's bench
       figures, every own check passed (``runs/x4/signoff_release_2_0.txt``)
   * - ``release-2.0-x4-signoff``
     - ``signoff run`` on the build of ``release-2.0-x4``
     - ``0415503``
     - 2,037 s
     - ``SIGNOFF PASS``, 29 checks, with the bench figures recorded
       (``runs/x4/signoff_release_2_0_pass.txt``)

The two-lane run used the machine's own ``HOME``, and the others an empty one. The flow of
``4ae31bb``, which holds every flow change of the release, rebuilt the same two-lane DEF, and the
later commits change the two-lane flow only behind variables that its configuration does not set.
The derivative's release run rebuilt the layout of run ``x4-17`` byte for byte (DEF MD5
``2f391af468a078ab5933ce35047586b4``). The commits after ``0415503`` change records and documents
only, up to the work of release 2.1. ``make ci-all``, with both builds side by side, passed in 1,721
s at the landing of ``526b4ea``.

The derivative's first sign-off run (``a2cd8bf``, layout ``x4-8``) failed port skew at the slow
corner, 45.4 ps against 37. Sign-off counts port registers from the mean arrival of all ``clk``
sinks, which the flow did not aim at, and two gates of stream input registers were fed from far
off. The ECO now moves the clock pins of port registers towards that mean on the routed database,
and the release layout ``x4-17`` reads 26.6 ps (`Four-lane derivative, synthesis to routed layout
<derivative_layout.rst>`_, section Port-register skew). Setup of the derivative's layouts moved from
-196 to +6 ps between small changes (runs ``x4-2`` to ``x4-13``), so the release layout keeps
``x4-8`` through routing and changes only the ECO.

.. list-table:: Four-lane derivative, run ``release-2.0-x4`` (layout ``x4-17``)
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target
     - Limit
     - Measured
     - Measured by
   * - core clock, setup at the slow corner
     - 740.7 ps, slack 0
     - +3.7 ps (+117.8 ps typical, +177.5 ps fast)
     - sign-off
   * - hold at every corner, both modes
     - 0 ps
     - +6.4 ps at the fast corner
     - sign-off
   * - slew and load at every corner, both modes
     - 0.32 ns
     - 0 pins over
     - sign-off
   * - clock-pin slew at the typical corner
     - 60 ps
     - 37.4 ps, 0 of 26,820 pins over
     - sign-off
   * - port registers against the mean clock arrival
     - 37 ps
     - 26.6 ps at the slow corner, 22.5 typical, 20.6 fast, 0 of 1,024 over
     - sign-off
   * - SRAM clocked ahead of its input registers, fast corner
     - never after them
     - every SRAM ahead, ``g_back[0]`` by 41.1 ps the least, 408 hold buffers on SRAM inputs
     - ``make x4-clock-report``
   * - router DRC
     - 0
     - 0
     - ``make x4-check-route``
   * - global-route overflow
     - no limit
     - 281 tracks
     - global route log
   * - utilization of the L outline
     - 62 % (61.5 % to 62.5 %)
     - 62.1 %, box 312.174 x 288.900 um (90,187 um2)
     - ``make x4-check-utilization``
   * - DRC, LVS, IR drop, routed against synthesized netlist, crossings
     - pass
     - pass, static drop 1.00 % and 0.93 %
     - sign-off
   * - proofs of the synthesized and routed netlists against the RTL
     - equivalent
     - equivalent, and the gate copies register by register
     - ``make x4-equiv``, ``make x4-equiv-final``
   * - cycles a tile at four lanes
     - 25,000
     - 23,056
     - bench run ``workload``
   * - lane latency, bank read to write-back
     - 16 cycles
     - 14
     - ``make x4-lane-latency``
   * - SLVT share
     - 25 %
     - 11.9 % of 136,053 cells
     - ``make x4-check-vt``
   * - flops behind clock gates
     - 92 %
     - 99.5 %
     - ``make x4-check-gating``
   * - scan chains, shift simulation of the routed netlist
     - 32, lengths within one flop
     - 32 of 838 flops, all pass
     - ``make x4-scan-sim``
   * - no control output unknown after reset (four states)
     - 0
     - 0
     - ``make x4-check-reset-x``
   * - idle and 40 % power against sustained
     - 15 % and 52 %
     - 2.0 % and 41.5 %
     - ``make x4-check-power``
   * - hold buffers against the two-lane block's share
     - 10.5 % of the cells
     - 9.9 % (13,425 of 136,072)
     - ``make x4-hold-report``
   * - RTL coverage, lines and branches
     - 90 %
     - 99.55 % and 98.53 %
     - sign-off coverage check
   * - mutants caught
     - 26 of 30, and 14 of 20 in control
     - 29 of 30 and 17 of 20, survivors 24, 98, 104 and 107
     - sign-off mutants check

.. image:: x4/layout.png
   :width: 360

The derivative's routed layout, run ``x4-17`` (``make x4-layout-picture``).

The two-lane block's figures of release 2.0 are release 1.2's, compared line by line in the run's
sign-off and own checks. The derivative's placement check read -45.5 ps of setup with ideal clocks
on the lanes' arithmetic. The clock tree and the repairs close these paths, and the miss stands in
``signoff/pending`` as the own row ``merapi_ofr_x4_place_setup``.

The deliverables of release 2.0 come from the routed database of each build's release run. Each
derivative target is the two-lane one with ``x4-`` in front.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Deliverable
     - Made by
     - Record
   * - GDS with filler cells, abstract LEF, routed netlist, SPEF, timing models at the slow and
       fast corners, SDC of both modes, the derivative's under the cell name ``merapi_ofr_x4``
     - ``make views``, ``make x4-views``
     - Hand-off views of release-1.2, and Release 2.0 sign-off runs, section Hand-off of the
       derivative
   * - power of the idle, partial and sustained loads at three corners
     - ``make check-power``, then ``make power-report``
     - Power of release-1.2 at three loads, and Integration of the four-lane derivative, section
       Power
   * - integration notes, with the pin table
     - ``make pin-table``
     - Integration, and Integration of the four-lane derivative
   * - specification, interface description and design review
     - by hand
     - Merapi-OFR design specification, Interface, Design review
   * - sign-off of the release
     - ``make signoff``, ``make x4-signoff``
     - Release 2.0 sign-off runs, ``runs/signoff.csv``

The derivative's timing models differ from its routed block by up to 6.5 ps on the output stream's
early arcs, on the safe side, and the two-lane block's by 1.0 ps. The SRAM power of both builds
rests on the macros' one typical view and is an estimate. It comes out equal at two and four lanes
to 0.1 mW, because the view charges internal power for each clock edge with no chip-enable
condition, and every SRAM is clocked through the whole tile at both lane counts (`Power of
release-1.2 at three loads <power.rst>`_, section SRAM power of the two builds). The kit has no
metal fill rules, so the GDS of every release carries filler cells but no density fill.

Release 1.2
-----------

Release 1.2 is commit ``d1d66d0``, the first release signed off. Run ``release-1.2`` was ``make
signoff`` from a clean clone with ``build/`` and ``HOME`` empty. It ended after 6,389 s with exit
status 0, and every own check passed. The flow from synthesis to GDS took 17 minutes on eight
threads, and the whole ``signoff run`` 62 minutes at four jobs, with ``SIGNOFF PASS`` and 29 checks
passed. The pending list was empty. The final DEF, database, netlist and SPEF are those of run
``route-32`` byte for byte (DEF MD5 ``a4e3b31b1e62149a714063cfc70541a0``). The run is recorded in
`Release 1.2 sign-off run <release_1_2.rst>`_, with the excerpt ``runs/signoff_release.txt``.

Against release 1.1, release 1.2 closed the following (`Synthesis aim, output band and scan order
(route-28 to route-31) <synthesis_aim.rst>`_, design review K13 and K14):

- Setup, from -33 ps on 354 endpoints to +4.8 ps. Synthesis had counted the stream budgets from
  the clock's source less the tree it foresaw, found the output stage 131 ps short, and let every
  path miss by as much. It now takes the clocks at latency 0, as sign-off counts budgets from the
  registers' mean arrival, leaves out the reset-to-output bypass that case analysis closes, and
  adds 5 % of late derate. The output stage and the registers behind ``m_out_tready`` stand in a
  35 um band at the south pins, where they had stood 90 um from them.
- Port skew, from 8 of 1,025 port registers over the bound to none. Sign-off counts the first and
  last flop of each scan chain as port registers, and the ECO now swaps an end far from the port
  mean with a flop of its chain near it.
- Clock-pin slew at the typical corner, from 66.3 ps on one pin to 23.2 ps at the worst, with the
  leaf buffer of each lone port register placed at its registers.
- Utilization, from 63.1 % to 61.9 % of the L, with the box capped at the outline goal (81,685
  um2). The scan chains are walked from the latest clock leaf to the earliest, which cut the hold
  buffers on scan inputs from about 4,700 to about 770 on ``route-28``.

The global router starts from about 220,000 tracks of overflow and ends at 14,540 with the flow's
stock layer adjustment, which the two-lane block kept through release 2.1. The detailed router
leaves no violation. Releases 2.0 and 2.1 rebuilt this layout and gave the figures below again.

.. list-table:: Two-lane block, run ``release-1.2``
   :header-rows: 1
   :widths: 34 20 22 24

   * - Target
     - Limit
     - Measured
     - Measured by
   * - core clock, setup at the slow corner
     - 740.7 ps, slack 0
     - +4.8 ps (+96.9 ps typical, +147.6 ps fast)
     - sign-off
   * - hold at every corner, both modes
     - 0 ps
     - +9.1 ps at the fast corner, both modes
     - sign-off
   * - stream ports, budgets of the specification
     - slack 0
     - met, the worst port path ``scan_in[8]`` into a chain head at +4.8 ps, outputs +72.8 ps
     - sign-off
   * - slew and load at every corner, both modes
     - 0.32 ns
     - 0 pins over at every corner in both modes
     - sign-off
   * - clock-pin slew at the typical corner
     - 60 ps
     - 23.2 ps, 0 of 21,794 pins over
     - sign-off
   * - port registers against the mean clock arrival
     - 37 ps
     - 33.3 ps at the slow corner, 27.3 typical, 28.5 fast, 0 of 1,022 over
     - sign-off
   * - SRAM clocked ahead of its input registers, fast corner
     - never after them
     - every SRAM ahead, ``g_anch[1]`` by 41.1 ps the least, 411 hold buffers on SRAM inputs
     - ``make clock-report``
   * - router DRC
     - 0
     - 0
     - ``make check-route``
   * - global-route overflow
     - no limit
     - 14,540 tracks
     - global route log
   * - densest logic channel
     - 70 %
     - 50 %
     - ``make check-floorplan``
   * - die bounding box
     - 81,700 um2
     - 81,685 um2 (282.744 x 288.900 um)
     - sign-off ``goals``
   * - utilization of the L outline
     - 62 % (61.5 % to 62.5 %)
     - 61.9 %
     - ``make check-utilization``
   * - DRC, LVS, IR drop, routed against synthesized netlist, crossings
     - pass
     - pass, static drop 0.78 % and 0.92 %, 0 of 110,979 nets open (antenna not judged, since
       the kit has no antenna rules)
     - sign-off
   * - proofs of the synthesized and routed netlists against the RTL
     - equivalent within 600 s
     - equivalent, in under a minute each
     - ``make equiv``, ``make equiv-final``
   * - register comparison with the RTL
     - pass
     - pass, with 1,441 of 21,836 register next states left to 64 random runs of 20,000 cycles
     - sign-off ``rtl``
   * - cycles a tile at two lanes
     - 40,400
     - 40,123
     - bench run ``workload``
   * - lane latency, bank read to write-back
     - 16 cycles
     - 16
     - ``make lane-latency``
   * - SLVT share
     - 25 %
     - 10.1 % of 102,527 cells
     - ``make check-vt``
   * - flops behind clock gates
     - 92 %
     - 99.4 %
     - ``make check-gating``
   * - scan chains, shift simulation of the routed netlist
     - 32, lengths within one flop
     - 32 of 680 to 681 flops, all pass
     - ``make scan-sim``
   * - no control output unknown after reset (four states)
     - 0
     - 0
     - ``make check-reset-x``
   * - idle and 40 % power against sustained
     - 15 % and 52 %
     - 3.1 % and 42.2 %
     - ``make check-power``
   * - RTL coverage, lines and branches
     - 90 %
     - 99.55 % and 99.16 %
     - sign-off coverage check
   * - mutants caught
     - 26 of 30, and 14 of 20 in control
     - 29 of 30 and 18 of 20 in control, survivors 21, 98 and 103
     - sign-off mutants check

Other runs of this layout are recorded in `First pass through clock tree, routing and GDS
<route_first_pass.rst>`_, `Closure of the routed design <closure.rst>`_, `Extraction and case
analysis in the ECO stage <extraction.rst>`_ and `Port registers: clock, window and slew
<port_clocks.rst>`_.

Release 1.1
-----------

Release 1.1 is commit ``a1ebae7``, not signed off. Run ``release-1.1`` was ``make signoff`` from a
clean clone, and ended after 6,213 s with exit status 2, because three own checks failed: the
placement check, the clock report and utilization. The whole ``signoff run`` gave ``SIGNOFF OPEN``
with 27 checks passed, and ``slack`` and ``clocks`` open on their pending rows. The final DEF is
that of run ``route-27`` byte for byte. The run is recorded in `Release 1.1 sign-off run
<release_1_1.rst>`_. Its excerpt is ``runs/signoff_release.txt`` as commit ``3192874`` holds it.

Against release 1.0, release 1.1 closed the following:

- The register comparison with the RTL, since the output stage's two slots became two named
  registers (design review K9).
- Most of the gradient input window. Hold is met on every stream input, and every gradient pin
  register is within the port skew bound, after the gradient pins were spread over the south of
  the west edge and the port gates' trees were kept beside their registers (K10).
- Slew and load at every corner in both modes. The ECO extracts exactly before it reads the
  constraints and times the scan-enable and test-enable nets in a mode of their own. Both nets are
  planned buffer trees (K11).
- The SRAM clock lead, by a change of the plan. The chains aim at 70 ps, no SRAM may be clocked
  after its input registers, and hold at the SRAM inputs is met by skew or by hold buffers (K12).
- The open review findings M1, M2, M3 and M7 and L1 to L6, with four directed runs in the gating
  testbench.

Open at release 1.1 were setup at the slow corner (-33 ps on 354 endpoints, the worst from
``m_out_tready`` into the output stage), port skew (8 of 1,025 port registers over 37 ps),
clock-pin slew (66.3 ps on ``u_grad_in.ready_q``) and utilization (63.1 % of the L). The placement
check failed on -0.6 ps of setup at placement, because the pending row named the slack check and not
its item. Commit ``b6a57f7`` renamed the row after the run.

Release 1.0
-----------

Release 1.0 is commit ``ac00f74``, not signed off. Run ``release-1.0`` was ``make signoff`` from a
clean clone, and ended after 6,592 s with ``SIGNOFF FAIL``. 24 checks passed, ``rtl`` and
``record`` failed, and ``slack``, ``clocks`` and ``electrical`` stayed open. Its layout is that of
run ``route-13``. The run is recorded in `Release 1.0 sign-off run <release_1_0.rst>`_. Its
excerpt is ``runs/signoff_release.txt`` as commit ``c1d2071`` holds it.

Against the first routed layout ``route-5``, release 1.0 closed the router DRC (four M4 spacing
errors between side-by-side macros), utilization (62.4 %), hold in shift mode, both power ratios,
the proof of the routed netlist, the output ports and the tile cycles (40,123 against 40,400).

Open at release 1.0 were the following:

- The gradient input window. ``s_grad_tdata`` missed setup by 87 ps at the slow corner on 89 pins
  and hold by 9 ps at the fast corner on 3, and its pin registers were clocked up to 58 ps after
  the mean arrival.
- Clock-pin slew of 76 ps at the typical corner, on the same registers.
- Slew at the slow corner, with 193 pins over 0.32 ns on scan-enable branches.
- Four SRAMs clocked 15.8 to 44.0 ps ahead of their input registers at the fast corner, against
  the 45 ps that the plan then asked for.
- The four-state reset check, which did not compile in the run. Commit ``032b9df`` mended its
  self-test, and the check then passed.
- The register comparison, which could not read the output stage's two slots, an unpacked array
  written from two gated clocks. Commit ``6351f79`` made them two registers (`RTL freeze
  <rtl_freeze.rst>`_).
- The record check, which failed on the figures of ``route-5``. They were recorded again from the
  release build.
