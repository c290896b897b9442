Interface specification
=======================

``demap_top`` turns beam-domain uplink samples of one 100 MHz carrier into
compressed soft bits for the DU, for eight MIMO layers. Each layer is handled
by one copy of the partition ``demap_layer`` (instances ``u_layer0`` to
``u_layer7``). This document gives what is seen at the ports and in the
registers, fully enough to verify the design from it. Sizes and the reasons
behind them are in the implementation plan.

All numbers below are exact. Where two requests can meet on one resource the
outcome is given, or the order is stated to be free.

The design has three revisions. The base revision is the reference. The
profile-3 revision (the ECO) changes the quantizer's profile 3, and the metal
revision, made on the base layout by a change of metal layers only, adds a
block sequence number to the block header and reads 0x01 in the revision
field of ``ID``. Everything else is the same in all three.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 1.0 GHz. Every stream interface is on ``clk``.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion. Minimum length 50 ns,
       and at least 50 ``clk`` cycles.
   * - ``presetn``
     - APB reset, active low, asynchronous assertion. Minimum length four
       ``pclk`` cycles.

The core reset must last long enough for the APB side to see it through its
synchronizer (three ``pclk`` cycles) and for the registered reset to reach
every partition, so its minimum is 50 ns. Both resets are released
synchronously inside the design.

While ``rst_n`` is low:

* ``bs_ready`` and ``wl_ready`` are low from the moment ``rst_n`` falls, with
  no clock edge needed, so no beat is accepted.
* ``eg_valid`` is low from the first ``clk`` edge in reset.
* Every register, FIFO, credit counter, busy flag and the threshold table
  return to their reset values. The contents of the weight tables are kept,
  and words still in flight to a weight table are lost.
* An APB access ends at once with ``pslverr`` high and has no effect, once the
  APB side has seen the reset (at most three ``pclk`` cycles after ``rst_n``
  falls). An access that the core side has already answered completes with
  that answer, read data included, since the answer registers are not reset.
  An access whose request the core side had taken but not yet answered ends
  with ``pslverr``, and its write may or may not have been done.

After ``rst_n`` rises, the core side needs up to six ``clk`` cycles before
``bs_ready`` and ``wl_ready`` can rise, and the APB side sees the end of the
reset within four ``pclk`` cycles. An APB access that starts in that window
ends either with ``pslverr`` and no effect, or normally. Every layer is
disabled after the reset, so each partition drops samples until it is enabled
and sees a ``bs_sos``.

While ``presetn`` is low, ``pready`` is low and no access starts. The core
side is not reset. A request that the core side had already taken is carried
out, its answer is dropped, and the core side lowers its acknowledge once it
sees the request low. After ``presetn`` rises, the APB side starts no request
until it has seen that acknowledge low, so an access cannot be lost, torn or
repeated.

Both resets together clear everything above.

Top-level ports
---------------

A beat of a stream interface moves when valid and ready are both high at a
rising edge of ``clk``. The sender holds data stable while valid is high and
ready is low, and may lower valid between beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bs_valid``
     - in
     - 1
     - Beam sample valid
   * - ``bs_data``
     - in
     - 32
     - Sample of one beam: I in [15:0], Q in [31:16], two's complement
   * - ``bs_sos``
     - in
     - 1
     - First beat of a symbol (beam 0 of its first element)
   * - ``bs_wslot``
     - in
     - 1
     - Weight slot that the symbol uses, sampled with ``bs_sos``
   * - ``bs_tag``
     - in
     - 8
     - Slot and symbol number, sampled with ``bs_sos``, copied to every block
       header of the symbol
   * - ``bs_ready``
     - out
     - 1
     - Beam sample ready
   * - ``wl_valid``
     - in
     - 1
     - Weight-load valid
   * - ``wl_data``
     - in
     - 64
     - Weight-load word
   * - ``wl_first``
     - in
     - 1
     - Header word of a packet
   * - ``wl_last``
     - in
     - 1
     - Last word of a packet
   * - ``wl_ready``
     - out
     - 1
     - Weight-load ready
   * - ``eg_valid``
     - out
     - 1
     - Egress valid
   * - ``eg_data``
     - out
     - 128
     - Two 64-bit words of one block: the earlier word in [63:0]
   * - ``eg_layer``
     - out
     - 3
     - Layer of the beat
   * - ``eg_first``
     - out
     - 1
     - The beat holds the block's header word
   * - ``eg_last``
     - out
     - 1
     - The beat holds the block's last word
   * - ``eg_ready``
     - in
     - 1
     - Egress ready
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB control
   * - ``paddr``
     - in
     - 12
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - APB write data
   * - ``prdata``
     - out
     - 32
     - APB read data
   * - ``pready``
     - out
     - 1
     - APB ready
   * - ``pslverr``
     - out
     - 1
     - APB error, valid with ``pready``
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - in
     - 1 each
     - Clocks and resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable, test mode (both low in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35 each
     - Scan chains; chain j of ``u_layerk`` is top chain 4k+j, chains 32 and
       33 are the top's ``clk`` flops, chain 34 its ``pclk`` flops

Carrier geometry
----------------

The carrier has ``N_PRB`` resource blocks (register ``N_PRB``, 1 to 273,
reset value 273) of 12 subcarriers. An element is one subcarrier of one
symbol. The elements of a symbol are grouped as follows.

* A group is 4 PRBs (48 elements). Group g holds PRBs 4g to 4g+3; the last
  group holds the PRBs that remain. At 273 PRBs there are 69 groups and the
  last holds one PRB.
* A block is 16 PRBs, so four groups. Block b holds groups 4b to 4b+3; the
  last block holds what remains. At 273 PRBs there are 18 blocks and the last
  holds one PRB.

Every group has its own weights, gain and modulation. Every block is coded and
sent as one unit with its own header.

Beam samples
------------

Samples arrive beam by beam, eight beats for each element, beams 0 to 7 in
order, elements in ascending subcarrier order. A symbol is exactly
``N_PRB`` x 12 x 8 beats. ``bs_sos`` marks beam 0 of the symbol's first
element, and ``bs_wslot`` and ``bs_tag`` are read only on that beat.

When the port accepts a beat with ``bs_sos`` high, the top samples, for each
layer, its enable bit (``LAYER_EN``) and its profile (``PROFILE``). Both hold
for that layer for the whole symbol. A layer whose enable was sampled high
takes the symbol; every other layer drops it. ``N_PRB`` is read by each layer
when the symbol reaches it; software changes ``N_PRB`` only while every layer
is drained, and otherwise which symbols see the new value is free.

A layer that is not inside a symbol that it took drops every beat that has no
``bs_sos``. This holds after a reset, while disabled and after a dropped
symbol. Enabling a layer therefore takes effect at the next ``bs_sos``.

Framing errors are handled the same way in every layer that took the symbol:

* Early ``bs_sos``: a beat with ``bs_sos`` high inside a taken symbol, its
  last beat included, is processed as an ordinary sample of that symbol. Its
  ``bs_sos``, ``bs_wslot`` and ``bs_tag`` are ignored, and the layer's
  ``SOS_ERR`` counter counts one.
* Late ``bs_sos``: if the beat after the last beat of a taken symbol has no
  ``bs_sos``, the layer drops beats until the next ``bs_sos`` and ``SOS_ERR``
  counts one for the gap.

``bs_ready`` is low during core reset, while the input skid buffer of the top
is full, and while any layer's input FIFO has room for fewer than 8 beats.
Dropped beats take no room, so a layer holds ``bs_ready`` low only while
beats of a symbol that it took are still waiting in its FIFO. A disabled
layer therefore never stalls the others once its last symbol has left the
FIFO, and a layer that is disabled in mid-symbol keeps its back-pressure
until that symbol is through. The ready is not forced high while a layer
drops, because a later symbol that it takes could then overrun the tail of
the earlier one.

With ``bs_valid`` high every cycle, ``eg_ready`` always high and no weight
packet in progress, ``bs_ready`` stays high: every layer keeps up with one
sample per cycle at every modulation, profile and ``N_PRB``, with no bubble at
element, group, block or symbol boundaries. A weight packet that streams
while a symbol starts can hold the layer for up to 16 cycles, because the
words accepted before the ``bs_sos`` are written first.

Weight load
-----------

Each layer has two weight slots. A slot holds one record for each group: five
64-bit words, so 345 words a slot.

.. list-table:: Record of group g
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0 to 3
     - [31:0]
     - weight of beam 2w: I in [15:0], Q in [31:16], two's complement, scaled
       by 2^15
   * - 0 to 3
     - [63:32]
     - weight of beam 2w+1, same format
   * - 4
     - [11:0]
     - gain, unsigned, scaled by 2^16 in the demapper
   * - 4
     - [17:16]
     - modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 4
     - other
     - ignored

A packet starts with a header word (``wl_first`` high) and ends with the word
that has ``wl_last`` high, which may be the header itself.

.. list-table:: Weight-load header word
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - layer
   * - [3]
     - slot
   * - [10:4]
     - first group, 0 to 68
   * - [63:11]
     - ignored

Data word i of the packet (i from 0) is written to word 5 x first group + i
of the slot, so a packet fills consecutive records from the first group on.

Outcomes where a packet meets other traffic:

* Busy slot. Each slot of each layer has a busy flag. It is set when the port
  accepts a ``bs_sos`` naming that slot and the layer's enable is sampled high
  with it. An early ``bs_sos`` sets it as well, although the layer otherwise
  ignores it, and a header accepted in the same cycle as that ``bs_sos``
  finds the slot busy too. A flag is cleared when the layer starts combining a
  symbol that names the other slot. Both flags of a layer are cleared while
  the layer is idle, whatever its ``LAYER_EN`` bit. A layer is idle when it is
  not inside a symbol that it took, every word of its blocks has left at
  egress, and no ``bs_sos`` that it took is still on its way to it. Where a
  set and a clear of one flag fall in the same cycle, the set wins.

  A header that names a busy slot and opens a packet with words to write
  (``wl_last`` low and a first group of 68 or less) is accepted into the port
  register, and the port then holds ``wl_ready`` low until the flag clears, so
  no word of that packet is written meanwhile. A header whose packet writes
  nothing, because it is the packet's last word or its first group is above
  68, is never held. The check is made at the header only: a packet whose
  header was accepted runs to its end. Software finishes loading a slot before
  it offers a symbol that names it.
* Ordering. Every weight word that the port accepted before it accepted a
  ``bs_sos`` is in the table before that symbol's first element is combined.
* Weight write against a combiner read of the same table. The read goes
  first and the write waits in the layer's write queue. Nothing of this is
  visible at the ports beyond the ordering rule above.
* Back-pressure. ``wl_ready`` falls while the target layer's write queue has
  no room. Since all layers share the port, a slow layer holds the others.
* Too long. Words past the slot's last word (word 344) are dropped, and
  ``WL_ERR`` counts one for the packet.
* First group above 68. The whole packet is dropped and ``WL_ERR`` counts one.
* A data word outside a packet (``wl_first`` low with no open packet) is
  dropped and ``WL_ERR`` counts one for each such word.
* A header inside an open packet ends that packet there and starts a new one.
  ``WL_ERR`` counts one. Where the new header is held on a busy slot, the
  count comes when the hold ends, not when the port accepts the header.
* Each rule counts on its own, so one packet can count two. Examples are a
  packet that runs too long and is then ended by a header, and a header with a
  first group above 68 that ends an open packet.

A layer keeps receiving weights while it is disabled or drained.

Processing
----------

The processing of one layer is exact to the bit. Signed values are two's
complement, ``>>>`` is an arithmetic shift (rounding towards minus infinity),
and ``sat(v, m)`` limits v to the range -m to m.

Combiner
~~~~~~~~

For each element, with x_b the sample of beam b and w_b the weight of beam b
of the element's group (from the slot that the symbol names):

.. code-block:: none

   acc_I = sum over b of (w_b.I * x_b.I - w_b.Q * x_b.Q)
   acc_Q = sum over b of (w_b.I * x_b.Q + w_b.Q * x_b.I)
   y.I   = sat((acc_I + 2^14) >>> 15, 32767)
   y.Q   = sat((acc_Q + 2^14) >>> 15, 32767)

Demapper
~~~~~~~~

A group's modulation gives n = 1, 2, 3 or 4 bits for each of I and Q, so
m = 2n LLRs an element. The element's LLRs are sent in the order
k = 0 to m-1, where LLR k is taken from component c = I for even k and Q for
odd k, at level j = k/2 (rounded down). With v the component's value:

.. code-block:: none

   raw_0 = v
   raw_j = 2^(14-j) - |raw_(j-1)|          for j = 1 to n-1
   LLR   = sat((raw_j * gain + 2^15) >>> 16, 511)

This is the max-log LLR of Gray-mapped square QAM in its piecewise-linear
form, with constellation points spaced 2^(15-n) apart. A positive LLR favours
a bit of 0.

Block statistics
~~~~~~~~~~~~~~~~

For each element of a block, with the gain of its group:

.. code-block:: none

   peak_e = min(511, (max(|y.I|, |y.Q|) * gain + 2^15) >>> 16)
   P      = max of peak_e over the block
   start  = min(STEP_COUNT - 1, bitlength(P))

where bitlength(0) is 0 and bitlength(P) is the position of P's highest set
bit plus one. ``start`` is the block's starting step.

Quantizer
~~~~~~~~~

The threshold table has ``STEP_COUNT`` rows of seven 9-bit thresholds
T[s][0] to T[s][6]. The block's profile p gives the code width and the
thresholds used:

.. list-table::
   :header-rows: 1

   * - Profile
     - Code width
     - Levels
     - Thresholds compared
   * - 0
     - 2
     - 0 to 1
     - T[s][3]
   * - 1
     - 3
     - 0 to 3
     - T[s][1], T[s][3], T[s][5]
   * - 2
     - 4
     - 0 to 7
     - T[s][0] to T[s][6]
   * - 3
     - 4
     - 0 to 7
     - T[s][0] to T[s][6]

For each LLR L in order, with s the current step:

.. code-block:: none

   sign  = 1 if L < 0, else 0
   level = number of the profile's thresholds t of row s with |L| >= t
   code  = sign * 2^(width-1) + level
   outer = (level == 2^(width-1) - 1)
   inner = (level == 0)

The step is updated after every LLR. An outer level raises it by one, an inner
level lowers it by one, and any other level leaves it. It saturates at 0 and
``STEP_COUNT - 1``. At the first LLR of every block the step is the block's
``start`` value.

Profile 3 adds one history bit h. It is 0 at the start of every block, and
after each LLR it equals that LLR's ``outer``. In profile 3 an outer level
with h equal to 1 raises the step by two instead of one (still saturating).
A run of three outer levels inside a block therefore raises the step by
1, 2 and 2.

In the base revision, profile 3 is reserved: a block whose sampled profile is
3 is coded exactly as profile 2 and its header says 2. The profile-3
revision (the ECO) codes it with the rule above and its header says 3.

Block format
~~~~~~~~~~~~

Each block is sent as 64-bit words: one header word, then the data words,
then one zero word if needed to make the count even.

.. list-table:: Block header word
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - layer
   * - [10:3]
     - symbol tag (``bs_tag`` of the symbol)
   * - [15:11]
     - block index in the symbol, from 0
   * - [17:16]
     - profile as coded
   * - [25:18]
     - modulation of the block's groups 0 to 3, two bits each, group 0 in
       [19:18]; 0 for a group that the block lacks
   * - [30:26]
     - PRBs in the block, 1 to 16
   * - [35:31]
     - starting step
   * - [46:36]
     - LLR count of the block
   * - [50:47]
     - block sequence number in the metal revision, zero in the others
   * - [63:51]
     - zero

The block sequence number is the number of this layer's block headers that
have left the partition since the last core reset, modulo 16. The first
block after a core reset carries 0, the next 1, and after 15 the count wraps
to 0. Only core reset clears it. A disabled layer sends no blocks, so its
count stands still, and it goes on from there when the layer is enabled
again. For example, a layer that has sent 37 blocks since reset writes 5
into the 38th header.

The block's codes are packed in order into one bit stream, the first code in
its lowest bits, and the stream is cut into 64-bit words, the first bits in
bit 0. A code can span two words. The last data word is filled with zeros.

Egress
------

Beats carry two consecutive words of one block. Blocks of one layer leave in
order, and their beats are never reordered. Beats of different layers
interleave: a round-robin arbiter picks, among the layers that have a whole
beat buffered, the next one after the layer last sent. ``eg_layer`` names the
layer and equals the header's layer field. ``eg_first`` marks the beat with
the header word and ``eg_last`` the beat with the block's last word. A block
of two words has both on one beat.

APB registers
-------------

Registers are 32 bits at byte addresses. Bits not listed read 0 and ignore
writes. An access ends with ``pslverr`` high and no effect for an address
that is not listed or not a multiple of four, a write to a read-only
register, a value that a register refuses, and during core reset. A read that
ends with ``pslverr`` returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D0100, 0x444D0101 in the metal revision
     - design identifier [31:8] and revision field [7:0]
   * - 0x004
     - ``LAYER_EN``
     - RW
     - 0
     - [7:0] enable of layer l in bit l
   * - 0x008
     - ``PROFILE``
     - RW
     - 0
     - [2l+1:2l] profile of layer l
   * - 0x00C
     - ``N_PRB``
     - RW
     - 273
     - [8:0] PRBs of the carrier; a write of 0 or above 273 is refused
   * - 0x010
     - ``STATUS``
     - RO
     - 0x000000FF
     - [7:0] layer drained, [15:8] slot 0 busy, [23:16] slot 1 busy
   * - 0x014
     - ``WL_ERR``
     - RW
     - 0
     - [15:0] weight-load errors; any write clears it
   * - 0x018
     - ``STEPS``
     - RO
     - ``STEP_COUNT``
     - [4:0] rows of the threshold table
   * - 0x040 + 4l
     - ``SOS_ERR``\ l
     - RW
     - 0
     - [15:0] framing errors of layer l; any write clears it
   * - 0x400 + 32s + 4k
     - ``THRESH``
     - RW
     - 4(k+1)(s+1), at most 511
     - [8:0] threshold T[s][k], for s below ``STEP_COUNT`` and k from 0 to 6

After reset ``STATUS`` reads 0x000000FF: every layer is drained and no slot
is busy.

A layer is drained when it is idle, as "Weight load" defines it, and its
``LAYER_EN`` bit is low.
Software disables a layer by clearing its bit; the layer finishes the symbol
it is in (if it took it) and then drains without waiting for another
``bs_sos``. Software waits for the drained bit before it writes thresholds
that the layer uses.

Counters saturate at 0xFFFF. If a clearing write and a counted event come in
the same cycle, the counter reads 1 afterwards.

Outcomes where a register write meets traffic:

* ``THRESH`` during traffic. A threshold write takes effect in every layer a
  few cycles after the access, in the middle of a block if the layer is
  running; which LLRs see the old value and which the new is free. Software
  writes thresholds only while the layers are drained.
* ``PROFILE`` and ``LAYER_EN`` during traffic. They are sampled at each
  accepted ``bs_sos``, as above, so a write only affects later symbols.
* ``N_PRB`` during traffic: see Beam samples.
* Counter clear against an event: the counter reads 1.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are low. With ``test_mode``
high the reset synchronizers pass the port resets straight through and every
clock gate is open. With ``scan_en`` high every scan chain shifts one bit a
clock from ``scan_in`` to ``scan_out``, both clocks at 100 MHz. Each chain
holds flops of one clock only. The chains invert, since the kit's scan flop
has only an inverting output, so a chain of odd length gives the inverse of
what was shifted in.

Partition boundary
------------------

``demap_layer`` has one clock and no crossing. Every port is registered
inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock; registered synchronous reset from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains 0 to 3 of the partition
   * - ``layer_id``
     - in
     - 3
     - Layer number, tied at the top
   * - ``bs_valid``, ``bs_data``, ``bs_sos``, ``bs_wslot``, ``bs_tag``
     - in
     - 1, 32, 1, 1, 8
     - Broadcast beat. The partition takes every beat offered.
   * - ``bs_take``, ``bs_profile``
     - in
     - 1, 2
     - Enable and profile sampled at the port, valid with ``bs_sos``
   * - ``bs_ready``
     - out
     - 1
     - Room for at least ``BS_SLACK`` (8) more beats in the input FIFO
   * - ``wq_valid``, ``wq_addr``, ``wq_data``
     - in
     - 1, 10, 64
     - Weight write: linear table address 345 x slot + word
   * - ``wq_credit``
     - out
     - 1
     - One pulse for each word that left the 16-word write queue
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 10, 16
     - Config write: see below
   * - ``sym_start``, ``sym_slot``
     - out
     - 1, 1
     - Pulse when the combiner starts a taken symbol, and its slot
   * - ``drained``
     - out
     - 1
     - Disabled, outside a taken symbol, and every pipeline empty
   * - ``sos_err``
     - out
     - 1
     - Pulse for each framing error
   * - ``ew_valid``, ``ew_data``, ``ew_first``, ``ew_last``
     - out
     - 1, 64, 1, 1
     - Block word to the top's egress buffer; one word needs one credit
   * - ``ew_credit``
     - in
     - 1
     - One pulse for each word of room freed; ``EGRESS_CREDITS`` (4) after
       reset

Config writes on ``cfg_addr``:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Meaning of ``cfg_data``
   * - 0 to 255: 8s + k
     - [8:0] threshold T[s][k]
   * - 256 + l
     - [0] enable of layer l; a partition takes only its own
   * - 511
     - [8:0] ``N_PRB``

Words sent on ``ew_data`` are exactly the block words of the Block format
section, in order; ``ew_first`` marks a header and ``ew_last`` a block's last
word.
