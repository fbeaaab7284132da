Function checks at four lanes
=============================

The four-lane derivative (``merapi_ofr_x4``) is the RTL of commit ``31b6403`` built with the
four-lane package. Its function checks were run on that RTL, which differs from the two-lane
block in ``LANES`` alone. The sign-off runs took the design, bench, coverage and mutant checks of
``signoff/merapi_ofr_x4.toml``, once at ``31b6403`` and once with the four-lane bench below
(commit ``cfef5e3``), each on 4 threads:

.. code-block:: sh

   signoff run signoff/merapi_ofr_x4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_function
   signoff run signoff/merapi_ofr_x4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_function_x4tb

The first took 9 min 19 s and the second 9 min 57 s. Both ended ``SIGNOFF PARTIAL`` with design,
bench, coverage and mutants passed. The lock check found no locked copy to compare from the
checkout in which the runs were made, so the locked testbench files and both limits files were
compared with their locked copies by ``diff`` and are the same.

Sign-off function checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 16 30 26

   * - Figure
     - Limit
     - At four lanes
     - Run
   * - ``tile_cycles`` (run ``workload``)
     - 25,000
     - 23,056
     - bench check, both runs
   * - ``straddle_cycles``, ``window_edges_cycles``
     -
     - 23,051 and 23,051
     - bench check, both runs
   * - top bench runs passed
     - 12 of 12
     - 12 of 12
     - bench check, both runs
   * - lines covered
     - 90 %
     - 99.55 % (1,775 of 1,783)
     - coverage check, both runs
   * - branches covered
     - 90 %
     - 98.53 % (469 of 476)
     - coverage check, both runs
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30, then 29 of 30
     - ``so_function``, ``so_function_x4tb``
   * - mutants caught, control logic
     - 14 of 20
     - 15 of 20, then 17 of 20
     - ``so_function``, ``so_function_x4tb``

The workload run prints::

   run workload, clk period 0.7407 ns, pclk period 5.0000 ns, 4 lanes, tile limit 25000 cycles
   FIGURE tile_cycles 23056
   tile 0 (random0): 23051 cycles from first input beat to last output beat, done at cycle 23163

The top bench alone reaches 99.6 % of lines and 98.5 % of branches, and catches 26 of 30 mutants
and 14 of 20 in control logic, which is exactly the bar that binds at a release.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Command
     - Result
   * - gating testbench
     - extra bench of the configuration, 9 runs, in the coverage and mutant checks
     - every run passes. Each lane takes 15,360 relaxation and 1,536 edge slots a tile. The
       runs check 28 tiles, 9 aborts and 752 core reset edges with every core gate open
   * - four-lane bench
     - extra bench ``merapi_ofr_x4_tb``, 3 runs, in ``so_function_x4tb``
     - every run passes. 23 tiles, 75 gather gates held closed over 95,834 cycles of the check
   * - four-state reset
     - ``make x4-check-reset-x``
     - ``RESET X PASS``, 0 of 407 samples unknown, resets of 15.0 and 20.0 ns. With the core
       reset at 1.5 ns it fails (12 of 425), and with an unknown forced (401 of 408)
   * - lane latency
     - ``make x4-lane-latency``
     - 14 cycles, the limit is 16. Relaxation writes come 14 cycles after their read (23,040
       writes) and edge-pass writes 8 cycles (4,608). The core bench's package equals the
       derivative's
   * - bank conflicts and latency assertions
     - ``make -C tb/unit/core run random faults LANES=4``
     - the run and 13 random starts pass. Both faults fail as intended: ``work bank 4: 101
       requests in one cycle``, and ``work bank 0 word 63 written 45 cycles after its read``
   * - core bench with the RTL lane
     - ``make -C tb/unit/core run LANE=rtl LANES=4``
     - passes, 14 cycles. A tile is estimated at 23,065 cycles
   * - equivalence, synthesized netlist
     - ``make x4-equiv THREADS=4``
     - equal to the RTL, 4,626 compare points, 24 s. The netlist (105,739 cells) was synthesized
       from the same RTL in another build folder and copied into this one, so synthesis was not
       rerun
   * - model
     - ``make model``
     - 103 passed, 0 failed

The lane, outlier, APB and stream unit benches have no lane count, since none of their units
reads ``LANES``. They were run as they stand and give the same result at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit bench
     - Result
   * - ``make -C tb/unit/lane``
     - 30,527 vectors passed (20,210 relaxation, 10,317 edge), 0 failed
   * - ``make -C tb/unit/outlier run bad-reference``
     - 11 cases passed, and the corrupted reference is rejected
   * - ``make -C tb/unit/apb test selftest``
     - 8 seeds passed, worst access 7 ``pclk`` cycles, and the wrong ID is rejected
   * - ``make -C tb/unit/streams test selftest``
     - ingress 147,235 and 164,205 checks and output 35,294 checks passed, and both broken
       expectations fail

The APB and stream benches stop with a write error when ``build/apb`` or ``build/streams`` is
missing, because the simulator creates only the last folder of its output path. The folders were
created before these runs.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``so_function`` (``31b6403``)
     - ``so_function_x4tb`` (``cfef5e3``)
   * - all modules
     - 28 of 30
     - 29 of 30
   * - control logic
     - 15 of 20
     - 17 of 20
   * - survivors
     - 2, 24, 92, 98, 102, 104, 107
     - 24, 98, 104, 107

Both runs drew the same 50 mutants. Three survivors of the first run were clock gates of the
gather held open::

   survivor 2 (all): rtl/ofr_clock_gate.sv:14: ... test_en inverted at pin SE of u_gather.history_entry[4].u_flow_gate.u_icg
   survivor 92 (control): rtl/ofr_clock_gate.sv:12: ... rst_n stuck at 0 in '~rst_n', in the logic of u_gather.work_bank[1].group[0].u_weight_gate.enable
   survivor 102 (control): rtl/ofr_gather.sv:689: u_gather.work_bank[4].group[1].u_weight_gate.en stuck at 1

A register behind such a gate loads on extra edges, but each value that it holds is replaced
before it is used, so no port changes and the top bench passes. The gating testbench holds only
the coarse gates, the engine gate and the lane input gates to idle rules, and checks the other
gates in reset alone. At four lanes the gather holds six history entries (three at two lanes),
and history entry 4 exists only at this size.

The bench ``tb/merapi_ofr_x4_tb.sv`` runs the top bench's ``workload``, ``framing`` and
``core_reset`` runs with a probe on every kit clock gate. Through the check of each loaded tile it
holds closed every gate of the gather other than those of the anchor and backward banks and of
the anchor register: the working-bank and gradient-bank gates, the history, alignment and flag
gates, and the engine gate. The window starts eight cycles after the load's last beat and ends
eight cycles before the earliest pass, 4,096 cycles after the load. On every run of the top bench
at four lanes these 75 gates gave no edge in the check. With the history entry 4 flow gate or
the working bank 4, group 1 weight gate held open in a copy of ``ofr_gather``, the ``workload``
run fails (``clock gate ...u_gather.history_entry[4].u_flow_gate.u_icg.x4_probe open in the
check``), while the top bench passes both. In ``so_function_x4tb`` the bench catches mutants 2, 92
and 102 in its ``workload`` run.

The other four survive for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Answer
   * - 24
     - Equivalent, as mutant 21 of the two-lane draw (Coverage and mutant survivors). The bottom-right tap
       enters the bilinear sample only with a weight that is then zero.
   * - 98
     - Changes only timing that the interface leaves free, as at two lanes. The hold after an
       abort lasts one cycle instead of two.
   * - 104
     - Equivalent, as mutant 103 of the two-lane draw. The read phase steps 0, 3, 2, 1, and only
       phase 0 is used.
   * - 107
     - No input allowed by the interface description (Resets) shows it at four lanes. Without
       its reset the start pipeline of the gather is cleared by shifting, since every gate is
       open in reset and the schedule's start is low. The pipeline holds seven bits at four
       lanes and nine at two. In a copy of ``ofr_gather`` without the reset, the 8-cycle resets
       of the ``core_reset`` run began with ``1010101`` in the pipeline and gave 8 edges of the
       gather clock, and the pipeline was empty at every release. At two lanes the same resets
       left a start bit, which the gating testbench caught. A shorter reset is outside the
       interface, so no test is written for it.

Uncovered points
----------------

The four points of the two-lane block stay uncovered: the default arms of the state case in
``ofr_flow_in`` and ``ofr_grad_in`` and of the phase case in ``ofr_seq``, and the framing-error
branch of the seek phase. Four lanes add the three ``else`` arms of the edge-pass selects in
``ofr_gather`` (lines 1391, 1400 and 1406). At four lanes a lane takes two pixels of a word in
one cycle, so the select has one value and ``edge_cycle_q`` loads 0 at every edge of the gather
clock. Only its power-up value can differ. These arms serve every lane, so lanes 2 and 3 have no
gap of their own.

No locked test failed at four lanes, so no miss is listed in ``signoff/pending``.

Not run
-------

- The gate-level simulations of the sign-off, and every check that needs a layout.
- The equivalence proof of the routed netlist (``make x4-equiv-final``), since no four-lane layout
  existed.
- ``make x4-function`` as a target, which runs the same sign-off command on 7 threads. The
  command was run directly on 4.
- The four-lane bench at two lanes, where its configuration does not list it.
