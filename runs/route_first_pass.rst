First pass through clock tree, routing and GDS
==============================================

The placed design was taken through the clock tree, global and detailed routing, fill and the
GDS five times (``make place cts route finish``, eight or six threads). Each layout was timed by
``scripts/check_route.tcl`` at the slow and fast corners with the flow's extracted parasitics,
and the first and the last by a full ``signoff run``. Setup figures below are the slow corner,
hold the fast corner, both from ``scripts/check_route.tcl`` unless the sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Change against the run before
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Logic cells
     - Router DRC
   * - ``route-1``
     - SRAM clocks fed from the tree after it is built, chains as stitched after placement
     - -205.6
     - -1.9
     - 103,999
     - 4
   * - ``route-2``
     - chains walked again by clock leaf after the tree, sink clusters of at most 24 flops and 30 um
     - -116.0
     - -6.4
     - 99,233
     - 4
   * - ``route-3``
     - clock gates over 48 flops split by place, ``pclk`` delayed to the ``clk`` mean
     - -221.5
     - -14.6
     - 100,890
     - 4
   * - ``place-3``
     - each SRAM's own registers held in an 8 um strip along its pin edge
     - global route failed
     -
     -
     -
   * - ``route-4``
     - strips dropped; scan ports keep their buffers when chains are walked again, inner nets give
       back port names
     - -158.4
     - +3.0
     - 99,981
     - 4
   * - ``route-5``
     - ports that meet logic get a buffer; repeaters of the old chain order removed
     - -86.7
     - +2.6
     - 98,577
     - 4

``route-1``
-----------

The tree builder put the SRAMs on a macro tree of their own, so their clock pins are held off the
clock before the tree is built and fed afterwards from the nearest free-running leaf through a
chain of buffers that is timed to clock each SRAM 70 ps ahead of its input registers at the fast
corner. The first version climbed a fixed three levels from the nearest leaf and clocked the SRAMs
up to 314 ps early, because the registers behind clock gates sit four levels deeper than the
free-running leaves. The SRAM read paths then needed 14,871 hold buffers.

The full sign-off of ``route-1`` passed placement, macros, grid, routing, antenna, IR drop,
DRC (the classes that stock blocks also break are not judged), LVS, equivalence with the
synthesized netlist, coverage and mutants. It failed or left open:

::

    fail setup/func/SS: -0.20113 ns (at least 0), u_gather.work_bank[1].group[1].flow_q[46]$_DFF_P_/QN
         to g_work[1].u_work_bank.u_macro/wd_in[118]; 191 of 46657 endpoints miss
    fail hold/shift/SS: -0.11171 ns (at least 0), u_apb.req_addr[0]$_DFF_P_/QN to
         u_regs.write_beta$_SDFF_PP0_/D; 89 of 46636 endpoints miss
    fail slew/func/SS: 356 pins over; worst _090299_/A 0.8707 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.10543 ns (at most 0.037035), u_out.m_out_tdata[125]$_DFF_P_/CLK
    fail slew/func/TT: 152.94 ps (at most 60), u_gather.work_bank[1].read_q[167]$_DFF_P_/CLK
    fail synchroniser/rst_n: logic ahead of u_regs.commit_write joins u_apb.req_addr[0] ... and 1230 more
    fail synth/test=min_reset: test mode: s_flow_tready 1 s_grad_tready 1 one edge after rst_n fell

The crossings and gate-level failures had one cause. Synthesis had merged the test bypass of the
core reset synchroniser into the logic behind it, so case analysis on ``test_mode`` no longer cut
``rst_n`` off. The bypass is now built from two kit cells in the synchroniser wrapper, kept through
synthesis and layout (RTL change, commit ``4cf9375``). On the next layout crossings passed and
the gate-level runs passed on the synthesized netlist. The shift-mode hold misses run from
``pclk`` registers to ``clk`` registers, whose trees differed by about 170 ps. In shift both
clocks come from one tester source, so the ``pclk`` tree is now delayed at its root to the mean
``clk`` arrival.

``route-2`` and ``route-3``
---------------------------

Chains had been stitched by place before the tree existed, so neighbours in a chain often sat on
different leaves, and hold repair padded the scan paths against the skew between leaves. Walking
each chain again by clock leaf after the tree cut the hold buffers at the tree from 11,713 to
4,593 and the logic cells by 4,800.

Splitting the large clock gates (97 gates, 427 copies) shortened the branches behind them and
the enable path of the output stage's gate from -116 to -90 ps, but the tree's own skew rose
from 62 to 103 ps. The setup figure of ``route-3`` is worse on the write-data paths of the
working banks, which vary by up to 100 ps from run to run (see below), so the split was kept.

``place-3``
-----------

On ``route-2`` the write-data register ``u_gather.work_bank[1].group[0].flow_q[37]`` stood at
x = 58 um, west of its bank (x = 71.6 to 105 um), whose pins face east. Its output ran round the
macro (66 fF, 558 ps of slew) to the inverter at the pin edge. Holding each SRAM's 7,027 own
registers in a strip along the pin edge moved that logic into the lane channel instead, and
global routing failed:

::

    [WARNING GRT-9012] 30% of the die asks for more than detailed routing can fill, up to 242% near (151.6, 150.5) um.
    [WARNING GRT-1285] 7838 nets must cross the edge of the area from (103.7, 0.0) to (151.6, 181.8) um,
        but at these settings the router counts 6237 tracks across it

The strips were dropped. The placement of these registers stays open.

``route-4``
-----------

The equivalence check of the clock-tree database of the first ``route-4`` found 28 registers and
three SRAM inputs that differed from the synthesized netlist, and loops through six scan outputs.
When the chains were walked again, the scan outputs had been moved off the output buffers that
placement had put on them, and buffer repair had left the name of a scan output on an inner net.
Written out, such a net reads as the port, which shorted a functional net with the port. The
stitching now keeps the port buffers, and a final step gives every port name back to the port's
own net. The clock-tree database then passed the equivalence check.

The remaining misses are in the lane channel, where the working banks' write data, the lane
results that go to all eight banks, and the output stage's clock-gate enable meet. Global routing
reports the channel as the only crowded area (M6 carries most of the overflow):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6             1045503        556576           53.24%             3 /  0 / 7379
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 136% near (101.5, 226.9) um.

Detailed routing closes each time with four M4 spacing violations, and its detours make the
setup figure of the channel's paths vary from run to run.

The sign-off of ``route-4`` found two ports that meet logic without a buffer (``presetn`` and
scan outputs moved by the new chain order) and a repeater of the old chain order left
undriven. Both were mended for ``route-5``.

``route-5``
-----------

``route-5`` is the layout of commit ``3e59487`` and the one that the README's figures come from.
Its whole sign-off (``signoff run`` with ``--record``, both modes, three corners, 67 minutes on
four threads) passed placement, grid, macros, routing, DRC, LVS, IR drop, power, parasitics,
corners, equivalence with the synthesized netlist, crossings, structure, the bench on RTL and on
both netlists, coverage, the SDC and the exceptions. It left open:

::

    fail setup/func/SS: -0.085717 ns (at least 0), m_out_tready to u_out.u_out_gate.u_icg_copy381/ENA;
         538 of 47084 endpoints miss
    fail hold/shift/SS: -0.02677 ns (at least 0), u_regs.ack_rdata[13]$_DFF_P_/QN to u_apb.prdata_reg[13]$_DFF_P_/D;
         32 of 47059 endpoints miss
    fail slew/func/SS: 289 pins over; worst _123354_/A1 0.6987 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[12], scan_out[5], scan_out[8]
    fail port_skew/func/SS/clk: 0.061842 ns (at most 0.037035), u_out.m_out_tdata[25]$_DFF_P_/CLK at 0.4985, mean 0.4366
    fail slew/func/TT: 84.259 ps (at most 60), u_grad_in.pin_data[15]$_DFF_P_/CLK; 52 of 21505 pins over
    fail port_hold: 2 ports are timed against a clock for setup, with hold cut: presetn, rst_n
    fail registers: 257 of 21540 registers' next states differ from the RTL: g_lane[0].u_lane.u_edge.in_east[0] ...

The shift constraints now bound the reset ports with a maximum delay of one shift period. A
partial sign-off of ``route-5`` with the new constraints (``--only constrained,sdc,exceptions``)
passed all three checks; no whole sign-off has been run with them.

The clock report of ``route-5`` (``make clock-report``, flow parasitics) gives a ``clk`` tree of
227 to 331 ps at the fast corner (436 to 558 ps at the slow one), SRAMs clocked 43.8 to 88.2 ps
ahead of their input registers at the fast corner (``g_work[0]`` under the 45 ps of the plan),
and a worst hold slack of 19.6 ps at the SRAM write-data pins at the fast corner. The scan shift
simulation of the routed netlist passed all 32 chains. The own checks on ``route-5`` gave 65.3 %
utilization of the L (against 62 %), 95.9 % of flops behind clock gates, 13.7 % SLVT cells, and
standard-cell power at idle and at 40 % load of 29.4 % and 57.9 % of sustained (against 15 % and
52 %; 23.4 % and 54.3 % on ``route-1``), where the clock network takes 7.0 of 10.1 mW at idle.
The proof of the routed netlist against the RTL (``make equiv-final``), which passed on
``route-1`` in 24 s, ended with no answer after 600 s on ``route-5``, with 18,555 registers
left without a partner; the cause was not found. Not done in this pass: a floorplan change
for the channel, and an ECO round on the routed database (the stage exists as ``make eco`` and
has not been run).
