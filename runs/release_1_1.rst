Release 1.1 sign-off run
========================

The release run is ``make signoff`` from a clean clone of commit ``a1ebae7`` with an empty
``build/`` and an empty ``HOME``, on this machine (15 cores, 48 GB), started at 07:13 and ended
after 6,213 s (1 h 44 min) with exit status 2, because three own checks failed (``check-place``,
``clock-report`` and ``check-utilization``). The whole ``signoff run`` took 62 minutes and gave
``SIGNOFF OPEN``: 27 checks passed, and ``slack`` and ``clocks`` stayed open on their pending
rows. It rebuilt synthesis, the layout with the ECO
stage, ran every own check on the routed layout and its parasitics, and then the whole
``signoff run`` at four jobs. Its final DEF is byte-identical to that of ``route-27`` (MD5
``da18d8e4f681becaa32f73313d0e404c``): 1,263 tracks of overflow after global routing, and setup
-33.8 ps and hold +10.2 ps after the ECO stage by the flow's own timing.

Sign-off verdict
----------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  lvs          7 of 7 items passed, 323 s
    PASS  crossings    6 of 6 items passed, 484 s
    PASS  electrical   13 of 13 items passed, 718 s
    PASS  parasitics   3 of 3 items passed, 721 s
    OPEN  slack        35 of 36 items passed, 725 s
    PASS  corners      11 of 11 items passed, 725 s
    PASS  macros       11 of 11 items passed, 871 s
    PASS  coverage     3 of 3 items passed, 902 s
    PASS  power        4 of 4 items passed, 1217 s
    PASS  bench        16 of 16 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1776 s
    PASS  constrained  19 of 19 items passed, 1848 s
    OPEN  clocks       11 of 16 items passed, 1848 s
    PASS  exceptions   3 of 3 items passed, 1848 s
    PASS  sdc          21 of 21 items passed, 1848 s
    PASS  equiv        6 of 6 items passed, 1926 s
    PASS  rtl          7 of 7 items passed, 2307 s
    PASS  routing      6 of 6 items passed, 2532 s
    PASS  gatesim      24 of 24 items passed, 2832 s
    PASS  drc          3 of 3 items passed, 3713 s
    PASS  mutants      2 of 2 items passed, 3729 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN merapi_ofr (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The failing and open items, as the sign-off wrote them (shortened)::

    fail setup/func/SS: -0.032958 ns (at least 0), m_out_tready to u_out.slot_valid_q[0]$_DFF_P_/D; 354 of 47679 endpoints miss, by 4.468 ns in all [open: route-27: setup at the slow corner -33 ps
    fail port_skew/func/SS/clk: 0.096267 ns (at most 0.037035), u_gather.anch_bank[0].read_q[52]$_DFF_P_/CLK at 0.7045, mean 0.6082; 8 of 1025 port registers over [open: route-27: clock-pin slew 6
    fail slew/func/TT: 66.303 ps (at most 60), u_grad_in.ready_q$_DFF_P_/CLK; 1 of 21794 pins over [open: route-27: clock-pin slew 66 ps at the typical corner against 60 on u_grad_in.ready_q, a po
    fail port_skew/func/TT/clk: 0.079989 ns (at most 0.037035), u_gather.anch_bank[0].read_q[52]$_DFF_P_/CLK at 0.5033, mean 0.4234; 5 of 1025 port registers over [open: route-27: clock-pin slew 6
    fail port_skew/func/FF/clk: 0.068129 ns (at most 0.037035), u_gather.anch_bank[0].read_q[52]$_DFF_P_/CLK at 0.3875, mean 0.3194; 1 of 1025 port registers over [open: route-27: clock-pin slew 6
    fail slew/shift/TT: 66.303 ps (at most 60), u_grad_in.ready_q$_DFF_P_/CLK; 1 of 21794 pins over [open: route-27: clock-pin slew 66 ps at the typical corner against 60 on u_grad_in.ready_q, a p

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
     - bench 16 of 16, tile 40,123 cycles; mutants pass, survivors 21, 98 and 103
   * - ``model``
     - pass
     - 103 of 103
   * - ``equiv``, ``equiv-final``
     - pass
     - synthesized and routed netlists equivalent to the RTL, the gate copies register by
       register
   * - ``check-place``
     - fail
     - setup -0.6 ps at the slow corner at placement, against a pending row that named the
       check and not the item, which this check needs (``merapi_ofr:slack:setup/func/...``);
       hold +0.8 ps at the fast corner
   * - ``check-floorplan``, ``early``
     - pass
     - densest channel 55 %, notch empty, 831 pins on their sides, 32 chains of 680 to 681 flops
   * - ``check-route``
     - pass, with setup open
     - no router DRC violation, setup -34.0 ps at the slow corner listed in the pending list,
       hold +10.2 ps at the fast corner
   * - ``clock-report``
     - fail
     - clock-pin slew 66.2 ps at the typical corner against 60 on ``u_grad_in.ready_q``; every
       SRAM clocked ahead of its input registers at the fast corner, ``g_grad[1]`` by 39.2 ps;
       hold met at every SRAM pin group
   * - ``clock-report-selftest``
     - pass
     - with one SRAM clock fed through 20 buffers the report failed, 164 ps late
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
     - fail
     - 63.1 % of the L outline against 62 %
   * - ``check-gating``
     - pass
     - 99.4 % of flops behind clock gates
   * - ``check-vt``
     - pass
     - SLVT 11.5 % of 108,224 cells
   * - ``check-power``
     - pass
     - idle 2.8 % and 40 % load 42.0 % of sustained, typical corner, extracted

After the run, commit ``b6a57f7`` named the failing slack item in the pending list
(``merapi_ofr:slack:setup/func/SS``), so that the placement check, which CI runs, finds it. That
commit changes only the pending list.

Against the README
------------------

Every figure of the README's targets table was compared with this run's reports and the own
checks' output above, line by line. The README takes its figures from this run and names the
run for each; where a figure comes from the flow's own extraction of the same layout, the README
says so. The full sign-off excerpt is ``runs/signoff_release.txt``.

Figures of the run that the README quotes: setup -33.0 ps at the slow corner on 354 endpoints
(+67.5 ps typical, +123.3 ps fast), hold +8.7 ps at the fast corner in both modes, static drop
0.84 % on VDD and 0.70 % on VSS, 0 DRC markers beyond the stock block's, LVS clean on 116,612
nets, coverage 99.55 % of lines and 99.16 % of branches, mutants 29 of 30 and 18 of 20 in
control with both benches, port registers 8 of 1,025 over the skew bound at the slow corner,
clock-pin slew 66.3 ps at the typical corner on one pin.
