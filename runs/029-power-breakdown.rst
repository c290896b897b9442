Run 029: power breakdown of release 1.0.1
=========================================

Release 1.0.1 signs off at 31.99 mW for a partition and 266.8 mW for the
chip, at TT on the testbench's sustained workload (test=workload, 21,862 ns
at 1 GHz). We want the chip at 227 mW or less, and the partition's standard
cells (all but the four SRAMs) at least 15% below release 1.0's. This run
splits both figures by cell group and by RTL unit, measures how often each
register bank and SRAM is actually used, and turns that into a plan.

Nothing was rebuilt or re-simulated. Two new scripts read what the release
run (run 028) left in its sign-off folders: the per-instance power table
(``power/instances.tsv``), the annotated toggle rates and duties
(``activity/activity.tcl``), ``report.json``, the macro Liberty that the
power step read, and the final netlists of both levels.

.. code-block:: none

   scripts/power_breakdown.py build/signoff/demap_layer/power/instances.tsv --netlist build/layer/final.v
   scripts/power_breakdown.py build/signoff/demap_top/power/instances.tsv --netlist build/top/final.v
   scripts/bank_load_share.py build/signoff/demap_layer --netlist build/layer/final.v --banks
   scripts/bank_load_share.py build/signoff/demap_top --netlist build/top/final.v --banks

How sign-off counts macros
--------------------------

Sign-off adds ``power.macro_mw`` to each instance of the macro on top of
whatever its Liberty charges. In the partition that is the specification's
2.5 mW for each SRAM at full access, 10.0 mW in all. The kit's fakeram
Liberty also charges 1.345 pJ on each edge of ``clk``, selected or not,
which is 2.69 mW for an SRAM clocked every cycle. So ``macro_power_mw``
(21.161 mW) is 10.000 mW of allowance plus 11.161 mW of the SRAMs' own
power. The top counts each partition at the fixed 32.0 mW of
``signoff/demap_top.toml``, 256.0 mW for the eight, and the top's own cells
on top of that. A saving inside the partition only reaches the chip figure
once that setting follows the partition's new ``power_mw``.

Partition by group
------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAM model, charge on every clock edge
     - 10.635
     - 33.2%
   * - SRAM model, rest of internal and switching
     - 0.010
     - 0.0%
   * - SRAM model, leakage
     - 0.516
     - 1.6%
   * - SRAM allowance added by sign-off (4 x 2.5 mW)
     - 10.000
     - 31.3%
   * - Registers, internal
     - 5.638
     - 17.6%
   * - Registers, switching
     - 0.303
     - 0.9%
   * - Clock tree (buffers and inverters on clock nets, ICGs)
     - 2.385
     - 7.5%
   * - Combinational cells
     - 1.672
     - 5.2%
   * - Buffers from repair (rebuffer, hold, input, output)
     - 0.818
     - 2.6%
   * - Leakage of standard cells
     - 0.011
     - 0.0%
   * - Total (report: 31.987)
     - 31.987
     -

The standard cells take 10.826 mW, against 10.882 mW at release 1.0
(32.043 less the same 21.161 mW of macros). The 15% target is therefore
9.250 mW, 1.58 mW below today. The clock tree figure equals sign-off's own
``clock_power_mw`` (2.386 mW). Note that standard-cell leakage is almost
nothing at TT, and the SRAMs' leakage (4 x 128.9 uW) is what sign-off's
``leakage_power_mw`` mostly shows.

Partition by unit
-----------------

Cells with an RTL name go to their top instance (``u_back`` is split into
its children). Cells that the flow added (repair buffers, clock buffers,
synthesis' flattened gates) go to the unit that most of their loads belong
to.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Registers (mW)
     - Clock tree (mW)
     - Logic (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ``u_weights``
     - 6,627
     - 1,587
     - 1.986
     - 0.866
     - 0.195
     - 8.457
     - 11.505
   * - ``u_symbuf``
     - 2,567
     - 683
     - 0.758
     - 0.378
     - 0.047
     - 2.704
     - 3.888
   * - ``u_combiner``
     - 5,347
     - 808
     - 1.315
     - 0.379
     - 1.462
     -
     - 3.161
   * - ``u_input``
     - 2,126
     - 540
     - 0.682
     - 0.306
     - 0.188
     -
     - 1.176
   * - ``u_back.u_quantizer``
     - 2,516
     - 268
     - 0.329
     - 0.145
     - 0.317
     -
     - 0.791
   * - ``u_back.u_demapper``
     - 1,080
     - 127
     - 0.224
     - 0.052
     - 0.206
     -
     - 0.483
   * - ``u_back.u_out_fifo``
     - 837
     - 275
     - 0.303
     - 0.141
     - 0.008
     -
     - 0.452
   * - ``demap_layer`` itself
     - 448
     - 106
     - 0.126
     - 0.029
     - 0.002
     -
     - 0.157
   * - ``u_stats``
     - 702
     - 59
     - 0.073
     - 0.028
     - 0.020
     -
     - 0.123
   * - ``u_back.u_packer``
     - 216
     - 73
     - 0.087
     - 0.028
     - 0.003
     -
     - 0.119
   * - ``u_back`` itself
     - 454
     - 45
     - 0.051
     - 0.000
     - 0.029
     -
     - 0.080
   * - ``u_back.u_thresholds``
     - 4,348
     - 1,197
     - 0.007
     - 0.017
     - 0.006
     -
     - 0.031
   * - ``u_clock_gate``, unassigned
     - 82
     - 0
     - 0.000
     - 0.015
     - 0.006
     -
     - 0.021

Totals include each unit's leakage (0.011 mW in all). The threshold table,
the only bank already behind clock gates, has a fifth of the registers and
draws almost nothing, which shows what gating does here.

Top by group and by unit
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Partitions at sign-off's fixed 32.0 mW
     - 256.000
   * - Registers, internal / switching
     - 4.888 / 0.201
   * - Clock tree (buffers, inverters, 133 ICGs)
     - 2.782
   * - Combinational cells
     - 0.578
   * - Buffers from repair / spine repeater stations
     - 2.113 / 0.222
   * - Leakage of standard cells
     - 0.025
   * - Total (report: 266.809)
     - 266.809

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Registers (mW)
     - Clock tree (mW)
     - Logic (mW)
     - Total (mW)
   * - ``u_egress``
     - 9,702
     - 2,833
     - 3.317
     - 1.639
     - 0.401
     - 5.363
   * - Buffers that feed the partitions
     - 1,523
     - 0
     - 0.000
     - 0.121
     - 1.693
     - 1.818
   * - ``u_wl_steer``
     - 1,531
     - 405
     - 0.740
     - 0.199
     - 0.383
     - 1.325
   * - ``u_bcast``
     - 1,295
     - 409
     - 0.645
     - 0.248
     - 0.379
     - 1.273
   * - ``u_regs``
     - 3,173
     - 1,390
     - 0.244
     - 0.507
     - 0.000
     - 0.756
   * - ``u_cfg``
     - 174
     - 64
     - 0.077
     - 0.026
     - 0.000
     - 0.104
   * - ``u_apb``
     - 1,801
     - 105
     - 0.053
     - 0.034
     - 0.012
     - 0.102
   * - Rest (own registers, reset synchronizers, unassigned)
     - 478
     - 12
     - 0.013
     - 0.007
     - 0.045
     - 0.068

Load shares
-----------

Synthesis gives a register with an enable a hold path through the gate that
drives its scan flop's D pin (an ``AO32`` with the flop's own ``QN`` on one
term, then an inverter, in most banks). For each such flop the script
builds that gate's logic cone from the cells' Liberty functions, one to
three gates deep with buffers and inverters passed through, and finds a net
and value under which D equals Q for every other input. That net is the
bank's load enable, and one minus the share of the run it holds the hold
value (its duty in ``activity.tcl``) is the load share. A bank takes the
highest share of its flops. Where only a pair of nets gives a hold
condition, the script takes the lower bound of their joint duty, so every
share below is an upper bound. Banks with a synchronous reset also count
the 0.48% of the run spent in reset. For example, ``u_input.entry[0]``
loads when ``u_input._0115_`` is high, 7.03% of cycles, which is the
84.3% of cycles with a push shared by twelve entries.

.. list-table::
   :header-rows: 1

   * - Bank (partition)
     - Banks x flops
     - Load share
     - Flops + leaf clock (mW)
     - Idle part (mW)
   * - ``u_weights.queue[*]`` (write queue)
     - 16 x 74
     - 0.023 to 0.091%
     - 1.935
     - 1.934
   * - ``u_input.entry[*]`` (input FIFO)
     - 12 x 36
     - 7.03%
     - 0.699
     - 0.649
   * - ``u_back.u_out_fifo.entry[*]``
     - 4 x 66
     - 0.69 to 1.37%
     - 0.397
     - 0.394
   * - ``u_weights.next_weights``
     - 1 x 256
     - 0.22%
     - 0.394
     - 0.394
   * - ``u_combiner.weights``
     - 1 x 256
     - 0.88%
     - 0.376
     - 0.373
   * - ``u_symbuf.words[*]``
     - 3 x 80
     - 1.76%
     - 0.356
     - 0.350
   * - ``u_symbuf.descriptor[*]``
     - 4 x 44
     - 0.014%
     - 0.270
     - 0.269
   * - ``u_symbuf.word_data``
     - 1 x 64
     - 10.5%
     - 0.099
     - 0.089
   * - ``u_symbuf.pair_low``
     - 1 x 32
     - 10.5%
     - 0.050
     - 0.044
   * - ``u_back.u_thresholds`` rows (already gated)
     - 133 x 9
     - 0.48%
     - 0.010
     - 0.010
   * - ``u_back.u_packer.open_word``
     - 1 x 64
     - 84.3%
     - 0.100
     - 0.016
   * - ``u_back.u_quantizer.compare``
     - 1 x 133
     - 99.5%
     - 0.214
     - 0.001

The pipeline registers of the combiner, demapper and quantizer load on
84% to 100% of cycles, as expected at one LLR a cycle. The block
statistics, packer header fields and config registers load below 11%, but
are 5 to 19 flops each. Of the partition's 5,072 enabled flops, 15 small
control flops (``u_back.block_open``, ``u_back.u_packer.pad_pending``,
``u_combiner.beam_next`` and others) gave no hold condition in the search.

.. list-table::
   :header-rows: 1

   * - Bank (top)
     - Banks x flops
     - Load share
     - Flops + leaf clock (mW)
     - Idle part (mW)
   * - ``u_egress.buffer[*]`` (four words a layer)
     - 8 x 256
     - 0.69 to 1.34%
     - 3.322
     - 3.286
   * - ``u_bcast.entry[*]`` (skid FIFO)
     - 3 x 66
     - 28.1%
     - 0.351
     - 0.252
   * - ``u_apb.rdata_q``
     - 1 x 32
     - 0.073%
     - 0.054
     - 0.054
   * - ``u_regs.profile``, ``u_regs.n_prb``, ``u_cfg.source_*``
     - 4 x 9 to 16
     - 0.04 to 0.49%
     - 0.071
     - 0.071

The spine's data registers (``u_egress.word_data``, ``u_wl_steer.*_data``,
``u_bcast.*_data``) have no enable and load every cycle. At the top 78 of
the 2,703 enabled flops, all of them control flops, gave no hold condition (``u_bcast.settle[*]`` 24,
``u_wl_steer.busy0``/``busy1`` 16, ``u_regs.layer_en`` 8, ``u_wl_steer.addr_q``
9, APB handshake flops and others), more than the script's 1%, so its run
on the top ends with exit 1 after printing the tables. The banks above are
measured; those 78 flops are not.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock edges
     - Select
     - Write
     - Read
   * - ``u_symbuf.u_sym``
     - 95.4% (behind the datapath gate)
     - 10.98%
     - 5.49%
     - 5.49%
   * - ``u_weights.u_wt0``
     - 100%
     - 1.46%
     - 0.37%
     - 1.10%
   * - ``u_weights.u_wt1``
     - 100%
     - 0
     - 0
     - 0
   * - ``u_weights.u_wt2``
     - 100%
     - 0
     - 0
     - 0

Read is select less write. The workload's weight tables fit in ``u_wt0``,
so ``u_wt1`` and ``u_wt2`` are never selected in it. A full carrier with
two slots spreads its reads over all three, at a similar share.

Plan
----

The savings below come from the figures above. For a gated bank we take
the idle part of its flops' internal and switching power and of its share
of the leaf buffer that clocks it, that is (1 - load share) of that power,
and subtract about 0.35 uW for each new ICG (the idle threshold gates
measure 0.35 uW). For an SRAM we keep its clock charge only on select
cycles.

.. list-table::
   :header-rows: 1

   * - Measure
     - Partition (mW)
     - Chip (mW)
   * - SRAM clock only on access (``ce``), one ICG each
     - 10.30
     - 82.4
   * - Clock gates on the nine partition banks above (43 gates, 2,904 flops)
     - 4.48
     - 35.9
   * - Clock gates on the top's egress buffers, skid FIFO and APB read data (12 gates)
     -
     - 3.6
   * - Vt recovery on the routed database (bound: all standard-cell leakage)
     - 0.011
     - 0.11
   * - Size recovery (bound: all repair buffers)
     - 0.82
     - 8.7
   * - The tree above the leaves (bound)
     - 0.42
     - 3.9

The first two measures give a partition of 31.99 - 10.30 - 4.48 = 17.2 mW
and a chip of 8 x 17.2 + 10.8 - 3.6 = 145 mW. SRAM clock gating alone
gives 8 x 21.7 + 10.8 = 184 mW, which meets 227 mW. Bank gating alone gives
8 x 27.5 + 10.8 - 3.6 = 227.3 mW, just above it. The standard-cell target
needs the bank gates, because the SRAM gates change only the macros'
share: 10.83 - 4.48 = 6.35 mW, 42% below release 1.0's 10.88 mW, where 15%
is required.

The gates go behind the existing ``clock_gate`` wrapper with ``test_en`` on
``test_mode``, one for each FIFO entry, queue word and record register, and
each gate must be enabled while its bank is in reset. Synthesis then drops
the hold muxes of some 2,900 flops in a partition, which saves area and a
little combinational power not counted above. The SRAM gate must open on
exactly the cycles with ``ce`` high. Because ``u_sym`` already sits behind
the datapath gate, its new gate is placed after that one. An ICG in front
of an SRAM adds its delay to the SRAM's clock, which the tree builder must
balance against the registers that drive the SRAM's inputs.

Vt and size recovery are worth little at TT. Standard-cell leakage is
0.011 mW a partition, so swapping SLVT and LVT cells to RVT saves no
measurable power; it only helps the SLVT share. Size recovery is bounded by
the repair buffers' 0.82 mW, and a real recovery would take a fraction of
that. The tree's own share above the leaves (0.415 mW in a partition,
0.618 mW at the top) is the ceiling for rebuilding the tree; its leaves are
already counted with the banks they clock.

What was not measured
---------------------

- Load shares are upper bounds from duties, not joint counts. 15 partition
  flops and 78 top flops gave no hold condition, and the top's run of
  ``bank_load_share.py`` exits 1 for that reason.
- Every figure comes from the one workload run that sign-off made, on
  activity without cell delays, so glitch power is left out. No other test
  was looked at, and the estimates of new gates were not checked by a
  rebuild or a new sign-off run.
- The SRAM figures rest on the fakeram Liberty, which is typical-only and
  charges energy only on ``clk``, so they are estimates. The 2.5 mW
  allowance for each SRAM stays whatever the SRAM does.
- The chip figures assume that the top's partition power setting is moved
  to the new partition figure.

``power_breakdown.py`` was seen to fail on bad input: on a copy of the
partition's table cut off in the middle of a line it stopped with
``truncated.tsv:1002: 1 fields, expected 6`` and exit 1, on a table cut
after 1,000 whole rows with ``groups add up to 21.161 mW, the report says
31.987 mW`` and exit 1, and on a missing table with ``no instance table``
and exit 1.
