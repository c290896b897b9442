Run 033: hold buffers of release 1.1, chains by gate and leaf, spare cells
==========================================================================

Release 1.1 (run 032) ends with 2,319 hold buffers in ``demap_layer`` and
3,558 in ``demap_top``, against 1,080 and 736 in release 1.0.1. This run
finds where they sit and why, fixes the cause, and adds the spare cells and
the metal-programmable revision field of release 1.2 on the way. The
release run that signs it all off is run 034.

Hold buffers of release 1.1
---------------------------

We traced every buffer of both final databases of run 032 to the pin where
its chain ends and back to the register or port that starts it, and read
the clock arrival at both registers at FF in shift mode (fast libraries
only, final SPEF, ``SIGNOFF_MODE=shift``). The stage that added a buffer is
the first of ``6_cts.def``, ``7_global_route.def`` and ``8_route.def`` that
holds its name. ``make hold-study`` runs ``scripts/hold_paths.tcl`` and
``scripts/hold_table.py`` on the layouts in ``build/``, and
``scripts/hold_buffers.py`` counts them in any netlist or DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Global route
     - After routing
     - Final
   * - Partition, 1.1
     - 1,259
     - +516
     - +544
     - 2,319
   * - Partition, 1.0.1
     - 536
     - +544
     - +0
     - 1,080
   * - Top, 1.1
     - 916
     - +2,201
     - +441
     - 3,558
   * - Top, 1.0.1
     - stage files not kept
     -
     -
     - 736

By the path repaired ("skew" is the capture register's clock arrival minus
the launch register's, both early, at FF; "unbuffered" is the slack less
the chain's delay):

.. list-table::
   :header-rows: 1

   * - Path
     - Partition 1.1
     - Median skew
     - Median unbuffered
     - Top 1.1
     - Median skew
   * - Scan link inside one leaf
     - 3
     - 0.0 ps
     - +8.6 ps
     - 4
     - 0.1 ps
   * - Scan link across leaves of one gate
     - 32
     - 0.6 ps
     - +11.0 ps
     - 117
     - 7.9 ps
   * - Scan link between gates, or gated and ungated
     - 1,331
     - 2.1 ps
     - +8.1 ps
     - 1,990
     - 2.2 ps
   * - Functional path
     - 535
     - 16.7 ps
     - -49.0 ps
     - 467
     - 8.9 ps
   * - Partition pin
     - n/a
     -
     -
     - 730
     -
   * - Port
     - 418
     -
     -
     - 250
     -

Clock arrivals by root at FF in shift mode: in the partition the ungated
tree averages 130.3 ps (361 registers), ``u_clock_gate`` 122.5 ps (1,227)
and the other 53 gates 119.0 to 129.5 ps. At the top the ungated ``clk``
tree averages 258.8 ps and its 165 gates 242.1 to 265.9 ps. Release 1.0.1's
partition averaged 97.5 ps over all registers.

So the scan links did not need buffers for a large skew. With 55 roots in
the partition in place of 6, chains stitched by location crossed from one
root to another on 1,331 links (448 in release 1.0.1). Such a link shares
little of a tree that is now 28 ps deeper, so the derates leave it at
about +8 ps unbuffered, under the 10 ps hold margin. We did not read the
common-path credit of each check, so that part is our reading. The repair
also padded ends that met the margin: the top's global-route log shows
1,098 buffers inserted for 26 ends under it. A partition's register was
estimated to launch about 23 ps before the top register that captures it
(from the mean latency inside the partition), which explains more of the
730 partition-pin buffers than in release 1.0.1 (about 1 ps there). We
did not trace that further.

Fixes and trials
----------------

1. Chains by clock gate at the stitch and by leaf after the tree (commit
   04cf77e). The chains keep their flops, their ends and their ports.
2. Hold repair of the ends under the margin only (an option of the
   router's repair, set by a hook in tools/, commit 74daba2).

Each was judged at the tree stage and then taken through the flow. Counts
by ``scripts/hold_buffers.py``; setup and hold are the flow's final timing
at SS and FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition tree
     - Partition final
     - Partition setup / hold
     - Top tree
     - Top final
     - Top setup / hold
   * - Release 1.1 (run 032)
     - 1,259
     - 2,319
     - +30 / +12 ps
     - 916
     - 3,558
     - +45 / +11 ps
   * - Fix 1
     - 688
     - 1,075
     - +19 / +13 ps
     - 242
     - 1,440
     - -1 / +12 ps
   * - Fixes 1 and 2
     - 598
     - 659
     - +19 / +10 ps
     - 99
     - 223
     - +52 / +11 ps
   * - Fixes 1 and 2, top pins as in release 1.1
     - 598
     - 659
     - +19 / +10 ps
     - 90
     - 163
     - +42 / +10 ps
   * - The same, top inputs repaired 12 ps earlier
     - 598
     - 659
     - +19 / +10 ps
     - 103
     - 242
     - +9 / +10 ps

The last row is the layout of release 1.2. Its top takes every pin from
release 1.1 (``flow/top_pins.tcl``): the new top netlist (the revision
field) had led the pin placer to move 343 of the 404 pins by up to 199 um,
and the chip's floorplan takes the pins from release 1.1. The classes
below are those of the last row.

The row before it signed off at both levels, but our flat timing check
failed it in functional mode: five top inputs (``eg_ready`` into
``u_egress.eg_layer[2]``, -7.6 ps, and paths from ``eg_ready``,
``bs_data[21]`` and ``wl_data[37]``) missed hold at FF. Flat timing takes
the input budgets against the register nearest the mean clock arrival of
all registers, and with the partitions' registers included that register
(``u_layer4/u_combiner.element_gain[6]``, 208.9 ps) stood 18.4 ps ahead of
the top's own reference (``u_egress.word_data[467]``, 227.3 ps). With the
repair now padding nothing beyond the 10 ps margin, those paths kept 10.8
to 16.4 ps at the top and lost 18.4 ps flat. In release 1.1 they had been
padded. The top's flow now repairs its data inputs' hold against a
reference 12 ps earlier, in its own timing only (``input_hold_extra``),
and flat timing then reads +7.0 ps hold and +8.9 ps setup in functional
mode. The setup figure fell from the previous row's on an egress path
(``u_egress.count[2][1]`` to ``eg_data[107]``) whose capture clock comes
50 ps before its launch clock.

With fix 1 alone the top missed setup at the flow's final timing by
1.5 ps, on ``wl_first`` into ``u_wl_steer.ready_q``. Four hold buffers
from the global route stood on that path, where the final hold slack was
79 to 194 ps, so they were padding. Fix 2 removed them. A partition chain
now crosses leaves 76 to 103 times in 1,451 flops. After both fixes the
classes are:

.. list-table::
   :header-rows: 1

   * - Path
     - Partition
     - Top
   * - Scan link inside one leaf
     - 3
     - 3
   * - Scan link across leaves of one gate
     - 1
     - 3
   * - Scan link between gates, or gated and ungated
     - 8
     - 15
   * - Functional path
     - 365
     - 18
   * - Partition pin
     - n/a
     - 112
   * - Port
     - 282
     - 91

The partition's gates now average 106.1 to 114.6 ps at FF around the
ungated tree's 110.4 ps, so the gated branches were left as the tree builder
made them.

Spare cells and the revision field
----------------------------------

The clusters of the implementation plan ("Spare cells") went in before the
first placement: 18 of 29 cells in the partition (522 cells) and 26 of 19
at the top (494). ``checks/spare_cells.py`` on the routed DEFs of the
third row:

.. code-block:: text

   share: 522 of 27617 placed cells, 1.89% (bounds 1.5% to 3%)
   largest distance: 20.38 um from row point (1.080, 30.105) um in ROW_107 to cluster c00, over 37240 row points (limit 25 um)
   flops in a scan chain: 36 of 36
   inputs tied to spare ties: 1026 of 1026 (72 tie cells, 18 with the output open)
   SPARES PASS

   share: 494 of 19520 placed cells, 2.53% (bounds 1.5% to 3%)
   revision ties: ID 0x444D0100, bits 7:0 = 0x00, pairs at most 1.51 um apart (limit 5 um)
   largest distance: 19.75 um from row point (738.990, 1.215) um in ROW_0 to cluster c21, over 48936 row points (limit 25 um)
   flops in a scan chain: 52 of 52
   SPARES PASS

Failures on the way:

- The first insertion left every spare flop off the clock: the flop's
  clock pin is of type CLOCK in the LEF, and the insertion connected
  SIGNAL pins only.
- The rows between two SRAMs are all soft blockage (pin channels), so a
  cluster meant for them found no room. Clusters may now use soft
  blockages.
- In the first top layout, repair removed four of the eight tie-low cells
  of the revision field together with the inverters that they fed, and the
  unused tie-high cells were placed 137 to 152 um away. The ties and their
  wires are now dont_touch from the floorplan on, and each unused tie is
  placed beside its used one.
- The check first asked a spare flop's leaf to clock another register. At
  the top, four spare flops in the middle of the spine got a leaf of their
  own, which is still a leaf of the tree, so that rule was dropped. The
  check also judged the station rows in the gap before the bay, which stay
  plain, and now leaves them out.

The profile-3 ECO on the new partition added 135 cells and removed 88,
moved none and used no spare. Its history flop joined the link
``compare[116]`` to ``step[13]`` on its own leaf.

Not checked
-----------

The common-path credit of each hold check, the cause of the early launch
at the partitions' pins, and the stage of each buffer of release 1.0.1 at
the top, whose stage files were not kept. The 1.0.1 classification used
the present constraint files. For 31 partition buffers and 110 top buffers
of release 1.1 the timer found no path in shift mode, so they count in
their class without a skew. No metal-only fix was carried out.
