Release 2.0 sign-off runs
=========================

Release 2.0 adds the four-lane derivative ``merapi_ofr_x4`` beside the two-lane block
``merapi_ofr``, which stays the design of record. Each build has its own release run: ``make
signoff`` for the two-lane block and ``make x4-signoff`` for the derivative, each from a clean clone
with an empty ``build/``, on this machine (15 cores, 48 GB), one after the other.

Two-lane block
--------------

Run ``release-2.0-two-lane``: ``make signoff`` from a clean clone of commit ``526b4ea``, started at
21:38 and ended after 6,028 s (1 h 40 min) with exit status 0. ``HOME`` was the machine's own for
this run, not an empty one. It rebuilt synthesis and the layout with the ECO stage (7 minutes from
synthesis to GDS on eight threads), ran every own check on the routed layout, and then the whole
``signoff run`` at four jobs (61 minutes), which gave ``SIGNOFF PASS``. The pending list held only
the derivative's rows. The final DEF is byte-identical to release 1.2's (MD5
``a4e3b31b1e62149a714063cfc70541a0``).

The later commits of this release change the two-lane flow's scripts only behind variables that
the two-lane configuration does not set (``PORT_CLOCK_ECO_TCL``, ``ECO_FINAL_ROUNDS``), and the
hand-off's renaming, which applies only to a build whose view cell differs from ``merapi_ofr``.
``make synth layout`` from a clean clone of ``4ae31bb``, which holds every flow change of the
release, gave the same final DEF MD5 in 7 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    6 of 6 items passed, 490 s
    PASS  parasitics   3 of 3 items passed, 772 s
    PASS  electrical   13 of 13 items passed, 772 s
    PASS  slack        36 of 36 items passed, 776 s
    PASS  corners      11 of 11 items passed, 776 s
    PASS  coverage     3 of 3 items passed, 865 s
    PASS  rtl          7 of 7 items passed, 1110 s
    PASS  power        4 of 4 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  bench        16 of 16 items passed, 1643 s
    PASS  macros       11 of 11 items passed, 1803 s
    PASS  constrained  19 of 19 items passed, 1899 s
    PASS  clocks       16 of 16 items passed, 1899 s
    PASS  exceptions   3 of 3 items passed, 1899 s
    PASS  sdc          21 of 21 items passed, 1900 s
    PASS  routing      6 of 6 items passed, 2539 s
    PASS  gatesim      24 of 24 items passed, 2816 s
    PASS  drc          3 of 3 items passed, 3647 s
    PASS  mutants      2 of 2 items passed, 3681 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS merapi_ofr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run, the same as release 1.2's: setup +4.8 ps at the slow corner (``scan_in[8]``
into a chain head), +96.9 ps typical, +147.6 ps fast; hold +9.1 ps at the fast corner in both
modes; port skew 33.3 ps at the slow corner against 37, 0 of 1,022 over; clock-pin slew 23.2 ps at
the typical corner; static drop 0.78 % on VDD and 0.92 % on VSS; power 163.97 mW; 76,878
synthesized cells. Excerpt: ``runs/signoff_release_2_0.txt``.

Own checks of the run, all passed: ``function`` (bench 16 of 16, mutants), ``model`` (103 of 103),
``equiv`` and ``equiv-final``, ``check-place`` (setup +5.5 ps, hold +1.2 ps at placement),
``early``, ``check-floorplan`` (densest channel 50 %, 32 chains of 680 to 681 flops),
``check-route`` (no router violation, setup +3.8 ps, hold +10.1 ps), ``clock-report`` at three
corners and its self-test, ``scan-sim`` (32 chains, 0 mismatches), ``lane-latency`` (16 cycles
against 16), ``hold-report`` (10,767 of 102,546 cells, 10.5 %) and its self-test, and the own
checks on the layout (utilization 61.9 %, 99.4 % of flops gated, SLVT 10.1 %, idle 3.1 % and
partial 42.2 % of sustained power, no control output unknown after reset).

Four-lane derivative
--------------------

.. derivative run begin
.. derivative run end
