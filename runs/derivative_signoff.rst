Four-lane derivative, first sign-off run
========================================

``make x4-signoff`` ran from a clean clone of commit ``a2cd8bf``, with ``build/`` and ``HOME``
empty, on this machine (``signoff run`` on 4 threads, ``patience = 2``). It rebuilt the derivative
from the RTL, ran every own check and then the whole ``signoff run``. It took 6,791 s (1 h 53 min),
of which the flow from synthesis to GDS took about 9 minutes and the whole ``signoff run`` about
70 minutes. Its final DEF is byte-identical to that of run ``x4-8`` (MD5
``57be6f7b7733e8d05c251f043f7b0ea1``). An earlier start of the same run stopped in routing when
the disk filled; it was started again from an empty folder.

The verdict was ``SIGNOFF FAIL``, with 27 checks passed, clocks and record failed, and frozen,
antenna, rebuilt, levels and faults not applicable. The excerpt is ``runs/x4/signoff_run.txt``.

- clocks: port skew at the slow corner was 45.4 ps against the bound of 37.0 ps, on 44 of 1,024
  port registers, the latest ``u_flow_in.pin_data[30]`` at 661.8 ps against a mean of 616.4 ps. At
  the typical and fast corners it was 31.6 and 23.5 ps, with none over. The flow's port balancing
  after the clock tree had left the port registers from -45.2 to +45.9 ps about their mean, after
  19 moves. The layout ``x4-2`` had passed the same check (``runs/derivative_layout.rst``). The
  cause of the late ``u_flow_in`` registers was not traced at the time of this run, and no layout
  change was tried. It has since been traced and fixed by the ECO on layout ``x4-17`` (Four-lane
  derivative, synthesis to routed layout, section Port-register skew; Release 2.0 sign-off runs),
  and the pending row was removed.
- record: ``runs/signoff.csv`` had no row for the derivative. The figures were then recorded from the
  same build with ``signoff run signoff/merapi_ofr_x4.toml --only
  size,placement,routing,power,slack,constrained,exceptions --record`` and committed.

Every own check passed, apart from the placement check's setup, which is an own open row:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Limit
     - Result
   * - placement check, setup with ideal clocks
     - 0 ps
     - -45.5 ps on the lanes' arithmetic, open (``merapi_ofr_x4_place_setup``)
   * - routed-design check
     - no violation, slack 0
     - 0 router violations, every net wired, setup +5.7 ps, hold +7.5 ps
   * - floorplan check
     - densest channel 70 %
     - 53 %, 32 chains of 838 flops
   * - equivalence of the synthesized and the routed netlists
     - equivalent
     - equivalent (three jobs of the equivalence checker, exit 0)
   * - clock report, SRAMs ahead of their input registers
     - never after them
     - pass at three corners; ``g_back[0]`` ahead by 41.1 ps the least at the fast corner; 408 hold
       buffers on SRAM inputs; self-test failed as it should
   * - scan shift simulation of the routed netlist
     - every chain
     - 32 passed, 0 failed
   * - lane latency
     - 16 cycles
     - 14
   * - hold buffers
     - share of the two-lane block (10.5 %)
     - 13,410 of 136,059 cells (9.9 %); self-test failed as it should
   * - four-state reset
     - no control output unknown
     - pass
   * - utilization of the L
     - 61.5 % to 62.5 %
     - 62.1 %
   * - flops behind clock gates
     - 92 %
     - 99.5 % (26,678 of 26,816)
   * - SLVT share
     - 25 %
     - 11.9 % (16,199 of 136,040 cells)
   * - idle and 40 % load power against sustained
     - 15 % and 52 %
     - 2.0 % and 41.5 %

Figures of the sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - setup, slow corner
     - +5.9 ps (``s_grad_tdata[2]`` to ``u_grad_in.pin_data[2]``); +122.3 ps typical, +177.5 ps fast
   * - hold, both modes
     - +12.8 ps slow, +8.5 ps typical, +6.4 ps fast
   * - slew and load
     - 0 pins over at every corner in both modes; worst slew 253.8 ps against 320
   * - clock-pin slew at the typical corner
     - 25.4 ps against 60
   * - static IR drop
     - 1.00 % on VDD and 0.93 % on VSS against 3 %
   * - routing
     - 0 of 148,435 signal nets open, 0 violations, 0 shorts
   * - synthesized cells
     - 105,530, buffers and ties aside
   * - die
     - 90,187 um2 (312.174 x 288.900 um)
   * - standard-cell area
     - 21,074 um2
   * - power
     - 183.2 mW
   * - ``bench_tile_cycles``
     - 23,056 against 25,000
   * - coverage, mutants
     - pass; mutants 29 of 30 and 17 of 20 with the four-lane bench, survivors 24, 98, 104 and 107
