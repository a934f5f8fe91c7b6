Dewpoint-SAG plan
=================

Dewpoint-SAG is the snoop response aggregator beside one directory slice of
a 128-core server processor; the die carries 32 copies. It tracks up to 128
snoop fan-outs at once, counts the cores' answers, stores any dirty line,
reissues NACKed snoops after a backoff, escalates requests that are NACKed
too often to reserved trackers, and returns one completion per request to
the directory. The block is closed in ASAP7 at 850 MHz as four hardened
tracker banks under a top level, with 18 SRAM macros, and then taken through
two functional ECOs to revision B0.

The ports and registers are specified in the interface document and the
internal pipeline and protocols in the microarchitecture document. This
document gives the levels, clocks, sizes, floorplan, power and timing
budgets, and how each was derived.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``sag_top``
     - one per directory slice
   * - partition
     - ``sag_bank``
     - one master, instances ``u_bank0`` to ``u_bank3``
   * - core clock
     - ``clk``
     - 1.176 ns (850 MHz) at SS, 0.63 V, 100 C
   * - AHB-Lite clock
     - ``hclk``
     - 4.0 ns, asynchronous to ``clk``, reaches only ``sag_csr``
   * - resets
     - ``rst_n``, ``hresetn``
     - active low, asserted asynchronously, released through synchronizers
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs ``clk`` and ``hclk`` at 10 ns from their own pins
   * - setup and hold uncertainty
     -
     - 35 ps and 8 ps in every mode
   * - on-chip variation
     -
     - 5% early and late on cells and nets, 10% on the SRAMs, whose Liberty is typical only

Flops reset synchronously from the synchronized reset, because the kit's
scan flop has no asynchronous reset. Only the two reset synchronizers reset
asynchronously. Every register bank with an enable is clocked through a
clock-gate wrapper whose test enable is ``scan_en``. In ``shift`` mode
``scan_en`` and ``test_mode`` are held at 1 and the synchronizers are
bypassed.

Sizing
------

Each bank holds ``TRACKERS_PER_BANK`` trackers, two of them reserved. The
parameter may be set from 24 to 32 to bring a bank nearest the planned
22,000 cells; throughput does not depend on it, only occupancy does. The
value is set in the package from the first synthesis of each level, and the
counts are kept in the run records.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per bank
     - at the top
     - use
   * - line buffer
     - ``fakeram7_64x256``
     - 1
     -
     - two 256-bit beats per tracker
   * - NACK masks
     - ``fakeregfile_32x46``
     - 3
     -
     - one 138-bit row per tracker, 128 used, bit-mask writes
   * - header store
     - ``fakeram7_128x64``
     -
     - 2
     - one row per tracker ID in each macro, the newest header in one of them

The four banks hold 16 macros and the top 2, 18 in all.

Floorplan
---------

Utilization is the standard-cell area, taps included, over the core area
less the macros' footprints, measured at the start of placement. A bank
therefore needs

   A = S / 0.46 + M

where S is its synthesized standard-cell area and M = 1,862 um2 is its
macros' area (one 33.25 x 46.8 um line buffer and three 6.08 x 16.8 um
register files). At the planned S of about 2,500 um2, A is about
7,300 um2, so a bank of w = 86 um by h = 85 um.

The bank's signal pins sit on its east edge. The partition interface has
333 inputs and 444 outputs, 777 pins, most of them the 256-bit DAT input,
the 256-bit completion data and the 128-bit mask copy. An 85 um edge offers
1,770 M4 tracks (0.048 um pitch) and 1,328 M6 tracks (0.064 um pitch);
pins on every third track give about 1,030 places, which leaves room for
the pin spacing rules.

All wires of ``u_bank0`` run north and south in the hub strip beside the
notch, on the vertical layers M3, M5 and M7. Their pitches (0.036, 0.048
and 0.064 um) give 64 tracks per um, of which about 44 are free after the
power straps and the usual 70% routing margin. 777 wires need 17.7 um of
strip, and the top's own registers on the ``u_bank0`` paths are placed in
the strip as well, so the strip width is set to s = 24 um. Where the strip
is still short, M7 over ``u_bank1`` takes the rest. The continuation of the
hub between the column and ``u_bank3`` is 2 s = 48 um wide and carries the
wires of ``u_bank1`` and ``u_bank2``.

The outline is an L in a box of

   W = 2 (w + s) = 220 um,   H = 3 h + 24 um = 279 um

with the notch, the northeast quarter of 110 um by 139.5 um, blocked on
every layer. Three banks stand in a column along the west edge
(``u_bank2`` south, ``u_bank1``, ``u_bank0`` north), unmirrored, with 12 um
channels between them. ``u_bank3`` stands in the southeast corner, mirrored
about the vertical axis, so that its pins face west into the hub. The band
above ``u_bank3``, up to the notch's south edge, holds the header store and
the retry queue. The completion merge is placed at the inner corner of the
L, next to the completion pins.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - mesh RSP, DAT and SNP
     - south edge, at the hub strip, and on M7 above ``u_bank3``
   * - completion
     - notch south edge
   * - allocation
     - notch west edge, near the inner corner
   * - AHB-Lite, clocks, resets, scan
     - west edge, in the channel between ``u_bank2`` and ``u_bank1``

Inside a bank the line buffer stands against the east edge, between the
DAT input pins and the completion output pins, since the 256-bit buses run
between those pins and the macro. The three mask register files stand in a
row along the south edge near the mask copy pins. The trackers fill the
rest of the core between them.

Power
-----

One supply, VDD and VSS. A bank has rails on M1 and M2 and straps on M5 and
M6, with its supply pins on M6. The top has straps up to M7, joined to the
banks' M6 pins and fed where its M7 straps cross the chip's M8 straps, taken
at a 20 um pitch as the integration notes state. The 3% static drop per rail
is shared as 1.5% inside a bank and 1.5% on the top, since the two add.
Macro powers are 6 mW per 64x256, 3 mW per 128x64 and 1.5 mW per 32x46.

Clocks
------

``clk`` enters on the west edge and is balanced over the top's registers,
the two header macros and the four banks' clock pins, taking each bank's
own insertion delay from its timing view. ``hclk`` reaches only the AHB
side of ``sag_csr``. The only crossings are the settings and counter
exchange of ``sag_csr`` and the two reset synchronizers, and each is
bounded in the constraints.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``rsp_*``, ``dat_*``
     - 470 ps
     -
   * - ``snp_*``
     -
     - 530 ps
   * - ``alloc_*``, ``cpl_*``
     - 420 ps
     - 420 ps
   * - AHB-Lite
     - 2.0 ns of 4 ns
     - 2.0 ns of 4 ns

Port budgets count from the mean clock arrival at the registers. Every top
port is registered right behind its pin, so the budgets leave at least
700 ps for the wire from the pin to the first register.

Inside the top, every path to or from a bank starts or ends at a register
on both sides. The bank's port budgets are set so that the top's and the
bank's halves add up to one period, with the wire across the hub counted on
the top's side.

Speed grade 1.0 GHz
-------------------

The 1.0 GHz bin runs ``clk`` at 1.000 ns at the same SS corner (0.63 V,
100 C). It is revision B0's function, the frozen tree with both ECO
patches, laid out anew at both levels as ``sag_bank_g1000`` and
``sag_top_g1000`` (``make g1000``, in ``build/g1000``). A0 and B0 at
850 MHz stay as they are and are built by the same ``make``. The grade
keeps the chip's slot, so these stay as at 850 MHz: the outline of the
layouts (bank 83.322 um by 83.430 um, top 214.704 um by 274.050 um), the
banks' places and orientations, the top's pins, taken from the A0 layout
so that the directory and mesh owners' pin orders hold, the M8 feed points,
the port budgets in picoseconds, the uncertainties, the 5% OCV, the
channels, the layers and the split of the static drop.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz
     - 1.0 GHz
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - ``clk`` to ``hclk`` crossing bound
     - 1.176 ns
     - 1.000 ns (one ``clk`` period, in both modes)
   * - memory powers (64x256, 128x64, 32x46)
     - 6, 3, 1.5 mW
     - 7.06, 3.53, 1.77 mW
   * - bank's share of the period, completion payload outputs
     - 40%
     - 50%
   * - top's M5 straps east of x = 139 um
     - 5.4 um pitch
     - two sets, 2.7 um apart
   * - bank's M5 straps from x = 42 to 56 um of its core
     - 5.4 um pitch
     - two sets, 2.7 um apart
   * - setup margin of the top's repair on routed wires
     - none
     - 20 ps

The constraints of both levels read the period from ``CLK_PERIOD_PS``, so
the crossing bound follows it, and the grade's settings are those of
``flow/settings_g1000.mk`` over the 850 MHz ones.

Start area
~~~~~~~~~~

The bank's core keeps its size, 81.162 um by 81.270 um, so 46% of the
core less the macros is 0.46 x (6,596.0 - 1,862.5) = 2,177 um2 of cells and
taps at the start of placement. The first synthesis at 1.0 ns with the
850 MHz partition budget came out about 2% over that share. Its paths were the bank's
completion outputs, where one select register drives the two-way choice
of the 290 completion bits within 40% of the period, and synthesis
upsized that choice. These bits meet only the merge's 4:1 choice and the
merge register at the top, so the bank now keeps half the period for the
payload (tag, tracker, status, last, NACK count and data), while the
displayed valid, beat and class, which the merge's pick reads, keep 40%.
The bank then starts placement with 2,177.5 um2, 46.00% of its core. Synthesis
chooses the threshold of each cell by slack among LVT, RVT and SLVT before
it upsizes.

Path classes
~~~~~~~~~~~~

The plan named four path classes that were expected to miss at 1.0 ns:
the merge's display path through ECO 2's credit check, the retry pick
loop with ECO 1, the error counters' carry chain in ``sag_csr``, and the
bank's tracker control, with the ports by interface. ``make
g1000-classes`` reports the worst path of each class at SS on the placed
and the final layouts of both levels. At placement every class met 1.0 ns
with B0's RTL (run record "Path classes of the 1.0 GHz grade"), so no RTL
change was made for the grade. The display path has no register added,
and the latency stays at 8 cycles.

Threshold plan
~~~~~~~~~~~~~~

Every logic cell may be LVT, RVT or SLVT. Synthesis and repair take the
lowest-leakage flavour that meets the path's time. The clock tree is built
from LVT buffers, and the registers are RVT scan flops but for a few LVT
and SLVT ones at the ends of the latest paths. SLVT stays far below its
32% ceiling, so no cell is barred from it.

The sign-off power check, at TT, puts the leakage of a bank's cells at
0.023 mW at 1.0 GHz against 0.006 mW at 850 MHz, 0.018 mW of it in SLVT
cells, and that of the top's own cells at 0.024 mW against 0.017 mW in
A0's top, 0.019 mW and 0.012 mW of it in SLVT cells. The memories' 0.516 mW per bank and 0.258 mW at the top are the
same, so the grade's thresholds add about 3% to a bank's leakage
(``flow/leakage.py`` on the sign-off runs' power tables of the release run
of aedc902, run record "Release 1.3").

Power and clock
~~~~~~~~~~~~~~~

The sign-off analysis draws each bank's current at one point in the middle
of its supply pins, and at 850 MHz the top's worst drop lay there, along
the bank's 0.288 um M6 strap to the nearest M7 strap and in the V6 cuts
between them. Under the notch, east of the mirrored bank, the M7 straps
end above their last VSS feed point (y = 120 um), and the header macros'
clock buffers and the completion registers draw their current there. A
band of the top east of x = 139 um takes a second set of M5 straps,
halfway between the others, and keeps clear of the notch's inner corner,
where the routing pinches. The feed points stay on the 20 um M8 pitch and
the split of the drop between the levels is unchanged. The clock trees
are built with the 850 MHz settings.

The drop at the banks' pins scales with the banks' current and was over
the top's share at 1.0 GHz. Wider M6 straps in the bank (0.416 um) brought
it under, but moved the bank's own worst drop over its share, and halving
the bank's M5 pitch, which cured that, changed the bank's pins so that the
top's route at the inner corner did not close. The grade therefore keeps
the bank's 850 MHz grid, but for one band of its core, x = 42 to 56 um,
where a cluster of clock leaf buffers below the line buffer's southwest
corner draws its current along the rails. That band takes a second set of
M5 straps halfway between the others, far from the bank's pins. The
analysis's current enters each of a bank's
M6 pins at their middle, and the regular M7 straps left that middle up to
1.34 um from a strap of one net, along pins of 0.38 ohm a square; the top
takes one more M7 strap of that net at each middle, 0.2 um beside the
other net's strap (run record "IR drop of the 1.0 GHz grade").

.. list-table::
   :header-rows: 1

   * - grid
     - 850 MHz
     - 1.0 GHz
   * - bank M5 and M6 straps
     - 0.12 um and 0.288 um at 5.4 um
     - as at 850 MHz, and a second set of M5 straps, 2.7 um over, from x = 42 to 56 um of the core
   * - top M5 straps
     - 0.12 um at 5.4 um
     - and a second set at 5.4 um, 2.7 um over, east of x = 139 um
   * - top M6 and M7 straps
     - 0.288 um and 0.544 um at 5.4 um
     - as at 850 MHz, and one more M7 strap at the banks' middles: VDD at x = 41.056 um, VSS at x = 173.232 um

Scan
----

Full scan, with chains that never mix clocks. Each bank has four chains;
the top has three ``clk`` chains and one ``hclk`` chain, 20 in all. Flops are
swapped for scan flops after the floorplan and stitched by location after a
first global placement, and no chain ends on a synchronizer's first stage.

ECOs
----

Both ECOs are made on the routed A0 database for revision B0, with the
partitions and the clock tree frozen and at most 300 top-level cells added
or moved. ECO 1 makes escalated retry entries win the pick over older
normal ones, a term inside the one-cycle pick loop. ECO 2 stalls normal
completions when one completion credit is left, keeping it for reserved
trackers. A0 already has the escalated flag in every retry entry and
separate normal and priority completion paths in every bank, so that
neither ECO needs a new flop in a bank.

The B0 rules are specified in the interface document, section Revision
B0, and the logic that makes them in the microarchitecture document,
section Revision B0. Each ECO is one small combinational module in the
top, and neither adds a flop, so none joins a clock leaf or a scan chain
(ECO 2 was estimated at three flops). ECO 1 lengthens the one-cycle pick
loop by about six cell levels, and ECO 2 puts one gate on the top's worst
A0 path, from a bank's display to the merge. Both are made on the routed
A0 top by the ECO stage, which may use low-threshold cells and repairs its
own cells, and both close at SS (run records "ECO timing headroom" and
"ECO 1 and ECO 2 on the routed A0 top").
