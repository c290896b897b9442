Integration notes
=================

``demap_top`` is a block of 709.83 x 172.80 um that holds eight copies of the
hardened partition ``demap_layer`` in two rows, with the top's own logic in a
horizontal spine between them. The north row (``u_layer0`` to ``u_layer3``)
is placed R0 above the spine and the south row (``u_layer4`` to
``u_layer7``) MX below it, so every partition faces the spine with its pin
edge. Layers 0, 1, 4 and 5 sit in the west half and 2, 3, 6 and 7 in the east
half, which is what the spine's pipeline registers assume. The top routes
signals on M2 to M7 and its supply grid on M7 to M9, and is fed from an
assumed array of bumps above M9.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition (routed abstract)
     - 173.664 x 77.76 um
   * - Columns, lower left x
     - 1.104, 179.088, 357.072 and 535.056 um
   * - Rows, lower edge y
     - south 1.08 um (MX), north 93.96 um (R0)
   * - Channels between columns
     - 4.32 um, plain, no cells
   * - Spine
     - 15.12 um (56 rows), cells in the middle 48 rows
   * - Core margin
     - 1.08 um

A partition's pins lie on its own M5 tracks, so each column starts on a
multiple of the M5 pitch (48 nm). The first column therefore starts at
1.104 um and not at the core edge. The four rows of the spine next to each
partition carry no cells. The partition pins stand two tracks apart along
the spine's edges, and their wires need the lower layers there to turn into
the spine.

Partition pins and edges
------------------------

All 237 signal pins of ``demap_layer`` are on M5 on its south edge (in its
own frame), which faces the spine. The supply pins are its M6 straps.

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
     - ``clk`` (86.40), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 57.89 to 115.68
   * - Status
     - ``sos_err``, ``sym_slot``, ``sym_start``, ``drained``
     - 115.78 to 130.75
   * - Egress
     - ``ew_*``
     - 122.30 to 146.40
   * - Supply
     - ``VDD``, ``VSS`` on M6, six strap pairs across the full width
     - 0 to 173.664

The abstract closes M1 to M5 over the whole partition and M6 over the six
bands that hold its straps. The other three M6 bands of each partition
(8.64 um each, 135 tracks) stay open to the top.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
   * - Beam samples, weight load
     - west, within the spine
     - M4, M6
     - 112
   * - Egress
     - east, within the spine
     - M4, M6
     - 135
   * - APB
     - south, the middle 200 um
     - M7
     - 81
   * - ``clk``
     - south, at the middle (x = 354.9 um)
     - M7
     - 1
   * - ``pclk``, resets, test controls, ``scan_in``/``scan_out`` 0 to 31
     - south
     - M7
     - 69
   * - ``scan_in``/``scan_out`` 32 to 34 (the top's own chains)
     - south, near the ends of each chain
     - M7
     - 6

The south pins reach the spine on M7 over the south row.

Spine and buses
---------------

The spine carries the broadcast and weight buses of each half, the config
bus, each partition's controls and status, and the top's local logic. The
egress words of each row run east on the free M6 bands over that row, since
the egress merge and its port registers are at the east end. At the middle
of the die the designed count is:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Where
   * - Beam-sample broadcast of the east half
     - 43
     - spine
   * - Weight bus of the east half (address and data)
     - 74
     - spine
   * - Config bus of the east half
     - 27
     - spine
   * - Controls and status of the four east partitions
     - 44
     - spine
   * - Egress words of the four west partitions (valid, 64 data, first,
       last, credit back)
     - 272
     - M6 bands, 136 a row
   * - Test controls
     - 2
     - spine

That is 190 bus wires in the spine against 551 horizontal tracks on M4 and M6
in 15.12 um (315 and 236). The placed netlist of run 019 has 292 spine nets
and 358 egress nets across that cut, so the top's own logic adds about 100
nets to the spine's buses. A spine of 12.96 um fitted the buses but
overflowed in global routing once the partition pins were reached on their
tracks. At 15.12 um the spine runs at its capacity: global routing leaves
one to three gcell edges at its middle one track over, which the detailed
router clears, and spines of 15.66 and 16.20 um did no better (the run
records of the top route give the trials).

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
     - rails of the spine's cells
   * - M7
     - vertical
     - 0.544
     - 4.32, VDD and VSS 2.16 apart
     - spine straps, joined to the rails by stacks two cuts wide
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

Assumed bumps
-------------

The block is fed from an array of 68 bumps at a pitch of 40 um, 17 columns by
4 rows centred on the die, with VDD and VSS in a checkerboard. Each pad is
16 um wide and lands on the two M9 straps of its net below it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Columns, x (um)
     - 34.915 + 40 i, i = 0 to 16
   * - Rows, y (um)
     - 26.4, 66.4, 106.4, 146.4 (j = 0 to 3)
   * - VDD bumps
     - i + j even (34)
   * - VSS bumps
     - i + j odd (34)

Sign-off takes three points on each strap under each pad as the sources. The
static drop budget is 2% of the supply at the top and 1% inside a
partition. Each partition draws 31.9 mW, the figure of its own whole run,
and the top's whole sign-off (run 021) then reads 1.58% on VDD and 1.62% on
VSS at the typical corner, worst over a partition of the south row (an
estimate, since each partition counts as one load). The layout's report gives an earlier estimate on the placed design,
with the top's cells at the timer's default activity.

Clock entry and latency
-----------------------

``clk`` enters at the middle of the south edge and ``pclk`` on the south
edge near the APB pins. The top's tree reaches each partition's clock pin
earlier than its own registers by the partition's own insertion delay, which
the timing views give as ``max_clock_tree_path`` and ``min_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition insertion (view)
     - Partition clock pins (top tree)
     - Top registers, mean
   * - slow
     - 160 to 220 ps
     - 174 to 183 ps
     - 385 ps
   * - fast
     - 94 to 128 ps
     - 105 to 115 ps
     - 231 ps

The eight partition pins lie within 9 ps of each other at the slow corner
and 10 ps at the fast one. The figures are from the routed top of run 019
with its extracted parasitics.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use at the top
   * - Abstract
     - ``build/layer/views/demap_layer.lef``
     - floorplan, grid, placement and routing (free M6 bands open)
   * - Timing, per corner
     - ``build/layer/views/demap_layer_{slow,typical,fast}.lib``
     - timing and repair, one corner's view in each session that writes
       or reads it
   * - Layout
     - ``build/layer/final.gds``
     - merged into the top's GDS under the instances of ``demap_layer``

The partition is timed at the top by its views alone. Flat timing across
both levels is one of the project's own checks.
