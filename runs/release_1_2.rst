Release 1.2 sign-off run
========================

The release run is ``make signoff`` from a clean clone of commit ``d1d66d0`` with an empty
``build/`` and an empty ``HOME``, on this machine (15 cores, 48 GB), started at 11:37 and ended
after 6,389 s (1 h 46 min) with exit status 0. It rebuilt synthesis and the layout with the ECO
stage (17 minutes from synthesis to GDS on eight threads), ran every own check on the routed
layout and its parasitics, and then the whole ``signoff run`` at four jobs, which took 62 minutes
and gave ``SIGNOFF PASS``. The pending list was empty. The final DEF, database, netlist and SPEF
are byte-identical to those of ``route-32`` (DEF MD5 ``a4e3b31b1e62149a714063cfc70541a0``), and
the GDS has the same geometry by a KLayout layout comparison. By the flow's own timing the ECO
stage ended at setup +4.1 ps and hold +10.1 ps, after 48 scan chain ends were swapped.

Sign-off verdict
----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 755 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  corners      11 of 11 items passed, 764 s
    PASS  macros       11 of 11 items passed, 889 s
    PASS  coverage     3 of 3 items passed, 972 s
    PASS  power        4 of 4 items passed, 1255 s
    PASS  bench        16 of 16 items passed, 1540 s
    PASS  rtl          7 of 7 items passed, 1662 s
    PASS  ir           2 of 2 items passed, 1675 s
    PASS  constrained  19 of 19 items passed, 2027 s
    PASS  exceptions   3 of 3 items passed, 2027 s
    PASS  clocks       16 of 16 items passed, 2027 s
    PASS  sdc          21 of 21 items passed, 2028 s
    PASS  routing      6 of 6 items passed, 2253 s
    PASS  gatesim      24 of 24 items passed, 2920 s
    PASS  drc          3 of 3 items passed, 3694 s
    PASS  mutants      2 of 2 items passed, 3728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS merapi_ofr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run: setup +4.8 ps at the slow corner (``scan_in[8]`` into a chain head), +96.9 ps
typical, +147.6 ps fast; hold +9.1 ps at the fast corner in both modes; port skew 33.3 ps at the
slow corner against 37, 0 of 1,022 port registers over; clock-pin slew 23.2 ps at the typical
corner; static drop 0.78 % on VDD and 0.92 % on VSS; LVS with 0 of 110,979 nets open and no short;
router and deck DRC passed (markers only in the 13 rules that stock blocks break); register
comparison with 20,395 of 21,836 next states proved and 0 differences in 64 random runs of 20,000
cycles; coverage 99.55 % of lines and 99.16 % of branches; mutants 29 of 30 and 18 of 20 in
control, survivors 21, 98 and 103; power 163.97 mW; 76,878 synthesized and 102,527 placed cells.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figure
   * - ``function`` (lock, design, bench, mutants)
     - pass
     - bench 16 of 16; mutants pass
   * - ``model``
     - pass
     - 103 of 103
   * - ``equiv``, ``equiv-final``
     - pass
     - synthesized and routed netlists equivalent to the RTL, the gate copies register by
       register
   * - ``check-place``
     - pass
     - setup +5.5 ps at the slow corner and hold +1.2 ps at the fast corner at placement
   * - ``early``, ``check-floorplan``
     - pass
     - densest channel 50 %, 32 chains of 680 to 681 flops
   * - ``check-route``
     - pass
     - no router DRC violation; setup +3.8 ps at the slow corner, hold +10.1 ps at the fast
   * - ``clock-report``
     - pass
     - at all three corners; clock slew at most 34.3 ps at the slow corner and 23.5 ps at the
       typical; every SRAM clocked ahead of its input registers at the fast corner,
       ``g_anch[1]`` by 41.1 ps the least; 411 hold buffers on SRAM inputs
   * - ``clock-report-selftest``
     - pass
     - with one SRAM clock fed through 20 buffers the report failed, as it should
   * - ``scan-sim``
     - pass
     - 32 chains shifted, 0 mismatches
   * - ``lane-latency``
     - pass
     - 16 cycles
   * - ``check-reset-x``
     - pass
     - no control output unknown after reset
   * - ``check-utilization``
     - pass
     - 61.9 % of the L outline (61.5 % to 62.5 %)
   * - ``check-gating``
     - pass
     - 99.4 % of flops behind clock gates
   * - ``check-vt``
     - pass
     - SLVT 10.1 % of 102,527 cells
   * - ``check-power``
     - pass
     - idle 3.1 % and 40 % load 42.2 % of sustained

Against the README
------------------

Every figure of the README's targets table was compared with this run's reports and the own
checks' output above, line by line, and the README names this run for each. The figures that
rest on the SRAMs' typical-only timing views and on their power as Liberty states it are
estimates, as the sign-off notes say. The full sign-off excerpt is ``runs/signoff_release.txt``.
