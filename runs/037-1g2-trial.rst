Run 037: trial of the 1.2 GHz grade on the base RTL
====================================================

The 1.2 GHz grade is the base revision's function at 833 ps, on layouts of
its own in the 1.0 GHz grade's outlines. Before any RTL change we built both
levels at full size from the base RTL at the new period, with the 1.0 GHz
flow and settings, scan, clock gates, OCV and uncertainty in, and read the
worst path of each class at each stage. ``make grade-TARGET`` runs any rule
in ``build/1g2`` with the grade's constraints (``constraints/*_1g2.sdc``),
and ``scripts/path_classes.tcl`` sorts every end within 200 ps of failing by
class. The trial ran on commit 9afd25c with the grade's constraints and
rules added; its figures come from the router's own extraction, which run
039 later found up to 9 ps off.

Synthesis
---------

Synthesis meets 833 ps in the partition by its own estimate, and the top
misses by 22 ps on ``u_rst_core.sync`` to ``wl_ready``. Cells and area per
unit, beside the 1.0 GHz grade's netlists of release 1.3:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0 GHz
     - Cells, 1.2 GHz
     - Area, 1.0 GHz (um2)
     - Area, 1.2 GHz (um2)
   * - ``layer_weights``
     - 5,477
     - 5,493
     - 820.3
     - 822.8
   * - ``layer_combiner``
     - 4,987
     - 5,236
     - 710.0
     - 731.8
   * - ``layer_thresholds``
     - 3,947
     - 3,870
     - 567.7
     - 565.9
   * - ``layer_quantizer``
     - 2,372
     - 2,376
     - 329.6
     - 328.2
   * - ``layer_symbuf``
     - 2,175
     - 2,124
     - 330.9
     - 330.6
   * - ``layer_input``
     - 1,649
     - 1,655
     - 249.8
     - 249.6
   * - ``layer_demapper``
     - 960
     - 1,020
     - 135.8
     - 140.5
   * - ``layer_out_fifo``
     - 767
     - 780
     - 132.3
     - 133.1
   * - ``layer_stats``
     - 643
     - 722
     - 85.3
     - 92.0
   * - ``demap_layer`` whole
     - 24,770
     - 25,070
     - 6,312.9
     - 6,346.3
   * - ``top_egress``
     - 7,146
     - 7,203
     - 1,377.0
     - 1,386.4
   * - ``top_regs``
     - 3,112
     - 3,149
     - 587.8
     - 591.2
   * - ``top_wl_steer``
     - 1,199
     - 1,208
     - 182.0
     - 182.0
   * - ``top_bcast``
     - 1,032
     - 1,035
     - 181.4
     - 181.7
   * - ``demap_top`` own, whole
     - 13,252
     - 13,328
     - 2,454.4
     - 2,463.3

The products and sums grow by 1 to 12% in cells, and the rest stays. The
latest path of the partition's synthesis runs through the combiner's
products (``u_combiner.operand_weight`` to ``ii_low``), as at 1.0 GHz
(``operand_data`` to ``qi_high``).

Partition
---------

.. list-table:: Worst setup slack by class at SS, partition (ps)
   :header-rows: 1

   * - Class
     - Placed
     - Global route
     - Routed
   * - Combiner
     - +56.2
     - +28.8
     - +37.7
   * - Block statistics
     - +65.6
     - +22.4
     - +35.6
   * - Demapper
     - +68.2
     - +45.2
     - +49.2
   * - Step loop
     - over +200
     - +190.2
     - over +200
   * - Quantizer, other
     - +187.8
     - +156.9
     - +169.5
   * - SRAM writes and addresses
     - over +200
     - +83.1
     - +96.6
   * - Weight queue
     - +97.5
     - +69.0
     - +85.7
   * - Partition inputs
     - +167.7
     - +69.3
     - +63.7
   * - Partition outputs
     - +86.1
     - +37.1
     - +69.2

The routed partition met setup with +36 ps and hold with +10 ps at FF, on
25,070 cells of synthesis. No class calls for a pipeline stage: placed
timing is 7% of the period inside it, and the tightest classes, the
combiner's products and the statistics' rounding, keep 36 to 38 ps after
routing. The partition's RTL therefore stays as it is at the grade.

Top
---

.. list-table:: Worst setup slack by class at SS, top (ps)
   :header-rows: 1

   * - Class
     - Placed
     - Global route
     - Routed
   * - Inputs (``eg_ready``, ``wl_*``)
     - +24.2
     - -88.1
     - -71.6 (139 ends)
   * - Outputs (``wl_ready``)
     - -71.3
     - -106.4
     - -72.2
   * - Into the partitions
     - -134.8
     - +25.2
     - +144.0
   * - Out of the partitions
     - +83.8
     - +28.4
     - +142.9
   * - Egress merge
     - -8.9
     - +62.7
     - +130.3
   * - Register file
     - -92.1
     - +53.1
     - +74.3
   * - Weight-load steering
     - -56.0
     - +75.6
     - +105.4

At placement the clocks are ideal and the repair has not yet run on the
spine, so the routed column is the one to read. Only two classes fail
there, and both sit at the ports, where the grade's budgets in ps leave
253 ps inside for the weight load and 353 ps for the egress:

* ``eg_ready`` to the egress port register, -71.6 ps. Three hold buffers
  (142 ps at SS) sit on the trunk from the port to the register's load
  select. The placed tree's hold repair put them there for a few flags of
  the port register, whose clocks stand up to 80 ps apart from the state
  registers behind the same input.
* ``u_rst_core.sync`` to ``wl_ready``, -72.2 ps. The reset synchronizer
  stands in the spine's middle (x = 350 um) and clamps ``wl_ready`` and
  ``bs_ready`` through its bypass cell, a 306 ps path to the west edge.

The routed top closed the other classes by 74 ps or more. Run 038 takes up
the two port classes, the weight-load inputs that they uncovered, and the
extraction of run 039.
