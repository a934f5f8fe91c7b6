Dewpoint-SAG microarchitecture
==============================

The top, ``sag_top``, takes the mesh and directory ports, steers every flit
and allocation to one of four identical banks, ``u_bank0`` to ``u_bank3``,
keeps the retry queue and the header store, sends reissued snoops and merges
the banks' completions. Each bank, ``sag_bank``, holds its trackers, their
NACK masks and their line buffer. All of it runs on ``clk`` except the AHB
side of ``sag_csr``.

Pipeline
--------

Cycle 0 is the cycle in which a flit is on the pins. Each row is the
register that captures it at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - unit
   * - 0
     - port input register
     - ``sag_mesh_in``
   * - 1
     - steering register, one valid per bank
     - ``sag_mesh_in``
   * - 2
     - bank input register
     - ``sag_tracker``
   * - 3
     - counters, NACK mask write, done detection
     - ``sag_tracker``, ``sag_nack_mask``
   * - 4
     - line buffer read of beat 0 (address at the macro)
     - ``sag_bank_cpl``, ``sag_line_buffer``
   * - 5
     - bank holding register
     - ``sag_bank_cpl``
   * - 6
     - merge register (beat taken from the bank's display)
     - ``sag_cpl_merge``
   * - 7
     - completion output register
     - ``sag_cpl_merge``
   * - 8
     - ``cpl_valid`` and beat 0 on the pins
     -

Allocations follow the same depth: port register, steering register, bank
input register, tracker initialization at the end of cycle 3. A wire
register added to one path to ``u_bank0`` is added to the matching
allocation path as well, so an allocation never reaches a tracker later
than a response that was on the pins one cycle after it.

Partition interface
-------------------

All bank ports are synchronous to ``clk``. Inputs come from top registers
and outputs leave bank registers, except ``cpl_*``, which is a two-way
selection between two bank registers by a registered select.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset already synchronized in the top, active low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``esc_threshold``
     - in
     - 8
     - ``THRESHOLD`` setting
   * - ``init_done``
     - out
     - 1
     - NACK mask rows cleared after reset
   * - ``alloc_valid``, ``alloc_tracker``, ``alloc_count``, ``alloc_tag``
     - in
     - 1, 5, 8, 12
     - tracker allocation
   * - ``rsp_valid``, ``rsp_tracker``, ``rsp_core``, ``rsp_kind``
     - in
     - 1, 5, 7, 2
     - response
   * - ``dat_valid``, ``dat_tracker``, ``dat_beat``, ``dat_data``
     - in
     - 1, 5, 1, 256
     - data beat
   * - ``retry_valid``, ``retry_tracker``, ``retry_escalated``
     - out
     - 1, 5, 1
     - offer of a tracker to the retry queue
   * - ``retry_ready``
     - in
     - 1
     - the queue takes the offer shown in this cycle
   * - ``pick_valid``, ``pick_tracker``
     - in
     - 1, 5
     - the queue picked this tracker
   * - ``pick_reading``
     - in
     - 1
     - the top has not yet read the header of the picked tracker
   * - ``reply_valid``, ``reply_kind``, ``reply_tracker``, ``reply_mask``, ``reply_nack_count``
     - out
     - 1, 2, 5, 128, 8
     - answer to a pick
   * - ``sent_valid``, ``sent_tracker``
     - in
     - 1, 5
     - one reissued SNP flit for this tracker has been sent
   * - ``cpl_valid``, ``cpl_priority``, ``cpl_tag``, ``cpl_tracker``, ``cpl_status``, ``cpl_beat``, ``cpl_last``, ``cpl_nack_count``, ``cpl_data``
     - out
     - 1, 1, 12, 5, 2, 1, 1, 8, 256
     - completion beat on display
   * - ``cpl_ack``
     - in
     - 1
     - the beat displayed in the previous cycle was taken
   * - ``error``
     - out
     - 2
     - number of allocations, flits and beats dropped this cycle, 0 to 3

Retry offers
~~~~~~~~~~~~

A bank keeps two bits per tracker: ``marked`` (a NACK is waiting to be
reissued) and ``queued`` (an offer was taken and its entry not yet
answered). It offers a busy tracker with ``marked`` set and ``queued``
clear, one at a time, and holds the offer until ``retry_ready``.
``retry_escalated`` is set for reserved trackers. ``retry_ready`` is a top
register that is high only when an entry is set aside for that bank, so an
offer taken is always stored.

Picks and replies
~~~~~~~~~~~~~~~~~

The queue frees its entry at the pick and sends ``pick_valid`` to the bank,
one registered cycle later. It picks again only after the bank's reply has
been turned into flits. The bank answers every pick exactly once with
``reply_valid``:

.. list-table::
   :header-rows: 1

   * - ``reply_kind``
     - when
     - bank action
   * - ``REPLY_DROP``
     - tracker not busy, already done, or its mask row read empty
     - clears ``queued``
   * - ``REPLY_REARM``
     - normal tracker above the threshold, reserved tracker free, but not quiet
     - clears ``queued`` and keeps ``marked``, so the tracker is offered again
   * - ``REPLY_REISSUE``
     - otherwise
     - reads the row, clears ``marked`` in the read cycle, writes the clear, then replies with the copy
   * - ``REPLY_MOVE``
     - normal tracker above the threshold, reserved tracker free and quiet
     - as reissue, and moves the request to the reserved tracker given in ``reply_tracker``

A tracker is quiet when its unanswered snoop count is zero and its DAT
beats equal twice its acknowledgements with data. The unanswered count is
set to the allocation's count, decremented by every RSP flit and
incremented by every ``sent_valid``. A reply is sent only after the clear
has been written, so no reissued flit can leave before it. ``marked`` is
cleared in the read cycle and set again by a NACK in that cycle or later.

The top writes the normal tracker's header to the reserved tracker's row
of the header store after a ``REPLY_MOVE``, and reissues the copied bits
with the reserved ID. The bank starts no moved completion while
``pick_reading`` is high, from the pick until the reissue's header read is
granted. A moved completion frees the normal tracker to the directory, and
a new allocation of that tracker would otherwise overwrite the header
before it is read.

Each of the two 128x64 macros of the header store has a row for every
tracker ID, and each allocation writes the header (61 bits) into one of
them. A register bit per tracker ID (``location``) records which macro
holds the newest header. In a cycle with a reissue read, the allocation is
written into the macro that the read leaves free. A copy is written into
the high macro and the allocation of that cycle into the low one. The
reissue never reads and copies in the same cycle, so every request is
granted in the cycle it is made, and no reissue, copy or moved completion
waits for a cycle without an allocation.

NACK mask write port
~~~~~~~~~~~~~~~~~~~~

Each mask macro has one write port. A NACK set wins it; a clear waits for
a cycle in which no NACK is written to a different row of the same macro,
and a NACK to the same row is merged into the clear's write, with the mask
equal to the copy plus the NACK's bit. Clears cannot starve, because a
bank can have at most as many NACKs in flight as it has snoops
outstanding, and no new snoop of a tracker is sent before its clear.

Line buffer port
~~~~~~~~~~~~~~~~

The single-port line buffer serves, in this order: DAT writes (never held
back), the escalation copy (read of the normal tracker's beat and write to
the reserved tracker's row, with no other read between them, so the
macro's read output still holds the beat), and completion reads. The
macro's read output keeps its value across writes.

Completion display
~~~~~~~~~~~~~~~~~~

A bank has two holding sets, normal and priority, each with a front and
a back entry of one beat. Priority completions are the done completions of
reserved trackers and all moved completions, so a normal completion that
the merge holds back can never block them. The priority set holds one
completion at a time. The normal set is a queue of two beats, each with
its own header, so beat 0 of the next completion can be read from the line
buffer while beat 1 of the last one is still on display. A normal
completion starts only when its beat 0 will find a free entry and every
beat queued ahead of it is a beat 1, and its beat 1 is read once an entry
is free. Beats 1 leave without a credit, so a beat 1 that waits for an
entry, and holds up every other start of the bank meanwhile, never waits
behind a beat that needs a credit. A bank with finished two-beat requests
can thus show a new beat in every second cycle.

The bank shows one beat on its ``cpl_*`` outputs and may change the shown
beat at any clock edge. It shows the priority set whenever that set holds
a beat, except while the front of the normal set holds beat 1. That beat's
beat 0 has spent a completion credit, which the directory may keep until
the whole completion has arrived, so beat 1 never waits behind a beat that
needs a credit. The merge takes at most one beat from a bank in two
cycles: a beat taken in cycle t is acknowledged by ``cpl_ack`` in cycle
t+1, and the merge takes nothing from that bank in t+1. The bank remembers
what it showed in the previous cycle to apply the acknowledgement. A moved
completion is queued before the reserved tracker's done completion can
be, and both are priority completions, so the order between them holds.

Merge
~~~~~

Each cycle the merge takes one beat from the banks whose display is valid
and not masked, priority class first and round-robin among banks. Beat 0
needs a completion credit, which it spends; beat 1 does not. The taken beat
goes to the merge register and from there to the output register. The
merge register's tracker ID cancels any retry entry of that tracker, and
suppresses a pick of it in the same cycle. Revision B0 changes which
displays are offered to this choice (`Revision B0`_).

Settings and counters crossing
------------------------------

``sag_csr`` runs a free-running exchange between the two domains: the
``hclk`` side toggles a request with the settings held stable in a
register; the ``clk`` side, through a two-flop synchronizer, takes the
settings, places a snapshot of its counters in a register and toggles an
acknowledgement; the ``hclk`` side, through a synchronizer, takes the
snapshot and starts the next exchange. Each side restarts the exchange by
itself after its own reset.

Revision B0
-----------

Each ECO of revision B0 adds one combinational module and no register.
A module reads only register outputs and bank pins, and its output takes
the place of one of those signals at every use, so that the layout change
can splice it in front of the A0 logic.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - module (instance)
     - inputs
     - output, in place of
   * - ``sag_retry_escalation`` (``u_retry.u_escalation``)
     - registers ``entry_valid``, ``entry_ready``, ``entry_escalated``, ``entry_cancel``
     - ``pick_ready``, in place of ``entry_ready`` in the pick's eligible term
   * - ``sag_cpl_reserve`` (``u_cpl_merge.u_reserve``)
     - register ``credits``; bank pins ``cpl_valid``, ``cpl_beat``, ``cpl_priority``
     - ``bank_offer``, in place of ``bank_valid`` (the banks' ``cpl_valid``) in the merge's eligible term

Pick order
~~~~~~~~~~

An entry is waiting when its valid, ready and escalated bits are set and
its cancel bit is clear. While any entry is waiting, ``pick_ready`` masks
the ready bits of all normal entries, and the age matrix then picks the
oldest eligible escalated entry as before. The waiting term is taken from
the registered cancel bits, not from the compare with the merge register
that cancels an entry in the same cycle, because that compare already
ends late in the one-cycle pick loop. So in the cycle in which the compare
cancels the only waiting entry, the normal entries are masked and the
escalated one is not eligible, and nothing is picked. Its cancel bit is
set at the end of that cycle, and normal picks resume in the next.

Completion reserve
~~~~~~~~~~~~~~~~~~

A bank's display is offered to the take only while it shows beat 1, a
priority beat, or any beat with two or more credits left::

   bank_offer = bank_valid & (bank_beat | bank_priority | credits >= 2)

The A0 credit check (credits above zero before beat 0) and the class
order stay as they are, so with one credit left only beat 0 of a priority
completion and beat 1 of any completion are taken. A bank shows its
priority holding set whenever that set holds a beat and the normal set
shows no beat 1, and starts a priority completion while its normal set is
full, so a normal completion held back on a display never hides a
reserved tracker's completion in the same bank.

No flop is added for this ECO, against an estimate of three. The credit
count is already a register, and the stall is a function of it. A
registered copy of ``credits >= 2`` would need the count of the next cycle,
which depends on the take of this cycle, and a copy made from register
outputs alone could only assume a spend, which would stall normal
completions at two credits as well. The bank pins must be used in the cycle
in which the bank shows the beat, so registering them would add a cycle to
every completion.

Both modules lengthen paths that close with little slack at SS in A0:
the pick loop, and the top's worst path from a bank's display to the merge.
The run record "ECO timing headroom" gives the figures.
