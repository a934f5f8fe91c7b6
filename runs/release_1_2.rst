Release 1.2
===========

Release 1.2 carries the mends of three port faults (run record "Three
faults at the ports of sag_top") in the RTL of A0, and so in B0 and the
1.0 GHz grade. This record holds its release run at commit 05f242d and
the rerun of the grade at commit fa4b37e.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran on a clean
clone of commit 05f242d with an empty ``build/``, at eight layout threads,
from 10:22 to 12:57. It synthesized and laid out both levels of A0, made
ECO 1 and B0 on the new routed A0 top, laid out both levels of the grade,
ran the sign-off command on the six configurations one at a time and then
the project's checks on A0, B0 and the grade.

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
levels of the grade and left A0, ECO 1 and B0 byte for byte as they were,
and ``signoff run`` started on ``sag_bank_g1000`` and ``sag_top_g1000``
with the same flags, to be followed by all the project's checks of ``make
signoff``. It had not finished when this was written. Between 05f242d and
fa4b37e only the pin-order tables, documents and the grade bank's grid
changed.
