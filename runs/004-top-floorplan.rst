Run 004: first top floorplan
============================

The top was floorplanned from the abstract of the placed partition of run
003 (170.21 x 77.76 um) and the first synthesis of ``demap_top`` (12,475
cells of its own). The die follows from the partition and two choices, the
channel and the spine:

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Size (um)
   * - Width
     - 2 x 1.08 margin + 4 x 170.21 partitions + 3 x 4.32 channels
     - 695.95
   * - Height
     - 2 x 1.08 margin + 2 x 77.76 partitions + 12.96 spine
     - 170.64

The north row (``u_layer0`` to ``u_layer3``) stands at R0 on top of the spine
and the south row (``u_layer4`` to ``u_layer7``) at MX below it, so all 237
pins of every partition face the spine. The channels of 4.32 um are plain:
they are too narrow for tapped rows, so placement blockages keep cells out,
and the top's logic sits in the spine (about 690 x 13 um, where the
synthesized top takes about a quarter of the area).

.. code-block:: none

   outline: partition 170.21 x 77.76 um, die 695.95 x 170.64 um, channels 4.32 um, spine 12.96 um

.. list-table::
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Orientation
     - Lower edge (um)
   * - North
     - ``u_layer0`` to ``u_layer3``
     - R0
     - 91.80
   * - South
     - ``u_layer4`` to ``u_layer7``
     - MX
     - 1.08

The columns start at x = 1.08, 175.61, 350.14 and 524.66 um.

Beam samples and weight load (112 pins) sit on the west edge and egress (135
pins) on the east edge, both within the spine's 12.96 um on M4 and M6. APB,
clocks, resets and test (157 pins) are on the south edge on M7, with ``clk``
at its middle, and are to reach the spine over the south row on M7.

The abstract keeps M1 to M5 closed over the whole partition and M6 closed
only over the six strapped bands, so each row leaves three free M6 bands of
8.64 um (405 tracks at the 0.064 um pitch) for the top's east-west buses.

Not yet checked: the spine height against a count of the buses that stay in
it, the top's power grid and pins on it, and any timing, because the
partition has no timing view yet and the top was not placed.
