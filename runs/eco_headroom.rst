ECO timing headroom
===================

Both ECOs of revision B0 add logic to paths that already close with little
slack in A0: ECO 1 to the one-cycle retry pick loop and ECO 2 to the
completion merge at the inner corner. Before the layout change, the A0
slack of these paths was measured at SS and set against the same paths of
the patched RTL.

What was run
------------

``make sag_top-headroom`` runs ``flow/path_groups.tcl`` in the layout tool,
with the top's constraints in ``func`` mode and the slow libraries only.
The script puts four groups of paths under their own names:

.. list-table::
   :header-rows: 1

   * - group
     - from
     - to
   * - ``pick_loop``
     - retry entry valid, ready, cancel and escalated registers, age matrix
     - entry and age registers, pick registers, the pick clock gate
   * - ``pick_cancel``
     - merge register (its valid, beat, bank and tracker), which cancels a retry in the same cycle
     - as ``pick_loop``
   * - ``merge_credit``
     - merge ``credits`` register
     - merge, credit, acknowledge and round-robin registers, the merge clock gate
   * - ``merge_display``
     - through the banks' ``cpl_valid``, ``cpl_beat`` and ``cpl_priority`` pins
     - as ``merge_credit``

It times three kinds of design:

- the routed A0 top, ``build/sag_top/final/final.odb`` with its extracted
  ``final.spef`` and the propagated clock tree;
- the same database with one ECO's logic (``SPLICE=eco1``) or both
  (``SPLICE=b0``) added to the netlist in front of every use of the signal
  that it replaces, as the layout change will do it, with the new cells in
  RVT, LVT or SLVT. The new cells are placed at the middle of their pins,
  their wires are estimated from that placement, and all other wires keep
  their extracted values. This is a timing estimate, not a layout;
- the synthesized netlists of A0 and of the two patched trees
  (``make eco-synth``, the project's synthesis of the top with the bank as
  a box), with ideal clocks and no wires.

``make eco-modules`` synthesized each new module alone, without
constraints, for its cell count.

Results
-------

Slack in ps at SS and, in parentheses, the cells on the worst path of each
group. The A0 column agrees with the final stage of the A0 build, whose
worst ``clk`` path (32.3 ps) is the ``merge_display`` one.

.. list-table:: routed A0 top, and the ECO logic spliced into it
   :header-rows: 1

   * - group
     - A0
     - ECO 1, RVT
     - ECO 1, LVT
     - ECO 1, SLVT
     - B0, RVT
     - B0, LVT
     - B0, SLVT
   * - ``pick_loop``
     - 184.0 (15)
     - -44.0 (18)
     - 46.0 (18)
     - 94.8 (18)
     - -44.0 (18)
     - 46.0 (18)
     - 94.8 (18)
   * - ``pick_cancel``
     - 80.4 (17)
     - 80.7 (17)
     - 80.7 (17)
     - 80.7 (17)
     - 80.7 (17)
     - 80.7 (17)
     - 80.7 (17)
   * - ``merge_credit``
     - 253.6 (23)
     - 253.6 (23)
     - 253.6 (23)
     - 253.6 (23)
     - 204.9 (22)
     - 226.5 (23)
     - 225.7 (23)
   * - ``merge_display``
     - 32.3 (21)
     - 32.3 (21)
     - 32.3 (21)
     - 32.3 (21)
     - -18.1 (23)
     - -5.8 (23)
     - 0.5 (23)
   * - new cells
     - 0
     - 108
     - 108
     - 108
     - 113
     - 113
     - 113

.. list-table:: synthesized netlists, ideal clocks
   :header-rows: 1

   * - group
     - A0
     - ECO 1 tree
     - B0 tree
   * - ``pick_loop``
     - 362.3 (15)
     - 140.2 (21)
     - 145.0 (23)
   * - ``pick_cancel``
     - 161.9 (16)
     - 150.2 (16)
     - 198.4 (19)
   * - ``merge_credit``
     - 226.1 (23)
     - 190.2 (25)
     - 173.4 (25)
   * - ``merge_display``
     - 29.7 (21)
     - 24.3 (23)
     - 27.2 (22)
   * - top cells
     - 11,991
     - 11,952
     - 11,946

Synthesized alone, ``sag_retry_escalation`` has 106 cells (32 AND4, 32
inverters, 32 OA21 and 10 OR4 and OR5 for the wait term) and
``sag_cpl_reserve`` 5 cells (four OA33 and one OR3), neither with a
register, against the estimates of about 50 gates and of about 40 gates
with three flops. ECO 1 needs a four-input term and a ready gate for each
of the 32 entries, so it cannot be much smaller than twice the entry
count. The whole-top counts do not show the ECOs' size, because synthesis
rebuilds the surrounding logic each time.

The worst ECO 1 path in the RVT splice starts at a ready register and
runs through the new wait tree into the A0 pick logic (fanout, cap, slew,
delay, time)::

    3    5.4   95.0  126.5  502.3 ^ u_retry.entry_ready[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    1    2.8   47.4   58.2  560.5 ^ w_term_g13/Y (OR4x1_ASAP7_75t_R)
    1    3.4   60.8   75.6  636.1 ^ w_and0_3_g/Y (AND4x1_ASAP7_75t_R)
    1    2.8   52.8   74.2  710.3 ^ w_and1_0_g/Y (AND4x1_ASAP7_75t_R)
    1    2.2   25.2   23.7  734.0 v w_waiting_root_g/Y (NAND2x2_ASAP7_75t_R)
   32   33.3   41.0   44.7  778.7 v w_waiting_g/Y (BUFx12f_ASAP7_75t_R)
    1    0.6   15.6   44.2  822.8 v w_ready_g27/Y (AO21x1_ASAP7_75t_R)
    3    6.1   42.7   90.2  913.0 v _14745_/Y (OR3x4_ASAP7_75t_R)

Conclusion
----------

ECO 1 costs about 230 ps on the pick loop when its cells are RVT, and the
loop then misses by 44 ps. With LVT cells it closes with 46 ps, and with
SLVT cells with 95 ps, so that the completion cancel path (80.7 ps) is
again the loop's worst. The synthesized netlists agree on the size of the step: the
loop grows from 15 to 21 cells and loses 222 ps of ideal slack. ECO 1 can
therefore close at SS on the routed A0 if its cells are LVT or SLVT. The
top's SLVT share of 0.6% leaves room for the 108 cells many times over.

ECO 2 puts its gate in series with the bank pins on the top's worst A0
path, which is already built from SLVT cells. With SLVT new cells the path
keeps 0.5 ps, and with RVT or LVT it misses by 18 or 6 ps. A margin of
half a picosecond is well inside the 30 ps or so that placement moves, so
ECO 2 is not expected to close in place without further repair on that
path, such as upsizing bank 0's display buffers and the merge's eligible
gate, or merging the new term into the eligible gate. The synthesized B0
netlist does the latter and loses only 2.5 ps against A0, so the extra
level comes from splicing the gate in series, not from the rule itself.
No flop of ECO 2 would help here: the late inputs are the bank pins, which
must be used in the cycle in which the bank shows the beat.

With SLVT cells for both ECOs the estimated worst setup slack of the top
at SS is 0.5 ps, against 32.3 ps in A0.

Rebuilt A0 top
--------------

The top was rebuilt for its supply grid and the header macros' clock
(run records "Top IR drop at the banks' pins" and "Clock of the header
macros"), and ``make sag_top-headroom`` was run again on the new routed
top. The rebuild was not aimed at these paths, so the change of the A0
column is placement, not a fix:

.. list-table:: slack at SS in ps, rebuilt A0 top
   :header-rows: 1

   * - group
     - A0
     - ECO 1 splice, LVT
     - ECO 1 splice, SLVT
     - B0 splice, SLVT
   * - ``pick_loop``
     - 174.2
     - 51.5
     - 90.7
     - 90.7
   * - ``pick_cancel``
     - 67.7
     - 67.8
     - 67.8
     - 67.8
   * - ``merge_credit``
     - 302.1
     - 302.1
     - 302.1
     - 273.8
   * - ``merge_display``
     - 47.7
     - 47.7
     - 47.7
     - -51.9

The splice of ECO 2 now reads worse, because the gates placed at the
middle of their pins lie between banks that the rebuilt placement moved
further apart. The ECO stage itself (run record "ECO 1 and ECO 2 on the
routed A0 top") placed, routed and repaired the same logic and met
timing with 16.2 ps in sign-off, so the splice is an upper bound of the
cost, not an estimate of the result.

Free room was measured on the placement of the rebuilt top, as cell
area over each unit's bounding box less its cells: 868 um2 free around
``u_retry`` (55% full, 60% in its central part) and 1,870 um2 around
``u_cpl_merge`` (45% full), against about 30 um2 for both patches. No
padding or density limit was added to the A0 placement.

Not checked
-----------

Hold at the fast corner, the ``shift`` mode and the fast-corner setup were
not timed. The spliced cells are not legalized or routed, the new pins on
existing nets (207 on 143 nets with both ECOs) have no extracted wire to
them, and crosstalk is not modelled, so the spliced figures are estimates
that the routed ECO database replaces. Where the timing repair left
inverters after a bank pin (banks 2 and 3), the ECO 2 splice connects the
gate to them as found, so its function differs from the RTL there; only
its timing is meant. The synthesized slacks are ideal-clock figures of a
synthesis that trades spare time for area, and compare only between the
three netlists.
