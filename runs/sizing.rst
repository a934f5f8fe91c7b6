Tracker count per bank
======================

``TRACKERS_PER_BANK`` was set from the first synthesis of each level at
the slow corner, with the flow's synthesis settings (registers kept by
name, clock gates from the RTL, LVT, RVT and SLVT cells).

.. list-table::
   :header-rows: 1

   * - level
     - trackers per bank
     - cells
     - flops
     - cell area (um2)
     - plan
   * - ``sag_bank``
     - 32
     - 13,158
     - 3,229
     - 1,816 (3,678.5 with the macros)
     - about 22,000 cells
   * - ``sag_top``, its own logic
     - 32
     - 12,004
     - about 3,440
     - 18,189.8 with the header macros and the bank views
     - about 12,000 cells

A trial synthesis of the bank at 24 trackers gave 10,801 cells against
12,993 at 32 from the same RTL (the error count change included), so each
tracker adds about 270 cells and the bank is nearest its planned size at
the largest accepted value, 32, which is the setting. At 32 it is still about 40% below the estimate. Neither level is padded,
and the floorplan is sized from the synthesized area, so the bank measures
83.3 um by 83.4 um and the outline 214.7 um by 274.1 um, against the
plan's 86 um by 85 um and 220 um by 279 um. The counts above are from the
synthesis runs of the floorplan record (``runs.csv``, rows ``synthesis``).
