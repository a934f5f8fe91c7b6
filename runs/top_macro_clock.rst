Clock of the header macros
==========================

The clock tree is built with the SRAM clock pins taken off the net, and
each header macro then gets a buffer of its own beside its clock pin. In
the A0 freeze layout that buffer was fed from the input net of the nearest
ungated leaf buffer, which stood 57 and 78 um from the pins, so the wire
from that leaf clocked both SRAMs late. The routed database of that run
(``make sag_top-macro-clock``, parasitics of the flow's extraction, derates
of the constraints) read::

    slow registers 3209: earliest 316.7 mean 349.9 latest 384.8 ps
    slow u_header_store.u_ram_high.u_macro/clk: early 356.6 mid 383.4 late 410.2 ps, mid +33.5 ps from the mean, late +25.4 ps from the latest
    slow u_header_store.u_ram_low.u_macro/clk: early 351.2 mid 377.8 late 404.3 ps, mid +27.9 ps from the mean, late +19.5 ps from the latest

The first change walked the feed up the tree, one net at a time from the
leaf's input net, while the SRAM's arrival at the slow corner came nearer
the registers' mean. On the old placement this stopped two levels up, at
-6 and -15 ps. With the new grid of the same build (see the run record of
the top's IR drop) the placement and the tree changed, the nearest leaf's
input net already clocked the SRAMs 26 and 37 ps early, and walking up
could only make them earlier (-33 and -41 ps from the mean after routing).

The clock tree script now measures the candidates instead. For each SRAM
buffer it takes the twelve ungated tree nets nearest to the buffer, tries
each with each of the tree's buffer sizes on placement parasitics, and
keeps the pair whose arrival at the slow corner lies closest to the
registers' mean::

    cts: u_header_store.u_ram_high.u_macro/clk fed from clknet_leaf_11_clk by BUFx4f_ASAP7_75t_L, -11.4 ps from the registers' mean at slow
    cts: u_header_store.u_ram_low.u_macro/clk fed from clknet_6_6__f_clk by BUFx12f_ASAP7_75t_L, +14.0 ps from the registers' mean at slow

After routing both SRAMs are clocked within the registers' own spread:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 freeze
     - this run
   * - ``u_ram_high`` clock, mid from the mean, SS
     - +33.5 ps
     - -18.1 ps
   * - ``u_ram_low`` clock, mid from the mean, SS
     - +27.9 ps
     - +9.4 ps
   * - ``u_ram_high`` clock, mid from the mean, FF
     - +20.0 ps
     - -11.9 ps
   * - ``u_ram_low`` clock, mid from the mean, FF
     - +16.6 ps
     - +10.1 ps
   * - latest SRAM clock against the latest register, SS
     - +25.4 ps
     - -3.1 ps
   * - registers' earliest, mean and latest, SS
     - 316.7, 349.9, 384.8 ps
     - 288.4, 318.9, 355.3 ps
   * - setup, func SS (sign-off)
     - +33.4 ps
     - +48.8 ps
   * - hold, FF (sign-off, shift mode)
     - +15.6 ps
     - +14.9 ps
   * - clock skew, port skew, clock slew (sign-off)
     - 13.7 ps, 7.2 ps, 30.5 ps
     - 20.5 ps, 14.0 ps, 30.2 ps
   * - placed cells
     - 19,122
     - 19,908

The sign-off figures of this run come from ``signoff run
signoff/sag_top.toml --only timing,layout``, in which slack, clocks,
electrical, sdc, constrained, exceptions, placement, grid, macros and
routing passed (router violations 0). The layout was rebuilt from the
floorplan, since the grid changed too, so part of the setup gain is
placement noise, which moved the top's margin by about 30 ps before. The
hold figure of the SRAM paths rests on typical-only SRAM views with 10%
derates and is an estimate.

Not run: drc, lvs, the function, logic and project checks, and the flat
timing of both levels. The power and ir figures of that run are not valid,
because the bank's own run did not match the bank's GDS and the banks
counted with their Liberty power alone; the drop is recorded with the
grid change.
