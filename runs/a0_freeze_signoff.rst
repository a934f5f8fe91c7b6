Sign-off of revision A0 at RTL freeze
=====================================

The reset bypass lost its redundant inverter, since a surviving mutant
showed that the second synchronizer stage already clears with the reset
pin, and both levels were rebuilt from synthesis with ``make signoff``
(``SIGNOFF_FLAGS=--record``) at commit 03a1304. The bank gives SIGNOFF
PASS again. The top gives SIGNOFF OPEN: every check that runs passes, and
``power`` and ``ir`` stay open on the locked macro powers of the banks'
memories.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - DRC, router
     - placed cells
     - mutants
     - verdict
   * - ``sag_bank``
     - +39.1
     - +11.8
     - 0, 0
     - 17,279
     - 29 of 30, 19 of 20
     - PASS (27 passed)
   * - ``sag_top``
     - +33.4
     - +15.6
     - 0, 0
     - 19,122 (63,765 with the banks)
     - 30 of 30, 19 of 20
     - OPEN (27 passed; power and ir open)

The top's setup margin fell from +62.8 ps in the first pass to +33.4 ps
with a new placement of the same netlist less one inverter, so about 30 ps
of the top's slack moves with placement noise. Sign-off report of the top::

    PASS  slack        45 of 45 items passed, 123 s
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 214 s
    OPEN  power        0 of 1 items passed, 316 s
    OPEN  ir           0 of 1 items passed, 316 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN sag_top (not signed off): 27 passed; open: power, ir

The project's own checks in the same run::

    xprop sag_top netlist: PASS (9 control outputs known for 3017 cycles after reset)
    scan shift: PASS (20 chains, 16388 registers)
    slvt share: PASS (0.6% of 88238 cells, 1.0% of the 19122 outside the blocks, limit 32%)
    flat timing func slow: PASS (setup WNS 38.8 TNS 0.0, hold WNS 34.7 TNS 0.0 ps)
    flat timing func fast: PASS (setup WNS 383.8 TNS 0.0, hold WNS 11.8 TNS 0.0 ps)
    flat timing shift slow: PASS (setup WNS 981.6 TNS 0.0, hold WNS 34.7 TNS 0.0 ps)
    flat timing shift fast: PASS (setup WNS 1083.4 TNS 0.0, hold WNS 11.8 TNS 0.0 ps)

Not measured: the top's static drop. SRAM slack rests on typical-only
views with 10% derates and is an estimate.

The congestion maps of the placed levels are kept as
``doc/sag_bank_congestion.png`` and ``doc/sag_top_congestion.png``
(``make doc/sag_top_congestion.png``). Macros, the banks and the notch show
as full. The most loaded routing is the hub beside ``u_bank1`` and
``u_bank2``, where the wires of the column meet the inner corner; the
global route of both levels had no overflow, and detailed routing left no
violation.
