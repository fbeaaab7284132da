Interface
=========

Merapi-OFR takes one tile of forward and backward flow and one tile of image gradients on two
AXI4-Stream inputs, and returns the smoothed interior of the tile with a confidence for each
pixel on an AXI4-Stream output. The core runs on ``clk`` and is configured over APB on
``pclk``. The two clocks are asynchronous.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_flow_tdata``
     - in
     - 256
     - ``clk``
     - eight flow pixels
   * - ``s_flow_tvalid``, ``s_flow_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``s_flow_tuser``
     - in
     - 9
     - ``clk``
     - bit 0 first beat of a tile, bits 8:1 tile number
   * - ``s_flow_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_grad_tdata``
     - in
     - 128
     - ``clk``
     - eight gradient pixels
   * - ``s_grad_tvalid``, ``s_grad_tlast``
     - in
     - 1
     - ``clk``
     -
   * - ``s_grad_tuser``
     - in
     - 9
     - ``clk``
     - as ``s_flow_tuser``
   * - ``s_grad_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_out_tdata``
     - out
     - 256
     - ``clk``
     - eight output pixels
   * - ``m_out_tvalid``, ``m_out_tlast``
     - out
     - 1
     - ``clk``
     -
   * - ``m_out_tuser``
     - out
     - 9
     - ``clk``
     - bit 0 first beat, bits 8:1 tile number of the input tile
   * - ``m_out_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - byte enables of a write
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - low in functional operation
   * - ``scan_in``
     - in
     - 32
     - tester
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - tester
     - chain outputs, low in the RTL

Every stream input is registered at the pin. Every output leaves from a register, except the
``m_out`` stream, which leaves from one of two registers through a multiplexer whose select is a
register. Each handshake output (``s_flow_tready``, ``s_grad_tready``, ``m_out_tvalid``,
``apb_pready``) is the AND of its register with the synchronised reset of its domain, so no
transfer completes while the logic behind the port is in reset.

Input timing
~~~~~~~~~~~~

The streams' inputs arrive at 45 % of the ``clk`` period, ``m_out_tready`` at 50 % and the APB
inputs at 40 % of ``pclk``. Each input therefore meets a register at the pin, or a cone of a
few gates that ends in at most 13 one-bit registers. No input reaches a clock-gate enable or a wide
fanout. The scan and test ports are timed against the tester's clock and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - First logic met
   * - ``s_flow_tdata``, ``s_flow_tlast``, ``s_flow_tuser[8:1]``
     - the pin registers of the flow ingress, behind the gate of its registered ready
   * - ``s_flow_tuser[0]``
     - its pin register, and an AND with ``s_flow_tvalid`` into the ready register
   * - ``s_flow_tvalid``
     - the pin valid register, the ready register, the two flags that mark the last beats of a
       tile (the beat count itself adds the accepted beat a cycle later), and the enable
       register of the ingress's coarse clock gate
   * - ``s_grad_*``
     - as the ``s_flow`` inputs of the same name, in the gradient ingress
   * - ``m_out_tready``
     - the slot pointer, its nine copies that select the slot at the pins, and the two slot
       valid flags of the output stage (an AND and an exclusive OR), and one register that tells
       the drain that the last beat has left
   * - ``apb_psel``
     - the launch, ready and error registers of the bridge, through two gates
   * - ``apb_paddr[11:2]``, ``apb_pwrite``, ``apb_pwdata``, ``apb_pstrb``
     - the request field registers, behind the gate of the registered launch
   * - ``apb_penable``, ``apb_paddr[1:0]``
     - nothing
   * - ``rst_n``, ``presetn``
     - the first flop of the domain's reset synchroniser, and the test-mode bypass

The output stage holds two beats in slots that take turns at the pins. ``m_out_tready``
moves the slot pointer and clears the slot just sent, and a beat is written only into a slot
that was empty before the edge, so the port never reaches the 266 bits of a slot. The stage
can send a beat in every cycle, and the drain delivers the seven beats of a row in eight
cycles. With ``m_out_tready`` high from one beat to another, a beat therefore leaves at most
eight cycles after the beat seven places before it in the same tile. The slot select is kept
in nine copies that each drive 30 bits, so the path to the pins needs no buffer tree.

Tile format
-----------

Pixels are signed two's complement in units of 1/8 pixel. Pixel 0 of a beat is in the low
bits.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Stream
     - Beats
     - Content
   * - ``s_flow``, forward
     - 0 to 511
     - beat 8 r + b holds pixels x = 8b to 8b + 7 of tile row r. A pixel is 32 bits: u in
       11:0, v in 23:12, matching cost (unsigned) in 31:24.
   * - ``s_flow``, backward
     - 512 to 1311
     - the 80 x 80 window whose origin is 8 pixels above and left of the tile. Beat
       512 + 10 r + m holds window pixels 8m to 8m + 7 of window row r, with u and v as
       above. Bits 31:24 are ignored.
   * - ``s_grad``
     - 0 to 511
     - beat 8 r + b holds pixels x = 8b to 8b + 7 of row r. A pixel is 16 bits: Ix in 7:0,
       Iy in 15:8.
   * - ``m_out``
     - 0 to 391
     - beat 7 j + b holds pixels x = 8b + 4 to 8b + 11 of tile row j + 4. A pixel is 32
       bits: u in 11:0, v in 23:12, confidence in 31:24. The confidence is the pixel's data
       weight.

``tlast`` marks the last beat of a tile (1311, 511 and 391). ``tuser[0]`` marks the first
beat, and ``tuser[8:1]`` carries the tile number on every beat. The source increments the
tile number by one for each tile modulo 256 and gives both input streams the same number for
the same tile. ``m_out_tuser`` repeats the number of the input tile, so that a consumer can
see a dropped tile.

Stream operation
----------------

A tile is accepted on an input stream when it has exactly the stated number of beats, the
first with ``tuser[0]`` set, no other with ``tuser[0]`` set, the same tile number on every
beat, and ``tlast`` on the last beat only.

Each input stream starts in seek after a reset. While seeking it accepts and discards beats
until it receives a first beat, which it holds without accepting more. A seeking stream raises
``tready`` only once it has seen ``tvalid`` high, one or two cycles later, and lowers it in the
cycle after ``tvalid`` is low. When both streams
hold a first beat with the same tile number, the load begins and both streams deliver up to
one beat a cycle. When the numbers differ, the stream holding the older number discards its
first beat and seeks again, which is not a framing error. A number is older when the other
number minus it, modulo 256, lies between 1 and 127. When the two numbers differ by 128, the
flow stream's number is the older. A stream whose tile is complete holds ``tready`` low until
the other stream has completed too.

After the load the core computes the tile, and both inputs hold ``tready`` low up to and
including the edge at which the tile's last output beat is taken at the pins
(``m_out_tvalid``, ``m_out_tready`` and ``m_out_tlast`` high). Both then seek the next first
beat. There is no overlap between tiles, and the end of a tile does not wait for
``m_out_tready`` once its last beat has been taken.

``m_out`` sends 392 beats a tile. ``m_out_tvalid`` never falls before a beat is taken.
``m_out_tready`` may be held low for any time, and the core then stops in the drain, with no
beat lost or sent twice, the last one included.

Framing errors
~~~~~~~~~~~~~~

Each of the following ends the tile on that stream:

- a beat with ``tuser[0]`` set after the first beat. That beat is kept as the first beat of
  the next tile.
- ``tlast`` on any other than the last beat.
- the last beat without ``tlast``.
- a beat whose tile number differs from the first beat's.

The tile is then dropped without output, ``STATUS.FRAME_ERR`` is set, ``ERR_COUNT``
increments, and both streams seek. Errors on both streams that end the same tile count once.
The error is detected at the beat that ends the tile, so the other stream can be anywhere in
the same tile or at its end. A stream may accept up to two more beats after the one in error
before ``tready`` falls. They are discarded as beats of the seek, except a first beat, which is
held. A first beat with ``tlast`` set is held and paired as usual. The load then begins, and the
tile is dropped at that beat. How many cycles pass before a stream seeks again and before the
next load begins is not specified, after an error or otherwise.

Registers
---------

Registers are 32 bits wide and word aligned. A write honours ``apb_pstrb``. A write to ID,
ERR_COUNT, TILE_COUNT or CONFIG completes without PSLVERR and changes nothing. An access to an
offset that is not listed completes with PSLVERR, has no effect and reads 0. Bits outside a field
read 0. The table gives the registers of release 2.1 and later.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4F465202
     - 31:0 block and revision. Releases up to 2.0 read 0x4F465201.
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 COMMIT. Writing 1 requests a commit. Reads return the pending flag.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY (from the start of a load until the tile's last output beat is taken, or
       until the tile is dropped), bit 1
       COMMIT_PENDING, bit 2 FRAME_ERR (sticky, write 1 to clear)
   * - 0x00C
     - ERR_COUNT
     - RO
     - 0
     - 15:0 framing errors, saturating at 0xFFFF
   * - 0x010
     - TILE_COUNT
     - RO
     - 0
     - 31:0 tiles sent, wrapping
   * - 0x014
     - CONFIG
     - RO
     - 0x2 or 0x4
     - 3:0 LANES, the number of relaxation lanes: 2 in ``merapi_ofr``, 4 in ``merapi_ofr_x4``.
       From release 2.1 on.
   * - 0x020
     - SOR
     - RW
     - 0x8
     - 3:0 K, the over-relaxation factor is 1 + K/16
   * - 0x024
     - ALPHA
     - RW
     - 0x3
     - 7:0 alpha in units of 1/256
   * - 0x028
     - BETA
     - RW
     - 0x80
     - 23:0 beta in units of 1/64 pixel squared
   * - 0x02C
     - EDGE_THR
     - RW
     - 0x400
     - 24:0 flow-difference energy threshold in units of 1/64 pixel squared
   * - 0x040 to 0x04C
     - COST_TABLE0 to 3
     - RW
     - entry i = 255 - 16 i
     - word j holds entries 4j to 4j + 3, entry 4j + m in bits 8m + 7:8m
   * - 0x050 to 0x054
     - GRAD_TABLE0 to 1
     - RW
     - entry i = 15 - i
     - word j holds entries 8j to 8j + 7, entry 8j + m in bits 4m + 3:4m

A release 2.0 block reads ID as 0x4F465201 and has no CONFIG, so it answers an access to 0x014
with PSLVERR and read data 0, as any offset that is not listed. An access that begins within
eight ``pclk`` cycles of the end of a core reset can get the same answer from a block of release
2.1 or later (see APB transfers). Software must therefore identify the release by ID, and read
CONFIG only from a block whose ID is 0x4F465202.

SOR to GRAD_TABLE1 form the shadow set, which APB writes and reads. The core computes with an
active set that is not readable. Writing 1 to CTRL.COMMIT sets COMMIT_PENDING. In the cycle in
which the next tile's load begins, the active set is copied from the shadow set and
COMMIT_PENDING clears, so that tile and every later one use the new values. A table therefore
changes only between tiles. Writes to the shadow set during a tile change nothing in that
tile.

APB transfers
-------------

APB accesses cross to the core by a request and acknowledge handshake, so ``apb_pready``
rises some cycles after the access phase begins. With both clocks at their nominal periods an
access completes within 10 ``pclk`` cycles of its access phase: ``apb_pready`` is high at one
of the first ten rising edges of ``pclk`` after the setup phase. Either clock may run slower
than its nominal period, at any ratio to the other. The reset minimums stay in cycles of each
clock, and the bound of 10 ``pclk`` cycles then does not hold. ``pclk`` may stop while no
access is in progress. Accesses are served one at a time in order. An access that begins more
than eight ``pclk`` cycles after ``rst_n`` rises is served normally, and one that begins earlier
may still complete with PSLVERR and no effect.

Resets
------

Both resets are asynchronous inputs. Each is taken through a two-flop synchroniser in its own
domain, on assertion and release, and every register resets synchronously from the
synchroniser's output. The clocks must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``pclk`` cycles
     - The core and every register return to reset values. A tile in any phase is dropped.
       An output tile that was being sent ends without ``tlast``. Both input streams hold
       ``tready`` low during the reset and seek afterwards. APB accesses during the reset
       complete with PSLVERR and no effect.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Only the APB bridge resets. Registers, the active set and tiles in progress are
       unchanged. A write that the core had already received completes in the core.

In test mode (``test_mode`` high) each synchronised reset is replaced by its port.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Shadow register written during a tile
     - The tile uses the active set. The new value takes effect after a commit, at the next
       load.
   * - COMMIT written twice before a load
     - One copy at the next load, with the shadow values of that moment.
   * - COMMIT written while no tile is offered
     - Pending until a load begins.
   * - STATUS read during a core reset
     - PSLVERR, read data 0.
   * - APB access waiting for the core when ``rst_n`` is asserted
     - Completes with PSLVERR as soon as the bridge sees the reset. After the reset every
       register holds its reset value, so a write lost in the reset and one that landed just
       before it leave the same state.
   * - ``presetn`` during an access
     - The access is abandoned on the APB side. The core serves or ignores the request in
       flight, and the bridge issues nothing new until the core has acknowledged it.
   * - ``rst_n`` during the load
     - The tile is dropped, both streams seek the next first beat, and the next pair of first
       beats with equal numbers starts a load.
   * - ``rst_n`` during the drain
     - The output ends without ``tlast``. The tile is not counted.
   * - ``m_out_tready`` held low
     - The drain stops. Inputs hold ``tready`` low until the tile is sent.
   * - Framing error on one stream while the other is complete
     - The tile is dropped and both streams seek, so the complete stream discards to the
       next first beat.
   * - First beats of different tiles
     - The older one is discarded, the newer one waits.

Four-lane derivative
--------------------

The four-lane derivative (``merapi_ofr_x4``) has the ports, clocks, resets and their minimum
lengths, port budgets, tile format, stream behaviour, registers and concurrent-request outcomes
given here. Apart from the value of CONFIG, only the time that the core takes for a tile
differs. Both inputs therefore hold ``tready`` low for a shorter time between the end of a load
and the tile's last output beat, while the load and the drain run at the rates stated above. The bound on a tile is given in the design specification, section Four-lane derivative.

Up to release 2.0 the ID register reads 0x4F465201 in both builds and no register shows the lane
count, so software cannot tell the two apart. From release 2.1 on, both read ID as 0x4F465202,
and CONFIG.LANES reads 2 in the block and 4 in the derivative. The derivative has the same 32 scan
chains, but it has more flops, so its chains are longer. Its outline, pin positions, power and
timing views come from its own layout, not from the release 1.2 layout that the integration notes
describe.
