Run 027: release 1.0
====================

The release run built both levels and both revisions from a clean clone of
commit 5d84b25, with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=027

``RELEASE=1`` holds every sign-off run to the release bars (``--release``),
under which nothing may stay open; no run wrote ``runs/signoff.csv``, so the
record check compared every run with the figures that run 026 recorded.
The rebuild gave the same netlists and DEFs as the layouts of run 026 (the
partition's DEF and synthesized netlist have the same checksums).
The whole run took 65 minutes on 15 cores (16:33 to 17:38), the hand-off
views 13 seconds more.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS demap_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS demap_layer-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS demap_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-bad: every check rejected its bad input
   signoff exit 0

Console excerpts of each level are in ``runs/signoff/027-*.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer``
     - ``demap_top``
     - ``demap_layer-eco``
     - ``demap_top-eco``
   * - Setup, SS / hold, FF (ps)
     - +32.4 / +13.2
     - +12.1 / +10.3
     - +32.4 / +13.2
     - +12.1 / +10.3
   * - Shift setup, SS (ns)
     - +3.73
     - +4.11
     - +3.73
     - +4.11
   * - Clock skew / port skew (ps)
     - 15.1 / 9.3
     - 42.1 / 20.6
     - 15.0 / 9.2
     - 42.1 / 20.6
   * - Cells synthesized / placed
     - 24,665 / 28,009
     - 13,473 / 19,438
     - 24,669 / 28,049
     - 13,473 / 19,438
   * - Die (um2)
     - 13,504
     - 127,884
     - 13,504
     - 127,884
   * - Power, TT (mW)
     - 32.0
     - 266.8
     - 32.1
     - 266.8
   * - Drop, VSS / VDD
     - 0.30% / 0.29%
     - 1.60% / 1.57%
     - 0.30% / 0.29%
     - 1.60% / 1.57%
   * - Lines / branches covered
     - 99.3% / 99.1%
     - 99.8% / 99.6%
     - 99.3% / 99.1%
     - 99.8% / 99.6%
   * - Mutants / control mutants
     - 28 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
   * - DRC windows, violations
     - 36 of 144, 0
     - 270 of 1,350, 0
     - 36 of 144, 0
     - 270 of 1,350, 0

The ECO partition adds 145 cells and removes 105, moves none (goal at most
250 added or moved), and its step loop has 260 ps of slack at SS against
240 ps in the base. The ECO top is the base top, frozen, on the ECO
partition's views.

Own checks
----------

``make signoff-checks`` on the routed netlists of the base revision:

.. code-block:: none

   SCAN PASS: 4 chains
   SCAN PASS: 35 chains
   XCHECK PASS: control outputs known for 400 cycles after reset   (RTL and routed, both levels)
   SLVT PASS: 2.7% of 28009 cells (partition), 0.9% of 13473 (top), 2.9% of 243510 (chip)
   CLOCKS PASS   (partition and top; port registers within 50 ps of the mean)
   func   slow  setup 15.7 ps   func fast  hold 10.4 ps      FLAT PASS: func mode
   shift  slow  setup 4101.5 ps shift fast hold 10.4 ps      FLAT PASS: shift mode
   check-bad: every check rejected its bad input

The own checks ran on the base revision only; flat timing, the scan shift
and the reset check of the ECO revision's netlists were not run.

Hand-off
--------

``make handoff RUN=027`` wrote ``build/handoff/base`` and
``build/handoff/eco``, each with ``demap_layer`` and ``demap_top``. Every
folder holds the GDS, the LEF, Liberty at the slow, typical and fast
corners, the final netlist, SPEF at each corner, the SDC of each mode, the
sign-off report and console log of that configuration, and a manifest with
the size, checksum, commit and run of every file. The four manifests are in
``runs/handoff/``.

Integrator trial
----------------

A second clean clone, of 2d6b0ba (the release commit with its run records
and documents), followed the README alone, with ``build/`` empty:
``make signoff SIGNOFF_CORES=14`` (day-to-day bars) and then
``make handoff RUN=trial``, 62 minutes in all. All four configurations
ended SIGNOFF PASS with the same figures as the release run, and the top's
and the ECO partition's DEFs were identical. In every hand-off folder the
LEF, the three Liberty files, the netlist and the two SDCs were identical
to the release's; the GDS and SPEF files differ in their date stamps, and
the reports and console logs in their times and paths. The integration
notes were read against the layout of run 026, which both runs rebuilt, and
twenty findings followed, the documents' ones mended (among them
``make handoff`` missing from the README, the drive and load behind the
port budgets, the SRAMs as black boxes in the GDS, and the kit files behind
the views).

Not run or not judged
---------------------

- DRC ran on sampled windows (36 of 144 in the partition, 270 of 1,350 at
  the top), and markers in rules that stock blocks break too are not
  judged. ASAP7 has no LVS deck and no antenna rules.
- The timing, power and drop of the SRAMs rest on a typical-only model.
- The hand-off views were not read into a chip floorplan or timer.
- The own checks ran on the base revision's netlists only.
