Equivalence of the netlists with the RTL
========================================

The equivalence check proves a netlist against a reference written from the RTL, with the 19
SRAMs compared at their pins. Registers are not paired one to one: the claim is that every
power-up of the netlist, after both resets held for 8 ticks of both clocks, behaves as some
power-up of the RTL at every output and every SRAM input pin. Crossings between ``clk`` and
``pclk`` and pulses on clocks and resets are not judged here. The make targets and the checker's
settings are given in Tools, section Notes.

Cause
-----

The synthesized two-lane netlist (76,810 cells, 21,499 flops) got no answer. The checker used up
its budget at 1,494 s of 1,800 without finding a relation between the registers of the two
designs, and listed reference register bits without a partner in the netlist. These are 168 bits
that synthesis dropped because nothing reads them or they are constant, such as unread fields of
the schedule pipeline in ``ofr_gather``, constant bits of the anchor word and the bound in
``ofr_outlier``, and the unused top byte of the backward words. A second run that let the unreset registers be chosen after the
reset also got no answer, at 894 s of 900.

The cause was elsewhere. The reference holds exactly one unknown value: ``ofr_gather`` reads
``flag_rows[align_entry.third]``, a three-entry array with a two-bit index, so index 3 reads past
the end. Simulation gives x there, and synthesis warns that the netlist may give any value. By
default the checker demands that the netlist match every value of such an x. The index is carried
by the schedule pipeline, whose registers have no reset, so no relation could rule index 3 out and
the search never closed.

Fix
---

Both jobs now read an x of the reference as a value that may be anything, which is what the
language and the synthesis give that read. The check stops before it runs if the reference holds
any other x, z or undriven net, so the setting cannot cover a new one unseen. With that change the
synthesized netlist is proved in 24 s on 4 threads, and the budget is set to 600 s.

The routed netlist is proved by a second target with ``scan_en`` and ``test_mode`` held at 0,
``scan_out`` removed from the reference and from the port list of a copy of the netlist, and tap
and filler cells dropped. It was developed on the netlist written from the placed database with
the scan chains stitched (``3_place``), and then run on the routed ``6_final.v`` of the same
synthesized netlist.

.. list-table:: Runs
   :header-rows: 1

   * - Netlist
     - Reading of the x
     - Threads
     - Result
     - Wall time
   * - synthesized
     - every value must match
     - 8
     - no answer
     - 1,494 s of 1,800
   * - synthesized
     - every value must match, unreset registers chosen after the reset
     - 4
     - no answer
     - 894 s of 900
   * - synthesized
     - any value
     - 4
     - equivalent
     - 24 s
   * - placed, scan stitched
     - any value
     - 4
     - equivalent
     - 26 s
   * - routed (``6_final.v``)
     - any value
     - 4
     - equivalent
     - 24 s

.. list-table:: What the passing runs compared
   :header-rows: 1

   * - Netlist
     - Outputs
     - SRAM input pins
     - Register bits, reference and netlist
   * - synthesized
     - 335
     - 3,649
     - 21,873 and 21,705
   * - routed
     - 303 (``scan_out`` removed)
     - 3,649
     - 21,873 and 21,711

Both counts include the 206 clock gates, and the routed one also the six lockup latches of the
scan chains.

Faults
------

Each target was run once on a netlist with one gate changed. In the synthesized netlist an AND2
inside the datapath was made an OR2, and the check ended with no answer after 534 s, which is no
pass. In the routed netlist the output buffer of ``m_out_tlast`` was made an inverter, and the
check found the difference at that output in 229 s, so the target failed.

Unchecked
---------

The scan path itself is not compared, because ``scan_en`` and ``test_mode`` are held at 0. The
scan shift simulation covers it. The netlist of synthesis still has ``scan_out`` tied to 0, as the
RTL does, and that is compared. The out-of-range read of ``flag_rows`` stays in the RTL. Keeping
the index in range there would let both jobs demand a match for every value again.
