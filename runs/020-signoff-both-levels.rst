Runs 020 and 021: whole sign-off of the partition and the top
==============================================================

Both whole runs read commit 1d61f02, one after the other, with eight jobs
and ``--record``: the partition first (run 020), then the top (run 021) on
the partition's GDS and views of the same build. Both pass. The console
output of each is in ``runs/signoff/``.

.. code-block:: none

   SIGNOFF PASS demap_layer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS demap_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since run 018
--------------------------

The top's four misses of run 018 were mended as follows. The crossing
check passes with the AO22 reset bypass of run 019. The bench builds under
Verilator for coverage and gate simulation since it was restructured, so
``coverage`` and ``gatesim`` pass at the top. The partition's run judged the
GDS that the top merges, so ``levels`` passes. The bench's new ``disable``
phase catches a lost in-flight ``bs_sos`` flag of the broadcast, which
takes the top from 26 to 27 caught mutants of 30. The pending list is empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer`` (020)
     - ``demap_top`` (021)
   * - Setup slack, slow corner, functional mode
     - +28.3 ps
     - +37.3 ps
   * - Hold slack, fast corner
     - +9.7 ps
     - +9.9 ps
   * - Setup slack in shift mode
     - +3.70 ns
     - +4.15 ns
   * - Clock skew, port-register skew
     - 19.4 ps, 7.9 ps
     - 21.8 ps, 11.9 ps
   * - Power on the workload, TT
     - 31.9 mW
     - 267.4 mW, of which 255.2 mW in the partitions
   * - Static drop
     - 0.31% (VSS)
     - 1.62% (VSS), 1.58% (VDD), worst over ``u_layer4``
   * - Lines and branches covered
     - 99.3%, 99.1%
     - 99.8%, 99.6%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Cells synthesized, placed
     - 23,855, 27,091
     - 12,981, 21,431 (203,776 over both levels)
   * - Die
     - 173.664 x 77.76 um
     - 709.83 x 172.80 um

Partition timing comes from its own views at the top, so the top's slack
leaves out paths inside the partitions. The own flat timing check on the
same layouts (both netlists, each partition's SPEF by instance) reads
+22.2 ps setup and +9.0 ps hold in functional mode, and +4.16 ns and
+9.0 ps in shift mode.

What these runs leave out
-------------------------

These are sign-off's own notes, and they stand as open weaknesses:

- DRC ran on 36 of the partition's 144 windows and 256 of the top's 1,278,
  drawn by the command. Markers in rules that stock blocks also break
  (22,603 in the partition, 361,298 at the top) are not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and it did not look inside the SRAMs or,
  at the top, the partitions.
- The RTL comparison of the partition rests on 20,000 random cycles for
  253 of its 17,678 compare points (the demapper's products).
- Power and drop are estimates. The SRAMs have a typical-only model, the
  partitions count at the power of their own run, and the activity comes
  from a run without cell delays, so glitch power is left out.
- The surviving mutants are listed in ``tb/README.rst`` with the reason no
  port shows them.
