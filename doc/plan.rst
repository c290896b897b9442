Implementation plan
===================

The design is an uplink soft-demapper and LLR compressor for a 64T64R O-RAN
radio unit at the Split 7.3 boundary. It takes beam-domain samples of one
100 MHz carrier (273 PRBs at 30 kHz) and sends compressed soft bits for eight
MIMO layers to the fronthaul framer. It is built in ASAP7 at 1.0 GHz as the
top ``demap_top`` with eight copies of one hardened partition,
``demap_layer``, one for each layer. The interface specification gives the
ports, registers and the exact arithmetic. This document explains how the
design meets them and derives its sizes, clocks and floorplan.

Rates
-----

A symbol of 273 PRBs has 3,276 elements. At 30 kHz a slot of 14 symbols
lasts 500 us, so a symbol lasts 35.7 us, or 35,714 cycles of ``clk``. The
carrier therefore needs one element every 10.9 cycles. Samples arrive one
beam a cycle, eight beams an element, so a layer combines one element every
8 cycles and has 27% of margin over the carrier rate.

At 256QAM an element gives eight LLRs, so the back end of each layer must
emit one LLR every cycle with no bubble at element, group, block or symbol
boundaries. We size every stage for that rate and count it at egress with
the bench's workload run (``FIGURE llr_per_kcycle``, goal at least 1000).

The egress port carries 128 bits a cycle. At the highest load (eight layers
of 256QAM with 4-bit codes) the layers produce 8 x 4 = 32 bits a cycle plus a
header and at most one padding word for every 96 data words, so egress is
busy about a quarter of the time.

Partition pipeline
------------------

One layer processes its samples in this order.

1. Input FIFO. Beats come over the top's broadcast. Each partition registers
   its inputs and writes every beat into its FIFO, so the top never waits for
   a partition. Its ready is registered and means room for at least 8 more
   beats, which covers the beats that the top can still have in flight when
   the ready falls. Dropped beats (disabled, after a reset, after a late
   ``bs_sos``) are not written, so a dropping partition holds its ready low
   only while the tail of a symbol that it took still fills its FIFO.
2. Combiner. One complex multiply-accumulate a cycle. The four 16x16 products
   are pipelined, the eight beams are summed, and the sum is rounded and
   saturated to 16 bits.
3. Weight tables (``u_wt0``, ``u_wt1``, ``u_wt2``). A group's record is five
   words, so a slot is 345 words and two slots take 690 of the 768 words.
   Word a of the linear table (345 x slot + 5 x group + word) is in SRAM
   a/256 at row a mod 256, so ``u_wt1`` holds words of both slots. The
   combiner copies each record into registers once, the next one fetched
   ahead, so it reads 5 words every 384 cycles. Weight writes wait in a
   16-word queue and use the cycles that reads leave free.
4. Symbol buffer (``u_sym``). Combined symbols are stored two to a word. A
   group is one side word (gain and modulation) and 24 words of symbols, so a
   block of four groups is 100 words and the 256-word ring holds two blocks
   with room to spare. A block is read only after it is written and its
   statistics are done, which is what lets its header go first.
5. Block statistics. The peak magnitude of the block's symbols, with each
   group's gain folded in, sets the block's starting step.
6. Demapper. One LLR a cycle by the piecewise-linear max-log form. The
   thresholds of each level are powers of two (2^14, 2^13, 2^12), so the
   demapper is an absolute value, a subtraction and a 16x12 multiply.
7. Quantizer. The adaptive loop, described below.
8. Packer. Codes of 2 to 4 bits go into 64-bit words behind the header word.
9. Output FIFO. Words leave against credits from the top's egress buffer.

The input FIFO, the config receiver, the threshold table, the weight write
queue with its credits and the weight SRAMs run on the free clock. The rest
of the layer is behind one clock gate, which closes when the layer is drained.

The quantizer loop
~~~~~~~~~~~~~~~~~~

The DU replays the quantizer's step state LLR by LLR, so the loop (step
register, threshold select, magnitude compare, step update) must close in one
cycle and cannot take a second stage. We take the compare out of the loop.
One stage before the loop, |LLR| is compared with every row of the threshold
table, which gives each row's level and its outer and inner flags. The loop
itself holds a one-hot step register, an AND-OR select of the flags of the
current row and a shift of the one-hot state by one place up or down. This is
cycle-exact with the plain form.

The select is a ``STEP_COUNT``-input AND-OR (two or three gate levels in
ASAP7), and the update is a 2:1 choice between the shifted vectors plus the
block-start load, so the loop is about eight gate levels, near 300 ps at the
slow corner against the 1,000 ps period. The remaining slack is kept for the
profile-3 ECO, which adds one history flop and a shift by two places.

The comparators scale with ``STEP_COUNT`` (seven 9-bit compares for each
row), which is why it is the sizing parameter.

Weight loading and slots
~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps two busy flags for each layer. A flag is set when the port
accepts a ``bs_sos`` naming the slot and cleared when the layer starts a
symbol naming the other slot. Because it is set at the port, a header that
arrives one cycle after the ``bs_sos`` already finds the slot busy. A disabled
layer clears both flags once drained, so loading it never holds the shared
weight stream.

Words accepted before a ``bs_sos`` must be in the table before that symbol's
first record is read. The top's weight path to a partition is never longer
than its beam path, and the partition's first fetch of a symbol waits until
the words that were queued when the ``bs_sos`` arrived have been written.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (functional), 10 ns (scan shift)
     - every stream interface, the register file, all eight partitions
   * - ``pclk``
     - 10 ns
     - APB slave and request register only

``clk`` and ``pclk`` are asynchronous. The only crossings are the APB
handshake (two-flop synchronizers on request and acknowledge, address and
data held in the request register while the request is high), the core-reset
flag into ``pclk`` and the two reset synchronizers. Every crossing is bounded
by a maximum delay of one ``clk`` period in the constraints, with no hold
check.

Clock gates are instances of ``clock_gate`` (the kit's ICG with its test
enable). There is one for each layer's datapath, one for each bank of the
threshold table in each partition and the top, and every gate is open while
its unit is in reset and in test mode.

Resets
~~~~~~

The core reset is synchronized once at the top (``reset_sync``) and reaches
every partition as a registered synchronous reset. The synchronized reset
also forces ``bs_ready`` and ``wl_ready`` low at once. ``presetn`` has its own
synchronizer in ``pclk``, and the synchronized core reset crosses into
``pclk`` through a ``sync_2ff``.

The minimum lengths follow from what each reset must clear. The core reset
must be seen by the APB side, which samples it through two ``pclk`` flops, so
it lasts at least three ``pclk`` cycles (30 ns) plus the ``clk``-side
synchronizer. We specify 50 ns and 50 ``clk`` cycles, which also covers the
two register stages to the partitions and every pipeline they clear.
``presetn`` must clear the request register and the two synchronizers in
``pclk``, so it lasts at least four ``pclk`` cycles.

Datapath and control registers reset synchronously, because the kit's scan
flops have no asynchronous reset. Only the ``reset_sync`` flops have one, and
in test mode they are bypassed from the port.

Port budgets
------------

The top's port budgets are the specification's: 400 ps on beam samples,
550 ps on weight load, 450 ps on egress and 5 ns on APB, each for every port
of the interface in both directions. Every top port has a register next to
its pin, so each budget leaves the register's setup or clock-to-output and a
short wire inside the top.

Every partition port is registered inside the partition. The spine stage
that drives a partition input, or takes a partition output, sits in the
spine next to the partition, at most about 100 um of wire away. We give the
top 600 ps of each cycle for that wire and its buffers and the partition the
remaining 400 ps, so the partition is constrained with 600 ps of input and
output delay.

Scan
----

Every flop but the reset synchronizers is a scan flop. Each partition has
four chains of about equal length, stitched by location after a first global
placement, and chain j of ``u_layerk`` is top chain 4k+j. The top's own flops
form three more chains, two on ``clk`` and one on ``pclk``, so the top has 35.
No chain mixes clocks or ends on a synchronizer's first stage. The kit's scan
flop has only an inverting output, so chains invert.

Floorplan of the partition
--------------------------

The partition is a rectangle of about 2.2:1 at 52% starting utilization
(standard cells after the scan swap plus the four SRAMs, over the core).
With 24,000 cells of about 0.14 um2 (3,360 um2) and four SRAMs of
16.72 x 42 um (2,809 um2) the core is 6,169 / 0.52 = 11,860 um2, or about
162 x 73 um. The first synthesis sets the real figure, which the
floorplan script derives from the netlist's area.

In its own frame (R0) the long south edge faces the top's spine and carries
every pin: beam samples, weight writes and config in the west third, clock,
reset and scan in the middle, egress and status in the east third. The SRAMs
stand upright along the north edge, with their M4 pins facing the logic that
uses them. The three weight SRAMs are at the west, two of them facing each
other across the combiner, the symbol SRAM sits in the middle, and the
demapper, quantizer and packer fill the east half towards the egress pins.
Pin channels of at least 8 um beside every SRAM leave room for the hold
buffers on its inputs.

Routing uses M1 to M6. One horizontal M6 band in every three is kept free of
the partition's wires and straps, so that a third of M6 stays open for the
top's buses over the partition rows. The partition's abstract shows M6
obstructions only over the other bands. Supply pins are the partition's M6
straps.

Floorplan of the top
--------------------

The top has two rows of four partitions around a horizontal spine that holds
the top's own logic (about 12,000 cells). The north row is placed R0 and the
south row MX, so every pin edge faces the spine. Plain channels between
partitions are no wider than 12 um. Beam samples and weight load enter at the
west end of the spine, egress leaves at the east end, and APB, clocks, resets
and test pins are on the south edge, the clock at its middle. Four partitions
of 162 um and three channels of 12 um make a row of about 684 um, so the die
is about 690 x 170 um.

Signals use M1 to M7. M7 runs vertically in ASAP7, so it serves only drops
and the south pins. The egress words of each row run east on the free M6
bands over that row: four partitions of 67 wires each (64 data bits, first,
last and valid) need 268 tracks of the about 385 that a row's free bands
offer. The spine keeps the broadcast (about 45 wires), the weight bus (74
wires plus one valid and one credit for each partition), the config bus and
the status wires, and its height is set from that count once the top's
routing is known. Register stages sit every 300 um or so of spine wire.

Power
-----

The static IR-drop budget of 3% for each rail is shared as 1% inside a
partition and 2% at the top, since their drops add. Each SRAM is counted at
2.5 mW at full access. The top's grid runs on M7 and above, drops to the
partitions' M6 straps through V6, and is fed at an assumed bump array that
the integration notes state.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - SRAMs
     - Sign-off limit (cells)
   * - ``demap_layer``
     - 24,000
     - 4
     - 48,000
   * - ``demap_top``
     - 12,000 of its own, 204,000 in all
     - 32 in the partitions
     - 24,000

``STEP_COUNT`` (12 to 24) is set after the first synthesis to bring the
partition nearest 24,000 cells. The SRAM Liberty is typical-only, so timing
derates it by 10%, and every figure that rests on it is an estimate.
