Equivalence of the netlists with the RTL
========================================

The equivalence check proves a netlist against a reference written from the RTL, with the 19
SRAMs compared at their pins. Against the RTL, registers are not paired one to one: the claim is
that every power-up of the netlist, after both resets held for 8 ticks of both clocks, behaves as some
power-up of the RTL at every output and every SRAM input pin. Crossings between ``clk`` and
``pclk`` and pulses on clocks and resets are not judged here. The make targets and the checker's
settings are given in Tools, section Notes.

Synthesized netlist
-------------------

The first proofs of the two-lane netlist (76,810 cells, 21,499 flops) got no answer, at 1,494 s
of 1,800 and, with unreset registers chosen after the reset, at 894 s of 900. The reference held
exactly one unknown value. ``ofr_gather`` read ``flag_rows[align_entry.third]``, a three-entry
array with a two-bit index, so index 3 read past the end. Simulation gives x there and synthesis
any value, and the checker demands that the netlist match every value of such an x. The index is
carried by the schedule pipeline, whose registers have no reset, so no relation could rule index 3
out. Both jobs then read an x of the reference as a value that may be anything, and the netlist
was proved in 24 s.

Commit ``deb8b0e`` gives the flag-row store a fourth row of zeros, so every read is in range.
The reference of that RTL holds no x, z or undriven net, the jobs again demand a match for every
value, and the target stops before the job if the reference ever holds one. That RTL was taken
through synthesis and the scripts of ``route-5`` to GDS (``route-flag``, four router violations as
on every layout of the first pass), and its synthesized netlist is proved in 27 s on 4 threads.

Routed netlist
--------------

The proof of the routed netlist of ``route-1`` passed in 24 s. That of ``route-5`` got no answer.
The checker found no relation between the registers within 596 s of 600, and left 28,742 compare
points undecided.

Four changes of the flow lie between the two layouts: clock gates over 48 flops split by place
before the tree, scan chains walked again by clock leaf after it, port buffers, and the regions
that hold the stream pin registers beside their pins. A version of the ``route-5`` netlist in which
each of the 427 gate copies was removed and its gated clock joined to that of its original gate,
and nothing else changed, was proved in 32 s. The copies are therefore the cause. Each of the 97
split gates stands once in the RTL and two to 24 times in the layout, so a register behind a copy
is clocked by a gate with no partner, and 17,732 of the 21,499 flops of ``route-5`` sit behind a
split gate. The chain order, the port buffers and the pin-register regions stay in the folded
netlist and are proved with it. Two settings of the checker that admit cloned gates or read gates
as enables, each in the one job, still got no answer and left 18,487 and 18,569 registers without
a partner.

The routed netlist is now proved in two jobs. The first proves the folded netlist against the RTL.
The second proves the folded netlist against the routed one register by register, where each gate
copy is paired with its original and must have the same clock, enable and test enable. The
checker then takes a copy to power up in the state of its original. The reset holds every clock
gate open, so each of the 427 copies leaves the reset at 1 as its original does, and every run
that the first job covers begins with that reset. The two jobs hold the same ports, and together
cover the routed netlist. A fault inside a copy is found by the second job alone, because the fold
drops the copies.

Register-by-register comparison with the RTL
--------------------------------------------

The sign-off also compares the final netlist with the RTL register by register, from matching
start states. On ``route-5`` 257 registers of the edge slices differ: all 48 bits of ``in_f``, 48
of ``in_east`` and 32 of ``in_grad`` in each lane, and bit 1 of ``in_has_east`` in lane 1, the one
bit of that word that is no constant. The other transport registers of the slices (``in_south``,
``in_wd``, ``in_wd_east``, ``in_wd_south``, ``in_has_south``) match.

Each slice input is selected in ``ofr_gather`` by one of three copies of the edge-pass select,
``edge_cycle_q[lane][copy]``, which all load ``edge_cycle_d``. In the synthesized and the routed
netlist ``in_f`` and ``in_east`` read copy 0, ``in_grad`` and ``in_has_east`` copy 2, and the
registers that match read copy 1, as the RTL writes them. With two lanes the select is one bit wide, so ``edge_cycle_q`` is
a two-dimensional array of single bits. Read with the sign-off's front end (Yosys with the slang
reader), the array becomes a memory of two three-bit words, one for each lane, and the write of
copy 0 sets the top bit. The netlist name ``edge_cycle_q[lane][c]`` then reads as bit c of that
word, which is copy 2 - c, so copies 0 and 2 are paired crosswise and copy 1 with itself. The
copies load the same value every cycle and pass themselves, but their readers are compared from
start states in which copies 0 and 2 differ.

The out-of-range read of ``flag_rows`` is not in these cones. Its value reaches the slices only
through ``in_wd``, ``in_wd_east`` and ``in_wd_south``, which match. ``route-flag`` fails the same
257 registers.

The copies of ``edge_cycle_q`` are therefore listed as moved registers (``[[retimed]]``) in the
sign-off configuration, so that no name pairs them. The equivalence proofs from reset cover the
same registers. With the entry the comparison of ``route-flag`` proves 20,045 of 21,545 registers,
the 257 among them, and leaves 1,500 bits of the lane and outlier products and sums to random
cycles as before, with no difference in 64 random runs of 20,000 cycles. ``route-5`` gives the
same with 20,041 proved. In both runs the only failure left is the pending row of the comparison,
which no longer has anything to cover.

.. list-table:: Register-by-register comparison with the RTL (``--only rtl``)
   :header-rows: 1

   * - Layout
     - RTL
     - Configuration
     - Registers that differ
     - Left to random cycles
     - Time
   * - ``route-5``
     - ``4cf9375``
     - as released
     - 257
     - 1,506
     - in the full run
   * - ``route-flag``
     - ``deb8b0e``
     - as released
     - 257
     - 1,502
     - 641 s
   * - ``route-5``
     - ``4cf9375``
     - ``edge_cycle_q`` listed
     - 0
     - 1,504
     - 532 s
   * - ``route-flag``
     - ``deb8b0e``
     - ``edge_cycle_q`` listed
     - 0
     - 1,500
     - 522 s

Proof runs
----------

All proofs ran with a budget of 600 s, on 4 threads except the last, on 3. The last is the
netlist of commit ``6351f79``, whose output-stage slots are two registers instead of an array,
and it compared 22,171 and 22,003 register bits.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Job
     - Result
     - Wall time
   * - synthesized (``route-5``)
     - ``4cf9375``, x read as any value
     - against the RTL
     - equivalent
     - 26 s
   * - routed (``route-5``)
     - ``4cf9375``, x read as any value
     - against the RTL, copies in place
     - no answer
     - 596 s
   * - routed (``route-5``)
     - ``4cf9375``, x read as any value
     - against the RTL, cloned gates admitted
     - no answer
     - 596 s
   * - routed (``route-5``)
     - ``4cf9375``, x read as any value
     - against the RTL, gates read as enables
     - no answer
     - 591 s
   * - routed (``route-5``), copies folded
     - ``4cf9375``, x read as any value
     - against the RTL
     - equivalent
     - 32 s
   * - routed (``route-5``)
     - none
     - against the folded netlist, register by register
     - equivalent
     - 3 s
   * - synthesized (``route-flag``)
     - ``deb8b0e``, every x must match
     - against the RTL
     - equivalent
     - 27 s
   * - routed (``route-flag``), copies folded
     - ``deb8b0e``, every x must match
     - against the RTL
     - equivalent
     - 31 s
   * - routed (``route-flag``)
     - none
     - against the folded netlist, register by register
     - equivalent
     - 3 s
   * - synthesized
     - ``6351f79``, every x must match
     - against the RTL
     - equivalent
     - 25 s

.. list-table:: What the passing runs of ``route-flag`` compared
   :header-rows: 1

   * - Job
     - Outputs
     - SRAM input pins
     - Register bits, reference and netlist
   * - synthesized against the RTL
     - 335
     - 3,649
     - 21,873 and 21,705
   * - folded against the RTL
     - 303 (``scan_out`` removed)
     - 3,649
     - 21,873 and 21,711
   * - routed against the folded netlist
     - 303
     - 3,649
     - 21,711 and 22,138

The counts include the clock gates (206 in the RTL and the folded netlist, 633 in the routed
one), and those of the layout also the six lockup latches of the scan chains.

Faults
------

Each target was run on a netlist with one change, with ``proof_final`` taken out of the pending
list. In the routed netlist of ``route-flag`` the enable of one copy of the transport-register
gate of lane 0's edge slice was moved to the enable of the slice's next stage gate. The first job passed, since the fold drops the
copy, and the second found the copy without a partner and named the 37 flops behind it as
different, so the target failed after 51 s. With the output buffer of ``m_out_tdata[5]`` made an inverter, the first
job found the difference at that output and the target failed after 90 s (both on 2 threads). The
synthesis target, run on the RTL of ``4cf9375``, stopped before the job on the x of the
``flag_rows`` read. Earlier, with an AND2 made an OR2 inside the datapath of the synthesized
netlist, the check ended with no answer after 534 s, which is no pass.

Unchecked
---------

The scan path is not compared, because ``scan_en`` and ``test_mode`` are held at 0. The scan shift
simulation covers it. The synthesized netlist still has ``scan_out`` tied to 0, as the RTL does,
and that is compared. The power-up of a gate copy is not shown by the second job, which takes it
from the original. The reset sets it, and the first job covers only runs that begin with the reset.
