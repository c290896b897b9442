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
One stage before the loop, ``|LLR|`` is compared with every row of the threshold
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
accepts a ``bs_sos`` naming the slot, early ones included, and cleared when
the layer starts a symbol naming the other slot. Because it is set at the
port, a header that arrives in the same cycle as the ``bs_sos`` or later
already finds the slot busy. Both flags also clear while the layer is idle:
the partition's ``drained`` output says that it holds no symbol and no block
word, the egress buffer of the layer is empty, and no taken ``bs_sos`` is in
the top's beam path or within the few cycles that the partition's status
takes to come back. Whether the layer is enabled does not matter, so a slot
that no pending symbol names is always free again, and a held header never
waits for a symbol that software may not offer yet.

Only a header that opens a packet with words to write is held. A packet of
one word, or one whose first group is above 68, writes nothing, so its header
is taken at once, busy or not, and the shared port goes straight on.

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
enable on ``test_mode``). There is one for each layer's datapath and one for
each bank of the threshold table in each partition and the top. Since
release 1.1 (see "Power") each partition also has one for each group of
registers that shares a load enable in the input FIFO, the weight queue, the
staged and combiner weight words, the symbol buffer, the output FIFO and the
packer (49 gates), one inside each SRAM wrapper, opened by the SRAM's
select, and the top has one for each word of the egress buffers (32 gates). A register behind one
of these gates keeps its own load enable, so it loads exactly as before in
every mode. Every gate is open in test mode, and the threshold gates also
while their unit is in reset.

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
that drives a partition input sits in the spine next to the partition, at
most about 100 um of wire away. We give the top 600 ps of each cycle for that
wire and its buffers and the partition the remaining 400 ps, so the partition
is constrained with 600 ps of input and output delay. The egress words are
the exception: their stage register stands in the egress bay at the east end
of the die, and the words reach it through the repeater stations described
below. For the west column that is 4 repeaters and about 590 um, which took
420 ps at the slow corner in the first layout of this floorplan, inside the
same 600 ps. The egress credits run the other way, from the bay's credit
registers back to the partitions, through the spine and its repair buffers.

Scan
----

Every flop but the reset synchronizers is a scan flop. Each partition has
four chains of equal length (within one flop), stitched after a first global
placement and ordered by clock gate and leaf (see "Scan chains and hold"),
and chain j of ``u_layerk`` is top chain 4k+j. The top's own flops form three
more chains, two on ``clk`` and one on ``pclk``, so the top has 35. No chain
mixes clocks or ends on a synchronizer's first stage. The kit's scan flop has
only an inverting output, so chains invert.

Scan chains and hold
--------------------

Release 1.1's clock gates raised the hold buffers from 1,080 to 2,319 in a
partition and from 736 to 3,558 at the top. Run 033 traced each buffer of
release 1.1 to the path that it repairs and read the clock arrivals at FF
in shift mode:

.. list-table::
   :header-rows: 1

   * - Path repaired
     - Partition
     - Top
   * - Scan link inside one leaf
     - 3
     - 4
   * - Scan link across leaves behind one gate
     - 32
     - 117
   * - Scan link between two gates, or gated and ungated
     - 1,331
     - 1,990
   * - Functional path
     - 535
     - 467
   * - Path to or from a partition pin
     - n/a
     - 730
   * - Port
     - 418
     - 250

The gated branches do not arrive far from the ungated tree. In the
partition the means of the 55 gates lie between 119 and 130 ps at FF, the
ungated tree latest, and the median skew across a buffered link is 2 ps.
What changed is the number of links between roots. The chains were
stitched by location, so with 55 roots in place of 6 they crossed from one
root to another on 1,331 links (448 in release 1.0.1), and each such link
has little common clock path, so the derates leave it at about +8 ps
without a buffer, under the 10 ps hold margin. The repair also padded
ends that already met the margin. At the top's global route it put in
1,098 buffers for 26 ends under the margin, four of them on the
``wl_first`` input path, which then missed setup by 1.5 ps.

The fix follows from that:

- The stitch still cuts the flops into slices of equal count from west to
  east and walks each slice in columns, but then puts the flops of each
  clock gate together, in the order of their first flop. The first and the
  last flop keep their places next to the scan ports, so chains, clocks,
  ports and pins stay as they were.
- After the tree is built, each chain is regrouped by leaf in the same way,
  before any repair. A partition chain now crosses leaves about 100 times
  in 1,451 flops.
- Hold repair, at the tree, at global route and after routing, mends only
  the ends under the margin and pads no others.
- The profile-3 history flop joins a scan link whose two ends lie on its
  own leaf.

Balancing the gated branches was not needed. After the fix, the gates'
mean arrivals in a partition lie between 106 and 115 ps at FF around the
ungated tree's 110 ps, and only 12 buffers of the partition and 21 of the
top sit on scan links. The counts, each from ``scripts/hold_buffers.py`` on
the final netlist:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Chains by gate and leaf (run 033)
     - Also repair of misses only (run 033)
     - Target
   * - ``demap_layer``, tree stage
     - 1,259
     - 688
     - 598
     -
   * - ``demap_layer``, final
     - 2,319
     - 1,075
     - 659
     - at most 1,159
   * - ``demap_top``, tree stage
     - 916
     - 242
     - 103
     -
   * - ``demap_top``, final
     - 3,558
     - 1,440
     - 242
     - at most 1,779

What remains in the partition are functional paths (365) and ports (282),
and at the top the partitions' pins (112) and the ports (91). The top's
data inputs are
repaired against a reference 12 ps earlier than the SDC's, in the flow's
timing only. Flat timing takes their budgets against the mean clock
arrival of all registers, the partitions' included, which at FF lies
18.4 ps ahead of the top's own, and without that margin five of them
missed hold flat by up to 7.6 ps (run 033).
For release 1.1, run 033 estimated that a partition's registers launch
about 23 ps before the top's registers that capture them at FF (from the
mean latency inside the partition). We did not trace the cause.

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
the top's own logic, and an egress bay at the east end. The north row is
placed R0 and the south row MX, so every pin edge faces the spine. The
channels between partitions are 4.32 um wide and hold nothing but repeater
stations. Beam samples and weight load enter at the west end of the spine,
egress leaves at the east edge beside the bay, and APB, clocks, resets and
test pins are on the south edge, the clock at its middle.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 740.07 x 172.80 um (127,884 um2)
   * - Partitions
     - 173.664 x 77.76 um, columns from x = 1.104 um every 177.984 um
   * - Spine
     - 15.12 um high, the full width
   * - Channels
     - 4.32 um
   * - Egress bay
     - 21.6 um wide and the full height, 8.67 um east of the last column (two channels, rounded up to whole sites)

The egress merge (each layer's stage register and four-word buffer, the
arbiter, the select and the port register) holds about 6,400 cells and 2,700
registers, nearly half of the top's own logic. In the spine it spread over
the east half and its wiring shared the spine's tracks with the buses that
must stay there (see below). In the bay it has a region of its own, full
height, so that the north row's words arrive in its north half and the south
row's in its south half. The gap of two channels between the last column
and the bay is where nets between the spine and the two halves of the bay
turn.

Signals use M2 to M7. M7 runs vertically in ASAP7, so it serves only drops
and the south pins. The spine keeps the broadcast (about 45 wires), the
weight bus (74 wires plus one valid and one credit for each partition), the
config bus and the status wires. The egress words run east on the free M6
bands over their row, which the partition keeps open (one band in three of
nine, each 8.64 um or 135 tracks high).

Repeater stations
-----------------

An egress word leaves its partition on the spine side and must reach the
bay, up to 590 um away for the west column, and no cell can stand over a
partition. A 178 um span of M6 (one partition and one channel) has about
2.3 kohm and 22 to 47 fF in the sign-off extraction, and a BUFx12f drives it
with 120 to 270 ps at the far end at the slow corner, most of it from the
wire and its coupling to the neighbouring words. Two spans would be well
over the limit below, so each wire passes a repeater in every channel that
it crosses and one in the gap before the bay:

.. list-table::
   :header-rows: 1

   * - Column (layers)
     - Free band
     - Stations
     - Repeaters
   * - 0 (0, 4)
     - 1
     - channels 1, 2, 3 and the gap
     - 4 a word, 536
   * - 1 (1, 5)
     - 4
     - channels 2, 3 and the gap
     - 3 a word, 402
   * - 2 (2, 6)
     - 7
     - channel 3 and the gap
     - 2 a word, 268
   * - 3 (3, 7)
     - none
     - none; the words reach the bay through the spine's east end
     - 0

Each station holds the 67 wires of one layer's word (64 data bits, valid,
first and last) as BUFx12f cells, two abreast on rows spread over the band's
32 rows and 8 more on each side, with a tap at the west end of each row.
Column c uses the c-th free band (bands 1, 4 and 7 of nine), so each band
carries one layer. The rows get their rails from the top's grid, whose M7
straps at 2.16 um cross every channel, and the grid check of the power-grid
stage covers them. The repeaters are fixed and, with the nets between them,
kept from repair, and the station rows take no other cell. At global route
the three inner channels are closed to vertical wires outside the stations,
and the strips along the die's north and south edges to M2, M4 and M6,
since words otherwise left their band for the spine's M4 or those strips,
which cost fewer vias. The words keep the default M6 spacing: a rule of
twice the spacing left the coupling of the worst words unchanged and the
detailed router unable to finish over the last column (run 026). The last
net, from the gap into the bay, is left to the flow's repair.

The statement of work asks for plain channels no wider than 12 um. The
channels stay 4.32 um wide and hold no logic of the design, but they hold
the stations' repeaters and taps, which we take to be allowed under
"plain". Repeaters in the spine, reached from the bands by M7 drops, were
not tried.

The longest unrepeated wire over a partition is now one station span, about
180 um. Before the stations the egress words ran from the partitions' pins
to the merge through the spine, repeated only where the spine's repair put
buffers.

Design rules
------------

Data transitions are limited to 300 ps and nets to 24 sinks, in the SDC of
both levels and both modes. The library's delay and constraint tables end at
an input transition of 320 ps, so below 300 ps no lookup leaves them. We
first took 250 ps, a fifth below that index, but the station inputs reached
250 to 270 ps from the coupling between neighbouring words, and the stations
cannot be closer than one partition apart. 24 sinks is the size of the top's
clock leaf clusters; the partition's leaves hold 23, so that the profile-3
ECO's history flop can join one. A net of 24 sinks at about 1.2 fF each
(0.55 fF of pin and 4 um of wire) is 29 fF, which a x4 buffer drives at the
slow corner in about 110 ps. Before these limits, nets into the partition's
weight SRAMs reached 421 ps unchecked, since the SRAM pins carry no limit of
their own. The flow has no crosstalk analysis, so the slow edges of the
station inputs are also the ones that coupling could move most.

Clock-path transition
---------------------

Data nets may reach 300 ps, but a clock edge that slow would cost the
registers a large share of the 1 ns cycle. The clock trees are therefore held
to a transition of 80 ps at every pin of the tree at the slow corner. This
covers the port, every buffer and inverter input and output, the clock-gate
and mux pins on the clock path, and the clock pins of the flops, the SRAMs and
(at the top) the partitions. The limit applies to ``clk`` and ``pclk`` in both
modes.

The figures below are read from the kit's ASAP7 libraries at SS
(asap7sc7p5t_SEQ_RVT_SS_nldm_220123, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 and
fakeram_256x64), for an output load of 1.44 fF and a data transition of 20 ps.
The scan flop SDFHx1 clocks almost all registers of both levels, and
DFFHQNx1 is shown because the scan flop is built on it.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - CLK 20 ps
     - CLK 40 ps
     - CLK 80 ps
     - CLK 160 ps
   * - SDFHx1 CLK to QN, rise
     - 84.0
     - 90.9
     - 101.5
     - 116.5
   * - SDFHx1 D setup, worst
     - 36.1
     - 26.6
     - 21.2
     - 16.3
   * - SDFHx1 D hold, worst
     - 2.9
     - 9.0
     - 19.9
     - 32.8
   * - DFFHQNx1 CLK to QN, rise
     - 82.0
     - 88.8
     - 99.2
     - 113.9
   * - ICGx1 CLK to GCLK, rise
     - 28.3
     - 32.4
     - 37.7
     - 45.1
   * - ICGx1 ENA setup, worst
     - 64.1
     - 66.7
     - 72.5
     - 89.6

All times are in ps. The SRAM's clock tables run from 9 to 227 ps and are
flat, so its clock-to-output (218 ps) and its setup and hold do not move with
the clock edge.

Clock-to-output grows by about 0.3 ps for every ps of clock transition, and
hold grows at the same rate, while setup falls more slowly. When the two ends
of a path see the same edge the changes largely cancel. The cost comes from a
mismatch, since a launch flop on a slow leaf and a capture flop on a sharp one
differ by the full clock-to-output change. At 80 ps against 20 ps that is
17.5 ps of setup (1.75% of the cycle) and 17 ps of hold, and the clock gates
lose 8 ps of enable setup. At 160 ps the same mismatch would cost 32 ps, more
than the setup uncertainty. The limit also sits on an index of the tables, so
no figure at the limit is interpolated.

The trees can meet it with room to spare. A leaf cluster has at most 24 sinks
within 30 um, about 11 fF of flop clock pins (0.45 fF each) and 5 to 8 fF of
wire. The smallest buffer that the tree builder may use, BUFx4, drives 17 fF
with a rising edge of about 58 ps, and BUFx8 and BUFx12f give about 35 and
24 ps. The trunk stages drive one to four buffers of 0.5 to 2.3 fF each over
longer M5 wires, which keeps them well inside the limit as long as a stage
spans less than about 150 um.

The tree builder takes its aim at the registers from this limit unless it
is given one. That aim (62 ps) left the nets above the partition's leaves
at up to 89 ps, and at the top it cost the spine's paths up to 60 ps of
skew, so both trees aim at 40 ps, about the libraries' own pace, and the
limit stays a limit. ``check-clock-slew``
measures every pin of both trees at each corner and mode on the final
layouts of both revisions (``checks/clock_slew.tcl``), and the run record
of each release gives the worst figures.


Spine tracks
------------

The spine is 15.12 um high. ``scripts/spine_tracks.py`` reads a routed
layout and, at a vertical cut through the spine every 0.57 um (one gcell),
counts each horizontal layer's tracks, those that the supply grid closes in
the gcell column around the cut (its via stacks rise to the M7 straps in a
column every 2.16 um), and the signal wires that cross the cut. The table
gives the cut with the fewest free tracks of each layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Before: closed, wires, free
     - Now: closed, wires, free
   * - M2
     - 391
     - 49, 235, 107 (x = 512 um)
     - 49, 145, 197 (x = 331 um)
   * - M4
     - 315
     - 25, 276, 14 (x = 460 um)
     - 25, 211, 79 (x = 348 um)
   * - M6
     - 236
     - 24, 171, 41 (x = 358 um)
     - 24, 122, 90 (x = 406 um)

"Before" is the routed layout of run 022, with the merge in the spine, and
"now" the layout of run 026. M2 also carries the cells' pins, and the global
router keeps a fifth of it back for them (78 tracks), so the buses use M4
and M6. In run 022 the tightest cut of M4 lay in a strap column and left 14
tracks (4%), against the 16 that the router keeps back on M4, which is why
every route left a few gcells one track over. Now the tightest cuts leave
79 tracks of M4 (25%) and 90 of M6 (38%).

Power
-----

The static IR-drop budget of 3% for each rail is shared as 1% inside a
partition and 2% at the top, since their drops add. Each SRAM is counted at
2.5 mW at full access. The top's grid runs on M7 and above, drops to the
partitions' M6 straps through V6, and is fed at an assumed bump array that
the integration notes state.

Release 1.0.1 draws 32.0 mW in a partition and 266.8 mW over the chip at
TT on the sustained workload (run 029 gives the breakdown). Of a
partition's power, 10.0 mW is the specification's allowance for the SRAMs,
which no measure moves, and 10.6 mW is the SRAM model's charge on every
clock edge, selected or not. The standard cells take 10.8 mW, of which the
registers take 5.9 mW and the clock tree 2.4 mW. Most enable-loaded
registers hold their value through a multiplexer and are clocked every
cycle. The next release aims at 227 mW for the chip and at 9.25 mW for a
partition's standard cells (15% below release 1.0).

.. list-table::
   :header-rows: 1

   * - Measure
     - Where it acts
     - Expected saving
   * - SRAM clock only on access: one clock gate in front of each SRAM,
       opened by its select
     - the two weight SRAMs that this workload never selects and the third
       at 1.5% of cycles; the symbol SRAM already sits behind the datapath
       gate
     - 10.3 mW a partition, 82 mW over the chip (an estimate of the
       typical-only model)
   * - Clock gates on register banks that load seldom, one gate per group
       that shares a load enable, with the test enable on ``test_mode``
     - weight queue (1,184 flops, under 0.1% of cycles), staged and
       combiner weight words (512, under 1%), input FIFO (432, 7%), output
       FIFO (264, 1.4%), symbol buffer (416, under 2%)
     - 4.5 mW a partition, 36 mW over the chip
   * - The same at the top
     - egress buffers (2,048 flops, 1.3%), the skid FIFO and the APB read
       data
     - 3.6 mW
   * - Vt and size recovery by slack on the routed database
     - repair buffers (0.8 mW) and leakage (0.01 mW); the cells are already
       91% RVT
     - under 1 mW a partition
   * - The tree's own share
     - buffers above the leaves, which the gates do not stop
     - under 0.4 mW a partition

The SRAM gates alone bring the chip to about 184 mW, but only the bank
gates move the partition's standard cells, to about 6.4 mW. Each measure is
judged on a trial layout before it goes into a release. A gate in front of
an SRAM cannot drive its 25 fF clock pin (the ICGx1 gives about 350 ps at
SS), so the leaf buffer that the flow hangs each SRAM on after the tree
goes behind the gate, and the gate takes the buffer's place on the feed of
the nearest leaf. The top counts each partition at its own sign-off figure,
so its configuration takes the new partition power.

Release 1.1 takes the first three measures (runs 030 to 032). Sign-off at
TT on the workload gives, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving, partition
     - Saving, chip
   * - Bank gates (49 a partition), with the tree that they shrink
     - 4.30 mW (31.99 to 27.69 mW, run 030)
     - 34.4 mW
   * - SRAM gates (an estimate of the SRAM model)
     - 10.40 mW (27.69 to 17.29 mW, run 030)
     - 83.2 mW
   * - Egress gates at the top (32)
     -
     - 3.0 mW (149.19 to 146.19 mW, run 031)
   * - Release 1.0 to 1.1
     - 32.04 to 17.29 mW; standard cells 10.88 to 6.43 mW (-40.9%)
     - 266.79 to 146.19 mW (-45.2%)

The egress gates needed two changes to the top's tree steps (run 031):
the bay's leaf re-dealing now moves registers only, and only among the
leaves of the same gate, and the gates stand beside their registers, as
ICGx3, before the tree is built. The APB read data and the skid FIFO were
left ungated (under 0.2 mW together by run 029), and Vt and size recovery
and the tree's own share were not tried. The gates cost hold buffers on
scan paths, because a chain stitched by location passed from one gate's
registers to another's on most links. The partition held 2,319 hold
buffers (1,080 in release 1.0.1) and the top 3,558 (736). Release 1.2 cut
them to 659 and 242 (see "Scan chains and hold").

Decoupling
----------

Both levels carry decap cells of their own beside the clock buffers and the
densest register groups. The cells go in before the detailed route, since
their M1 shapes can come too close to the router's pin access when they are
placed after it. The plain fillers go in with them.

The amount comes from the charge that the clock tree and the registers
draw at the rising clock edge. Release 1.0's power run (run 027) gives, at
TT on the sustained workload:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree
     - Registers
     - Charge a cycle
     - At the rising edge
   * - ``demap_layer``
     - 2.41 mW
     - 5.94 mW
     - 11.9 pC
     - 6.0 pC
   * - ``demap_top`` (own cells)
     - 2.77 mW
     - 5.13 mW
     - 11.3 pC
     - 5.6 pC

The charge a cycle is the power divided by 0.7 V and 1 GHz. About half of
it is drawn at the rising edge, when the tree's nets and the registers'
master and slave stages switch together, well before the package can
respond. We allow a droop of 10% of the supply (70 mV) at that edge, which
asks for about 86 pF in a partition and 80 pF at the top. Part of it is
there already: the nodes that do not switch in a cycle hold charge between
the rails. A partition has about 24 pF of signal wire (its SPEF) and some
48 pF of input pins (80,000 pins at about 0.6 fF), and we count half of
that, 30 pF, since a held node couples the rails only through its driver.
The top's longer wires give it about 50 pF. That leaves 56 pF of decap for
a partition and 30 pF for the top.

The kit's decap cells are cross-coupled pairs. By their fins at the gate
capacitance of the kit's inverters (0.62 fF for six fins), DECAPx10 holds
about 6.2 fF in 0.32 um2. The flow ranks bins of 5.4 um by their registers
and clock buffers (each buffer counts for a leaf of 23 or 24 registers) and
fills the free sites of the best bins, at most 60% of each bin's free
width at the top and 70% in a partition (60% before release 1.1, whose
clock gates take room in the ranked bins), so that repair and the router
keep room. The pin channels (8 um
along the pin edges) stay clear, as does the room of the profile-3 ECO
(the step registers' box widened by the ECO's 20 um placement reach); at
the top only the spine and the egress bay take decap, and the channels,
the gap before the bay and the station rows stay clear.

At that share a partition takes 30 pF (43 pF if nothing were kept clear),
short of the 56 pF above, and the top takes its 30 pF. The estimated droop
at the edge is then about 100 mV (14%) in a partition and 70 mV (10%) at
the top. The run records give the cells placed. The kit has no timing or
power view of the decap cells, so sign-off counts no leakage for them. With
both devices on and no voltage across their channels, they leak through the
gate only; the kit's tie cells, built the same way, give 0.29 pW a fin at
TT, about 85 nW for the 30 pF of a partition. Sign-off has no dynamic drop
analysis, so the droop figures are estimates that no run has checked.

The clock gates of release 1.1 (see "Power") cut the charge at the edge.
Its sign-off power run (run 031) gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree
     - Registers
     - Charge a cycle
     - At the rising edge
     - Decap placed
     - Estimated droop
   * - ``demap_layer``
     - 1.30 mW
     - 2.69 mW
     - 5.7 pC
     - 2.8 pC
     - 29.5 pF
     - 48 mV (6.8%)
   * - ``demap_top`` (own cells)
     - 1.89 mW
     - 2.80 mW
     - 6.7 pC
     - 3.4 pC
     - 29.3 pF
     - 42 mV (6.0%)

A 10% droop now asks for 41 pF in a partition, of which the idle nodes
give 30 pF, and 48 pF at the top, which its idle nodes cover. The decap
that both levels carry is therefore above what that droop needs. The
droop is the charge at the edge over the decap and the idle nodes'
30 pF (partition) or 50 pF (top), as above.

Spare cells
-----------

Both levels carry spare cells, so that a fault found late can be mended by
changing metal masks only. They stand in clusters, each with two scan flops
and enough gates for a small counter, a few and/or/mux terms, inversions
and a buffer. The profile-3 ECO (run 032) needed mostly two-level and-or
terms (30 OA21, 21 AO21, 17 AO332, 16 AO32, 12 OA332), ten inverters and a
few OR2 and AND gates, and one flop, so a cluster holds AO21, OA21, AO22 and
AOI22 terms, NAND2 and NOR2 to build wider ones, inverters, XOR2 for a
counter's sum, and one buffer:

.. list-table::
   :header-rows: 1

   * - Cell
     - Partition cluster
     - Top cluster
   * - SDFHx1 (scan flop)
     - 2
     - 2
   * - NAND2x1, NOR2x1
     - 3 each
     - 2 each
   * - INVx1
     - 4
     - 3
   * - XOR2x1
     - 2
     - 1
   * - AO22x1, AOI22x1
     - 2 each
     - 1 each
   * - AO21x1
     - 3
     - 2
   * - OA21x2
     - 3
     - 1
   * - BUFx2
     - 1
     - 1
   * - TIELOx1, TIEHIx1
     - 3 and 1
     - 2 and 1
   * - All
     - 29
     - 19

Two clusters of a partition make a 4-bit counter with its enable and
clear. The partition has 18 clusters (522 cells, 1.9% of its 27,617
placed cells) and the top 26 (494 cells, 2.6% of 19,226), in release 1.2's
layouts.

Placement
~~~~~~~~~

The clusters go in before the first global placement, at fixed places. In
a partition they cover the whole core. At the top they cover the spine and
the egress bay, and the channels between partitions, the gap before the
bay and the station rows stay plain. A grid of pitch 30 um (partition) or
36 um (top) is laid over each region, each grid point is moved onto the
nearest row point that no macro covers, and any row point still over
21 um from a cluster gets a cluster of its own. The cells of a cluster are
packed over the nearest rows around that point, each where it lands
nearest. Soft blockages (the SRAM pin channels) may take a cluster, since
the rows between two SRAMs would otherwise lie too far from one. The
largest distance from a row point to a cluster's nearest cell is 20.4 um
in a partition and 19.8 um at the top, within the 25 um that we allow.

Ties and keeping
~~~~~~~~~~~~~~~~

Every input of a spare gate and the D input of every spare flop go to a
tie-low cell of the cluster, at most 20 pins to one, and one tie-high cell
stands by with its output open. Outputs of the gates are open. The gates,
the tie cells and the tie nets are dont_touch, so no repair sizes, buffers
or removes them, and all spare cells are fixed in place, so legalization,
decap and fill place around them. The spare flops take ``clk`` and
``scan_en`` when they are inserted. The tree builder hangs each on its
nearest leaf and the stitch puts it into a chain like any other flop, so a
flop taken by a fix is already clocked, balanced and tested. The ECO
leaves spares alone. ``checks/spare_cells.py`` reads each routed DEF and
fails if a cluster, a tie or a flop's leaf or chain is missing.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` (now 0x00) come from one ``revision_tie`` each, a
TIELOx1 that drives the read logic and a TIEHIx1 with its output open.
Synthesis keeps the module's ports and both cells. The layout keeps both
ties and the wire of the used one from the floorplan on, and places the
unused one beside the used one after global placement, at most 1.5 um
away. A revision that changes a bit moves the wire from one tie's output
pin to the other's. Where both ties share the load's row this takes M1 and
M2. In the 1.0 GHz top bit 0's pair does not share its load's row, so the
metal revision's move of that bit needs M3 as well (see "A metal-only
fix"). The 1.2 GHz grade puts each pair in its load's row.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix starts from the release's routed database (``final.odb`` of the
level). No cell is added, removed, moved or resized, so diffusion, poly and
the cells' own layouts stay, and only routing layers and their vias change.
The metal revision (the block sequence number and revision field 0x01) is
such a fix, made on each release's base layouts as follows (ECO notes,
section "Metal revision").

#. Place the change where the spares reach it. The patched RTL should ask
   for the spare flops' clock, which is the free clock, and for an insertion
   point on a short local net. The sequence number is therefore counted at
   the output register and ORed into the header there, not when the FIFO
   is written.
#. Write the spare map by hand: which spare pin goes onto which net. For
   each spare, its inputs leave the tie nets, and its output goes to its
   loads. The taken flops stay on their leaves and in their chains.
#. Remove the wires of every net whose pins changed, tie nets included,
   and only those. A net whose old wires reach a layer that the fix must
   keep cannot be rerouted, so the map must avoid it.
#. Route those nets in a scratch session from the edited DEF, with every
   other routed net turned into special wiring, so that the router can
   neither rip nor move it, and with only the fix's layers open. Splice the
   routed nets back into the edited DEF.
#. Sign the result off with the base's routed DEF as the frozen start
   (base layers, ports, pins, pin order, outline, clock tree) and the kept
   layers listed, against the patched RTL and its synthesis.

The incremental route of the database (``global_route -start_incremental``)
was not used, because the router then also moves neighbouring wires and
clock trunks. In the partition the fix takes 24 spares of three clusters
and 36 nets, 20 of them new, and routes clean on M2 to M4 in under ten
seconds. At the top it moves one net, on M1 to M3.

What the first fix (release 1.3) found, and what the layouts now do about
it:

* Tie pairs of the revision field must stand in one row, with the load's
  pin in reach on M2. Bit 0's tie-high stands below its load, and since M1
  and M2 carry the rails at every row boundary, the top's fix needs a wire
  on M3 and V2, where the target was M1 and M2 only.
* A spare flop's scan link is an ordinary net and may climb to M5 (11 of the
  36 spare flops of a partition in release 1.3). Such a flop cannot be used
  by a fix that keeps M5, because its output net must be rerouted. The same
  holds for every working net that the fix taps.
* A count advanced by the header in the cycle that forms it put four gates
  behind the late header flag. On the layouts of release 1.5 that missed
  setup by 133 ps, so the count now advances from the output register, a
  cycle later, which a block of at least two words allows.
* The mix served: a 4-bit counter with clear and a 4-bit stamp used two
  flops and two XOR2 in each of two clusters, and the nearest cluster gave
  its three AO21, an AO22, three OA21 (as AND2 with one input tied) and
  the inverters. One XOR2 and one more flop in the nearest cluster would
  have kept the counter in two clusters. NAND2, AOI22 and the buffer were
  not needed.
* Spare flops have QN only, so every flop taken needs an inverter for its
  true output, which a cluster's four INVx1 covered.

The partition takes up the second point in every layout: the nets on every
spare flop's ``SI`` and ``QN`` pins, and the working nets that the metal
revision's map names, keep to M4 and below from the clock tree stage on.
The 1.2 GHz grade takes up the first as well, and holds the top's spare
flops' links to the same rule. There each revision tie pair goes onto the
free sites next to its load, in the load's row and with the tie in use
nearest, and the load and both ties are fixed from placement on. The
1.0 GHz top tried the same placement of the ties (run 042): its metal fix
then kept to M1 and M2, but the top's hold at ``scan_in[30]`` fell to
+1.95 ps and the metal revision missed it, so it was not kept. Where a
spare link is also a working flop's output or reaches a port, a buffer next
to the spare takes over that part, so the limit stays off working nets. The grade's spare
check holds its layouts to these rules (``--tie-reach`` and
``--scan-link-layer``).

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

The 1.2 GHz grade
-----------------

The 1.2 GHz grade runs the base revision's function at 833 ps (SS, 0.63 V,
100 C) in the 1.0 GHz grade's outlines, partition pins, spine and top pins,
so that it drops into the same chip floorplan. Its limits are the
specification's for the grade (``demap_layer_1g2`` and ``demap_top_1g2``):
the port budgets stay in ps, because the beamformer, the weight source and
the framer around the block do not change, and each SRAM counts 3.0 mW at
full access. The grade is built apart, in ``build/1g2``, by the same make
rules as the 1.0 GHz grade with its own constraints
(``constraints/*_1g2.sdc``), a patch of the RTL (``grade/1g2.patch``) and
layout settings over the base ones (``flow/*_settings_1g2.tcl``). The
1.0 GHz grade's RTL, settings and layouts do not change.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Inside the top, the beam samples keep 403 ps of the cycle after their
400 ps outside and 30 ps of uncertainty, the weight load 253 ps and the
egress 353 ps. The 5% derates on the top's clock insertion (about 500 ps at
SS) take about 50 ps more of each, so the weight load is left about 200 ps
for its input buffer, wire, register setup and any hold cell. The partition
keeps the 1.0 GHz grade's split of 40% inside and 60% for the spine, 333 and
500 ps; the split is the partition's own constraint, and the top is timed
with the partitions' views.

Pipeline stages
~~~~~~~~~~~~~~~

None. Synthesized at 833 ps, the base RTL of the partition routes with
+44 ps of setup (run 038); the tightest classes are the combiner's products
(+43 ps) and the statistics' rounding (+45 ps), against +25 and +41 ps at
1.0 GHz, because synthesis then maps them for the shorter clock (5,236 and
722 cells against 4,987 and 643). So no path calls for a stage, and the
partition's LLRs, step state and egress words are the base's in every cycle.

The quantizer's step loop stays one cycle: the step register, the AND-OR
pick of the current row's flags (each row's compare against the threshold
table sits one stage earlier) and the shift of the one-hot step. After
routing it keeps +211.5 ps at SS, against +205.6 ps in the 1.0 GHz grade's
partition on the same extraction. It has no multicycle path.

RTL change
~~~~~~~~~~

One, at the top. ``bs_ready`` and ``wl_ready`` are cleared at once by a
reset, through a clamp on the port. At 1.0 GHz the core's reset
synchronizer, in the spine's middle, drove the clamps; at 833 ps its 306 ps
path to the west pins missed the weight-load port's 253 ps. The west ports'
clamps take a synchronizer of their own, ``u_rst_west``, which stands at the
west end. Both synchronizers follow ``rst_n`` through the same two stages,
so they release on the same edge in simulation. In silicon they part by a
cycle whenever ``rst_n`` rises within the difference of its wire delays to
the two (a few hundred ps) before a clock edge, and on metastability. The
ready registers behind the clamps are then still held by the core reset, so no port accepts a transfer before the logic behind it
leaves reset. Those registers rise at least one cycle after the core's
synchronizer releases, so a clamp that releases a cycle late still keeps
the interface's six cycles.

Vt and sizing
~~~~~~~~~~~~~

Synthesis maps for 833 ps from the same three flavours. At the top, the
repair may spend up to 20% of area for 1% of the period, where its default
stopped at 2.7% and left the top 10 ps short with a third of the spine
free. The last misses on the final extraction are mended by threshold
swaps, which keep every route: at the top, paths under 14 ps of setup take
faster flavours where hold through the cell keeps 4 ps, and paths under
4 ps of hold (the data inputs counted 10 ps early) take slower ones where
setup keeps 14 ps (44 cells at the top, none in the partition; run 040).

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Outlines, macro positions, pin order and the spine's structure are the
1.0 GHz grade's. At the top, a region of 24 um at the spine's west end holds
the beam-sample and weight-load port registers, the registers behind
``bs_ready`` and ``wl_ready`` and ``u_rst_west``, since the placer drew the
weight-load port register 200 um into the spine. The clock tree is built as
at 1.0 GHz, and then changed in four ways before the repair (run 040):

* Each partition's clock pin takes three BUFx8 in series. The tree builder
  reaches a partition's pin early by the latency of its latest register,
  which left the partitions' registers 48.5 ps (SS) and 30.0 ps (FF) ahead
  of the spine's on average; flat timing, which counts the port budgets
  from the mean of all registers, then missed hold at the weight-load
  inputs by 22.5 ps. With the buffers they stand 12.1 and 7.4 ps behind.
* The leaves of the west port registers hang two levels higher, past the
  tree builder's delay buffers, so that those registers clock ahead of the
  mean at both corners (20 ps at SS, 9 ps at FF, the farthest 39.6 ps, in
  the bar of 41.7 ps) and their inputs need less hold padding at FF, which
  costs over twice as much at SS.
* Two or more bay leaves standing over 60 um from their feed's driver, once
  the bay's registers are dealt out by height, take a copy of that driver
  placed in their middle, and a lone clock buffer over 120 um from its
  driver moves halfway. This took the worst clock-path transition at the
  top from 97.3 to 71.6 ps.
* Clock buffers whose nets pass 60 ps of slew at placement take the
  strongest clock buffer, which brought a gated branch of the egress bay
  from 95.5 to 70 ps (run 038).

Hold buffers that the earlier repairs put behind the data inputs come out
after the global route, and the repair after the detailed route adds what
hold needs on the extracted wires, keeping 5 ps of setup on the paths that
it pads.

What would limit a faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ports first. With 5% OCV on about 500 ps of clock insertion at
SS and 300 ps at FF, every port path loses about 50 ps at SS and 30 ps at
FF to the derates alone, and a hold buffer at the inputs costs over twice
at SS what it gives at FF. At 833 ps, with their registers clocking early,
the weight-load inputs keep 11.1 ps of setup at SS and 6.8 ps of hold at FF
at sign-off, and flat timing moves that window by up to 12 ps,
the distance between the partitions' mean clock arrival and the spine's
(run 040). A faster grade would need a
shorter top tree before anything else. The partitions' outputs come next:
the delay at their clock pins costs paths out of them 36 ps, which leaves
them 45.3 ps.
Next come the partition's products and rounding, at +43 ps, which a
pipeline stage would buy back where latency is free.
