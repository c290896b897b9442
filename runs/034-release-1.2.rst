Run 034: release 1.2
====================

Release 1.2 adds spare cells at both levels and a revision field that a
metal-only change can set, and cuts the hold buffers that release 1.1's
clock gates had cost, at the same function, clock, outlines and pins
(runs 033 and 034). The release run built both levels and both revisions
from a clean clone of commit 5077334 with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=034

The run took 76 minutes on 15 cores (09:03 to 10:19), the own
checks included, and the hand-off 18 minutes. Its final DEFs and netlists equal, byte for byte,
those that run 033 laid out and recorded on main.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS demap_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-bad: every check rejected its bad input
   check-bad-layout: every check rejected its bad input
   signoff exit 0
   HANDOFF TIMING PASS (four folders, each within 0.000 ps of its sign-off report)
   handoff exit 0

Console excerpts of each level are in ``runs/signoff/034-*.txt``, written by
``scripts/console_excerpt.py``, and the hand-off manifests in
``runs/handoff/``. Both now give paths relative to the repository.

Release 1.2 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (run 032)
     - Release 1.2 (run 034)
   * - Hold buffers, partition (``scripts/hold_buffers.py``)
     - at most 1,159
     - 2,319
     - 659
   * - Hold buffers, top
     - at most 1,779
     - 3,558
     - 242
   * - Spare cells, partition
     - 1.5% to 3% of placed cells, 25 um
     - none
     - 522 in 18 clusters, 1.89%, at most 20.4 um from a row point
   * - Spare cells, top
     - the same, spine and bay
     - none
     - 494 in 26 clusters, 2.57%, at most 19.8 um
   * - Revision ties
     - other value within a few um
     - none
     - 8 pairs, at most 1.37 um apart
   * - Cell area, partition and top
     - reported
     - 4,349 and 3,894 um2
     - 4,263 and 3,612 um2
   * - Placed cells, partition and top
     - reported
     - 28,840 and 22,697
     - 27,617 and 19,226
   * - Partition setup (SS) and hold (FF)
     - met
     - +35.7 and +11.4 ps
     - +25.4 and +7.8 ps
   * - Top setup and hold
     - met
     - +30.8 and +9.4 ps
     - +18.3 and +10.0 ps
   * - ECO partition setup and hold
     - met
     - +35.7 and +5.2 ps
     - +25.4 and +7.8 ps
   * - Flat timing, functional mode, setup and hold
     - met
     - +30.0 and +2.9 ps
     - +8.9 and +7.0 ps
   * - Chip power on the workload (TT)
     - at most 227 mW
     - 146.19 mW
     - 146.07 mW
   * - Partition, all and standard cells
     - standard cells at most 9.25 mW
     - 17.29 and 6.43 mW
     - 17.17 and 6.31 mW
   * - Profile-3 ECO
     - at most 250 added or moved
     - 137 added, 88 removed
     - 135 added, 88 removed, none moved, no spare used

The partition lost 10 ps of setup and 3.6 ps of hold. Its worst setup path
is the combiner's multiply into ``ii_high`` as before, now with a capture
clock 22 ps ahead of the launch clock, and the hold repair now leaves ends
near its 10 ps margin instead of padding them. The ECO partition's hold
rose from +5.2 to +7.8 ps, since its history flop now joins a scan link on
its own leaf. The top's setup fell to +18.3 ps on egress paths whose clocks
arrive up to 50 ps apart.

Own checks
----------

Every own check passed on both revisions, from ``make signoff``'s last
step:

.. code-block:: none

   SCAN PASS: 4 chains            (partition, base and ECO)
   SCAN PASS: 35 chains           (top, base and ECO)
   XCHECK PASS: control outputs known for 400 cycles after reset   (8 runs)
   SLVT PASS: 2.9% of 240162 cells, limit 35%
   share: 522 of 27617 placed cells, 1.89% (bounds 1.5% to 3%)
   largest distance: 20.38 um from row point (1.080, 30.105) um in ROW_107 to cluster c00, over 37240 row points (limit 25 um)
   share: 494 of 19226 placed cells, 2.57% (bounds 1.5% to 3%)
   revision ties: ID 0x444D0100, bits 7:0 = 0x00, pairs at most 1.37 um apart (limit 5 um)
   largest distance: 19.75 um from row point (738.990, 1.215) um in ROW_0 to cluster c21, over 48936 row points (limit 25 um)
   SPARES PASS                    (4 DEFs)
   HOLD BUFFERS PASS: at most 1159 in each    (659 and 659)
   HOLD BUFFERS PASS: at most 1779 in each    (242)
   CLOCKS PASS                    (partition, top, ECO partition)
   CLOCK SLEW PASS                (24 runs: worst 59.6 ps partition, 67.8 ps top clk, 59.0 ps pclk)
   func   slow           8.9         20.7     (flat timing, ps: setup, hold)
   func   fast         204.4          7.0
   FLAT PASS: func mode           (base and ECO)
   FLAT PASS: shift mode          (base and ECO)

The new bad inputs were all rejected: a spare cluster removed (966 row
points beyond 25 um, worst 41.65 um), a spare flop clocked straight from
the port or from an undriven net, a spare input untied, a revision tie
moved 19.8 um away, a hold-buffer ceiling of 0 and a truncated netlist.

Not checked
-----------

No metal-only fix was made on the spares, so the plan's procedure for one
is untested. The other open items of the README stand.
