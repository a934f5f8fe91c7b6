Surviving mutants of revision A0
================================

The sign-off of revision A0 at RTL freeze left three surviving mutants:
one in the top's control draw and two in the bank's draws. Each was
reproduced on a copy of the RTL with only the drawn change, in only the
drawn instance (``u_bank1`` for the top's, ``u_bank0`` for the bank's), and
the testbench was run on it with all of its runs, first as it stood at the
sign-off and then with the changes of this record. All three survive both.
None of them changes what the interface specification defines at the
block's ports and registers, for the reasons below, so no test can be
written for them from the specification and none was added. The design
and the mutant draw stay as they are.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - seen at a port
     - result
   * - top 93 (control)
     - ``sag_bank_cpl.sv:100``, ``active[retry_tracker]`` inverted in
       ``offer_free`` of ``u_bank1``
     - yes, as another order of reissues within one bank while the retry
       queue is full
     - equivalent within what the specification defines
   * - bank 15 (all)
     - ``sag_round_robin.sv:50``, ``grant_or[17]`` of
       ``u_cpl.u_offer_pick`` stuck at 1
     - not in any run; at most another order of offers within one bank
     - equivalent within what the specification defines
   * - bank 96 (control)
     - ``sag_bank_cpl.sv:475``, the ``!rst_n`` term of the normal holding
       set's header clock gate stuck at 0
     - no; only at the bank's display while its ``cpl_valid`` is low
     - equivalent at every port and register of the block

Offer withdrawal (top 93)
-------------------------

A bank holds its retry offer until ``retry_ready``, and withdraws it when
the offered tracker is no longer active. The mutant inverts the activity
term, so the offer register reloads in every cycle while the offered
tracker is active and the queue has no entry set aside for the bank, and
an offer of a tracker that completed is kept instead of withdrawn.

The first effect needs all 32 entries in use. The bank then rotates its
offer among its marked trackers, or drops and raises it in alternate
cycles when only one is marked, so the entry that frees next goes to
another tracker of that bank, or one cycle later. The specification lets
the block choose the order in which the marked trackers of one bank are
offered, and ties no entry to a cycle. The NACK storm of
``test=nack`` shows it: the reissues of trackers 41 and 42 of bank 1 change
places, and every check passes::

    A0:      [4176] SNP core 80 tracker 41 attempt 2 ... [4209] SNP core 84 tracker 42 attempt 1
    mutant:  [4176] SNP core 84 tracker 42 attempt 1 ... [4208] SNP core 80 tracker 41 attempt 2

The second effect needs a tracker that completes while it is offered. An
offered tracker is marked, so one of its NACKed cores has not yet
answered its reissue. While the count equals the number of cores snooped,
its acknowledgements cannot reach the count before that answer, so it
cannot complete. Only a count below the fan-out gets there. The kept offer
then becomes an entry after the completion, and its pick either finds the
tracker free and sends nothing, or reads the row of the tracker's next
request, which holds the NACK bit left over by the core beyond the count.
The specification leaves the effect of those bits on the next request
undefined.

Offer pointer bit (bank 15)
---------------------------

The round-robin pointer of the bank's offers keeps the trackers above the
last one granted. With bit 17 stuck at 1, tracker 17 counts as above every
grant, so after a grant of a tracker above 17 it is offered before the
trackers above that grant. Only the order of offers within the bank
changes, which the specification leaves free, and no tracker waits for
ever, because tracker 17 cannot ask again before its own entry has been
answered. None of the runs shows a different SNP or completion stream
(the traces of ``nack``, ``nack_race``, ``escalation``, ``core_reset``,
``reset_sweep``, ``workload`` and both ``random`` runs were compared), since
that needs tracker 17 and a higher tracker of bank 0 waiting behind a grant
above 17 while the queue is full.

Header reset of the normal holding set (bank 96)
------------------------------------------------

Without its reset term, the clock gate of the normal set's header
registers (tracker, tag, status and NACK count) stays closed during
``rst_n``, so those registers keep their values through a core reset
instead of clearing. They are loaded in the cycle after a normal
completion starts, one cycle before its beat 0 can reach the holding set,
so the bank never shows a stale header with ``cpl_valid`` high. The merge
masks every field of a bank's display with its take, and takes only from
a display whose ``cpl_valid`` is high, so no stale value reaches the merge
register, the retry cancel or ``cpl_header``. The completion stream of
each run compared is the same as with the A0 RTL. The difference exists only on
the bank's ``cpl_tag``, ``cpl_tracker``, ``cpl_status`` and
``cpl_nack_count`` while its ``cpl_valid`` is low, which the
microarchitecture leaves undefined and which the testbench, which works at
the block's pins, cannot see.

Evidence
--------

Each mutant was built from the copy of ``rtl/`` with the single change, in
the drawn instance only, and every run of the bench list was run on it with
Verilator 5.046, with the testbench as signed off and with the testbench of
this record:

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench as signed off (12 runs)
     - testbench with ``full_occupancy`` (12 runs)
   * - A0
     - all pass
     - all pass
   * - top 93
     - all pass
     - all pass
   * - bank 15
     - all pass
     - all pass
   * - bank 96
     - all pass
     - all pass

The SNP and completion streams of the mutants were compared with those of
A0 (``+trace``). Top 93 differs only in ``test=nack``, as shown above. Bank
15 differs in no run. Bank 96 differs in no run (``core_reset``,
``reset_sweep``, ``nack_race``, ``full_occupancy`` and ``random`` with seed
1 were compared), while a probe in a copy of the testbench, which reads
``u_bank0``'s display six cycles after each release of ``rst_n``, shows the
stale header there in 45 of 49 resets of ``reset_sweep``::

    A0:      bank0 display after reset: valid 0 priority 0 tag 000 tracker 0 status 0 nacks 0
    mutant:  bank0 display after reset: valid 0 priority 0 tag 031 tracker 17 status 1 nacks 1

Full occupancy
--------------

The same change of the bench adds ``test=full_occupancy``, which holds all
128 trackers in flight at once: two requests of each bank are NACKed twice
at ``THRESHOLD`` 1 and moved to the bank's reserved trackers, whose
reissues are answered only 500 cycles later, and the directory then
allocates all 120 normal trackers again. The run counts, in every cycle,
the trackers that hold their own request (a normal tracker that waits for
its moved completion is not counted), prints the peak as ``FIGURE
trackers_peak`` and fails unless it reaches 128. With every tracker busy
it also offers an allocation of a busy tracker, which must be dropped. On
the A0 RTL the peak is 128, held for 176 cycles. With a copy of the RTL in
which bank 2 considers only its first reserved tracker, the run fails::

    BENCH FAIL: [full_occupancy, cycle 436] request 5 (tag 005, tracker 65) reissued as normal with attempt 2 above THRESHOLD 1 while a reserved tracker of bank 2 is free
    BENCH FAIL: [full_occupancy, cycle 7490] at most 120 trackers were in flight at once, expected all 128

The second line was seen with the run continued past its first error
(``+verilator+error+limit+1000``).

The bench may hold twelve runs, and the sign-off list had twelve, so
``registers`` and ``ahb_reset`` now share one run,
``test=registers+ahb_reset``. A run can chain tests in this way, and each
test after the first starts from both resets together and the bench's
default settings. The other ten runs behave as before, to the cycle.

``signoff run ... --only design,bench`` passes for both levels with the
twelve runs. The simulation takes 5.4 s in all at the top and 5.3 s at the
bank (figure ``rtl_simulation_s``), of which ``full_occupancy`` takes
0.07 s and ``registers+ahb_reset`` 0.29 s.
