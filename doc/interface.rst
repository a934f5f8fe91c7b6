Dewpoint-SAG interface
======================

Dewpoint-SAG sits beside one directory slice. The directory allocates a
tracker for each snoop fan-out, the cores answer on the mesh with RSP flits
and DAT beats, and the block returns one completion per request to the
directory. NACKed snoops are reissued by the block after a programmable
backoff, and a request NACKed more often than a programmable threshold is
moved to a reserved tracker. This document defines everything that is
visible at the block's ports and registers. Behaviour inside the block is
described only where it decides an outcome at the ports.

All core-side signals are sampled on the rising edge of ``clk``; the
AHB-Lite slave runs on ``hclk``. Bit 0 is the least significant bit of every
field. A cycle count always means ``clk`` cycles unless ``hclk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, synchronized release
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 4.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asynchronous assertion, synchronized release
   * - ``rsp_valid``
     - in
     - 1
     - an RSP flit is on ``rsp_flit`` this cycle
   * - ``rsp_flit``
     - in
     - 64
     - response flit, see `RSP flit`_
   * - ``rsp_credit``
     - out
     - 1
     - one RSP credit returned to the mesh this cycle
   * - ``rsp_sender_ready``
     - in
     - 1
     - the mesh's RSP sender is out of reset and counts credits
   * - ``dat_valid``
     - in
     - 1
     - a DAT beat is on ``dat_header`` and ``dat_data`` this cycle
   * - ``dat_header``
     - in
     - 32
     - data beat header, see `DAT beat`_
   * - ``dat_data``
     - in
     - 256
     - half of a 64-byte line
   * - ``dat_credit``
     - out
     - 1
     - one DAT credit returned to the mesh this cycle
   * - ``dat_sender_ready``
     - in
     - 1
     - the mesh's DAT sender is out of reset and counts credits
   * - ``snp_valid``
     - out
     - 1
     - a reissued snoop is on ``snp_flit`` this cycle
   * - ``snp_flit``
     - out
     - 80
     - snoop flit, see `SNP flit`_
   * - ``snp_credit``
     - in
     - 1
     - one SNP credit returned by the mesh this cycle
   * - ``snp_sender_ready``
     - out
     - 1
     - the block's SNP sender is out of reset and counts credits
   * - ``alloc_valid``
     - in
     - 1
     - the directory offers an allocation
   * - ``alloc_ready``
     - out
     - 1
     - the block takes the allocation offered in this cycle
   * - ``alloc_req``
     - in
     - 88
     - allocation request, see `Allocation request`_
   * - ``cpl_valid``
     - out
     - 1
     - a completion beat is on ``cpl_header`` and ``cpl_data`` this cycle
   * - ``cpl_header``
     - out
     - 32
     - completion header, see `Completion header`_
   * - ``cpl_data``
     - out
     - 256
     - half of the line, beat 0 holds bytes 0 to 31
   * - ``cpl_credit``
     - in
     - 1
     - one completion credit returned by the directory this cycle
   * - ``cpl_sender_ready``
     - out
     - 1
     - the block's completion sender is out of reset and counts credits
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Every output is driven from a register, except ``hrdata``, which is a
register selected by the registered address phase, and the constant
``hreadyout`` and ``hresp``.

Field formats
-------------

Tracker IDs are seven bits. Bits 6 and 5 select the bank and bits 4 to 0 the
tracker within it. With ``TRACKERS_PER_BANK`` = T, local IDs 0 to T-3 are
normal trackers, which the directory allocates, and T-2 and T-1 are reserved
for escalated requests. The delivered configuration has T = 32, so local IDs
30 and 31 are reserved. Core IDs are seven bits, 0 to 127.

Allocation request
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - tracker
     - normal tracker ID chosen by the directory
   * - 14:7
     - count
     - number of responses to expect, 0 to 128
   * - 26:15
     - tag
     - completion tag, returned in every completion of the request
   * - 87:27
     - header
     - snoop header, repeated unchanged in every reissued snoop

RSP flit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - tracker
     - tracker ID that the snoop carried
   * - 13:7
     - core
     - responding core
   * - 15:14
     - kind
     - 0 acknowledge, 1 acknowledge with data, 2 NACK, 3 illegal
   * - 63:16
     - route
     - mesh routing fields, not used by the block

DAT beat
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - tracker
     - tracker ID that the snoop carried
   * - 7
     - beat
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - 31:8
     - route
     - mesh routing fields, not used by the block

SNP flit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - core
     - target core, one that NACKed
   * - 13:7
     - tracker
     - tracker ID that the response must carry
   * - 74:14
     - header
     - snoop header from the allocation request
   * - 79:75
     - attempt
     - NACK count of the request at the pick, saturated at 31

.. _Completion header:

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - tag
     - tag of the request
   * - 18:12
     - tracker
     - tracker that completes, see `Escalation`_
   * - 20:19
     - status
     - 0 done without data, 1 done with data, 2 moved
   * - 21
     - beat
     - beat number
   * - 22
     - last
     - 1 on the last beat of the completion
   * - 30:23
     - nacks
     - NACKs received for the request, saturated at 255. A moved completion carries the count at the move.
   * - 31
     - escalated
     - 1 when the tracker is a reserved one

A done-with-data completion has two beats, beat 0 then beat 1, with ``last``
set on beat 1. A done-without-data completion and a moved completion have
one beat, beat 0 with ``last`` set, and their ``cpl_data`` is undefined.
Beats of different completions can interleave on the port. Beat 1 of a
completion is always sent after its beat 0.

Flow control
------------

Allocation
~~~~~~~~~~

An allocation is transferred in a cycle in which ``alloc_valid`` and
``alloc_ready`` are both high. ``alloc_ready`` is a register. It is low while
the core is in reset and during the initialization that follows it
(`Resets`_), and high at all other times, so the block takes one allocation
per cycle. The directory must hold ``alloc_req`` stable while ``alloc_valid``
is high and ``alloc_ready`` is low.

Credits
~~~~~~~

RSP, DAT, SNP and the completion port are credit channels. A sender may
send a flit (a completion, for the completion port) only while its credit
count is above zero, and it decrements the count for each flit. The
receiver returns one credit per cycle at most, as a one-cycle pulse.

Every sender's count starts at zero after its reset. The receiver returns
its initial credits, one per cycle, after its own reset has ended and only
while the sender's ``*_sender_ready`` is high, so no credit is lost when the
two ends leave reset in different cycles. Credits that the receiver frees
later also wait while ``*_sender_ready`` is low.

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - receiver
     - initial credits
     - unit
   * - RSP
     - mesh
     - block
     - 8
     - one flit
   * - DAT
     - mesh
     - block
     - 8
     - one beat
   * - SNP
     - block
     - mesh
     - 1 to 15
     - one flit
   * - completion
     - block
     - directory
     - 1 to 15 (A0), 2 to 15 (B0)
     - one completion of one or two beats

The block never holds an RSP flit or DAT beat back. It returns one credit
in every cycle in which it owes one, initial credits included, so once the
initial credits are out each credit is returned in the cycle after its flit
or beat arrives. Eight credits then cover a loop of up to eight cycles from
a flit on the pins to the next flit sent on its credit, at one flit per
cycle. The block spends a completion credit when it sends beat 0, and
beat 1 needs no credit. An SNP flit is on the pins at the earliest 2 cycles
after the credit pulse that allows it, and beat 0 of a completion 3 cycles
after it.
Revision B0 keeps the last completion credit for priority completions
(`Revision B0`_). The
block's ``snp_sender_ready`` and ``cpl_sender_ready`` are low while the core
is in reset and high from the first cycle after the synchronized release.

Trackers
--------

Allocation
~~~~~~~~~~

An allocation of tracker T with count N sets T busy with N responses to
expect, the tag and the header. It takes effect for responses that are on
the pins at least one cycle after the cycle in which the allocation is
transferred. Allocations of a reserved, busy or absent tracker ID are
dropped and counted in ``ERR_COUNT``.

Responses and data
~~~~~~~~~~~~~~~~~~

An acknowledgement or an acknowledgement with data counts one response. An
acknowledgement with data also announces two DAT beats, which can arrive
before or after it, since RSP and DAT are separate channels. A request has
at most one acknowledgement with data. Every core answers each snoop it
receives with exactly one RSP flit. A second answer to one snoop, or an
answer from a core that was not snooped, to a busy tracker that has not
completed or moved is not detected and leaves the tracker's state
undefined. A DAT beat is stored in the tracker's
line buffer at its beat number.

Acknowledgements beyond the count are ignored. A NACK counts no response. It records the core in the tracker's NACK mask,
increments the tracker's NACK count (saturating at 255) and marks the
tracker for retry.

RSP flits and DAT beats for a tracker that is not busy, not present, or
already complete or moved, a second acknowledgement with data, a third DAT beat and an RSP flit of kind 3
are dropped and counted in ``ERR_COUNT``.

Completion
~~~~~~~~~~

A busy tracker completes once its acknowledgements equal its count and its
DAT beats equal twice its acknowledgements with data. A count of zero
completes at once. The count must equal the number of cores snooped. If it
is lower, the request completes when the count is reached and any retry
of it is cancelled; answers and NACK bits that are left over then belong to
no request, and their effect on the tracker's next request is undefined. The completion is done with data if the request had an
acknowledgement with data, else done without data. The tracker is free
again once the last beat of its completion is sent. The directory must not
allocate a tracker before it has received the completion that frees it.

Retry
~~~~~

A tracker marked for retry is offered to the retry queue, and the queue
holds at most one entry per tracker and never overflows. When the entry
has waited ``BACKOFF`` cycles and an SNP credit is available it becomes
ready. Each cycle the queue picks the oldest ready entry (A0; revision B0
picks escalated entries first, see `Revision B0`_). A completion or
move of the tracker cancels its entry, including a completion whose beat 0
is taken into the block's output pipeline in the cycle of the pick.

At the pick the block reads the tracker's NACK mask and clears the retry
mark in that same cycle. It then clears exactly the bits that it read and
sends one SNP flit to each of those cores, in ascending core order, one per
cycle as SNP credits allow. The clear is written before the first of these
flits is sent. A NACK that arrives after the read, including one in the
cycle of the read, sets its bit and the retry mark again, so the tracker is
offered to the queue again and the NACK is reissued by a later pick. A pick
that reads an empty row sends nothing. Neither a reissue nor a moved
completion waits for a cycle without an allocation.

Escalation
~~~~~~~~~~

A normal request whose NACK count is above ``THRESHOLD`` is escalated at a
pick when its bank has a free reserved tracker. If a snoop of the request
is still unanswered (not counting the NACKed ones) or a DAT beat is still
expected, the pick sends nothing and the tracker is offered again after a
new backoff; this repeats until the request is quiet, which takes one
round trip at most because nothing new is sent. A pick of a quiet request
moves it:

1. The reserved tracker R takes the request's count, acknowledgements,
   NACK count, tag and any DAT beats received. Its NACK mask starts empty.
2. The NACK mask bits of the normal tracker N are read and cleared, and
   the NACKing cores are snooped again with tracker ID R.
3. A moved completion with tracker ID N and the request's tag is sent, and
   N is free once it has been sent. The directory may then allocate N
   again.
4. The request later completes as done under tracker ID R, with its tag and
   ``escalated`` set. The directory matches this completion by its tag and
   frees no tracker ID for it.

The moved completion is always sent before the request's done completion.
A request in a reserved tracker is reissued in place and is never moved
again, so the directory never sees a reserved ID in a moved completion.
When no reserved tracker is free the request is reissued as a normal one.
A ``THRESHOLD`` of 255 turns escalation off.

Outcomes where events meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events in one cycle or overlapping
     - outcome
   * - allocation of T and an RSP or DAT for T on the pins in the same cycle
     - not allowed; the response must come at least one cycle later
   * - RSP and DAT beat for the same tracker
     - both take effect, in either order
   * - NACK of T in the cycle of T's mask read at a pick
     - the NACK is not in the read, its bit survives the clear, and T is offered again
   * - NACK of T between the read and the clear
     - as above; the clear touches only the bits that were read
   * - completion of T taken in the cycle of a pick of T
     - the pick sends nothing
   * - two trackers complete in the same cycle
     - both complete; their order on the port is free
   * - completions from different banks
     - their order on the port is free, and beats can interleave
   * - reissued flits of one pick
     - ascending core order; flits of different picks are never interleaved
   * - NACK-marked trackers in one bank
     - offered to the queue one at a time, in an order that the block chooses
   * - an AHB write of ``THRESHOLD`` or ``BACKOFF`` during traffic
     - the core uses the new value within 16 ``hclk`` cycles; a pick or entry in flight uses either value

Registers
---------

The AHB-Lite slave decodes ``haddr[7:2]`` for 32-bit registers. A transfer
is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Writes with
``hsize`` other than 2 (word) are ignored. Reads of unmapped addresses
return zero and writes to them or to read-only registers are ignored. The
slave never inserts wait states (``hreadyout`` is always 1) and never
signals an error (``hresp`` is always 0). Reads return data in the data
phase, as AHB-Lite requires.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5A4700A0
     - block identifier
   * - 0x04
     - ``THRESHOLD``
     - RW [7:0]
     - 4
     - a normal request with more NACKs than this is escalated; 255 turns escalation off
   * - 0x08
     - ``BACKOFF``
     - RW [7:0]
     - 16
     - ``clk`` cycles from a retry entry's creation to its earliest pick; 0 and 1 both give one cycle
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - bit 0: core out of reset. Bit 1: a written setting is not yet in use in the core. It is set by every write of ``THRESHOLD`` or ``BACKOFF``, also of an unchanged value, until the core uses the written value.
   * - 0x10
     - ``CPL_COUNT``
     - RO
     - 0
     - completions sent
   * - 0x14
     - ``NACK_COUNT``
     - RO
     - 0
     - NACK flits received, dropped ones included
   * - 0x18
     - ``SNP_COUNT``
     - RO
     - 0
     - SNP flits sent
   * - 0x1C
     - ``MOVE_COUNT``
     - RO
     - 0
     - requests moved to a reserved tracker
   * - 0x20
     - ``ESC_COUNT``
     - RO
     - 0
     - picks of retry entries of reserved trackers, including picks that send nothing
   * - 0x24
     - ``ERR_COUNT``
     - RO
     - 0
     - dropped allocations, flits and beats

The counters are 32 bits wide and wrap. They count in the core and are
reset by ``rst_n``. The slave returns a copy that is refreshed every few
cycles and is at most 16 ``hclk`` cycles old, which ``hresetn`` clears to
zero. While the core is in reset the copies keep the counts of their last
refresh. ``THRESHOLD`` and ``BACKOFF`` live in the ``hclk`` domain and are
copied to the core by the same exchange. The core uses the reset values
until the first copy after its own reset arrives.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves alone
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - every tracker, the retry queue, all credits, the counters, the core's copy of the settings; afterwards the NACK masks are cleared before ``alloc_ready`` rises
     - the registers ``THRESHOLD`` and ``BACKOFF`` and the counter copies in the ``hclk`` domain; line buffer and header store contents
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - ``THRESHOLD`` and ``BACKOFF`` return to their reset values, which the core then takes within 16 ``hclk`` cycles; the counter copies read zero until refreshed
     - all traffic, which goes on
   * - both
     - both of the above
     - both of the above
     -

Both resets are asserted asynchronously and released through two-flop
synchronizers. After ``rst_n`` rises the core leaves reset within three
cycles, then clears the 32 NACK mask rows of each bank, one row per cycle,
and raises ``alloc_ready`` at the 36th rising edge of ``clk`` after
``rst_n`` rises (the 34th with ``test_mode`` high). ``snp_sender_ready``
and ``cpl_sender_ready`` rise at the third rising edge of ``clk`` after
``rst_n`` rises. With ``test_mode`` high the synchronizers are bypassed,
so they rise at the first edge, and the AHB slave takes the transfer
sampled at the first rising edge of ``hclk`` after ``hresetn`` rises. The
first RSP (DAT) credit rises at the first rising edge of ``clk`` that
samples ``rsp_sender_ready`` (``dat_sender_ready``) high, counting from and
including the edge at which ``snp_sender_ready`` rises. No port takes a
transfer while the logic behind it is in reset: allocations wait for
``alloc_ready``, flits wait for credits, and AHB transfers during
``hresetn`` are not taken. The AHB slave leaves reset two ``hclk`` cycles
after ``hresetn`` rises, once its synchronizer has passed the release. A
transfer whose address phase is sampled at the first or second rising edge
of ``hclk`` after ``hresetn`` rises is ignored, as during the reset, and a
read of it returns undefined data. The transfer sampled at the third edge
is the first that is taken, and it is taken normally. A core reset in the middle of traffic drops every request in
flight, so the mesh and the directory must be reset with it (see the
integration notes).

Latency and throughput
----------------------

Without contention, the first completion beat is on the pins 8 cycles after
the last RSP flit or DAT beat of the request is on the pins. For a count of
zero the 8 cycles count from the cycle in which the allocation is
transferred. The plan allows 10. Contention means another completion in
the output pipeline, a DAT beat for the same bank in the cycle of the line
buffer read, or no completion credit (in B0, fewer than two for a normal
completion).

The block takes one RSP flit and one DAT beat per cycle and sends one
completion beat per cycle, so one line every two cycles, with the load
spread over the four banks and up to 128 trackers in flight.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode``
high the reset synchronizers are bypassed so that the reset pins act
directly. With ``scan_en`` high every register shifts along its chain and
every clock gate is open, except the four flops of the two reset
synchronizers, which reset asynchronously and are on no chain. Each chain holds registers of one clock only.
Chains 0 to 15 run through the banks, four per bank, chains 16 to 18 hold
the top's ``clk`` registers and chain 19 its ``hclk`` registers.

Revision B0
-----------

Revision B0 changes two rules of revision A0: the order of retry picks and
the use of the last completion credit. Everything else in this document
holds for both revisions.

Retry pick order
~~~~~~~~~~~~~~~~

An escalated entry is the retry entry of a request in a reserved tracker.
Each cycle the queue picks the oldest ready escalated entry, and it picks
the oldest ready normal entry only when no escalated entry is ready. An
escalated entry is therefore picked ahead of older normal entries, and
entries of one kind keep their age order.

The kind is chosen from the state of the entries at the start of the
cycle. If the only ready escalated entry is cancelled in the cycle of a
pick, by a completion of its tracker whose beat 0 is taken into the
output pipeline in that cycle, nothing is picked in that cycle. Normal
entries are picked again from the next cycle.

Completion credits
~~~~~~~~~~~~~~~~~~

Priority completions are the done completions of reserved trackers
(``escalated`` set) and all moved completions (status 2). All other
completions are normal. The block keeps its last completion credit for
priority completions:

.. list-table::
   :header-rows: 1

   * - beat
     - sent only while the credit count is
   * - beat 0 of a priority completion
     - 1 or more
   * - beat 0 of a normal completion
     - 2 or more
   * - beat 1 of any completion
     - any value; it spends no credit

The count is the one defined in `Credits`_: it starts at zero after the
core reset, rises by one for each ``cpl_credit`` pulse and falls by one for
each beat 0 sent. A completion whose beat 0 has been sent always sends its
beat 1. A normal completion that waits for a second credit never holds
back a priority completion, also not one of a tracker in the same bank,
so priority completions can pass it on the port. The directory must give
the block at least 2 completion credits in B0, because with a single
credit no normal completion is ever sent.
