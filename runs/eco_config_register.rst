CONFIG register change
======================

Release 2.1 adds the read-only register CONFIG at 0x014, which reads the lane count, and raises ID to
0x4F465202, on the released routed database of each build. The patch ``eco/config_register.patch``
changes the capture of ``ack_rdata`` and ``ack_err`` in a copy of ``rtl/ofr_regs.sv`` and the register
map and tests of a copy of ``tb/merapi_ofr_tb.sv``. The released RTL, testbench, constraints and flow
are unchanged.

Resynthesis and extent
----------------------

The patched copy was synthesized with the release's settings in 29 s at two lanes and 38 s at four.
``make config-equiv`` proved each netlist equal to the patched RTL (EQUIVALENT). ``make
config-extent`` compared the released synthesized netlist with the patched one, register by
register. The points that differ are exactly those that the patch changes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Two lanes
     - Four lanes
   * - ``u_regs.ack_err``, next state
     - differs
     - differs
   * - ``u_regs.ack_rdata[0]``, next state
     - differs
     - differs
   * - ``u_regs.ack_rdata[1]``, next state
     - differs
     - differs
   * - ``u_regs.ack_rdata[2]``, next state
     - equal
     - differs
   * - every other point
     - equal (48,200 points)
     - equal (58,254 points)

The equivalence checker left 11,099 points undecided at four lanes once it had found the
differences, so a second job cut the D pins of the listed registers to new inputs in both netlists
and proved the rest equal (EQUIVALENT at both builds). The self-test failed as intended, on the
other build's lane count and with ``ack_err`` left uncut.

Change on the routed database
-----------------------------

``make config-register-change`` opens the released ``6_final.odb`` and adds the address decode of
words 0 and 5 from the outputs of the bridge's ``req_addr`` and ``req_write`` registers, and one gate
at the D pin of each changed register, which takes the released term and the new one. No released
cell is removed, resized or moved. The new cells were placed at the mean of the cells they connect
and legalized with every other instance locked, at most 4.6 um from that mean. The changed nets
lost their wires and were routed again by the incremental global route and the detailed router,
which left no violation. The detailed router also detoured three neighbouring nets of the two-lane
block (``_019711_``, ``_035863_`` and ``net17222``), so sign-off counts 27 nets rerouted there, 24 of
them the change's. Each run took about 70 s on eight or seven threads, with the finishing stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells added
     - Two lanes (``merapi_ofr_eco``)
     - Four lanes (``merapi_ofr_x4_eco``)
   * - address decode
     - ``AND4x1``, ``AND5x1``, ``NOR2x1``, ``NAND2x1``, ``AND4x1``, ``INVx1``, ``AND3x1``
     - the same
   * - at ``ack_err``
     - ``AND2x2`` with not CONFIG
     - the same
   * - at ``ack_rdata[0]``
     - ``AND2x2`` with not a read of ID
     - the same
   * - at ``ack_rdata[1]``
     - ``OR3x1`` with a read of ID or of CONFIG
     - ``OR2x2`` with a read of ID
   * - at ``ack_rdata[2]``
     -
     - ``OR2x2`` with a read of CONFIG
   * - total
     - 10
     - 11

The script compares every endpoint's slack and every ``clk`` register's clock arrival with the
released layout, in the same session, on wires extracted exactly and with both modes loaded
(``build/config/config_compare.txt``). The changed registers' D setup slack fell by 24 to 56 ps and
stays above 150 ps, and the shadow and read registers behind the address lost up to 16 ps, since the
address registers drive the new decode too. Neither build needed a repair.

::

    two lanes
    worst setup slack   released     3.87   changed     3.95
    worst hold  slack   released    10.14   changed    10.14
    endpoints 48256, of which 3655 slacks moved by 0.5 ps or more
    clk register clock pins 21720, largest arrival change 1.06 ps u_regs.ack_rdata[0]$_DFF_P_/CLK
    repair: none, the change left no miss
    released instances moved 0, resized 0

    four lanes
    worst setup slack   released     4.58   changed     4.74
    worst hold  slack   released     7.59   changed     7.46
    endpoints 58389, of which 3294 slacks moved by 0.5 ps or more
    clk register clock pins 26746, largest arrival change 0.26 ps u_flow_in.skid_data[9]$_DFF_P_/CLK
    repair: none, the change left no miss
    released instances moved 0, resized 0

Sign-off of the two-lane change
-------------------------------

Run ``release-2.1-two-lane``: ``make config-signoff`` from a clean clone of commit ``2cbf84a``, with
``build/`` and ``HOME`` empty, ended after 5,175 s (1 h 26 min) with exit status 0. It rebuilt the
released build with ``make synth layout`` (final DEF MD5 ``a4e3b31b1e62149a714063cfc70541a0``,
release 2.0's), resynthesized the patched copy, made the change (final DEF MD5
``ebfc06a2f0f6e6d5c9cfde9a3f0cf36a``, the same as the working build's, whose comparison report it
also gave line for line), ran every own check and then the whole ``signoff run`` at eight jobs
(2,088 s), which gave ``SIGNOFF PASS`` with 30 checks, the frozen check among them. The figures had
been recorded beforehand on the working build of the same change (``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``). Excerpt:
``runs/signoff_release_2_1.txt``.

::

    PASS  frozen       6 of 6 items passed, 390 s
    PASS  slack        36 of 36 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 2088 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS merapi_ofr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen check and goals of the run:

::

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    frozen clock_tree pass 0 changes
    frozen placement pass 0 changes
    goals cells_added pass 10 (at most 100)
    goals cells_moved pass 0 (at most 0)
    note cells_resized = 0, with no bound
    note nets_rerouted = 27, with no bound

Own checks of the run, all passed: ``function`` (bench 16 of 16, coverage, mutants), ``model``
(103 of 103), ``equiv`` (the resynthesized netlist against the patched RTL), ``extent`` and its
self-test, ``equiv-final`` (both jobs), ``check-route`` (no router violation, setup +3.8 ps and
hold +10.1 ps on the flow's extraction), ``clock-report`` at three corners and its self-test,
``scan-sim`` (32 chains, 0 mismatches, on the changed netlist), ``lane-latency`` (16 cycles against
16), ``hold-report`` (10,767 of 102,556 cells, 10.5 %) and its self-test, the own checks on the
layout, and ``power-report``.

.. list-table:: Two-lane block, release 2.0 against release 2.1 (sign-off and own checks of
   ``release-2.0-two-lane`` and ``release-2.1-two-lane``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at the slow, typical and fast corners
     - +4.8, +96.9, +147.6 ps
     - +4.8, +96.9, +147.6 ps
   * - hold at the slow, typical and fast corners, both modes
     - +9.1 ps at the fast corner; the release record gives no other corner
     - +9.3, +9.3, +9.1 ps
   * - port registers against the mean clock arrival, slow corner
     - 33.3 ps, 0 of 1,022 over 37
     - 33.3 ps, 0 of 1,022 over 37
   * - clock-pin slew at the typical corner
     - 23.2 ps
     - 23.2 ps
   * - placed cells
     - 102,527
     - 102,537
   * - cells added, moved, removed, resized
     -
     - 10, 0, 0, 0
   * - nets rerouted
     -
     - 27
   * - synthesized cells (sign-off's count of the reference netlist)
     - 76,878
     - 76,765, the resynthesized patched RTL
   * - standard-cell power, idle, partial and sustained, typical corner
     - 1.09, 14.95, 35.44 mW
     - 1.09, 14.95, 35.44 mW
   * - the same at the slow corner
     - 2.04, 13.19, 29.64 mW
     - 2.04, 13.19, 29.64 mW
   * - the same at the fast corner
     - 1.28, 19.20, 45.69 mW
     - 1.28, 19.20, 45.69 mW
   * - sign-off power, sustained load
     - 163.97 mW
     - 163.97 mW
   * - static drop, VDD and VSS
     - 0.78 %, 0.92 %
     - 0.78 %, 0.92 %
   * - utilization of the L outline
     - 61.9 %
     - 61.9 %
   * - hold buffers
     - 10,767 (10.5 %)
     - 10,767 (10.5 %)
   * - mutants caught
     - 29 of 30, 18 of 20 in control
     - 29 of 30, 18 of 20 in control (survivors 21, 98, 103)

The synthesized cell count is that of the reference netlist, which synthesis builds anew from the
patched RTL. It is 113 cells below the released one, although the layout gained only 10, because
the resynthesis takes other choices across the whole design. The layout keeps the released netlist
with the change's cells added.

Sign-off of the four-lane change
--------------------------------

Run ``release-2.1-x4``: ``make x4-config-signoff`` from a clean clone of commit ``ba8d64e``, with
``build/`` and ``HOME`` empty, ended after 5,741 s (1 h 36 min) with exit status 0. It rebuilt the
derivative with ``make x4-synth x4-layout`` (final DEF MD5 ``2f391af468a078ab5933ce35047586b4``,
layout ``x4-17``, release 2.0's), made the change (final DEF MD5
``a7584628a45f78622d33309e9036a784``, the same as the working build's, with the same comparison
report), ran every own check and then the whole ``signoff run`` at eight jobs (2,339 s), which gave
``SIGNOFF PASS`` with 30 checks. It started while the two-lane run was under way, and its whole
sign-off run waited for the two-lane one to end (``SIGNOFF_LOCK``). Excerpt:
``runs/x4/signoff_release_2_1.txt``.

::

    PASS  frozen       6 of 6 items passed, 384 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS merapi_ofr_x4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    goals cells_added 11 (at most 100)
    goals cells_moved 0 (at most 0)
    note cells_resized = 0, with no bound
    note nets_rerouted = 26, with no bound

Own checks of the run, all passed: ``function`` (bench 16 of 16, coverage, mutants), ``model``,
``equiv``, ``extent`` and its self-test, ``equiv-final`` (both jobs), ``check-route`` (no router
violation, setup +3.6 ps and hold +7.5 ps on the flow's extraction), ``clock-report`` at three
corners and its self-test, ``scan-sim`` (32 chains, 0 mismatches), ``lane-latency`` (14 cycles
against 16), ``hold-report`` (13,425 of 136,083 cells, 9.9 %) and its self-test, the own checks
on the layout, and ``power-report``.

.. list-table:: Four-lane derivative, release 2.0 against release 2.1 (sign-off and own checks of
   ``release-2.0-x4`` and ``release-2.1-x4``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at the slow, typical and fast corners
     - +3.7, +117.7, +164.1 ps
     - +3.7, +117.7, +163.9 ps
   * - hold at the slow, typical and fast corners, both modes
     - +12.9, +8.5, +6.4 ps
     - +12.9, +8.5, +6.4 ps
   * - port registers against the mean clock arrival, slow, typical and fast corners
     - 26.6, 22.5, 20.6 ps; 0 of 1,024 over 37
     - 26.6, 22.5, 20.6 ps; 0 of 1,024 over 37
   * - clock-pin slew at the typical corner
     - 37.4 ps
     - 37.4 ps
   * - placed cells (sign-off's count)
     - 136,053
     - 136,064
   * - cells added, moved, removed, resized
     -
     - 11, 0, 0, 0
   * - nets rerouted
     -
     - 26
   * - synthesized cells (sign-off's count of the reference netlist)
     - 105,720
     - 105,795, the resynthesized patched RTL
   * - standard-cell power, idle, partial and sustained, typical corner
     - 1.09, 22.75, 54.80 mW
     - 1.09, 22.75, 54.80 mW
   * - the same at the slow corner
     - 2.56, 19.98, 45.78 mW
     - 2.56, 19.98, 45.78 mW
   * - the same at the fast corner
     - 1.23, 29.26, 70.75 mW
     - 1.23, 29.26, 70.75 mW
   * - sign-off power, sustained load
     - 183.2 mW
     - 183.2 mW
   * - static drop, VDD and VSS
     - 1.00 %, 0.93 %
     - 1.00 %, 0.93 %
   * - utilization of the L outline
     - 62.1 %
     - 62.1 %
   * - hold buffers
     - 13,425 (9.9 %)
     - 13,425 (9.9 %)
   * - mutants caught
     - 29 of 30, 17 of 20 in control
     - 29 of 30, 17 of 20 in control (survivors 24, 98, 104, 107)

The release 2.0 column of the derivative's slacks at each corner comes from the report of the
sign-off run that recorded the figures of layout ``x4-17``, which the release run rebuilt byte for
byte; the release record gives the slow corner's setup and the fast corner's hold alone.

Hand-off
--------

``make config-views`` and ``make x4-config-views`` wrote each build's views from the change's
database, under the cell names ``merapi_ofr`` and ``merapi_ofr_x4``: GDS, abstract LEF, Liberty at
the slow and fast corners, netlist, SPEF and the SDC of both modes. They were written on the working
builds, whose change DEFs equal those of the release runs byte for byte. Each abstract passed its
check against the layout, and ``views-pins`` found its 833 pins equal to release 2.0's abstract
pin for pin, in the same order, with the same outline; its self-test failed on a moved pin, as
intended. The timing models differ from the routed blocks by 1.0 ps (two lanes) and 6.5 ps (four
lanes, on the safe side) at the most, as in release 2.0.

SHA-256 of the release 2.1 views, as ``views-files`` wrote them:

::

    two lanes (cell merapi_ofr)
    e81900c705e70af7c609b2943f0248242685b566d1ebcfaaf24f25fed553c429  merapi_ofr.gds
    6e4817cef49b25df6695b8c08ca56f2bacdbce14219768c3ae73edf892b6144a  merapi_ofr.lef
    bd3dfdb9f8d1a3f5327d0096ecda652c5d241cd81bfa7e4bfac69a291e6e4b0c  merapi_ofr.v
    221c8639f451bc5994e59a144313cf4a9af560370f50b02508867846ccae1e4c  merapi_ofr.spef
    bbd885ff74c8660ffc06d71f14ea8956b2b5d12d59a0c4bf36516ec635ccb80c  merapi_ofr_slow.lib
    ef7592de881a0a97fbb14892291859c41a7f137904c6e1e7dd34e39764915883  merapi_ofr_fast.lib

    four lanes (cell merapi_ofr_x4)
    638af5eddcd3fac62f75de53dc8bf13e772459d09cd364a040b47b8b9f4d0c24  merapi_ofr_x4.gds
    54cd2b28d8ee1db55afcbd52d775d51ba158417ebb7be08ab943963631a101b2  merapi_ofr_x4.lef
    813a33c68a36fda03b7f98219b1377ff9fb0f25122554477586e3d022b437adc  merapi_ofr_x4.v
    cce46859c94e9a1dc054ac43436e6edcb287d0223285cbc6e8c27ec83a35032c  merapi_ofr_x4.spef
    f950e748e7d54083453694fa08e299e7716ef44146e1bbfd6c73d8fea52b3272  merapi_ofr_x4_slow.lib
    66600b61e07d8f0f51a0a0a5e4d0a8370a6f5becb13e79ffc433e65a7cbbd719  merapi_ofr_x4_fast.lib

Not run, or open
----------------

- The frozen check compares no filler cell, so the exceptions that the plan foresaw for the
  filler cells that made room would fail it as matching no change. The table lists none, and the
  cells-added goal counts no filler cell.
- The whole sign-off runs read the figures recorded on the working builds. Those records were made
  with ``--only`` on the groups that give figures, and the whole runs matched them.
- The placement and floorplan checks and ``signoff --early`` are not run on a change, which has no
  placement of its own; the released build that the target rebuilds has them, as its own target
  ``make signoff`` runs them.
- The mutants that survive are those of release 2.0, in code that the change does not touch.

CI with the change
------------------

``make ci-all`` from a clean clone of ``064cdbb``, with ``HOME`` empty, passed in 1,734 s on this
machine, against the 30-minute aim. The two-lane block's ``make ci`` took 1,236 s and its change was
done at 1,332 s; the derivative's took 1,625 s and its change was done at 1,733 s. The resynthesis,
its proof and the patched bench ran beside the layouts, so the change added 108 s after the
derivative's routing: the change itself, the proof of its final netlist, the extent proof and the
lock check. Before the change, CI passed in 1,721 s at the landing of ``526b4ea``. The run did not
go through ``.ci/run``, whose package installation it left out.
