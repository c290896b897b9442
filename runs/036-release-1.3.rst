Run 036: release 1.3
====================

Release 1.3 adds the metal revision, the first metal-only fix on release
1.2's spares (run 035), and a bench that checks it. The release run built
both levels and all three revisions from a clean clone of commit fb675f8
with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=036

The sign-off took 118 minutes on 15 cores (13:23 to 15:21), the own checks
included, and the hand-off 27 minutes. CI ran beside it at low
priority on another clean clone of the same commit. The final DEFs,
netlists and SPEFs of every level and revision equal, byte for byte, those
laid out on main for run 035, and the base and ECO layouts equal release
1.2's.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS demap_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   check-bad: every check rejected its bad input
   check-bad-layout: every check rejected its bad input
   signoff exit 0
   HANDOFF TIMING PASS (six folders, each within 0.000 ps of its sign-off report)
   handoff_period_cut: rejected (a folder whose clock is cut by 10%)
   handoff exit 0

Console excerpts of each configuration are in ``runs/signoff/036-*.txt``,
written by ``scripts/console_excerpt.py``, and the hand-off manifests in
``runs/handoff/``.

Metal revision against the base
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base (release 1.2 layouts)
     - Metal revision
   * - Cells added, removed, moved, resized
     - none
     -
     - none at either level (frozen check)
   * - Nets routed again (``nets_rerouted``)
     - only those whose pins changed
     -
     - partition 34, top 1
   * - Masks that changed
     - partition M1 to M4 and V1 to V3, top M1, V1, M2
     -
     - partition as the target; top M1, V1, M2, V2, M3 (missed, run 035)
   * - Spares in use (own check)
     - from the nearest clusters
     -
     - 23 in the partition (clusters 15, 12, 16), none at the top
   * - Partition setup (SS), hold (FF)
     - met
     - +25.4, +7.8 ps
     - +25.4, +7.8 ps
   * - Top setup, hold
     - met
     - +18.3, +10.0 ps
     - +18.3, +10.0 ps
   * - Flat timing, func setup and hold (own check)
     - met
     - +8.9, +7.0 ps (+7.6, +3.6 ps from the DEFs' extraction, run 035)
     - +7.6, +3.6 ps
   * - Chip power, partition power (TT, workload)
     - at most 227 mW
     - 146.07, 17.17 mW
     - 146.07, 17.17 mW
   * - Static drop, partition and top
     - 1%, 2%
     - 0.30%, 0.87%
     - 0.30%, 0.87%
   * - Mutants, partition and top
     - 85% of 30, 70% of 20
     - 29 and 18; 27 and 18 (new bench)
     - 29 and 18; 27 and 18

Bench
-----

The bench left the lock for this release. It has the switch ``+metal`` and
two new runs in every revision, ``sequence`` and ``pressure``
(``tb/README.rst``). With the new bench, sign-off's mutant check on the
base top caught 27 of 30 (release 1.2: 26), since ``pressure`` catches
layer 5's datapath clock gate on the inverted clock: the input FIFO and the
combiner then read the symbol ring's room flag half a cycle apart, and a
beat is lost. The partition's survivor of the weight queue's entry 0 still
stands, because no input that we tried fills the queue.

Own checks
----------

Every own check passed on all three revisions, from ``make signoff``'s last
step. For the metal revision:

.. code-block:: none

   SCAN PASS: 4 chains            (metal partition)
   SCAN PASS: 35 chains           (metal top)
   XCHECK PASS: control outputs known for 400 cycles after reset   (4 runs)
   SLVT PASS: 2.7% of 27617 cells, limit 35%
   SLVT PASS: 2.9% of 240162 cells, limit 35%
   spares in use: 23 of 522
   used    SDFHx1 AO21x1 AO22x1 AOI22x1  BUFx2  INVx1 NAND2x1 NOR2x1 OA21x2 XOR2x1 TIEHIx1 TIELOx1    all
   c12          1      0      0       0      0      1       0      1      0      1       0       0      4
   c15          2      3      1       0      0      2       0      2      3      2       0       0     15
   c16          1      0      0       0      0      1       0      1      0      1       0       0      4
   inputs of spares in use, driven: 46 of 46
   inputs tied to spare ties: 980 of 980 (72 tie cells, 18 with the output open)
   largest distance: 20.38 um from row point (1.080, 30.105) um in ROW_107 to cluster c00, over 37240 row points (limit 25 um)
   revision ties: ID 0x444D0101, bits 7:0 = 0x01, pairs at most 1.37 um apart (limit 5 um)
   revision bit 0 = 1: u_low at (312.201, 87.885), u_high at (311.985, 86.535) um, 1.37 um apart, TIELO open, TIEHI drives u_regs._1391_ (1 load)
   SPARES PASS                    (metal partition and top)
   HOLD BUFFERS PASS              (659 and 242)
   CLOCKS PASS                    (metal partition and top)
   CLOCK SLEW PASS                (24 runs: worst 60.5 ps partition, 73.1 ps top clk, 59.2 ps pclk)
   func   slow           7.6         17.0     (flat timing, ps: setup, hold)
   func   fast         203.9          3.6
   FLAT PASS: func mode, shift mode

The base and ECO checks gave release 1.2's figures again. The new bad
inputs were rejected: a spare in use with one input opened
(``spare_c15_nor20/A is open``), and the metal partition under the base
rule (``spare_c12_inv0/Y drives net metal_seq_q2, so the spare is in use``).
The metal figures of flat timing and clock slew come from parasitics
extracted from the DEFs read back, which give the base the same figures
(run 035).

Not checked
-----------

The top's metal fix misses its mask target (M3 and V2 changed), which
``signoff/pending`` keeps under its own key. No metal fix was made at the
top with spares. The other open items of the README stand.
