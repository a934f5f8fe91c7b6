Release 1.3
===========

Release 1.3 is the commit that records the run below; its design and
layout files are those of commit aedc902. It carries the mend of the
header store's port (run record "Reissues under an allocation in every
cycle") in the RTL of A0, and so in B0 and the 1.0 GHz grade, and the A0
top's mesh pins placed from the mesh owner's table.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` ran on a clean
clone of commit aedc902 with an empty ``build/``, at eight layout threads,
from 17:42 to 20:21. It synthesized and laid out both levels of A0, made
ECO 1 and B0 on the new routed A0 top, laid out both levels of the grade,
ran the sign-off command on the six configurations one at a time and then
the project's checks on A0, B0 and the grade. The sign-off wrote its
figures to ``runs/signoff.csv``. Both banks came out byte for byte as in
release 1.2 (same final DEF), and the A0 top and B0 as in the trial
layouts that preceded the run.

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
     - +64.7
     - +16.6 (FF, both modes)
     - 1.21% VDD, 1.42% VSS
     - 21,256 placed, 65,095 all levels
   * - ``sag_top_eco1``
     - PASS (30 passed)
     - +63.0
     - +16.7
     - 1.21% VDD, 1.42% VSS
     - 107 added, 0 moved
   * - ``sag_top_b0`` (B0)
     - PASS (30 passed)
     - +17.5
     - +16.7
     - 1.21% VDD, 1.42% VSS
     - 9 added, 0 resized, 0 moved (116 over both ECOs)
   * - ``sag_bank_g1000``
     - PASS (28 passed)
     - +25.3
     - +14.4
     - 0.85% VDD, 0.66% VSS
     - 17,757 placed
   * - ``sag_top_g1000``
     - PASS (29 passed)
     - +23.9
     - +9.1 (scan shift, FF)
     - 1.22% VDD, 1.20% VSS
     - 20,863 placed, 65,531 all levels

Against release 1.2 the A0 top gained 1,834 placed cells, of which 788
come from synthesis (the header store's location bits and their
multiplexer) and the rest from buffering and repair in the layout, which
now keeps 60 ps of setup margin.
B0's setup margin fell from +29.6 ps to +17.5 ps, at the completion
merge's credit register ``u_cpl_merge.credits[2]``, which the banks reach
through ECO 2's gate; the grade's top fell from +32.9 ps to +23.9 ps, on
its mesh inputs into the credit counters.

The project's checks of this run, all PASS:

- A0: reset X check (RTL and netlist, both levels), scan shift through 4 and 20 chains (16,645 registers), SLVT share 0.6% (bank) and 1.7% (all levels), floorplan and scan targets of both levels (bank 45.90%), flat timing in func and shift at SS and FF (setup +41.2 ps, hold +12.5 ps), equivalence of both ECO layouts, hand-off views of A0 and B0 with the read-back (9 and 42 drivers without a load, no other unannotated one), both pin orders of A0 and B0 equal to the tables, and the clock report.
- B0: reset X check, scan shift through 20 chains, SLVT share 1.7%, flat timing (setup +7.1 ps at SS, hold +12.5 ps at FF) and the clock report.
- 1.0 GHz grade: reset X check (RTL and netlist, both levels), scan shift through 4 and 20 chains, SLVT share 7.7% (bank) and 7.8% (all levels), floorplan and scan targets of both levels, flat timing in func and shift at SS and FF (setup +23.9 ps, hold +8.8 ps), equivalence of both levels with B0's tree, hand-off views with the read-back, both pin orders equal to the tables, and the clock report.

The read-back of B0's hand-off views gives +0.4 ps of setup at SS on the
same credit path, against +17.5 ps in the sign-off's own extraction and
timing and +7.1 ps in the flat timing.

Mutants: each bank catches 29 of 30 and 20 of 20 in control logic, each
top 30 of 30 and 19 of 20; the survivors are those of the run record
"Surviving mutants of revision A0". Coverage is 100% of lines and branches
at every configuration. The workload gives 1000 RSP flits, 1000 DAT beats
and 500 lines per 1000 cycles and an uncontended latency of 8 cycles in
every configuration, and the chain ending in ``test=allocation_stream``
passes in every bench, in the sign-off's simulator and at gate level.

After the run, outside ``make signoff``, the path classes of the grade
(``make g1000-classes``) and the parallel runs of the A0 top (``make
parallel-runs-a0``) ran on the same layouts in the working build. The
grade top's least margin is the mesh inputs into the credit counters
(+21.5 ps on the final layout), then the completion display path
(+90.5 ps, +82.2 ps at placement); the bank's least is its ``cpl_ack``
input (+23.9 ps). The longest parallel run of adjacent wires in the A0
top is 52.0 um on the DAT bus and 34.6 um on the completion bus.

Not run in this release: the protocol models (``make model``, outside
``make signoff``), crosstalk analysis, and any timing with SRAM views other
than the kit's typical ones. The landing checks (``.ci/run``) passed on a
clean clone of aedc902 with an empty HOME, 13 of 13 steps.
