Bank power grid at the register files
=====================================

A static analysis of the placed bank's grid (typical corner, 0.7 V, an
input activity of 0.2, 23.3 mW in all, of it 16.6 mW in the macros by
their Liberty, fed at every M6 strap) read a worst drop of 2.5% on VDD,
against the bank's share of 1.5%. The worst nodes were the supply pins of
two of the three mask register files::

    u_nack_mask.g_macro\[0\].u_rf.u_macro,VDD,M1,79.2020,9.6480,0.682469
    u_nack_mask.g_macro\[2\].u_rf.u_macro,VDD,M1,59.0420,9.6480,0.682725
    u_nack_mask.g_macro\[1\].u_rf.u_macro,VDD,M1,69.1220,9.6480,0.692572

Their supply pins are M4 bars 6 um long, and the core's M5 straps, at a
5.4 um pitch, cross each file once or twice. A macro grid with M5 straps at
1.08 um over every macro cut the core's straps at the line buffer's halo
as well, which left the rail just above it with no via (VSS 7.7%). The
dense straps were kept to the register files, and the line buffer keeps
the core's straps.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - core straps only
     - 2.50%
     - 2.58%
   * - dense M5 over every macro
     - 1.12%
     - 7.74%
   * - dense M5 over the register files
     - 1.00%
     - 0.64%

This is an estimate before the clock tree, with a flat activity. The
sign-off drop takes the workload's activity and the specification's
macro powers.
