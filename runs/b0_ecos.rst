ECO 1 and ECO 2 on the routed A0 top
====================================

Revision B0 is made from the routed A0 top by two scripted changes,
``make eco1`` on ``build/sag_top/final`` and ``make b0`` on the result of
ECO 1. Each ECO's logic is one small module of the patched RTL
(``sag_retry_escalation`` and ``sag_cpl_reserve``). Its inputs are
registers of the frozen design or bank pins, and its outputs take over
every functional load of one register output or bank pin. The stage
synthesizes the module alone behind a wrapper that reads and drives the
routed nets in their own polarity (the scan flops have only QN), with a
timing budget taken from the start layout. It then creates the cells,
moves the loads, places the new cells with every start cell locked,
destroys the wires of the changed nets, routes incrementally, repairs
only with the patch's own cells, fills, extracts and reports. Neither
patch has a register, so no flop joins a clock leaf or a scan chain.

Figures from ``eco.rpt`` of each stage and from the sign-off runs of the
release (``sag_top_eco1`` against A0, ``sag_top_b0`` against ECO 1):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - patch cells (estimate)
     - 108 (about 50 gates)
     - 6 (about 40 gates and 3 flops)
   * - repair cells
     - 0
     - 9
   * - cells added, moved, removed, resized
     - 108, 0, 0, 0
     - 15, 0, 0, 0
   * - loads moved to the patch
     - 32
     - 4
   * - nets rerouted
     - 247 (108 new)
     - 83 (15 new)
   * - setup at SS before and after, flow report (ps)
     - 39.2, 39.2
     - 39.2, 11.7
   * - hold at FF before and after, flow report (ps)
     - 16.9, 17.0
     - 17.0, 17.0
   * - setup at SS, sign-off (ps)
     - 48.8
     - 16.2
   * - hold at FF, sign-off (ps)
     - 14.6
     - 15.5

Both ECOs together add 123 top-level cells and move none, against the
300 allowed. ECO 1 needs a four-input term and a gated ready bit for each
of the 32 retry entries, so it is about twice its estimate; ECO 2 needs
one gate for each bank, and no flop, because the credit count is already
a register and the late inputs are the banks' display pins, which must
be used in the cycle in which the bank shows the beat.

ECO 2's gate lies on the top's worst A0 path, from a bank's display pins
into the completion credit count. Placed at the middle of its pins it
read -125 ps, after routing -31.8 ps, and two rounds of repair (nine
buffers, all the patch's own) brought it to +11.7 ps in the flow's
report and +16.2 ps in sign-off. On the A0 top of the RTL freeze, whose
worst path had 32.3 ps, the same stage needed three threshold swaps of
start cells and reached +6.4 ps; the rebuilt A0 top leaves 47.7 ps on
that path, and no start cell changes.

Each layout is proved equal to the RTL of its patched tree by
``make equiv-eco1`` and ``make equiv-b0``; the ECO 1 layout against the
B0 RTL is refused. The sign-off ``equiv`` and ``rtl`` checks compare the
same. The ``frozen`` check holds ports, pins, pin order, outline, clock
tree and placement of each ECO to its start layout with no exception.

Not covered: the stage's path for new flops (clock leaf, scan enable,
chain append and shift hold) ran only on a two-register test module,
since neither patch has a register. The connection tables name the A0
registers with synthesis suffixes, so a new A0 synthesis that renames a
register needs a new table. ECO 2's synthesized gate is an OA33 with the
bank's valid on three pins, which triples that pin's load.
