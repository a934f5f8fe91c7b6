Release 1.2
===========

Release 1.2 is the commit that records the rerun below; its design and
layout files are those of commit fa4b37e. It carries the mends of three
port faults (run record "Three faults at the ports of sag_top") in the RTL
of A0, and so in B0 and the 1.0 GHz grade.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran on a clean
clone of commit 05f242d with an empty ``build/``, at eight layout threads,
from 10:22 to 12:57. It synthesized and laid out both levels of A0, made
ECO 1 and B0 on the new routed A0 top, laid out both levels of the grade,
ran the sign-off command on the six configurations one at a time and then
the project's checks on A0, B0 and the grade. The sign-off wrote its
figures to ``runs/signoff.csv``, those of the grade from the rerun below.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold, worst mode and corner (ps)
     - IR drop
     - cells
   * - ``sag_bank``
     - PASS (28 passed)
     - +41.9
     - +12.4
     - 0.99% VDD, 0.56% VSS
     - 17,610 placed
   * - ``sag_top`` (A0)
     - PASS (29 passed)
     - +52.0
     - +6.5 (scan shift, FF)
     - 1.21% VDD, 1.42% VSS
     - 19,422 placed, 64,307 all levels
   * - ``sag_top_eco1``
     - PASS (30 passed)
     - +52.0
     - +6.5
     - 1.21% VDD, 1.42% VSS
     - 107 added, 0 moved
   * - ``sag_top_b0`` (B0)
     - PASS (30 passed)
     - +29.6
     - +6.5
     - 1.21% VDD, 1.42% VSS
     - 20 added, 1 resized, 0 moved (127 over both ECOs)
   * - ``sag_bank_g1000``
     - FAIL (27 passed, ir failed)
     - +28.3
     - +12.2
     - 1.79% VDD, 0.66% VSS
     - 17,737 placed
   * - ``sag_top_g1000``
     - FAIL (28 passed, levels failed)
     - +22.1
     - +10.8
     - 1.22% VDD, 1.03% VSS
     - 19,984 placed, 64,798 all levels

Two things failed. The grade's bank missed its drop share::

    FAIL  ir           1 of 2 items passed, 1491 s
        fail drop/VDD: 1.7857 % (at most 1.5), 12.5 mV at clkbuf_leaf_35_clk (49.356, 16.47)

and the grade's top failed only its ``levels`` check, which reads that
verdict. The place is the cluster of clock leaf buffers below the line
buffer's southwest corner, where A0's bank read 0.99% in the same run.
The grade's bank then took a second set of M5 straps in the band x = 42 to
56 um of its core (commit fa4b37e).

The project's checks passed but for the three pin-order comparisons
(``pin-order-check-a0``, ``-b0`` and ``-g1000``), which compared the new
layouts with the tables of release 1.1::

    compare_pin_order: FAIL (381 of 381 pins differ from doc/pin_order_directory.csv)

The tables were written again from this run's A0 top (commit 11d1015).

Rerun of the grade at commit fa4b37e
------------------------------------

In the same clone, updated to commit fa4b37e, ``make all`` rebuilt both
levels of the grade and left A0, ECO 1 and B0 byte for byte as they were, then
``signoff run`` ran on ``sag_bank_g1000`` and ``sag_top_g1000`` with the
same flags, and then all the project's checks of ``make signoff`` on A0,
B0 and the grade, from 13:03 to 14:01. Between 05f242d and fa4b37e only the
pin-order tables, documents and the grade bank's grid changed.

Both verdicts were PASS, and every project check passed, the three
pin-order comparisons among them:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - IR drop
     - cells
   * - ``sag_bank_g1000``
     - PASS (28 passed)
     - +25.3
     - +14.4
     - 0.85% VDD, 0.66% VSS
     - 17,757 placed
   * - ``sag_top_g1000``
     - PASS (29 passed)
     - +32.9
     - +13.1
     - 1.22% VDD, 1.03% VSS
     - 19,473 placed, 64,716 all levels

The bank's worst VDD drop stayed at the same place, now 5.95 mV::

    pass drop/VDD: 0.84957 % (at most 1.5), 5.95 mV at clkbuf_leaf_28_clk (49.356, 16.47)

The project's checks of this run:

- A0: reset X check (RTL and netlist, both levels), scan shift through 4 and 20 chains, SLVT share 0.6% (bank) and 1.6% (all levels), floorplan and scan targets of both levels (bank 45.90%), flat timing in func and shift at SS and FF (setup +41.2 ps, hold +6.3 ps), equivalence of both ECO layouts, hand-off views of A0 and B0 with the read-back (50 and 42 drivers without a load, no other unannotated one), both pin orders of A0 and B0 equal to the tables, and the clock report: all PASS.
- B0: reset X check, scan shift through 20 chains (16,516 registers), SLVT share 1.7%, flat timing (setup +21.4 ps at SS, hold +6.3 ps at FF) and the clock report: all PASS.
- 1.0 GHz grade: reset X check (RTL and netlist, both levels), scan shift through 4 and 20 chains, SLVT share 7.7% (bank) and 6.8% (all levels), floorplan and scan targets of both levels (bank 46.00%), flat timing in func and shift at SS and FF (setup +29.4 ps, hold +13.1 ps), equivalence of both levels with B0's tree, hand-off views with the read-back, both pin orders equal to the tables, and the clock report: all PASS.

Mutants: each bank catches 29 of 30 and 20 of 20 in control logic, each
top 30 of 30 and 19 of 20; the survivors are those of the run record
"Surviving mutants of revision A0". Coverage is 100% of lines and branches
at every configuration. The workload gives 1000 RSP flits, 1000 DAT beats
and 500 lines per 1000 cycles and an uncontended latency of 8 cycles in
every configuration, and ``test=throughput`` passes in every bench.

The path classes of the grade (``make g1000-classes``, outside ``make
signoff``) ran in the same clone after the rerun. On the final layouts the
top's least margin is the mesh inputs into the credit counters (+32.0 ps),
then the completion credits' display path (+57.7 ps, +92.1 ps at
placement), and the bank's least is its ``cpl_ack`` input (+23.9 ps).

Not run in this release: the protocol models (``make model``, outside
``make signoff``), crosstalk analysis, and any timing with SRAM views other
than the kit's typical ones. The landing checks passed on a clean clone of
05f242d with an empty HOME, 13 of 13 steps.
