Design review
=============

The plan was reviewed twice before the RTL was written, each time from the
requirements and the plan alone. The first review found nine faults (R1 to
R9), the second six more (S1 to S6). Each row gives the failing case, how the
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
       clock. Both busy flags of a layer clear while it is drained and its
       enable bit is low.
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
