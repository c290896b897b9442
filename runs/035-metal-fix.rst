Run 035: metal-only fix on release 1.2's spares
================================================

The metal revision adds a block sequence number to every block header (bits
[50:47]) and reads 0x444D0101 in ``ID``. It is the first change made on the
spares of release 1.2, in metal only, on release 1.2's routed base layouts
(commit 5077334, run 034). This record covers the fix as it was built on
main with ``make metal`` and the two sign-off runs of its configurations
(``demap_layer-metal`` and ``demap_top-metal``) on those layouts. The release
run that signs it off with the rest is run 036.

Where the change goes
---------------------

No tool computes a functional patch, and the spares can only be wired, so
we chose the RTL change with the spares in mind (``eco/metal.patch``). The
spare flops hang on the free clock's leaves, so the count runs on the free
clock. It advances on ``header_out``, which is exactly the value that the
``ew_first`` output register takes, and it is ORed into ``ew_data[50:47]``
in front of the output registers, whose D inputs are two-pin nets about
11 um from cluster 15. Counting where the FIFO is written would have needed
the datapath gate's enable in every term and a gate in front of 16 FIFO
flops, whose D nets are shared buses on M5.

The spare map (``flow/metal_settings.tcl``) names the base's nets as they
are in the routed netlist and the spare pins that go onto them:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Function
   * - c15
     - 2 SDFHx1, 2 INVx1, 2 XOR2x1, 2 NOR2x1, 3 OA21x2, 3 AO21x1, 1 AO22x1
     - count bits 0 and 1, the three carries (OA21 with A2 left on its tie,
       as AND2), the inverters of the flops' QN, and the four stamping gates
   * - c12
     - 1 SDFHx1, 1 INVx1, 1 XOR2x1, 1 NOR2x1
     - count bit 2
   * - c16
     - 1 SDFHx1, 1 INVx1, 1 XOR2x1, 1 NOR2x1
     - count bit 3
   * - All
     - 23 of 522
     -

Cluster 12's second flop was the first choice for bit 3, but the edit stage
refused it: its scan link, which the fix must reroute, has wires on M5.
Cluster 16 is the next nearest with a link below M5. At the top the map
moves ID bit 0 from ``u_regs.g_revision[0].u_tie.u_low`` to ``u_high``.

Nets and layers
---------------

Every net whose pins changed lost its wires and was routed again in a
scratch session, with all other routed nets held as special wiring and
only the fix's layers open, and then spliced into the edited layout
(ECO notes, section "Metal revision").

.. list-table::
   :header-rows: 1

   * - Level
     - Nets of the base routed again
     - New nets
     - Pins moved
     - Wire and vias (sign-off)
   * - ``demap_layer``
     - 15: the stamp (``_2461_``) and reset (``_1598_``) nets, the four old
       ``ew_data[50:47]`` D nets, four spare scan links, five tie nets
     - 19
     - 66
     - 148,928.7 to 149,265.5 um, 271,610 to 271,819 vias
   * - ``demap_top``
     - 1 (``u_regs._1391_``)
     - 0
     - 2
     - 487,716.0 to 487,717.2 um, 237,662 to 237,664 vias

We ran sign-off's frozen check with every layer listed to see which masks
changed:

.. code-block:: none

   demap_layer-metal
     fail layer/M1: 34 changes   fail layer/V1: 34 changes   fail layer/M2: 34 changes
     fail layer/V2: 34 changes   fail layer/M3: 34 changes   fail layer/V3: 26 changes
     fail layer/M4: 26 changes   pass layer/V4 to layer/M9: 0 changes
   demap_top-metal
     fail layer/M1 to layer/M3: 1 change each (u_regs._1391_)
     pass layer/V3 to layer/M9: 0 changes

The configurations hold the kept layers (V4 and up in the partition, V3 and
up at the top), with base_layers, ports, pins, pin order, outline and clock
tree, and a goal on ``nets_rerouted`` (34 and 1).

The top's target was M1, V1 and M2 only, and we missed it. The tie-high
stands five rows below the load, and M1 and M2 carry the rails at every row
boundary, so no path on those two layers crosses the rows. We tried three
ways:

#. The tie-high with M1 and M2 open: global routing failed with overflow on
   three M1 gcell edges (GRT-0116), the rails leaving no vertical track.
#. Another constant one in the load's row: there is no tie-high in that row.
   The tie-low in the row could drive the load inverter's output net
   (``u_regs._1704_``) in place of the inverter, but that net runs on M3,
   and the edit stage refused it.
#. The tie-high with M1 to M3 open: one M3 wire of 1.17 um and two vias
   (``doc/images/metal_fix_top.png``).

The third stands, and ``signoff/pending`` keeps the miss under its own key.
The next fix should find its tie pair in one row (implementation plan, "A
metal-only fix").

Run time
--------

On 4 threads, measured on main: partition edit 0.7 s, scratch route 3.1 s,
splice 2.6 s, finish (read back, extraction, timing) 5.6 s; top 1.0 s,
10.6 s, 4.2 s and 6.9 s. GDS and views take about 25 s more for both
levels. Each stage gives the same files again (checked by checksum).

Before and after
----------------

Sign-off figures of release 1.2 (run 034) and of the metal revision's
sign-off runs on main (this run). Both metal runs passed every check except
``record`` (no recorded figures yet) and, at the top, ``levels`` (the
partition's run had failed on ``record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Metal revision
   * - Partition setup at SS, hold at FF (func)
     - +25.4 ps, +7.8 ps
     - +25.4 ps, +7.8 ps
   * - Partition shift setup at SS
     - +3.752 ns
     - +3.752 ns
   * - Top setup at SS, hold at FF
     - +18.3 ps, +10.0 ps
     - +18.3 ps, +10.0 ps
   * - Partition power on the workload, TT (estimate)
     - 17.171 mW
     - 17.171 mW
   * - Chip power
     - 146.071 mW
     - 146.072 mW
   * - Static drop, partition and top
     - 0.30%, 0.87%
     - 0.30%, 0.87%
   * - Flat timing, func setup and hold (own check)
     - +8.9, +7.0 ps (base DEFs extracted as the metal's: +7.6, +3.6 ps)
     - +7.6, +3.6 ps
   * - Spare check (own), partition
     - 522 spares, all inputs tied
     - 23 in use (46 inputs driven), 980 of 980 other inputs tied, every
       row point within 20.38 um of a cluster
   * - Mutants, partition and top
     - 29 of 30, 18 of 20; 26 of 30, 18 of 20
     - the same draw and survivors

The paths through the fix have at least 88.9 ps of setup slack at SS
(``spare_c16_sdfh1/D``, the carry into bit 3) and 30.7 ps of hold at FF (a
spare flop's scan input) in the layout flow's own timing, so they set no
worst path. Our flat check gave the metal revision func setup +7.6 ps and
hold +3.6 ps (base +8.9 and +7.0 ps) on the same paths, and the clock-slew
check 73.1 ps at the top's egress gates (base 67.8 ps) and 60.5 ps in the
partition (59.6 ps), far from any changed wire. Both differences come from the extraction and not from the
fix: the base's SPEFs are extracted in the layout flow from its database,
the metal revision's from its final DEF read back, and the base's own DEFs
read back and extracted in the same way give exactly 7.6 and 3.6 ps,
73.1 ps and 60.5 ps. Sign-off extracts both revisions from their DEFs and finds the same
slacks for both. Run 039 traced the difference to the via resistance that a
DEF read back lacks, and found neither figure to be sign-off's: with its
extraction both revisions give flat setup +17.9 ps, hold +3.1 ps and
67.9 ps of clock slew at the top.

Equivalence: sign-off's equiv proved 5,793 registers' next states of the
metal partition against the patched RTL's synthesis, and rtl against the
patched RTL (253 compare points on random runs, as in the base), both with
no ``except`` or new ``[[inserted]]`` entry. The spare flops' names differ
from ``block_sequence``, and their QN gives the inverted count.

Not checked
-----------

The bench used by these two sign-off runs was the one in progress at the
time; run 036 runs the final bench. No gate-level simulation of the
sequence field beyond sign-off's gatesim on the bench was made.
