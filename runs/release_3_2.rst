Release 3.2
===========

Release 3.2 lays out the four-lane derivative again with a changed ECO step for the port registers'
clocks; the RTL, the constraints and the two-lane flow are those of release 3.1. Its release commit
is ``bbbae1b``. Release 3.1 (``34db699``, record Release 3.1) is the baseline of every comparison
below. Run names ``r32-1x4`` to ``r32-4x4`` are ECO-only runs on the working four-lane build, each
from release 3.1's routed database before the ECO (``5_route_pre_eco.odb``, equal by MD5 to the
release run's).

Port skew on release 3.1's four-lane layout
-------------------------------------------

Sign-off read 37.7 ps at the slow corner against 37 (5 % of the period), on the 34 registers behind
the gradient ingress's pin-gate copy ``u_grad_in.u_pin_gate.u_icg_copy494``. The ECO had moved that
gate's clock pin from ``clknet_leaf_2__030467_`` to ``clknet_leaf_1__030467_`` and foreseen its
registers at +24.0 ps from the mean of all ``clk`` sinks. Two later moves of the same pass put the
gates ``u_icg`` and ``u_icg_copy493`` on ``clknet_3_0__f__030467_``, the net that drives leaf 1, and
added two wires of about 25 um to it. Timed again on the routed layout, in a session of the slow
corner with the functional constraints, the gate's registers stood at +39.8 ps on average (+39.1 to
+40.5 ps). The ECO foresees each move on placement estimates (``estimate_parasitics -placement``)
and adds the change to the extracted arrival; that estimate was 16 ps short here.

The ECO's timing and sign-off's differ in two ways:

- Scale: the ECO reads the late, derated arrival at each clock pin. On release 3.1's layout the
  mean of all sinks read 573.6 ps that way against sign-off's 532.3 ps, and ``pin_data[96]`` 614.1 ps
  against 570.0 ps, so offsets from the mean read about 8 % larger in the ECO.
- Extraction: the flow's parasitics (the router's extraction, ``6_final.spef``) and sign-off's
  (``parasitics/SS.spef`` of the sign-off run) differ. On ``clknet_leaf_1__030467_`` the flow reads
  9.01 fF and 1,018 ohm, sign-off 8.52 fF and 1,042 ohm. The port-register offsets read with the two
  files on the same layout differ by up to 6 ps (``u_flow_in.pin_data[95]`` +26.4 against +32.6 ps;
  ``u_out.slot0_data_q[62]`` +38.3 against +36.3 ps). ``scripts/check_route.tcl`` run on release
  3.1's layout with sign-off's SPEF in place of the flow's read functional setup +0.3 ps at the slow
  corner, sign-off's figure, where the flow's SPEF gives +4.2 ps.

These readings come from timing sessions run by hand on the release run's files and are not part of
the flow.

Change
------

``tools/eco.tcl`` takes ``PORT_ECO_PASSES`` (1 unset). After the first pass of clock-pin moves and
its detailed route, each further pass extracts the routed wires, moves again, and routes the touched
nets, until a pass moves nothing. The derivative sets three passes.

``flow/port_clock_eco.tcl`` takes ``PORT_ECO_SETUP`` and ``PORT_ECO_DELAY_CELL``. A port register, or
a gate of port registers, that stands early of the mean while its registers' data inputs have less
than ``PORT_ECO_SETUP`` ps of setup in the ECO's timing is clocked later by about what they lack: as
far as its outputs' setup above the same margin allows and no more than half the tolerance past the
mean. Its clock pin moves to a later net of its tree within the reach, or, for a register alone, a
buffer of ``PORT_ECO_DELAY_CELL`` goes before its clock pin and is placed legally. Items that the
moves towards the mean took in any pass keep their place. The derivative sets 10 ps and
``BUFx2_ASAP7_75t_R``. The two-lane build sets none of the three: its ECO at ``a6e60ff``, run again
from release 3.1's database, gave a final DEF equal by MD5 to release 3.1's (``5bf9763f``).

ECO trials
----------

ECO figures are the ECO's own last timing (flow extraction, its output budgets 40 ps looser).

``r32-1x4``, passes only
  Pass 2 read ``u_icg_copy494`` at +39.2 ps and moved it to ``clknet_3_0__f__030467_`` (foreseen
  +4.7 ps), and ``u_icg_copy495`` from +34.7 ps to the same net (+2.8 ps); pass 3 moved nothing.
  ECO: setup +2.4 ps, hold +7.9 ps. ``make x4-check-route``: functional setup +0.6 ps at the slow
  corner (``u_flow_in.ready_q``), hold +7.9 ps at the fast corner; shift setup +1013.0 ps, hold
  +10.9 ps. ``signoff run --only slack,clocks``: setup -0.8 ps, one endpoint
  (``s_flow_tuser[0]`` to ``u_flow_in.ready_q``); hold +2.7 ps (functional, fast corner,
  ``s_flow_tdata[30]`` to ``u_flow_in.pin_data[30]``); port skew 33.4 ps at the slow corner
  (``u_flow_in.pin_data[95]`` at 565.6 ps, mean 532.2 ps), 0 of 1,024 over. ``clocks`` failed only
  because ``signoff/pending`` still listed the port skew. Not kept.
``r32-2x4``, passes and a first setup rule
  The rule took only later nets whose shift lay within 1 ps of the need. ``u_flow_in.ready_q``
  (inputs' setup +4.0 ps, 7.3 ps early) found none. In pass 2 the rule took ``u_icg_copy493``, which
  the moves towards the mean had taken 35 ps earlier in pass 1, 33 ps later again, since its inputs
  read -31.4 ps before the repair rounds; pass 3 moved it back. Stopped in its finishing stages; not
  kept.
``r32-3x4``, the release configuration
  Pass 1 made the moves of release 3.1 and then clocked three registers later:
  ``u_flow_in.ready_q`` from -7.3 ps to ``clknet_leaf_21__030314_`` (foreseen +11.6 ps),
  ``u_grad_in.received_full`` from -5.7 ps to ``clknet_leaf_17__030467_`` (+10.5 ps) and
  ``u_grad_in.received_last`` from -6.7 ps to ``clknet_leaf_18__030467_`` (+11.7 ps). For
  ``flow_in_enable`` (inputs +5.0 ps) neither a later net nor a buffer fell within 5 to 13.1 ps, and
  no buffer stayed in the layout. Pass 2 moved ``u_icg_copy494`` from +42.3 ps (foreseen +7.8 ps)
  and ``u_icg_copy495`` from +35.4 ps (+3.5 ps); pass 3 moved nothing. ECO: setup +7.1 ps, hold
  +7.6 ps. The routed layout timed as above with the flow's SPEF put the worst port register,
  ``u_out.slot0_data_q[62]``, at +39.3 ps in the ECO's scale.
``r32-4x4``, a rule for single registers below a gate
  Registers of a gate further than 32 ps from the mean were to move to another net below the same
  gate. In pass 1, before pass 2 moved ``u_icg_copy494``, it split that gate's registers by moving
  two of them 33 ps earlier. Stopped during the ECO; not kept.

Release runs
------------

Each run is ``make signoff`` or ``make x4-signoff`` from a clean clone with ``build/`` and ``HOME``
empty. The whole sign-off runs took turns on one machine.

``release-3.2-two-lane`` (``bbbae1b``, 7,368 s)
  Every own check passed, and sign-off gave SIGNOFF PASS with 29 checks passed and frozen, antenna,
  rebuilt, levels and faults not applicable. The final DEF equals release 3.1's by MD5
  (``5bf9763f``), and so do the figures: setup +9.6 ps (functional, slow), hold +4.7 ps (shift,
  fast), port skew 32.9 ps (``u_flow_in.pin_data[122]``), clock-pin slew 33.3 ps, coverage 99.55 %
  of lines and 99.16 % of branches, mutants 29 of 30 and 18 of 20. An earlier run of ``1b4d1fe``,
  release 3.1's records, also gave SIGNOFF PASS (7,242 s) with the same DEF. Excerpt:
  ``runs/signoff_release_3_2.txt``.

``release-3.2-x4`` (``bbbae1b``, 10,779 s, its whole sign-off run waiting for the two-lane one)
  Every own check passed, and sign-off gave SIGNOFF PASS with 29 checks passed and the same five
  not applicable. The final DEF equals ``r32-3x4``'s by MD5 (``dc0210e0``). Excerpt:
  ``runs/x4/signoff_release_3_2.txt``.

Both builds were run again from clean clones of ``9b31a8e``, which adds to ``bbbae1b`` only records,
documents and ``373222d``, by which ``make signoff`` simulates the routed scan chains and runs their
self-test:

``release-3.2-two-lane-9b31a8e`` (4,686 s)
  Every own check passed, ``scan-sim`` passed 32 of 32 chains of ``6_final.v`` and its self-test
  failed the swapped copy on chains 7 and 8, and sign-off gave SIGNOFF PASS with 29 checks passed.
  The final DEF equals release 3.1's by MD5 (``5bf9763f``), and the sign-off figures equal
  ``release-3.2-two-lane``'s.
``release-3.2-x4-9b31a8e`` (6,902 s)
  The same, with the final DEF ``dc0210e0`` and the figures of ``release-3.2-x4``.

::

    SIGNOFF PASS merapi_ofr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merapi_ofr_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four-lane figures against release 3.1, sign-off unless marked own (``make x4-check-route`` and
``make x4-clock-report``, flow extraction):

======================================================= ===================== =====================
Figure                                                  Release 3.1           Release 3.2
======================================================= ===================== =====================
setup, functional, slow corner                          +0.3 ps               +6.9 ps
worst setup path                                        ``s_flow_tuser[0]``   ``s_flow_tdata[94]``
                                                        to ``ready_q``        to ``pin_data[94]``
hold, fast corner, both modes                           +7.6 ps               +7.6 ps
setup, shift mode, slow corner                          +1021.8 ps            +1019.5 ps
port skew, slow corner                                  37.7 ps, 18 over      33.9 ps, 0 over
worst port register                                     ``u_grad_in``         ``u_out``
                                                        ``.pin_data[96]``     ``.slot0_data_q[62]``
port skew, typical and fast corners                     29.0 and 25.3 ps      29.2 and 25.5 ps
clock-pin slew, typical corner                          45.9 ps               45.9 ps
own routed setup, functional, slow corner               +4.2 ps               +5.3 ps
own routed hold, functional, fast corner                +7.6 ps               +7.6 ps
SRAM lead, least (``g_work[0]``), own                   7.2 ps                7.2 ps
hold buffers                                            7,195 (5.38 %)        7,194 (5.38 %)
standard-cell area                                      20,780 um2            20,778 um2
======================================================= ===================== =====================

``u_flow_in.ready_q`` reads +7.4 ps of setup at sign-off, against +0.3 ps on release 3.1 and
-0.8 ps on ``r32-1x4``.

Hand-off from the release layouts
---------------------------------

After the release runs, ``make x4-check-power`` (``LAYOUT_DEF`` and ``LAYOUT_SPEF`` set to the final
DEF and SPEF, 817 s) and ``make x4-power-report LAYOUT_RUN=release-3.2-x4`` (588 s) ran in the
four-lane release run's clone on its final layout (DEF MD5 ``dc0210e0``). The own power check read
the same shares as in the release run:

::

    PASS idle standard-cell power 2.2 % of sustained, limit 15 %
    PASS partial standard-cell power 41.7 % of sustained, limit 52 %

Four-lane standard-cell power in mW, against release 3.1's layout:

======== ========= =========== ===========
Corner   Load      Release 3.1 Release 3.2
======== ========= =========== ===========
typical  idle      1.15        1.15
typical  partial   21.79       21.79
typical  sustained 52.31       52.30
slow     idle      2.36        2.36
slow     partial   18.90       18.90
slow     sustained 43.34       43.34
fast     idle      1.33        1.33
fast     partial   28.03       28.02
fast     sustained 67.51       67.50
======== ========= =========== ===========

The ECO's clock-pin moves changed no figure by more than 0.01 mW. The SRAMs read 2.4, 30.1 and
71.5 mW by their one typical view, as before, and sign-off's power check of the run gave 180.5 mW
over the bench run ``workload``, 129.5 mW of it in the macros. The two-lane figures stay those of
release 3.1, whose DEF release 3.2 reproduced.

In both release runs ``make signoff`` ran ``scan-sim`` on the placed netlist (``3_place.def``),
although the README's target names the routed one. ``make scan-sim`` and ``make x4-scan-sim`` with
``SCAN_NETLIST`` set to each release layout's ``6_final.v`` then passed 32 of 32 chains (at two
lanes on the files of the run of ``1b4d1fe``, whose final DEF and netlist equal the release run's
by MD5), and each
self-test (``scan-sim-selftest``, same netlist) failed its copy on chains 7 and 8 alone. The parities
differ from the placed netlist's on chains 0, 2, 4, 16 and 24 at two lanes and 4, 8 and 29 at four.
``scripts/scan/parity_diff.py`` on netlists written from the placed, clock-tree, pre-ECO routed and
final databases puts every change in the ECO, each at a moved chain tail that left one inverter on
the old last flop. The integration notes give these chains, and ``373222d`` makes ``make signoff``
simulate the routed netlist and run the self-test, as the release runs of ``9b31a8e`` then did.

The clock arrivals of both integration notes were those of ``route-32`` and ``x4-17``, which
revision B laid out again. They now come from the release runs' ``make clock-report``. At four
lanes the mean ``clk`` arrival at the slow corner is 575 ps against the 660 ps that the notes gave,
and at two lanes 627 ps against 617 ps. The notes' model figures now come from the views of the
release layouts (``model_timing.rst``, largest difference 5.9 ps at two lanes and 7.7 ps at four,
every difference over 0.5 ps on the safe side).

What failed or was not run
--------------------------

- ``r32-1x4`` failed sign-off setup by 0.8 ps, and ``clocks`` failed on the stale pending row; the
  row was taken out before the release runs (``bbbae1b``).
- ``r32-2x4`` and ``r32-4x4`` were stopped before sign-off; their rules were dropped.
- The buffer before a clock pin (``PORT_ECO_DELAY_CELL``) was tried for ``flow_in_enable`` in each
  pass of ``r32-3x4`` and of the release run and taken back each time; no layout has one, so
  that path of the step has not been seen to finish with a buffer in place.
- ``make x4-views`` ran in the release run's clone after its sign-off (436 s): the abstract matched
  the layout (833 of 833 pins), the timing models came within 7.7 ps of the block, and the spare
  list equals release 3.1's, as does the pin table written from the same DEF. ``make x4-views-pins``
  ran afterwards in the same clone and failed as ``signoff/pending`` lists it: 540 of 833 pins
  moved along their edges, each on its released edge and layer and in the released order.
- CI passed in 3,228 s on the landing of these records (``e872be3``).
