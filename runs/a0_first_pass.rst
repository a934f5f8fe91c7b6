First full pass of revision A0
==============================

Both levels were rebuilt from synthesis to GDS with ``make signoff``
(``SIGNOFF_FLAGS=--record``), after the reset bypass was built from kit
cells and the bank's reset was registered inside the bank. The bank gives
SIGNOFF PASS. The top passes every check that runs except ``crossings``,
which failed only on its own pending row for the old reset bypass fault,
now removed, while ``power`` and ``ir`` stay open on the locked macro
powers of the banks' memories.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - DRC, router
     - placed cells
     - drop
     - verdict
   * - ``sag_bank``
     - +39.1
     - +11.8
     - 0, 0
     - 17,279
     - 1.24%
     - PASS (27 passed)
   * - ``sag_top``
     - +62.8
     - +16.2
     - 0, 0
     - 20,640 (63,839 with the banks)
     - not run
     - FAIL (26 passed; crossings on a stale pending row; power and ir open)

Sign-off report, ``sag_top``::

    PASS  slack        45 of 45 items passed, 97 s
    FAIL  crossings    7 of 8 items passed, 154 s
            fail pending/reset/rst_n: nothing fails under the pending row sag_top:crossings:reset/rst_n: remove the row
    PASS  lvs          7 of 7 items passed, 225 s
    OPEN  power        0 of 1 items passed, 407 s
    OPEN  ir           0 of 1 items passed, 407 s
    PASS  drc          3 of 3 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  levels       1 of 1 items passed, 0 s

The project's own checks on the final layouts all passed in the same run::

    xprop sag_top netlist: PASS (9 control outputs known for 3017 cycles after reset)
    scan shift: PASS (20 chains, 16388 registers)
    slvt share: PASS (1.4% of 89756 cells, 4.7% of the 20640 outside the blocks, limit 32%)
    PASS  utilization 45.89% (cells and taps over the core less the macros), target 46%
    flat timing func slow: PASS (setup WNS 39.1 TNS 0.0, hold WNS 34.7 TNS 0.0 ps)
    flat timing func fast: PASS (setup WNS 378.0 TNS 0.0, hold WNS 11.8 TNS 0.0 ps)
    flat timing shift fast: PASS (setup WNS 1077.1 TNS 0.0, hold WNS 11.8 TNS 0.0 ps)

Flat timing reads both levels' extracted parasitics together, the banks by
instance path, and its worst setup and hold are the bank's own, so no path
across the boundary is worse than the paths inside a bank.

Not measured: the top's static drop, for the reason in the pending list.
The SRAM timing rests on the kit's typical-only views, with 10% derates,
so every slack that ends at a macro pin is an estimate.
