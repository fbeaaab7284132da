Coverage and mutant survivors
=============================

The sign-off coverage and mutant checks were run on the RTL with the testbench of commit
``55a6b58`` and again with that of commit ``71c4251``
(``signoff run signoff/merapi_ofr.toml --only coverage,mutants -j 4``). The RTL was the same
in both runs. Between them the ``core_reset`` run gained two core resets of exactly the
minimum 8 ``clk`` cycles during the relaxation, with ``clk`` slowed to 2 ns so that this term
of the minimum binds (at the nominal clocks the 3 ``pclk`` term gives 21 cycles). Each reset
is followed by a tile that is checked bit-exact.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Before
     - After
   * - lines covered
     - 90 %
     - 99.54 %
     - 99.54 %
   * - branches covered
     - 90 %
     - 99.14 %
     - 99.14 %
   * - mutants caught, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
   * - bench run time in the sign-off bench check
     - 40 s
     -
     - 24.6 s

The same six mutants survive both runs::

    survivor 21 (all): rtl/ofr_outlier.sv:455: u_outlier.select_used[3] stuck at 1 ...
    survivor 94 (control): rtl/ofr_seq.sv:275: u_seq.engine_d stuck at 1
    survivor 97 (control): rtl/ofr_seq.sv:295: u_seq.hold_q[0] stuck at 0 ...
    survivor 102 (control): rtl/ofr_outlier.sv:142: bit 1 of 'read_phase + 2'd1' inverted ...
    survivor 106 (control): rtl/ofr_out.sv:350: u_out.active_q stuck at 1 in 'active_q & available' ...
    survivor 107 (control): rtl/ofr_gather.sv:309: ... as the condition of 'if (!core_rst_n) begin',
                            in the logic of u_gather.front_start_q

Each was read against the RTL. Mutants 97 and 107 were also applied by hand to a copy of the
RTL and run through the testbench.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Answer
   * - 21
     - Equivalent. The bottom-right tap of the bilinear sample is selected even where its weight
       ax ay is zero. That tap enters the sample only as ax (T11 - T01) in the bottom row and
       through ay (bottom - top) in the column. With ax = 0 the bottom row is exactly 8 T01, with
       ay = 0 the sample is exactly 8 times the top row, and a target outside the window gets
       data weight 0 whatever its taps hold. No output changes for any input.
   * - 94
     - Not observable at the ports. The engine clock gate stays open and the schedule start
       and run bits are raised outside the edge and relaxation phases. Every engine bank request
       and lane valid also needs the active, next-active or edge bit, which stay low there
       because the slot counter is 0 outside those phases. Idle engine registers then load
       bank read data. Without the mutant they hold stale data of the last tile instead, and
       the bit-exact tiles that follow other tiles show that neither is used before it is
       loaded again. The mutant costs power and nothing else.
   * - 97
     - Changes only timing that the interface leaves free. The hold after a head drop or an
       abort lasts one cycle instead of two. After a head drop the dropped stream already
       shows no head in that cycle, so nothing changes. After an abort in which both streams
       hold a first beat, the next load begins one cycle earlier. With the mutant applied by
       hand every run passes, and the ``config`` run, whose heads on every beat produce 65,540
       such aborts, ends after 486,040 cycles instead of 551,573. A test could catch it only
       by fixing the cycle at which a load begins after a framing error, which the interface
       does not state.
   * - 102
     - Equivalent. The read phase counter steps 0, 3, 2, 1 instead of 0, 1, 2, 3, and only
       phase 0 is used, which still comes every fourth cycle from the check start.
   * - 106
     - Equivalent. Beats are buffered or arriving only during a drain, because the drain
       ends after its last beat has left the pin and a core reset clears the buffer, so
       ``active_q & available`` and ``available`` never differ.
   * - 107
     - Not observable at the ports, and caught by the new resets through the gather's own
       check. Without its reset the nine-stage start pipeline is cleared by shifting, because
       every clock gate is open during a reset and the sequencer holds the start bit low, so
       the 21-cycle minimum at the nominal clocks clears it. An 8-cycle reset can leave a
       start bit, which raises lane valids in the first cycles of the next edge pass. The
       write-back follows the target pipeline, which keeps its reset, so the stray results are
       never written and the tile is correct. With the mutant applied by hand the gather
       check "lane results out of step with the schedule" stops the ``core_reset`` run at the
       first 8-cycle reset. The mutant check reads the RTL without assertions, and there the
       run passes (its log ends in BENCH PASS), so it stays a survivor.

Uncovered points
----------------

Four points stay uncovered in both runs: the default arms of the state case in
``ofr_flow_in`` and ``ofr_grad_in`` and of the phase case in ``ofr_seq``, and the framing-error
branch of the seek phase in ``ofr_seq`` (line 160). An ingress unit reports a framing error
only while a load is open, and the sequencer is then in the load phase until the cycle after
the abort, so no input reaches that branch.

The bench run time before the change was not measured by the sign-off check. The
``core_reset`` run now takes 5.1 s of the 24.6 s.
