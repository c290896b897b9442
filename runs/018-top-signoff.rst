Run 018: first whole sign-offs of the top
=========================================

The top's first whole sign-off ran on the layout of run 014 after the
partition's own whole run had ended. It failed, and two of its causes were
in the top's inputs rather than its layout. The layout was rebuilt and
signed off a second time.

First run
---------

.. code-block:: none

   SIGNOFF FAIL demap_top (not signed off): 20 passed; failed: mutants, gatesim, rtl, structure, crossings, power, ir, electrical, levels, record

The synthesized top was older than the RTL. It had been written at
``STEP_COUNT`` 16, and the register file holds the master copy of the
threshold table with one row a step, so 189 registers of the RTL had no
partner and the workload read the wrong step count:

.. code-block:: none

   fail registers: 30 of 5029 registers' next states differ from the RTL
   BENCH FAIL cycle 262: register 018 reads 00000010, expected 00000013

The workload failing on the final netlist also stopped ``power`` and
``ir``. We synthesized the top again (13,042 cells, 5,218 registers) and
laid it out anew. The other layout faults were the port buffers (107 ports
met logic or a partition pin with no buffer), which the placement stage now
inserts, and ``penable`` and ``pwdata[31:16]``, which the RTL leaves unread
on purpose and the configuration now allows with that reason.

Second run
----------

.. code-block:: none

   SIGNOFF FAIL demap_top (not signed off): 24 passed; failed: coverage, gatesim, crossings, levels; open: mutants

Timing, the layout checks, DRC (no marker beyond the stock rules, on 256
of 1,278 windows), LVS, the routing check, equivalence and the RTL check pass
now. What fails is outside the top's layout:

- ``crossings``: both port resets reach registers of their own domain with
  no synchronizer between, 1,789 from ``rst_n`` and 35 from ``presetn``.
  Synthesis builds the test-mode bypass of each ``reset_sync`` as an OA222,
  ``(!test_mode + presetn)(test_mode + !sync)(presetn + !sync)``. The last
  factor is redundant once ``test_mode`` is 0, but the raw reset enters it
  without ``test_mode``, so the structural search follows it. The same
  netlist shape is in ``build/synth/demap_top/synth.v``, so every layout of
  it fails this way. The bypass has to reach layout as a plain multiplexer.
- ``levels``: the partition's own whole run ended OPEN and judged an earlier
  GDS than the one the top merges.
- ``coverage`` and ``gatesim`` (synthesized netlist): the bench did not build
  under Verilator for these runs (``IMPURE`` at ``tb/demap_tb.sv:802``). The
  final netlist passed all ten gate-level runs from four start states. The
  bench has changed since.
- ``mutants`` (open, on the list): 25 of 30 caught, 85% needed.

The drop that this run reports (0.40%) counts the top's cells alone,
because a partition's power only counts when its own run has judged the GDS.
The configuration now gives each partition the 31.9 mW of its own run, and a
run of ``power`` and ``ir`` alone on the same layout then gave
1.62% of VDD (11.3 mV), worst in the middle of a partition, with 267.5 mW in
all on the workload.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack (worst mode and corner)
     - +72 ps
     - +49 ps
   * - Hold slack
     - +12 ps
     - +13 ps
   * - Router violations, DRC markers beyond the stock rules
     - 0, 0
     - 0, 0
   * - Cells in the synthesized netlist
     - 12,585
     - 13,034
   * - Cell area
     - 3,478 um2
     - 3,644 um2
   * - Clock skew, latency (slow)
     - not read
     - 24.5 ps, 393 ps
   * - Port skew
     - not read
     - 11.8 ps
   * - Power of the top's own cells (TT, workload)
     - not run (workload failed)
     - 12.1 mW
   * - Static drop
     - not run
     - 0.40% (top's cells alone); 1.62% with each partition at 31.9 mW
       (power and ir alone)

Open
----

The rows for the four failing checks are in the pending list. The
crossing fault goes to synthesis, and the levels fault clears once the
partition's next whole run passes on the GDS that the top merges. The
``eg_ready`` fan-out (about 130 loads, -43 ps after synthesis) meets timing
in this layout (+54 ps at the slow corner on the worst ``eg_ready`` path)
only because the egress port registers are held at the east end.
