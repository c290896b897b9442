Run 014: top layout from floorplan to GDS
=========================================

The top was laid out on the partition's routed abstract and timing views of
fe7895b (173.664 x 77.76 um) and the synthesized top of 3399f18 (12,593
cells). The run at the end gives a die of 709.83 x 172.80 um with a 15.12 um
spine, a global route with no overflow, a detailed route with no violation,
and timing met at both corners on extracted parasitics. It took several
trials to get there, and the figures below come from the stages' own
reports.

Spine height and the grid's via stacks
--------------------------------------

With the floorplan's 12.96 um spine the first global route was short of
capacity all along the spine, and only there:

.. code-block:: none

   [INFO GRT-9010] 15210 gcell edges exceed the adjusted capacity by 20937 tracks; all have free tracks.

The overflowing gcells sat at the columns of the M7 straps. At each one the
via stacks from the spine's M2 rails to M7 close an M4 and an M6 track for
every rail of that net. We spaced the spine's straps (VDD and VSS half a
pitch apart) and kept the stacks two cuts wide and on the routing tracks, so
that each stack closes one track. The partitions got M7 straps of their own
at 10.8 um in a macro grid, which keeps their feed independent of the
spine's.

The count across the middle of the die is 190 bus wires for the spine
(broadcast, weight and config buses of the east half, controls and status of
four partitions) and 272 egress wires for the M6 bands. The placed netlist
has 296 nets in the spine and 353 on the egress across that cut, so the
top's own logic doubles the spine's share. At 12.96 um the global route
overflowed in every trial once the partition pins were reachable (below),
and 17.28 um did no better than 15.12 um, which we kept.

Repair buffers against noise
----------------------------

The repair at global route inserted 10,800 buffers, nearly all for wires
over the partitions:

.. code-block:: none

   [INFO RSZ-9972] Found 8797 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10800 buffers in 9563 nets.

No sign-off check asks for these noise cures, so a layout hook turns them
off. The same repair then inserts about 550 buffers.

Egress port registers
---------------------

The worst path after the first route was an egress port path of 35 buffers
(slack -558 ps). The port register ``u_egress.eg_data[19]`` had been placed
at x = 327 um, pulled to the middle by the eight-way select in front of it.
The 134 egress port registers are now held in the east 40 um of the spine.
Holding the whole egress merge in the east 200 um failed the global route
(1,595 nets across an edge with 1,108 tracks), and holding the arbiter's
state there too sent the select back west (slack -234 ps), so only the port
registers are held.

Partition pins off their tracks
-------------------------------

The first detailed route stopped at once:

.. code-block:: none

   [ERROR DRT-0073] No access point for u_layer0/drained (demap_layer). 948 pins have none

The columns started at 1.08 um, half an M5 pitch off the partitions' own
tracks. Each column now starts on the next multiple of the M5 pitch. With
the pins reachable, the global route overflowed again (5,505 tracks), now
at the spine's edges where the pins stand two tracks apart, so the four rows
next to each partition carry no cells. The channel pieces of the removed rows
went too, since their M2 rails ended against the partitions within the
end-of-line keep-out (12 router markers).

Static drop
-----------

The report stage feeds the grid at the assumed bumps. The trials drew each
partition at 20 mW, its placed estimate. With the spine's straps at 21.6 um
the worst drop was 6.44%, on the rails of a few rows of long-wire drivers
between two stacks. Straps at 10.8 um gave 4.31%, and 5.4 um gave 2.23% but
overflowed the global route by 6,327 tracks until the stacks were kept on
tracks. Straps at 4.32 um on tracks route and give 1.74%, and 1.81% with the
partitions at their sign-off power of 31.9 mW.

Global route and repair
-----------------------

M6 and M7 keep no capacity back (the buses need little room for pin access
there), M4 5%, M2 20% and M3 25%. Repair at global route runs in rounds with
an update of the routes after each, until both corners meet. An update
leaves a few gcells over more often than a full route of the same netlist
does, so where the last update overflows, the guides come from a full route
(by slack, else by length). That is what happened here: the last update left
2 tracks over and the full route by length none. A change as small as
barring the clock inverters from repair (the scan trace does not follow
them, and chain 32 broke on one) moved the first route from 0 to 6,286 tracks
over, and the M2 and M4 settings above brought it back. The margin is
thin.

A hook after the detailed route repairs on extracted parasitics and routes
the changed nets. It cured the one miss left, the ``wl_ready`` port path
(-8 ps) behind ten hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine (um)
     - First global route over (tracks)
     - Slow setup (ps)
     - Drop on VDD
   * - Floorplan as it was, straps at 10.8 um
     - 12.96
     - 20,937
     - -558 after repair
     - not run
   * - Straps at 21.6 um apart, noise cures off, east port registers held
     - 15.12
     - 0 (1 after repair)
     - -3 (global route)
     - 6.44%
   * - Columns on the M5 tracks, straps at 5.4 um
     - 15.12
     - 5,505
     - not run
     - 2.23%
   * - Four free rows at each edge, straps at 4.32 um on tracks
     - 15.12
     - 0
     - +71 (extracted)
     - 1.81%

.. list-table::
   :header-rows: 1

   * - Final figure
     - Value
   * - Die, spine, channels
     - 709.83 x 172.80 um, 15.12 um, 4.32 um
   * - Standard cells (no fill or taps)
     - 21,034
   * - Global route overflow, detailed route violations
     - 0, 0
   * - Setup and hold, func, slow corner
     - +71 ps, +25 ps
   * - Setup and hold, func, fast corner
     - +224 ps, +12 ps
   * - Flat timing with the routed partitions, func
     - setup +22 ps (slow), hold +9 ps (fast)
   * - Scan shift through the 35 chains
     - pass (the top's chains: 2,478, 2,479 and 68 flops)
   * - Static drop, estimated
     - 1.81% VDD, 1.38% VSS

Stage times on 4 threads: floorplan, scan swap, grid and stitch under 10 s,
placement 6 s, clock tree 11 s, global route 25 s, detailed route with its
repair 24 s, finish 4 s, GDS 12 s.

What is not checked here: the drop is an estimate on the placed design,
with the top's cells at the timer's default activity and the partitions as
single loads. Timing is the layout's own, with the partitions by their
timing views. Sign-off of this layout is in the next record.
