Run 015: profile-3 ECO on the routed partition
==============================================

The late change adds the profile-3 rule to the quantizer (one history flop,
a rise of two after two outer levels in a row, 3 in the header). We made it
as a functional ECO on the routed partition, with the base RTL and layout
scripts left as they are. The patch in ``eco/`` changes two files, and
synthesis of the patched copy gives 23,852 cells and 5,769 registers, one
more register than the base.

Base used
---------

The ECO was written against a routing of the current netlist that we made
under ``build/eco/`` with the partition's own stages, because the partition
in ``build/layer/`` was still at ``STEP_COUNT`` 16 at first. Once the
partition was rebuilt at 19 (commit 91ec804), the ECO ran on its routed
database as the make rules have it, and again after the partition's next
rebuild. Each base gave the same timing as our routing (22 ps setup,
26 and 9 ps hold) and the ECO the same figures, so the numbers below hold for
all of them.

Cone copy
---------

The cone script matched every net of the new cones against the base layout
by structure, down to registers and ports. It found the ``outer`` and
``inner`` flags, the enable terms and the threshold compares already in the
base, so only the step update, the history and the profile load were copied.

.. code-block:: none

   eco cones: 22 registers, 143 gates to copy, 1 new registers
   u_back.u_quantizer.history$_DFFE_PP_: clock clknet_leaf_91__1647_ of u_back.u_quantizer.step\[7\]$_DFFE_PP_,
     scan link u_back.u_thresholds.g_bank\[0\].g_row\[0\].g_column\[2\].value\[6\]$_SDFFE_PP0P_ -> u_back.u_quantizer.compare\[5\]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - Figure
     - Dry run (placed)
     - ECO (routed)
   * - Cells added (gates, buffers, flop)
     - 142 (141, 0, 1)
     - 147 (143, 3, 1)
   * - Cells removed (dead gates of the old cones)
     - 104
     - 104
   * - Base cells moved
     - 0
     - 0
   * - Base nets routed again
     -
     - 125
   * - Router violations left
     -
     - 0
   * - Antenna violations
     -
     - 0

Net of the removed gates, the partition grew by 43 cells and 4.3 um2 of
standard-cell area (4,231.9 to 4,236.2 um2), which fits the 40 gates that
the plan set aside. Fillers are taken out and put back by the ECO, so 699
fillers near the new cells went and 563 came back. The stage stops if added
and moved cells together exceed 250. We saw it stop once, with the limit
set to 100 in a scratch copy of the settings:

.. code-block:: none

   Error: eco_layer.tcl, 395 142 cells added and 0 moved, over the limit of 100

Timing
------

The first routed try left the step loop at 60 ps. The copied gates carry
the sizes that synthesis gave them, and the ``outer`` select drove 19 loads
from an ``INVx1`` (163 ps slew). Repair with every base cell and net held
only acts on a path that misses its margin, so we now ask it for 250 ps on
the new gates. It resized 13 of them and added 3 buffers. That try also
moved one base cell by one site, because repair legalizes around the cells
that it resizes. The base cells are now locked before repair rather than
only around legalization, and none moves.

.. list-table::
   :header-rows: 1

   * - Slack (ps), extracted
     - Base
     - ECO, first try
     - ECO
   * - Step loop setup, slow
     - 221
     - 60
     - 182
   * - Step loop setup, fast
     - 606
     - 533
     - 581
   * - Step loop hold, fast
     - 52
     - 67
     - 65
   * - Worst setup, func, slow
     - 22
     - 22
     - 22
   * - Worst hold, func, fast
     - 9
     - 9
     - 9
   * - Worst hold, shift, fast
     - 9
     - 9
     - 9

The worst setup and hold paths of the partition are the base's own and did
not move. The step loop (step and history registers) loses 39 ps at the
slow corner. After the ``outer`` flag the base path has two gates to the step
register and the ECO path five, for the choice among the two rises, the fall
and the hold.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO netlist against the patched RTL (equivalence job)
     - Equivalent, exit 0; the dry run's netlist too
   * - Base placed netlist against the patched RTL
     - Not equivalent, exit 1 (first difference on ``ew_data[16]``, the
       header's profile bit), as it must be
   * - Scan shift through every chain of the ECO netlist
     - Pass; the history flop is the 1,443rd flop of chain 3, which now
       inverts
   * - Four-state reset check, patched RTL and ECO netlist
     - Pass
   * - Abstract of the ECO layout
     - Same size and the same 239 pins as the base abstract
   * - Bench, patched RTL with ``+eco``, Verilator
     - All 10 runs pass; ``FIGURE llr_per_kcycle 1000``
   * - Bench, patched RTL with ``+eco``, four-state simulator
     - All 10 runs pass
   * - Bench, base RTL without ``+eco``, Verilator and four-state simulator
     - All 10 runs pass in both
   * - Bench of the other revision on each RTL (``mixed``)
     - Both fail on the first block word of layer 3, as they must
       (header ``...c01f0403`` against ``...c01e0403`` and other codes)

Sign-off of the variant
-----------------------

We ran groups of sign-off on the ECO variant, with the partition's
configuration taking ``signoff/demap_layer_eco.toml`` in place of its own
design and files (a scratch copy under ``build/eco/``, since the main file
does not select variants yet).

.. code-block:: none

   PASS  frozen       6 of 6 items passed, 63 s
   figures: cells_added=147 cells_removed=104 cells_resized=0 cells_moved=0 nets_rerouted=379
   PASS  goals        1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  drc          3 of 3 items passed, 452 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - ``frozen``, ``goals``
     - Pass; fillers are not counted, so added and moved cells are 147
   * - ``design``, ``structure``, ``equiv``, ``placement``, ``routing``
     - Pass; 0 router violations
   * - ``slack``, ``electrical``, ``clocks``
     - Pass; setup 28 ps (func, SS), hold 9.7 ps (FF), skew 19 ps
   * - ``drc``, ``lvs``
     - Pass; no marker outside the stock rules, on a quarter of the die
   * - The same ``frozen`` and ``goals`` with no ``except`` and a limit of
       100
     - Fail, as they must: the history flop as a new clock sink, and 147
       cells against 100

Not done or failed
------------------

* The bench changed several times while we worked. On its earlier
  versions every Verilator run of both revisions stopped at the weight load,
  and ``reload`` failed on both in the four-state simulator. The results
  above are those of the committed bench (commit c1a2a35, ten runs).
* A second run of the equivalence job on the base placement against the
  patched RTL ended INCONCLUSIVE (exit 2) instead of NOT-EQUIVALENT. That
  still fails the job, since only exit 0 passes.
* The DRC deck ran on 36 of 144 windows, which need not include the ECO's
  cells. Sign-off's ``bench``, ``gatesim``, ``coverage``, ``mutants``,
  ``rtl``, ``crossings``, ``grid``, ``ir`` and ``power`` were not run on the
  variant.
* The top variant ran only ``design``, ``macros`` and ``frozen``, on the
  routed top and a GDS merged with the ECO partition. ``frozen`` passes with
  the base top's netlist as its start (0 changes in ports, netlist, clock
  tree and logic). Sign-off refuses the base top DEF as the start, because
  the ECO top's DEF is a copy of it, so placement and pins of the top are not
  held by the check. A stale copy of an earlier top routing failed it on
  every kind, as it should. The top's DRC, LVS, timing and ``levels`` were
  not run with the ECO partition.
