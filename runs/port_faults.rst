Three faults at the ports of sag_top
====================================

Legal traffic at the ports of ``sag_top`` showed three faults of the RTL,
one in A0 only and two in A0 and B0 alike, so also in the 1.0 GHz grade.
Each has a test of its own in the testbench, and the three run as one
chain, ``test=cpl_credit_lock+reissue_header+throughput``, in every bench.
All three failed on the RTL of release 1.1 in the project's simulator and
in the sign-off's, with the same cycle numbers.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - test
     - what it drives
     - failure on the RTL of release 1.1
   * - ``cpl_credit_lock``
     - one completion credit (two in B0, its least), returned only for a whole completion; a request moved to a reserved tracker and a line of the same bank whose beat 0 lands from 8 cycles before to 8 cycles after the move's reissue, in each bank
     - A0: ``bank 0, spacing 0: the completion port sent nothing for 301 cycles with 2 completions owed`` (cycle 1161); the lock came at spacings 0 and 1 in every bank. B0 passed, as its last credit is kept for priority completions.
   * - ``reissue_header``
     - an allocation in every cycle, a NACKed request moved to a reserved tracker, and its normal tracker allocated again as soon as its moved completion arrives
     - A0 and B0: ``SNP flit to core 23 with tracker 30 carries header 0000000a2c1685f4, request 40 (tag 028, tracker 7) was allocated with 000000051ca3de2d`` (cycle 455)
   * - ``throughput``
     - 15 completion credits, answers 1 to 3 cycles after the allocation, DAT beats 0 to 2 cycles after the acknowledgement with data, mesh credits used 1 to 7 cycles late, banks chosen at random, 8,000 cycles measured after 2,000
     - A0 and B0: 7,945 RSP flits, 7,944 DAT beats and 3,900 lines (993, 993 and 488 per 1000 cycles); seeds 0 to 3 gave 488 to 492 lines

Completion lock
---------------

A bank showed its priority holding set whenever that set held a beat. A
moved completion loaded there hid beat 1 of a normal completion whose
beat 0 had taken the last credit, and in A0 the moved completion's beat 0
needs a credit. The directory returns that credit only for the whole
completion, so neither beat could leave. The bank now shows the normal set
while its front holds a beat 1, which needs no credit.

Header of a moved request
-------------------------

The header store serves allocation writes first, then the header copy,
then the reissue's read. Under a run of allocations the read of a picked
tracker's header waited, while the bank moved the request and sent the
moved completion, which frees the normal tracker to the directory. Its next
allocation then overwrote the word before the read, and the reissue sent,
and copied to the reserved tracker, the new request's header. The top now
tells the picked bank, on the new bank input ``pick_reading``, that the
header has not been read yet, and the bank starts no moved completion
while it is high.

Completion throughput
---------------------

A bank held one normal completion at a time, from the read of beat 0 until
beat 1 was acknowledged, and the merge skips a bank in the cycle after it
took a beat from it. A bank could then show a beat in at most 2 of every 6
cycles, and with short, varied answer delays the four banks fell into
phases in which none showed one. The normal holding set is now a queue of
two beats with a header each, so the next completion's beat 0 is read
while the last one's beat 1 is on display, and a bank can show a beat in
every second cycle.

The first form of the queue let any completion start with room for its
beat 0. In B0 a bank then stopped for good in ``test=stall_reserved`` at
seeds 1, 3, 4, 5 and 6: beat 1 of a queued line waited for room behind a
normal beat 0, which waited for a credit that ECO 2 keeps for priority
completions, and the waiting beat 1 held up every start of the bank, so
the reserved tracker's completion never started. A normal completion now
starts only behind beats 1, which leave without a credit.

The testbench itself had a race that the mended RTL's timing uncovered:
``test=reset_sweep`` drove ``rst_n`` low in the time step of a ``clk``
edge, and the port checker counted that edge as one in reset, one edge
before the block's registers could see it. The checker now counts an edge
only when ``rst_n`` was low before it, and the sweep keeps every fall and
release of a reset clear of the clock edges.

Layouts
-------

Every level was laid out anew. The first route of the grade's top left
843 violations after four rounds, 381 of them between ports and the notch:
the grade kept the bank core of release 1.1, so its die was 0.43 um
narrower and 0.81 um lower than the new A0 top whose pins it takes. Its
bank core now follows the A0 core. The top's floorplan then stopped at the
extra M7 strap by the mirrored bank, which the rule placed 0.344 um from
the regular VDD strap, because the wider bank put the bank's middle
0.555 um from that strap. The rule now adds a strap only where it comes
nearer the middle than the regular one. The mesh pins, which the pin
placer sets from the placement, took a new order along the south edge, so
the pin-order tables were written again from the new A0 top. In the
release run the grade's bank then missed its drop share at a cluster of
clock leaf buffers below the line buffer (1.79% on VDD), and a band of
extra M5 straps there brought it to 0.85% (run record "Release 1.2").

Figures of the release runs of commit 2339ad7 (release 1.1) and of
commits 05f242d and fa4b37e (the grade's, run record "Release 1.2"):

.. list-table::
   :header-rows: 1

   * - figure
     - 2339ad7
     - 05f242d
   * - bank cells synthesized, placed, registers
     - 12,959, 17,279, 3,235
     - 13,062, 17,610, 3,266
   * - bank die, starting utilization
     - 6,911 um2, 45.89%
     - 6,951.6 um2, 45.90%
   * - top die, cells of all levels
     - 58,548 um2, 63,765
     - 58,839.6 um2, 64,307
   * - setup at SS: bank, A0 top, B0 top
     - +39.1, +48.8, +16.2 ps
     - +41.9, +52.0, +29.6 ps
   * - setup at SS: grade bank, grade top
     - +20.3, +35.4 ps
     - +25.3, +32.9 ps
   * - grade bank's VDD drop
     - 1.01%
     - 0.85% (1.79% at 05f242d, before the M5 band)
   * - cells added by ECO 1 and ECO 2
     - 108, 15
     - 107, 20
   * - RSP, DAT, lines per 1000 cycles in ``test=throughput``
     - 993, 993, 488
     - 1000, 1000, 500
