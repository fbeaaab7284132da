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

- ``ofr_gather`` reads ``flag_rows`` with a two-bit index into three entries. The index comes from
  a modulo-three count and never reaches 3 after reset, but the read is out of range in unreset
  states, and the equivalence proof takes it as a free value.
- Six mutants survive the bench (21, 94, 97, 102, 106 and 107). Their effects and the tests tried
  are given in ``runs/coverage.rst``.
- Two lanes give 40,122 cycles a tile, against 25,000 stated for four lanes
  (``runs/lane_count.rst``).
