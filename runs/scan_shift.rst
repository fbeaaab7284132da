Scan shift simulation of the placed netlist
===========================================

The scan chains are built in layout, so they are checked on a netlist written from the layout
database. ``make scan-netlist`` writes the netlist from the placed DEF (``3_place.def``) with
OpenROAD, and ``make scan-sim`` traces and simulates it. The netlist is taken from
``SCAN_NETLIST``, so the same targets run on the routed netlist once it exists. The simulator
command comes from the make variable ``SIMULATOR``.

The trace walks each chain from ``scan_in[i]`` through buffers, inverters and lockup latches to
the next scan input, and fails when a chain ends on another chain's port, when a net has no scan
load or more than one, or when a scan flop is on no chain. Each ``SDFH`` flop has only ``QN``, so
the parity of a chain counts its flops together with the inverters that buffering put on the
scan nets.

The testbench holds ``test_mode`` and ``scan_en`` high and the resets high, drives ``clk`` and
``pclk`` from one 10 ns clock, and leaves every functional input unknown. Each chain gets its own
LFSR sequence for 1,392 cycles, the longest chain plus 720. Every scan output must show the
sequence, inverted where the parity is odd, once its traced length has passed, and the
``ce_in`` pin of every SRAM must stay low. The flops start unknown, so the first known bit at each scan output
also measures the chain length.

Results
-------

The placed design of the current build (``3_place.def``) has 21,499 scan flops and three lockup
latches in 32 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inversions
     - Parity
     - Measured length
     - Bits checked
     - Result
   * - 0, 2, 3
     - 672
     - 1 each
     - 708 to 714
     - even
     - 672
     - 721
     - pass
   * - 1, 4 to 26
     - 672
     - 0
     - 672 to 762
     - even
     - 672
     - 721
     - pass
   * - 27 to 31
     - 671
     - 0
     - 687 to 799
     - odd
     - 671
     - 722
     - pass

::

    scan trace: 21499 scan flops, 21502 elements on 32 chains of 671 to 672 flops
    scan shift: 1392 cycles at 10 ns, SRAM enabled in 0 of them
    scan shift: 32 passed, 0 failed

Writing the netlist took 2.4 s, and the trace, cell models, compilation and simulation together
took 3.6 s.

Self-test
---------

``make scan-sim-selftest`` swaps the scan inputs of the 301st flop of chains 7 and 8 in a copy of
the netlist, so each chain continues in the other's tail and every flop is still on a chain with
unchanged lengths. The trace of the copy must fail on both chains, and the simulation of the copy
against the chain table of the good netlist must fail on those two chains and no others. It took
6.1 s.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Trace
     - Simulation
   * - placed
     - 32 chains, pass
     - 32 passed, 0 failed
   * - copy with chains 7 and 8 swapped
     - ``chain 7: ends on scan_out[8]``, ``chain 8: ends on scan_out[7]``
     - chains 7 and 8 with 354 mismatches of 721 each, 30 passed, 2 failed

Not checked
-----------

The simulation has no delays, so the shift timing and the hold across the lockup latches are
left to timing analysis in the ``shift`` mode. Capture cycles with ``scan_en`` low are not
simulated. The kit has models of its RVT cells only, and the LVT and SLVT cells are simulated
with the RVT model of the same function. The routed netlist has not been run yet.
