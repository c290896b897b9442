Run 001: first placement of demap_layer
=======================================

The first synthesized partition (22,439 cells, 5,403 registers) went through
the whole layout flow up to detailed placement. The floorplan script sized
the core from the netlist: 3,694 um2 of standard cells after the scan swap
plus 2,809 um2 of SRAMs over 0.52 gives 12,509 um2, which at nine M6 bands of
32 rows each is a die of 167.62 x 77.76 um (2.16:1).

Placed timing missed the clock on two endpoints, both on the weight SRAM
``u_wt2``:

.. code-block:: none

   Startpoint: u_weights.fetch_words[0]$_SDFFE_PP0P_
   Endpoint: u_weights.u_wt2.u_mem (rising edge-triggered flip-flop clocked by clk)
     6  9.2 144.6 111.9  227.1 ^ u_weights._05560_/Y (AND3x1_ASAP7_75t_R)
     4  2.4 118.3  82.5  374.4 ^ rebuffer553/Y (INVxp33_ASAP7_75t_R)
     5 16.1 252.6 140.7  515.1 ^ u_weights.u_wt2._014_/Y (OR3x1_ASAP7_75t_R)
     8  3.9  77.9  73.9  589.3 ^ rebuffer1467/Y (HB1xp67_ASAP7_75t_L)
     2 15.4 178.5 110.7  808.2 v rebuffer632/Y (INVx1_ASAP7_75t_R)
                        950.3   data arrival time
                        -30.3   slack (VIOLATED)

The path is the fetch counter's decode into the address and enable of the
SRAM (seven gates), and half of its delay sits in buffers and inverters that
repair had added. Many of them were the platform's weak cells (``INVxp33``,
``HB1xp67``), which synthesis bars but the layout stages did not: the placed
netlist held 5,933 such cells.

The soft-blockage question came up in the same run. The pin channels were
held by partial blockages at 50% density, and the placer treated them as
full: not one cell stood in the four channels, so the hold buffers that the
SRAM inputs will need would have had no room next to the pins.

Fix
---

The layout stages now bar the same cells as synthesis (``dont_use`` in the
placement settings), and the pin channels are soft blockages, which keep
global placement out but let repair put buffers there. A second run on the
same netlist with only the cell bar (partial blockages kept) gave a worst
slack of +48 ps, so the timing gain comes from the cell bar alone. The soft
blockages were kept for the room they leave.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Worst setup slack (ps)
     - -30.3
     - +46.9
   * - Total negative slack (ps)
     - -35.2
     - 0
   * - Worst hold slack, ideal clock (ps)
     - -9.5
     - -10.0
   * - Weak (xp) cells
     - 5,933
     - 0
   * - Cells in the pin channels
     - 0
     - 90
   * - Standard-cell area (um2)
     - 3,773
     - 3,816
   * - Utilization
     - 0.526
     - 0.530

Both runs use ideal clocks, placement parasitics and the committed SDC (5%
OCV, 30 ps setup uncertainty, SRAM derated by 10%). The hold misses are on
the scan inputs, which have no external minimum delay, and are left to hold
repair after the clock tree. On the later RTL of run 003 the worst path
into an SRAM (the enable of ``u_wt0``) has 129 ps to spare. Run 001 also
carried a fix in the stitch script (flat names compared without their
escapes), which went into the same commit as the cell bar.
