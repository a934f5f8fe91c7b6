Top floorplan on the L outline
==============================

The top's die is the L of the plan, 214.7 um by 274.1 um with the notch
of 107.4 um by 137.2 um at the northeast, from banks of 83.3 um by
83.4 um, 777 bank signal pins (a hub strip of 24 um, from 777 wires at
44 per um on three quarters of the strip) and channels of 11.88 um
(44 rows, under the 12 um limit; 11.80 um once the banks are on the
tracks).

Three faults of the first floorplans decided its scripts.

- The pin placer found no slots for the 291 completion pins on the notch's
  south edge, which it does not count as a top edge, and its option to
  force pins to the boundary moved them to the die's south edge. The completion and allocation pins are now
  placed one by one on tracks, in bus order, on M5 and M7 along the
  notch's south edge and on M4 and M6 along its west edge.
- With the core equal to the die, the rails and strap ends of the power
  grid stood half outside the die along the south edge (140 warnings of
  supply wires outside the die in the global route). The core now keeps a
  1.08 um margin inside every edge, and the banks, which reach the die's
  edges, are placed by the database at multiples of 0.192 um in y, so that
  their M4 and M6 pins stay on the top's tracks.
- The header macro, placed against the notch's south edge, was snapped
  12 nm into the notch and failed the placement check for cells outside
  the die. It now stands
  below the core's margin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS, slow corner, ideal clocks
     - +74.1 ps (+37.6 ps with the first bank views)
   * - TNS
     - 0
   * - hold (not repaired before the tree)
     - -9.4 ps
   * - global route overflow
     - 0
   * - tightest area
     - (85.5, 79.8) um at the east edge of ``u_bank2``, 119% of what
       detailed routing can fill, 4.7% of the die over 100%
   * - top cells placed, taps and macros included
     - 21,469

The hub strip beside ``u_bank0`` and the inner corner showed no overflow
in this global route. A trial route of each placement found that both
levels will route, with the tightest areas at 121% (bank) and 119% (top)
of what detailed routing fills with ease. Detailed routing has not been
run.

The second 128x64 header macro is missing from the netlist: synthesis
removed it because no output reads its data.
