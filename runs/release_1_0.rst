Release 1.0 sign-off run
========================

The release run is ``make signoff`` from a clean clone of commit ``ac00f74`` with an empty
``build/`` and an empty ``HOME``, on this machine (15 cores, 48 GB), started at 00:42 and ended
after 6,592 s (1 h 50 min) with exit status 2. It rebuilt synthesis, the layout with the ECO stage, ran
every own check on the routed layout and its parasitics, and then the whole ``signoff run`` at
four jobs. Its layout is identical to that of ``route-13`` (925 tracks of overflow after global
routing, setup -144.7 ps after the ECO stage by the flow's own timing).

Sign-off verdict
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 347 s
    ERROR rtl          0 of 1 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 631 s
    PASS  crossings    6 of 6 items passed, 654 s
    PASS  parasitics   3 of 3 items passed, 754 s
    OPEN  electrical   11 of 13 items passed, 754 s
    OPEN  slack        33 of 36 items passed, 760 s
    PASS  corners      11 of 11 items passed, 760 s
    PASS  power        4 of 4 items passed, 1288 s
    PASS  macros       11 of 11 items passed, 1380 s
    PASS  bench        16 of 16 items passed, 1788 s
    PASS  ir           2 of 2 items passed, 1871 s
    PASS  exceptions   3 of 3 items passed, 2107 s
    OPEN  clocks       11 of 16 items passed, 2108 s
    PASS  constrained  19 of 19 items passed, 2108 s
    PASS  sdc          21 of 21 items passed, 2109 s
    PASS  coverage     3 of 3 items passed, 2461 s
    PASS  routing      6 of 6 items passed, 2813 s
    PASS  gatesim      24 of 24 items passed, 3220 s
    PASS  mutants      2 of 2 items passed, 3889 s
    PASS  drc          3 of 3 items passed, 4018 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       12 of 20 items passed, 0 s
    SIGNOFF FAIL merapi_ofr (not signed off): 24 passed; failed: rtl, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items, as the sign-off wrote them (shortened)::

            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/ofr_edge_slice.sv:2: ERROR: syntax error, unexpected TOK_IMPORT, exp
            fail slew/func/SS: 193 pins over; worst u_gather.back_bank[2].u_read_gate.u_icg/SE 0.4392 ns (at most 0.32), load_slew31293/A 0.4392 ns (at most 0.32) [open: route-13: 193 pins over the 0.32 n
            fail slew/shift/SS: 193 pins over; worst u_gather.back_bank[2].u_read_gate.u_icg/SE 0.4392 ns (at most 0.32), load_slew31293/A 0.4392 ns (at most 0.32) [open: route-13: 193 pins over the 0.32 
            fail setup/func/SS: -0.087244 ns (at least 0), s_grad_tdata[23] to u_grad_in.pin_data[23]$_DFF_P_/D; 89 of 47679 endpoints miss, by 2.593 ns in all [open: route-13: setup at the slow corner -8
            fail hold/func/FF: -0.009226 ns (at least 0), s_grad_tdata[70] to u_grad_in.pin_data[70]$_DFF_P_/D; 3 of 47667 endpoints miss, by 0.01804 ns in all [open: route-13: setup at the slow corner -8
            fail hold/shift/FF: -0.009226 ns (at least 0), s_grad_tdata[70] to u_grad_in.pin_data[70]$_DFF_P_/D; 3 of 47654 endpoints miss, by 0.01804 ns in all [open: route-13: setup at the slow corner -
            fail port_skew/func/SS/clk: 0.057526 ns (at most 0.037035), u_grad_in.pin_data[67]$_DFF_P_/CLK at 0.5849, mean 0.5274; 124 of 1025 port registers over [open: route-5: output-stage registers up
            fail slew/func/TT: 76.066 ps (at most 60), u_grad_in.pin_data[13]$_DFF_P_/CLK; 57 of 21794 pins over [open: route-5: output-stage registers up to 62 ps from the mean clock arrival at the slow 
            fail port_skew/func/TT/clk: 0.056001 ns (at most 0.037035), u_grad_in.pin_data[67]$_DFF_P_/CLK at 0.426, mean 0.37; 143 of 1025 port registers over [open: route-5: output-stage registers up to
            fail port_skew/func/FF/clk: 0.053776 ns (at most 0.037035), u_grad_in.pin_data[67]$_DFF_P_/CLK at 0.3349, mean 0.2811; 143 of 1025 port registers over [open: route-5: output-stage registers up
            fail slew/shift/TT: 76.066 ps (at most 60), u_grad_in.pin_data[13]$_DFF_P_/CLK; 57 of 21794 pins over [open: route-5: output-stage registers up to 62 ps from the mean clock arrival at the slow
            fail cell_area_um2: 16052, recorded as 15566 (within 311)
            fail core_area_um2: 80561, recorded as 76131 (within 1.52e+03)
            fail die_area_um2: 80561, recorded as 76131 (within 1.52e+03)
            fail excepted_endpoints: 4256, recorded as 2435 (within 0.02)
            fail exceptions: 12, recorded as 11 (within 0.02)
            fail hold_slack_ns: -0.009226, recorded as -0.02677 (within 0.0148)
            fail max_delays_ns: 10.741, recorded as 0.7407 (within 0.0148)
            fail wire_length_um: 1.5237e+06, recorded as 1.6244e+06 (within 3.25e+04)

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
     - bench 16 of 16, tile 40,123 cycles, mutants 28 of 30 and 16 of 20 in control by the top
       bench alone
   * - ``model``
     - pass
     - 103 of 103
   * - ``equiv``, ``equiv-final``
     - pass
     - synthesized and routed netlists equivalent to the RTL, the gate copies register by
       register
   * - ``check-place``, ``check-floorplan``, ``early``
     - pass
     - densest channel 55 %, notch empty, 831 pins on their sides, 32 chains of 680 to 681 flops
   * - ``check-route``
     - pass, with setup open
     - no router DRC violation, setup -91.3 ps at the slow corner listed in the pending list,
       hold +0.8 ps at the fast corner
   * - ``clock-report``
     - fail
     - clock-pin slew 76.0 ps at the typical corner against 60; four SRAMs clocked 15.8 to
       44.0 ps early at the fast corner against 45
   * - ``scan-sim``
     - pass
     - 32 chains shifted, 1,401 cycles at 10 ns
   * - ``lane-latency``
     - pass
     - 16 cycles
   * - ``check-reset-x``
     - fail
     - the testbench did not compile: its self-test forced ``u_out.out_valid``, which the two-slot
       output stage replaced
   * - ``check-utilization``
     - pass
     - 62.4 % of the L outline
   * - ``check-gating``
     - pass
     - 99.4 % of flops behind clock gates
   * - ``check-vt``
     - pass
     - SLVT 14.5 % of 104,765 cells
   * - ``check-power``
     - pass
     - idle 3.0 % and 40 % load 42.2 % of sustained, typical corner, extracted

After the run, commit ``032b9df`` made the self-test force the output stage's slot valid flags.
``make check-reset-x`` then passed (0 of 407 samples unknown), and with ``+force_unknown`` it
failed on 401 of 408 samples, as it should. That commit changes only the testbench of this check.

Against the README
------------------

Every figure of the README's targets table was compared with this run's reports and the own
checks' output above. The README takes its figures from this run and names the
run for each. Where the README differs from the run it says so: the four-state reset check
is given as mended after the run, and the record check as renewed after it. The full sign-off
excerpt is ``runs/signoff_release.txt``.

The ``record`` check failed because ``runs/signoff.csv`` still held the figures of ``route-5``
(die area 76,131 against 80,561 um2, among others). After the run the figures were renewed from
the release build by ``signoff run --only layout,placement,exceptions,constrained,sdc,slack,routing
--record``, and ``runs/signoff.csv`` was committed.

The ``rtl`` check ended in an error: the RTL reader took the output stage's two slots, an
unpacked array written from two gated clocks, for a memory (``$mem_v2``) that no Liberty file
or macro describes. The slots need to become two plain registers. This was found in the release
run and not changed, so the check stays open with that cause in the pending list.
