Top IR drop at the banks' pins
==============================

The top's grid feeds the four banks through their M6 supply pins, 15 bars
a net across each bank at a 5.4 um pitch, which the top's M7 straps cross.
The chip's M8 straps feed the M7 straps where they cross, every 20 um along
each strap. Once the locked limits counted only the top's own memories,
``signoff run signoff/sag_top.toml --only power,ir`` on the A0 freeze
layout read 138.4 mW and a drop over the top's share of 1.5% on both
rails::

    fail drop/VDD: 2.1797 % (at most 1.5), 15.3 mV at u_bank2 (41.553, 39.777)
    fail drop/VSS: 2.3079 % (at most 1.5), 16.2 mV at u_bank2 (41.553, 39.393)

Each bank counts with the 29.68 mW of its own run, and the analysis draws
that current from the middle of each pin bar. With M7 straps at a 10.8 um
pitch, the straps of a net stood 4.8 and 6.0 um from the middle of the
bars. The currents of the drop map give about 7.8 mV along the 0.288 um M6
bar to the nearest strap, 0.3 mV in the via and 7.2 mV along the M7 strap
to its feed point. The header macros came next (VSS 11.4 mV, 1.63%), with
3.9 mV on their M4 bars, 4.5 mV on the top's M6 straps to the next M7
strap and the rest on M7, since the notch above them leaves their VSS
straps fed from below alone, the last feed point at y = 120 um.

The M7 straps now stand at half the pitch, 5.4 um, with the same width and
spacing, so every pin bar lies within 2.7 um of a strap of its net and each
strap carries half the current. The chip's M8 straps stay at their 20 um
pitch, and the feed points at their crossings grew from 400 to 780 (406
VDD and 374 VSS, listed by ``flow/power_sources.py`` in the top's sign-off
configuration).

The first layout put a strap pair on the column banks' pin edge at
x = 83.1 um, and the detailed route left 162 violations, all on M4 to M6
at that edge, so extraction stopped (RCX-0577). The offset now keeps the
straps 1.6 um clear of the pin edges of the column and of the mirrored
bank, and the route is clean. M7 straps in the banks' own macro grid
were tried first on the floorplan alone: they cut the top's straps over
the banks and left parts of the grid cut off (PDN-0259), so they were not
taken further.

.. list-table::
   :header-rows: 1

   * - rail
     - M7 at 10.8 um
     - M7 at 5.4 um
   * - VDD, worst
     - 2.18% (15.3 mV, ``u_bank2``)
     - 1.23% (8.6 mV, ``u_bank2``)
   * - VSS, worst
     - 2.31% (16.2 mV, ``u_bank2``)
     - 1.36% (9.5 mV, ``u_bank3``)
   * - VDD, header macros
     - 1.50%
     - 1.13%
   * - VSS, header macros
     - 1.63%
     - 1.29%
   * - power
     - 138.4 mW
     - 138.6 mW

M7 routing resources fell by 14% (1,039,622 to 890,187 tracks) at a use of
9.6%, the global route ended without overflow, and the router left no
violation.

The banks' GDS had been written again since the bank's own sign-off run,
with the same layout but new time stamps in the file, so the top's run no
longer took the bank's power from that run. The drop above was computed
with the bank's own 29.68 mW given as its macro power, and it must be
confirmed by the next whole run. Both rails rest on macro powers of the
specification and a workload without cell delays, so they are estimates.
