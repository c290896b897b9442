Run 032: release 1.1
====================

Release 1.1 recovers power on the sustained workload with clock gates on
the partition's register banks, in front of each SRAM and on the top's
egress buffers (runs 029 to 031), at the same function, clock and outlines.
The release run built both levels and both revisions from a clean clone of
commit fec8574 with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=032

A first run on commit b25f96d ended SIGNOFF PASS at the partition and the
top and passed every own check, but the ECO partition failed its record
check: the figure ``eco_cells_added_or_moved`` (137, recorded as 147) had
not been recorded for the new layout, since run 031 recorded the figure
groups without ``goals``. It was recorded (commit 1f1bea9), and the whole
run was repeated from a clean clone of fec8574, which adds only that figure
and documents. Both runs gave the same figures, and the repeated run's
final DEFs and netlists equal, byte for byte, those that run 031 laid out
on main. The repeated run took 68 minutes on 15 cores (04:41 to 05:49),
the own checks the last two of them. The first attempt at
``make handoff`` stopped on a full disk while copying a SPEF; after room
was made, ``build/handoff`` was removed and the hand-off was run again
whole.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS demap_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-bad: every check rejected its bad input
   signoff exit 0
   HANDOFF TIMING PASS (four folders, each within 0.000 ps of its sign-off report)
   handoff exit 0

Console excerpts of each level are in ``runs/signoff/032-*.txt``, and the
hand-off manifests in ``runs/handoff/``.

Power
-----

At TT on the sustained workload (``test=workload``, 21,862 ns). The SRAM
figures are estimates of the kit's typical-only model; the 10.0 mW a
partition that sign-off adds for the SRAMs (the specification's 2.5 mW
each) is in the partition figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (run 027)
     - Release 1.1 (run 032)
   * - Chip (``demap_top`` ``power_mw``)
     - at most 227 mW
     - 266.79 mW
     - 146.19 mW (-45.2%)
   * - Partition
     - reported
     - 32.04 mW
     - 17.29 mW
   * - Partition standard cells
     - at most 9.25 mW
     - 10.88 mW
     - 6.43 mW (-40.9%)
   * - Partition SRAM model, all but the allowance
     - reported
     - 11.16 mW
     - 0.86 mW
   * - Top's own cells
     - reported
     - 10.79 mW
     - 7.79 mW
   * - ECO partition / ECO chip
     - reported
     - 32.05 / 266.8 mW
     - 17.30 / 146.18 mW

By measure (run 030's steps and run 031): bank gates 4.30 mW a partition
(34.4 mW over the chip), SRAM gates 10.40 mW a partition (83.2 mW; the SRAM
part an estimate of the model), egress gates at the top 3.0 mW. Run 031
gives the breakdown by group.

Timing, drop and area beside release 1.0
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer`` 1.0 / 1.1
     - ``demap_top`` 1.0 / 1.1
   * - Setup, SS (ps)
     - +32.4 / +35.7
     - +12.1 / +30.8
   * - Hold, FF (ps)
     - +13.2 / +11.4
     - +10.3 / +9.4
   * - ECO partition setup / hold (ps)
     - +32.4 / +13.2, now +35.7 / +5.2
     - frozen top, as the base
   * - Shift setup, SS (ns)
     - 3.73 (1.1)
     - 4.08 (1.1)
   * - Clock skew / port skew, sign-off (ps)
     - 15.1 / 9.3, now 19.9 / 10.3
     - 42.1 / 20.6, now 60.7 / 20.7
   * - Static drop, worst rail
     - 0.31% / 0.31%
     - 1.62% / 0.87%
   * - Cell area (um2)
     - 4,270 / 4,349
     - 3,592 / 3,894
   * - Synthesized / placed cells
     - 24,665 / 24,766 synthesized; 28,840 placed
     - 13,473 / 13,504 synthesized; 22,697 placed
   * - Wire length (um)
     - 147,927 / 154,879
     - 496,886 / 492,026
   * - Die
     - 13,504 um2 both
     - 127,884 um2 both

The outlines, pins, floorplans and repeater stations are those of release
1.0. The partition's cell area rose 3% and the top's 8%, mostly hold
buffers on scan paths between gated and ungated registers (partition
2,319, top 3,558; release 1.0.1: 1,080 and 736).

Own checks
----------

``make signoff-checks`` on the routed netlists of both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Profile-3 ECO
   * - Scan shift, through the new gates (open in test mode)
     - 4 partition chains of 1,442 flops; 35 top chains (51,358 flops), no
       wrong bit
     - chain 3 of the partition holds the history flop (1,443 flops,
       inverting); 35 top chains (51,366 flops), no wrong bit
   * - Reset X check, RTL and routed netlists
     - pass at both levels
     - pass at both levels (patched RTL, ECO partition)
   * - SLVT share
     - 3.1% of 28,840 (partition), 1.0% of 13,504 (top, synthesized),
       3.4% of 253,417 (chip)
     - 3.1% of 28,889 (partition), 3.4% of 253,809 (chip)
   * - Clock report
     - pass; partition skew 18.7 ps, top 60.1 ps, top port registers
       within 23.3 ps of their mean at SS (limit 50 ps)
     - pass (partition skew 18.5 ps)
   * - Flat timing
     - func setup +30.0 ps, hold +2.9 ps; shift setup +4.12 ns, hold
       +2.9 ps
     - func setup +30.0 ps, hold +3.0 ps; shift the same
   * - Clock-path slew, 3 corners x 2 modes (worst pin / at registers)
     - partition 52.5 / 38.1 ps SS, 40.2 / 26.9 TT, 36.1 / 21.4 FF; top
       ``clk`` 72.2 / 40.7, 56.3 / 29.0, 53.6 / 23.4; ``pclk`` 57.3 / 24.3,
       40.4 / 17.1, 32.6 / 13.6
     - the same within 0.1 ps
   * - Bad inputs
     - every check rejected its bad input, the clock-path slew check
       both of its own
     - (the same scripts)

The flat check's worst hold path is the ``eg_ready`` input into the
egress's credit registers: in flat timing the port's budget is referenced
to a register inside ``u_layer3`` (a gated threshold register), whose clock
arrives 71 ps before the capturing register's at FF. The top alone reads
that port +25.5 ps (timing query, flow extraction) and +9.4 ps is the top's
worst hold in sign-off.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches
     - Mutants, all / control
   * - ``demap_layer``
     - 99.3% / 96.3%
     - 29 of 30 / 18 of 20
   * - ``demap_top``
     - 99.8% / 97.4%
     - 26 of 30 / 18 of 20
   * - ``demap_layer``, ECO
     - 99.3% / 96.4%
     - 29 of 30 / 18 of 20
   * - ``demap_top``, ECO
     - 99.8% / 97.5%
     - 26 of 30 / 19 of 20

The bars are 90% of lines and branches, 85% of 30 mutants and 70% of 20 in
control logic. The top's 26 of 30 is the least that meets its bar. The
survivors are argued in the testbench notes; one in the partition (entry 0
of the weight queue loaded without a word) is a gap of the bench, which
never fills the weight queue, and the bench is locked for this release.
Branch coverage fell from 99.1% to 96.3% in the partition with the gates'
new enables.

Hand-off constraints
--------------------

``make handoff`` wrote the folders of both revisions and levels and timed
each afresh in OpenSTA from its netlist, SPEF and constraints (17.8 minutes):

.. list-table::
   :header-rows: 1

   * - Folder
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - base ``demap_layer``
     - 35.738 / 35.738
     - 11.352 / 11.352
     - 3,729.302 / 3,729.302
     - 11.352 / 11.352
   * - base ``demap_top``
     - 30.756 / 30.756
     - 9.387 / 9.387
     - 4,080.756 / 4,080.756
     - 9.387 / 9.387
   * - ECO ``demap_layer``
     - 35.741 / 35.741
     - 5.156 / 5.156
     - 3,730.637 / 3,730.637
     - 5.156 / 5.156
   * - ECO ``demap_top``
     - 30.756 / 30.756
     - 9.387 / 9.387
     - 4,080.756 / 4,080.756
     - 9.387 / 9.387

Each cell gives the hand-off timer's figure and sign-off's, in ps.
``make check-bad-handoff`` rejected a folder whose functional clock at SS
was cut to 900 ps (100.000 ps off). The manifests are in ``runs/handoff/``.
In the base top's slow, typical and fast models the clock-to-output of
``bs_ready`` reads 719.5, 531.6 and 423.2 ps at the first table entry, and
the clock insertion 485.9, 362.9 and 293.1 ps, so the corners were not
mixed.

Not run or not judged
---------------------

- Sign-off has no dynamic drop analysis: the droop that the decap allows
  (6.8% in a partition, 6.0% at the top at the clock edge, by the plan's
  estimate) is not checked.
- DRC ran on sampled windows, and ASAP7 has no LVS deck or antenna rules.
- The timing, power and drop of the SRAMs rest on a typical-only model,
  and so does the SRAM gates' saving.
- The hand-off views were not read into a chip floorplan.
- Ordering the scan chains by gate, Vt and size recovery, and gates on the
  top's skid FIFO and APB read data were not tried.
