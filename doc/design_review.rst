Design review
=============

The plan was reviewed twice before the RTL was written, each time from the
requirements and the plan alone. The first review found nine faults (R1 to
R9), the second six more (S1 to S6). A third review, of the top floorplan
with the egress bay and the repeater stations, found twelve (F1 to F12).
A fourth, of the 1.2 GHz grade (implementation plan, "The 1.2 GHz grade"),
found six (G1 to G6). Each row gives the failing case, how the
specification now avoids it, and the test or run that covers it. Bench runs
are named by their plusargs (see the testbench's README). A cover marked
"planned" has not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot is 345 words, so one weight SRAM holds words of both slots. The
       combiner re-read its record every element and won every clash, so a
       next-slot packet at one word a cycle had nowhere to wait.
     - high
     - Each group's record is copied into registers once (5 reads every 384
       cycles). A 16-word write queue in each partition returns a registered
       credit to the top.
     - Bench run ``test=shared_sram``: full-rate load of the shared SRAM while the
       combiner reads it, every later element checked.
   * - R2
     - ``bs_ready`` was the AND of eight readies, so a layer gated off with
       ready low stalled all eight, and one frozen high lost beats.
     - high
     - The top ANDs all eight readies with no enable mask, and dropped beats
       take no room in a layer's FIFO. Enable and disable act at a
       ``bs_sos``, the input FIFO and config receiver stay on the free clock,
       and a layer drops beats until ``bs_sos`` after reset or enable.
     - Bench run ``test=disable``.
   * - R3
     - With egress held, a packet for the slot in use could land while the
       last elements of its symbol still waited in the input FIFO.
     - high
     - Busy flags for each layer and slot in the top; a header for a busy slot
       is held. Packets past the slot's end are clipped and counted.
     - Bench run ``test=reload``.
   * - R4
     - ``bs_ready`` was a synchronously reset register, so a beat was accepted
       on the edge that reset the port. An APB answer cleared by ``rst_n``
       returned reset data or hung.
     - high
     - The synchronized core reset forces ``bs_ready`` and ``wl_ready`` low at
       once. The core reset is synchronized into ``pclk``, where accesses end
       with ``pslverr``, and the core side takes a request only after it has
       seen the request low.
     - Bench run ``test=reset``.
   * - R5
     - The base revision wrote 3 in the header of a block coded with
       profile 2's rule.
     - medium
     - The base revision codes profile 3 as profile 2 and writes 2. The ECO
       switches the header field with the loop.
     - Bench run ``test=mixed`` on the base RTL, and with ``+eco`` on the
       ECO's patched RTL.
   * - R6
     - One modulation field per block cannot describe four groups of
       different modulation.
     - medium
     - The header carries the modulation of each of the block's four groups.
     - Bench run ``test=mixed``, decoded by the model's DU decoder.
   * - R7
     - The header's symbol number had no source after a mid-slot reset.
     - medium
     - New input ``bs_tag``, sampled with ``bs_sos`` and copied into every
       header of that symbol.
     - Bench run ``test=reset`` checks the tag after a core reset.
   * - R8
     - Two 32-bit symbols fill the 64-bit buffer word, leaving no room for
       gain and modulation.
     - medium
     - One side word for each group, so 100 words a block.
     - Bench run ``test=mixed``.
   * - R9
     - M7 is vertical in ASAP7, so east-west buses on M7 were impossible.
     - medium
     - East-west buses that do not fit in the spine run on the free M6 bands
       over the partition rows. M7 serves drops and the south pins only.
     - Top global route with no overflow (run 014), and the routed top of
       run 019, which the whole sign-off of run 021 passes (routing, DRC,
       LVS). The floorplan check holds the free M6 bands.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A weight load into a disabled layer held the shared weight stream: the
       slot's busy flag never cleared, and the write queue sat behind the
       layer's clock gate.
     - high
     - The write queue, its credits and the weight SRAMs are on the free
       clock. Both busy flags of a layer clear while it is idle, enabled or
       not.
     - Bench run ``test=disable`` loads both slots of a disabled layer while
       the others take weights.
   * - S2
     - The busy flag was set when the combiner started the symbol, so a
       header accepted one cycle after the ``bs_sos`` was admitted and
       overwrote the table under the symbol.
     - high
     - The top sets the flag when the port accepts the ``bs_sos``, for every
       layer whose enable is sampled high with it.
     - Bench run ``test=reload`` offers the header one cycle after the
       ``bs_sos``.
   * - S3
     - Masking ``bs_ready`` by the enable register removed a layer's
       back-pressure while it still took samples up to the next ``bs_sos``,
       so its input FIFO overflowed.
     - high
     - The top ANDs all eight readies with no enable mask. A layer's ready
       follows its FIFO room, so it keeps back-pressure until the symbol that
       it took is through.
     - Bench run ``test=disable`` under back-pressure with 256QAM on the
       disabled layer.
   * - S4
     - Software could not tell when a disabled layer had stopped, and a
       disable took effect only at another ``bs_sos``.
     - medium
     - ``STATUS`` has a drained bit for each layer, and a disabled layer
       drains after the last element of its symbol without another
       ``bs_sos``.
     - Bench runs ``test=disable`` and ``test=thresholds``.
   * - S5
     - Profile 3's history at a block start and in runs of outer levels was
       open, so RTL, model and DU could disagree.
     - medium
     - The history clears at every block start and follows every LLR, so
       three outer levels in a row raise the step by 1, 2 and 2.
     - Model self-test vectors, and the bench runs with ``+eco`` on the
       ECO's patched RTL.
   * - S6
     - A core reset after the acknowledge had crossed cleared the read data,
       and the APB side completed with cleared data and no error.
     - medium
     - The answer registers are not reset and change only when the core side
       takes a new request.
     - Bench run ``test=reset`` sweeps the reset over every cycle of a read.

Review of the top floorplan
---------------------------

This review took the statement of work and the implementation plan as they
stood after the egress merge moved into the bay and the stations went into
the channels, with the design rules at 250 ps. It ran nothing. Where a row
says "run 026" or "run 027", the figure comes from the layout and sign-off
records of that run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The statement of work asks for plain channels. The stations put
       1,206 repeaters and their taps into the three inner channels and the
       gap.
     - high
     - Open. The channels stay 4.32 um wide and hold no logic of the
       design, only the stations, which we read as allowed under "plain".
       The alternative, repeaters in the spine reached by M7 drops from the
       bands, was not tried. The plan states the reading.
     - Placement check of the top in run 027 (the station rows and their
       cells); stated as an open item in the README.
   * - F2
     - The egress credits return from the bay to the partitions with no
       planned route, and an unrepeated wire of 590 um would reach about
       650 ps.
     - medium
     - The credits run through the spine, where the flow's repair buffers
       them like any spine net. The plan says so.
     - Sign-off electrical (every slew within 300 ps) and slack (setup and
       hold into each partition's ``ew_credit``) of the top, run 027.
   * - F3
     - The station rows had no planned supply or taps, and the tap command
       drops rows under 14 um.
     - medium
     - The top grid's M7 straps at 2.16 um cross every channel and feed
       the stations' rails, and the power-grid stage places a tap at the
       west end of every station row. The plan says so.
     - The layout's power-grid stage checks the connection of both nets and
       fails otherwise; sign-off grid, placement (taps within 30 um) and
       drop of the top, run 027.
   * - F4
     - An ECO wire on M6 in a free band would short to the words that now
       run there at the frozen top.
     - medium
     - The ECO reroutes the routed partition, whose M6 obstructions over
       the free bands it keeps.
     - DRC and LVS of the ECO top's merged GDS, run 027.
   * - F5
     - With clock leaves of 24 sinks and a fanout limit of 24, the ECO's
       history flop would give its leaf 25 sinks.
     - medium
     - The partition's leaves hold 23 sinks. The ECO's repair also
       buffers base nets that the patch gave new loads, since one quantizer
       select reached 40 sinks.
     - Sign-off electrical (fanout) of the ECO partition, run 027.
   * - F6
     - The assumed bumps and the drop figure were those of the 709.83 um
       die, with the bay beyond the last bump column.
     - medium
     - The array is 18 columns by 4 rows centred on the 740.07 um die, and
       sign-off's source points are written again from the layout.
     - Sign-off drop of the top and the ECO top, run 027.
   * - F7
     - The integration notes gave the old die, pins and clock latencies.
     - medium
     - The integration notes were written again from the release run.
     - The hand-off of the release run, read against the notes.
   * - F8
     - The partition's ports have no hold budget, and the words of layers
       3 and 7 reach the bay with no repeater, so hold into the bay could
       fall to zero, at the frozen top too.
     - low
     - The top's hold repair covers the base revision. The ECO partition
       keeps its port registers and pins, and its sign-off and the ECO
       top's check hold at the fast corner.
     - Sign-off hold of the top and the ECO top, and the flat timing check
       across the hierarchy, run 027.
   * - F9
     - Closing M3 and M5 in the channels did not keep the words in their
       bands, and nothing held the stations against repair.
     - low
     - The repeaters are fixed and kept from repair with the nets between
       them. The channels are also closed to M7, and the edge strips to M2,
       M4 and M6. 37 of 804 station spans still leave their band for more
       than 20 um (run 026).
     - Sign-off electrical of the top (the station inputs' slews), run
       027; the count of spans off their bands in run 026.
   * - F10
     - The derivation of the span transition used a lumped 2.2RC, and the
       plan's text had slips (words against wires, the band numbers, the
       length of the west column's run).
     - low
     - The plan gives the sign-off extraction's figures for a span and
       says why two spans are too many, and the slips are mended.
     - Sign-off electrical of the top, run 027 (worst station input).
   * - F11
     - The spine table's margins did not follow from its columns, and cuts
       every 0.57 um could miss the via stacks of the grid's straps.
     - low
     - The script counts a grid shape for the gcell column around each cut,
       and the table gives closed tracks, wires and free tracks at one cut.
     - ``scripts/spine_tracks.py`` on run 022's and run 026's layouts.
   * - F12
     - The plan gave no ``eg_ready`` path at the bay.
     - low
     - ``eg_ready`` goes from its port buffer to the load of the port
       register and every state update is worked out for both values ahead
       of it, as the egress merge's RTL describes; the port budget holds it.
     - Bench runs with egress back-pressure (``workload``, ``mixed``,
       ``random``) and sign-off's port check on ``eg_ready``, run 027.

Review of the 1.2 GHz grade
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The weight-load inputs keep a window of 4.5 ps between hold at FF and
       setup at SS in the top's own timing, and flat timing counts their
       budgets from the partitions' registers, which stand earlier at FF.
       The smallest hold cell (about 14 ps at FF, 26 ps at SS) is wider than
       the window, so flat timing cannot close by hold repair alone.
     - high
     - As the review asked, the partitions' registers and the spine's now
       meet: three buffers ahead of each partition's clock pin take the
       partitions' mean arrival from 48.5 ps (SS) and 30.0 ps (FF) ahead of
       the spine's to 12.1 and 7.4 ps behind. The west port registers'
       leaves hang two levels higher, so those registers clock ahead of the
       mean at both corners (20 ps at SS, 9 ps at FF), and threshold swaps
       on the final extraction take the last ps of hold and setup (plan,
       "The 1.2 GHz grade"; run 040). The row left ``signoff/pending``.
     - Own flat timing of the grade, run 040: func setup +4.5 ps, hold
       +8.8 ps at FF (pass; run 038: -2.6 and -22.5 ps). Sign-off of the
       grade's top, run 040: setup +11.1 ps, hold +6.8 ps.
   * - G2
     - A gated branch in the egress bay is already driven by the strongest
       clock buffer at about 61 fF; 15% more routed capacitance passes the
       80 ps limit.
     - medium
     - The branch that failed was fed from outside the bay: once the bay's
       registers were dealt out by height, one BUFx12f fed spine leaves and
       four bay leaves 60 to 75 um south. Two or more bay leaves that far
       from their feed's driver now take a copy of it in their middle, and
       a lone clock buffer 190 um from its driver moves halfway (run 040).
       The row left ``signoff/pending``.
     - Own clock-path transition check of the grade, run 040: 71.6 ps at
       the top and 58.6 ps in the partition at SS (pass; run 038: 97.3 ps).
   * - G3
     - ``u_rst_west`` stands about 350 um further along ``rst_n`` than the
       core's synchronizer, so about 30% of resets release the two a cycle
       apart, which the bench, releasing both on one edge, never shows.
     - low
     - The argument holds in either order: the ready registers behind the
       clamps rise at least a cycle after the core's synchronizer releases.
       ``rst_n`` is bounded to one period into every synchronizer by the
       SDC's ``set_max_delay`` from the port. The bench is locked, so an
       own check releases the west clamp a cycle after and a cycle ahead
       of the core's synchronizer.
     - ``make grade-check-reset-order``: in both orders the readies rise
       after 6 and 3 cycles and never while the core is in reset; its bad
       input, the clamp held open, fails. Sign-off's crossings check of the
       grade's top, run 038 (pass).
   * - G4
     - The budgets of 403, 253 and 353 ps leave out the clock derate of
       about 50 ps at SS that the plan itself counts.
     - low
     - Noted in the plan's section; sign-off's port timing includes the
       derate. The clamp path from ``u_rst_west`` meets the weight-load
       budget with the derate in.
     - Sign-off slack of the grade's top, run 040 (+11.1 ps worst; run
       038: +0.9 ps).
   * - G5
     - The 40/60 split leaves the west column's egress words 2 ps of the
       spine's 500 ps, and the credits have no figure.
     - low
     - The split is the partition's constraint only; the top is timed with
       the partitions' views.
     - The grade's final timing by class, run 040: paths out of the
       partitions keep 45.3 ps, paths into them 120.8 ps (run 038: 81.5 and
       139.8 ps, before the delay at the partitions' clock pins).
   * - G6
     - The grade has no profile-3 revision.
     - low
     - The grade ships with profile 3 reserved, as the base revision did.
       A profile-3 change at the grade would be its own script on the
       grade's database.
     - Not covered.
