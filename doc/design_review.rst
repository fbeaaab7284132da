Design review
=============

The architecture was reviewed against the requirements before the RTL was written, and a
second reading of the plan followed. Each finding is listed with its failing case, its
severity, the change that answers it and the test or run that shows the change. Findings
C1 to C4 come from the second reading.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Backward banks chosen by row mod 5. Targets at window column 4.5 alternating between
       rows 20.5 and 40.5 need two words from each of two banks, so the check takes two
       cycles a pixel and the tile 27,064 cycles. A backward row also wrote 16 words into
       one bank.
     - high
     - Bank = (window row + 2 x word) mod 5. The four taps always fall in four banks and a
       row's words rotate over all five.
     - Bench run ``straddle`` (every target straddles two words, tile held to 25,000
       cycles), the one-access-per-bank assertion in every run.
   * - R2
     - Anchor banks chosen by row mod 4. A forward beat wrote its red and black anchor
       words into one bank in one cycle, and a drained row read 16 words from one bank.
     - medium
     - Bank = (row + colour) mod 4.
     - Load and drain cycle counts of the ``workload`` run, bank assertion.
   * - R3
     - Separate align and pack stages with ten compute stages put the write-back at 17
       cycles at four lanes. The stage budget assumed fast-corner flop delays.
     - high
     - Alignment in the transport register, packing in the return register, write at
       3 + C + 8 / LANES cycles. C = 9 gives 14 cycles at four lanes and 16 at two.
     - Latency assertion in the gather (every working-bank write within 16 cycles of its
       read), lane synthesis at the slow corner with slack per stage.
   * - R4
     - An SRAM clocked 50 ps early at the slow corner is only 27 ps early at the fast one,
       and about 3,600 SRAM input pins miss their 50 ps hold.
     - high
     - The early clock is set at the fast corner (at least 45 ps), the setup loss is
       budgeted, and hold buffers remain allowed.
     - Hold at the fast corner by SRAM pin group after the first clock tree.
   * - R5
     - Enable registers reset to zero, so gated registers never see their synchronous
       reset and ``m_out_tvalid`` stays unknown.
     - high
     - Every clock gate is open while its domain is in reset (the gate wrapper ORs the
       enable with the reset). The minimum reset length covers the synchroniser and two
       edges.
     - Four-state simulation from all unknown at the minimum reset length, bench run
       ``min_reset``.
   * - R6
     - A reset that begins 200 ps before an edge lets a beat be accepted and then lost.
     - high
     - Each handshake output is the AND of its pin register with its domain's
       synchronised reset (changed by C3 from the raw reset).
     - Bench runs ``core_reset`` and ``apb_reset``.
   * - R7
     - A write waits for its acknowledge while the core is in reset, so ``apb_pready``
       stays low and the stale request is served after the reset.
     - medium
     - The bridge sees the core reset through a synchroniser and completes the access
       with PSLVERR. The request detector leaves reset as having seen the request.
     - Bench run ``apb_reset`` (``rst_n`` stepped through every cycle of a write), APB
       unit testbench.
   * - R8
     - A core reset at forward beat 300 shifts every later tile by 300 beats.
     - medium
     - ``tlast`` only on the last beat, a framing error drops the tile and sets a sticky
       bit and a count, and both streams seek the first beat of a tile (see C1, C2).
     - Bench runs ``framing`` and ``core_reset``.
   * - R9
     - An isolated outlier loses its data weight and every link, so it keeps its value.
     - medium
     - A link to a pixel whose data weight is zero is never cut.
     - Bench run ``outlier``, model self-test.
   * - R10
     - Truncation moved uniform positive flow down by about one LSB an iteration.
     - medium
     - Four fraction bits are kept before the write-back, which rounds half away from
       zero (extended by C4).
     - Bench run ``uniform``.
   * - R11
     - Working banks split over two channels sent about 1,280 wires across a macro
       column.
     - medium
     - All eight working banks face one lane channel, with the anchor banks beside it.
     - Global-route overflow and transport slack after the first placement.
   * - R12
     - Three stacked backward banks did not fit the first outline, and the lane channels
       came to 99 % density.
     - medium
     - Cell area re-estimated at 12,800 um2, outline and regions derived from the macro
       columns, channels at most 70 % dense.
     - Channel density report after placement, early sign-off on the placed design.
   * - C1
     - After a core reset the flow stream discards to the end of tile N while the
       gradient stream, idle at a boundary, discards nothing, so every later tile pairs
       flow N+1 with gradients N. The idle state also had to survive the reset.
     - high
     - Both input streams carry ``tuser`` with a first-beat flag and a tile number.
       After a reset or an error each stream seeks a first beat, and the older tile is
       dropped until the numbers match. No framing state survives a reset.
     - Bench runs ``core_reset`` (resets at flow beats 1, 300, 512 and 1000) and
       ``framing`` (mismatched tile numbers).
   * - C2
     - An early ``tlast`` on flow beat 200 made the flow stream drop tile N+1 and the
       gradient stream tile N, so the streams stayed shifted.
     - high
     - As C1: after the error both streams seek a first beat and pair by tile number.
     - Bench run ``framing`` (early ``tlast`` at flow beats 200 and 900).
   * - C3
     - An asynchronously asserted reset reached registers of a domain that keeps running,
       so some registers saw an access and others did not, and ``s_flow_tready`` could
       fall at any point of the cycle.
     - high
     - Both edges of each reset pass through two ordinary flops. The bridge and the AND
       gates at the handshake outputs use only these registered signals.
     - Bench runs ``core_reset``, ``apb_reset``, ``min_reset``; timing of every reset
       path.
   * - C4
     - The weighted sum g was formed from truncated normalized weights whose sum is below
       one, so a uniform tile lost up to 0.6 LSB (u = 2047 came back as 2046, u = 5 as 4).
     - medium
     - The update is formed as the weighted sum of differences to the pixel's own value,
       so a uniform tile gives exactly zero change at any width.
     - Bench run ``uniform``, model self-test.

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Fix
     - Covered by
   * - A den of 1 gives a 21-bit reciprocal that does not fit the 18-bit weights.
     - Normalized weights are truncated to 18 bits after the product with the weight.
     - Bench run ``uniform`` (den 1), model self-test at den 1 and 315.
   * - An integer target on window column 79 was rejected.
     - The window rule uses the floor and the fraction.
     - Case ``window_edges`` (0, 79.0, 79.125, -0.125).
   * - A table written during a tile could change it mid-update.
     - A commit bit copies the shadow set into the active set at the next load.
     - Bench run ``config``.
   * - SRAM enables toggled during scan shift.
     - The wrappers hold ``ce_in`` low while ``scan_en`` is high.
     - Scan shift simulation of the netlist.
   * - ``m_out_tready`` fanned out to about 260 enables in one cycle.
     - It is registered at the pin, with a two-beat skid buffer.
     - Bench run ``backpressure``.
   * - Pin registers cannot take an enable set a cycle ahead.
     - They are gated by their own registered ready and counted among the ungated 8 %.
     - Clock-gating coverage script.
   * - Two lanes miss the 155 Mpx/s of the scope.
     - The plan states it.
     - Lane count record in runs.
   * - An output tile cut by a core reset has no ``tlast``.
     - Stated as the outcome.
     - Bench run ``core_reset`` (reset during the drain).
   * - Leaf clock gates load the idle clock.
     - The idle power ratio is estimated after the first clock tree.
     - Power runs on the final netlist.

Closure findings
----------------

The first full sign-off of the routed design (run ``route-5``) and the measurements that
followed it gave these findings. Each row names the change and the run that shows it. The
figures are those of the release run unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Case
     - Fix
     - Covered by
   * - K1
     - Global routing left 7,965 tracks of overflow, mostly on M6 over the red working banks.
       About 13,000 cells were placed in the free corner west of the red column, above the
       backward field, and their wires to the lanes and to the red banks' pins crossed the column
       (684 nets on 663 free tracks in its worst quarter).
     - The corner is a partial placement blockage at 10 % density. Narrower working-bank
       buses from the gather were built and verified, and global routing got worse (14,139 and
       8,592 tracks against 6,214), so they were not taken. Holding the lanes and the red
       write-back registers in regions failed global routing.
     - Crossing table and congestion map (``make crossing``), runs in ``runs/closure.rst``.
   * - K2
     - ``m_out_tready`` reached the output stage's clock-gate enable, the worst setup path of
       ``route-5``.
     - ``m_out_tready`` is registered at the pins with a two-slot output stage, and every input
       port meets a pin register or a short cone listed in the interface description.
     - Bench run ``backpressure``, sign-off timing.
   * - K3
     - Idle power was 29.4 % of sustained against 15 %, because the tree above the fine gates
       ran free.
     - A coarse gate for each unit at the clock root, enabled by the sequencer's phase and the
       streams' wake-up, with the fine gates and the SRAM clocks below it.
     - ``make check-power``, gating testbench (mutants 14, 94 and 107 caught).
   * - K4
     - SRAM clock chains came up to 30 ps late on their target, and taps high in the tree hung
       long wires on nets that clock many registers.
     - A late chain is rebuilt from a higher tap, within 100 um of the pin.
     - ``make clock-report``.
   * - K5
     - Hold in shift failed by 27 ps on ``clk`` to ``pclk`` read data, which only the shift mode
       times.
     - The ECO stage repairs with both modes' constraints loaded.
     - Sign-off hold in shift.
   * - K6
     - Sign-off read slew up to 40 % worse than the flow on long nets, and four scan outputs
       had no buffer.
     - Repairs keep 30 % of the slew limit and 20 % of the load limit in hand, and every output
       gets its own buffer.
     - Sign-off electrical check.
   * - K7
     - The routed netlist's proof ended undecided, because the clock-gate copies of the tree
       had no partner in the RTL. The ``rtl`` check paired 257 registers crosswise.
     - The proof folds the copies into their originals and compares the two netlists register
       by register. The edge-pass select copies are listed as retimed, with their proof. The
       flag-row store got a fourth row, so its read is in range.
     - ``make equiv``, ``make equiv-final``, sign-off ``rtl`` check.
   * - K8
     - Four M4 spacing errors lay in the 0.02 um gaps between side-by-side macros.
     - Macros side by side keep 0.072 um, the wide-metal spacing.
     - Router DRC of every later layout.
   * - K9
     - The register comparison of the release run could not read the RTL, because the output
       stage's two slots were an unpacked array written from two gated clocks, which the reader
       took for a memory.
     - The slots are two named registers, ``slot0_data_q`` and ``slot1_data_q``.
     - Sign-off ``rtl`` check; bench, coverage, mutants and ``make equiv`` rerun on the change.
   * - K10
     - The gradient pin registers were clocked up to 58 ps after the port mean at the slow
       corner, with 76 ps of clock slew at the typical corner, and ``s_grad_tdata`` missed its
       window. Their pins were packed into 17 um, so the clock leaves were pushed 25 um away, and
       the tree was built on M5's wire resistance while the leaves route on M2 to M4.
     - Gradient pins spread over 50 um of the west edge; the tree built and timed on M3's
       resistance with half the slew limit as its aim; port registers in gate copies of their
       own, moved after the tree towards the port mean (``runs/port_clocks.rst``).
     - Sign-off ``clocks`` and ``slack`` checks.
   * - K11
     - Sign-off read 193 pins over the slew limit where the ECO read none. The repair's timer
       starts a net held constant by case analysis from a zero slew, so the scan-enable and
       test-enable nets were never repaired, and the ECO read its constraints before extracting,
       so its port reference register sat 50 ps from sign-off's.
     - A planned scan-enable and test-enable tree, built before the clock tree and again after it;
       the ECO extracts exactly before it reads the constraints and times a third mode with both
       test ports free (``runs/extraction.rst``).
     - Sign-off ``electrical`` check; the ECO's last setup figure within 5 ps of sign-off's.
   * - K12
     - Four SRAMs led their input registers by less than 45 ps at the fast corner, because no tap
       early enough lies within 100 um of their clock pins.
     - The plan now aims at 70 ps and requires only that no SRAM is clocked after its input
       registers; hold at short SRAMs is met by hold buffers, which the clock report counts.
       The clock report's bound changed with the plan.
     - ``make clock-report`` and its self-test; sign-off hold at the fast corner in both modes.
   * - K13
     - Release 1.1 missed setup by 33 ps on 354 endpoints. Synthesis counted the stream budgets
       from the clock's source less the tree it foresaw, found the output stage 131 ps short,
       and, taking the clock as out of reach, let every path miss by as much.
     - Synthesis takes the clocks at latency 0, as sign-off counts budgets from the registers'
       mean arrival, leaves out the reset-to-output bypass that case analysis closes, and adds
       5 % of late derate; the output stage and the registers behind ``m_out_tready`` stand in a
       35 um band at the south pins (record "Synthesis aim").
     - Sign-off ``slack`` check; the synthesis estimate (FLOW-040) met.
   * - K14
     - Sign-off counts the first and last flop of each scan chain as port registers. Walked
       from the latest clock leaf to the earliest, the chains left their heads up to 68 ps after
       the port mean; walked in place order, they had needed 4,700 hold buffers in shift.
     - Chains are walked latest leaf first; after the routed ECO, an end over 15 ps from the
       mean swaps with the nearest flop of its chain that is as near, and only repeaters that
       serve ``scan_out`` alone move.
     - Sign-off ``clocks`` check; the routed netlist's proof and the gate-level workload, which
       both failed on a first version that moved a shared repeater.

Review of the clock-gate hierarchy and the output stage
-------------------------------------------------------

The specification with the coarse gates, the two-slot output stage and the input table was read
against the requirements by a reviewer with no part in the change, given only the requirements,
the specification and the interface description. No finding was rated high. The findings and
what was done with each follow. The runs named here are of the gating testbench, which runs the
top testbench's tests with a probe on every clock gate. The checks that they added, and the
faults that make each check fail, are listed in the run record Runs for the review of the clock
gates and the output stage.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 48

   * - Id
     - Failing case
     - Severity
     - Disposition
   * - M1
     - A unit that clears a flag on the first cycle after its phase gets no edge to do it, so
       the flag could stand into the next tile.
     - medium
     - The specification now states that a unit still gets the edge at which its phase ends,
       and that a flag raised to end a phase is a one-cycle pulse cleared at that edge. Gating
       run ``tile_turn``: the next tile's heads wait at the pins when the drain ends, with a
       commit pending, and that tile is exact with the new set, its lane slots are counted, and
       the status registers read as stated.
   * - M2
     - The open rule of an ingress gate and the closed table could both apply at the load to
       check boundary and after an abort.
     - medium
     - The specification now gives the edges: the check begins at the second edge after the
       pins take the last beat, and the seek phase at the third edge after the beat in error.
       The gating testbench applies the closed table from those edges. Gating runs
       ``ingress_edges`` (three aborts, next beats offered behind each load) and ``framing``.
   * - M3
     - The end of the drain is stated two ways. Read as the last beat entering a slot, a held
       ``m_out_tready`` would repeat a beat.
     - medium
     - The interface description now states one end, the edge at which the last beat is taken
       at the pins, and inputs stay closed through it. The bench counts a tile in flight until
       then in every run. Gating run ``drain_end`` holds ready low across the last beat and for
       60 cycles after it, with the next heads offered.
   * - M4
     - An SRAM clock taken from a leaf below the gather gate arrives after that leaf's
       registers.
     - medium
     - The chain climbs above the leaves within 100 um of the pin. ``make clock-report``
       gives the margin at each corner.
   * - M5
     - The coarse gates sit at the root while their enable registers sit at leaves, so the
       gating check loses the insertion delay.
     - medium
     - Measured by the sign-off timing. No budget is stated.
   * - M6
     - The flow split every gate over 48 flops, the coarse gates too.
     - medium
     - Fixed in the flow: coarse gates are not split.
   * - M7
     - The outlier's second reset register sits behind its closed gate.
     - medium
     - The specification now states that the enable registers reset to one, so every coarse
       gate is open in reset and at the first edge after it. Gating run ``reset_gates``:
       ``rst_n`` and ``presetn`` each alone at its minimum, at idle with every coarse gate
       closed and in the load, check and relaxation, each followed by an access. Every core
       gate gives an edge at every reset edge from the fourth, no handshake completes in reset,
       and the tile after the resets is exact.
   * - M8
     - ``m_out`` leaves through a multiplexer, and no output budget is derived.
     - medium
     - Measured by the sign-off output timing.
   * - L1
     - "A beat leaves in every cycle" cannot be checked, as the drain sends seven beats in
       eight cycles.
     - low
     - The interface description states the rate as a bound on any seven beats, which the
       bench checks in every run with ready held high (worst 8 cycles).
   * - L2
     - How the drain stops under back-pressure is not described.
     - low
     - The specification describes the buffer places that a read reserves. Gating run
       ``drain_end`` stops the sink twenty beats before the end, with buffer and slots full.
   * - L3
     - Synthesis could merge the nine copies of the slot select, which are equal from reset.
     - low
     - Synthesis keeps every register under its own name. The synthesized netlist holds all
       nine copies.
   * - L4
     - Bounds without a start point: the APB access time, accesses after a core reset and the
       clear core.
     - low
     - Each bound now names the edge it counts from, as the bench counts it.
   * - L5
     - ``test_mode`` holds every gate open in capture, so scan covers no enable.
     - low
     - Stated as the outcome. The gating testbench covers the enables in function.
   * - L6
     - The flag-row store of the edge pass, with its fourth row, is not described.
     - low
     - Described in the specification.

Review of the four-lane derivative
----------------------------------

The four-lane derivative, as the specification describes it, was reviewed against the
requirements and the records of release 1.2, apart from its writing. Its cell area, box, width
and lane latency were recomputed and agree with the specification. The rows below give the
disposition of each finding and the run that shows it, with the state of that run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - D1
     - Two builds on one main. If the derivative lands before it is signed off, "signed off when
       one run passes at every level" can be read across both builds, and main is then unsigned
       although the two-lane block passed.
     - high
     - The two-lane block stays the design of record, and ``make signoff`` still builds and signs
       it off. The derivative is a second build of the same RTL (``BLOCK=merapi_ofr_x4``,
       ``make x4-signoff``) with its own configuration, build folder, run and table of targets.
       Each build is signed off by its own run.
     - The two-lane ``make signoff`` from a clean clone at the derivative's release, with a
       DEF byte-identical to release 1.2's (MD5 ``a4e3b31b1e62149a714063cfc70541a0``). Done:
       ``SIGNOFF PASS`` with 29 checks on that DEF, from a clean clone of ``526b4ea``, and the
       flow of ``4ae31bb`` rebuilt the same DEF (Release 2.0 sign-off runs).
   * - D2
     - The locked testbench cannot take tests for mutants that survive in lanes 2 and 3, or for
       coverage gaps that only four lanes open.
     - medium
     - The locked files stay as they are. A test that four lanes need goes into a new bench file
       that the derivative's configuration lists as an extra bench. A locked test that fails at
       four lanes stays in and is listed.
     - The derivative's mutant and coverage checks (``runs/function_x4.rst``). Done: the new bench
       ``tb/merapi_ofr_x4_tb.sv`` catches mutants 2, 92 and 102, which hold gather gates open, and
       the four survivors left (24, 98, 104, 107) are argued there. No locked test fails.
   * - D3
     - A fix in a shared source changes the two-lane netlist and reopens a layout with 4.8 ps of
       setup margin. Selecting four lanes by a define would need an edit of the frozen package.
     - high
     - A second package file (``rtl/ofr_pkg_x4.sv``), which differs in ``LANES`` alone, selects
       four lanes. A fix that changes the two-lane netlist brings a new two-lane layout and
       sign-off in the same release.
     - The package file is in place, and no shared source has changed the two-lane netlist: the
       two-lane flow rebuilt at ``64e358e`` gave release 1.2's DEF byte for byte. Done at the
       release: the two-lane release run's own proofs (``equiv``, ``equiv-final``) and sign-off's
       equivalence checks passed, and its DEF has release 1.2's MD5.
   * - D4
     - Two flows through detailed routing, one after the other, take CI from about 19 to about
       45 minutes against its aim of 30.
     - medium
     - CI runs the two flows side by side, the block on 8 threads and the derivative on 7.
     - ``make ci-all`` runs both builds side by side. Done: CI passed in 1,721 s (29 minutes)
       on the landing of ``526b4ea``, as the CI service reported it.
   * - D5
     - The utilization window fixes the width to within about 5 um, so the lane channel cannot
       be widened against congestion while its buses double to about 1,760 bits. Release 1.2
       ended global routing with 14,540 tracks of overflow at a channel density of 50 %, with the
       flow's stock layer adjustment.
     - high
     - Room for the channel comes from other regions inside the L. The layer adjustment is set
       per layer from the capacity that detailed routing used on release 1.2, so that global
       routing reads the real capacity. The global-route overflow is a recorded figure of every
       run, with its hot spots named, and detailed routing must leave no violation and no
       unrouted net.
     - ``runs/derivative_layout.rst``. Done: the per-layer adjustment (``flow/fastroute_x4.tcl``)
       cut the first placement's edges over capacity from 1,147 to 105; every routed run ended
       global routing between 203 and 785 tracks of overflow, mostly on M6 in the east half of
       the channel, and detailed routing left no violation.

A lesser finding corrected the growth from synthesized to placed area. The factor measured on
release 1.2 with scan flops had been applied to the raw synthesized area, while the growth on raw
area is about 1.35. The two added lanes then add about 5,800 um2 of placed cells and the box comes
to about 92,200 um2, the figures that the specification now uses.

Review of the lane-count register change
----------------------------------------

The change of release 2.1, which adds the read-only register CONFIG and raises the ID's revision
on each build's released routed database, was reviewed apart from its writing. The review read
the requirements, the specification with its section on the change, the register block, the APB
bridge, both package files, the testbench's register map and PSLVERR test, the interface
description, both sign-off configurations with their limits, and the make and equivalence files.
Where a result belongs to a run that has not been made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - E1
     - A sign-off configuration named ``merapi_ofr_eco`` would fail the lock for want of a locked
       limits file of its own name.
     - low
     - Not a fault as stated. A ``--only lock`` run of such a configuration, which includes its
       build's limits, passed, because the lock asks for a limits file of the configuration's
       name only where one is locked. The limits are now locked under both names
       (``merapi_ofr_eco``, ``merapi_ofr_x4_eco``) as copies of each build's own, so that each
       change is held to them by name.
     - ``signoff run --only lock`` of each change's configuration in CI, after its build's
       routing. It passed in ``make ci-all`` from a clean clone of ``064cdbb``.
   * - E2
     - The change reached more registers than the read path. ``write_value`` merges
       ``read_value`` into the shadow registers under the byte strobes, so a new term in
       ``read_value`` reaches the next state of every shadow register, and the
       register-by-register proof of a change confined to the read registers fails.
     - high
     - The patch changes only the capture of the acknowledge. ``ack_rdata`` takes a value formed
       from ``read_value`` (ID revision and lane count), and the CONFIG hit joins the mapped set
       only in the ``ack_err`` term. ``read_value``, ``write_value`` and ``mapped`` stay as
       released. Resynthesis renames gates, so the change finds its cones by the names of their
       registers.
     - ``make config-equiv``: the resynthesized netlist equals the patched RTL. ``make
       config-extent``: the released netlist differs from the patched one exactly at
       ``ack_err``, ``ack_rdata[0]`` and ``ack_rdata[1]`` at two lanes, and also
       ``ack_rdata[2]`` at four, and with those registers' D pins cut the rest is proved equal.
       Its self-test fails, as it must, on the other build's lane count and with ``ack_err``
       left uncut. Sign-off's ``equiv`` and ``rtl`` checks of each change passed in the release
       runs ``release-2.1-two-lane`` and ``release-2.1-x4``.
   * - E3
     - The change's route can detour neighbouring nets, while the plan allowed repair on the
       changed logic alone, with 4.8 ps (two lanes) and 3.7 ps (four lanes) of setup margin and
       3.7 ps of port skew margin at stake.
     - high
     - After the route, every endpoint's setup and hold slack and every ``clk`` register's clock
       arrival are compared with the released layout in the same session, on exact extraction,
       in the func and shift modes. Setup and hold are repaired only where the change leaves a
       miss, with every released instance locked.
     - The comparison report of each change. Two lanes: worst setup +3.87 ps released and
       +3.95 ps changed, worst hold +10.14 ps in both, 48,256 endpoints, the changed registers'
       setup 24 to 56 ps lower and above 150 ps, largest clock arrival change 1.06 ps (at
       ``ack_rdata[0]``). Four lanes: setup +4.58 to +4.74 ps, hold +7.59 to +7.46 ps, 58,389
       endpoints, largest clock arrival change 0.26 ps. Neither build needed a repair. Each
       change's sign-off passed with the release's setup, hold and port skew (+4.8 ps, +9.1 ps,
       33.3 ps at two lanes; +3.7 ps, +6.4 ps, 26.6 ps at four).
   * - E4
     - Software that reads 0x014 within eight ``pclk`` cycles of the end of a core reset gets
       PSLVERR and 0, the answer of a release 2.0 block, and ID read the same in both releases.
     - medium
     - ID reads 0x4F465202 from release 2.1, and the interface description tells software to
       identify the release by ID.
     - The patched testbench reads ID and CONFIG after reset, during a tile and in the first
       served access after each core and APB reset, writes CONFIG with random data and reads it
       back unchanged, and keeps the PSLVERR test of the other 11 unmapped offsets. It passed in
       each change's sign-off (16 of 16 runs), and failed, as it must, on the release 2.0 RTL and
       on an RTL whose CONFIG reads the other lane count.
   * - E5
     - CI passed in 1,721 s, and the change adds a resynthesis, a route, a patched bench and
       proofs in series after each build's routing, past the 30-minute aim.
     - medium
     - CI runs each change's resynthesis, its proof and the patched bench beside its build's
       layout, and the change, the proof of its final netlist, the extent proof and the lock
       check after the build's routing (``make ci-all``). CI's run time with the change is recorded.
     - ``make ci-all`` from a clean clone of ``064cdbb`` passed in 1,734 s, against 1,721 s
       before the change: the change ran beside the layouts and took 108 s after the
       derivative's routing.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Lesser case
     - Fix
     - Covered by
   * - ``req_addr`` comes from the ``pclk`` domain.
     - The specification states that the changed paths are timed by the one-period maximum delay
       between the clocks, with no hold check in the functional mode, as the existing decode, and
       add no register, crossing or scan flop.
     - Sign-off's ``crossings`` and ``slack`` checks of each change passed.
   * - Filler cells inserted again are named by position, so the ``[frozen]`` exceptions and the
       cells-added goal would have to match them by pattern.
     - The frozen check compares no filler cell, and an exception that matches no change fails it
       (one on ``FILLER_*`` did), so the table lists no exception. ``cells_added`` leaves fillers
       out.
     - ``signoff run --only lock,frozen`` of the two-lane change: no change to any kept item,
       10 cells added, none removed, resized or moved, 27 nets routed again. Four lanes: 11
       added, 26 routed again. Both release runs passed it.
   * - The tile figure of the derivative section (23,055 cycles) is the trial's and that of the
       change's section (23,056) the release's.
     - The change's section names its runs.
     - Specification, section Lane-count register change.

Review of revision B
--------------------

Revision B, as the specification's section Revision B describes it, was reviewed before its flow
changes were made. The review read the requirements, the whole specification, the earlier
findings, the README, the derivative's layout record, the power record, the register block and its
patch, the constraints and the flow, and the macros' Liberty, and timed one two-flop netlist with
the kit's libraries outside the project. The severities are the project's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - B1
     - The recovery aimed at a group said to need no hold padding: the SRAM read data into the
       gather's read registers, which leave the SRAM 218 ps after its clock at every corner (one
       typical view). Moving those registers onto the SRAM's branch would also pad
       ``history_entry[1]`` by 33 to 99 ps on 256 bits.
     - high
     - The move is dropped. The split of both release databases (record Hold padding: split and
       recovery) found the group real and the largest, 5,053 of the 7,737 other-path buffers at
       two lanes and 5,307 of 9,336 at four, needed at the slow corner only, where each SRAM's
       clock lead over those registers about doubles (73 ps fast, 139 ps slow). The SRAMs are now
       clocked 50 ps ahead of their input registers at the fast corner (70 before). The recovery
       follows the split: delay cells for hold repair and hold repaired on global-route
       parasitics alone.
     - ``make hold-report`` in each build's sign-off, goal 7 %. Layout ``rb-10``: 5,340 hold
       buffers, 5.5 % of the cells, against 10,767 and 10.5 % in release 2.1; by class in the
       record's section Recovery. Release runs: see the run record Revision B.
   * - B2
     - Early read registers would pull the mean arrival of all ``clk`` sinks, from which sign-off
       counts port-register skew and the input ports' hold, by 15 to 24 ps at two lanes, against
       3.7 ps of port-skew margin.
     - high
     - The move is dropped. The SRAMs' later clock moves 19 of about 22,000 sinks by up to 20 ps,
       under 0.02 ps of the mean. On the derivative the ECO gives the six coarse clock gates the
       SLVT flavour, which moves every register below a gate, port registers included, by the same
       small amount, so port-register skew from the mean is measured after the swap.
     - Port skew in each build's sign-off. The block's first release run failed it (39.6 ps
       against 37, gate copies of the gradient ingress), which the ECO's port-register clock moves
       closed (31.2 ps on ``rb-14``); the derivative read 25.6 ps. Release runs: run record
       Revision B.
   * - B3
     - Spare flops with tied clock pins are unclocked registers, which sign-off's constraint check
       and CI's early run reject: about 200 flops at two lanes and 270 at four.
     - high
     - Each spare flop's clock pin joins the output of the clock gate of the nearest gated ``clk``
       flop before the tree is built; its data input is tied and it stays out of the chains. The
       spares raise no structural item that sign-off reports; the own list of what they leave
       (unloaded outputs, constant inputs, flops outside the chains) is in the specification's
       section Revision B.
     - ``make early`` in CI, and sign-off's constrained and structure checks: the early run passed
       19 of 19 constrained items with 144 spare flops, and ``--only structure`` passed 7 of 7 on
       the routed two-lane layout with the spares. ``make scan-sim`` passes with the spare flops
       outside the 32 chains.
   * - B4
     - A lane-pipeline stage cannot fix the derivative's placement miss: both packages set nine
       lane stages, and two lanes already measure the bound of 16 cycles.
     - medium
     - No stage was added, and no retiming was needed: with area priced lower in every repair the
       derivative's placement met setup with ideal clocks (+17.3 ps on ``rb-10x4``), and its
       pending row is closed.
     - ``make x4-check-place`` and both builds' lane latency in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Lesser case
     - Fix
     - Covered by
   * - The APB unit bench expects ID 0x4F465201 and PSLVERR at 0x014, and its self-test looks
       for the old ID.
     - The bench expects ID 0x4F465202 and CONFIG reading the lane count of the package it is
       built with; its self-test builds it with release 2.0's register file and must fail.
     - ``make unit-benches`` in CI: 8 of 8 seeds at each lane count; the self-test fails on the
       release 2.0 map with the ID and 0x014 mismatches.
   * - The locked top testbench is the patched one, so the project fails the lock until the fold
       lands with it.
     - The RTL fold and the testbench landed in one commit.
     - ``--only lock,design,bench`` passed at both lane counts on that commit (16 of 16).
   * - A scan order by shared branch alone would drop the latest-first direction that cut the scan
       padding from about 4,700 to 770 buffers in release 1.2.
     - The latest-first order stays; among leaves that arrive within 10 ps of the latest left, the
       next is the one sharing the deepest branch.
     - Scan-input hold buffers: 1,327 in release 2.1, 274 on ``rb-10``.
   * - The block's first release run failed sign-off's port skew at the slow corner: 22 of 1,021
       port registers more than 37 ps from the sinks' mean, up to 39.6 ps, behind copies of the
       gradient ingress's pin gate.
     - The block's ECO moves port registers' clock pins towards the sinks' mean on extracted
       wires, as the derivative's does, with up to four repair rounds after the moves.
     - Sign-off ``--only slack,clocks`` on ``rb-14``: 31.2 ps, setup +3.9 ps, hold +0.3 ps; the
       release run ``release-3.0-two-lane``.
   * - The derivative's ``g_grad[1]`` is clocked 4.5 ps after its input registers at the fast
       corner, against the plan's rule that an SRAM is never clocked after them; no tree net
       within 100 um of its clock pin is early enough.
     - No change to the SRAM clock chains. Release 3.1's layout feeds ``g_grad[1]`` from a leaf
       whose arrival leaves it ahead; a far tap (``rb-14x4``) had put it 84 ps ahead but left the
       input-port paths 15.5 ps short.
     - ``make x4-clock-report`` on release 3.1: ``g_grad[1]`` 47.8 ps ahead at the fast corner,
       every SRAM ahead (``g_work[0]`` by 7.2 ps the least).
   * - The four-lane ECO reads output budgets 60 to 75 ps short of sign-off, and its last rounds
       took back their repairs while chasing ``s_flow_tready`` at -9.3 ps (sign-off +54.2 ps),
       which left four registers 2.8 ps short at sign-off.
     - The four-lane ECO times the ``clk`` outputs 40 ps looser (``ECO_OUTPUT_RELIEF``).
     - Release 3.1 at four lanes: sign-off setup +0.3 ps, outputs +44 ps or more in the routed
       check.
   * - The derivative's port registers stand up to 37.7 ps from the sinks' mean at the slow corner
       on release 3.1, against 37, all behind one copy of the gradient ingress's pin gate, whose
       move the ECO had foreseen on placement estimates 16 ps short.
     - The four-lane ECO moves clock pins in up to three passes, each on the routed and extracted
       wires (``PORT_ECO_PASSES``). A reach of 100 um (``r31-5x4``, 38.5 ps) was not kept.
     - Sign-off ``clocks`` of release 3.2 at four lanes: 33.9 ps, 0 of 1,024 over.
   * - With those passes sign-off read setup -0.8 ps on ``s_flow_tuser[0]`` to
       ``u_flow_in.ready_q``, a port register clocked early of the mean, where the flow's
       extraction read +0.6 ps (``r32-1x4``).
     - Port registers early of the mean with under 10 ps of input setup in the ECO are clocked
       later, within their outputs' setup and half the tolerance past the mean (``PORT_ECO_SETUP``).
     - Sign-off ``slack`` of release 3.2 at four lanes: setup +6.9 ps, ``ready_q`` +7.4 ps.
