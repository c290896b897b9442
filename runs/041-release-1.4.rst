Run 041: release 1.4
====================

Release 1.4 adds the 1.2 GHz grade, the base revision's function at 833 ps
on layouts of its own in the 1.0 GHz grade's outlines (runs 037 to 040),
beside the three 1.0 GHz revisions of release 1.3. The release run built
both levels of every revision and of the grade from a clean clone of
commit ef750b7 in ``/work/release14`` with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=041

The sign-off took 152 minutes on 15 cores (22:19 to 00:51), the own checks
of all three revisions and of the grade included. The hand-off folders of
the base, ECO and metal revisions were written while the later
configurations were still being signed off, each once its two sign-off
runs had ended, and ``make handoff RUN=041`` then wrote the grade's and
timed all eight folders afresh (19 minutes, 00:56 to 01:15). CI
(``.ci/run``, 13 steps, empty HOME) passed on another clean clone, of
commit 8be4509, whose tree differs from the release's only in records and
documents.

A first start of the same run, in a clone outside ``/work``, was stopped
after its first configuration: sign-off's lock check found no lock beside
that clone and was not applicable, where the release needs it passed. The
run was started again in ``/work/release14``.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS demap_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS demap_layer_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-bad: every check rejected its bad input
   check-bad-layout: every check rejected its bad input
   check-bad-layout-metal: every check rejected its bad input
   signoff exit 0
   HANDOFF TIMING PASS (eight folders, each within 0.000 ps of its sign-off report)
   handoff_period_cut: rejected (a folder whose clock is cut by 10%)
   handoff exit 0

Console excerpts of each configuration are in ``runs/signoff/041-*.txt``,
written by ``scripts/console_excerpt.py``, and the hand-off manifests in
``runs/handoff/``.

The 1.0 GHz grade against release 1.3
-------------------------------------

The final DEFs and netlists of all three revisions at both levels, and
the final SPEFs of the base, equal byte for byte those of the development
build on main, whose netlists carry the SHA-256 sums that release 1.3's
hand-off manifests hold for them (run 036): the base and ECO layouts are
release 1.2's and 1.3's, and the metal revision's are release 1.3's. Their
sign-off figures are release 1.3's (base partition +25.4/+7.8 ps, top
+18.3/+10.0 ps, chip 146.07 mW), and so are their own checks (flat timing
+17.9/+3.1 ps in functional mode on the final extraction, as restated in
run 039).

The 1.2 GHz grade
-----------------

The grade's final DEFs and netlists equal those of run 040 byte for byte
at both levels (the partition's are run 038's), so its figures are run
040's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer_1g2``
     - ``demap_top_1g2``
   * - Setup at SS, hold at FF
     - +46.5, +8.9 ps
     - +11.1, +6.8 ps
   * - Placed cells, cell area
     - 28,321; 4,339.1 um2
     - 20,545; 3,795.0 um2
   * - Power on the workload, TT; static drop
     - 20.87 mW; 0.34%
     - 177.57 mW (chip); 1.06%
   * - Clock skew; port registers off the mean (SS)
     - 22.1; 10.1 ps
     - 64.4; 39.7 ps (limit 41.7)
   * - Coverage, lines and branches; mutants, all and control
     - 99.6%, 96.6%; 29 of 30, 18 of 20
     - 100%, 97.7%; 27 of 30, 18 of 20

The step loop, unchanged from run 038, keeps +211.5 ps at SS after route.

Own checks
----------

Every own check passed on all three revisions and on the grade, from
``make signoff``'s last steps. For the grade:

.. code-block:: none

   SCAN PASS: 4 chains            (partition)
   SCAN PASS: 35 chains           (top)
   XCHECK PASS: control outputs known for 400 cycles after reset   (4 runs)
   SLVT PASS: 3.9% of 28321 cells (routed partition), 4.5% of 247113 (chip), limit 35%
   share: 522 of 28321 placed cells, 1.84%; 494 of 20545, 2.40% (bounds 1.5% to 3%)
   revision ties: ID 0x444D0100, pairs at most 0.16 um apart, ties at most 0.54 um from their loads, in the load's row
   SPARES PASS                    (partition and top)
   HOLD BUFFERS PASS              (900 and 803)
   clk    slow  port registers     298    465.1    484.8    515.7     50.5      39.6   41.7 pass   (top)
   CLOCKS PASS                    (partition and top)
   CLOCK SLEW PASS                (12 runs: worst 58.6 ps partition, 71.6 ps top clk)
   func   slow           4.5         26.4     (flat timing, ps: setup, hold)
   func   fast         114.3          8.8
   FLAT PASS: func mode, shift mode
   ORDER PASS: west offset 1 and -1, 61 cycles each of two resets

The 1.0 GHz revisions gave release 1.3's figures again (flat timing
+17.9/+3.1 ps in functional mode, 67.9 ps of top clock-path transition).

Not checked
-----------

The top's metal fix still misses its mask target (M3 and V2 changed),
which ``signoff/pending`` keeps under its own key. The grade has no
profile-3 or metal revision. The other open items of the README stand.
