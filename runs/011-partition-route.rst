Runs 011 and 012: clock tree, routing and first sign-off of demap_layer
======================================================================

These runs take the placed partition through the clock tree, global and
detailed routing, fill, GDS and views, and then through a full sign-off.
Run 011 was made on the STEP_COUNT 16 netlist and run 012 on the
STEP_COUNT 19 netlist (5,768 registers), with the fixes that run 011's
sign-off asked for. Run 013 repeats run 012's sign-off with the open item
listed.

Clock tree
----------

The tree is built once for ``clk`` from BUFx4 to BUFx12f cells in LVT, with
a BUFx12f at the root and the clock wires priced as M5. The datapath clock
gate and the four threshold-bank gates stay in the tree and are balanced
against the free branches. The SRAM clock pins are taken off before the tree
is built, because the tree builder would give them a macro tree of their
own. Each SRAM then gets a leaf buffer of its own, fed from the net that
feeds the leaf buffer nearest its clock pin, so it is clocked at the depth
of the registers.

Our first try hung each SRAM straight on the nearest leaf net. Two SRAM pins
of 25 fF then shared one BUFx4 leaf with two flops, and the SRAMs were
clocked about 90 ps after the registers:

.. code-block:: none

     4   56.99  195.37   92.34  263.56 ^ clkbuf_leaf_48_clk/Y (BUFx4_ASAP7_75t_L)
                157.28   29.42  292.97 ^ u_weights.u_wt1.u_mem/clk (fakeram_256x64)

.. list-table:: Latest SRAM clock arrival at the slow corner, placement estimates, STEP_COUNT 16
   :header-rows: 1

   * - SRAM clock
     - Arrival (ps)
   * - On the nearest leaf
     - 303
   * - Own BUFx6f leaf
     - 234
   * - Own BUFx12f leaf
     - 227

The registers' mean arrival, midway between early and late, was 194 ps with
either leaf of their own.

We kept the BUFx12f leaves. The tree builder reported this for run 012:

.. code-block:: none

   [INFO CTS-0010]  Clock net "clk" has 5768 sinks.
   [INFO CTS-0018]     Created 305 clock buffers.
   [INFO CTS-0901]  Latency 216.6 - 226.4 ps, skew 9.8 ps, largest slew at a register 44.9 ps, wire 8234 um

The clock gates are reached about 165 ps before the last register. That
time is taken from the gates' enable paths, which still meet setup.
``scan_en`` has a buffer tree of seven levels and 314 cells over its 5,768
flops.

Sign-off measures the tree on the extracted layout of run 012 as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Mean clock arrival at the registers (ps)
     - 197
     - 113
   * - Skew (ps)
     - 19.4
     -
   * - Skew of the port registers against the mean (ps)
     - 7.9
     -
   * - Clock slew at the registers, typical corner (ps)
     - 30.9
     -

Routing
-------

Global routing ended with no overflow on M2 to M6. We read its congestion
report before the detailed route:

.. code-block:: none

   M2              244257         32168           13.17%             0 /  0 /  0
   M3              353840         75422           21.32%             0 /  0 /  0
   M4              265757         76250           28.69%             0 /  0 /  0
   M5              278633         36035           12.93%             0 /  0 /  0
   M6              136956         30491           22.26%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (49.0, 41.0) (51.3, 43.3) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest place lies over ``u_wt1`` in a free M6 band, where only M5 is
left. The M6 obstructions laid down with the grid keep the partition's
wires off the free bands. A read of the final DEF finds 1,478 M6 wire
segments and none of them in a free band.

The first detailed route left one marker that it could not clear:

.. code-block:: none

   violation type: Metal Spacing
       srcs: inst:u_weights.u_wt1.u_mem inst:u_weights.u_wt2.u_mem
       bbox = (52.5220, 34.6560) - (52.5420, 76.6560) on Layer M4

The floorplan snaps every SRAM to the site grid, which left ``u_wt2`` 20 nm
clear of ``u_wt1``, and their full M4 obstructions then break the wide-metal
spacing. The placement stage now slides ``u_wt2`` west to abut. The detailed
route of run 012 went from 2,415 markers in its first pass to none in its
sixth, with 143 mm of wire and 267,119 vias. ASAP7 has no antenna rules, so
the antenna check finds nothing by construction.

Timing
------

Setup and hold are repaired at both corners in one session, after the tree
and again on the global routes. Hold is repaired to 10 ps. The scan paths
are only seen with ``scan_en`` and ``test_mode`` free of their case
analysis, so hold repair runs that way, and setup repair runs in the
functional state. Of the 1,423 hold buffers of run 012, 745 came after the
tree and 678 on the global routes.

.. list-table:: Run 012, functional mode
   :header-rows: 1

   * - Step
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - After the tree, placement estimates
     - +19
     - +26
     - +229
     - +10
   * - Global route, before repair
     - +16
     - +20
     - +236
     - -3
   * - Global route, after repair
     - +16
     - +29
     - +236
     - +11
   * - Routed, the flow's extraction
     - +22
     - +26
     - +243
     - +9
   * - Sign-off
     - +28.3
     - +27.1
     - +241.7
     - +9.7

Shift mode has 3.70 ns of setup slack at the slow corner and the same hold
slack as the functional mode. The worst setup path runs from a weight
operand through the full-adder chain of one of the combiner's split products
(``u_combiner.operand_weight[16]`` to ``u_combiner.qi_low[23]``).

Sign-off
--------

Run 011's sign-off failed nine checks:

.. code-block:: none

   FAIL  structure    5 of 6 items passed, 38 s
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[10], cfg_data[11], cfg_data[12], cfg_data[13], cfg_data[14] and 2 more
   FAIL  electrical   12 of 13 items passed, 108 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: bs_valid, ew_credit, wq_valid
   FAIL  bench        0 of 1 items passed, 5310 s
           fail run/test=workload: BENCH FAIL cycle 100383: weight words not taken after 100000 cycles (648 left)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for demap_layer: run once with --record, and commit it

Coverage, mutants, gatesim, power and IR drop failed with the bench, since
all of them run its workload. Repair had happened to leave a buffer on
every input but the three valid and credit inputs, which meet an AND gate,
so the clock-tree stage now buffers every input first (146 BUFx2). Bits
15:9 of ``cfg_data`` carry nothing and have no load after synthesis, so they
are listed under ``[[allow]]``. The bench workload passed on the RTL by the
time of run 012, without any change of ours.

Run 012 (``--record``) passed every check but one:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 1054 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL demap_layer (not signed off): 26 passed; failed: mutants

That item belongs to the bench, not the layout, and stands in
``signoff/pending`` with its figure. Run 013 repeated the full sign-off on
the same layout with that row in place and checked the recorded figures:

.. code-block:: none

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN demap_layer (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
 Static drop is 2.15 mV (0.31%) against
the partition's 1%, and power is 31.9 mW on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Setup slack, slow (ps)
     - +38.0
     - +28.3
   * - Hold slack, fast (ps)
     - +8.9
     - +9.7
   * - Global route overflow
     - 0
     - 0
   * - Router markers
     - 0
     - 0
   * - Cells, fill and taps aside
     - 25,885
     - 27,091
   * - Standard-cell area (um2)
     - 4,046
     - 4,232
   * - Utilization
     - 54.4%
     - 54.7%
   * - Die (um)
     - 169.99 x 77.76
     - 173.66 x 77.76
   * - Failed sign-off checks
     - 9
     - 1 (mutants)

Stage times for run 012 on four threads: clock tree 15 s, global route
9 s, detailed route 6 s, finish 4 s, GDS 4 s, views 7 s, picture 3 s.

Not checked
-----------

Every figure that touches an SRAM rests on the typical-only fakeram model
with its 10% derate and is an estimate, and so is the SRAM part of the power
and the drop. The KLayout deck ran on 36 of the die's 144 windows of
10 um. The fast-corner hold slack of 9.7 ps is 0.3 ps under the 10 ps that
repair aims at, and flat timing at the top has not been run on these views.
The free-band check on the DEF was a one-off read, not a step of the flow.
