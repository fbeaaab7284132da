Runs for the review of the clock gates and the output stage
============================================================

The review of the clock-gate hierarchy and the output stage left M1, M2, M3, M7 and L1 to L6
open. Four directed runs were added to the top testbench for them, and new checks to both
testbenches. The top testbench already has the twelve runs that the sign-off allows, so the new
runs are listed with the gating testbench, which runs them with a probe on every clock gate.
They therefore count for coverage and mutants, and not for the sign-off bench check. No fault
of the RTL was found.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 12 12

   * - Run
     - Finding
     - Case
     - Top bench s
     - Gating s
   * - ``drain_end``
     - M3, L2
     - The sink stops twenty beats before the end of a tile for 40 cycles, then takes single
       beats seven cycles apart. The last beat waits 60 cycles at the pins with the next
       tile's heads offered, is taken, and ``m_out_tready`` stays low for 60 more cycles while
       the next load begins. The second tile runs under random back-pressure, with its last
       beat held for one cycle.
     - 0.8
     - 2.3
   * - ``tile_turn``
     - M1
     - Two tiles with different register sets. The second tile's heads wait at the pins when
       the first tile's last beat leaves, with a commit pending. The registers are read during
       both tiles and after them.
     - 0.8
     - 2.2
   * - ``reset_gates``
     - M7
     - ``presetn`` alone for 4 ``pclk`` cycles, then ``rst_n`` alone for exactly its minimum
       (21 ``clk`` cycles at the nominal clocks), at idle with every coarse gate closed, at
       flow beat 300 of a load, in the check and in the relaxation. Two more at a 2 ns
       ``clk``, where the 8-cycle term binds (idle and relaxation). An APB access follows
       each reset in its first ``pclk`` cycle. A whole tile follows, with ``presetn`` alone in
       its check, relaxation and drain.
     - 0.7
     - 2.0
   * - ``ingress_edges``
     - M2
     - Three aborts: a flow ``tlast`` at beat 200 with the flow source then idle, a changed
       gradient tile number at beat 300, and a flow head at beat 700 that starts the next
       tile at once. That tile and the one behind it load with the next beats offered, and a
       core reset at the minimum drops the last one in its check.
     - 0.5
     - 1.4

The times are wall-clock seconds of the Verilator build of each testbench, one run at a time on
a shared machine (load about 5). The twelve runs of the top testbench took 22.8 s of simulation in
the sign-off bench check, against the 40 s of ``design.json``. All four runs also pass in the
simulator, for the top testbench and the gating testbench alike.

Checks added
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where
   * - A tile is in flight until its last beat is taken at the pins, and no input beat may be
       taken while one is. Before, the tile counted as done once its last beat was offered.
     - top testbench, every run
   * - With ``m_out_tready`` high since beat b - 7 of a tile was taken, beat b is taken at most
       eight cycles after it. Every run gives 8 cycles.
     - top testbench, every run
   * - The last beat waits at the pins, no beat follows it, and the next load begins while
       ``m_out_tready`` is low.
     - ``drain_end``
   * - The second tile's heads were waiting when the last beat left.
     - ``tile_turn``
   * - Both ingress gates are closed from the third edge after the pins take the last beat of
       a load. Before, from 4,096 cycles after it.
     - gating testbench
   * - After a framing error, the seek rules apply from the third edge after the beat in
       error. Before, not until the next drain had ended.
     - gating testbench
   * - Every core gate but the response gate gives an edge at every ``clk`` edge from the
       fourth at which ``rst_n`` is low.
     - gating testbench
   * - The bridge's field gate gives no edge from the third ``pclk`` edge at which ``presetn``
       is low.
     - gating testbench

Each check was seen to fail. The faults below were applied to copies of the RTL in the build
folder, each built with the testbenches of this commit in Verilator as the sign-off builds
them, and reverted.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault
     - Run
     - First failure
   * - ``ofr_out``: ``drain_done`` from the last beat offered, without ``ready_q``
     - ``drain_end``
     - flow stream accepted a beat while a tile is being computed
   * - ``ofr_clock_gate``: enable without the reset term
     - ``reset_gates``, gating
     - clock gate ...u_regs.u_err_count_gate... gave no edge at cycle 4 of a core reset
   * - ``ofr_seq``: ``outlier_enable`` resets to 0, so the outlier's second reset register
       stays low behind its gate after the release (the case of M7)
     - ``reset_gates``
     - waited 80800 cycles for output beat 100, the check of the last tile never ends
   * - ``ofr_flow_in``: the wake term also holds ``done``, one more open edge at the end of
       the load
     - ``ingress_edges``, gating
     - clock gate ...u_gate_flow_in... open while the tile is computed or drained
   * - ``ofr_seq``: the load phase ends one cycle after ``abort`` instead of with it
     - ``ingress_edges``, gating
     - clock gate ...u_gate_gather... open in the seek phase
   * - ``ofr_out``: ``drain_done`` holds until the next drain start, so it stands into the
       next tile (the case of M1)
     - ``tile_turn``
     - work bank 0: request outside the owner's phase (gather assertion). Without the RTL's
       assertions, the watchdog ends the run, as the second tile's drain ends at once
   * - ``ofr_out``: a buffer of two beats instead of four
     - ``tile_turn``
     - tile 0 output beat 7 left 14 cycles after beat 0 with tready high throughout
   * - ``ofr_apb``: the field gate takes the APB reset
     - ``reset_gates``, gating
     - clock gate ...u_apb.u_field_gate... gave an edge at pclk cycle 3 of an APB reset

A first attempt at the M1 fault closed the drain's coarse gate with ``drain_done``. It changed
nothing, because the enable for the phase's last edge is set one edge before ``drain_done``
rises, which is the rule that the specification now states.

Sign-off
--------

``signoff run --only lock,design,bench,coverage`` on commit ``c56dae2`` gave SIGNOFF PARTIAL
with all four checks passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  bench        16 of 16 items passed, 119 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Value
   * - bench simulation time, twelve runs
     - 40 s
     - 22.8 s
   * - lines covered, both testbenches
     - 90 %
     - 99.55 % (1,775 of 1,783)
   * - branches covered, both testbenches
     - 90 %
     - 99.16 % (472 of 476)
   * - lines and branches, top testbench alone
     - 90 %
     - 99.6 % and 99.2 %

All nine runs of the gating testbench passed in the coverage check. The new runs reach no new
line, since they repeat the top testbench's code on the same RTL.

``signoff run --only mutants`` on the same commit passed in 499 s, with 29 of 30 mutants caught
over all modules and 18 of 20 in control logic, the same figures as before. The survivors are
21, 98 and 103, which the coverage record answers. Mutant 107, the gather's start pipeline
without reset, is now caught first by ``reset_gates`` in the gating testbench.

Not checked
-----------

The probes show that every gated register gets a clock edge in each cycle of a core reset from
the fourth on. That a register has a reset term, and which value it takes, is seen only through
the ports: the exact tile after the resets, the registers read after each reset, and the
handshake outputs held low in reset. The new runs are not part of the sign-off bench check or
of the gate-level simulation, which run the twelve runs of ``design.json`` only. The
synthesized netlist was read for the nine copies of the slot select (L3), and no layout was
built. Scan capture, which L5 is about, has no test in the project.
