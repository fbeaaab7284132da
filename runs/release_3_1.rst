Release 3.1
===========

Release 3.1 lays out both builds again from revision B's flow with one RTL change: STATUS.BUSY is
registered once more in the register block, so that every STATUS bit of one event changes at one
``clk`` edge. CI's routed check now times the shift mode as well as the functional one, and the
four-lane ECO times its outputs against a looser budget. Its release commit is ``34db699``.
Release 3.0 (``31139c2``, record Revision B) is the baseline of every comparison below.

STATUS bits of one event
------------------------

The sequencer changes its busy flag at the same edge at which it registers the one-cycle pulses
``commit_apply``, ``frame_err`` and ``tile_out``, and the register block acts on those pulses one
edge later. In release 3.0 STATUS took BUSY straight from the sequencer, so BUSY moved one ``clk``
cycle ahead of COMMIT_PENDING at a load's start, of FRAME_ERR and ERR_COUNT at a framing error, and
of TILE_COUNT at a tile's end. A read whose response the register block captured in that cycle
returned 0x3 at a load with a commit pending and 0x0 at a framing error. The register block now
delays BUSY by one register (``busy_status``), and the active set is still copied from the shadow
set one edge after COMMIT_PENDING clears, as before.

The unit testbench ``tb_status`` (``tb/unit/status``, ``make unit-status``, in ``make ci`` at both
lane counts) places STATUS, CTRL, ERR_COUNT and TILE_COUNT reads at every ``clk`` edge around each
event, 316 reads over 82 offsets. On the mended RTL it passes at two and four lanes. Its self-test
builds it with release 3.0's register file, which fails at both lane counts with these lines among
nine failed checks::

    STATUS read 00000003, setup phase ending 6.87 clk cycles before the later first beat, expected 00000002 or 00000001
    STATUS read 00000000, setup phase ending 6.87 clk cycles before the beat in error, expected 00000001 or 00000004
    STATUS read 00000000 at offset 8 phase 1 shows the state after the last output beat, TILE_COUNT read 00000008 at offset 8 phase 1 the state before

Routed check in both modes
--------------------------

``make check-route`` times the routed layout once with the functional constraints and once with
the shift constraints, side by side, at the slow and fast corners, with the flow's extracted
parasitics. Negative setup or hold in either mode fails unless ``signoff/pending`` has a row that
names the mode (``NAME:slack:KIND/MODE/CORNER``). Router violations and unrouted nets are checked
in the functional run. ``make check-route-selftest`` gives the shift run constraints with 9.5 ns of
setup and 0.3 ns of hold uncertainty and a pending list with functional rows only, and passes only
if both shift misses fail::

    FAIL setup slack -4874.3 ps in shift at slow, not listed in signoff/pending
    FAIL hold slack -266.0 ps in shift at slow, not listed in signoff/pending
    FAIL setup slack -4716.3 ps in shift at fast, not listed in signoff/pending
    FAIL hold slack -281.8 ps in shift at fast, not listed in signoff/pending

Slack read by the routed check on the release layouts, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Mode and corner
     - Two lanes, setup
     - Two lanes, hold
     - Four lanes, setup
     - Four lanes, hold
   * - functional, slow
     - +4.3
     - +5.5
     - +4.2
     - +21.3
   * - functional, fast
     - +150.5
     - +6.4
     - +150.2
     - +7.6
   * - shift, slow
     - +808.8
     - +26.0
     - +1013.8
     - +27.5
   * - shift, fast
     - +1388.6
     - +10.2
     - +1443.4
     - +10.9

Four-lane setup and the ECO's output budgets
--------------------------------------------

The first four-lane layout of the mended RTL (``r31-1x4``) failed sign-off setup by 2.8 ps on
four endpoints (``u_grad_in.pin_data[26]`` from ``s_grad_tdata[26]``, ``u_flow_in.ready_q``,
``u_out.select_q[0]`` and a lane register). The ECO's last rounds had read ``s_flow_tready`` at
-9.3 ps, where sign-off read +54.2 ps, and took back every round that left that endpoint worse,
together with the repairs of the four registers. The ECO's timer starts an output's budget from the
port reference register's clock with the early derate, and sign-off does not, so the ECO reads the
outputs 60 to 75 ps short (the two-lane ECO read ``scan_out[28]`` 75 ps below the routed check).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Result
   * - ``r31-2x4``
     - the last rounds in a router session of their own, so that the reference register is picked
       on the ECO's final layout
     - the same phantom on ``s_flow_tready`` (-9.3 ps); routed check setup -3.1 ps; not kept
   * - ``r31-3x4``
     - output setup left out of the last rounds
     - registers met, but ``scan_out[21]`` fell to -52.2 ps in the routed check; not kept
   * - ``r31-4x4``
     - the ECO times the ``clk`` outputs against budgets 40 ps looser (``ECO_OUTPUT_RELIEF``, four
       lanes only)
     - ECO +4.2 ps; routed check setup +4.2 ps, outputs +44 ps or more; sign-off slack passed
       (+0.3 ps) but port skew failed, 37.7 ps against 37

The two-lane build sets no relief, and its layout is the one of ``r31-1``.

Release runs
------------

Each build ran ``make signoff`` or ``make x4-signoff`` from a clean clone of ``34db699`` with
``build/`` and ``HOME`` empty, the two side by side and their whole sign-off runs one after the
other. Both final DEFs equal the working layouts' by MD5 (two lanes ``5bf9763f``, four lanes
``f1ef1d28``), so the hand-off below, written from the working layouts, is the release layouts'.

- ``release-3.1-two-lane`` (7,846 s): every own check passed, and sign-off passed 28 checks but
  failed ``record``: the exceptions check counted 4,288 excepted endpoints against 4,286 recorded in
  ``runs/signoff.csv``, because ``busy_status`` adds endpoints under the reset exceptions. The
  record was renewed afterwards with ``signoff run --only exceptions --record`` on the same layout.
  A whole sign-off run with the renewed record was not made, so release 3.1's two-lane layout is
  not signed off by one run, although every check on it has passed.
- ``release-3.1-x4`` (11,564 s, its whole sign-off run after the two-lane one): every own check
  passed, including ``make x4-clock-report``. Sign-off passed 27 checks and failed two. ``clocks``
  read port skew 37.7 ps at the slow corner against 37, with 18 of 1,024 port registers over, all
  behind one copy of the gradient ingress's pin gate (``u_grad_in.pin_data[96]`` at 570.0 ps, mean
  532.3 ps), as ``--only slack,clocks`` on ``r31-4x4`` had read. ``record`` counted 4,554 excepted
  endpoints against 4,532. The target exited with status 2. The port skew stands in
  ``signoff/pending``, and the record was renewed afterwards as at two lanes.

Setup and hold at sign-off, in ps, against release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Mode, corner, kind
     - Two lanes, 3.0
     - Two lanes, 3.1
     - Four lanes, 3.0
     - Four lanes, 3.1
   * - functional, slow, setup
     - +3.9
     - +9.6
     - +6.4
     - +0.3
   * - functional, typical, setup
     - +116.0
     - +122.8
     - +107.7
     - +105.6
   * - functional, fast, setup
     - +145.3
     - +166.3
     - +163.8
     - +146.4
   * - shift, slow, setup
     - +870.7
     - +796.1
     - +876.1
     - +1021.8
   * - shift, typical, setup
     - +1210.6
     - +1171.8
     - +1218.3
     - +1295.6
   * - shift, fast, setup
     - +1406.3
     - +1381.0
     - +1407.0
     - +1445.3
   * - functional, slow, hold
     - +11.6
     - +7.0
     - +22.5
     - +16.1
   * - functional, typical, hold
     - +9.9
     - +7.5
     - +13.6
     - +12.0
   * - functional, fast, hold
     - +3.7
     - +5.0
     - +8.2
     - +7.6
   * - shift, slow, hold
     - +11.6
     - +7.0
     - +22.5
     - +16.1
   * - shift, typical, hold
     - +7.5
     - +7.5
     - +13.6
     - +12.0
   * - shift, fast, hold
     - +0.3
     - +4.7
     - +8.2
     - +7.6

Other figures, release 3.0 against 3.1:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Two lanes, 3.0
     - Two lanes, 3.1
     - Four lanes, 3.0
     - Four lanes, 3.1
   * - port registers against the mean arrival (37 ps)
     - 31.2 ps
     - 32.9 ps
     - 25.6 ps
     - 37.7 ps, 18 over
   * - clock-pin slew at the typical corner
     - 31.3 ps
     - 33.3 ps
     - 23.3 ps
     - 45.9 ps
   * - least SRAM lead at the fast corner
     - 10.5 ps (``g_grad[1]``)
     - 33.5 ps (``g_anch[0]``)
     - -4.5 ps (``g_grad[1]``)
     - 7.2 ps (``g_work[0]``)
   * - hold buffers
     - 5,340 (5.47 %)
     - 3,847 (3.97 %)
     - 7,947 (5.97 %)
     - 7,195 (5.38 %)
   * - global-route overflow
     - 86 tracks
     - 471 tracks
     - 51 tracks
     - 98 tracks
   * - die bounding box
     - 80,671 um2
     - 80,655 um2
     - 90,187 um2
     - 90,187 um2
   * - utilization of the L
     - 62.0 %
     - 61.9 %
     - 61.7 %
     - 61.8 %
   * - farthest site from a spare cluster
     - 23.4 um
     - 23.5 um
     - 23.5 um
     - 23.8 um

The two-lane outline is derived from the synthesized area, which ``busy_status`` raised, so the box
is 0.054 um narrower. Hold buffers fell at two lanes and the worst shift-mode hold rose from +0.3 to
+4.7 ps. These are layouts of a chaotic flow, and neither is an effect of the RTL change alone.
Four-lane setup at the slow corner is +0.3 ps at sign-off against +4.2 ps in the routed check.

Standard-cell power in mW (``make power-report`` with the activity of ``make check-power``,
both on the working layouts, which equal the release layouts):

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Corner
     - Load
     - Two lanes, 3.0
     - Two lanes, 3.1
     - Four lanes, 3.0
     - Four lanes, 3.1
   * - typical
     - idle
     - 0.92
     - 0.95
     - 0.97
     - 1.15
   * - typical
     - partial
     - 14.00
     - 14.57
     - 21.99
     - 21.79
   * - typical
     - sustained
     - 33.31
     - 34.69
     - 53.09
     - 52.31
   * - slow
     - idle
     - 1.78
     - 1.79
     - 2.16
     - 2.36
   * - slow
     - partial
     - 12.31
     - 12.73
     - 19.01
     - 18.90
   * - slow
     - sustained
     - 27.82
     - 28.87
     - 43.95
     - 43.34
   * - fast
     - idle
     - 1.08
     - 1.11
     - 1.11
     - 1.33
   * - fast
     - partial
     - 17.98
     - 18.72
     - 28.30
     - 28.03
   * - fast
     - sustained
     - 42.94
     - 44.73
     - 68.54
     - 67.51

Hand-off
--------

``make views`` and ``make x4-views`` wrote both builds' views from the working layouts, whose DEFs
equal the release layouts'. The spare lists are kept in ``runs/spares/`` (1,008 cells in 72
clusters and 1,372 in 98), and the pin tables of both integration notes were written by
``make pin-table`` with the run names of the release runs. ``make views-pins`` passed for the
two-lane block (540 pins moved along the narrower outline). ``make x4-views-pins`` failed with 540
of 833 pins moved along their edges, as in release 3.0 and for the same reason; it stands in
``signoff/pending``. The two-lane outline in the integration notes and the plan is the new one
(279.180 x 288.900 um).

SHA-256 sums of the views (``merapi_ofr.sha256`` and ``merapi_ofr_x4.sha256``)::

    d83643ed15ea05588b57e7b4482433f17570f49d72668941c9e71597db0c3d86  merapi_ofr.gds
    11044e74960e34dc522a21b093fc52a4ea80b9d07bd3da5b956ed91f65900bc2  merapi_ofr.lef
    85426b28689cc0b9c15ab865cee8e7fb29b94f01e4948b6e404e343dee945216  merapi_ofr.v
    b692e1ad562c6ee476c23fe22e968fba9c36be50eb9e5284b470a28b6f59ae8a  merapi_ofr.spef
    95d289510d4e47d0b37c2d27d672803bc62a2ae5a030bc4fb64e943e4feb0111  merapi_ofr_slow.lib
    70fcc0c4b5079dc87f93f52d298d70a9efda9f3af2837e17bf40cc27e88f1702  merapi_ofr_fast.lib
    472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904  merapi_ofr.func.sdc
    0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0  merapi_ofr.shift.sdc
    a5299fb2839b7c4168188fc2f6a07fc1bf37f17305f3c8fb326a7b4b8df77de8  merapi_ofr_spares.csv

    42d8918f696a513289ba98ccf8cab7cf1cf971d5b1c3a13af695a14064d07eb8  merapi_ofr_x4.gds
    1d796802535f986d2f6e117297895ec4365346e501ac3356178b7660ed415fbd  merapi_ofr_x4.lef
    e3b8bf9838823908cd00e88fae06de54d098fec90f546b724d3c3da9d52f453b  merapi_ofr_x4.v
    db013e5c18bae7fb14173e092c29eb4aae657469298fcf2c050cdb11604f24cb  merapi_ofr_x4.spef
    d7797fd247f6a7d72aadc5321972f1aa4216bab1f23781ab516ee42b20a11eb6  merapi_ofr_x4_slow.lib
    91819ff6467effe6d6176d465e22e3b80eef408840b0a65e043a9f1e79f8e680  merapi_ofr_x4_fast.lib
    472eac7a0be39c04f784dc7b65d2fedc705965235f43d5498adb3b7fc8c6f904  merapi_ofr_x4.func.sdc
    0d9fb4933dc92d2d9bbcc18d8163c6ea55173906dc947c08ff9d1c53ad3f67c0  merapi_ofr_x4.shift.sdc
    4e6f03a5f5bbda7867d677506e2c60987c83778714116f328d10d0703026b94f  merapi_ofr_x4_spares.csv

What failed or was not run
--------------------------

- The two-lane release run failed sign-off's ``record`` check alone, because ``runs/signoff.csv``
  was not renewed after the RTL change and before the release runs. It was renewed afterwards with
  ``--only exceptions --record`` for both builds, on the release layouts; no whole run with the
  renewed record was made.
- The four-lane layout misses port skew at sign-off (37.7 ps against 37). The ECO had foreseen
  38.0 ps. A longer reach for its clock-pin moves (``r31-5x4``, 100 um in place of 60) foresaw
  35.0 ps but read 38.5 ps with 34 registers over at sign-off, so the ECO's view of port-register
  arrivals differs from sign-off's as its view of the output budgets does. It was not kept, and two
  more attempts were not made.
- ``make x4-views-pins`` fails, as in release 3.0, and stands in ``signoff/pending``.
- No CI run of ``34db699`` was timed. ``make unit-status`` and ``make x4-unit-status`` passed
  (80 s each) on the commit, and the routed check and its self-test ran in both release runs.
- The hand-off views, power reports and pin tables were written from the working layouts, whose
  final DEFs equal the release layouts' by MD5; they were not written again in the release clones.
- The STATUS bench's weaknesses: its tile-end sweep covers one phase and offsets 5 to 10, and it
  relies on the bridge answering any register at the same ``clk`` edge for a given read placement,
  which the interface description does not promise. Only early ``tlast`` on the flow stream is swept
  among the framing errors.
