Synthesis of the partition and the top
======================================

Both levels are synthesized from the slow-corner Liberty of the LVT, RVT and
SLVT cells, with registers kept as written and every flop a ``DFFHQN`` that
the layout can swap for its scan twin. The partition is built on its own and
the top with ``demap_layer`` as a black box. ``tools/README.rst`` gives the
commands and the folders under ``build/synth/``.

The slacks below are synthesis's own timing at the slow corner, with ideal
clocks, the 5% derates, 30 ps of setup uncertainty and wires estimated by
fan-out. Synthesis leaves the buffering of high-fanout nets to the layout, so
paths through such nets read worse here than after placement. Synthesis also
prints a slack from its estimate of the layout (FLOW-040), which we quote
beside it.

Partition cells by unit
-----------------------

The first synthesis of the complete partition was built from the RTL of
78b916c, and the last one from 8c14023, both with ``STEP_COUNT`` at its
default of 16. Counts are by instance, with each SRAM wrapper counted in the
unit that holds it. The four SRAM macros are among the cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (78b916c)
     - Cells (8c14023)
     - Registers (8c14023)
   * - pin and config registers (``demap_layer``)
     - 645
     - 640
     - 106
   * - ``u_input``
     - 1,620
     - 1,618
     - 540
   * - ``u_weights`` with ``u_wt0`` to ``u_wt2``
     - 5,613
     - 5,605
     - 1,587
   * - ``u_combiner``
     - 4,815
     - 4,743
     - 808
   * - ``u_symbuf`` with ``u_sym``
     - 2,141
     - 2,190
     - 683
   * - ``u_stats``
     - 666
     - 679
     - 59
   * - ``u_back`` (descriptors and glue)
     - 413
     - 408
     - 45
   * - ``u_back.u_thresholds``
     - 3,282
     - 3,267
     - 1,008
   * - ``u_back.u_demapper``
     - 984
     - 968
     - 127
   * - ``u_back.u_quantizer``
     - 1,912
     - 1,908
     - 229
   * - ``u_back.u_packer``
     - 166
     - 168
     - 73
   * - ``u_back.u_out_fifo``
     - 767
     - 772
     - 275
   * - Total
     - 23,024
     - 22,966
     - 5,540

Two cell types make up 45% of the partition. Of the 5,634 ``INVx1`` cells,
2,709 sit right behind a flop. The only scan-compatible flop has an inverting
output, and the registers keep the polarity of the RTL, so a flop whose true
value is read needs one. Of the 4,744 ``AO32x1`` cells, 2,211 drive a flop's
D pin directly, which is the shape of an enable's hold mux. The standard
cells of the first run are 5.7% LVT, 90.4% RVT and 3.9% SLVT, well inside
the 35% SLVT limit.

Quantizer step count
--------------------

The plan asks for the ``STEP_COUNT`` between 12 and 24 that brings the
partition nearest 24,000 cells. We synthesized the RTL of 8c14023 with the
parameter overridden on the command line, in scratch runs outside the make
rules. Each step adds one row of seven 9-bit thresholds and its comparators,
about 290 cells.

.. list-table::
   :header-rows: 1

   * - ``STEP_COUNT``
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Estimated slack (ps)
   * - 12
     - 21,879
     - 5,236
     - 5,955
     - 3
   * - 16
     - 22,966
     - 5,540
     - 6,136
     - 9
   * - 18
     - 23,507
     - 5,692
     - 6,220
     - 4
   * - 19
     - 23,859
     - 5,768
     - 6,263
     - 4
   * - 20
     - 24,214
     - 5,844
     - 6,315
     - 5
   * - 24
     - 25,398
     - 6,148
     - 6,496
     - 2

19 comes nearest (141 cells under). 20 is 214 over but fills whole banks of
four threshold rows, one clock gate each, where 19 leaves the last bank with
three. The default in the shared package is still 16, and every other figure
in this record is at 16.

Partition timing
----------------

The last partition netlist reports a worst slack of -61 ps and a total of
-1.22 ns by synthesis's own timing, while its layout estimate meets the
clock with 9 ps to spare:

.. code-block:: none

   Note: [FLOW-040] 22966 cells, 5540 of them registers, area 6136.0; the clock
   of 1000 ps is met with 9 ps to spare, by an estimate of the layout

The worst path of each unit, by start and end register:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start register
     - End register
     - Slack (ps)
   * - ``u_combiner``
     - ``operand_data[10]``
     - ``ii_high[22]``
     - -61
   * - ``u_stats``
     - ``magnitude_gain[2]``
     - ``peak_wide[10]``
     - -59
   * - ``u_back.u_demapper``
     - ``gain[2]``
     - ``product_low[21]``
     - -56
   * - ``u_symbuf``
     - ``word_write``
     - ``ring_room``
     - -12
   * - ``u_back.u_packer``
     - ``u_back.u_out_fifo.flow``
     - ``fill[3]``
     - 36
   * - ``u_weights``
     - ``queue_read[3]``
     - ``writes_ahead[3]``
     - 67
   * - ``u_input``
     - ``read_index[0]``
     - ``count[2]``
     - 78
   * - ``u_back.u_quantizer``
     - ``u_back.u_out_fifo.flow``
     - ``step[15]``
     - 110
   * - ``u_back.u_quantizer`` (step loop)
     - ``step[7]``
     - ``step[15]``
     - 168

The combiner and the demapper share a cause. Each product starts from a
register bit that drives a whole row of partial products, and synthesis
leaves that net unbuffered. In the combiner, the ``XNOR2`` behind
``operand_data[10]`` drives 32 pins and the ``AND2`` after it 35, so the
adder tree starts at 346 ps. The demapper's ``gain`` bits drive 9 to 12 pins
through the first four gates. The statistics path is simply deep:
``u_stats`` multiplies the magnitude by ``magnitude_gain`` and rounds the
product into ``peak_wide`` in one cycle, 26 cells in a row. The placed and
routed partition from this netlist met the slow corner with +34 ps in func
mode (``build/layer/reports/final_timing.txt``), so no RTL change is needed
to close. The margin is thin. If later changes eat it, a second register for
each operand half in the combiner (one per product) and a register between
the product and the rounding in ``u_stats`` would take these paths off the
list.

The quantizer's step loop arrives at 772 ps against the plan's estimate of
about 300 ps. It is not the compare, which sits a stage earlier as planned.
Three nets of the select and update drive 19, 21 and 26 pins each, and each
costs 120 to 140 ps at 190 to 220 ps of slew. Its slack moves from 44 ps to
168 ps between builds at different step counts, because the select is drawn
anew each time. The loop meets the clock, but the profile-3 ECO adds a
shift by two to this same loop. We should read this path after every netlist
change, and if the ECO's trial synthesis leaves it short, give the three
decision nets a copy for each half of the step register.

The output FIFO's ``flow`` register also reaches the step register and the
packer through their enables (110 ps and 36 ps of slack). It is a single bit
that stalls the whole back end.

Top
---

The top was synthesized from the RTL of 3889186 with the partitions as black
boxes, whose pins synthesis times at 40% and 60% of the cycle. That matches
the partition budget.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``demap_top`` (port and spine registers)
     - 736
   * - ``u_apb``
     - 1,084
   * - ``u_regs``
     - 2,063
   * - ``u_cfg``
     - 131
   * - ``u_bcast``
     - 835
   * - ``u_wl_steer``
     - 1,009
   * - ``u_egress``
     - 6,729
   * - ``u_rst_core``, ``u_rst_apb``
     - 6
   * - Total
     - 12,593 (5,029 registers)

The first top run gave 12,475 cells with a worst slack of +47 ps. After the
scan ports got their func-mode budget of 10% (3399f18), the same RTL gave
12,593 cells and a worst slack of -43 ps, because synthesis drew the
``eg_ready`` logic differently. The path runs from the ``eg_ready`` port to
``u_egress.count[6][2]``. ``eg_ready`` reaches the eight egress buffers'
counters through an ``OR2x4`` with 129 loads (166 ps, 303 ps of slew) before
any register. The plan keeps a register next to every top pin, and this
input has none, so the 450 ps budget is spent on fan-out. Registering
``eg_ready`` at the east edge would fix it.

The layout estimate of the top misses by 23 ps on a path into
``u_apb.pready_q`` from ``u_rst_apb.sync``. Synthesis times that path from
the ``presetn`` port under its 10 ns bound, with an arrival of about 9 ns
that we could not trace to the constraints. The path is four cells long on
the 10 ns clock, so we left it for the full timing run to judge.

Equivalence and early sign-off
------------------------------

Both netlists were proved equal to the RTL (exit 0). The partition took 8 s
with x in the RTL held to be free, and the top 4 s with x taken as
don't-care. The top's first attempt with x free ended as no answer (exit 2)
on the ``u_bcast`` reads that can pass the end of their arrays. To see the
job fail, we swapped one gate of a copy of the partition netlist. An
inverter made a buffer on ``ew_data[5]`` gave exit 1, and an ``AND2`` made
an ``OR2`` inside ``u_stats`` gave exit 2. Both fail the make rule.

The early sign-off runs passed every check they hold (lock, sdc, constrained,
exceptions, and taps where placed) and end as SIGNOFF PARTIAL, the best that
an early run gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Verdict
   * - ``demap_layer``
     - synthesis netlist
     - PARTIAL, 4 passed
   * - ``demap_layer``
     - placed DEF (``5_place.def``)
     - PARTIAL, 5 passed
   * - ``demap_top``
     - synthesis netlist, with the partition's views
     - PARTIAL, 4 passed

The first partition run failed the sdc check, because the configuration
named no budget, driver or load for the partition's ports. The
configuration now gives 60% of the cycle outside, ``BUFx4`` drivers and
18 fF loads.

Not run here: the full sign-off, which checks crossings (and so the
``[[crossing]]`` names against the final netlist), slack with parasitics
and the rtl check. The top's early run did not judge taps, since the top has
no placement yet.
