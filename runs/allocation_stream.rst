Reissues under an allocation in every cycle
===========================================

While the directory allocated in every cycle, the block sent no reissued
snoop and no moved completion until the first cycle without an
allocation, however long the run of allocations. A0 and B0 behaved the
same, and so did the 1.0 GHz grade, which takes B0's RTL.

Test
----

``test=allocation_stream`` is chained after ``throughput`` in the last run
of every bench, so each bench keeps twelve runs. It NACKs two requests
once with ``THRESHOLD`` 255 and ``BACKOFF`` 3 (banks 2 and 3), and moves
two more with ``THRESHOLD`` 0 and ``BACKOFF`` 0 (banks 0 and 1). Each case
runs first with no allocation offered, which gives the latency from the
NACK to the reissued SNP flit and to the moved completion, and then with
an allocation transferred in every cycle from 100 cycles before the
requests to 3000 cycles after the first NACK. The stream may add at most
4 cycles (``STREAM_MARGIN``), which covers contention in the completion
merge. The second request of each case NACKs 40 cycles after the first,
after the first request's move and header copy: a scratch form of the
header store that granted the read at once but still held the copy behind
allocations passed with one request per case, and failed only on the
second (reissue 2972 cycles, moved completion 2974 cycles after the NACK).

Latency from the NACK in cycles, first request and second, in the
project's simulator:

.. list-table::
   :header-rows: 1

   * - case
     - no allocation
     - in the stream, RTL of release 1.2 (A0 and B0)
     - in the stream, mended RTL (A0 and B0)
   * - reissue, ``THRESHOLD`` 255
     - 15, 15
     - 3006, 2973
     - 15, 15
   * - reissue, ``THRESHOLD`` 0
     - 13, 13
     - 3006, 2973
     - 13, 13
   * - moved completion, ``THRESHOLD`` 0
     - 15, 15
     - 3010, 2975
     - 15, 15

On the RTL of release 1.2 the reissue came 3 cycles after the end of the
stream and the moved completion 4 cycles after that. The chained run
failed with six lines in each revision, for
example ``request 7301 (tag c85, tracker 86) reissued 3006 cycles after
its NACK while the directory allocates in every cycle, the limit is 19``.
The other eleven runs passed.

Cause
-----

The header store held one word per tracker ID across both 128x64 macros
(header bits 31:0 with the tag and count in the low one, bits 60:32 in the
high one) behind a single port that served allocation writes first, then
the move's header copy, then the reissue's read. ``sag_alloc`` writes in
the cycle after every allocation of a free normal tracker, so under an
allocation in every cycle the read was never granted. The reissue unit
sends nothing before its read, and the retry queue picks nothing while
that unit is busy. Since release 1.2 the bank also holds a moved
completion until the read (``pick_reading``), so the moved completion,
which frees a normal tracker to the directory, waited as well. The copy
had the same wait, so a run of allocations that began after the read
still stopped every later pick.

Fix
---

Each macro now has a row for every tracker ID and holds the header alone;
the tag and count were written but never read back. A register bit per
tracker ID records which macro holds the newest header. An allocation is
written into the macro that the reissue's read leaves free, and into the
low one when there is no read. A copy always goes into the high macro,
with that cycle's allocation in the low one. The reissue never reads and
copies in the same cycle, so every request is granted in the cycle it is
made. ``pick_reading`` still holds a moved completion until the read,
which now comes in the cycle after the pick, so the fix of the wrong
header after a move holds (``test=reissue_header`` passes). The allocation
port is unchanged. The top synthesizes to 12,885 cells, 788 more than
before, mostly the 128 location bits and their read multiplexer. The
bank's RTL and netlist are unchanged.

Layouts
-------

The first new A0 top moved 407 of the 441 mesh pins, because the pin
placer set them from the new placement. The mesh pins are now placed from
the mesh owner's table, ``doc/pin_order_mesh.csv``, and every one of them
equals its release 1.2 pin in layer, shape and place.

On that layout ECO 2 left -25.0 ps at SS in the flow's timing, on the
completion merge's credit registers, which the banks' ``cpl_valid`` and
``cpl_beat`` reach through ECO 2's gate. Two hold buffers at the D pin of
``u_cpl_merge.credits[2]``, added while setup slack allowed them, cost
34 ps on that path. The A0 top now asks for 60 ps of setup margin, and
every hold repair keeps it too. The A0 top then closed at +63.9 ps in the
flow, ECO 1 added 107 cells and ECO 2 nine (six of its own and three
buffers), none moved, and B0 closed at +0.4 ps in the flow and +17.5 ps
by the sign-off's timing. The banks' stages ran again with the changed
scripts and gave the same layouts, since their margin is unset. The
grade's top was laid out anew with the same scripts and its own 20 ps
margin.

No ECO or metal script became unneeded by the new layout.
