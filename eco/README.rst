Profile-3 ECO
=============

The ECO revision of ``demap_layer`` codes compression profile 3 by its own
rule, as the Interface specification gives it in section Quantizer. A history
bit is cleared at every block start and then holds the outer flag of the last
LLR. In profile 3, an outer level with the history set raises the step by two
instead of one, still saturating at ``STEP_COUNT - 1``, and the block header
says 3. The base revision codes such a block as profile 2 and writes 2.

The base RTL and its layout scripts are left as they are, so that make still
builds the base database. The ECO is kept in three pieces:

* ``profile3.patch`` changes ``layer_back.sv`` and ``layer_quantizer.sv``.
  Make copies ``rtl/`` to ``build/eco/rtl/`` and applies the patch there with
  no fuzz, so a base change near one of its hunks stops the build.
* ``flow/eco_cones.tcl`` and ``flow/eco_layer.tcl`` carry the change into
  the routed base partition (see Layout below).
* ``designs/demap_layer_eco.json``, ``design_eco.json`` and the two
  ``signoff/*_eco.toml`` files describe the ECO revision to sign-off.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``u_back.u_quantizer.history``
     - New. Cleared when the first LLR of a block reaches the row stage,
       then loaded with ``outer`` after every LLR.
   * - ``u_back.u_quantizer.step``
     - Takes ``step_up_two`` when ``outer``, ``history`` and profile 3 meet.
       The block-start load keeps its priority.
   * - ``u_back.block_profile``
     - Loads the sampled profile as it is, so profile 3 reaches the
       quantizer and the header.

The profile and the history both come from registers, so only the outer flag
is on the step loop's path, as in the base revision. The patch adds 24 lines
and removes 6.

The testbench already has a switch for the revision. With ``+eco`` its
reference model and DU decoder take the profile-3 rule and expect 3 in the
header, and without it they expect profile 2. No bench patch is needed.

Layout
------

We synthesize the patched RTL with the base script and copy the changed
registers' cones into the routed base database. ``eco_cones.tcl`` walks back
from the D pin of each register that ``eco_settings.tcl`` lists. A net whose structure (cell functions down to
registers and ports, with sizes, flavours and buffers left out) already
exists in the base netlist is taken from the base, and everything else is
copied under an ``eco_`` name. The history flop is the only new register.

``eco_layer.tcl`` then works on ``build/layer/final.odb``:

#. fillers out, incremental global route opened;
#. new cells and nets in, old data nets cut, and their dead gates swept;
#. new cells placed near the step register, repaired with every base cell
   and net held, and legalized with every base cell locked;
#. the history flop on the clock leaf and scan enable of the nearest step
   flop, and into the nearest direct scan link, so that chain inverts once
   more;
#. wires of every touched base net removed, global and detailed route of
   those nets and the new ones, antenna check, fill.

The stage fails if more than 250 cells are added or moved, or if the router
leaves a violation. Outputs go to ``build/eco/layer/`` in the same form as
the base (``final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds`` and
``views/``). The make rules are in ``tools/eco.mk`` (see ``tools/``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-rtl``
     - Patched copy under ``build/eco/rtl/``
   * - ``eco-synth``
     - Synthesis of the copy under ``build/eco/synth/``
   * - ``eco-bench``, ``eco-bench-4state``, ``eco-bench-bad``
     - Every bench run of the copy with ``+eco``, in the two-state and the
       four-state simulator; each revision's bench against the other
       revision's RTL, which must fail on a block word
   * - ``eco-dry-run``
     - The cone copy on the placed base, with timing before and after
   * - ``eco-layer``, ``eco-views``
     - ECO layout with its timing before and after, GDS, abstract and timing
       views
   * - ``eco-equiv``, ``eco-equiv-bad``
     - The ECO netlist proved equal to the patched RTL; the base netlist
       against the patched RTL, which must fail
   * - ``eco-top``
     - A copy of the frozen top's DEF, and its GDS with the ECO partition in
       it

Results are recorded in the run table and in the run record of the ECO.

Metal revision
==============

The metal revision adds a block sequence number to every block header and
reads 0x01 in the revision field of ``ID`` (Interface specification, "Block
format" and "APB registers"). It is built on the routed base layouts and
changes wires and vias only, so every cell, the fill, the decap, the clock
tree and the pins stay as they are.

RTL change
----------

``metal.patch`` changes ``demap_layer.sv`` and ``top_regs.sv``. Make copies
``rtl/`` to ``build/metal/rtl/`` and applies it there with no fuzz.

.. list-table::
   :header-rows: 1

   * - Register or signal
     - Change
   * - ``block_sequence[3:0]``
     - New, on the free clock. Cleared by core reset, and advanced by the
       ``ew_first`` output register, one cycle after each header.
   * - ``ew_data[50:47]``
     - Take ``block_sequence`` ORed in while ``header_out`` is high
       (``reset_n`` and ``word_first``, the value that the ``ew_first``
       register takes). A header leaves the output FIFO with these bits at
       zero.
   * - ``ID`` bit 0
     - From the tie-high of its revision pair (``ID_VALUE`` 0x444D0101).

We placed the change where the spares could carry it. The spare flops hang
on the free clock's leaves, so the count runs on the free clock, and the
output register's data inputs are short local nets next to a cluster. A
count taken when the FIFO is written would have needed the datapath clock
gate's enable in every term and a gate in front of 16 FIFO flops. The count
advances a cycle after its header because ``header_out`` comes late in the
cycle, behind the reset tree and the FIFO's read mux, and the carry chain
behind it missed setup by 133 ps on the current base layout. A block has at
least two words, so the next header always finds the count advanced.

Layout
------

No tool computes the patch, so the spare map in ``flow/metal_settings.tcl``
gives it by hand: for each net, the spare pins that go onto it. A net of the
base is named by a pin on it (the ``ew_first`` register's D and QN, the
``reset_n`` register's QN, the ``ew_data[50:47]`` registers' D), because
synthesis numbers its nets afresh after any change of the RTL. The base
layout keeps these nets, and the spare flops' scan links, on M4 and below
(``flow/layer_settings.tcl``), so that the fix can reroute them. Sign-off's
equivalence checks then prove the result against the patched RTL and its
synthesis. The partition's counter uses spares of clusters 15, 12 and 16:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - count bits 0 to 3
     - ``spare_c15_sdfh0``, ``spare_c15_sdfh1``, ``spare_c12_sdfh0``,
       ``spare_c16_sdfh1``; QN gives the inverted count to an XOR2 and
       through an INVx1 to the carry and stamping gates
   * - advance
     - ``spare_c15_inv2``, from the ``ew_first`` register's QN
   * - carries
     - three OA21x2 of cluster 15, each with A2 left on its tie as an AND2
   * - next count
     - an XOR2x1 and a NOR2x1 (with the reset) for each bit
   * - stamping of ``ew_data[50:47]``
     - three AO21x1 and one AO22x1 (both B inputs on the old net) of
       cluster 15, in front of the output registers

The fix runs as four stages for each level (``tools/metal.mk``):

#. ``flow/metal_edit.tcl`` on the level's ``final.odb`` rewires the spares,
   lists every net whose pins changed, and removes the wires of those nets.
   It refuses a net that has wires on a layer that the fix must keep.
#. ``flow/metal_route.tcl`` reads the edited DEF in a scratch session, turns
   every other routed net into special wiring so that the router can neither
   move nor rip it, and routes the touched nets on the fix's layers.
#. ``flow/def_splice.py`` copies those nets' wiring into the edited DEF,
   after checking that their pins match, which gives ``final.def``.
#. ``flow/metal_finish.tcl`` reads ``final.def`` back, checks placement and
   antennas, and writes the database, netlist, parasitics and timing.

GDS, abstract and timing views follow as for the base. At the top, ID bit 0
moves from ``u_tie.u_low`` to ``u_tie.u_high``. That tie-high stands five
rows below the load, and M1 and M2 carry the rails at every row boundary, so
the one new wire climbs to M3.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``metal-rtl``, ``metal-synth``
     - Patched copy under ``build/metal/rtl/`` and its synthesis at both
       levels, the references of the equivalence checks
   * - ``metal-bench``, ``metal-bench-4state``, ``metal-bench-bad``
     - Every bench run of the copy with ``+metal``, in the two-state and the
       four-state simulator; each revision's bench against the other's RTL
   * - ``metal-layer``, ``metal-views``, ``metal-top``
     - Fixed layouts of both levels under ``build/metal/``, with GDS, views
       and timing before and after (``reports/final_timing.txt``)
   * - ``metal-images``
     - Pictures of the changed regions
