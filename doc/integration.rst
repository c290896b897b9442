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

``make handoff`` collects the views of both revisions into
``build/handoff/REVISION/LEVEL/``, where the revision is ``base`` or ``eco``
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
     - the level's merged GDS (``final.gds`` of the layout)
   * - ``demap_layer.lef``
     -
     - the partition's abstract as the top reads it, with the free M6 bands
       open (``views/demap_layer.lef``)
   * - ``demap_top.lef``
     -
     - abstract of the routed top, written from its database with every
       layer that the top uses closed over the die, so the chip sees only
       the pins and the M9 supply straps
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast (func mode)
     - timing model of the routed level, one session per corner
   * - ``LEVEL.v``
     -
     - final netlist of the layout flow, without fill cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - slow, typical, fast
     - the parasitics that the sign-off run extracted (``SS.spef``,
       ``TT.spef``, ``FF.spef``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func, shift
     - ``constraints/LEVEL_io.sdc`` and ``constraints/LEVEL.sdc`` in the order
       that sign-off reads them, after a line that sets ``SIGNOFF_MODE``
   * - ``signoff_report.json``, ``signoff_console.log``
     -
     - the level's sign-off report and console output
   * - ``MANIFEST.tsv``
     -
     - one row for each file above

The corners are those of the cell libraries: slow is SS at 0.63 V and
100 C, typical TT at 0.70 V and 25 C, and fast FF at 0.77 V and 0 C.

The partition's timing models are the views that the top of the same
revision was signed off with (``views/demap_layer_CORNER.lib``). We write the top's models the same
way, in ``flow/top_views.tcl``. Each session loads the cell libraries of one
corner and the partition's model of that corner only, reads the routed top
and its extracted parasitics, and reads ``constraints/demap_top.sdc`` alone.
The port drivers and loads of ``demap_top_io.sdc`` are left out, because a
driving cell would count into every arc of the model. ``scan_en`` and
``test_mode`` are left free, so that their pins keep their arcs. On the
builds of runs 022 to 025, each of the 205 clock-to-output arcs of the
top's models is fastest at the fast corner and slowest at the slow one. For
``bs_ready``, for example, the first table entry reads 738.0 ps slow,
538.5 ps typical and 434.2 ps fast, and the model's clock insertion reaches
370.3, 280.2 and 231.6 ps.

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
these files are held to their sources alone.

Note these limits of the views:

- ASAP7 has one set of extraction rules, so the three SPEF files of a
  level are the same file under three names.
- The SDC files source the sign-off command's ``sdc.tcl``, whose
  ``at_mean_arrival`` sets each port budget against the mean clock
  arrival at the registers. A tool without that file needs the budgets
  as plain ``-clock`` delays instead.
- The top's timing models leave out exceptions with ``-to`` or
  ``-through``, as the layout tool warns. At the top these are the bounds
  and hold exceptions on the crossings between ``clk`` and ``pclk``, so the
  models are tighter there than the layout. The partition's constraints
  have no such exception.
- The top's models use the parasitics of the layout flow, and the SPEF
  files those of sign-off.
- The top's abstract has not been read into a chip floorplan or router,
  and the models have not been compared with flat timing of the chip.
- The reports of runs 022 to 025 in ``build/signoff/`` have no console log
  beside them, because those runs came before ``make signoff`` kept one.
  ``make handoff`` therefore fails on the present build until sign-off runs
  again. It was tried with stand-in console logs in a scratch folder, named
  by the make variable ``HANDOFF_SIGNOFF``.

The partition is timed at the top by its views alone. Flat timing across
both levels is one of the project's own checks.
