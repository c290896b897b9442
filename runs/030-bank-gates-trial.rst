Run 030: trial of clock gates on the partition's register banks and SRAMs
=========================================================================

Run 029 found that most of the partition's enable-loaded registers are
clocked every cycle, and that the largest banks load in under 2% of cycles
(the weight queue in under 0.1%). This trial puts one clock gate, behind
the existing ``clock_gate`` wrapper with its test enable on ``test_mode``,
in front of each group of registers that shares a load enable, and keeps
each register's own enable, so that every register loads exactly as
before. The RTL change is ``runs/030-bank-gates.patch`` (49 gates over
2,983 flops in six partition modules; the quantizer and the profile-3
patch's hunks are untouched, and the patch still applies). It is not on
main; it goes into the next release.

The patched RTL passed the ten bench runs of the locked bench in
Verilator. A further form that also dropped the registers' own enables
(5,500 fewer hold multiplexers, 19,260 cells, but registers that load every
cycle in test mode) passed them too, and passed the four-state runs and
the equivalence proof of its synthesized partition; those two were not
repeated on the form that was laid out. Synthesis gave 24,785 cells (24,669 before) with 55 clock
gates (6 before). The partition was then laid out with the release 1.0.1
flow and sign-off's slack, electrical, clocks and power checks run on it.

One flow setting had to change for the trial: with the gates, the bins
that rank for decap hold less free room, and at 60% of it the partition
took 27.3 pF, short of its 30 pF target, which stops the route stage. At
70% it took 29.5 pF after repair. The flow on main still uses 60%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, TT power)
     - Release 1.0.1 (run 028)
     - Trial
   * - Partition power
     - 31.99 mW
     - 27.69 mW
   * - Standard cells (all but the SRAMs and the allowance)
     - 10.83 mW
     - 6.53 mW
   * - Registers, internal / switching
     - 5.64 / 0.30 mW
     - 2.38 / 0.31 mW
   * - Clock tree
     - 2.39 mW
     - 1.37 mW
   * - Combinational / repair buffers
     - 1.67 / 0.82 mW
     - 1.69 / 0.76 mW
   * - Setup, SS / hold, FF
     - +24.2 / +10.4 ps
     - +54.0 / +11.5 ps

The saving, 4.30 mW a partition, is close to run 029's estimate of
4.48 mW, and the standard cells fall 40% below release 1.0's 10.88 mW,
past the goal of 15%. Over the chip, with each partition at 27.69 mW and
the top unchanged, the figure would be about 232 mW, still above the
227 mW target; the SRAM gates of the plan (10.3 mW a partition by run
029's estimate, an estimate of the typical-only model) are the next
measure. The tree grew from 291 to 413 buffers, with a latency of 224 to
242 ps and a skew of 18 ps (partition tree before: 205 to 213 ps and 8 ps).

SRAM gates
----------

The second step (``runs/030-sram-gates.patch``, on top of the first) puts
a clock gate inside the SRAM wrapper, opened by the SRAM's select, with its
test enable on ``test_mode``. The gate's ICGx1 would give an edge of about
350 ps at the SRAM's 25 fF clock pin at SS, so the flow keeps the leaf
buffer that each SRAM already gets after the tree and puts it behind the
gate: before the tree the gate's clock input comes off the tree in place of
the SRAM pin, and afterwards the gate hangs on the feed of the nearest leaf
and drives the SRAM through the buffer. The ten bench runs of the locked
bench passed in Verilator, and the partition was laid out and judged as
above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, TT power)
     - Release 1.0.1
     - Bank gates
     - Bank and SRAM gates
   * - Partition power
     - 31.99 mW
     - 27.69 mW
     - 17.29 mW
   * - SRAM model, charge on every clock edge
     - 10.64 mW
     - 10.64 mW
     - 0.34 mW
   * - Standard cells
     - 10.83 mW
     - 6.53 mW
     - 6.43 mW
   * - Setup, SS / hold, FF
     - +24.2 / +10.4 ps
     - +54.0 / +11.5 ps
     - +35.7 / +11.4 ps
   * - Worst clock-tree pin, SS
     - 64.4 ps
     -
     - 52.5 ps

The SRAM figure is an estimate of the kit's typical-only model, which
charges each clock edge whether the SRAM is selected or not; the 10.0 mW
allowance that sign-off adds for the SRAMs is unchanged. With each
partition at 17.29 mW and the top unchanged, the chip would come to about
149 mW against the target of 227 mW, once the top's configuration takes
the new partition power.

Not run: the whole sign-off (bench, mutants, coverage, equivalence,
gatesim, DRC, LVS and the rest), the top and the profile-3 ECO on the
trial partition, and the own checks (scan shift through the new gates,
reset X check, clock-path slew).
