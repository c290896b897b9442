Run 031: the power measures of release 1.1 on main
==================================================

Run 030 tried clock gates on the partition's register banks and in front of
its SRAMs on a copy of the repository. This run puts both on main, adds the
third measure of the implementation plan (section "Power"), clock gates on the
egress buffers at the top, lays out both levels and both revisions, and
records the sign-off figures of the four configurations. The release run
that signs them off under the release bars is run 032.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason from the breakdown (run 029)
   * - 88261bd
     - 49 clock gates on the partition's register banks (input FIFO,
       weight queue, staged and combiner weight words, symbol buffer,
       output FIFO, packer), each behind ``clock_gate`` with its test enable
       on ``test_mode``; every register keeps its own load enable
     - these banks hold about 2,980 of the partition's 5,770 registers and
       load in 0.1% to 7% of cycles, yet were clocked every cycle
   * - 288b027
     - a clock gate inside the SRAM wrapper, opened by the SRAM's select,
       test enable on ``test_mode``
     - the SRAM model charges 1.345 pJ on every clock edge, selected or not
       (10.64 mW a partition); the weight SRAMs are selected in at most
       1.5% of cycles on the workload
   * - 1ee80fb
     - partition flow: a gated SRAM's gate comes off the tree in the SRAM's
       place and drives the SRAM through the leaf buffer that each SRAM
       already had; decap at up to 70% of a bin's free room (60% before)
     - the ICGx1 cannot drive the SRAM's 25 fF clock pin within the
       clock-path limit; at 60% the gated partition took 27.3 pF of its
       30 pF decap target
   * - c91741d
     - the top's sign-off configuration and the flow's drop analysis count
       each partition at 17.3 mW (its own sign-off figure, 17.291 mW)
     - the chip figure only moves once the top counts the new partitions
   * - 46df8c8
     - 32 clock gates at the top, one on each egress buffer word (64 flops
       each), test enable on ``test_mode``, each word keeping its own enable
     - the egress buffers (2,048 flops) load in about 1.3% of cycles and
       took 3.3 mW of the top's 10.8 mW
   * - f2d344e, c53ffb7
     - top tree: the egress gates are moved beside their registers before
       the tree is built and take ICGx3; the egress bay's leaves deal out
       registers only, and only among leaves behind the same gate
     - see "Top gates" below

The locked bench (ten runs) passes on the changed RTL, in the sign-off
runs' bench check (run 032 gives the release figures).

Top gates
---------

The first layout of the top with the egress gates, with the release 1.0.1
flow, needed 4,353 hold buffers at the tree stage, where hold repair hit its
buffer limit with 4,274 endpoints failing (the same stage of the top
without the gates: 236 buffers for 158 endpoints). The gated registers were
clocked up to 270 ps after the registers that feed them at FF before
repair.

To find the cause, the mean clock arrival at each gate's registers was
compared with that at the ungated registers within 30 um of them (FF,
placement parasitics) after each of the flow's three tree steps: the tree
builder, the bay's leaf re-dealing, and the moves of the buffers that feed
the bay's leaves. On the final flow's placement and gates (ICGx3, beside
their registers), with the re-dealing as it was and as it is now:

.. list-table::
   :header-rows: 1

   * - After
     - Re-dealing every load of a leaf (before)
     - Re-dealing registers only (now)
   * - tree builder
     - +1.3 to +12.6 ps
     - +1.3 to +12.6 ps
   * - leaf re-dealing
     - 23 of 32 gates +68 to +83 ps, the rest -2.2 to +5.9 ps
     - -0.2 to +7.9 ps
   * - feed moves
     - 23 gates +75 to +96 ps, the rest -15.2 to -2.5 ps
     - -13.5 to +0.7 ps

The re-dealing deals the registers of the bay's leaves out again by height,
to keep the leaf clusters short. It took every load of a leaf, so it moved
the gates, which the tree builder had hung at a shallower depth than the
registers, onto ordinary leaves. It now deals out registers only, and only
among leaves behind the same gate (a gate's leaves share its net's name);
gates and buffers stay on the leaf where the tree builder hung them.
Global placement also left each gate by its enable logic, up to the bay's
height from its registers, and the tree builder's balance then missed by up
to 26 ps at FF (ICGx1); the gates are now moved to the middle of their
registers before the tree is built. An intermediate attempt that moved each
gate up its feed's chain of buffers by the timer's arrivals was dropped: it
treated the symptom, and still needed 3,678 hold buffers.

With both fixes the trial layout needed 1,318 hold buffers at the tree
stage and drew 146.19 mW over the chip against 149.19 mW for the same
partitions without the top gates (sign-off power runs of both tops). Our
clock-path slew check then failed the top: the gates' ICGx1 gave 102.1 ps
at the input of each gated branch's first buffer at SS, over the 80 ps
limit. The flow now swaps those 32 gates to ICGx3; the worst clock pin of
the top's tree is then 72.2 ps at SS, and the tree stage needs 916 hold
buffers.

Most of the hold buffers that the gates cost sit on scan inputs. The chains
are stitched by location, so a gated register often follows an ungated one,
and in shift mode, with every gate open, their clock arrivals differ by a
few tens of ps at FF. On the final netlists the top holds 3,558 hold
buffers (release 1.0.1: 736) and the partition 2,319 (1,080). Ordering the
chains by gate would remove most of them; it was not tried.

Sign-off figures
----------------

The four configurations were run with ``--record`` on their figure groups
(bench, size, placement, routing, power, slack, constrained, exceptions) on
the layouts of commit c53ffb7, which commit b25f96d records in
``runs/signoff.csv``. All listed checks passed. Power is at TT on the
sustained workload; SRAM figures are estimates of the typical-only model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 027)
     - Release 1.0.1 (run 028)
     - Run 031
   * - Chip power (``demap_top`` ``power_mw``)
     - 266.79 mW
     - 266.81 mW
     - 146.19 mW
   * - Partition power
     - 32.04 mW
     - 31.99 mW
     - 17.29 mW
   * - Partition standard cells
     - 10.88 mW
     - 10.83 mW
     - 6.43 mW
   * - Partition SRAMs (model, all but the allowance)
     - 11.16 mW
     - 11.16 mW
     - 0.86 mW
   * - SRAM allowance added by sign-off (4 x 2.5 mW)
     - 10.00 mW
     - 10.00 mW
     - 10.00 mW
   * - Top's own cells
     - 10.79 mW
     - 10.81 mW
     - 7.79 mW
   * - Partition setup (SS) / hold (FF)
     - +32.4 / +13.2 ps
     - +24.2 / +10.4 ps
     - +35.7 / +11.4 ps
   * - Top setup (SS) / hold (FF)
     - +12.1 / +10.3 ps
     - +89.1 / +9.8 ps
     - +30.8 / +9.4 ps
   * - ECO partition power / hold (FF)
     - 32.05 mW / +13.2 ps
     - 31.99 mW / +10.4 ps
     - 17.30 mW / +5.2 ps
   * - Partition cell area / synthesized cells
     - 4,270 um2 / 24,665
     - 4,219 um2 / 24,665
     - 4,349 um2 / 24,766
   * - Top cell area / synthesized cells
     - 3,592 um2 / 13,473
     - 3,604 um2 / 13,473
     - 3,894 um2 / 13,504

The partition's standard cells are 40.9% below release 1.0's and the chip
is 45.2% below, against targets of 15% for both. Of the chip's 120.6 mW
saving, 8 x 4.30 = 34.4 mW is the bank gates' and 8 x 10.40 = 83.2 mW the
SRAM gates' (the steps of run 030; the SRAM part is an estimate of the SRAM
model), and 3.0 mW the top's egress gates. The ECO partition's hold falls to +5.2 ps
on the scan input of the threshold register that follows the ECO's new
history flop in its chain, a path that the ECO repairs for setup only.

Partition by group
------------------

From ``scripts/power_breakdown.py`` on the power table of the recording run.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1 (mW)
     - Run 031 (mW)
   * - SRAM model, charge on every clock edge
     - 10.635
     - 0.335
   * - SRAM model, rest of internal and switching
     - 0.010
     - 0.008
   * - SRAM model, leakage
     - 0.516
     - 0.516
   * - SRAM allowance added by sign-off
     - 10.000
     - 10.000
   * - Registers, internal
     - 5.638
     - 2.371
   * - Registers, switching
     - 0.303
     - 0.314
   * - Clock tree (buffers, inverters, gates)
     - 2.385
     - 1.295
   * - Combinational cells
     - 1.672
     - 1.666
   * - Buffers from repair
     - 0.818
     - 0.772
   * - Leakage of standard cells
     - 0.011
     - 0.015
   * - Total
     - 31.987
     - 17.291

Top by group
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1 (mW)
     - Run 031 (mW)
   * - Partitions, at the top's setting
     - 256.000
     - 138.400
   * - Registers, internal / switching
     - 4.888 / 0.201
     - 2.600 / 0.202
   * - Clock tree (buffers, inverters, gates)
     - 2.782
     - 1.891
   * - Combinational cells
     - 0.578
     - 0.529
   * - Buffers from repair / spine repeaters
     - 2.113 / 0.222
     - 2.313 / 0.226
   * - Leakage of standard cells
     - 0.025
     - 0.024
   * - Total
     - 266.809
     - 146.185

``u_egress`` fell from 5.36 to 2.15 mW (registers 3.32 to 1.01 mW, its
clock tree 1.64 to 0.69 mW). The repair buffers rose by 0.2 mW with the
hold buffers above.

Own checks
----------

``make signoff-checks`` on the layouts of commit 46df8c8 (before the
ICGx3 swap) passed every check but the clock-path slew of the top in both
revisions (24 pins over 80 ps, worst 102.1 ps, at SS), which led to commit
c53ffb7; the check then passed at all three corners of the new top
(72.2 ps SS, 56.3 ps TT). The scan check shifted data through the 4 and 35
chains of both revisions, the reset X check passed on RTL and netlists,
flat timing passed in both modes (base func +30.0 ps setup, +10.3 ps hold;
ECO +5.9 ps hold). Run 032 repeats all of them on the release layouts.

Not run here: the sign-off checks beyond the figure groups for the top and
the ECO configurations (run 032 runs them all).
