RTL freeze
==========

The RTL is frozen at commit ``4cf9375``, the last change to ``rtl/``. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit message.

The first full pass through layout and sign-off (``runs/route_first_pass.rst``) called for one
RTL change. The test bypass of the reset synchronisers, written as a multiplexer, had merged into
the logic behind the core reset in synthesis, so case analysis on ``test_mode`` no longer cut
``rst_n`` off in functional mode. The crossings check found the port at 1,233 registers, and the
gate-level runs of the bench failed the test-mode reset check of the ``min_reset`` run. The bypass
is now two kit cells (an inverter and an ``AO22``) in ``ofr_reset_sync``, kept through synthesis
and layout. With the change the bench passed 16 of 16 runs, crossings passed on the next layout,
and the gate-level runs passed on the synthesized netlist.

Known weaknesses of the frozen RTL, none of which the reports call on to change:

- Six mutants survive the bench (21, 94, 97, 102, 106 and 107). Their effects and the tests tried
  are given in ``runs/coverage.rst``.
- Two lanes give 40,122 cycles a tile, against 25,000 stated for four lanes
  (``runs/lane_count.rst``).

Changes after the freeze
------------------------

The gather read ``flag_rows`` with a two-bit index into three rows. The index comes from a
modulo-three count and never reaches 3 after reset, but the read was out of range in unreset
states, and the reference that the equivalence proof builds from the RTL held it as its only x
(``x Index in merapi_ofr``). The store now has a fourth row of zeros, so every read is in range
and simulation and synthesis read the same value. The reference's findings then hold no x, the
proof of the synthesized netlist passed, and the bench passed 16 of 16 runs with 40,122 cycles
a tile.

A wider change was tried for the overflow of ``route-5`` and not taken. Each working bank handed
the lanes one 128-bit part of its word a cycle from its own slice of the gather instead of whole
words, once with the write-back also sent out as one shared part (run ``gather-parts``) and
once with the write-back left whole (run ``gather-parts-read``). The core testbench gave every
bank the same writes in the same cycles, the lane latency stayed at 16 cycles and the tile at
40,122, and the read data that leaves the banks' slices fell from 4,172 to 2,900 nets in the
synthesized netlist. Global routing got worse all the same. The runs below took the same flow
from synthesis to global routing, ``gather-base`` with the RTL of this section:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Gather cells
     - Overflow, first global route (tracks)
     - M6 overflow
     - Setup WNS after global routing (ps)
   * - ``gather-base``
     - 30,332
     - 6,214
     - 5,554
     - -300.6
   * - ``gather-parts``
     - 31,585
     - 14,139
     - 12,840
     - -191.7
   * - ``gather-parts-read``
     - 31,813
     - 8,592
     - 7,647
     - -129.0

In every run almost all of the overflow is horizontal over the column of red banks. Global
placement fills the free area west of that column, above the backward field, with about 13,000
cells, among them most of the own-word history, part of a lane and many of the red banks'
write registers, so their wires cross the column to the red banks' pins and the lane channel
(``gather-base`` 1,156 nets, ``gather-parts`` 1,261, of which 847 are write-data pins of red
banks). Narrower buses from the gather did not relieve it. Keeping each bank's slice at its
pin edge, or keeping logic out of that area, is a floorplan change and was not tried.

``gather-base`` was also taken through detailed routing and timed by ``scripts/check_route.tcl``.
It has the same four M4 spacing violations as ``route-5``, and setup slack at the slow corner is
-164.7 ps against -86.7 ps for ``route-5``, on the write data of a red bank
(``g_work[1].u_work_bank.u_macro/wd_in[19]``), whose paths have varied by about 100 ps between
layouts before. Hold slack at the fast corner is -11.0 ps.

Port-fed enables and coarse clock gates
---------------------------------------

The worst setup path of ``route-5`` ran from ``m_out_tready`` to the enable of the output
stage's clock gate (-86 ps at the slow corner). The port arrives at half the period, and a gate
enable is checked against the gate's own clock, which comes early. The output stage now holds
two slots that take turns at the pins. The port moves only the slot pointer and clears the slot
just sent, and a slot is filled only when it was empty before the edge, so throughput with
``m_out_tready`` held high stays at one beat a cycle. The stream ingresses add an accepted beat
to their count a cycle late, behind two last-beat flags, so ``s_flow_tvalid`` and
``s_grad_tvalid`` no longer reach an 11-bit counter. The interface description lists what each
input meets first.

``route-5`` also missed both power ratios (29.4 % at idle and 57.9 % at 40 % load, against 15 %
and 52 %), because the tree above the fine gates and the SRAM clocks ran free. Six coarse gates
at the root of the tree now stop each unit's branch while the unit is idle, and the SRAMs take
their clock from the gather's gate. The specification gives each gate's enable and the cycles
in which it must be closed. So that an idle ingress can be stopped, a seeking stream raises
``tready`` only once it has seen ``tvalid``, which adds one cycle to the tile.

Run ``gate-1`` is the layout of commit ``a717425`` (place to GDS with the project's flow), with
the power check on its extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-5``
     - ``gate-1``
     - Limit
   * - idle over sustained standard-cell power
     - 29.4 %
     - 4.4 %
     - 15 %
   * - partial over sustained standard-cell power
     - 57.9 %
     - 43.0 %
     - 52 %
   * - clock network at idle
     - 7.0 of 10.1 mW
     - 1.14 of 1.55 mW
     -
   * - flops behind clock gates
     -
     - 99.4 %
     - 92 %
   * - setup at the slow corner, flow's final report
     - -86.7 ps
     - -109.0 ps
     - 0
   * - setup at the slow corner, sign-off
     - -85.7 ps, 538 endpoints
     - -110.2 ps, 922 endpoints
     - 0
   * - output ports at the slow corner, sign-off
     - met
     - -47.4 ps, 72 of 335 ports
     - 0
   * - hold, functional mode, fast corner, sign-off
     - met
     - -11.8 ps, 27 endpoints
     - 0
   * - hold, shift mode, slow corner, sign-off
     - -26.8 ps, 32 endpoints
     - -63.3 ps, 38 endpoints
     - 0
   * - cycles a tile (bench run ``workload``)
     - 40,122
     - 40,123
     - 40,400

The sustained standard-cell power of ``gate-1`` is 35.5 mW, of which the clock takes 11.9 mW.
Setup got worse because the tree builder took each coarse gate as a leaf of the free tree and
built a second tree below it, and the fine gates below that add a third level. At the slow
corner the coarse gates are clocked at 250 to 330 ps and flops behind both levels at up to
690 ps. The worst path, ``s_grad_tuser[0]`` into the gradient ingress's ready register, counts
its input delay from a reference register clocked at 692 ps, while the ready register is
clocked at 555 ps.
The coarse gates want their
clock pins at the root and their enable registers clocked as early, which is work for the clock
tree script. The router left 4 metal spacing violations, as on ``route-5``, and global routing
ended with 15,602 tracks of overflow against 7,965.

The output ports of ``gate-1`` missed their budget because one slot-select register drove all
266 multiplexers at the pins (``u_out.front_q`` to ``m_out_tdata[205]``). The select is now
kept in nine copies of 30 bits each (commit ``ee01a95``). Its layout, ``gate-2``, reached GDS
but left 75 router violations, 32 of them M6 shorts in one crowded spot near (104, 250) um, and
the flow's extraction refused it, so its timing rests on sign-off's own extraction alone.
Power was not measured again on ``gate-2``. The hold misses in both modes and the setup loss
come from the clock skew between the gate levels, which the clock tree script does not yet
balance.

Output-stage slots as two registers
-----------------------------------

The ``rtl`` check of the release run (``release-1.0``, commit ``ac00f74``), which compares the
routed netlist with the RTL register by register, ended in an error before it compared
anything::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The two slots of the output stage were one unpacked array, ``logic [265:0] slot_data [2]``,
with each entry written under its own gated clock, and the RTL reader took the array for a
memory (``$mem_v2``). The mutant check of the same run read the same cell and left its
survivors untried for equivalence. Commit ``6351f79`` makes the slots two registers,
``u_out.slot0_data_q`` and ``u_out.slot1_data_q``. Each is still clocked by its own gate
(``u_out.g_slot[k].u_slot_gate``) with the same fill enable, so the behaviour at the pins is
unchanged. Synthesis keeps them under these names (``u_out.slot0_data_q[0]$_DFF_P_`` and so
on).

The ``rtl`` check was run again on the new RTL with the routed netlist of ``release-1.0``,
which was built from the array, and passed every item but the pending row
``merapi_ofr:rtl``, which had nothing left to cover and was then removed. The bench,
coverage and mutant checks of the sign-off, the proof of the synthesized netlist and the
four-state reset check were run on commit ``6351f79``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``release-1.0`` (``ac00f74``)
     - ``6351f79``
   * - ``rtl``, outputs and SRAM inputs
     - error, ``$mem_v2``
     - 303 of 303 outputs and 3,649 of 3,649 SRAM inputs proved
   * - ``rtl``, registers
     - error, ``$mem_v2``
     - next states of 20,399 of 21,839 proved, clocks and resets of 21,827 of 21,827,
       0 differences in 64 random runs of 20,000 cycles (565 s)
   * - bench
     - 16 of 16 items
     - 16 of 16 items (147 s)
   * - cycles a tile (run ``workload``)
     - 40,123
     - 40,123
   * - lines and branches covered
     - 99.55 % (1,774 of 1,782) and 99.16 % (472 of 476)
     - 99.55 % (1,775 of 1,783) and 99.16 % (472 of 476)
   * - mutants caught, all modules and control logic
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20 (527 s)
   * - gating testbench, its five runs with no mutant on
     - pass
     - pass
   * - survivors tried for equivalence
     - no, ``$mem_v2``
     - yes, none proved (Coverage and mutant survivors, section Survivors)
   * - synthesized netlist against the RTL (``make equiv``)
     - equivalent
     - equivalent in 25 s on 3 threads, 335 outputs and 3,649 SRAM pins
   * - four-state reset (``make check-reset-x``)
     - did not compile
     - 0 of 407 samples unknown

Coverage counts one line more, the second slot's register. The 1,440 register bits left to
random runs in the ``rtl`` check are the lane and outlier products and sums, as before (see
Equivalence of the netlists with the RTL, section Register-by-register comparison with the
RTL). The 532 slot flops of the release netlist, still named ``slot_data`` there, are neither
among them nor among the registers found on one side only. The mutant draw is the one of the
release run, with survivors 21, 98 and 103. The four-state reset check also failed as it
should with the slot valid flags forced unknown (401 of 408 samples) and with a core reset of
1.5 ns (12 of 425).

Not run on this RTL: layout, and with it the crossings, the gate-level runs of the bench,
the proof of the routed netlist and timing. These need a routed layout of commit ``6351f79``.
