Runs 022 to 025: whole sign-off of both levels and both revisions
==================================================================

The four whole runs read commit 7e7ba9f one after the other, with eight
jobs and ``--record``: the partition (022), the top on the partition's GDS
and views of the same build (023), the profile-3 ECO partition (024) and
the ECO top (025). The console output of each is in ``runs/signoff/``.

.. code-block:: none

   SIGNOFF PASS demap_layer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demap_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS demap_layer-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demap_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

What changed since runs 020 and 021
-----------------------------------

- The bench's ``mixed`` run ends with negative block peaks on and just
  below the edges of starting steps 2 to 9. It catches a wrong bit in the
  statistics unit's absolute value, so the partition catches 28 of 30
  mutants (27 before). The RTL did not change.
- The ECO designs run all ten bench runs with ``+eco``, as the base does.
  With the two runs they had, the ECO partition caught 22 of 30 mutants
  (73%, 85% needed) in a first whole run of the ECO partition.
- The ECO top's configuration named the partition twice, once with the
  base views. The sign-off command read both LEFs and judged the base one
  against the ECO views, so ``macros`` failed on the Vt layers'
  obstructions. The written variant configuration now replaces the base's
  table.
- Yosys, which the sign-off command runs to read the RTL for the mutant
  draw, crashed at a worker thread's stack guard in some reads of the top
  (kernel log) and in others dropped the egress buffer's write enables
  (25,594 cells against 25,674), after which the workload failed with no
  mutant in and the mutant step stopped. This stopped CI's top mutant step
  on a clean clone of c7d6859. The same read crashed at stack limits of 2
  and 4 MB, and gave 25,674 cells in each of four single-threaded reads.
  The Makefile's sign-off runs and CI now set ``YOSYS_MAX_THREADS=1`` and a
  soft stack limit of 64 MB. The hard limit stays, because the command
  raises the stack of its benches to 1 GB itself, and with both limits
  lowered every ECO bench run failed (``prlimit: Operation not
  permitted``). Runs 020 and 021 had neither setting. Their reads were
  whole, since every bench run passed there with no mutant in.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer`` (022)
     - ``demap_top`` (023)
     - ECO partition (024)
     - ECO top (025)
   * - Setup slack, slow corner, functional mode
     - +28.3 ps
     - +37.3 ps
     - +28.3 ps
     - +37.3 ps
   * - Hold slack, fast corner
     - +9.7 ps
     - +9.9 ps
     - +9.7 ps
     - +9.9 ps
   * - Setup slack in shift mode
     - +3.70 ns
     - +4.15 ns
     - +3.70 ns
     - +4.15 ns
   * - Clock skew, port-register skew
     - 19.4 ps, 7.9 ps
     - 21.8 ps, 11.9 ps
     - 19.2 ps, 8.0 ps
     - 21.8 ps, 11.9 ps
   * - Power on the workload, TT
     - 31.9 mW
     - 267.4 mW, 255.2 mW of it in the partitions
     - 31.9 mW
     - 267.4 mW, 255.2 mW of it in the partitions
   * - Static drop
     - 0.31%
     - 1.62% (VSS), 1.58% (VDD)
     - 0.31%
     - 1.62% (VSS), 1.58% (VDD)
   * - Lines and branches covered
     - 99.3%, 99.1%
     - 99.8%, 99.6%
     - 99.3%, 99.1%
     - 99.8%, 99.6%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - Cells synthesized, placed
     - 23,855, 27,091
     - 12,981, 21,431 (203,776 over both levels)
     - 23,848, 27,134
     - 12,981, 21,431
   * - Die
     - 173.664 x 77.76 um
     - 709.83 x 172.80 um
     - 173.664 x 77.76 um
     - 709.83 x 172.80 um

The ECO partition's ``frozen`` check finds no change of ports, pins, pin
order, outline or clock tree against the routed base, and the ECO top's
finds none in its netlist, ports or clock tree against the base top.

A clean clone of 7e7ba9f rebuilt the partition, its views, the top and the
ECO (``make layer-finish layer-views top-gds eco eco-top``). Its synthesized
netlists, DEFs, LEFs and Liberty views equal those that these runs judged,
apart from the lines that carry a date or a tool's version. The GDS files
differ in their time stamps.

Partition timing comes from its own views at the top, so the top's slack
leaves out paths inside the partitions. The own flat timing check on the
layouts of 022 and 023 (both netlists, each partition's SPEF by instance)
reads +22.2 ps setup and +9.0 ps hold in functional mode, and +4.16 ns and
+9.0 ps in shift mode.

What these runs leave out
-------------------------

These are sign-off's own notes, and they stand as open weaknesses:

- DRC ran on 36 of the partition's 144 windows and 256 of the top's 1,278,
  drawn by the command. Markers in rules that stock blocks also break are
  not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and it did not look inside the SRAMs or,
  at the top, the partitions.
- The RTL comparison of the partition rests on 20,000 random cycles for
  253 of its 17,678 compare points (the demapper's products).
- Power and drop are estimates. The SRAMs have a typical-only model, the
  partitions count at the power of their own run, and the activity comes
  from a run without cell delays, so glitch power is left out.
- The surviving mutants of the base revision are listed in
  ``tb/README.rst`` with the reason no port shows them, worked out from the
  RTL and not proved. The ECO top has one more in control logic, in the
  patched quantizer (``layer_quantizer.sv:163`` of the ECO copy, the output
  FIFO's flow held at 1 in the condition ``compare_valid &&
  compare_first``), which has not been analysed.
