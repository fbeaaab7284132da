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

