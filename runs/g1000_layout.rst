Layouts of the 1.0 GHz grade
============================

Revision B0's tree was laid out at both levels with ``clk`` at 1.000 ns
(``make g1000-layout``), ten times in a row, each run changing only what
the one before showed. Slacks below are the flow's own at the end of each
stage (``build/g1000/LEVEL/STAGE/STAGE.slack``), at SS for setup and FF
for hold, unless a sign-off run is named.

Run 1 took the 850 MHz settings with the period alone changed. The bank
synthesized to 2,202 um2 of cells and taps, and the floorplan, which
sizes the core for 46%, grew the bank to 83.700 um square and the top to
215.460 um by 274.860 um, out of the chip's slot. The bank closed (setup
+43.4 ps, hold +10.6 ps), but the top's detailed route did not converge::

    [INFO DRT-0199]   Number of violations = 8504.
    ...
    [INFO DRT-0199]   Number of violations = 545.
    [INFO DRT-0199]   Number of violations = 416.

It was stopped after eight iterations. The cause was not analysed, since
the outline had to return to the slot anyway. With the larger bank the
column's pin edge stood 1.0 um from an M7 strap, where the 850 MHz outline
keeps 1.6 um, and the top's wires grew by 11% (518,010 um against
467,138 um at global route).

Run 2 fixed the bank's core at its 850 MHz size (``BANK_CORE``) and gave
the bank half the period for its completion payload, which cut the
synthesized bank to 2,154 um2 (45.89%), as the plan's section "Speed
grade 1.0 GHz" derives. Both levels closed in the flow (bank +16.2 ps and
+12.4 ps, top +31.9 ps and +15.3 ps), and a partial sign-off of the top
read +38.8 ps and +14.8 ps. The grade's hand-off check then failed the
mesh pin order::

    compare_pin_order: PASS (381 pins equal to doc/pin_order_directory.csv)
    compare_pin_order: FAIL (352 of 441 pins differ from doc/pin_order_mesh.csv)

The top's mesh pins follow its placement, which is new in the grade.

Run 3 took every top pin, with its layer and shape, from the A0 layout
(``flow/pins_from_def.tcl``), so both pin orders equal A0's. The repair
on the routed wires then left the top at +1.4 ps, on the input
``dat_valid`` into the DAT credit counter, behind 470 ps of input delay,
through the counter's adder and three hold buffers that the repair had
placed there. Run 4 gave the top's repair on the routed wires a setup
margin of 20 ps (``sag_top_SETUP_MARGIN``), and the top closed at +47.0 ps
and +16.0 ps.

Run 5 widened the bank's M6 supply straps from 0.288 um to 0.416 um for
the top's IR drop (run record "IR drop of the 1.0 GHz grade"). A first try
at 0.544 um stopped in the bank's placement, as the pin slots between the
straps on the east edge fell short of the completion pins::

    [WARNING PPL-0110] Constraint has 432 pins, but only 412 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

.. list-table::
   :header-rows: 1

   * - run
     - bank start area
     - bank setup, hold (ps)
     - top setup, hold (ps)
     - top route
     - pin orders
   * - 1
     - 2,202 um2, core grown
     - +43.4, +10.6
     - -61.2 at global route
     - 416 violations, stopped
     -
   * - 2
     - 2,154 um2, 45.89%
     - +16.2, +12.4
     - +31.9, +15.3
     - clean
     - mesh differs
   * - 3
     - as run 2
     - as run 2
     - +1.4, +16.7
     - clean
     - equal
   * - 4
     - as run 2
     - as run 2
     - +47.0, +16.0
     - clean
     - equal
   * - 5
     - 2,154 um2, 45.89%
     - +20.8, +12.7
     - +20.3, +16.7
     - clean
     - equal

Runs 6 to 10 changed the supply grids for the drop (run record "IR drop
of the 1.0 GHz grade"). M5 straps at half pitch over the whole top (run 6)
left 6,021 violations at the notch's inner corner after eight iterations,
and the route was stopped. With M5 straps at half pitch in the bank and in
a band of the top east of x = 139 um (runs 8 and 9), the route stage
closed, but the repair on the routed wires left 2 to 18 violations at the
inner corner after each call of the router::

    [WARNING DRT-9910] 2 violations are left after 7 rounds; this call does not close the route.
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

A further call goes on from the wires that a call leaves, so the repair
now calls the router up to three times while violations remain. In run 9
the first call still had 18 violations after 25 minutes, and the run was
stopped. A top laid out on the same bank without the band (run 9b, at six
threads) still had 5 violations at the corner when it was stopped, so the
bank's new pin order, not the band, crowded the corner. Run 10 keeps the bank's M5
pitch of 850 MHz with the band at the top, and both levels route clean.

.. list-table::
   :header-rows: 1

   * - run
     - bank grid
     - top grid
     - top route
     - top setup, hold (ps)
   * - 6
     - M5 at 2.7 um
     - M5 at 2.7 um
     - 6,021 violations, stopped
     -
   * - 8, 9
     - M5 at 2.7 um
     - M5 band
     - 2 to 18 violations in the repair
     -
   * - 9b
     - M5 at 2.7 um
     - 850 MHz
     - 5 violations when stopped
     -
   * - 10
     - 850 MHz M5
     - M5 band
     - clean
     - +39.6, +16.2

The layouts took 2 to 4 minutes each for both levels at eight threads,
but for runs 8 and 9, whose routes took 10 to 20 minutes. The rebuilt A0
layouts kept the checksums of release 1.0 for the bank and top DEF and
GDS.
