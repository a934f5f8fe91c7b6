Top routing at the notch
========================

The first detailed route of the top left 1,874 violations, and every one
but one lay at the completion and allocation pins on the two notch edges.
The router takes the notch of the L for an obstruction, and its report put
762 of the violations between ports or fixed metal and the notch.
The pins touched its edges, and they were placed on the layers' LEF pitch,
which misses the design's tracks by 12 nm on M5 and 16 nm on M7
(``RightWayOnGridOnly``).

The pins were put on the tracks of the design and moved 0.1 um back from
the notch edges, beyond the 0.072 um that wide metal needs. The next
route left 21 violations, all shorts and spacing faults on M6 between the
M5 completion pins and a VSS strap. pdngen had laid the last M6 strap of
the south part in the margin between its rows and the notch, right under
the pins. No row lies there, so the floorplan now takes the supply shapes
out of that margin and cuts the strap that runs into it back to the west
part's core edge. One violation was left, a mesh pin wire next to
``u_bank3``'s obstruction at the south edge, and the mesh pins now keep
1 um from the banks' edges.

.. list-table::
   :header-rows: 1

   * - change
     - router violations
   * - pins on the LEF pitch, touching the notch
     - 1,874
   * - pins on the tracks, 0.1 um inside
     - 21
   * - M6 strap taken out of the notch margin
     - 1
   * - mesh pins 1 um from the banks
     - 0

With the last layout the global route has no overflow (tightest area 119%
of what detailed routing fills), and the final report reads +28.3 ps of
setup at the slow corner and +13.9 ps of hold at the fast one.
