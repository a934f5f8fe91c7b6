Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below shows a
failing case that was worked through the plan, and the plan was changed.
A second reading of the plan added cases S1 to S6, a reading of the
landed A0 design added D1 to D5, and a reading of the plan of the 1.0 GHz
grade added G1 to G3. The last column names the testbench run,
model or flow run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Credit counters preset to the buffer depth lose credits when the core alone is reset in mid-traffic, and a flit can arrive between the pin's release and the synchronized release.
     - Every sender's count starts at zero and each receiver returns its depth, one credit a cycle, only after its own synchronized reset; both ends of a channel are reset together.
     - run ``test=core_reset``, with assertions that no flit is sent without a credit and that the counts agree afterwards
   * - R2
     - high
     - Four banks hand over one NACKed tracker a cycle each, so 33 trackers NACKed within a backoff find no 33rd queue entry and one is never retried; a second NACK of a queued tracker asks for a second entry.
     - Offers over valid and ready, ready from a registered count of free entries, freed entries granted round-robin, and at most one entry per tracker (``marked`` and ``queued`` bits).
     - run ``test=nack`` (storm of 40 trackers over all banks with a long backoff); retry pipeline model with the queue full
   * - R3
     - high
     - A NACK for tracker T between the read of T's mask row and its clear is erased or dropped, so the core is never snooped again and T never completes.
     - Clear only the bits read, with a bit mask equal to the copy, before the first reissued flit; merge a same-cycle NACK into that write.
     - run ``test=nack_race`` (second NACK swept over every cycle around the pick); retry pipeline model
   * - R4
     - high
     - A move copied the mask row to the reserved tracker while only the normal row was cleared, so answered cores were snooped again and the completion left early.
     - The reserved row starts empty; the moving pick reissues the normal row's bits under the reserved ID and clears the normal row.
     - run ``test=escalation`` (threshold 1, a core that NACKs again after the move); message model
   * - R5
     - high
     - An acknowledgement with data can precede its beats; a move between them released the normal ID and the beats landed in the next request.
     - A move also waits until the DAT beats received equal twice the acknowledgements with data.
     - run ``test=escalation`` (beats delayed across a move); message model with RSP and DAT unordered
   * - R6
     - medium
     - A reserved tracker that inherits a NACK count past the threshold moves again, and the directory sees a moved completion for an ID it never allocated.
     - Only normal trackers move; a reserved tracker's request is reissued in place.
     - assertion in the testbench: no moved completion carries a reserved ID; message model
   * - R7
     - medium
     - Two cores NACKing out of phase keep one snoop outstanding at every pick, so the request never escalates.
     - Past the threshold with a reserved tracker free, a pick sends nothing until the request is quiet, then moves; this waits one round trip at most.
     - run ``test=escalation`` (two cores NACKing alternately); message model
   * - R8
     - medium
     - The latency table started at the port register, which gave three spare cycles and a latency of 11.
     - Count from the pins; ``cpl_valid`` is on the pins in cycle 8, and at most two wire registers may be added, only on the ``u_bank0`` paths.
     - run ``test=latency`` printing ``FIGURE cpl_latency_cycles``, held to 10 by the locked goal
   * - R9
     - high
     - A 195 um by 280 um box can't hold four banks at 46% utilization with the hub.
     - Utilization is standard cells over the core less the macros, and the box is sized from the bank area and the hub strip, about 220 um by 279 um.
     - floorplan script prints each partition's utilization; the CI floorplan check holds it at 46%
   * - R10
     - high
     - A 12 um strip beside the notch carries about 530 wires against about 770 for ``u_bank0``.
     - The strip width is derived from the bank's pin count (s = 24 um); M7 over ``u_bank1`` takes the rest.
     - first top-level global route with no overflow in the strip, recorded in the runs with the congestion map
   * - S1
     - high
     - Initial credits returned before the sender has left its own reset are lost, since the two ends release through separate synchronizers.
     - Each credit channel has a registered ``*_sender_ready`` from the sender; the receiver returns credits only while it is high.
     - run ``test=sender_ready`` (sender ready 0 to 10 cycles after the block's release)
   * - S2
     - high
     - A NACK that arrives while a reissue is under way sets its mask bit but, if the retry mark were cleared with the mask bits, the tracker would never be offered again.
     - The retry mark is cleared in the cycle of the mask read and set again by any NACK not in the read; a pick that reads an empty row sends nothing.
     - run ``test=nack_race``; retry pipeline model
   * - S3
     - high
     - With ECO 2, a normal completion held in a bank's single output register blocks a reserved tracker's completion, and the last credit is never used.
     - Each bank has separate normal and priority holding sets on a shared display; moved completions and reserved trackers' completions travel as priority, so the moved one stays ahead of the done one.
     - run ``test=escalation`` checks moved-before-done; in B0, run ``test=escalated_pick+stall_reserved+stall_in_flight+credit_release`` sends reserved completions past a stalled normal one in the same bank and another bank
   * - S4
     - high
     - The completion header did not say whether the line data is valid.
     - Status codes done with data (two beats), done without data (one beat) and moved (one beat).
     - runs ``test=escalation`` and ``test=random`` check status and beat count against the model
   * - S5
     - high
     - The tracker ID of an escalated request's final completion was contradictory.
     - It carries the reserved ID and ``escalated``; the directory matches it by tag and frees no tracker ID for it.
     - run ``test=escalation``
   * - S6
     - high
     - With one credit per beat, ECO 2 could stop a completion halfway through its line.
     - One completion credit covers a whole completion of one or two beats and is spent at beat 0; the ECO 2 check applies only before beat 0.
     - runs ``test=escalation`` and ``test=workload`` (credit accounting assertions); in B0, the same stall run lets a normal line that sent beat 0 at two credits finish, and a port check holds every normal beat 0 to two credits
   * - D1
     - high
     - ECO 1 adds a term inside the one-cycle pick loop and ECO 2 a gate on the merge at the inner corner, and the A0 slack of those paths was not known. Spliced into the routed A0 top, ECO 1 in RVT cells missed the pick loop by 44 ps, and ECO 2 left the top's worst path, from a bank's display pins into the completion credits, 0.5 ps even in SLVT.
     - The slack of both paths is measured by path group on the routed top, and each ECO is also synthesized and spliced for an estimate. The escalation term reads only registered bits, its cells may be LVT or SLVT, and the ECO stage repairs its own cells. With the rebuilt A0 top (48.8 ps at SS) both ECOs close; their cells fit in the free sites around ``u_retry`` and ``u_cpl_merge``.
     - ``make sag_top-headroom`` (run record "ECO timing headroom"); ``make eco1 b0`` and the ECO sign-off runs (run record "ECO 1 and ECO 2 on the routed A0 top")
   * - D2
     - medium
     - The header macros' clock pins hung on a register-tree leaf 48 to 69 um away, and their clock arrived about 28 ps after the latest register's at SS.
     - Each macro's clock buffer takes the tree net near it whose arrival at the slow corner is closest to the registers' mean; both macros now lie inside the registers' spread.
     - ``make sag_top-macro-clock`` (run record "Clock of the header macros")
   * - D3
     - medium
     - The router's crosstalk repair is off and no step analyses signal integrity, while the 256-bit DAT and completion buses run long and parallel through the hub.
     - Not analysed; the integration notes and the README say so and give the longest parallel run on each bus from the final top DEF as the only figure.
     - ``make parallel-runs-a0`` (53.0 um on DAT, 48.5 um on the completion bus)
   * - D4
     - low
     - The last mutant draw left one survivor in the top's control logic and two in the bank.
     - Each was rebuilt and run against the bench; all three change only an order that the interface leaves free or a completion header while its valid is low, so they are listed as equivalent at the defined ports, with the argument.
     - run record "Surviving mutants of revision A0"
   * - D5
     - medium
     - The requirements state 128 trackers in flight, but the workload averages 119 and the directory can allocate only the 120 normal trackers, so no run held 128.
     - A directed run moves requests into the reserved trackers through escalations and then fills the normal ones.
     - run ``test=full_occupancy`` (``FIGURE trackers_peak 128``, fails below 128)
   * - G1
     - high
     - B0's worst path at 850 MHz runs from a bank's display pins through ECO 2's credit check into the completion credit count (+16.2 ps), already in SLVT cells, which scales to about -130 to -160 ps at 1.0 ns; the plan had named the error counter as the path to fix first.
     - The display path is the first class, the pick loop with ECO 1 the second and the error counter the third; each is measured at placement before any means is chosen, and a register at the merge or display logic moved into the bank is made only where a report calls for it.
     - ``make g1000-classes`` (run record "Path classes of the 1.0 GHz grade"): every class met 1.0 ns at placement and on the final layout, the display path at +82.2 ps and +90.5 ps on the layouts of commit aedc902, so the grade has no RTL change of its own; run ``test=latency`` at 8 cycles
   * - G2
     - medium
     - The outline is held and the starting utilization at 46%, which leaves the bank's synthesis about 36 um2 of start area; upsizing or added registers push it over one of the two.
     - The bank's start area is checked at the first synthesis against 46% of its fixed core less the macros (2,159 um2 for the 850 MHz core), and synthesis takes threshold choice before upsizing.
     - The grade's first synthesis gave 2,202 um2 (46.9%); with half the period for the bank's completion payload the mended bank starts placement with 2,177.5 um2 (46.00%), held by the floorplan check (run record "Layouts of the 1.0 GHz grade")
   * - G3
     - low
     - The top's constraints bound the ``clk``/``hclk`` crossing by a literal 1,176 ps, one period at 850 MHz only.
     - The crossing bound is the ``clk`` period of the grade, read from ``CLK_PERIOD_PS`` in both modes.
     - sign-off checks sdc and constrained of ``sag_top_g1000`` (``max_delays_ns`` of the run)
