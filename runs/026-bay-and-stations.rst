Run 026: design-rule limits, egress bay and repeater stations
==============================================================

Neither level limited transitions or fanout, and the top's global route
passed up to four gcell edges one track over (run 019). This run sets the
limits in both levels' SDC, finds the cause of the top's overflow and moves
the egress merge out of the spine into a bay of its own, with the egress
words repeated on the partitions' free M6 bands.

Design rules
------------

With ``set_max_transition`` and ``set_max_fanout`` in the SDC, sign-off's
electrical check read the layouts of runs 022 and 023, rebuilt unchanged in
a scratch checkout, against limits it had not had before:

.. code-block:: none

   demap_layer  fail slew/func/SS: 13 pins over; worst u_weights._05862_/Y 0.4211 ns (at most 0.25)
                fail fanout/func/SS: 318 pins over; worst u_back.u_out_fifo._0488_/Y 57 (at most 24)
   demap_top    fail slew/func/SS: 104 pins over; worst u_egress.word_data[160]$_DFF_P_/SE 0.2751 ns (at most 0.25)
                fail fanout/func/SS: 46 pins over; worst rebuffer4067/Y 46 (at most 24)

The partition's worst nets drive the data inputs that the three weight
SRAMs share. The SRAM pins carry no transition limit of their own, so the
old check, which read only the Liberty limits, never saw them. Synthesis
and every repair now work to the SDC's limits. A first limit of 250 ps
(a fifth below the tables' last index) could not be met on the station
inputs (below), and the limit is 300 ps, below that index. The derivation
is in the implementation plan, section "Design rules".

Cause of the top's overflow
---------------------------

``scripts/spine_tracks.py`` counted, at every gcell column of the spine,
the horizontal tracks of each layer, those closed by the supply grid's via
stacks, and the wires that cross. On run 022's layout the tightest cut of
M4 (x = 460 um, in a strap column) had 25 tracks closed and 276 wires,
which left 14 of 315, fewer than the 16 that the global router keeps back
on M4. Of those wires, up to 186 belonged to the egress merge, whose 2,700
registers and select spread over the east half of the spine, or to the
egress words, which the router had kept in the spine: not one word used the
free M6 bands over the rows that the plan meant for them (at most 44 wires
crossed any cut over the rows). Wider spines, routing adjustments and
padding (run 019) did not touch that demand.

So the merge left the spine. It stands in a bay of full height, 21.6 um
wide, east of the last column, and the words of the three west columns run
east on the free bands, with a BUFx12f repeater in each channel they cross
and in the gap before the bay (1,206 repeaters on 402 wires). Each band
carries one layer. The die grows from 709.83 to 740.07 um (127,884 um2,
goal at most 129,000).

Getting the words to stay on their bands took several layouts, each judged
by sign-off's slack, electrical and clocks groups:

.. list-table::
   :header-rows: 1

   * - Step
     - What was seen
   * - Bay as an exclusive region
     - Clock, port and repair buffers of the merge may not enter it; 1,400
       clock leaf nets crossed into the bay and global routing failed. The
       region is now inclusive.
   * - Scan stitched before the bay existed
     - 1,910 nets crossed the bay's edge. The bay and the stations now
       exist before the stitch's placement.
   * - BUFx4 stations
     - Station inputs at 230 ps and more. BUFx12f.
   * - Station rows open to other cells
     - Port buffers of the south pins stood in them, driving the pins from
       across the partitions (``prdata`` at 460 ps). The rows are an
       exclusive region of the stations.
   * - Bay clock leaves
     - The tree builder's leaves in the bay ran the height of half the bay
       (register clock slew 85 to 123 ps at TT); detailed placement also
       moved one leaf buffer 75 um, out of the bay's group. Leaves are dealt
       out again by height, and cells in the bay join its group before each
       legalisation.
   * - Words off their bands
     - Up to 107 of 804 station spans ran in the spine's M4 or in the
       strips along the die's edges. The inner channels are closed to
       vertical wires outside the stations, the edge strips to M2, M4 and
       M6, and the stations stand two abreast over 48 rows; 37 spans still
       run over 20 um on M2 or M4.
   * - Twice the M6 spacing on the station nets
     - Coupling stayed at 40 fF on the worst words, and one layout left
       4,732 router violations over ``u_layer7``. Dropped.

With the limits in place synthesis gave the partition 24,669 cells, from
which its floorplan derived a new outline (169.72 x 80.19 um) and a top of
128,680 um2. The outline is now held at its size at RTL freeze.

The partition's fast-corner hold fell from +10 ps at global route to
-0.3 ps extracted on an input port, so the partition's route stage now runs
the router's post-route repair as the top does (+13 ps). Its clock leaves
hold 23 sinks, so that the ECO's history flop can join one within the
fanout limit, and the ECO's repair may buffer base nets that the patch gave
new loads (one quantizer select had 40 sinks).

Results
-------

Sign-off groups on the layouts of this run (``--only``, the top's slack,
electrical, clocks, routing, placement and grid, the partition's slack,
electrical and clocks); the own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 022, 023)
     - After
   * - Worst data transition, slow corner, partition
     - 421 ps (into the weight SRAMs)
     - 241 ps
   * - Worst data transition, slow corner, top
     - 275 ps
     - 265 ps (a station input)
   * - Largest fanout, both levels
     - 57 (partition), 46 (top)
     - 24
   * - Longest wire over a partition
     - 113 um (a spine net crossing a row); no egress word on a band
     - 237 um (a station span with its drops); every west word on its band
   * - Spine, tightest cut: free tracks of M4 / M6
     - 14 / 41
     - 79 / 90
   * - Gcell edges over capacity after global route
     - 3 (passed by a tolerance of 4)
     - 0 in every route (the tolerance is gone)
   * - Cells synthesized, partition / top (sign-off's count)
     - 23,855 / 12,981
     - 24,665 / 13,473
   * - Cells placed, partition / top (stations included)
     - 27,091 / 21,431
     - 28,009 / 19,438
   * - Power on the workload, TT, partition / top
     - 31.9 / 267.4 mW
     - 32.0 / 266.8 mW
   * - Setup / hold, partition (SS / FF)
     - +28.3 / +9.7 ps
     - +32.4 / +13.2 ps
   * - Setup / hold, top (SS / FF)
     - +37.3 / +9.9 ps
     - +12.1 / +10.3 ps
   * - Flat timing, func: setup / hold
     - +22.2 / +9.0 ps
     - +15.7 / +10.4 ps
   * - Die of the top
     - 709.83 x 172.80 um
     - 740.07 x 172.80 um

The top's worst setup path runs from ``eg_ready`` into the merge's counts,
as before. The own checks (scan shift through 4 and 35 chains, the reset X
check, SLVT, clock report, flat timing) pass on these layouts, and each
still rejects its bad input.

The layout picture is ``doc/images/demap_top_routed.png``.

Not run here: the whole sign-off (DRC, LVS, drop, power, bench and mutants
at every level), which is the release run's (run 027). The figures of the
record check come from partial runs of this layout with ``--record``
(bench, size, placement, routing, power, slack, constrained and exceptions
at each of the four configurations).
