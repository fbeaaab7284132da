Release 2.0 sign-off runs
=========================

Release 2.0 is commit ``0415503``. It adds the four-lane derivative ``merapi_ofr_x4`` beside the
two-lane block ``merapi_ofr``, which stays the design of record. Both builds are signed off. Each build has its own release run: ``make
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

Run ``release-2.0-x4``: ``make x4-signoff`` from a clean clone of commit ``17da730``, with
``build/`` and ``HOME`` empty, started at 00:13 and ended after 7,404 s (2 h 3 min) with exit
status 2. It rebuilt synthesis and the layout with the ECO stage, ran every own check on the routed
layout and its parasitics, and then the whole ``signoff run`` at four jobs (71 minutes). Its final
DEF, database, netlist and SPEF are byte-identical to those of run ``x4-17`` (DEF MD5
``2f391af468a078ab5933ce35047586b4``), and its GDS has the same geometry by a KLayout layout
comparison. The pending list held only the own row ``merapi_ofr_x4_place_setup``.

The verdict was ``SIGNOFF FAIL``: 28 checks passed and ``record`` failed, because
``runs/signoff.csv`` held no bench figures for the derivative (``bench_tile_cycles`` and four
more). The row had been written by a recording run that left the bench out. Every other check
passed; the excerpt is ``runs/x4/signoff_release_2_0.txt``. The bench figures were then recorded
from the same build (``signoff run signoff/merapi_ofr_x4.toml --only bench --record``, 48 s) and
committed in ``0415503``.

Run ``release-2.0-x4-signoff``: the same clean clone, brought to ``0415503`` (whose files differ
from ``17da730`` only in ``runs/signoff.csv`` and records), ran the whole ``signoff run
signoff/merapi_ofr_x4.toml -j 10`` with ``HOME`` empty on that run's build, from 02:21 for 2,037 s
(34 minutes), exit status 0: ``SIGNOFF PASS merapi_ofr_x4: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with ``record`` passed (20 of 20 items). Its figures are those
below. It did not rebuild the layout or run the own checks again; those are the ones of
``release-2.0-x4`` above, on the same files. The excerpt is ``runs/x4/signoff_release_2_0_pass.txt``.

Figures of the run: setup +3.7 ps at the slow corner (``u_core_reset.stage2`` into the gather's
coarse gate enable), +117.8 ps typical, +177.5 ps fast; hold +6.4 ps at the fast corner; port skew
26.6 ps at the slow corner against 37, 22.5 typical and 20.6 fast, 0 of 1,024 over; clock-pin slew
37.4 ps at the typical corner; static drop 1.00 % on VDD and 0.93 % on VSS; coverage 99.55 % of
lines and 98.53 % of branches; power 183.2 mW; 105,720 synthesized cells; tile 23,056 cycles.

Own checks of the run, all passed: ``function`` (bench, coverage, mutants), ``model`` (103 of 103),
``equiv``, ``equiv-final`` and the gate-copy proof (each ``EQUIVALENT``), ``check-place`` (setup
-45.5 ps with ideal clocks, the listed own row, and hold +1.1 ps), ``early``, ``check-floorplan``,
``check-route`` (no router violation, setup +3.6 ps, hold +7.5 ps), ``clock-report`` at three
corners and its self-test, ``scan-sim`` (32 chains of 838 flops, 0 mismatches), ``lane-latency``
(14 cycles against 16), ``hold-report`` (13,425 of 136,072 cells, 9.9 %, against 10.5 % for the
two-lane block) and its self-test, and the own checks on the layout (utilization 62.1 %, 99.5 % of
flops gated, SLVT 11.9 %, idle 2.0 % and partial 41.5 % of sustained power, no control output
unknown after reset).

.. derivative run end

Hand-off of the derivative
--------------------------

The derivative's views were written by ``make x4-views`` from the routed database of ``x4-17`` in
the working build (flow of commit ``ab72c1e``), whose final DEF, database, netlist and SPEF the
derivative's release run rebuilt byte for byte, and whose GDS has the same geometry as the release
run's by a KLayout layout comparison. The views were checked under the flow's name (abstract
against the layout: outline, notch at (218.538, 173.349) um, M1 to M7 blocked over the L, M8 and
M9 free, 833 of 833 pins; each timing model against the routed netlist at its corner) and then
renamed to the cell ``merapi_ofr_x4`` (``scripts/views/rename_cell.py``, with the renaming fixed at
``28b98c5`` and the files rewritten by ``make x4-views-files``). Both view self-tests passed:
the writer's own abstract and a copy with one pin moved failed the abstract check, and a netlist
with a second module failed the renaming.

The models agree with the routed block within 0.1 ps on the stream inputs. On the output stream
they differ by up to 6.5 ps at the slow corner and 3.7 ps at the fast one, on the safe side: the
earliest clock-to-output of ``m_out_tdata[0]`` is earlier in the model, and the hold of
``m_out_tready`` longer.

SHA-256 sums of the views (``merapi_ofr_x4.sha256``):

::

    87eb3cb2ede865fe7f7e94ac720435467b697e0b4c246bb3a9c130332344f83c  merapi_ofr_x4.gds
    54cd2b28d8ee1db55afcbd52d775d51ba158417ebb7be08ab943963631a101b2  merapi_ofr_x4.lef
    66eb0a673b90d8a19b2132c3e5001cef8d0dc073f824189ef34d43bf22c744d4  merapi_ofr_x4.v
    b05ff128c2353d2d032000f4de684995d067024c0ad413007993be939e5af1a6  merapi_ofr_x4.spef
    3e0ac50957e0d37789bcb06efe98b3b177b8226eaf87b9bf1040c5bdb32e7fcd  merapi_ofr_x4_slow.lib
    715915484e47c56ae28528910d302e04e38a180510aefedad753749b88b2ffae  merapi_ofr_x4_fast.lib
    472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904  merapi_ofr_x4.func.sdc
    0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0  merapi_ofr_x4.shift.sdc

The power reports (``make x4-check-power`` with the final DEF, then ``make x4-power-report
LAYOUT_RUN=x4-17``) and the pin table, clock arrivals, chain trace and power grid are in the
derivative's integration notes (Integration of the four-lane derivative).
