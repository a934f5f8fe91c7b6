Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
4bb6ef2 with an empty ``build/``. It synthesized and laid out both levels
of A0, made ECO 1 and B0 on the routed top, ran the sign-off command on
the four configurations one at a time, and then the project's checks on
A0 and on B0. The layouts equal those that the ECO and closure work was
done on: the top's final DEF, the B0 DEF and the bank's GDS have the same
checksums as in the working build. The figures of this run were written
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - cells
   * - ``sag_bank``
     - PASS (28 passed)
     - +39.1
     - +11.8
     - 1.24%
     - 17,279 placed
   * - ``sag_top`` (A0)
     - PASS (29 passed)
     - +48.8
     - +14.9
     - 1.23% VDD, 1.36% VSS
     - 19,908 placed, 63,765 all levels
   * - ``sag_top_eco1``
     - PASS (30 passed)
     - +48.8
     - +14.6
     - 1.23% VDD, 1.36% VSS
     - 108 added, 0 moved
   * - ``sag_top_b0`` (B0)
     - PASS (30 passed)
     - +16.2
     - +15.5
     - 1.23% VDD, 1.36% VSS
     - 15 added, 0 moved (123 over both ECOs)

The project's checks of the same run:

- A0: reset X check (RTL and netlist, both levels), scan shift through 4 and 20 chains, SLVT share 0.5% (bank) and 1.4% (all levels), floorplan and scan targets of both levels, flat timing in func and shift at SS and FF (setup +39.1 ps, hold +11.8 ps), equivalence of both ECO layouts, hand-off views of A0 and B0, and the B0 pin orders equal to A0's (381 and 441 pins): all PASS.
- B0: reset X check, scan shift through 20 chains (16,388 registers), SLVT share 1.5% and flat timing (setup +24.4 ps at SS, hold +11.8 ps at FF): all PASS.

Mutants: the bank catches 29 of 30 and 19 of 20 in control logic, the A0
top 30 of 30 and 19 of 20, and the B0 top 30 of 30 and 19 of 20. Coverage is 100%
of lines and branches at every configuration.

A first release run at commit 063dda2 is recorded in "Port reference of
the flat timing": it passed the bank and the A0 top and stopped on the
ECO 1 configuration and two of the project's checks, which were fixed
before this run.

Not run in this release: the protocol models (``make model``, outside
``make signoff``), crosstalk analysis, and any timing with SRAM views
other than the kit's typical ones.
