Coverage and mutant survivors
=============================

The sign-off coverage and mutant checks run two testbenches. The top testbench
(``merapi_ofr_tb``) drives and checks the ports only, because the sign-off does not let it look
inside the design. Faults that change only which clocks run, or that add lane slots whose
results are never written, leave the ports unchanged and escape it. The gating testbench
(``merapi_ofr_gating_tb``) instantiates the top testbench with its runs and checks, and binds a
probe to every kit clock gate (``ICGx1_ASAP7_75t_R``). The probe is bound to the kit cell because
the mutant check flattens the design, and only kit cells and macros keep their module there.
Each probe finds its role from its instance name.

The gating testbench runs as an extra bench of the sign-off configuration, which counts for
coverage and mutants but not at a release:

.. code-block:: toml

   [[extra_bench]]
   top = "merapi_ofr_gating_tb"
   files = ["tb/merapi_ofr_tb.sv", "tb/merapi_ofr_gating_tb.sv"]
   plusargs = ["+test=idle", "+test=workload", "+test=partial", "+test=framing", "+test=core_reset",
               "+test=drain_end", "+test=tile_turn", "+test=reset_gates", "+test=ingress_edges"]

The last four are directed runs of the top testbench for the review of the clock-gate hierarchy
and the output stage. They are listed here only, because the top testbench has its twelve runs.

Gating testbench
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - lane slots
     - Each lane takes exactly 30,720 relaxation slots (three outer times five inner iterations
       of 4,096 pixels over two lanes) and 3,072 edge slots (three passes of 4,096 pixels, two
       a slot, over two lanes) in every tile, counted as rising edges of the lane's two input
       gates, whose enables are the slot valid bits. The count runs from the load's last beat
       to the tile's first output beat.
   * - passes
     - ``u_gather.u_engine_gate``, ``u_gate_lanes`` and the lanes' input gates are closed
       outside the edge and relaxation passes.
   * - check
     - ``u_gate_outlier`` is closed before the load has ended and after the first output beat.
   * - drain
     - ``u_gate_out`` is closed from the end of a drain until 4,096 cycles after the next
       load has ended, unless an output tile is under way.
   * - seek
     - ``u_gate_gather`` is closed from the fifth cycle of a seek until both streams have
       taken a first beat.
   * - ingress
     - ``u_gate_flow_in`` and ``u_gate_grad_in`` are closed from the third edge after the
       pins take the last beat of a load until the drain ends, and while seeking with
       ``tvalid`` low in the cycle and the three before and no first beat held. Each is open in
       every cycle in which its ``tready`` is high.
   * - abort
     - After a framing error the seek rules of the gather and ingress rows apply from the third
       edge after the pins take the beat in error.
   * - reset
     - Every gate of the core, except the register set's response gate, gives an edge at each
       ``clk`` edge from the fourth at which ``rst_n`` is low. The bridge's field gate gives no
       edge from the third ``pclk`` edge at which ``presetn`` is low.
   * - phases
     - The check, pass and drain gates never open at the same edge, the gather gate is open
       whenever one of them is, no ingress gate opens with them, and ``u_gate_lanes`` opens
       at exactly the edges at which the engine gate opens.
   * - presence
     - Every probed gate is found once, and the lane input gates once for each lane.

The phase is not visible at the ports, so each window is bounded by port events. Loads, framing
errors and held first beats are taken from the top testbench's framing model, one edge late, so
that an aborted tile never counts as loaded. The load ends at the edge at which the later
stream's last beat is taken, and the check begins two edges later. No pass can start within
4,096 cycles of it, because the check takes one pixel a cycle, and the passes are over by the
tile's first output beat. The drain ends in the cycle after the last output beat has left the
pins. A seek begins four cycles after a reset or at the end of a drain, three edges after a beat
in error, and lasts at least until both streams hold a first beat. A gate is held closed only
where these events leave no doubt about the phase, so a gate that closes a cycle or two late at
a phase boundary is caught only at the end of a load and after a framing error. Within the
tile the cross-checks of the phases row stand in for the phase. As the Clock gating section of
the specification gives, the rules apply from the fourth ``clk`` cycle after ``rst_n`` rises,
and not while ``scan_en`` or ``test_mode`` is high.

Runs
----

Four sign-off runs were compared, two before the coarse clock gates and two with them, each
without and with the entry above. The RTL and the mutant draw are the same within each pair. The
runs with both testbenches took ``--only design,bench,coverage,mutants``, and the others left
out the coverage check. For the top testbench alone the coverage figures are the ones
that the sign-off notes at one decimal in the runs with both. The gating testbench repeats runs
of the top testbench, so it reaches no line of its own. Both runs with the coarse gates gave
the same figures at commit ``7130207``, before the output stage's slot select was copied.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Figure
     - Limit
     - Fine gates, top bench
     - Fine gates, both benches
     - Coarse gates, top bench
     - Coarse gates, both benches
   * - commit
     -
     - ``1719eca``
     - ``2a24346``
     - ``5f23146``
     - ``5f23146``
   * - lines covered
     - 90 %
     - 99.5 %
     - 99.54 %
     - 99.6 %
     - 99.55 %
   * - branches covered
     - 90 %
     - 99.1 %
     - 99.13 %
     - 99.2 %
     - 99.16 %
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 15 of 20
     - 17 of 20
     - 16 of 20
     - 18 of 20

The coarse gates moved the draw. Before them the survivors of the top testbench were 21, 94,
97, 102, 106 and 107. With them they are::

    survivor 14 (all): rtl/merapi_ofr.sv:86: ... core_rst_n stuck at 0 as the condition of
                       'if (!core_rst_n) begin', in the logic of grad_in_enable
    survivor 21 (all): rtl/ofr_outlier.sv:455: u_outlier.select_used[3] stuck at 1 ...
    survivor 94 (control): rtl/ofr_seq.sv:279: u_seq.engine_d stuck at 1
    survivor 98 (control): rtl/ofr_seq.sv:299: u_seq.hold_q[0] stuck at 0 ...
    survivor 103 (control): rtl/ofr_outlier.sv:142: bit 1 of 'read_phase + 2'd1' inverted ...
    survivor 107 (control): rtl/ofr_gather.sv:309: ... as the condition of 'if (!core_rst_n) begin',
                            in the logic of u_gather.front_start_q

The gating testbench catches 14 and 94 in its ``idle`` run and 107 in its ``core_reset`` run,
and 21, 98 and 103 remain. Mutant 106 of the earlier draw lay in the output stage that the coarse
gates replaced, and is no longer drawn. From the coarse gates on, the mutant check did not try
survivors for equivalence, because its prover could not model the output stage's two slots,
then an array that it read as a memory (``$mem_v2``).

Commit ``6351f79`` makes the slots two registers. Its run with both testbenches drew the same
mutants and gave the same figures: 99.55 % of lines (1,775 of 1,783), 99.16 % of branches,
29 of 30 mutants caught over all modules and 18 of 20 in control logic, with 14, 94 and 107
caught by the gating testbench and 21, 98 and 103 surviving. The top testbench alone reaches
99.6 % and 99.2 %, and 28 of 30 and 16 of 20. The check now tried each survivor for
equivalence and proved none of them (below).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Answer
   * - 14
     - Caught. The gradient ingress's coarse enable register takes its reset value of 1 in
       every cycle, so its gate never closes. The gating testbench finds it open while seeking
       without ``tvalid``.
   * - 21
     - Equivalent. The bottom-right tap of the bilinear sample is selected even where its weight
       ax ay is zero. That tap enters the sample only as ax (T11 - T01) in the bottom row and
       through ay (bottom - top) in the column. With ax = 0 the bottom row is exactly 8 T01, with
       ay = 0 the sample is exactly 8 times the top row, and a target outside the window gets
       data weight 0 whatever its taps hold. No output changes for any input. The mutant
       check at ``6351f79`` did not decide it. Its proof got no answer within the check's limit
       of 20 s of processor time, and its search for changes that it may set aside (SRAM pins
       while idle, reads that no output uses) failed in cycle 13 from a start of zeros, so the
       mutant was not set aside either.
   * - 94
     - Caught. The engine gate and ``u_gate_lanes`` are held open outside the passes, and the
       gating testbench finds the lane gate open at edges where the engine gate is not.
   * - 98 (97 before the coarse gates)
     - Changes only timing that the interface leaves free. The hold after a head drop or an
       abort lasts one cycle instead of two. After a head drop the dropped stream already
       shows no head in that cycle, so nothing changes. After an abort in which both streams
       hold a first beat, the next load begins one cycle earlier. On the RTL before the coarse
       gates, with the mutant applied by hand, every run passed and the ``config`` run, whose
       heads on every beat produce 65,540 such aborts, ended after 486,040 cycles instead of
       551,573. The interface description (Stream operation, Framing errors) states that the
       number of cycles before the next load begins is not specified, after an error or
       otherwise, so no test may fix it. The mutant is not equivalent, since the next load can
       begin a cycle earlier. The mutant check at ``6351f79`` got no answer from its proof or
       from its search for unused reads within their limits.
   * - 103 (102 before)
     - Equivalent. The read phase counter steps 0, 3, 2, 1 instead of 0, 1, 2, 3, and only
       phase 0 is used, which still comes every fourth cycle from the check start. The mutant
       check at ``6351f79`` got no answer from its proof or its search for unused reads within
       their limits, so it stays a survivor there.
   * - 107
     - Caught. Without its reset the start pipeline of the gather is cleared by shifting
       while the reset holds every gate open. The two 8-cycle core resets of the
       ``core_reset`` run (``clk`` slowed to 2 ns, so that the 8-cycle term of the minimum
       binds) leave a start bit, which raises lane valid bits in the next pass. Their results
       are never written and every tile is correct, but the lane takes 30,723 relaxation
       slots for tile 15 instead of 30,720, which the gating testbench fails. Before the
       coarse gates the same stray slots came while the lanes were idle, and the testbench
       failed them as a lane gate open outside the passes.

Faults applied by hand
----------------------

Each check of the gating testbench was seen to fail. The faults below were applied to copies
of the RTL with the coarse gates (commit ``7130207``) in the build folder, and each copy was run
with both testbenches in the same simulator build as the sign-off bench check, assertions of the
RTL left out as in the mutant check. The top testbench passes every one of them but the last,
where it waits in vain for the first output tile. The fault with the outlier check open in the
edge pass also fails in the simulator, with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Fault
     - Run
     - First failure of the gating testbench
   * - start pipeline of the gather without reset (mutant 107)
     - ``core_reset``
     - lane 0 took 30723 relaxation slots for tile 15, the schedule has 30720
   * - engine schedule enable stuck at 1 (mutant 94)
     - ``idle``
     - lane coarse gate and engine gate differ: lane gate 1, engine gate 0
   * - edge valid raised for the tail entries of each pass
     - ``uniform``
     - lane 0 took 3168 edge slots for tile 0, the schedule has 3072
   * - engine gate renamed
     - ``idle``
     - 0 clock gates u_gather.u_engine_gate found, expected 1
   * - ``u_gate_flow_in`` enable at 1
     - ``idle``
     - clock gate ...u_gate_flow_in.u_icg... open while seeking without tvalid
   * - ``u_gate_grad_in`` enable at 1
     - ``idle``
     - clock gate ...u_gate_grad_in.u_icg... open while seeking without tvalid
   * - ``u_gate_outlier`` enable at 1
     - ``idle``
     - gather gate closed in the check, a pass or the drain
   * - ``u_gate_gather`` enable at 1
     - ``idle``
     - clock gate ...u_gate_gather.u_icg... open in the seek phase
   * - ``u_gate_lanes`` enable at 1
     - ``idle``
     - lane coarse gate and engine gate differ: lane gate 1, engine gate 0
   * - ``u_gate_out`` enable at 1
     - ``idle``
     - gather gate closed in the check, a pass or the drain
   * - ``u_gate_out`` also open in the check
     - ``uniform``
     - clock gate ...u_gate_out.u_icg... open outside the drain
   * - ``u_gate_lanes`` also open in the check
     - ``uniform``
     - clock gate ...u_gate_lanes.u_icg... open outside the edge and relaxation passes
   * - ``u_gate_outlier`` also open in the load
     - ``uniform``
     - clock gate ...u_gate_outlier.u_icg... open outside the check
   * - ``u_gate_outlier`` also open in the edge pass
     - ``uniform``
     - gates of two phases open together: check 1, passes 1, drain 0
   * - ``u_gate_flow_in`` also open in the relaxation
     - ``uniform``
     - clock gate ...u_gate_flow_in.u_icg... open while the tile is computed or drained
   * - ``u_gate_flow_in`` closed in every other cycle of the load
     - ``uniform``
     - flow ingress gate closed while s_flow_tready is high

Not checked
-----------

The gating testbench runs on the RTL only. The gate-level simulation of the sign-off runs the
top testbench, and layout splits the fine gates into copies whose names the probes do not know.
The first three cycles after a reset are not checked for the idle rules, and neither is the
open side of most coarse gates beyond the phases row, since a gate that is closed too often
loses edges that the top testbench would see in its data.

Uncovered points
----------------

Four points stay uncovered in every run: the default arms of the state case in ``ofr_flow_in``
and ``ofr_grad_in`` and of the phase case in ``ofr_seq``, and the framing-error branch of the
seek phase in ``ofr_seq``. An ingress unit reports a framing error only while a load is open,
and the sequencer is then in the load phase until the cycle after the abort, so no input
reaches that branch.

Revision B
----------

Revision B makes CONFIG and ID 0x4F465202 ordinary registers of ``ofr_regs``. Its coverage and
mutant checks were run on commit ``001e54e``, which is ``a684b20`` with that change and the top
testbench of release 2.1. The benches, ``design.json``, ``design_x4.json`` and both sign-off
configurations are those of the commit. Each check ran on its own with sign-off 1.6d, on 4
threads and with its own output folder, the two builds side by side:

.. code-block:: sh

   signoff run signoff/merapi_ofr.toml --only coverage -j 4 --out DIR
   signoff run signoff/merapi_ofr.toml --only mutants -j 4 --out DIR
   signoff run signoff/merapi_ofr_x4.toml --only coverage -j 4 --out DIR
   signoff run signoff/merapi_ofr_x4.toml --only mutants -j 4 --out DIR

Every run ended ``SIGNOFF PARTIAL`` with its check passed. The times in the table are the
checks' own, taken while other jobs loaded the machine.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Limit
     - Two lanes
     - Four lanes
   * - lines covered
     - 90 %
     - 99.55 % (1,777 of 1,785)
     - 99.55 % (1,777 of 1,785)
   * - branches covered
     - 90 %
     - 99.16 % (474 of 478)
     - 98.54 % (471 of 478)
   * - lines and branches, top testbench alone
     -
     - 99.6 % and 99.2 %
     - 99.6 % and 98.5 %
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 17 of 20
   * - mutants caught by the top testbench alone, which binds at a release
     - 85 % and 70 %
     - 93.3 % and 80.0 %
     - 86.7 % and 70.0 %
   * - survivors
     -
     - 21, 98, 103
     - 24, 98, 104, 107
   * - time of the check, coverage and mutants
     -
     - 95 s and 460 s
     - 125 s and 616 s

The change adds two lines and two branches, the CONFIG term of the read data, and the top
testbench reaches all of them. The uncovered points are those of release 2.0 (Uncovered points,
and for four lanes the three ``else`` arms of the edge-pass selects in ``ofr_gather``). At
two lanes the mutant check drew the 50 mutants of the two-lane register change of release 2.1,
one for one. At both lane counts the survivors are those of release 2.0, under the same numbers.
The check proved none of the survivors equivalent. Mutant 107 is caught at two lanes by the gating
testbench's ``reset_gates`` run.

No survivor can be caught by a test that keeps to the interface description, so no bench was
added for them:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Answer
   * - 21, 24
     - Equivalent. The bottom-right tap is taken from the backward read data even where its
       weight is zero. With ``fraction_x`` at 0 the bottom row is exactly 8 times the
       bottom-left tap, with ``fraction_y`` at 0 the sample is exactly 8 times the top row, and
       outside the window the data weight is 0 whatever the taps hold (Survivors, mutant 21).
   * - 103, 104
     - Equivalent. The read phase steps 0, 3, 2, 1, only phase 0 issues a read, and the phase
       is cleared at every check start, so reads still come every fourth cycle from the start.
   * - 98
     - Not equivalent, but it changes only timing that the interface leaves free. The hold after
       a head drop or an abort lasts one cycle instead of two. After a drop the dropped stream
       already shows no head in that cycle. After an abort in which both streams hold a first
       beat the next load begins one cycle earlier, and the interface description (Framing
       errors) leaves that number of cycles unspecified, so a test that fixed it would reject a
       correct design.
   * - 107 (four lanes)
     - Only a core reset shorter than the minimum of the interface description (Resets) shows
       it. Without its reset the start pipeline of the gather is cleared by shifting, because
       every gate is open in reset and the schedule's start is low. An 8-cycle reset gives the
       gather clock 8 edges, which clear the 7 bits of the pipeline at four lanes but not the 9
       at two. The edge count was measured for release 2.0 (Function checks at four lanes,
       Mutant survivors), and ``ofr_gather`` has not changed since. The gating testbench's
       ``reset_gates`` run applies 8-cycle resets at a 2 ns ``clk``, in idle and in the
       relaxation, and passes with the mutant at four lanes.

At a release only the top testbench counts. At four lanes it catches 26 of 30 mutants and 14 of
20 in control logic, which is exactly the bar, so one more survivor in a later draw would fail
the release run of the derivative.

No mutant was applied by hand to the revision-B RTL. The answers for 98 and 107 rest on the
check's runs and on the runs with those faults applied by hand for earlier releases.
