Dewpoint-SAG integration notes
==============================

The block is delivered as ``sag_top`` with four ``sag_bank`` partitions
inside it. The chip places one copy beside each of the 32 directory
slices, with the directory in the notch of the block's L outline. These
notes list what the chip, the mesh stop and the directory must provide,
and what the block hands over with each revision.

Outline and pins
----------------

The outline is an L in a box of 214.704 um by 274.05 um. The notch, the
northeast quarter above y = 136.89 um and east of x = 107.352 um, belongs
to the directory. The block routes on M1 to M7, and M8 and above are free
for the chip over the whole outline.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - span along the edge (um)
   * - ``alloc_*`` (90)
     - notch west edge, x = 107.352
     - M4, M6
     - y = 139.1 to 176.7
   * - ``cpl_*`` (291)
     - notch south edge, y = 136.89
     - M5, M7
     - x = 109.5 to 212.5
   * - ``rsp_*``, ``dat_*``, ``snp_*`` (441)
     - south edge, y = 0
     - M5, M7
     - x = 84.4 to 130.4
   * - AHB-Lite, clocks, resets, scan
     - west edge, x = 0
     - M4, M6
     - y = 83.5 to 95.1

The pins on the notch edges stop 0.1 um short of the edge and are
0.192 um deep, so the directory's wires reach into the outline by 0.1 um.
The abstract leaves a slot of each pin's width through its obstruction for
this. Pins on the outer edges touch the edge.

The order of the directory's and the mesh's pins is given in two tables,
``doc/pin_order_directory.csv`` and ``doc/pin_order_mesh.csv``. Each row
gives the pin, its direction, edge and layer, the position of its centre
along the edge (x on the south and notch south edges, y on the notch west
edge) and its order along that edge, counted from 1 west to east or south
to north. The layout of revision A0 places every mesh pin from its row of
the mesh table, and the directory's pins in bus order along the notch
edges, and ``make pin-order`` writes both tables from the final A0 layout.
The pins
of revision B0 must be the same: ``make pin-order-check-b0`` writes the
tables again from the B0 layout and fails on any pin whose edge, layer,
position or order differs.

Supply
------

The block has one supply, VDD and VSS, with pins on its M7 straps. The
chip must run M8 straps east to west over the whole outline, each net at a
20 um pitch, VDD at y = 10 um + 20 k and VSS at y = 20 um + 20 k, and
join them to the block's M7 straps of the same net by V7 where they cross.
That gives 406 VDD and 374 VSS feed points.

.. list-table::
   :header-rows: 1

   * - net
     - M7 strap centres (um)
     - strap width
     - M7 strap extent
   * - VDD
     - x = 5.088 + 5.4 k, k = 0 to 38
     - 0.544 um
     - y = 1.07 to 272.17 west of the notch, to 136.26 below it
   * - VSS
     - x = 4.000 + 5.4 k, k = 0 to 38
     - 0.544 um
     - as VDD

The 3% static drop of each rail is shared as 1.5% inside a bank and 1.5%
on the top, measured from the M8 feed points. The chip's grid above M8
must keep its own drop out of that budget. Each bank's own drop is 0.99%
in its sign-off run. With these feed points the top's drop is 1.21% on
VDD and 1.42% on VSS, both at the banks' pins, at 139.5 mW in the
workload run (run record "Release 1.3").

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - source
     - clock tree path at SS, TT, FF (ps)
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - the chip's core clock, balanced with the mesh stop and the directory
     - 302 to 379, 229 to 283, 187 to 231
   * - ``hclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - the AHB-Lite fabric, asynchronous to ``clk``
     - 133 to 150, 99 to 110, 80 to 90

Both clocks enter on the west edge. The clock tree paths are the shortest
and longest of the hand-off Liberty of revision A0 (``make handoff-a0``) at
a 20 ps slew on the clock pin. The port budgets below count from the mean
register arrival inside that range, so the chip's tree must bring ``clk``
to the block's pin early by it, as for any block with its own tree. Setup
uncertainty is 35 ps and hold uncertainty 8 ps in every mode.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and may be released
at any time; each is synchronized inside the block. Both clocks must run
during a reset. Outside a reset ``hclk`` may stop. The core then keeps the
settings it last took, and the counter copies are not refreshed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - must be reset with it
     - ready again
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the mesh stop's RSP, DAT and SNP logic and the directory's allocation and completion logic
     - ``snp_sender_ready`` and ``cpl_sender_ready`` at the third ``clk`` edge after ``rst_n`` rises, ``alloc_ready`` at the 36th ``clk`` edge after it (the 34th with ``test_mode`` high)
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - nothing; traffic goes on
     - the third ``hclk`` edge after ``hresetn`` rises takes the first AHB transfer

Both ends of every credit channel must be reset together with ``rst_n``.
A core reset drops every request in flight, so a directory that is not
reset with the block would wait for ever on them. The two ends may leave
reset in different cycles, because credits are only returned while the
sender's ``*_sender_ready`` is high. The interface specification, section
Resets, gives what each reset clears.

Credits and flow control
------------------------

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - sender ready, driven by the sender
     - credit return
     - initial credits
   * - RSP
     - mesh stop
     - ``rsp_sender_ready``
     - ``rsp_credit`` from the block
     - 8
   * - DAT
     - mesh stop
     - ``dat_sender_ready``
     - ``dat_credit`` from the block
     - 8
   * - SNP
     - block
     - ``snp_sender_ready``
     - ``snp_credit`` from the mesh stop
     - 1 to 15
   * - completion
     - block
     - ``cpl_sender_ready``
     - ``cpl_credit`` from the directory
     - 1 to 15 (A0), 2 to 15 (B0)

Every sender starts at zero credits after its reset, and a receiver returns
its initial credits, one a cycle, only while the sender's ready is high.
The mesh stop must drive ``rsp_sender_ready`` and ``dat_sender_ready``
from a register that is low during its own reset, and must return SNP
credits only while ``snp_sender_ready`` is high. The directory must return
completion credits only while ``cpl_sender_ready`` is high.

The block never holds an RSP flit or DAT beat back. The mesh stop's credit
loop, from ``rsp_credit`` or ``dat_credit`` on the pins to the next flit on
the pins, must be at most 7 cycles for full throughput. One completion
credit covers one completion of one or two beats. Allocation is a
valid and ready handshake, and ``alloc_ready`` is low during the core's
reset and the initialization after it.

The directory must not allocate a tracker before it has received the
completion that frees it, must send responses for a tracker only from the
cycle after its allocation, and must match an escalated request's final
completion by its tag.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - mesh inputs (``rsp_*``, ``dat_*`` and ``snp_credit``)
     - 470 ps
     -
   * - mesh outputs (``snp_*``, ``rsp_credit`` and ``dat_credit``)
     -
     - 530 ps
   * - ``alloc_*``, ``cpl_*``
     - 420 ps
     - 420 ps
   * - AHB-Lite
     - 2.0 ns of the 4 ns ``hclk`` period
     - 2.0 ns
   * - scan ports in functional mode
     - 40% of the period
     - 40% of the period
   * - every port in scan shift
     - 3 ns of the 10 ns period
     - 3 ns

These are the specification's budgets outside the block. They count from
the mean arrival of ``clk`` (or ``hclk``) at the block's registers, which
the SDC expresses by a reference pin on the register nearest that mean.
Outside drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 10 fF. The
resets' assertion is bounded to one period of their clock and has no hold
check.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Scan shift runs at
up to 100 MHz on ``clk`` and ``hclk`` from their own pins. There are 20
chains; chain 19 holds the ``hclk`` registers and the others the ``clk``
registers, so the tester shifts both clocks together at the same rate.

Hand-off views
--------------

``make handoff-a0`` builds the views of both levels into
``build/handoff/a0/sag_top/`` and ``build/handoff/a0/sag_bank/``,
``make handoff-b0`` builds those of revision B0 into ``build/handoff/b0/``
from the B0 top and the unchanged bank, and ``make g1000-handoff`` those
of the 1.0 GHz grade into ``build/handoff/g1000/`` from its own two
levels. Each target ends with the checks
below and, for the top, with the pin-order comparison.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners or modes
     - notes
   * - layout
     - ``LEVEL.gds``
     -
     - cells and, in the top, the banks merged in; the SRAMs are empty
   * - abstract
     - ``LEVEL.lef``
     -
     - pins as in the layout; every used layer blocked over the outline (the top M1 to M7, the bank M1 to M6), the notch left free
   * - timing model
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - functional mode; each written in a session of its own and without outside drivers
   * - netlist
     - ``LEVEL.v``
     -
     - the routed netlist with fill and tap cells; the top instantiates ``sag_bank``
   * - parasitics
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one per corner
     - the kit has one set of extraction rules, so the three carry the same values, as sign-off's do
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - functional, scan shift
     - as signed off, with drivers and loads; reference pins chosen at SS; times in ps, loads in fF
   * - pin orders
     - ``pin_order_directory.csv``, ``pin_order_mesh.csv``
     -
     - top only

Every SRAM has a typical view only, which all three corners use with
derates of 10% early and late. Slack at the SRAM pins, inside the banks
and at the top's header store, is therefore an estimate.

The checks compare the abstract's pins with the layout's (name, layer and
shape), its size with the outline's box, and keep its obstructions inside
the outline. They compare the GDS's top cell with the outline, each
Liberty file's pins with the layout's and its operating conditions with
the kit's, and require the longest clock tree path to fall from SS to TT
to FF. Each SPEF must hold every routed net of the layout, and the three
SPEFs must agree within 0.1% on every net. The netlist is then read back
in OpenROAD with the views at each corner in functional mode, and at SS
in scan shift, and every warning from the SDC, the SPEF, the Liberty or
the abstract fails the check. For revision A0 the read-back gave these
setup and hold slacks (ps), against those of the sign-off in the release
run of aedc902 in brackets (run record "Release 1.3"):

.. list-table::
   :header-rows: 1

   * - level
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - FF hold
   * - ``sag_top``
     - 63.9 (64.7)
     - 266.2 (290.9)
     - 342.3 (364.3)
     - 46.7 (46.2)
     - 16.4 (16.6)
   * - ``sag_bank``
     - 30.0 (41.9)
     - 158.9 (182.0)
     - 217.6 (235.0)
     - 31.4 (31.5)
     - 12.4 (12.4)

The bank's SS setup is 12 ps lower in the read-back than in the
sign-off's own extraction and timing.

The read-back lists every driver without parasitics. At the top there are
9, at every corner and in both modes, the same in A0, B0 and the grade
but for the adders' cell names. Each drives a net with no load and no
port, which is never routed and so has no wire to extract. Six are read
outputs of the header store that nothing reads (``rd_out[61]`` to
``rd_out[63]`` of both macros), since the header is 61 bits wide and each
macro row 64. The other three are the unused carry outputs (CON) of full
adders. The
bank lists 42 of the same kind, the unread outputs ``rdata_out[36]`` to
``rdata_out[45]`` of the third mask register file, which holds only 36 of
the 128 mask bits, and 32 unused full-adder carries. Every other net is
annotated, including those of the tie cells, of the constant outputs
``hreadyout`` and ``hresp``, of the ports and of the bank's pins. The
check fails on an unannotated driver whose net has a load, a port or a
route, and on a partially annotated one.

Speed grade 1.0 GHz
-------------------

The 1.0 GHz bin is revision B0's function laid out anew at both levels
(``make g1000``). For the chip it changes only these:

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz (A0, B0)
     - 1.0 GHz
   * - ``clk`` period
     - 1.176 ns
     - 1.000 ns
   * - power in the workload run, at TT, banks included
     - 139.5 mW
     - 163.6 mW
   * - supply current at 0.70 V
     - 199 mA
     - 234 mA
   * - static drop of the top, VDD and VSS
     - 1.21%, 1.42%
     - 1.22%, 1.20%
   * - static drop in a bank, VDD and VSS
     - 0.99%, 0.56%
     - 0.85%, 0.66%
   * - ``clk`` arrival at the top's registers, SS and FF (ps), from ``make clock-report-a0`` and ``-g1000``
     - 280.4 to 347.1, 169.2 to 212.7
     - 284.8 to 361.3, 171.1 to 220.5

The outline, the notch, every pin with its layer and place, the pin orders
held by the directory and mesh owners, the chip's M8 straps on their
20 um pitch, the port
budgets in picoseconds, the uncertainties, the resets, the credits and
the register map are those of revision B0. The chip's clock tree must
bring ``clk`` early by the grade's own tree path, as above. The power and
drop figures are those of the release run of aedc902 (run
record "Release 1.3"), on the specification's memory powers and a workload
without cell delays, so they are estimates. The top's grid has a second
set of M5 straps under the notch, east of x = 139 um, inside the outline,
and one more M7 strap at the middle of each bank column's supply pins (VDD
at x = 41.056 um, VSS at x = 173.232 um). The chip's M8 straps feed these
two straps where they cross them, as they feed every other M7 strap, so the
grade has 20 more M8 to M7 feed points than B0 on the same M8 straps; the
chip's via array at its M8 straps must cover them. The grade's views are built into
``build/handoff/g1000/`` by ``make g1000-handoff``, with the same checks
as the other revisions.

Not analysed
------------

Crosstalk is not analysed. The router's crosstalk repair is off, and no
noise or crosstalk delay check has been run. The 256-bit DAT bus and the
completion data run long and parallel through the hub. The only figures
are the parallel runs that ``flow/parallel_runs.py`` finds in the final
DEF of revision A0 (``make parallel-runs-a0``). It follows each bus from
its ports, registers and bank pins through repeaters, and counts two wires
as adjacent when they lie on one layer, in one direction, with centre
lines 0.5 to 1.5 track pitches apart, so on the next track and never the
one beyond. The parallel run is the overlap of their extents.

.. list-table::
   :header-rows: 1

   * - bus
     - nets
     - longest parallel run
     - pairs over 25 um
     - pairs over 50 um
   * - DAT
     - 2,969
     - 53.0 um on M5, bits 15 and 80 from the south pins toward the port registers
     - 80
     - 4
   * - completion
     - 4,066
     - 48.5 um on M7 in the hub, bank 3's bit 86 beside its mask copy bit 19
     - 50
     - 0

No pair runs side by side for 100 um or more, since repeaters and layer
changes break the runs, but the coupling of these pairs has not been
computed.

The timing of the SRAMs rests on their typical-only views with derates,
as stated above, and is an estimate.

In scan shift, ``scan_en`` holds every clock gate's test enable at 1, and
OpenSTA then passes no clock through the gate. A timer of that kind leaves
the registers behind clock gates untimed in shift mode, and so the port
paths whose reference pin is such a register. Sign-off's timer times them.
