Run 038: closure of the 1.2 GHz grade
======================================

Run 037 left the grade's partition met at 833 ps on the base RTL and the
top 72 ps short at two port classes. This run closes the top by class, each
fix at its cause, with the final extraction of run 039 in the flow, and
takes up the spare rules that release 1.3 asked of the next layouts. The
layouts are those of commit 7d67625. Both grade levels are rebuilt by
``make signoff-1g2``, and their sign-off runs and own checks are listed at
the end.

Partition
---------

The partition keeps the base RTL. Synthesized at 833 ps, it routes with
+44 ps of setup at SS and +8.8 ps of hold at FF on the final extraction,
and the threshold swaps of the finish find nothing to do. The step loop
(step register to step register, through the one-hot pick of the row's
flags and the shift) keeps +211.5 ps at SS, against +205.6 ps in the
1.0 GHz grade's partition of release 1.3 on the same extraction. The
combiner's products (+43.4 ps) and the statistics' rounding (+45.1 ps) are
the tightest classes.

Top by class
------------

.. list-table::
   :header-rows: 1

   * - Class and cause
     - What was done
     - Worst slack, before and after (ps)
   * - ``eg_ready`` to the egress port register: three hold buffers (142 ps
       at SS) on the trunk from the port to the load select, placed by the
       tree stage's hold repair for a few flags of the port register
     - After the global route's repair, the hold buffers in the first four
       levels behind every data input come out (``flow/top_port_hold.tcl``),
       and the repair after the detailed route, on extracted wires, adds
       what hold still needs. A buffer that the resizer keeps next to a port
       is bypassed by moving its loads onto the port's net.
     - -71.6 to over +100 (no longer among the worst)
   * - ``wl_ready`` and ``bs_ready``: clamped by the core's reset
       synchronizer in the spine's middle, 306 ps from the west pins
     - The west ports' clamps take a synchronizer of their own,
       ``u_rst_west`` (``grade/1g2.patch``), held at the west end, with its
       last stage in the SLVT flavour (its RVT clock-to-output took 88 ps)
     - -72.2 to +8.2 with the SLVT stage
   * - ``wl_data`` into the weight-load port register: the register stood
       170 to 230 um into the spine, toward the weight bus, and 80 ps of the
       253 ps inside went on that wire
     - A region at the spine's west end (24 um) holds both west port
       registers, the registers behind ``bs_ready`` and ``wl_ready`` and the
       west synchronizer (``flow/top_floorplan_1g2.tcl``). The scan swap had
       dropped the flops from it, since it makes each scan twin anew; the
       twin now takes the flop's place in its group.
     - -65.7 to -7.4 with the synchronizer alone held, then +0.8 with the
       port registers held and the input hold buffers bypassed
   * - Clock slew in the egress bay: a gated branch's BUFx4 drove leaf
       buffers at both ends of the bay, 95.5 ps at SS against the 80 ps limit
     - Clock buffers whose nets pass 60 ps at placement take the strongest
       clock buffer (``flow/top_cts_1g2.tcl``), six in this layout
     - 95.5 ps to 70.0 ps
   * - Repair after the detailed route stopping 10 ps short with a third of
       the spine free, since it priced 1% of the period at 2.7% of the area
     - ``area_per_period`` 20 at the grade's top
     - -9.8 to +0.8 in the repair's own view
   * - The router's extraction reading setup and hold up to 10 ps away from
       the final extraction (run 039)
     - The finish extracts the final DEF as sign-off does, and a stage of
       threshold swaps on that extraction mends the last setup misses
       (``flow/vt_eco.tcl``, eight cells at the top)
     - -1.4 to +0.8 on the final extraction

Three ideas cost more than they gave and were dropped: a later clock at the
weight-load port register (one buffer on each of its 15 leaves, -50.9 ps,
since the hold repair then padded every input), a buffer ahead of each
partition's clock pin to bring the partitions' registers level with the
spine's (the top's own setup fell to -19.2 ps), and ``ready_q`` outside the
west region (flat hold passed, setup fell to -32.5 ps).

Hold at the top's inputs is repaired against a reference 30 ps earlier than
the top's own and to a margin of 20 ps (10 at 1.0 GHz). The first follows
flat timing, which counts the input budgets from the mean arrival of all
registers, the partitions' included; the second covers the router's
extraction, which read the short nets at the west pins slower than the
final extraction does.

Figures of the final layouts
----------------------------

.. list-table:: Flow's final timing on the final extraction (ps)
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Shift setup, SS
     - Threshold swaps
   * - ``demap_layer`` at 1.2 GHz
     - +44.0
     - +8.8
     - +3,729
     - 0
   * - ``demap_top`` at 1.2 GHz
     - +0.8
     - +3.7
     - +3,976
     - 8

.. list-table:: Worst setup slack by class at SS, top, trial against final (ps)
   :header-rows: 1

   * - Class
     - Trial (run 037)
     - Final
   * - Inputs
     - -71.6 (``eg_ready``)
     - +1.1 (``wl_data``)
   * - Outputs
     - -72.2 (``wl_ready``)
     - +44.8 (``wl_ready``)
   * - Into the partitions
     - +144.0
     - +139.8
   * - Out of the partitions
     - +142.9
     - +81.5
   * - Egress merge
     - +130.3
     - +137.1
   * - Register file
     - +74.3
     - +142.0
   * - Weight-load steering
     - +105.4
     - +100.2

Sign-off of both configurations (``signoff run ... --record``, 12 jobs):

.. code-block:: text

   SIGNOFF PASS demap_layer_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.046482 hold_slack_ns=0.008901 power_mw=20.874 cell_area_um2=4339.1 synth_cells=25066
   SIGNOFF PASS demap_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup_slack_ns=0.000906 hold_slack_ns=0.003835 power_mw=177.87 cell_area_um2=3854.6 synth_cells=13360
   SIGNOFF PASS demap_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's slacks match the flow's final timing within 0.1 ps, since both
read the same extraction. The top was signed off twice on the same layout:
it was rebuilt in between, byte for byte except the GDS's date, and the
second run, whose record check compares with the first's figures, is the
one that the hand-off reads.

Hand-off (``make handoff-1g2 RUN=038`` and the fresh-timer check of both
folders, manifests in ``runs/handoff/1g2_*.tsv``):

.. code-block:: text

   HANDOFF TIMING PASS: build/handoff/1g2/demap_layer within 0.000 ps of its sign-off report
     func setup SS 46.482, hold FF 8.901; shift setup SS 3726.553, hold FF 8.901 ps
   HANDOFF TIMING PASS: build/handoff/1g2/demap_top within 0.000 ps of its sign-off report
     func setup SS 0.906, hold FF 3.835; shift setup SS 3975.151, hold FF 3.835 ps Our own checks on the grade (``make
signoff-checks-1g2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Scan shift, every chain
     - 4 chains of the partition, 35 of the top
     - pass
   * - Reset X, RTL and netlists, 0.833 ns clock
     - control outputs known for 400 cycles
     - pass
   * - SLVT share
     - 3.9% of the routed partition, 5.1% of the chip
     - pass
   * - Hold buffers
     - 900 in the partition, 1,536 at the top
     - pass
   * - Spares and revision ties
     - 522 and 494 cells; every spare flop's scan links at M4 and below;
       every tie pair in its load's row, at most 0.54 um from it
     - pass
   * - Clocks, port registers off the mean
     - partition 7.0 and 10.0 ps, top 21.8 and 17.4 ps (limit 41.7)
     - pass
   * - Clock-path transition
     - partition 58.6 ps; top 97.3 ps at SS at four egress-bay leaf
       buffers and 91.7 ps on a gated branch of the register file
     - fail
   * - Flat timing, func mode
     - setup -2.6 ps at SS, hold -16.3 ps at SS and -22.5 ps at FF
     - fail
   * - Reset order (``check-reset-order``, added after the design review)
     - west clamp a cycle late or early: ``bs_ready`` after 6 cycles,
       ``wl_ready`` after 3, none while the core is in reset
     - pass
   * - Bad inputs
     - every check rejected its own, the reset order's open clamp included
     - pass

The top's clock-path transition fails on a net that the bay's dealing of
registers by height leaves long: one BUFx12f drives leaf buffers 75 um up
and 140 um across the bay. Sign-off's electrical check, which reads the
same limit, passes it.

Open
----

* Flat timing at the grade's top fails hold at the weight-load inputs,
  -22.5 ps at FF and -16.3 ps at SS (``wl_data`` into
  ``u_wl_steer.port_data``), and setup by -2.6 ps. Flat timing counts the
  input budgets from the mean arrival of all registers, which the
  partitions' registers set about 40 ps ahead of the spine's at SS and
  26 ps at FF, since the top's tree balances each partition by the latency
  of its latest register. The west end's registers hang on a wire-heavy
  branch, early at SS and late at FF against that reference, and the
  window between hold at FF and setup at SS that the weight-load inputs
  keep in the top's own timing (4.5 ps) is smaller than the offset. The
  miss stands in ``signoff/pending`` as ``demap_top_1g2_flat_hold``.
* The clock-path transition of the egress bay (above). Moving the net's
  driver to the middle of its loads raised its own input to 119 ps, its
  fast flavour left 90 ps and a hold miss, and splitting the far loads
  onto a buffer of their own cost the top 40 ps of setup. The miss stands
  in ``signoff/pending`` as ``demap_top_1g2_clock_slew``.
* The top's setup margin is 0.9 ps and its hold 3.8 ps at sign-off, and
  that figure is one draw of a wide spread. Small changes of the partition's
  timing views (2 ps of clock latency) moved the top's final setup by up to
  13 ps between otherwise equal runs. Changes confined to one clock net
  of the egress bay left it at -20.3 ps (its driver moved), -19.2 ps (the
  driver cloned), -14.7 ps (its far loads split off) and -15.8 ps (the net
  kept to M6 and M7); splitting seven nets left -43.1 ps, and the driver's
  fast flavour met setup (+6.7 ps) but missed hold by 2.7 ps. The
  weight-load inputs' window of 4.5 ps takes up every such shift, so the
  top does not hold its closure against any change of its tree.
* The grade's release run (``make signoff RELEASE=1`` from a clean clone)
  has not been made.
