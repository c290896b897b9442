Run 028: release 1.0.1
======================

Release 1.0.1 bounds the clock trees by a clock-path transition limit,
gives both levels decap, runs every own check on the profile-3 revision as
well, and delivers constraints that read without the sign-off command. The
release run built both levels and both revisions from a clean clone of
commit 782f867 with ``build/`` empty, and ran

.. code-block:: none

   make signoff RELEASE=1 SIGNOFF_CORES=14
   make handoff RUN=028

A first run on commit 1d53ec0 ended SIGNOFF PASS at all four
configurations with every own check passing, but ``make handoff`` failed
its new timing check on all four folders (see Hand-off constraints). The
check's timer and libraries were mended (43a93a3, 782f867), and the whole
run was repeated from a clean clone. Both runs gave the same DEFs and
sign-off figures. The repeated run took 62 minutes on 15 cores (00:10 to 01:12), and the hand-off 17 minutes more.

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

Console excerpts of each level are in ``runs/signoff/028-*.txt``, and the
hand-off manifests in ``runs/handoff/``.

Clock-path transition
---------------------

Both levels' SDCs now hold every clock-tree pin of ``clk`` and ``pclk`` to
80 ps (``set_max_transition -clock_path``), derived in the plan
("Clock-path transition"). The tree builder takes its aim at the registers
from that limit (62 ps), which left the nets above the partition's leaves
at up to 89 ps, so both trees aim at 40 ps, about the libraries' own pace.
At the top one net into the bay's re-dealt leaves ran 75 um and reached
83 ps; each buffer that feeds those leaves now moves to the middle of its
loads. ``make check-clock-slew`` and ``check-clock-slew-eco`` measure
every tree pin in both modes at each corner (func and shift give the same
figures):

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Pins
     - SS worst (at registers)
     - TT worst (at registers)
     - FF worst (at registers)
   * - partition ``clk`` (ECO the same)
     - 6,375 (6,376)
     - 64.4 (40.6)
     - 52.0 (28.6)
     - 47.5 (22.7)
   * - top ``clk``
     - 6,409
     - 67.3 (45.8)
     - 57.3 (31.6)
     - 53.3 (24.7)
   * - top ``pclk``
     - 85
     - 67.1 (21.2)
     - 47.2 (15.8)
     - 37.9 (13.4)

All figures in ps. Before these changes (release 1.0 layouts) the
partition's worst pin was 59.6 ps and the top's 83.0 ps at SS.

Decap
-----

Each level takes 30.0 pF of decap (plan, "Decoupling"), placed before the
detailed route with the plain fillers: 8,791 cells in a partition (6.2 fF
for a DECAPx10) and 8,265 at the top, 270 pF over the chip. The kit has no
timing or power view of the decap cells, so sign-off's power counts no
leakage for them; from the kit's tie cells, built the same way, we
estimate 85 nW a partition. Decap alone changes neither routing nor
timing. The same databases routed without it (decap target 0, layouts of
this release up to global route) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Wire, without / with decap
     - Vias
     - Setup, SS (ps), flow's extraction
     - Hold, FF (ps)
   * - ``demap_layer``
     - 147,989 / 147,989 um
     - 272,333 / 272,333
     - +17.3 / +17.2
     - +10.4 / +10.4
   * - ``demap_top``
     - 502,856 / 502,856 um
     - 242,111 / 242,111
     - +87.0 / +87.0
     - +10.1 / +10.2

The first trial placed the decap alone, and the router's post-route repair
then gave up its hold round (DPL-0050, no filler for gaps of one site or
of the other flavours), since it lays fill on a copy from the spacer cells
that it finds placed. The plain fillers now go in with the decap.

Before and after
----------------

Release 1.0 (run 027) against release 1.0.1 (this run), sign-off figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``demap_layer`` 1.0 / 1.0.1
     - ``demap_top`` 1.0 / 1.0.1
   * - Setup, SS (ps)
     - +32.4 / +24.2
     - +12.1 / +89.1
   * - Hold, FF (ps)
     - +13.2 / +10.4
     - +10.3 / +9.8
   * - Clock skew / port skew (ps)
     - 15.1 / 9.3, now 17.3 / 7.8
     - 42.1 / 20.6, now 59.2 / 36.4
   * - Placed cells
     - 28,009 / 27,346
     - 19,438 / 19,669
   * - Wire length (um)
     - 147,927 / 147,989
     - 496,886 / 502,856
   * - Power, TT (mW)
     - 32.04 / 31.99
     - 266.79 / 266.81
   * - Drop, VSS
     - 0.30% / 0.29%
     - 1.60% / 1.60%

The top's setup slack rose because its tree aims at sharper edges again:
with the aim taken from the limit, its spine paths lost up to 60 ps to
skew. Its skew grew with the bay's feed buffers moved to their loads, and
the port registers now lie up to 38.9 ps off their mean (limit 50 ps). The
partition's setup fell by 8 ps and its hold by 3 ps with the new tree.

Own checks
----------

``make signoff-checks`` on the routed netlists of both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Profile-3 ECO
   * - Scan shift
     - 4 partition chains of 1,442 flops; 35 top chains (51,358 flops), no
       wrong bit
     - chain 3 of the partition holds the history flop (1,443 flops,
       inverting); 35 top chains (51,366 flops), no wrong bit
   * - Reset X check, RTL and routed netlists
     - pass at both levels
     - pass at both levels (patched RTL, ECO partition)
   * - SLVT share
     - 2.3% of 27,346 (partition), 0.9% of 13,473 (top, synthesized),
       2.7% of 238,437 (chip)
     - 2.3% of 27,386 (partition), 2.7% of 238,757 (chip)
   * - Clock report
     - pass; partition skew 17.7 ps, top 59.4 ps, top port registers
       within 38.9 ps of their mean at SS (limit 50 ps)
     - pass (partition)
   * - Flat timing
     - func setup +17.2 ps, hold +10.2 ps; shift setup +4.14 ns, hold
       +10.2 ps
     - the same figures
   * - Clock-path slew, 3 corners x 2 modes
     - 12 runs pass
     - 12 runs pass
   * - Bad inputs
     - every check rejected its bad input, the clock-path slew check
       both of its own
     - (the same scripts)

Hand-off constraints
--------------------

Each hand-off folder holds the constraints of each mode and corner with
the port budgets resolved against the signed-off layout
(``LEVEL_MODE_CORNER.sdc``, plain SDC, written by ``flow/handoff_sdc.tcl``).
``make handoff`` then times each folder afresh from its own netlist, SPEF
and constraints with the kit's libraries in OpenSTA, which no sign-off
installation is on the path of, and compares with the folder's sign-off
report:

.. list-table::
   :header-rows: 1

   * - Folder
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - base ``demap_layer``
     - 24.241 / 24.241
     - 10.415 / 10.415
     - 3,754.006 / 3,754.006
     - 10.415 / 10.415
   * - base ``demap_top``
     - 89.065 / 89.065
     - 9.832 / 9.832
     - 4,139.065 / 4,139.065
     - 9.832 / 9.832
   * - ECO ``demap_layer``
     - 24.240 / 24.240
     - 10.415 / 10.415
     - 3,754.602 / 3,754.602
     - 10.415 / 10.415
   * - ECO ``demap_top``
     - 89.065 / 89.065
     - 9.832 / 9.832
     - 4,139.065 / 4,139.065
     - 9.832 / 9.832

Each cell gives the hand-off timer's figure and sign-off's, in ps.
``make check-bad-handoff`` rejected a folder whose functional clock at SS
was cut to 900 ps (100.0 ps off).

In the first run the check used the layout tool's timer and failed. It
took the early clock arrival at a port delay's reference register for a
setup check, where sign-off's OpenSTA takes the late one, and read the
port-limited slacks 13 to 29 ps lower (the top's functional setup 59.8 ps
against 89.1 ps, the partition's shift setup 3,727.6 ps against
3,754.0 ps). In OpenSTA with the kit's own flop libraries, the condition
on the clock gate's arc left the registers behind the gates untimed in
shift mode (the top's shift setup 4,484.7 ps against 4,139.1 ps, the
partition's shift hold 13.7 ps against 10.4 ps). The check now reads
copies of the flop libraries without that condition, as sign-off does,
and the integration notes tell a reader to do the same.

Sign-off figures
----------------

The record check compares each run with ``runs/signoff.csv``. The layouts
of this release moved the recorded figures (the top's setup by 77 ps), so
they were recorded first from the same layouts (``--record`` on the groups
that give them, commit 1d53ec0); this run compared against them.

Not run or not judged
---------------------

- Sign-off has no dynamic drop analysis: the droop that the decap allows
  (14% in a partition, 10% at the top at the clock edge) is an estimate.
- DRC ran on sampled windows, and ASAP7 has no LVS deck or antenna rules.
- The timing, power and drop of the SRAMs rest on a typical-only model.
- The hand-off views were not read into a chip floorplan.
