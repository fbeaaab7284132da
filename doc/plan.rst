Merapi-OFR design specification
===============================

Merapi-OFR refines dense optical flow. It takes one 64 x 64 tile of forward flow, the
backward flow of an 80 x 80 window around it and the tile's image gradients, rejects
outliers by a forward-backward check, smooths the flow by weighted red-black successive
over-relaxation (SOR), and returns the 56 x 56 interior of the tile with a confidence for
each pixel. The core runs at 1.35 GHz (740.7 ps) on ``clk``. Configuration arrives over APB
on its own 200 MHz ``pclk``. The block is one flat level, ``merapi_ofr``, in ASAP7, with 19
single-port SRAMs. Ports, tile format, registers and the outcome of concurrent requests are
given in the interface description.

Function
--------

A tile passes through five phases, with no overlap between tiles:

#. Load. Both input streams are written into the memories, one beat a cycle each.
#. Check. Each forward pixel gets a data weight from the forward-backward check.
#. Smoothing. Three outer iterations, each an edge pass that sets the link weights between
   neighbours, followed by five inner SOR iterations.
#. Drain. Rows 4 to 59, columns 4 to 59 are sent with the data weight as confidence.

Flow values are signed 12-bit numbers in units of 1/8 pixel. All arithmetic is on integers,
``>>>`` is an arithmetic shift (floor), and the reference model in ``model/`` computes exactly
what follows.

Check
~~~~~

The target of forward pixel (x, y) with flow (u, v), in window coordinates of 1/8 pixel, is
WX = 8 (x + 8) + u and WY = 8 (y + 8) + v. With fx = WX >>> 3, ax = WX mod 8 and fy, ay
likewise, the target leaves the window where fx < 0, fx > 79, or fx = 79 with ax > 0, and the
same for y. Such a pixel gets data weight 0 and no tap is read.

Otherwise the backward flow is sampled bilinearly from the four taps (fx, fy), (fx + 1, fy),
(fx, fy + 1) and (fx + 1, fy + 1) with weights (8 - ax)(8 - ay), ax (8 - ay), (8 - ax) ay and
ax ay, which add up to 64. A tap of weight 0 is not read. The weighted sums su and sv (at most
2^17 in magnitude) give the sample bu = su >>> 6, bv = sv >>> 6. With the round-trip error
eu = u + bu, ev = v + bv, the pixel is rejected where

    256 (eu^2 + ev^2) > ALPHA (u^2 + v^2 + bu^2 + bv^2) + 256 BETA

with ALPHA (8 bits, alpha in units of 1/256) and BETA (24 bits) from the registers. The
squares need 14 x 14 products and the comparison 35 bits. The data weight wd is 0 for a
rejected pixel and otherwise COST_TABLE[cost >>> 4], an 8-bit entry.

Edge pass
~~~~~~~~~

Each pixel holds an east weight wE (link to (x + 1, y)) and a south weight wS (link to
(x, y + 1)), four bits each. An edge pass computes both from the current flow. For the east
link, the flow-difference energy is (uE - u)^2 + (vE - v)^2 (13-bit differences, 25-bit
energy). The link is cut (weight 0) where the energy exceeds EDGE_THR and both pixels have a
non-zero data weight. Otherwise wE = ``GRAD_TABLE[min(|Ix|, 127) >> 3]``, a 4-bit entry indexed by
the gradient at the pixel. The south link uses the south neighbour and Iy. A link that leaves
the tile has weight 0. Because a link to a pixel with data weight 0 is never cut, a rejected
pixel takes its neighbours' flow.

SOR update
~~~~~~~~~~

For pixel p with flow f, anchor a (the forward flow as loaded), data weight wd and link
weights wN, wS, wW, wE (wN is the north neighbour's wS and wW the west neighbour's wE):

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Definition
     - Width
   * - den
     - wd + wN + wS + wW + wE
     - 9 bits, 0 to 315
   * - r
     - floor(2^20 / den), from a 315-entry table
     - 21 bits
   * - n_i
     - (w_i r) >> 3 for the data weight and each link
     - 18 bits unsigned
   * - diff_i
     - a - f for the data term, f_q - f for each neighbour
     - 13 bits signed
   * - q_i
     - (n_i diff_i) >>> 13, from 18 x 13 products
     - 18 bits signed, 4 fraction bits
   * - s
     - q_d + q_N + q_S + q_W + q_E
     - 20 bits signed, 4 fraction bits
   * - t
     - (16 + K) s
     - 25 bits signed, 8 fraction bits
   * - delta
     - t / 256 rounded half away from zero
     - 17 bits signed
   * - f'
     - f + delta saturated to -2048 to 2047
     - 12 bits

u and v are updated alike with the same weights. A pixel with den = 0 keeps its value.
Because the update is a weighted sum of differences to the pixel's own value, a uniform tile
comes back unchanged at any width. The over-relaxation factor is 1 + K/16. Red pixels
(x + y even) are updated first from the current values, then black pixels from the new red
values, which makes one inner iteration.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 36 28

   * - Group
     - Macro
     - Count
     - Word
     - Bank and address
   * - working
     - ``fakeram7_64x256``
     - 8
     - eight pixels of colour c from row y, slot s at x = 16k + 2s + ((y + c) mod 2):
       u 11:0, v 23:12, wE 27:24, wS 31:28 of each 32-bit slot
     - bank 4c + (y mod 4), address 4 (y div 4) + k
   * - anchor
     - ``fakeram_256x128``
     - 4
     - four pixels of colour c with x in 8b to 8b + 7: u, v, and the cost (after the load)
       or the data weight (after the check) in 31:24
     - bank (y + c) mod 4, address 16 (y div 4) + 8c + b
   * - gradient
     - ``fakeram_256x128``
     - 2
     - eight consecutive pixels, Ix 7:0, Iy 15:8 of each 16-bit slot
     - bank y mod 2, address 8 (y div 2) + b
   * - backward
     - ``fakeram_256x128``
     - 5
     - five consecutive window pixels, u 11:0, v 23:12 of each 24-bit slot
     - bank (r + 2w) mod 5, address 16 (r div 5) + w

Colour c is 0 (red) where x + y is even. With these maps a forward beat writes its red and
black anchor words into different banks, a backward row's sixteen words rotate over all five
banks, and the four taps of any bilinear sample fall in four different backward banks. The
macros have no write mask, so every write is a whole word: the load pairs two forward beats
into one working word of each colour. Each macro sits behind a wrapper (``ofr_sram_64x256``,
``ofr_sram_256x128``). The kit's model of ``fakeram7_64x256`` is an empty stub and that of
``fakeram_256x128`` ORs writes, so the project simulates both with its own models in
``sim/``. The Liberty view of these macros is one typical view, so timing and power that rest
on it are estimates.

All memory ports are registered in the gather (``ofr_gather``). A unit presents a request in
cycle t, the gather's bank input register drives the macro in cycle t + 1, and the read data
is in the gather's bank output register in cycle t + 3. The sequencer decides which unit owns
each bank in each phase:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Owner
   * - load
     - flow ingress: working, anchor and backward banks. Gradient ingress: gradient banks.
   * - check
     - outlier check: anchor and backward banks
   * - edge, SOR
     - gather: working, anchor and gradient banks
   * - drain
     - output: working and anchor banks

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``ofr_flow_in``, ``ofr_grad_in``
     - pin registers, seek and framing, load writes, the 8-to-5 pixel gearbox for backward
       flow
   * - ``ofr_outlier``
     - the check, one pixel a cycle
   * - ``ofr_gather``
     - bank registers and ownership, the edge and SOR read schedule, neighbour alignment,
       write-back
   * - ``ofr_lane``, ``ofr_edge_slice``
     - the SOR update, one pixel a cycle a lane, and the edge weights, two pixels a cycle a
       lane
   * - ``ofr_seq``
     - phases, tile pairing, row and word counters, clock-gate enables
   * - ``ofr_out``
     - the drain and the output skid buffer
   * - ``ofr_apb``, ``ofr_regs``
     - APB bridge on ``pclk``, registers on ``clk``
   * - ``ofr_clock_gate``, ``ofr_sync``, ``ofr_reset_sync``
     - wrappers of the clock gate and of the synchronisers

Lane pipeline
-------------

A lane is a slice of the eight-pixel working word. Lane l updates slots l, l + LANES and so
on, so a word takes 8 / LANES cycles. LANES is 2 or 4, the divisors of eight in the accepted
range. It is 2, the count whose first synthesis came nearest the planned 80,000 cells (77,093
cells against 106,330 at four lanes). A second build with four lanes is described under
Four-lane derivative.

The lane latency counts from the edge at which a working bank samples a word's read address
to the edge at which it samples that word's write. The path is the bank's output register,
the transport register at the lane (which also aligns the neighbours), C compute stages, and
the return register at the bank (which also packs the word). The last slot of a word follows
the first by 8 / LANES - 1 cycles, so the write comes 3 + C + 8 / LANES cycles after the read.

Black row y reads red row y + 1 three row slots after red row y + 1 was read (see Tile
schedule), so a word's write-back must reach its bank before then. Four lanes have the shorter
row slot and set the bound of 16 cycles (``MAX_LANE_LATENCY``), whose margin is derived under
Four-lane derivative. With C = 9 the block's two lanes take 16 cycles. The compute stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - den
   * - 2
     - reciprocal table
   * - 3
     - normalized weights (8 x 21 products), thirteen-bit differences
   * - 4
     - 18 x 13 products, split at bit 7 of the difference into two partial products
   * - 5
     - partial products joined and truncated to four fraction bits
   * - 6
     - five-term sum s
   * - 7
     - over-relaxation (16 + K) s
   * - 8
     - rounding and the add of f
   * - 9
     - saturation

The edge slice of each lane takes two pixels a cycle in three stages: the differences and the
table weight, the 12 x 12 squares of the difference magnitudes, and the comparison of the
energy with the threshold.

Every stage register loads only when the stage before it holds a valid slot, through a clock
gate enabled by that stage's valid bit, so an idle lane does not toggle.

Tile schedule
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - Two lanes
     - Four lanes
     - Rule
   * - load
     - 1,314
     - 1,314
     - one flow beat a cycle
   * - check
     - 4,118
     - 4,118
     - one pixel a cycle
   * - edge pass, each of three
     - 1,078
     - 547
     - one row in 16 or 8 cycles
   * - five inner iterations, each of three
     - 10,332
     - 5,174
     - 2,048 or 1,024 cycles each, one wavefront
   * - drain
     - 454
     - 454
     - eight cycles a row
   * - tile, first input beat to last output beat
     - 40,118
     - 23,055
     -

The figures were measured in RTL simulation (bench runs ``straddle`` and ``workload``, and
the unit testbenches for the phases). Two lanes are built, so a tile takes 40,118 cycles.
The requirement of 25,000 cycles is stated for four lanes, and the sweep share scales
inversely with the lane count, which gives about 40,400 cycles at two lanes. At 1.35 GHz two
lanes deliver about 105 Mpx/s, which misses the 155 Mpx/s of the scope. Four lanes meet both
figures but exceed the planned size (see the lane-count record in runs).

Within a half-sweep the lanes walk the words of a row in order. Half-sweeps interleave by row:
red row y + 2, then black row y, then red row y + 3, and so on, and each inner iteration
follows the last in the same wavefront, so the five inner iterations of an outer iteration
take five periods of 64 row pairs plus a short tail. A row slot is 8 x 4 / LANES cycles. The
neighbour words are read one cycle before the word's own read, and every write-back lands in
the own-read cycle of a later word period, which no neighbour read uses, so reads and
write-backs never meet on a bank. The gather asserts one access per bank per cycle in every
phase, and that every write-back follows the read of its word by the designed latency.

An edge pass reads row y + 1 (working words of both colours and their data weights) and the
gradients of row y while it writes row y, so each row is read and written once. Only whether
a data weight is zero matters to the edge pass, so the gather keeps one flag a pixel for three
rows. The flag store has four rows, each of a red and a black half of 32 flags. Row y is held
in store row y mod 3, which the schedule gives with each edge-pass row, and is written four
flags of each colour at a time as the anchor words of row y arrive. An edge at (x, y) reads the
rows y mod 3 and (y + 1) mod 3. The fourth row is zero and never written, so that every value
of the two-bit row index reads a defined row.

The drain walks rows 4 to 59 in eight read slots a row. An output beat spans parts of two
neighbouring words, so the first slot of a row only reads ahead and each of the seven others
gives one beat. With ``m_out_tready`` held high the seven beats of a row therefore leave in
eight cycles. Read data returns three cycles after its slot into a buffer of four beats, and
from there into the two slots at the pins. A slot is read only when a buffer place is free for
its beat, counting every beat read and not yet moved to a pin slot, so the drain stops reading
once four beats are waiting or in flight, and never loses a beat however long ``m_out_tready``
stays low. ``m_out_tready`` itself reaches only the pin slots and one register that tells the
drain that the last beat has left. The drain phase ends at the second edge after the edge at
which the last beat of the tile is taken at the pins.

Clocks
------

``clk`` has one tree. Each SRAM clock pin is taken from the tree ahead of the register leaves,
aiming to clock the SRAM 50 ps before the registers that drive its inputs at the fast corner
(about twice that at the slow corner, where the SRAM's read data must still meet hold at the
gather's read registers; see Revision B). Hold at the SRAM inputs is then met mostly by skew, and
the register-to-SRAM paths at the slow corner give up that much setup. An SRAM must never be
clocked after its input registers. Where the tree offers no tap early enough within 100 um of
the clock pin, the SRAM leads by less, and hold at its inputs is met by hold buffers, which the
timing repair inserts. Hold at every SRAM input pin must be met at the fast corner in both modes.

The tree is built in these steps:

1. The SRAM clock pins are taken off the clock, and every clock gate with more than 48 flops
   is split into copies that share its clock, enable and test enable, one for each group of
   nearby flops. Synthesis gives one gate to each enable, up to 776 flops behind one gate,
   whose branch would otherwise need three levels of buffers after an early gate. A gate's port
   registers and its other flops go to separate copies. The scan-enable and test-enable trees
   are then built (see Scan), and built again after the clock tree, which moves clock gates.
2. The tree builder builds both trees with leaf clusters of at most 16 flops and 20 um, and
   aims at 30 ps of clock slew, half the limit, because routed leaves read up to twice its
   estimate.
3. Each SRAM clock pin is fed through a chain of buffers from the nearest leaf below the gate
   that drives it in the netlist, which is the gather's coarse gate. The chain climbs the tree
   no further than 100 um from the pin, because a longer stub would slow the registers on the
   tapped net, and is timed to clock the SRAM 50 ps ahead of its input registers at the fast
   corner where the tap allows it.
4. The ``pclk`` tree is delayed at its root to the mean arrival of the ``clk`` registers. In
   shift both clocks come from one tester source, and paths between the domains must then
   meet hold without padding.
5. Each scan chain is walked again with its flops grouped by clock leaf, and the leaves in the
   order of their clock arrival, latest first. A scan path then joins flops of one leaf almost
   everywhere, and where it changes leaf it runs from a later clock to an earlier one, so skew
   between leaves costs no hold padding in shift. Among the leaves that arrive within 10 ps of
   the latest one left, the next is the one that shares the deepest branch with the last, since
   the derates of the branches that two flops do not share eat into the skew that the order
   gains.
6. The stream budgets count from the mean clock arrival of the port registers: the registers
   next to the stream ports and the first and last flop of each scan chain, since ``scan_in``
   and ``scan_out`` are ports of ``clk`` in the functional mode too. The buffers below each gate
   copy that clocks mostly port registers, and then the copy, are placed at the middle of what
   they drive and join the group of the pin strip they land in, so that the legaliser keeps
   them beside their registers; so is the leaf buffer of each other port register. Each such
   copy, and then each port register, is moved to the tree net that brings the port registers
   closest to that mean. A move stays within the buffers below the same gate, and is kept only
   if it narrows the spread of all port registers and leaves at most 50 ps of clock slew at
   them and at the moved pin, as placement estimates it at the slow corner.
7. On the routed layout, after the ECO's repair, a chain end that stands more than 15 ps from
   that mean, on extracted wires at the slow corner, changes places with the nearest flop of its
   chain within 80 um that stands as near: the flop leaves its place, its neighbours are joined,
   and it becomes the chain's first or last flop. The latest-first order of step 5 leaves chain
   heads late and tails early, and the moves of step 6 reach only nets below the same gate. The
   touched scan nets are routed again and the repair runs once more for their hold.

Only the APB bridge runs on ``pclk``. A request crosses to ``clk`` by a four-phase request
and acknowledge handshake with two-flop synchronisers each way. Address, write data and
strobes are held stable while the request is high, and read data and the error flag while the
acknowledge is high, so they cross as held data.

Clock gating
~~~~~~~~~~~~

Clock gates form two levels. A coarse gate for each unit sits at the root of the ``clk`` tree,
and the unit's fine gates lie below it. Every gate is an ``ofr_clock_gate`` around
``ICGx1_ASAP7_75t_R``. The wrapper ORs the enable with the domain's reset, so every gate is open
while its domain is in reset, and its test enable is ``scan_en`` or ``test_mode``. Two gates
take no reset: the response gate of the register set (``u_regs.u_response_gate``) and the field
gate of the APB bridge (``u_apb.u_field_gate``). Their registers have no reset and must hold
still while the other domain may be sampling them. A gate is closed in a cycle when its enable
(the wrapper's ``en``) is low, so its clock has no rising edge at the end of that cycle.

The fine gates cover at least 92 % of the flops. Every enable inside a unit is a register that
the schedule sets one cycle ahead, and every lane has its own copy, so no combinational stall
or enable crosses the macro field. The pin registers and skid buffers of the streams are gated
by their own registered ready. The two slots of the output stage are separate registers
(``u_out.slot0_data_q`` and ``u_out.slot1_data_q``), each behind its own gate
(``u_out.g_slot[k].u_slot_gate``) whose enable is the slot's fill condition. That condition
comes from registers of the output stage alone.

.. list-table::
   :header-rows: 1
   :widths: 20 32 22 26

   * - Coarse gate
     - Clocks
     - Enable register
     - Open in a cycle when
   * - ``u_gate_flow_in``
     - ``ofr_flow_in``
     - ``flow_in_enable``
     - the flow ingress was busy after the previous edge
   * - ``u_gate_grad_in``
     - ``ofr_grad_in``
     - ``grad_in_enable``
     - the gradient ingress was busy after the previous edge
   * - ``u_gate_outlier``
     - ``ofr_outlier``
     - ``u_seq.outlier_enable``
     - the phase is check
   * - ``u_gate_gather``
     - ``ofr_gather`` and the 19 SRAMs
     - ``u_seq.gather_enable``
     - the phase is not seek, or was not seek in one of the four cycles before
   * - ``u_gate_lanes``
     - every ``ofr_lane`` with its ``ofr_edge_slice``
     - ``u_seq.lane_enable``
     - the phase is edge or SOR
   * - ``u_gate_out``
     - ``ofr_out``
     - ``u_seq.out_enable``
     - the phase is drain

The phase is the sequencer's register ``u_seq.phase`` in that cycle: seek 0, load 1, check 2,
edge 3, SOR 4 and drain 5. The sequencer sets its four enables from the next phase, so each is
high in exactly the cycles that the table gives. A cycle ends with the edge at which the phase
register takes its next value, so a phased unit still gets the edge at which its phase ends.
Every flag that a unit raises to end its phase (``check_done``, ``drain_done``) is a pulse of
one cycle that the sequencer reads at that edge, and the unit clears it at that same edge, so
no flag of the unit stands when it next runs. The enable registers reset to one, so every
coarse gate is open in reset and at the first edge after it. The gather's enable stays high for
four cycles of the seek phase because a bank write of a beat taken in the abort cycle reaches
its SRAM two cycles after the load phase ends. The gather's own ``u_gather.u_engine_gate`` is
enabled by the sequencer's ``engine_enable``, which is high exactly when the phase is edge or
SOR.

An ingress is busy after an edge when, from that edge on, it is loading or holds a first beat,
its ready is high, its pin or skid register holds a beat, or it issued a bank write or found a
framing error at that edge. The ingress computes this from its next state and the top registers
it, so the gate is open in every cycle in which the ingress is busy. From an idle state an
ingress can only be moved by ``tvalid`` or by the sequencer's ``seek``, which both hold their
value, so an edge that the closed gate withholds is taken one cycle later. While seeking, an
ingress raises ``tready`` only after it has seen ``tvalid``, so a beat offered to an idle
ingress is accepted no later than the third cycle of its ``tvalid``.

The sequencer, the register set (``ofr_regs``), the reset synchronisers and the enable
registers run on the free clock. The APB bridge runs on ``pclk`` and has no coarse gate. The
SRAMs take their clock from the gather's gate, so that they are stopped with the gather.

The testbench holds each gate to these rules, from the fourth ``clk`` cycle after ``rst_n``
rises, with ``scan_en`` and ``test_mode`` low. A gate is open in every cycle that its row of the
table above names. It is closed in every cycle given below, where its unit is idle. In a core
reset, every gate of the core except the response gate gives an edge at each edge from the
fourth at which ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate
     - Closed in every cycle in which
   * - ``u_gate_outlier``
     - the phase is not check
   * - ``u_gate_lanes``, ``u_gather.u_engine_gate``
     - the phase is neither edge nor SOR
   * - ``u_gate_out``
     - the phase is not drain
   * - ``u_gate_gather``
     - the phase is seek, and was seek in each of the four cycles before
   * - ``u_gate_flow_in``
     - the phase is check, edge, SOR or drain, or the phase is seek, ``s_flow_tvalid`` is low
       in this cycle and the three before, and the flow stream holds no first beat
   * - ``u_gate_grad_in``
     - as ``u_gate_flow_in``, with ``s_grad_tvalid`` and the gradient stream

A stream holds a first beat from the edge that accepts a beat with ``tuser[0]`` set in the
seek phase until the load begins or that beat is discarded as the older one. An ingress gate
is also open in every cycle in which its ``tready`` port is high or its stream holds a first
beat. At idle, with no tile in progress and both ``tvalid`` low, every coarse gate is closed.

The phase changes at fixed edges after the port events that cause it. The ingress writes a
beat at the edge after the pins take it, so the check begins at the second edge after the pins
take the last beat of the later stream, and both ingress gates are closed from then on. A
framing error ends the load at the third edge after the pins take the beat in error: the
ingress flags it, the sequencer raises ``abort``, and the load phase lasts through the abort
cycle. In the seek phase that follows, the open rule and the closed rule never meet, because a
seeking ingress raises ``tready`` only on ``tvalid`` and lowers it in the cycle after ``tvalid``
is low, and a stream that holds a first beat is never closed.

Resets
------

Each reset is taken through two plain flops in its own domain, on assertion and release, and
every other register resets synchronously from the second flop, where it needs a reset at all.
The design has no asynchronous clear, because ASAP7's scan flops have none and because a reset
that asserts asynchronously reaches running logic untimed. The clocks must run during reset.
In test mode the second flop is bypassed by the port. The bypass is built from two kit cells
(an inverter and an ``AO22``) that synthesis and layout keep as they are, so case analysis on
``test_mode`` cuts the port off in functional mode. Merged into the logic behind it, the port
reached every register of the core in the first routed netlist.

The minimum length of ``rst_n`` follows from what it must clear. Inside the core one edge of
the synchronised reset is enough, because every gate is open in reset, and the outlier check
registers its reset once more, so every register of the core is at its reset value after the
fourth rising edge of ``clk`` at which ``rst_n`` is low. At release the coarse gates are still
open at the first edge after the synchronised reset rises, which releases the outlier check's
own reset register even though its gate then stays closed until the next check.
The bridge sets the longer bound. It can raise a request for up to two ``pclk`` cycles after
the core reset begins, before its own synchroniser shows the reset, and the core must still be
in reset when that request arrives (two ``clk`` cycles of synchroniser and one of the
detector), or it would serve a stale request once the reset ends. This needs the synchronised
core reset low for about 12.2 ns, so ``rst_n`` low for about 13 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - Set by
   * - ``rst_n``
     - 3 ``pclk`` cycles and 8 ``clk`` cycles
     - a request raised by the bridge as the reset begins (about 13 ns)
   * - ``presetn``
     - 4 ``pclk`` cycles
     - synchroniser (2), bridge registers (1), margin (1)

With the nominal clocks the ``rst_n`` bound is 15 ns, about 21 ``clk`` cycles. The APB unit
testbench failed with ``rst_n`` held for 5.9 ns in every seed and for 10 ns in one of 30 seeds,
and passed all 30 seeds at 12 and 13 ns. It passed with ``presetn`` held for one ``pclk`` cycle.

A core reset alone drops the tile in progress, returns every register to its reset value, and
leaves both input streams seeking a first beat. An APB reset alone resets only the bridge.

Scan
----

Scan uses 32 chains whose lengths differ by at most one flop. Flops are swapped for scan flops
(``SDFH``) after the floorplan and stitched by placement after the first global placement. A
chain changes clock only through a lockup latch on the sending clock, and no chain ends on a
synchroniser's first stage. A chain that holds ``pclk`` flops begins and ends on ``clk``
flops, because the scan ports are timed against ``clk`` in functional mode. In shift, ``clk`` and ``pclk`` run at 100 MHz,
``scan_en`` and ``test_mode`` are high, every clock gate is open through its test enable, each
synchronised reset is replaced by its port, and the SRAM wrappers hold ``ce_in`` low. The test
enable is also high in capture, where ``test_mode`` stays high, so scan test covers no fault on
a clock gate's enable. These enables are covered only by the functional tests, in which the
gating testbench holds every gate to its rules.

``scan_en`` and the test enable run at 100 MHz, but their slew must still meet the 0.32 ns limit
at the slow corner. Both are distributed by a planned buffer tree: leaves of up to 32 sinks
within 50 um on ``BUFx6f``, branches of four on ``BUFx8``, and repeaters every 60 um. Its sinks
are found from the ports through buffers and inverters, and its cells are kept from later
repair. A leaf whose buffer the legaliser moves more than 10 um from its sinks is split in four.

Synthesis
---------

Synthesis maps the RTL at the slow corner with all three threshold voltages and keeps every
register under its own name. It times the stream budgets from the registers' clock, as sign-off
counts them from the registers' mean arrival, and leaves out the reset ports' paths to the
outputs, which pass only through the synchronisers' test-mode bypass that case analysis closes
in function. Its late derate is 1.10, 5 % over the constraints', because its estimate of the
layout leaves out the skew and derates of a propagated tree. Release 1.1's netlist was built
without these three settings: synthesis counted the output stage's budget from the clock's
source, found the clock 131 ps out of reach, and let every other path miss by as much (record
"Synthesis aim").

Floorplan
---------

The outline is an L: the bounding box less a north-east notch of 30 % of its width and 40 % of
its height, which is kept free of rows, cells, pins and wires on every layer for the stereo
engine's SRAM column. The L at 62 % utilization is the routed cell, tap and macro area
divided by 0.62, with fill and decap cells left out. Taps, the clock tree, scan and repair add
to the synthesized cells, so the floorplan script grows the synthesized area (scan flops at the
size of their scan twins) by the ratio of the routed standard-cell and tap area to the
synthesized area. The L keeps 88 % of its bounding box, and the box is capped at the outline
goal of 81,700 um2. Up to release 2.1 the ratio was release 1.1's, 1.221 (16,856 over
13,802 um2), the cap bound, and the box was 282.744 x 288.900 um (81,685 um2). Revision B
derives it again (see Revision B): in release 3.1, 1.161 gives a box of 279.180 x 288.900 um
(80,655 um2) and an L of 70,977 um2. The routed area then
has to stay within 61.5 % to 62.5 % of the L, which the scan and port hold padding decides
most (see Clocks). The height is set by the macro stacks, so the growth goes to the width. The aspect
ratio and the regions are derived by the floorplan script from the macro columns. Macros that
stand side by side are kept at least 0.072 um apart, the M4 spacing of wide metal, because
their obstructions reach their edges.

Each macro has its signal pins on M4 along its west edge, so macros are placed R0 or MY in
columns whose pin edges face a logic channel, back to back otherwise, on the placement grid and
flush with the core edge or at least 14 um from it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - working field
     - the four red banks in one column and the four black banks in another, pins facing one
       lane channel with the lanes and the gather, anchor banks beside the channel
   * - backward field
     - the five backward banks in facing columns with the outlier check between them, near
       the west pins
   * - gradients and control
     - gradient banks near the lane channel, APB bridge at the north pins of the west limb
   * - south edge
     - drain and skid buffer with the ``m_out`` pins; the output stage's registers, and those
       that ``m_out_tready`` reaches through the pop logic, in a band 35 um deep along the
       edge below the lane channel
   * - west edge
     - stream pin registers and ingress
   * - notch
     - empty

Pins: ``s_flow_*``, ``s_grad_*``, ``clk`` and ``rst_n`` on the west edge, with the ``s_grad_*``
pins at an even pitch over its southern 50 um, so that their registers and the clock leaves that
feed them fit in the pin strip beside them. ``m_out_*`` on the south edge. ``apb_*``, ``pclk``, ``presetn``, ``scan_*`` and ``test_mode`` on the north edge of
the west limb. Signals use M2 to M7. Logic channels are sized for at most 70 % cell density.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the supply pins. A
macro grid joins each SRAM's M4 supply pins. M8 and M9 are left to the chip grid, whose M8
straps, one for each net every 20 um, feed the block where they cross its M7 straps. The
static drop on each rail must stay within 3 % of the supply with every SRAM drawing 3 mW.

Four-lane derivative
--------------------

The derivative ``merapi_ofr_x4`` is this design built with four lanes, for the pixel rate of the
scope that two lanes miss. Its top module is still ``merapi_ofr``. Its ports, clocks, resets,
modes, pin sides, port budgets and SRAMs are those of the block, and the same constraint files
serve both. The two-lane block stays the design of record, and each build is signed off by its
own run.

Build
~~~~~

``LANES`` = 4 comes from a second package file, ``rtl/ofr_pkg_x4.sv``, which differs from
``rtl/ofr_pkg.sv`` in ``LANES`` alone. The derivative's file list names it in place of the
two-lane package, and every other RTL file is shared. ``BLOCK`` selects the build, and
``make x4-TARGET`` runs any target for the derivative (``make x4-layout``).

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Block
     - Derivative
   * - ``BLOCK``
     - ``merapi_ofr`` (the default)
     - ``merapi_ofr_x4``
   * - package
     - ``rtl/ofr_pkg.sv``
     - ``rtl/ofr_pkg_x4.sv``
   * - file list
     - ``design.json``
     - ``design_x4.json``
   * - build folder
     - ``build/``
     - ``build/x4/``
   * - flow settings
     - ``flow/config.mk``
     - ``flow/config_x4.mk``, which starts from the block's
   * - sign-off configuration
     - ``signoff/merapi_ofr.toml``
     - ``signoff/merapi_ofr_x4.toml``, which includes the locked
       ``signoff/merapi_ofr_x4.limits.toml``
   * - sign-off
     - ``make signoff``
     - ``make x4-signoff``

Throughput
~~~~~~~~~~

Tiles overlap by four pixels on each side, so each tile yields its 56 x 56 interior of 3,136
pixels, and a tile of N cycles at clock frequency f gives f x 3,136 / N pixels a second. The
derivative's goal is ``bench_tile_cycles`` at most 25,000 (the ``tile_cycles`` figure of bench
run ``workload``), about 169 Mpx/s at 1.35 GHz when the bound is just met. The four-lane column
of the tile schedule (23,055 cycles) comes from the lane-count trial on the RTL of commit
``3eeed53``. On the current RTL the derivative's bench run ``workload`` measures 23,056 cycles, about
184 Mpx/s (``runs/function_x4.rst``).

Lane latency
~~~~~~~~~~~~

At four lanes ``SLOTS_PER_LANE`` is 2, so a word takes two cycles. With the C = 9 compute stages
of ``LANE_STAGES`` the write-back of a word comes 3 + 9 + 2 = 14 cycles after its read, within
the 16 cycles of ``MAX_LANE_LATENCY``. The edge pass writes a word back 8 cycles after its read.
The gather derives both figures from its schedule taps and checks them against the bound at the
start of simulation.

A row slot takes eight cycles at four lanes. Black row y reads red row y + 1 as its south
neighbour three row slots (24 cycles) after the own read of the same red word, and neighbour
reads lead own reads by one cycle, so the two reads lie 23 cycles apart. A write-back at the
16-cycle bound therefore reaches its bank 7 cycles before black row y reads it, and the 14 cycles
of the RTL leave 9. At two lanes a row slot takes 16 cycles, and the bound leaves 31.

Outline
~~~~~~~

The L keeps the block's regions, with the notch at 30 % of the box's width and 40 % of its
height. The macro stacks set the height at 288.9 um, so the added cells widen the box. The two
added lanes with their edge slices synthesize to about 4,300 um2 (lane-count record), and release
1.2 grew its raw synthesized cell area by about 1.35 in layout, which gives about 5,800 um2 more
of placed cells. At 62 % of an L that keeps 88 % of its box this leads to the estimates below.
The flow derives the outline from the synthesized cell area (see Floorplan), and the block's
outline goal of 81,700 um2 must not cap the derivative's box. The derivative's outline joins its
limits as a goal on ``die_area_um2`` after its first routed layout.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Quantity
     - Block, release 1.2
     - Derivative, estimate
     - Derivative, runs ``x4-8`` and ``x4-17`` (release 2.0)
   * - box
     - 282.744 x 288.900 um
     - about 319 x 288.9 um
     - 312.174 x 288.900 um
   * - box area
     - 81,685 um2
     - about 92,200 um2
     - 90,187 um2
   * - L
     - 71,883 um2
     - about 81,100 um2
     - 79,365 um2
   * - utilization of the L (``check-utilization``, 61.5 % to 62.5 %)
     - 61.9 %
     - about 62 %
     - 62.1 %

Lane channel
~~~~~~~~~~~~

The working field's two bank columns face the lane channel, which holds the lanes and the
gather, as in the block. Four lanes double the operand and result buses between the gather and
the lanes to 1,760 bits, and these cross the channel. Each lane takes 398 bits (169 for the SOR
update and 229 for the edge slice, valid bits included) and returns 42. The utilization window
fixes the area, so the channel can take more room only from other regions inside the L.

Global routing takes a layer adjustment set per layer from the capacity that detailed routing
used on release 1.2, whose stock adjustment left 14,540 tracks of overflow: 0.40 on M2, 0.20 on
M3, 0.25 on M4, 0.10 on M5 and 0.15 on M6 and M7 (``flow/fastroute_x4.tcl``). Every run records its
global-route overflow with the hot spots named, and detailed routing must leave no violation and
no unrouted net.

Lane-count register change
--------------------------

This section describes release 2.1, which its own commit (ba8d64e) builds. Revision B folds the
register into the RTL and retires the change's patch, builds and targets.

Release 2.1 adds the read-only register CONFIG at 0x014, whose bits 3:0 give the lane count, and
raises ID to 0x4F465202 (interface description, section Registers). Up to release 2.0 both builds
read the same ID and no register shows the lane count, while a tile takes 40,123 cycles at two
lanes (bench run ``workload`` on the routed netlist of ``route-32``) and 23,056 at four (function
record of the derivative). A driver that plans the tile rate needs the lane count. The change is
made on each build's released routed database, and everything outside it stays as signed off.

Start and builds
~~~~~~~~~~~~~~~~

Release 2.0 is frozen. Its RTL, testbench, constraints and flow stay as they are, and
``make signoff`` and ``make x4-signoff`` still rebuild its two databases. A change's build first
makes its released build, then starts from that build's final database. ``config-`` before a
target runs it on the block's change, and ``x4-config-`` on the derivative's
(``make x4-config-views``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Block
     - Derivative
   * - ``BLOCK``
     - ``merapi_ofr_eco``
     - ``merapi_ofr_x4_eco``
   * - released build
     - ``merapi_ofr`` in ``build/``
     - ``merapi_ofr_x4`` in ``build/x4/``
   * - build folder
     - ``build/config/``
     - ``build/x4/config/``
   * - file list
     - ``eco/design.json``
     - ``eco/design_x4.json``
   * - sign-off configuration
     - ``signoff/merapi_ofr_eco.toml``, which includes the locked
       ``signoff/merapi_ofr_eco.limits.toml``
     - ``signoff/merapi_ofr_x4_eco.toml``, which includes the locked
       ``signoff/merapi_ofr_x4_eco.limits.toml``
   * - sign-off
     - ``make config-signoff``
     - ``make x4-config-signoff``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``config-synth``
     - resynthesis of the patched copy with the release's synthesis settings, the synthesized
       netlist of the change's sign-off
   * - ``config-equiv``
     - proof of that netlist against the patched RTL
   * - ``config-extent``
     - the released synthesized netlist against the resynthesized one, register by register (see
       Patch), and its self-test
   * - ``config-register-change``
     - the change on the released final database, its route and the comparison with the
       released layout
   * - ``config-equiv-final``
     - proof of the changed final netlist
   * - ``config-views``
     - the hand-off views of release 2.1, under the build's cell name

``make eco`` is the timing repair stage of the released flow and has no part in this change.

Patch
~~~~~

``eco/config_register.patch`` changes ``rtl/ofr_regs.sv`` and the top testbench. make applies it
to a copy of ``rtl/`` and ``tb/`` in the change's build folder, and the change's file list takes
the patched ``ofr_regs.sv`` from there. The checkout's ``rtl/`` and ``tb/`` stay as released.

In the register block only the capture of the acknowledge changes. ``ack_rdata`` takes a value
formed from ``read_value`` with the ID's new revision and, at 0x014, the lane count, and the
CONFIG hit joins the mapped set only in the term that ``ack_err`` captures. ``read_value``,
``write_value`` and ``mapped`` stay as released. ``write_value`` merges ``read_value`` into the
shadow registers under the byte strobes, so a new term there would change the next state of every
shadow register.

The testbench's register map gains CONFIG and the new ID. It reads ID and CONFIG after reset,
during a tile and in the first access served after each core and APB reset, writes CONFIG with
random data and reads it back unchanged, and keeps the PSLVERR test of the other 11 unmapped
offsets.

The changed cones are those of four registers at most. The new revision clears bit 0 of ID and
sets bit 1, and the lane count sets bit 1 or bit 2.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Register
     - Block
     - Derivative
   * - ``ack_err``
     - AND with "not CONFIG"
     - AND with "not CONFIG"
   * - ``ack_rdata[0]``
     - AND with "not a read of ID"
     - AND with "not a read of ID"
   * - ``ack_rdata[1]``
     - OR with the reads of ID and CONFIG
     - OR with the read of ID
   * - ``ack_rdata[2]``
     - as released
     - OR with the read of CONFIG

The resynthesized netlist is proved equal to the patched RTL. The extent proof compares the
released synthesized netlist with it register by register. They must differ exactly at the
registers of the table, and with those registers' D pins cut the rest must be proved equal. Its
self-test must fail with the other build's lane count and with ``ack_err`` left uncut.
Resynthesis renames gates, so the layout change finds the cones by their registers' names and not
from a netlist difference.

The new decode reads ``req_addr`` and ``req_write``, which come from the ``pclk`` domain and are
held stable by the bridge while the request is up (a qualified crossing). The changed paths are
therefore timed by the one-period maximum delay between the clocks, with no hold check in the
functional mode, like the existing decode. The change adds no register, crossing or scan flop.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The change (``flow/config_register.tcl``) opens the released final database and adds cells named
``u_config_*``. An address decode takes the QN outputs of the bridge's ``req_addr`` and
``req_write`` registers. ID (word 0) and CONFIG (word 5) share address bits 9 to 3 and a clear
bit 1, so one common term serves the read of ID, the read of CONFIG and the miss of CONFIG. One
gate at the D pin of each changed register then takes the released term and the new one. No
released cell is removed, replaced, resized or moved.

Each new cell is placed at the mean position of the cells that it connects and legalised with
every other instance locked. Filler cells are removed before and inserted again around the new
cells. The wires of the changed nets are removed, and the nets are routed again by an
incremental global route and the detailed router, which must leave no violation.

After the route, every endpoint's setup and hold slack and every ``clk`` register's clock arrival
are compared with the released layout in the same session, on exact extraction, in the func and
shift modes. Setup is repaired only where the worst slack falls below both the released figure
and the setup margin of the ECO stage (5 ps), and hold only where it falls below both the released
figure and zero. The repair keeps every released instance locked, so it can only add cells,
which count against the cells-added goal.

.. list-table:: Change on each released layout (comparison report of the change)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Block
     - Derivative
   * - cells added, filler cells not counted
     - 10
     - 11
   * - nets routed again
     - 27 (frozen check)
     - 26 (frozen check)
   * - worst setup slack, released and changed
     - +3.87 and +3.95 ps
     - +4.58 and +4.74 ps
   * - worst hold slack, released and changed
     - +10.14 and +10.14 ps
     - +7.59 and +7.46 ps
   * - endpoints
     - 48,256
     - 58,389
   * - largest change of clock arrival at a ``clk`` register
     - 1.06 ps (``ack_rdata[0]``)
     - 0.26 ps
   * - repair
     - none needed
     - none needed

At two lanes the setup slack at the changed registers' D pins fell by 24 to 56 ps and stays above
150 ps. These figures are the change's own timing. Each change's whole sign-off run gave the
release's sign-off figures: setup +4.8 ps and hold +9.1 ps at two lanes, +3.7 ps and +6.4 ps at
four (runs ``release-2.1-two-lane`` and ``release-2.1-x4``).

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table of each change's configuration starts from the released final DEF, which
the change copies as it starts, and keeps ports, pins, pin order, outline, clock tree and
placement. The netlist and logic are not kept, because CONFIG and the new ID join the D pins of
``ack_rdata`` and ``ack_err`` through new cells. The table lists no exception. No released cell
is replaced, resized or moved, and the frozen check does not compare filler cells, so the fillers
inserted again around the new cells need none. An exception must match a change, and one on
``FILLER_*`` fails the check.

Every limit of the build applies unchanged, because each change's locked limits are a copy of its
build's. The change adds these goals.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Goal
     - Block
     - Derivative
   * - kept items changed
     - none
     - none
     - none
   * - ``cells_added``
     - at most 100
     - 10
     - 11
   * - ``cells_removed``
     - no goal
     - 0
     - 0
   * - ``cells_resized``
     - recorded
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - recorded
     - 27
     - 26
   * - whole sign-off run
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, run ``release-2.1-two-lane``
     - ``SIGNOFF PASS``, run ``release-2.1-x4``

Both builds' figures come from a ``signoff run --only lock,frozen`` of their change.

Verification
~~~~~~~~~~~~

``make config-signoff`` rebuilds the released build, makes the change, runs the own checks on it
and then the whole sign-off run of the change's configuration. The own checks are those of a
build, less the placement and floorplan checks and the early sign-off, because the change has no
placement of its own. The extent proof, its self-test and the power report are added, and the scan
shift simulation runs on the changed netlist, whose chains are the released ones. The whole
sign-off run holds the patched testbench, coverage and mutants, the final netlist's equivalence
with the resynthesized netlist and with the patched RTL, and every limit of the build.

CI runs each change's resynthesis, its proof and the patched bench beside its build's layout, and
the change, the proof of its final netlist, the extent proof and the lock check after the build's
routing. With the change, ``make ci-all`` from a clean clone passed in 1,734 s, within the
30-minute aim.

Revision B
----------

Revision B is the next base-layer release of both builds. It folds the lane-count register into
the RTL, recovers the hold padding at its causes, places spare cells for metal-only changes, and
signs both builds off again. Release 2.1's commit (ba8d64e) still builds release 2.1.

RTL
~~~

CONFIG (0x014, read-only, bits 3:0 the lane count) and ID 0x4F465202 are ordinary registers of
``ofr_regs``. CONFIG joins the mapped set and the read data, so a write to it completes without
PSLVERR and changes nothing, as for ID. The top testbench is release 2.1's patched one, unchanged.
No other RTL changes. With area priced lower in the repairs, the derivative's placement met setup
with ideal clocks on the revision-B layouts (+17.3 ps on ``rb-10x4``, ``make x4-check-place``), so
the lanes were not retimed.

Hold padding
~~~~~~~~~~~~

Release 2.1 met hold with 10,767 hold buffers at two lanes (10.5 % of the cells) and 13,425 at
four (9.9 %). The split of both release databases (record Hold padding: split and recovery)
found these causes, largest first:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cause
     - Buffers, two / four lanes
     - Fix
   * - Padding added on placement and global-route estimates beyond what the extracted layout
       needs
     - 7,117 / 9,571
     - Hold is repaired once, on global-route parasitics; the repair after the clock tree is asked
       for setup alone. Hold repair takes the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
       which the flow barred with the other small cells. The margin is 5 ps at both lane counts.
   * - SRAM read data into the gather's read registers, short at the slow corner, where each
       SRAM's clock lead over those registers about doubles (73 ps fast, 139 ps slow)
     - 5,053 / 5,307
     - The SRAMs are clocked 50 ps ahead of their input registers at the fast corner, 5 ps over
       the plan's 45 ps, in place of 70 ps.
   * - Scan steps between leaves of different unit gates, whose flops share two to four tree
       cells
     - 928 / 1,169
     - Within the latest-first order, the next leaf is the one that shares the deepest branch
       (Clocks, step 5).
   * - Registers under different unit gates, about 64 / 78 ps of skew
     - 2,408 / 2,829
     - Not changed, because balancing the gated branches moves clock arrivals.

Only the SRAM change moves clock arrivals. The SRAM clock pins are 19 of about 22,000 ``clk``
sinks, so 20 ps later at each moves the sinks' mean arrival, from which sign-off counts
port-register skew and the input ports' hold, by under 0.02 ps, against a margin of 3.7 ps. The
input ports' hold constraints stay as specified.

Hold buffers must stay within 7 % of the cells in each build. ``make hold-report`` checks it on
the routed netlist in ``make signoff``, and its self-test fails at 8 %.

Spare cells
~~~~~~~~~~~

Both builds carry clusters of spare cells, so that a fault found after the base layers are made
can be mended in metal alone. A typical fix adds a decode term and a register bit anywhere in the
block, as the lane-count register change did (10 cells at two lanes, 11 at four). The decode
term compares a few address or state bits with an existing select: two NAND2 gates and a NOR2
gate form a four-input AND, and up to two inverters set the polarity of the bits compared. The
register bit takes a flip-flop, a hold multiplexer for its load enable made of an AOI22 and an
inverter, and an OAI22 that merges the bit into an existing read or result word. The flip-flop
has only a QN output, so one more inverter restores the polarity. One fix therefore uses three
to four inverters, two NAND2, one or two NOR2, the AOI22, the OAI22 and one flip-flop, and a
cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Inputs
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - tied low
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - tied high
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - tied low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - tied low
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - tied high
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - D tied low, clock from a clock gate
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - drive the inputs above

The second flip-flop serves a second bit or a retiming stage of the same fix. A cluster is 14
cells and 1.49 um2. Each gate input is tied to the level that does not decide the gate's output,
so a fix that uses fewer inputs than a gate has changes only the wires it needs. The flip-flops
have no scan input and no reset, and stay out of the scan chains. Each one's clock pin is joined,
before the clock tree is built, to the output of the clock gate of the nearest gated ``clk``
flop, so that the tree clocks it like its neighbours, because a flop with a tied clock is an
unclocked register. A fix that needs another enable moves the clock pin to another gate's
output. Spare gates and tie cells are dont_touch. The flip-flops stay free, since the tree
builder must reconnect their clock pins. Every spare cell and net is named
``spare_N_ROLE``, where N is the cluster.

The amount is about 1 % of the routed cells: 1,000 spare cells for the block and 1,360 for the
derivative. Every placement site must lie within 25 um of a whole cluster, where a site's
distance to a cluster is the distance from the site's centre to the centre of the cluster's
farthest cell. The clusters are placed by ``flow/spares.tcl`` after the detailed placement that
follows global placement, because only a legal placement gives exact free sites, and before the
placement's timing repair and the clock tree. They stand on a square grid over the rows of both
limbs. The pitch is the widest at which the clusters come to the amount, and at most
(25 - 2) x 1.414 = 32.5 um, since the corners of a square grid lie pitch / 1.414 from its points
and a cluster spreads over up to 2 um around its centre. A grid point on a macro moves to the
nearest row, and further clusters go wherever a stretch of sites is still out of reach. Each
cell takes the free site nearest its cluster's centre, and is fixed there. ``make check-place``
measures the reach on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity (runs ``rb-10``, ``rb-10x4``)
     - Block
     - Derivative
   * - clusters, on grid points and added for reach
     - 72 (70, 2)
     - 98 (93, 5)
   * - grid pitch
     - 32.5 um
     - 28.3 um
   * - spare cells
     - 1,008
     - 1,372

Routing
~~~~~~~

Global routing counts on each layer the share of tracks that detailed routing filled in its
fullest tiles without a violation (``scripts/route_capacity.py``, 99.9th percentile of 4.32 um
tiles): adjustments of 0.40 on M2, 0.20 on M3, 0.25 on M4, 0.10 on M5 and 0.15 on M6 and M7,
measured on the two-lane block's final layout of release 2.1 as on that of release 1.2. The
stock cut of a quarter on every layer left 14,540 tracks of overflow at two lanes while detailed
routing left no violation. Both builds set the adjustments for global routing alone
(``flow/route_layers.tcl``), since the placer reads adjustments set at the floorplan and then
spread the two-lane placement. Overflow must stay below 1,000 tracks in each build.

Outline
~~~~~~~

The outlines are kept while the routed layout uses 61.5 % to 62.5 % of the L. The derivative's
layout used 61.6 % of release 2.1's L (run ``rb-8x4``), so it keeps that width, 312.174 um
(``OUTLINE_WIDTH``). The block's used 61.2 % (``rb-8``), because the hold padding it lost
took about 500 um2, so its outline is derived again. That layout had 16,113 um2 of routed cells
and taps over 13,875 um2 synthesized (with scan flops at their twins' size), a growth of 1.161.
With 27,898 um2 of SRAM the L at 62 % is (13,875 x 1.161 + 27,898) / 0.62 = 70,990 um2. The
height stays 288.900 um, set by the macro stacks, and the L keeps 88 % of the box, so the width
is 70,990 / (0.88 x 288.900) = 279.234 um on the site grid, and the box 80,670 um2, within the
outline goal of 81,700 um2. Release 3.1's RTL synthesizes to 13,866 um2, which gives an L of
70,977 um2, a width of 279.180 um and a box of 80,655 um2. The pins keep release 2.1's order, layers and edges, and move along
the south and north edges with the width.

Timing closure
~~~~~~~~~~~~~~

Sign-off times the scan ports against the register nearest the sinks' mean clock arrival, as the
ECO does, yet read 9 and 13 ps less setup than the ECO's last round on the path from a scan input
to its chain head (``rb-10``, ``rb-12x4``). The ECO's repair therefore times the scan ports against
a budget 25 ps tighter than the specified 40 % (``flow/scan_port_guard.tcl``), and sign-off reads
the constraints as specified.

A unit's coarse clock gate stands at the root of the tree, while the registers that drive its
enable, among them the last stage of the core reset synchroniser, are clocked at leaves about
500 ps later at the slow corner, so the enable's setup hangs on little more than that difference.
On the derivative's layout u_gate_gather's enable missed by 0.9 ps after every repair round
(``rb-10x4``). The ECO gives the derivative's six coarse gates the SLVT flavour, with the same
footprint and pins, which asks about 23 ps less setup of the enable at the slow corner
(``flow/coarse_gates.tcl``), and its last rounds go on for any gain. The gate passes the clock a
little sooner, which moves every register below it, port registers included, by the same amount;
the port skew of the release run is measured from the mean of all sinks after the swap. Clocking
the reset synchroniser's last stage one net up the tree instead (``rb-11x4``) left the layout 35 ps
short and was dropped.

The first release run of the block (``release-B1-two-lane``) failed sign-off on port skew alone:
port registers stood up to 39.6 ps from the mean arrival of all ``clk`` sinks at the slow corner,
against 37 ps, with 22 of 1,021 over, all behind copies of the gradient ingress's pin gate (release
2.1: 33.3 ps). The balancing after the tree works on placement estimates and about the port
registers' own mean. The block's ECO now moves, on extracted wires, the clock pins of the gates and
registers that stand more than 25 ps from the sinks' mean on average to a net of the same tree
within 60 um (``flow/port_clock_eco.tcl``), as the derivative's has since release 2.0, and gives
the repair after the moves up to four rounds. On ``rb-14`` it moved two gate copies and the ready
register, and sign-off read 31.2 ps.

Release 3.1's four-lane layout failed port skew at 37.7 ps: one move, foreseen on placement estimates
at +24 ps from the mean, stood at +40 ps on the routed wires once two later moves loaded its parent
net. Since release 3.2 the derivative's ECO moves in up to three passes, each on the wires routed and
extracted after the one before. Its input paths into port registers clocked early of the mean are
tight as well (sign-off read -0.8 ps on ``s_flow_tuser[0]`` to ``u_flow_in.ready_q`` with the passes
alone), so a port register early of the mean whose inputs have under 10 ps of setup in the ECO is
clocked later, to no more than half the tolerance past the mean (record Release 3.2).

The derivative's first release run (``release-B1-x4``) passed sign-off, but ``make x4-clock-report``
found ``g_grad[1]`` clocked 4.5 ps after its input registers at the fast corner. No tree net within
100 um of its clock pin is early enough, so its chain hangs on a leaf. A tap 206 um off with the
chain's first buffer beside it (``rb-14x4``) put the SRAM 84 ps ahead, but the changed tree moved
four port registers in the ECO and left the input-port paths 15.5 ps short, and was not kept. The
miss stays open; sign-off's hold at the SRAM's inputs is met with hold buffers.

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Block
     - Derivative
   * - hold buffers
     - at most 7 % of the cells
     - at most 7 % of the cells
   * - spare cells
     - about 1 % of the cells
     - about 1 % of the cells
   * - placement sites farther than 25 um from a whole cluster
     - none
     - none
   * - global-route overflow
     - below 1,000 tracks
     - below 1,000 tracks
   * - routed cells, taps and macros over the L
     - 61.5 % to 62.5 %
     - 61.5 % to 62.5 %
   * - die box
     - 81,700 um2
     - 91,400 um2
   * - cycles a tile
     - 40,400
     - 25,000
   * - cells
     - 160,000
     - 212,000
