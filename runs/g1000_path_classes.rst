Path classes of the 1.0 GHz grade
=================================

The plan expected four path classes to miss at 1.0 ns, from the 850 MHz
records: the merge's display path through ECO 2's credit check (B0's
worst at 850 MHz, +16.2 ps, extrapolated to -130 to -160 ps), the retry
pick loop with ECO 1 (-85 to -125 ps), the error counters' carry chain in
``sag_csr`` and the bank's tracker control, with the ports by interface.
Before any means was chosen, B0's tree was synthesized and placed at
1.0 ns with the grade's outline and budgets, and ``make g1000-classes``
reported the worst path of each class at SS (``flow/path_classes.tcl``,
ideal clocks and estimated wires at placement, the tree and extracted
wires on the final layout). Cell and wire delay are the path's delay in
cells and in nets, the bank's clock-to-output included in the cell part
where a path starts at a bank pin.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - placed slack (ps)
     - cells
     - cell, wire delay (ps)
     - final slack (ps)
     - cells
     - cell, wire delay (ps)
   * - top
     - merge display
     - +132.1
     - 14
     - 513, 33
     - +96.2
     - 19
     - 538, 19
   * - top
     - pick loop
     - +128.5
     - 20
     - 692, 14
     - +99.0
     - 19
     - 622, 13
   * - top
     - error counters
     - +108.3
     - 26
     - 721, 7
     - +106.9
     - 21
     - 681, 7
   * - top
     - mesh inputs
     - +119.3
     - 7
     - 314, 18
     - +39.1
     - 10
     - 388, 11
   * - top
     - mesh outputs
     - +101.3
     - 4
     - 200, 31
     - +105.5
     - 3
     - 125, 20
   * - top
     - directory inputs
     - +301.0
     - 6
     - 201, 2
     - +209.6
     - 7
     - 253, 2
   * - top
     - directory outputs
     - +154.2
     - 4
     - 272, 31
     - +121.4
     - 4
     - 274, 16
   * - top
     - AHB inputs, outputs
     - +1651.4, +1085.9
     - 4, 12
     -
     - +1623.4, +991.5
     - 4, 12
     -
   * - bank
     - tracker control
     - +82.2
     - 20
     - 737, 6
     - +129.5
     - 21
     - 655, 7
   * - bank
     - inputs
     - +34.1
     - 10
     - 300, 24
     - +20.8
     - 12
     - 298, 14
   * - bank
     - outputs
     - +73.3
     - 7
     - 325, 23
     - +61.2
     - 3
     - 188, 0

These are the figures of the tenth and released layout (run record
"Layouts of the 1.0 GHz grade"). The second, with the same RTL and
budgets but the 850 MHz grid, read the same order at placement (display
+93.9 ps, pick loop +72.1 ps, error counters +67.8 ps, bank inputs
+31.7 ps). Every class met the period at
placement, and the cell delay is nearly all of each path, so no class
called for an RTL change. The display path is not registered at the merge,
no logic moved into the bank, and the latency stays at 8 cycles. Its
850 MHz figure was that of ECO 2's cells added to the frozen A0 layout by
the ECO stage. Laid out anew, the credit check is synthesized with the
merge's pick, and the path has 19 cells and about 560 ps.

The tightest class on the final layout is the mesh inputs: ``rsp_valid``
and ``dat_valid`` reach the credit counters' adders directly, 470 ps after
the clock, and at FF the same inputs need hold delay at those counters.
The repair on the routed wires keeps 20 ps of setup margin at the top for
them. The sign-off run of the grade reads the slack of each level on its
own extraction.

Not run: a timing of the 850 MHz B0 layouts at 1.0 ns, since the grade is
laid out anew and its placement is what the classes were measured on.

In the release run
------------------

``make g1000-classes`` was run after the release run of commit 2339ad7
(run record "Release 1.1") on that run's build, whose grade top carries the
extra M7 straps of the run record "IR drop of the 1.0 GHz grade" and was
placed and routed anew with them. Worst slack of each class at SS, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - class
     - placement
     - final layout
   * - top
     - merge display
     - +128.6
     - +73.1
   * - top
     - retry pick loop
     - +90.5
     - +68.3
   * - top
     - error counters
     - +115.0
     - +50.7
   * - top
     - mesh inputs
     - +110.5
     - +28.0
   * - top
     - mesh outputs
     - +141.0
     - +83.2
   * - top
     - directory inputs
     - +323.0
     - +230.1
   * - top
     - directory outputs
     - +160.2
     - +117.9
   * - top
     - AHB inputs, outputs
     - +1778.4, +1134.8
     - +1740.9, +1079.1
   * - bank
     - tracker control
     - +104.9
     - +110.5
   * - bank
     - inputs
     - +31.7
     - +16.4
   * - bank
     - outputs
     - +47.4
     - +63.0

At the top's final layout the mesh inputs are the tightest class, ``rsp_valid`` into a credit counter at +28.0 ps, which is
the layout's worst setup slack (+27.9 ps in the flow's final report), and
the bank's inputs from ``cpl_ack`` at +16.4 ps. The sign-off of this run
reads +35.4 ps at the top and +20.3 ps at the bank on their own extraction.
