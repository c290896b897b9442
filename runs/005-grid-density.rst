Run 005: M5 strap density of the partition grid
===============================================

The partition may drop 1% of its supply (6.3 mV at the slow corner's
0.63 V), since the top takes the other 2% of the 3% budget. Run 003's grid
had M5 straps at 5.4 um over both the core and the SRAMs, and its static
drop, fed over the M6 straps at the timer's default activity (19.3 mW, of
which 8.9 mW in the SRAMs), was three times that:

.. code-block:: none

   Net              : VDD
   Worstcase IR drop: 1.85e-02 V
   Percentage drop  : 2.94 %

The worst nodes were the three weight SRAMs (down to 0.6115 V on ``u_wt2``),
and the worst standard cells were those in the free M6 band near the south
edge (0.6234 V). An SRAM draws its current through the M5 straps that cross
its M4 supply bars, and only about three of them crossed each SRAM. Cells in
a free band are 8.6 um from the nearest M6 strap, so their current runs
along M5 first.

We kept the M6 band scheme and made M5 denser, first over the SRAMs and then
over the core. Each variant was placed in full and analysed the same way.

.. list-table::
   :header-rows: 1

   * - M5 pitch over the core (um)
     - M5 pitch over the SRAMs (um)
     - Worst drop, VDD
     - Worst SRAM node (V)
     - Worst cell (V)
   * - 5.4
     - 5.4
     - 2.96%
     - 0.6115
     - 0.6234
   * - 5.4
     - 2.16
     - 1.05%
     - not read
     - 0.6234
   * - 2.7
     - 2.16
     - 0.88%
     - not read
     - 0.6269
   * - 2.7
     - 1.08
     - 0.51%
     - 0.6272
     - 0.6268
   * - 2.7 (straps 0.216 um wide)
     - 2.16
     - 0.48%
     - 0.6270
     - 0.6280

We took 2.7 um over the core and 1.08 um over the SRAMs, with 0.12 um
straps. That cuts the drop to a sixth with no wider metal, and the straps
take about a seventh of the M5 tracks over the core. On the netlist placed with it, the
report gives 3.24 mV on VDD and 3.15 mV on VSS (0.51%).

These are estimates: the activity is the timer's default, not the
workload's, and the SRAMs are counted at their Liberty power (about 2.2 mW
each) rather than the 2.5 mW that sign-off assumes. The margin of about two
is meant to cover both. Sign-off's own IR check has not been run on the
partition, which is not routed yet.
