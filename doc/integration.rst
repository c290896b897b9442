Integration notes
=================

``demap_top`` is a block of 740.07 x 172.80 um that holds eight copies of the
hardened partition ``demap_layer`` in two rows, with the top's own logic in a
horizontal spine between them and the egress merge in a bay of full height
at the east end. The north row (``u_layer0`` to ``u_layer3``) is placed R0
above the spine and the south row (``u_layer4`` to ``u_layer7``) MX below it,
so every partition faces the spine with its pin edge. Layers 0, 1, 4 and 5
sit in the west half and 2, 3, 6 and 7 in the east half, which is what the
spine's pipeline registers assume. The top routes signals on M2 to M7 and its
supply grid on M7 to M9, and is fed from an assumed array of bumps above M9.

Unless a row says otherwise, the figures below are from the layouts of
release 1.2 (run 034, ``build/top/final.def`` and ``build/layer/final.def``)
and the sign-off runs on them. Release 1.3 (run 036) rebuilt those layouts
byte for byte and adds the metal revision (see Metal revision), and release
1.4 (run 041) rebuilt all of them byte for byte again and adds the 1.2 GHz
grade (see The 1.2 GHz grade). Figures that rest on the typical-only SRAM
model are marked as estimates. Release 1.2 keeps the floorplan, the pins,
the repeater stations, the supply grid, the clock gates, the clock-path
limit and the constraints of release 1.1. It adds spare cells at both
levels and a revision field that a metal-only fix can change (see Spare
cells and revision field), orders the scan chains by clock gate and leaf, and
repairs hold only at the ends that miss their margin. A partition therefore
holds 659 hold buffers (release 1.1: 2,319) and the top 242 (3,558). The
ports and their behaviour are unchanged, and ``ID`` still reads 0x444D0100.

Release 1.5 (run 042) mends the weight-load port (interface specification,
"Weight load", busy slot) and lays out both levels of every revision and
of the 1.2 GHz grade afresh from the changed RTL. The die, the partition
outline, the top's 404 pins, the stations, the supply grid and the
constraints stay as they were, and ``ID`` still reads 0x444D0100 (base).
What differs for integration:

* The partition's ``drained`` output now says that the layer holds no
  symbol and no block word, whatever its enable; ``STATUS`` is unchanged.
  The partition's pins are placed from its netlist, and 150 of its 237 pins
  moved along its pin edges. They are inside ``demap_top`` and not seen by
  the chip.
* The 1.0 GHz top's clock reaches each partition's clock pin through three
  BUFx8, as the 1.2 GHz grade's did in release 1.4, and the grade's now
  through one.
* Hold buffers, cell counts, timing, power and drop are those of run 042
  (README, "Targets and results"), and the hand-off views and manifests are
  run 042's.

The detailed figures of the sections below that name run 034 or an
earlier release were measured on those layouts and were not measured again
on release 1.5's.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 740.07 x 172.80 um (127,884 um2)
   * - Core margin
     - 1.08 um on every side
   * - Partition (routed abstract)
     - 173.664 x 77.76 um
   * - Columns, lower left x
     - 1.104, 179.088, 357.072 and 535.056 um (pitch 177.984 um)
   * - Rows, lower edge y
     - south 1.08 um (MX), north 93.96 um (R0)
   * - Channels 1 to 3 between the columns
     - 4.32 um, at x = 174.768, 352.752 and 530.736 um
   * - Spine
     - y = 78.84 to 93.96 um (15.12 um, 56 rows) over the full width, cells
       in the middle 48 rows
   * - Gap before the bay
     - x = 708.72 to 717.39 um (8.67 um)
   * - Egress bay
     - x = 717.39 to 738.99 um (21.6 um), the full core height

A partition's pins lie on its own M5 tracks, so each column starts on a
multiple of the M5 pitch (48 nm). The first column therefore starts at
1.104 um and not at the core edge. The four rows of the spine next to each
partition carry no cells, because the partition pins stand two tracks apart
along the spine's edges and their wires need the lower layers there to turn
into the spine.

The bay holds the egress merge: each layer's stage register and four-word
buffer, the arbiter, the select and the egress port registers. The north
row's words arrive in its north half and the south row's in its south half.

The channels and the gap hold the repeater stations' repeaters and taps and
nothing else (apart from filler). The spine runs across them at full width,
and its rows there hold spine logic like the rest of the spine. The top's
spare cells stand in the spine and the bay only.

Repeater stations
-----------------

The egress words of the three west columns run east on the partitions' free
M6 bands and are repeated by BUFx12f cells in every channel they cross and in
the gap before the bay. A station holds the 67 wires of one layer's word
(64 data bits, valid, first and last), two abreast over 48 rows, with a tap
at the west end of each row. The station rows are a fenced region that takes
no other cell. The egress credits run back to the partitions through the
spine.

.. list-table::
   :header-rows: 1

   * - Column (layers)
     - Free band, y in the partition's frame (um)
     - Stations
     - Repeaters
   * - 0 (0, 4)
     - 1, 8.64 to 17.28
     - channels 1, 2, 3 and the gap
     - 268 a layer, 536
   * - 1 (1, 5)
     - 4, 34.56 to 43.20
     - channels 2, 3 and the gap
     - 201 a layer, 402
   * - 2 (2, 6)
     - 7, 60.48 to 69.12
     - channel 3 and the gap
     - 134 a layer, 268
   * - 3 (3, 7)
     - none
     - none (the words enter the bay from the spine)
     - 0

That gives 18 stations and 1,206 repeaters. A station is 12.96 um high, the
band with 2.16 um on each side. In the top's frame the stations stand at
these places:

.. list-table::
   :header-rows: 1

   * - Place
     - x (um)
     - y of the north row's stations (um)
     - y of the south row's stations (um)
   * - Channel 1
     - 175.068 to 178.794
     - 100.44 to 113.40
     - 59.40 to 72.36
   * - Channel 2
     - 353.052 to 356.778
     - 100.44 to 113.40, 126.36 to 139.32
     - 59.40 to 72.36, 33.48 to 46.44
   * - Channel 3
     - 531.036 to 534.762
     - 100.44 to 113.40, 126.36 to 139.32, 152.28 to 165.24
     - 59.40 to 72.36, 33.48 to 46.44, 7.56 to 20.52
   * - Gap
     - 709.020 to 717.120
     - as channel 3
     - as channel 3

The longest unrepeated stretch of an egress word is one station span, about
180 um of M6. Release 1.2 keeps every station cell of release 1.1 with the
same master, place and orientation. The worst data transition of the top is
at a station input. Sign-off of release 1.1 read 260.1 ps at SS
(``station_0_3_21424/A``) against the 300 ps limit. The layout flow's timer
and parasitics, which read lower than sign-off there, give the worst
station input 194.5 ps at SS in release 1.2 (``station_4_3_36640/A``) and
221.3 ps in release 1.1.

Partition pins and edges
------------------------

All 237 signal pins of ``demap_layer`` are on M5 on its south edge (in its
own frame), which faces the spine. The supply pins are its M6 straps. The x
positions are the left edges of the 24 nm pins. The floorplan places them
from the netlist, and release 1.2 placed every one on the layer and box
that it had in release 1.1 (compared pin by pin on the two DEFs).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x in the partition's frame (um)
   * - Config, weight queue, layer id
     - ``cfg_*``, ``wq_*``, ``layer_id``
     - 1.15 to 53.28
   * - Beam samples
     - ``bs_*``
     - 53.38 to 57.79
   * - Clock, reset, test
     - ``clk`` (87.26), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 57.89 to 115.68
   * - Status
     - ``sos_err``, ``sym_start``, ``sym_slot``
     - 115.78 to 118.37
   * - Egress
     - ``ew_*``, outputs except the input ``ew_credit`` (132.96), with the
       status output ``drained`` (127.49) among them
     - 127.49 to 153.31
   * - Supply
     - ``VDD``, ``VSS`` on M6, six strap pairs across the full width
     - 0 to 173.664

The abstract closes M1 to M5 over the whole partition and M6 over the six
bands that hold its straps. The other three M6 bands of each partition
(8.64 um each, 135 tracks) stay open to the top, and carry the stations'
wires.

Top pins
--------

Every signal pin is on the die's edge. Spans are the pin centres, in the
top's frame. From release 1.2 on, the top's floorplan takes every signal pin
from the layout of release 1.1 (``flow/top_pins.tcl``) instead of placing
it from the netlist, so all 404 pins keep the layer and box of release 1.1
(compared pin by pin on the two DEFs). The widths and the meaning of each
port are given in the Interface specification, section "Top-level ports".

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Layer
     - Pins
   * - Beam samples (``bs_*``)
     - west, within the spine
     - y = 80.99 to 86.74
     - M4 (28), M6 (16)
     - 44 (43 in, 1 out)
   * - Weight load (``wl_*``)
     - west, within the spine
     - y = 84.37 to 90.68
     - M4 (44), M6 (24)
     - 68 (67 in, 1 out)
   * - Egress (``eg_*``)
     - east, within the spine
     - y = 80.66 to 89.24
     - M4 (77), M6 (58)
     - 135 (1 in, 134 out)
   * - APB (``psel`` to ``pslverr``)
     - south, the middle 200 um
     - x = 270.16 to 470.03
     - M7
     - 81 (47 in, 34 out)
   * - ``clk``
     - south
     - x = 370.51
     - M7
     - 1 (in)
   * - ``pclk``
     - south
     - x = 301.71
     - M7
     - 1 (in)
   * - ``rst_n``, ``presetn``
     - south
     - x = 306.70, 305.04
     - M7
     - 2 (in)
   * - ``test_mode``, ``scan_en``
     - south
     - x = 351.89, 325.97
     - M7
     - 2 (in)
   * - ``scan_in``, ``scan_out`` 0 to 31
     - south, near the partitions' chain ends
     - x = 59.02 to 650.70
     - M7
     - 64 (32 in, 32 out)
   * - ``scan_in``, ``scan_out`` 32 to 34
     - south, near the ends of each chain
     - x = 10.06 to 561.68
     - M7
     - 6 (3 in, 3 out)
   * - ``VDD``, ``VSS``
     - the M9 straps over the die
     -
     - M9
     - 2

The south pins reach the spine on M7 over the south row. The spine itself
carries the broadcast and weight buses, the config bus, each partition's
controls and status, the egress credits and the top's local logic on M4 and
M6 (the implementation plan, section "Spine tracks", gives the measured
track use). Global routing of run 034 left no gcell edge over capacity.

Port timing
-----------

The budgets are the specification's. Each one is the part of the ``clk``
or ``pclk`` cycle that lies outside the block, for every port of the
interface in both directions, with a minimum of 0 ps outside for hold.
The constraints set each budget against the mean clock arrival at the
block's port registers (see Clock entry and latency), so the chip must
reach those registers' mean latency with its own clock for the budget to
hold. Every top port has a register next to its pin, except that
``eg_ready`` goes through the merge's credit and count logic before its
registers.

The budgets also assume a ``BUFx4_ASAP7_75t_R`` driving every input, the
clocks included, and a load of 10 fF on every output
(``constraints/demap_top_io.sdc``). The chip must drive the ports with no
weaker a cell and load them with no more than that, or time the ports again
with its own drivers and loads.

"Used inside" is the period less the budget, the 30 ps setup uncertainty
and the worst setup slack.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Worst setup slack, SS
     - Used inside, SS
     - Worst hold slack, FF
   * - Beam samples in
     - 400 ps
     - 205.0 ps (``bs_data[4]``)
     - 365 ps
     - 25.9 ps
   * - ``bs_ready`` out
     - 400 ps
     - 127.3 ps
     - 443 ps
     - 133.8 ps
   * - Weight load in
     - 550 ps
     - 115.4 ps (``wl_valid``)
     - 305 ps
     - 24.0 ps
   * - ``wl_ready`` out
     - 550 ps
     - 95.1 ps
     - 325 ps
     - 87.2 ps
   * - Egress out
     - 450 ps
     - 162.4 ps (``eg_data[7]``)
     - 358 ps
     - 32.3 ps
   * - ``eg_ready`` in
     - 450 ps
     - 50.1 ps
     - 470 ps
     - 26.2 ps
   * - APB in
     - 5 ns
     - 4393.0 ps (``psel``)
     - 577 ps
     - 19.2 ps
   * - APB out
     - 5 ns
     - 4666.6 ps
     - 303 ps
     - 74.9 ps

These per-interface figures come from a timing query that we ran on the
layout of run 034 with the layout flow's extracted parasitics and the
block's constraints (5% OCV), not from sign-off. The same query on the
layout of release 1.1 gives that release's figures to within 3.2 ps. Sign-off
of the run 034 layout, with its own extraction, gives the top's worst setup
slack at SS as 18.3 ps inside the egress merge (``u_egress.count[2][1]`` to
``u_egress.eg_data[107]``), and 106.8 ps on its worst path to an output.
That is the path of the table from the core reset synchronizer to
``wl_ready``, which the synchronizer holds low during reset. The worst path
to ``bs_ready`` starts at its own register in the broadcast, and the worst
APB output path at the APB reset synchronizer.

Hold repair no longer pads paths that already meet its margin, so the
hold slacks of the beam-sample and weight-load inputs are about 20 ps lower
than in release 1.1. The layout
flow repairs the top's data inputs for hold against a reference 12 ps
earlier than the constraints give, in its own timing only, so the input
hold slacks above include that much extra margin. We did this
because flat timing references the input budgets to the mean clock arrival
of all registers, the partitions' included, which at FF lies 18.4 ps ahead
of the top's own (run 033). Flat timing of run 034 reads +8.9 ps setup at
SS on the egress path above and +7.0 ps hold at FF on ``wl_data[58]``, in
functional mode and in both revisions.

The scan ports and test controls get 40% of their clock period outside in
shift mode (4 ns) and a token 10% in functional mode (100 ps on ``clk``,
and 1 ns for ``scan_in[34]`` and ``scan_out[34]`` on ``pclk``). In shift
mode the top has +4.17 ns of setup slack at SS and +10.0 ps of hold slack at
FF (run 034 sign-off).

Clock entry and latency
-----------------------

``clk`` enters at the middle of the south edge and ``pclk`` on the south
edge near the APB pins. Both trees start at their pin with no source
latency. The top's tree reaches each partition's clock pin earlier than its
own registers by the partition's own insertion delay, which the timing
views give as ``max_clock_tree_path`` and ``min_clock_tree_path``. For
balancing at the chip, the figure to use is the mean arrival at the port
registers, against which the port budgets are set.

The constraints of both levels limit every pin of both clock trees to a
transition of 80 ps, in both modes. The tree builder aims at 40 ps at the
registers, in the partition and at the top alike. On the run 034 layouts at
SS, the worst pin of a clock tree reads 59.6 ps in the partition (the clock
input of the symbol SRAM's gate) and 67.8 ps at the top (the clock input of
an egress gate, and 59.0 ps on ``pclk`` at its root buffer), and the
registers' clock pins see at most 39.2 ps in the partition and 40.8 ps at
the top. These are the worst of both modes and all three corners in our
clock-path slew check of run 034.

.. list-table::
   :header-rows: 1

   * - Clock and point
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, mean at the top's 297 port registers
     - 408.6 ps
     -
     - 241.7 ps
     - clock report, run 034 layout
   * - ``clk``, the top's 5,200 registers, range (mean)
     - 392.3 to 445.5 ps (410.4)
     -
     - 233.0 to 260.5 ps (242.6)
     - clock report, run 034 layout
   * - ``clk``, the eight partition clock pins
     - 177.6 to 191.1 ps
     -
     - 101.4 to 113.2 ps
     - timing query, run 034 layout
   * - ``clk``, inside a partition, pin to its 5,804 registers, range (mean)
     - 200.3 to 223.5 ps (212.6)
     -
     - 114.4 to 125.6 ps (119.4)
     - clock report, run 034 partition
   * - ``clk``, inside a partition, pin to its 221 port registers (mean)
     - 211.9 ps
     - 152.1 ps
     - 119.4 ps
     - run 034 sign-off
   * - ``pclk``, mean at the 66 port registers
     - 103.6 ps
     -
     - 58.5 ps
     - clock report, run 034 layout
   * - ``pclk``, all 70 registers, range (mean)
     - 102.6 to 104.2 ps (103.6)
     -
     - 57.8 to 59.1 ps (58.5)
     - clock report, run 034 layout

The clock report takes the midpoint of the early and late arrival, so the
5% derates cancel. The query gives the late arrival with the derates
removed. Sign-off's figures come from its own extraction and read higher.
In the partition its port-register mean at SS is 3.8% above the clock
report's (204.2 ps), and at the top of release 1.1 the difference was 2.6
to 3.5%.

Against release 1.1, the partition's tree is about 30 ps shorter at SS from
the pin to its registers (a mean of 212.6 ps against 242.9 ps), and the
top's own registers see ``clk`` about 55 ps earlier (410.4 ps against 465.9
ps). By the same clock report, the mean at the top's port registers, which
the chip balances to, moves from 470.1 to 408.6 ps at SS and from 277.4 to
241.7 ps at FF. At SS the tree reaches the partition pins of column 2
(layers 2 and 6) first and those of column 0 (layers 0 and 4) last. The pins
lie within 13.5 ps of each other at SS and 11.9 ps at FF. At the top's own
registers ``clk`` spreads over 53.2 ps at SS, and the port registers lie
within 17.9 ps of the mean of all registers (the check's limit is 50 ps). In
the partition they lie within 12.3 ps of it, and sign-off gives the
partition's port-register skew as 12.5 ps at SS (limit 50 ps).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - ``clk``, and the APB side through a synchronizer
     - asynchronous; ``bs_ready`` and ``wl_ready`` fall at once
     - through ``reset_sync`` in ``clk``, then registered to each partition
     - the longer of 50 ns and 50 ``clk`` cycles (500 ns in shift mode)
   * - ``presetn``
     - ``pclk``
     - asynchronous
     - through its own synchronizer in ``pclk``
     - four ``pclk`` cycles (40 ns)

Either reset can come from an asynchronous source. The constraints bound
the path from ``rst_n`` to its synchronizer by one ``clk`` period and from
``presetn`` by one ``pclk`` period, with no hold check. After ``rst_n``
rises, ``bs_ready`` and ``wl_ready`` can take up to six ``clk`` cycles to
rise, and the APB side sees the end of the reset within four ``pclk``
cycles. ``presetn`` alone leaves the core side running. What each reset
does at the ports, alone and together, is given in the Interface
specification, section "Clocks and resets".

With ``test_mode`` high the synchronizers pass the port resets straight
through, so the tester drives the resets directly in scan.

Scan
----

Every flop but the reset synchronizers is a scan flop. The chains shift at
100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. ``test_mode``
also opens every clock gate. In functional mode both must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Out of ``scan_in``
   * - 0 to 31 (chain j of ``u_layerk`` is chain 4k+j)
     - ``clk``
     - 1,451
     - inverted
   * - 32 and 33 (the top)
     - ``clk``
     - 2,599
     - inverted
   * - 34 (the top)
     - ``pclk``
     - 68
     - same value

The 35 chains hold 51,698 scan flops, every one of them on a chain. The
chains invert at every flop, since the kit's scan flop has only an
inverting output, so a chain of odd length gives the inverse of what was
shifted in. Note that the partition chains now have odd length and invert
(release 1.1: 1,442 flops, not inverted). Loading a pattern takes 2,599
shift cycles (26.0 us) for the two longest chains. The counts are those of
our scan check in run 034, which shifted data through all 35 chains of the
routed netlist without a wrong bit. Chain 34 shifts on ``pclk``, so the
tester must clock ``pclk`` during shift as well.

Within each partition and within the top's ``clk`` chains, the flops are
grouped by clock gate and then by clock leaf. Each chain keeps its ports
and its clock, and the chains hold the spare flops (two in every cluster,
36 in a partition and 52 at the top). A spare flop's data input is tied
low, so it captures 0.

Power
-----

The block is fed from an array of 72 bumps at a pitch of 40 um, 18 columns
by 4 rows centred on the die, with VDD and VSS in a checkerboard. Each pad
is 16 um wide, so it covers four M9 straps, two of each net. The VDD pad at
x = 30.035 um, for example, spans 22.035 to 38.035 um over the VDD straps at
29.68 and 37.68 um and the VSS straps at 27.08 and 35.08 um (centres). The
bump's vias must land only on the two straps of its own net. Sign-off takes
three points on each of those two straps as the sources.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Columns, x (um)
     - 30.035 + 40 i, i = 0 to 17
   * - Rows, y (um)
     - 26.4, 66.4, 106.4, 146.4 (j = 0 to 3)
   * - VDD bumps
     - i + j even (36)
   * - VSS bumps
     - i + j odd (36)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power on the workload, TT, whole block (estimate)
     - 146.1 mW: 138.4 mW in the partitions (17.3 mW each) and 7.7 mW in
       the top's own cells
     - run 034 sign-off (power group)
   * - Power of one partition on the workload, TT (estimate)
     - 17.17 mW (release 1.1: 17.29 mW)
     - run 034 sign-off of the partition
   * - Current per rail at 0.70 V (estimate)
     - 209 mA, about 5.8 mA a bump
     - from the power above
   * - Static drop budget
     - 3% of the supply per rail, shared as 1% in a partition and 2% at the
       top, since their drops add
     - specification
   * - Drop in a partition (estimate)
     - 0.30% on VDD and on VSS (2.1 mV)
     - run 034, sign-off's drop check
   * - Drop at the top (estimate)
     - 0.87% on VSS, 0.85% on VDD (6.1 mV, near ``u_layer4``)
     - run 034, sign-off's drop check
   * - Drop at the top, the layout flow's own estimate
     - 1.12% on VDD, 1.06% on VSS
     - placed layout of run 034, partitions at 17.3 mW and the top's cells
       at the timer's default activity

The power is an estimate, because the SRAMs have a typical-only model and
the activity comes from a run without cell delays. The top counts each
partition as one load of 17.3 mW (release 1.1's figure, a little above the
17.17 mW of release 1.2), so the drop analysis does not see where inside a
partition its current flows.

Each level carries about 30 pF of decap, placed before detailed routing
beside the clock buffers and the densest registers (``DECAPx1`` to
``DECAPx10``, run 034). The partition holds 30.0 pF in 9,117 cells and the
top's own area 30.0 pF in 8,291 cells, so the whole block holds 270 pF. The
decap cells are in the DEF and GDS of each level but not in its netlist.
The static drop figures above do not depend on them.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - rails of the spine's, the bay's and the stations' cells
   * - M7
     - vertical
     - 0.544
     - 4.32, VDD and VSS 2.16 apart
     - straps over the spine, channels, gap and bay, joined to the rails
       by stacks two cuts wide
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps over each partition, V6 arrays onto its M6 straps
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - mesh
   * - M9
     - vertical
     - 1.6
     - 8.0
     - mesh and block pins, fed by the bumps

Via arrays use a cut pitch of 78 nm on V6 and V7 and 114 nm on V8, since the
tool's default spacing breaks the kit's rules there.

Base and profile-3 revisions
----------------------------

The ECO revision adds compression profile 3 inside the partition (see the
Interface specification, section "Quantizer"). The base revision codes such
a block as profile 2. The top is frozen for the ECO: its netlist, ports and
clock tree are those of the base revision, and its sign-off configuration
holds them against the base top's netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Base against ECO
   * - Partition GDS and netlist
     - differ: 135 cells added, 88 removed, none moved, no spare cell
       used, and one new register (the history flop) on an existing clock
       leaf and scan chain (run 034 layout). The ECO keeps the base
       partition's decap
   * - Partition LEF
     - same size, pins and M1 to M6 obstructions; only the obstructions of
       the threshold-voltage layers differ
   * - Partition Liberty (three corners)
     - differ, since the partition's timing changes (estimates, as for the
       base). In run 034 sign-off the ECO partition has +25.4 ps setup at
       SS and +7.8 ps hold at FF, as the base has, and it draws 17.18 mW on
       the workload (the base: 17.17 mW), both estimates
   * - Top netlist, ports, clock tree and DEF
     - the same; the ECO top's DEF is a copy of the base one
   * - Top GDS
     - differs only in the partition layout merged into the eight instances
   * - Top abstract and timing models
     - the base from the base top's database, and the ECO from its DEF (a
       copy of the base DEF) with the ECO partition's views under the eight
       instances. The pins and obstructions are the same
   * - Constraints
     - written afresh for each revision, from the same constraint sources

In the ECO revision, chain 3 of the partition holds the history flop, so it
has 1,452 flops and gives back what was shifted in, where the base chain
inverts. Top chains 3, 7, 11, 15, 19, 23, 27 and 31 therefore have 1,452
flops and do not invert, and the 35 chains hold 51,706 scan flops. The
other chains are as in the base, and loading still takes 2,599 shift
cycles. In run 034 the scan check shifted data through every chain of both
revisions without a wrong bit.

Metal revision
--------------

The metal revision adds a block sequence number to every header (bits
[50:47]) and reads 0x444D0101 in ``ID``. It is made on the routed base
layouts of both levels by a change of wires and vias only: no cell is
added, removed, moved or resized, and fill, decap, the clock tree and the
pins of both levels are those of the base. The masks that differ from the
base revision's are these, read from the layers of the rerouted nets in
the metal DEFs of release 1.5 (run 042):

.. list-table::
   :header-rows: 1

   * - Level
     - Changed masks
     - Unchanged masks
     - Nets routed again
   * - ``demap_layer``
     - M1, V1, M2, V2, M3 (36 nets each), V3, M4 (25 nets each)
     - V4, M5, V5, M6 and above
     - 36: 16 of the base (tie nets, the stamp, reset and first-flag nets,
       the four ``ew_data`` inputs, spare scan links) and 20 new
   * - ``demap_top``
     - M1, V1, M2, V2, M3 (one net, ``u_regs._1391_``)
     - V3, M4 and above
     - 1

The partition's change uses 24 spare cells of clusters 15, 12 and 16 near
the egress port (implementation plan, "A metal-only fix"). Its pins, LEF
and port timing stay, apart from ``ew_data[50:47]``, whose registers take a
new D path through a spare AO21 or AO22. The top's change moves ID bit 0
from its tie-low to its tie-high. The target for the top was M1, V1 and M2
only, but the tie-high stands two rows below the load, so the wire climbs
to M3. The top's V2 and M3 masks therefore differ from the base, which
``signoff/pending`` records.

.. list-table::
   :header-rows: 1

   * - View
     - Base against metal
   * - Partition GDS, DEF and netlist
     - differ in the 36 nets; cells, places, fill and decap are the same
   * - Partition LEF
     - the same size, pins and obstructions
   * - Partition Liberty (three corners)
     - written afresh. Sign-off of the metal partition gives +28.2 ps setup
       at SS and +7.9 ps hold at FF, as the base, and 17.17 mW on the
       workload (estimates, as for the base; run 042)
   * - Top GDS, DEF and netlist
     - differ in one net, and in the partition layout merged into the eight
       instances
   * - Top abstract and timing models
     - written afresh from the metal top's DEF with the metal partition's
       views; pins and obstructions are the same
   * - Constraints
     - written afresh for the revision, from the same constraint sources

The scan chains, their lengths and their inversions are those of the base
revision: the spare flops that the fix took were already in chains.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the base revision's function on layouts of its own for
an 833 ps core clock. It fits the same chip floorplan: the die, the
partition outline, every top pin and partition pin, the layers and the
supply grid are the 1.0 GHz grade's, and ``ID`` reads 0x444D0100. What the
chip sees differently:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
   * - Core clock
     - 833 ps; ``pclk`` and the shift clocks stay at 10 ns
   * - Port budgets
     - the same in ps as at 1.0 GHz: 400 ps outside on beam samples, 550 ps
       on weight load, 450 ps on egress, 5 ns on APB
   * - Clock latency at SS
     - 433 ps at the top's registers and 213 ps inside a partition from
       its clock pin, sign-off's means (1.0 GHz: 497 and 224 ps; run 042);
       inside the top, one buffer ahead of each partition's clock pin
       (three at 1.0 GHz) brings the partitions' registers level with the
       spine's
   * - Port registers
     - the west port registers clock ahead of the mean, the farthest
       32.5 ps from it at SS (bar 41.7 ps)
   * - Power on the workload, TT
     - 177.17 mW for the chip, 20.64 mW a partition (each SRAM counted at
       3.0 mW at full access); estimates, as at 1.0 GHz
   * - Static drop
     - 0.28% in a partition, 1.06% at the top, on the assumed bump array
   * - Reset
     - ``bs_ready`` and ``wl_ready`` are cleared through a synchronizer of
       their own at the west edge; the reset timing at the ports is the
       base's

Its hand-off folders are written by ``make handoff`` beside the 1.0 GHz
grade's (``build/handoff/1g2/``), from its layouts and sign-off runs. The
grade came with release 1.4 (run 041); release 1.5 (run 042) laid it out
afresh from the repaired RTL.

Spare cells and revision field
------------------------------

Both levels carry clusters of spare cells, so that a fault found late can
be mended in metal alone. A partition holds 18 clusters of 29 cells (522
cells, 1.9% of its 27,617 placed cells) over its whole core, and the top 26
clusters of 19 cells (494 cells, 2.6% of its 19,226) in the spine and the
egress bay. The channels, the gap before the bay and the station rows hold
none. No row point lies more than 20.4 um from a cluster in a partition, or
19.8 um at the top. The clusters stand at these places (the mean place of
a cluster's cells, in the level's own frame):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - x (um)
     - y (um)
   * - Partition
     - ``c00``, ``c04``, ``c08``, ``c09``, ``c12``, ``c15``
     - 15.1, 43.0, 73.1, 101.2, 129.1, 159.0
     - 13.5
   * - Partition
     - ``c05``
     - 43.0
     - 32.9
   * - Partition
     - ``c01``, ``c06``, ``c10``, ``c13``, ``c16``
     - 22.3, 72.4, 101.1, 129.1, 159.1
     - 38.6
   * - Partition
     - ``c02``, ``c03``, ``c07``, ``c11``, ``c14``, ``c17``
     - 22.3, 32.5, 72.4, 101.1, 129.1, 159.1
     - 64.0
   * - Top, spine
     - ``c00`` to ``c20``, west to east
     - 18.9 to 720.9, about every 35
     - 86.1
   * - Top, bay
     - ``c21`` to ``c24``, and ``c25``
     - 727.2, and 728.9
     - 18.1, 52.1, 120.4 and 154.4, and 86.1

A spare cell is named ``spare_cNN_KINDk``, with the cluster ``NN`` and a
count ``k`` from 0 within the kind. The kinds are ``sdfh``, ``nand2``,
``nor2``, ``inv``, ``xor2``, ``ao21``, ``ao22``, ``aoi22``, ``oa21``,
``buf``, ``tielo`` and ``tiehi``, after the cell (``SDFHx1``, ``NAND2x1``
and so on). In the partition they sit inside each instance, so
``u_layer5/spare_c07_nand21`` is the second NAND2 of cluster 7 in layer 5.
Every gate input and the D input of every spare flop go to one of the
cluster's tie-low cells, and every gate output is open. Each cluster also
holds one tie-high cell with its output open. The spare flops are on a leaf
of ``clk``, on ``scan_en`` and in the scan chains (see Scan). The spares
and their ties are fixed in place, and the spare gates, the ties and the
tie nets are dont_touch (the spare flops are not, since the tree and the
chains connect them). A chip flow that reads the block's netlist must keep them, and
lint will report their open outputs and the unloaded tie-high cells, which
are intended.

A metal-only fix starts from the release's routed database of the level
and changes only routing and vias. No cell is added, removed, moved or
resized, so the base layers, the size and the pins stay those of the
release. The fix takes spares off their tie nets, wires them in and is
signed off with the release's base layers frozen. The level's netlist,
SPEF, timing models and GDS change, and the chip must take them together.
A fix in the partition changes all eight instances, and it must keep out of
the three M6 bands that the abstract leaves open, because the top's egress
words run there. The implementation plan, section "A metal-only fix", gives
the steps. The profile-3 ECO is not such a fix, since it adds cells, and
it uses no spare.

Bits 7:0 of ``ID`` come from eight tie pairs in the top's register file,
one for each bit (``u_regs.g_revision[i].u_tie``). The tie-low ``u_low``
drives the read logic and the tie-high ``u_high`` stands beside it with its
output open, so the field reads 0x00 and ``ID`` reads 0x444D0100. A metal
revision sets bit i by moving the wire at the read logic from the ``L`` pin
of ``u_low`` to the ``H`` pin of ``u_high`` on M1 and M2, and every metal
revision should change the field, so that software can tell the revisions
apart. The pairs lie in the spine, at most 1.37 um apart (cell centres in
the top's frame, run 034):

.. list-table::
   :header-rows: 1

   * - Bit
     - ``u_low`` (um)
     - ``u_high`` (um)
     - Net of ``u_low``, and its loads
   * - 0
     - 312.201, 87.885
     - 311.985, 86.535
     - ``u_regs._1391_``, to ``u_regs._3358_/A``
   * - 1
     - 314.037, 89.505
     - 313.443, 88.965
     - ``u_regs._1392_``, to ``u_regs._3514_/B2`` and ``/B3``
   * - 2
     - 345.249, 87.075
     - 344.871, 86.805
     - ``u_regs._1393_``, to ``u_regs._3664_/A2``
   * - 3
     - 316.683, 85.995
     - 315.441, 86.535
     - ``u_regs._1394_``, to ``u_regs._3717_/B1``
   * - 4
     - 316.035, 89.235
     - 316.791, 89.775
     - ``u_regs._1395_``, to ``u_regs._3754_/A``
   * - 5
     - 346.491, 87.075
     - 346.761, 86.805
     - ``u_regs._1396_``, to ``u_regs._3880_/B1``
   * - 6
     - 315.549, 88.425
     - 315.333, 89.235
     - ``u_regs._1397_``, to ``u_regs._3893_/A``
   * - 7
     - 315.873, 89.235
     - 316.899, 89.235
     - ``u_regs._1398_``, to ``u_regs._4011_/A``

Views
-----

``make handoff`` collects the views of the three revisions into
``build/handoff/REVISION/LEVEL/``, where the revision is ``base``, ``eco`` or
``metal``
and the level is ``demap_layer`` or ``demap_top``. It packs what the layout
flow and the sign-off runs have already left in ``build/``. It runs no
sign-off and rebuilds no layout, and it fails when a layout, a sign-off
report or a sign-off console log is missing. The folder holds these files,
with ``LEVEL`` standing for the level's name:

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Source
   * - ``LEVEL.gds``
     -
     - the level's merged GDS (``final.gds`` of the layout), with the fill
       and decap cells
   * - ``demap_layer.lef``
     -
     - the partition's abstract as the top reads it, with the free M6 bands
       open (``views/demap_layer.lef``)
   * - ``demap_top.lef``
     -
     - abstract of the routed top (see below for the source of each
       revision). Every layer that the top uses, M9 included, is closed over
       the whole die except at the pin shapes, so the chip reaches the block
       only at its signal pins and its M9 supply straps
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast (func mode)
     - timing model of the routed level, one session per corner, with
       ``scan_en`` and ``test_mode`` free
   * - ``LEVEL.v``
     -
     - final netlist of the layout flow, without fill or decap cells. The
       tap cells (``TAPCELL_ASAP7_75t_R``) remain, 1,727 in the partition
       and 2,858 in the top's own logic
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - slow, typical, fast
     - the parasitics that the sign-off run extracted (``SS.spef``,
       ``TT.spef``, ``FF.spef``). The top's files hold the top's own nets
       only and stop at the partition pins
   * - ``LEVEL_MODE_CORNER.sdc``
     - func or shift, at slow, typical or fast
     - the constraints of the mode with the port budgets resolved on the
       signed-off layout at that corner (see Constraints)
   * - ``signoff_report.json``, ``signoff_console.log``
     -
     - the level's sign-off report and console output
   * - ``MANIFEST.tsv``
     -
     - one row for each file above

The corners are those of the cell libraries: slow is SS at 0.63 V and
100 C, typical TT at 0.70 V and 25 C, and fast FF at 0.77 V and 0 C.

The views rest on these files of the ASAP7 platform of
OpenROAD-flow-scripts. The paths are relative to the platform's folder
(``$FLOW_HOME/platforms/asap7``), and none of the files is copied into the
hand-off.

.. list-table::
   :header-rows: 1

   * - Kit file
     - Path
   * - Technology LEF
     - ``lef/asap7_tech_1x_201209.lef``
   * - Cell LEFs
     - ``lef/asap7sc7p5t_28_R_1x_220121a.lef``, and the ``L`` and ``SL``
       files of the same release
   * - Cell GDS
     - ``gds/asap7sc7p5t_28_R_220121a.gds``, and the ``L`` and ``SL``
       files of the same release
   * - Cell Liberty of one corner (``SS``, ``TT`` or ``FF``)
     - ``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_*.lib.gz`` for the
       groups ``INVBUF``, ``SIMPLE``, ``AO`` and ``OA``, and
       ``lib/NLDM/asap7sc7p5t_SEQ_VT_CORNER_nldm_220123.lib``, each for
       ``LVT``, ``RVT`` and ``SLVT``
   * - SRAM LEF
     - ``lef/fakeram_256x64.lef``
   * - SRAM Liberty
     - ``lib/NLDM/fakeram_256x64.lib``, typical only (0.70 V, 25 C), read
       at every corner
   * - SRAM layout
     - none

The kit's SRAM ``fakeram_256x64`` has no layout, so the GDS merge leaves it
as a black box. Each ``LEVEL.gds`` refers to ``fakeram_256x64`` from the
partition's structure (four places, so 32 in the top) but holds no
structure of that name. Before the chip runs its GDS merge, DRC or LVS, it
must supply a layout cell named ``fakeram_256x64`` that matches the size and
pins of the SRAM LEF, or treat those 32 places as black boxes in each of
these steps.
Timing and power that involve the SRAMs rest on the typical-only model, so
they are estimates.

The partition's timing models are the views that the top of the same
revision was signed off with (``views/demap_layer_CORNER.lib``). We write
the top's models the same way, in ``flow/top_views.tcl``. Each session loads
the cell libraries of one corner and the partition's model of that corner
only, reads the routed top (the base top's database) and its extracted
parasitics, and reads ``constraints/demap_top.sdc`` alone.
The port drivers and loads of ``demap_top_io.sdc`` are left out, because a
driving cell would count into every arc of the model. ``scan_en`` and
``test_mode`` are left free, so that their pins keep their arcs, and every
model then also holds the scan paths. When the chip times the block in
functional mode with these models, it must set case analysis 0 on both
pins, as ``demap_top_func.sdc`` does at the block's ports, or the scan
paths are timed as well. No model is written for shift mode. Scan shift at
chip level is timed from ``demap_top_shift.sdc``, which holds both pins
high and sets the 10 ns ``clk`` period, on the top's netlist and SPEF with
the partition's models under the eight instances, as the top's sign-off
times it.

In the base top's models of release 1.2, each corner written in a session
of its own from the run 034 layout, the clock-to-output of ``bs_ready``
reads 667.6 ps slow, 488.7 ps typical and 384.1 ps fast at the first table
entry, and the model's clock insertion (``max_clock_tree_path``) 424.6,
316.1 and 255.3 ps, so the corners were not mixed (release 1.1: 719.5,
531.6 and 423.2 ps, and 485.9, 362.9 and 293.1 ps).

The ECO revision keeps the frozen top. Its netlist is the base top's, its
GDS merges the ECO partition's layout, and its abstract and models are read
from its DEF with the ECO partition's abstract and models under the eight
instances. The two revisions' top abstracts hold the same pins and
obstructions.

The manifest lists the file, its size in bytes and its SHA-256, the commit
(``git rev-parse HEAD``), whether the working tree was clean, the run (the
make variable ``RUN``, "unrecorded" by default), the sources and the
sources that a sign-off report lists among its inputs. Each of those must
still match the checksum in the report of that revision's partition or top
run, and each copied file must match its source, or the manifest is not
written and ``make handoff`` fails. A GDS, DEF, partition view or
constraint file that changed after sign-off read it is caught this way.
Sign-off reads neither the top's database nor the partition's netlist,
and it reads the top's netlist only as the frozen start of the ECO top, so
these files are held to their sources alone. The sources recorded for
``demap_top.lef`` are the top's layout only. The partition abstract that
it is written with is not among them, so the manifest does not record
which partition abstract lay under the top's abstract.

The sessions that write the top's abstract and models keep their logs in
``build/handoff/REVISION/logs/`` (``top_lef.log`` for the abstract and
``top_CORNER.log`` for each model). The logs are not in the level's folder,
and the manifest does not list them.

Note these limits of the views:

- ASAP7 has one set of extraction rules, so the three SPEF files of a
  level are the same file under three names.
- The top's timing models leave out exceptions with ``-to`` or
  ``-through``, as the layout tool warns. At the top these are the bounds
  and hold exceptions on the crossings between ``clk`` and ``pclk``, so the
  models are tighter there than the layout. The partition's constraints
  have no such exception.
- The top's models use the parasitics of the layout flow, and the SPEF
  files those of sign-off.
- The top's abstract has not been read into a chip floorplan or router,
  and the models have not been compared with flat timing of the chip.
- ``make handoff`` needs the reports and console logs of a whole
  ``make signoff``, and fails without them. The views of release 1.2 are
  those that its release run (run 034) wrote.

The partition is timed at the top by its views alone. Flat timing across
both levels is one of the project's own checks. It links both netlists
with the hierarchy kept, reads the top's SPEF for the top's nets, and reads
the partition's SPEF once under each instance
(``read_spef -path u_layer0`` to ``u_layer7``). Some timers keep only the
last file that ``read_spef`` gave them, so check that every copy is
annotated.

Constraints
-----------

Each hand-off folder holds six constraint files, one for each mode and
corner, named ``LEVEL_MODE_CORNER.sdc`` (``demap_layer_func_slow.sdc``,
for example). They are plain SDC: they source nothing, name no path and
need no variable set before they are read. Each one is written by the
timer's ``write_sdc`` in a session of its own, which reads the layout and
the parasitics of the level's sign-off run at that corner, marks the clock
tree as built, reads ``constraints/LEVEL_io.sdc`` and
``constraints/LEVEL.sdc`` as sign-off does, and propagates the clocks.

.. list-table::
   :header-rows: 1

   * - Analysis
     - File
     - Read with
   * - Setup in functional mode
     - ``LEVEL_func_slow.sdc``
     - the slow cell libraries and ``LEVEL_slow.spef``
   * - Hold in functional mode
     - ``LEVEL_func_fast.sdc``
     - the fast cell libraries and ``LEVEL_fast.spef``
   * - Typical timing and power in functional mode
     - ``LEVEL_func_typical.sdc``
     - the typical cell libraries and ``LEVEL_typical.spef``
   * - Scan shift (10 ns ``clk``)
     - ``LEVEL_shift_slow.sdc``, ``LEVEL_shift_fast.sdc`` and
       ``LEVEL_shift_typical.sdc``
     - the libraries and SPEF of the same corner

The top is timed with the partition's model of the same corner
(``demap_layer_CORNER.lib`` from the partition's folder of the same
revision) under the eight instances, as its sign-off does.

Each file holds the clocks with their periods, their uncertainty and
propagated latency, the case analysis on ``scan_en`` and ``test_mode``, the
5% derates and the SRAM's 10%, the design rules, the driving cell and load
of every port, and an input or output delay, maximum and minimum, on every
timed port. The top's files also hold the bounds on ``rst_n``, ``presetn``
and the crossings between ``clk`` and ``pclk``
(``set_max_delay -ignore_clock_latency``) with their hold exceptions. Times
are in ps and capacitances in fF, as the ``set_units`` line at the head of
each file states.

The port budgets count from the mean clock arrival at the block's port
registers, which SDC cannot name. Each delay therefore carries
``-reference_pin`` with the clock pin of the one register whose arrival at
that corner, midway between early and late, lies nearest the mean. The
timer adds that pin's clock latency to the delay, the late one to a maximum
and the early one to a minimum. A beam-sample input of the top with
``-max 400`` at SS must thus arrive 400 ps after the late clock edge at the
reference register, which comes a little after the mean arrival at the port
registers given in Clock entry and latency.

The nearest register is a different one at each corner, so a file must be
read only with the libraries and parasitics of its own corner. Read at
another corner, it keeps a register whose latency there need not lie near
the mean. The reference pins are inside the block, so the files serve to
time the block from its netlist and SPEF. With the block's timing models
the chip sets its own port constraints, and these files give the budgets
that the block was signed off with.

The writing session reads the cell libraries that the sign-off run read.
Sign-off's copies of the kit's flop libraries have no conditions on the
clock-gate arcs, and with the kit's own files the timer chose other
reference registers in shift mode. The delivered files are read with the
kit's libraries all the same. The constraint files are among the sources
that the manifest holds to the sign-off reports, so constraints changed
after sign-off stop ``make handoff``.

``make check-handoff`` times each of the four folders from its own netlist,
SPEF and constraints with the kit's libraries (for the top, with the
partition's models from the folder of the same revision), one session for
each mode and corner. It compares the worst setup slack at SS and the worst
hold slack at FF of each mode with the figures ``setup_slack_MODE_SS_ns``
and ``hold_slack_MODE_FF_ns`` of ``signoff_report.json``, prints both,
and fails on a difference over 1 ps, a missing file, or a constraint file
that sources another or names an installation path.
``make check-bad-handoff`` shows it failing on a copy of the base
partition's folder whose functional clock at SS is cut to 900 ps.

Two things decide whether another timer reproduces these figures, and the
check was first run without either. The kit's flop libraries put a
condition on the clock arc of the clock gate (ICGx1), and OpenSTA passes no
edge through a gate whose test enable is held at 1. In shift mode the
registers behind the gates are then untimed, and the top's shift setup
read 346 ps better than sign-off's. Read the flop libraries with that
condition deleted, as sign-off does and as the check does:

.. code-block:: none

   sed '/when : "(ENA) + (!ENA \* SE)";/d' asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib > copy.lib

Timers also differ on the arrival that they take at a port delay's
reference register. OpenSTA, which sign-off runs, takes the late arrival
for a setup check and the early one for a hold check. The layout tool's
timer took the early arrival with pessimism removal for setup, and read
the port-limited slacks of release 1.0.1 13 to 29 ps lower (the top's
functional setup 59.8 ps against 89.1 ps). The check therefore runs
OpenSTA, and with both measures every figure of the four folders equals
sign-off's (release 1.0.1, run 028; release 1.1, run 032; release 1.2,
run 034).

What was run
------------

Release 1.4 was built by its release run (run 041), ``make signoff
RELEASE=1`` and ``make handoff RUN=041`` in a clean clone of commit
ef750b7. The layouts of the three 1.0 GHz revisions equal release 1.3's
byte for byte, so the figures of the other sections stand; the 1.2 GHz
grade's figures come from run 041 and the closure records (runs 038 and
040). Our own checks passed on all three revisions and on the grade, and
the hand-off check timed every folder of the three revisions and of the
grade against its sign-off report.

Release 1.3 was built by its release run (run 036), ``make signoff
RELEASE=1`` and ``make handoff RUN=036`` in a clean clone of commit
fb675f8. Its base and ECO layouts equal release 1.2's byte for byte, so the
figures of the other sections stand, and the metal revision's figures come
from run 036 and from the fix's record (run 035). Our own checks passed on
all three revisions, and the hand-off check timed every folder of the three
revisions against its sign-off report.

The text below describes release 1.2's run, whose figures the sections
above use.

Release 1.2 was built by its release run (run 034), which ran
``make signoff RELEASE=1`` and then ``make handoff RUN=034`` in a clean
clone. The figures on this page were read on the layouts of main at commit
5077334 (``build/layer``, ``build/top`` and ``build/eco``), which the release
run rebuilt, and the DEFs of the release run equal them byte for byte.

The sign-off figures come from the release run, which passed every check
of all four configurations under the release bars. Clock arrivals at the
top's port registers, clock slew and data transitions at the top also come
from our own checks and the timing query below, where the text says so.

Our own checks (scan shift, reset X, SLVT share, clock report, flat timing,
clock-path slew, spare cells and the hold-buffer count) passed on both
revisions of these layouts, and flat timing gave the figures in Port
timing.

The partition pins' clock arrivals, the per-interface slacks and the
station transitions come from a timing query with the layout flow's timer
and parasitics, which is not one of the recorded checks. We ran the same
query on the layout of release 1.1 for the comparisons above. The layout
flow's own drop estimate comes from its report stage, run again on the
placed top (and on release 1.1's, which gave that release's figures again),
since ``make signoff`` does not run that stage. The pins of both levels and
the station cells were compared with release 1.1's DEFs, the decap counts
were read from the layout reports, and the spare clusters and tie pairs
from the DEFs and our spare-cell check. The tap counts in Views were
counted in the final netlists, which hold as many as release 1.1's. The
extent of the top's SPEF and the SRAM references in the GDS were read from
the files of run 028 and not read again. The top's timing model figures in
Views were read from the models that the hand-off of run 034 delivered, and
its hand-off check gave every figure equal to sign-off's (0.000 ps).

The views were not read into a chip floorplan or timer.
