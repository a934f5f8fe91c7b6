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

Not tried then: M7 straps placed over each bank's middle, and a change of
the chip's feed points, which the integration notes hold.

Extra M7 straps at the banks' middles
-------------------------------------

The drop files of the release run (``ir/VSS.current.csv`` and
``VSS.voltage.csv`` of ``sag_top_g1000``) show how the analysis joins a
bank: its whole current enters each of the bank's 15 M6 supply pins of a net
at one x, the middle of the pins (41.553 um in the west column, 172.719 um
for the mirrored ``u_bank3``), and runs along those 0.288 um pins, at
0.38 ohm a square in the sign-off's resistances, to the nearest M7 strap of
its net on either side. The regular M7 pattern leaves that middle 0.25 um
from a VSS strap and 1.34 um from a VDD strap in the west column, and
0.23 um from a VDD strap and 1.32 um from a VSS strap at ``u_bank3``. The
drops at the banks follow those distances, not the banks' places:

.. list-table::
   :header-rows: 1

   * - bank
     - VDD: nearest strap, drop
     - VSS: nearest strap, drop
   * - ``u_bank0``, ``u_bank1``, ``u_bank2`` (release run)
     - 1.335 um; 9.8 to 10.1 mV
     - 0.247 um; 5.1 to 7.2 mV
   * - ``u_bank3`` (release run)
     - 0.231 um; 6.5 mV
     - 1.319 um; 11.2 mV (1.60%)

On the pin of ``u_bank3`` at y = 39.39 um the segment of 1.32 um to the VSS
strap at x = 171.4 um carried 4.3 mA, about 7.5 mV across its 4.6 squares:
most of the 11.2 mV.

So the grade's top takes one more M7 strap of the missing net at each
middle (``TOP_M7_BANK_STRAPS = 1``, ``flow/pdn_top.tcl``): a VDD strap at
x = 41.056 um over the west column and a VSS strap at x = 173.232 um over
``u_bank3``, each 0.544 um wide and 0.2 um beside the other net's regular
strap, 0.50 and 0.51 um from the middles. pdngen left out, without a
message, a strap 0.144 um from the other net's (it drew one at 0.152 um), so
the floorplan now fails when an extra strap is missing from the database;
it did fail so at 0.144 um. The bank, its pins and the top's pins are
unchanged, and the chip's M8 straps feed the new straps where they cross
them, as every other M7 strap (20 more feed points in the sign-off
configuration, from ``flow/power_sources.py``).

Result on the working layout of the grade's top (placed and routed anew with
the straps; the bank as released), ``signoff run ... --only power,ir`` with
the bank's own full sign-off run (SIGNOFF PASS, 34.8 mW) beside it:

.. list-table::
   :header-rows: 1

   * - figure
     - release run, 40aeb27
     - with the extra straps
   * - top drop, VDD
     - 1.44% (``u_bank2``)
     - 0.93% (``u_bank3``, 6.5 mV)
   * - top drop, VSS
     - 1.60% (``u_bank3``)
     - 1.03% (``u_bank2``, 7.2 mV)
   * - ``u_bank3`` VSS, ``u_bank0`` to ``u_bank2`` VDD
     - 11.2 mV; 9.8 to 10.1 mV
     - 7.1 mV; 6.1 to 6.3 mV
   * - top power in the workload run
     - 162.8 mW
     - 162.5 mW

The same layout passed the sign-off's grid, routing, drc and lvs checks
(``--only``), and the flow's own final timing of it is setup +27.9 ps at SS
and hold +15.8 ps at FF, with no route violation (run table row
``g1000_ir straps``). The release run of commit 2339ad7 rebuilt this layout
with the same final slacks, and its full sign-off of ``sag_top_g1000``
passed the drop at 0.93% VDD and 1.03% VSS, with the same points and
millivolts as above. The drop under the notch stays at 0.96% with the band of M5
straps. The release run's figures are in the run record "Release 1.1".

This fix follows the analysis's model: it draws each bank's current at one
point, and the straps stand at that point. A bank's current really spreads
over its whole area and reaches every crossing of its pins with the top's
straps, so the straps shorten the real paths too, but less; the bank's own
sign-off covers its drop from its pins inward (1.01% and 0.97%).
