IR drop of the 1.0 GHz grade
============================

At 850 MHz the bank's drop was 1.24% and the top's 1.23% on VDD and
1.36% on VSS, each of its 1.5% share (run record "Release 1.0"). The grade
draws about 17% more: a bank's workload power rose from 29.68 mW to
34.8 mW. Each figure below is ``signoff run ... --only power,ir`` on the
layout of the run named, from the sign-off's drop report and the voltage
and current files in its ``ir`` folder.

Bank
----

With the 850 MHz grid the grade's bank read 1.01% (VDD) and 0.97% (VSS),
at a cluster of clock leaf buffers just below the line buffer's southwest
corner (49.1, 16.5), the same place as at 850 MHz. Once the M6 straps
were widened for the top (below), the same place read 1.61% on VDD::

    fail drop/VDD: 1.6074 % (at most 1.5), 11.3 mV at clkbuf_leaf_17_clk (49.14, 17.01)

The currents there run along the 0.018 um M1 and M2 rails, up to 2.7 um
from the nearest M5 strap, and then in that 0.12 um strap. The drop is
local and moves with the placement of the leaf buffers, which the new pin
slots had changed. With M5 straps at 2.7 um, half the 850 MHz pitch, the
bank read 0.78% and 0.83% at 34.9 mW. That bank's pins, placed anew,
crowded the top's route at the notch's inner corner, and two top layouts
on it left violations there after every call of the router (3 to 18 in
the repair on the routed wires). The bank therefore keeps the 850 MHz M5
pitch. With 0.416 um M6 straps its VDD drop would be 1.61%, so it keeps
the 850 MHz M6 straps as well, and its own drop passes at 1.01% and 0.97%.

.. list-table::
   :header-rows: 1

   * - bank grid
     - VDD, VSS
     - top route
   * - 850 MHz (M6 0.288 um, M5 at 5.4 um), released
     - 1.01%, 0.97%
     - clean
   * - M6 0.416 um, M5 at 5.4 um
     - 1.61%, 1.29%
     - clean
   * - M6 0.416 um, M5 at 2.7 um
     - 0.78%, 0.83%
     - 2 to 18 violations at the inner corner, not closed

Top
---

The sign-off analysis draws each bank's current at one point, the middle
of its pins, and at 850 MHz the top's worst drop was there: along the
bank's 0.288 um M6 supply strap to the nearest M7 strap, in the V6 cuts
and on the M7 strap to the feed point. The grade widened the bank's M6
straps to 0.416 um, the next width of the kit's table (0.544 um left too
few pin slots on the bank's east edge). The drop at the banks' pins then
fell from 9.55 mV at 29.7 mW to 8.90 mV at 34.8 mW (``u_bank3``, VSS), and
the worst place moved under the notch::

    fail drop/VSS: 1.73 % (at most 1.5), 12.1 mV at u_header_store.u_ram_low.u_macro_clock (173.286, 135)
    pass drop/VDD: 1.4151 % (at most 1.5), 9.91 mV at output5143 (173.313, 134.73)

There the M7 straps end below the notch, and their last VSS feed point is
at y = 120 um, since the chip's next VSS strap, at 140 um, crosses the
notch. The header macros, their clock buffers and the completion output
registers draw their current along those dead ends, and the cells in the
rows below the notch reach them through their rails and the M5 straps.
Four changes were tried:

.. list-table::
   :header-rows: 1

   * - change
     - how it was judged
     - VSS drop
   * - M6 straps of the bank at 0.416 um
     - sign-off on the layout
     - 1.73% under the notch, 1.27% at ``u_bank3``'s pins
   * - and M7 straps at half pitch in the band under the notch, or everywhere
     - the sign-off's own analysis script on that layout, with straps, V6 cuts and feed points added
     - 1.55% in both cases
   * - and M5 straps at half pitch over the whole top, with the bank's at half pitch too
     - layout
     - not measured: the detailed route left 6,021 violations after eight iterations, at the notch's inner corner
   * - and M5 straps at half pitch east of x = 139 um only
     - sign-off's power and drop checks on the layout, with the banks' own power missing (their runs were partial)
     - 0.96% under the notch, at ``u_header_store.u_ram_high`` (6.75 mV, against 10.5 mV before)

The band of M5 straps cures the drop under the notch, and it keeps away
from the inner corner. The drop at the banks' pins needs the wider M6
straps in the bank, and the bank cannot take them at 1.0 GHz, as above.
The released grade has the band and the bank's 850 MHz grid, and its drop
at the mirrored bank's pins, about 1.6% by the current ratio, stands open
in ``signoff/pending``. The release run's figure is in the run record
"Release 1.1".

Not tried: M7 straps placed over each bank's middle, which would serve
the analysis's single point of current rather than the bank's spread
pins, and a change of the chip's feed points, which the integration notes
hold.
