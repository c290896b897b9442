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
