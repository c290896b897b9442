Run 039: the two extractions of release 1.3
============================================

Release 1.3 left our own flat-timing and clock-slew checks with two sets of
figures for the same layouts. Extracted by the layout flow from its own
database, the base gave flat func hold +7.0 ps and 67.8 ps of top clock
slew. Extracted from the final DEF read back, as the metal revision's finish
stage does, the same layouts gave +3.6 ps and 73.1 ps (run 035). Sign-off
found equal slacks for the base and metal revisions. At 833 ps a gap of
3 to 5 ps is a large part of the margin, so we traced it before the 1.2 GHz
grade's layouts were closed. Everything here was read on the 1.0 GHz
layouts of release 1.3 (commit fb675f8), which this run left as they were.

What sign-off reads
-------------------

Sign-off reads the final DEF into a fresh database, sets a resistance on
every cut layer (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
6.3) and runs OpenROAD's extractor with the platform's rules. Running that
recipe ourselves gave sign-off's ``SS.spef`` byte for byte (date line aside)
for the base partition, the metal partition and the metal top, and the
layout timer given that SPEF reproduced sign-off's slacks (partition
+25.36/+7.82 ps against +25.44/+7.81, metal top +17.86/+10.02 against
+18.31/+10.02). That extraction is the true figure.

Two causes
----------

The gap between our two figures is via resistance. The technology LEF gives
the cut layers none. The flow's database picks up the platform's values
from ``setRC.tcl`` in every stage, and they are sign-off's except V9. A
database read from DEF alone has none, and the router's extractor then
guesses them from the via sizes: 27.78 ohm on V1 to V3, 20.83 on V4 and V5,
15.63 on V6. With the cut values set, the DEF read back gives exactly the
flow's parasitics, so the round trip through DEF (router patches, rules,
via definitions) adds nothing.

The gap between the flow's figure and sign-off's is the extractor itself.
On the same DEF, rules and cut values, the router's extractor gives short
data nets 10 to 50% more capacitance than OpenROAD's, the top's long clock
trunks 10 to 18% less, and resistance about 2% less. No option of it that
we tried closed this to 1 ps. The rules file holds one model, so the corner
setting changes nothing in either tool.

.. list-table:: Each factor alone, func mode, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Factor
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
     - Flat setup
     - Flat hold
     - Top clock slew
   * - DEF round trip, same cut values
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Corner setting
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Guessed via resistance
     - -2.43
     - -0.22
     - -1.33
     - -0.79
     - -1.3
     - -3.4
     - +5.3
   * - Router's extractor to OpenROAD's
     - +6.12
     - -2.31
     - +8.98
     - -0.15
     - +9.0
     - -3.9
     - +0.1

So both of release 1.3's figures were off. The flow's +7.0 ps of flat hold
was 3.9 ps optimistic, and the DEF read back came near the true +3.1 ps
only because its two errors cancel. For clock slew the flow's 67.8 ps was
right and the DEF read back's 73.1 ps was not.

The fix
-------

``flow/extract.tcl`` runs sign-off's recipe in OpenROAD on any final DEF.
Our own checks of every revision now read that extraction
(``<level>/final_def.spef``, made by ``tools/checks.mk``), and the 1.2 GHz
grade's finish stages write their ``final.spef`` with it, so the grade's
timing views, final reports and hand-off take the true parasitics. The
1.0 GHz grade's own ``final.spef`` and views stay as they were, since its
top and its release are built from them. Its own checks' figures change:

.. list-table:: Own checks of release 1.3's layouts, before and after (ps)
   :header-rows: 1

   * - Figure
     - Base, before
     - Metal, before
     - All three revisions, after
   * - Flat func setup, SS
     - +8.9
     - +7.6
     - +17.9
   * - Flat func hold, FF
     - +7.0
     - +3.6
     - +3.1
   * - Flat shift hold, FF
     - +7.0
     - +3.6
     - +3.1
   * - Top ``clk`` slew, SS / TT / FF
     - 67.8 / 54.4 / 49.8
     - 73.1 / 60.8 / 57.3
     - 67.9 / 59.4 / 55.6
   * - Partition ``clk`` slew, SS
     - 59.6
     - 60.5
     - 58.9

The three revisions now give the same figures, as sign-off does. Flat hold
is thinner than we had it (+3.1 ps), and the top's clock slew at TT and FF
rises by 5 to 6 ps, still under the 80 ps limit.

The repair after the detailed route still extracts with the router's own
engine, round by round, and no external SPEF can be given to it. At the
1.2 GHz grade that left the top 5 ps short of setup on the final
extraction, where its own view read +0.8 ps, and 10 ps short of hold on the
short input nets at the west pins. The grade closes the difference in two
stages that read the final extraction: the finish stage's timing, and a
stage of threshold swaps on it (``flow/vt_eco.tcl``, run 038). Hold is
repaired to a wider margin at the grade's top (20 ps) for the same reason.

Not done: the repair inside the route stage was not made to read the final
extraction, so within that stage the flow's repair and sign-off still
disagree by up to 9 ps on setup and 10 ps on hold, and the later stages
mend what that leaves. The ECO revision's and the metal revision's own
finish stages keep their extraction, which only their views and hand-off
read. Shift mode was compared at the partition only (setup 3.722 ns in the
flow against 3.752 ns in sign-off, unchanged by the extraction).
