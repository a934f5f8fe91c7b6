Bench stops of the 1.0 GHz grade
================================

In the release run of commit 40aeb27 (run record "Release 1.1") the sign-off
bench of ``sag_top_g1000`` stopped in two of its twelve runs,
``test=escalation`` and ``test=registers+ahb_reset``::

    %Error: .../build/eco/g1000/tree/tb/sag_ref_model.sv:268: Null pointer dereferenced

while ``sag_top_b0`` passed both runs on the same tree, with the same
plusargs, seed and period. The grade's tree and B0's differ only in the file
paths of their ``design.json``. Each figure below was read from the files of
that release run, or from Verilator runs (5.046, the sign-off's simulator)
with the sign-off's own command line, as written in its ``bench/build.log.cmd``,
with only the tree's folder changed.

The cause
---------

Line 268 of the locked reference model is::

    if (r == null || r.beats >= 2) begin

A DAT beat for a tracker that owns no request takes the first operand, and the
second must then not be read. The C++ that the simulator generated for the two
builds of the release run differs at this line alone:

.. list-table::
   :header-rows: 1

   * - build
     - generated condition
     - the two runs
   * - ``sag_top_b0``
     - ``((VlNull{} == r) || VL_LTES_III(32, 2U, VL_NULL_CHECK(r, ...)``
     - pass
   * - ``sag_top_g1000``
     - ``((VlNull{} == r) | VL_LTES_III(32, 2U, VL_NULL_CHECK(r, ...)``
     - stop at line 268

The bitwise OR evaluates the null check on both paths, which breaks the short
circuit that the language gives ``||``. Which form the simulator emits depends
on the absolute paths of the files that it reads and writes (the sources and,
as below, the sign-off's own output folder), and, as the later retry
below showed, on the environment of the process too. The same
B0 tree was verilated at several paths (only the condition at line 268
compared):

.. list-table::
   :header-rows: 1

   * - tree's folder
     - condition
   * - release clone, ``build/eco/b0/tree``
     - ``||``
   * - release clone, ``build/eco/g1000/tree``
     - ``|``
   * - working checkout, ``build/eco/b0/tree`` (three runs)
     - ``|`` each time
   * - working checkout, ``build/eco/g1000/tree``
     - ``||``
   * - copies under four short folders and six folders of 33 to 38 characters
     - ``||``
   * - a copy at the release clone's relative path under another root
     - ``||``

The paths of the sign-off's own files count too. In the release run of
commit 2339ad7 (run record "Release 1.1"), at the same clone and build
folders, B0's command line of that run was replayed for the grade's tree
before the grade was signed off: with only the tree's folder changed and the
output folder under ``/tmp``, the simulator kept ``||`` (three runs); with
the output folder, the generated ``models.sv`` and the probe file moved to
the grade's own sign-off folder as well, it emitted ``|``. Which of these
three paths decides was not isolated, and the replay's files were removed
before the sign-off reached the grade.

So the stop is the simulator's, and it is repeatable for one set of paths:
the release clone's paths stop the grade and not B0, the working checkout's would stop B0
and not the grade. The runs and the DUT's behaviour are otherwise the same: in
the project's simulator, run ``test=escalation`` of the grade's tree prints
the same lines as B0's sign-off run (44 cycles of alternating NACKs, 29 of 29
copy races, 13,352 cycles) and ends ``BENCH PASS``.

What stands in
--------------

The locked bench is not changed, and the sign-off command is not changed. The
two runs stand open in ``signoff/pending`` with reasons that start with
'tool:'. ``make g1000-bench`` runs all twelve runs of the grade's tree in the
project's simulator, with the sign-off's plusargs and period (each passes on
exit 0 with ``BENCH PASS`` last); ``make signoff`` runs it after the sign-off
runs. All twelve passed on the tree of this record.

Not done: the simulator's optimisation was not traced further than the
generated code, and no other path than those above was tried. A checkout at
another path may stop a different level's bench in the same way (CI builds
B0's bench at its own path); such a stop is this one if its generated
condition at line 268 is a bitwise OR.

The landing checks (``.ci/run``) ran once on a clean clone of commit ab6f93b
at another folder, with an empty ``build/`` and an empty home: 13 steps
passed and none failed, and B0's sign-off bench there kept ``||`` at line
268. They ran again on a clean clone of commit bc5f14b at another folder,
with an empty ``build/``, an empty home and an environment of five
variables: 13 steps passed and none failed, and the sign-off benches of
A0's bank, A0's top and B0 all kept ``||``. Those are two folders and
environments, not a bound on others.

Retry in signoff 1.6d
---------------------

The two 'tool:' rows were tried again at the release clone of commit
2339ad7, in its release build folder, with the same simulator (Verilator
5.046):

.. list-table::
   :header-rows: 1

   * - run
     - condition at line 268
     - result
   * - ``signoff run signoff/sag_top_g1000.toml --only bench`` from a shell,
       with an output folder of its own
     - ``||``
     - bench PASS, 16 of 16 items, and a note that nothing fails under
       either pending row
   * - the same at the release run's own output folder
       (``build/signoff/sag_top_g1000``)
     - ``||``
     - the same
   * - B0's build command of the release run, replayed from a shell at
       the same folders (three runs, and five more with the environment
       changed)
     - ``|`` each time
     - the bench built from it stops ``test=escalation`` at line 268 with
       "Null pointer dereferenced"; in the release run that same command
       emitted ``||`` and B0 passed
   * - B0's and the grade's build commands of the release run, replayed
       with the environment that ``make signoff`` gives the sign-off (read
       from a sub-make at the same level with the same command-line
       variables), started as the sign-off starts its tools
     - B0 ``||``, the grade ``|``
     - as in the release run
   * - the same two commands with only the output folder moved
     - ``||`` for both
     -

The command line, the sources and the generated ``models.sv`` were equal
in each pair compared. So the form at line 268 follows the process's
environment as well as the paths: the fault is not mended, a ``make
signoff`` at the release folders still stops the grade's two runs, and
from a plain shell the grade passes while B0's bench stops instead. The
two rows stay in ``signoff/pending``, since a release run stops under
them; a ``signoff run`` started outside ``make signoff`` finds nothing
under them, as above, and a run at other folders or with another
environment may do the same or stop another level's bench. A public
Verilator pull request, "Fix logical expressions with class objects",
describes the same kind of fault: a logical operation whose operands hold
member selects converted to a bitwise one, which may then dereference a
null handle. Whether 5.046 holds a change for it was not checked.

A whole ``make signoff`` on a clean clone of commit e337c70, at the same
folders, then stopped the grade's two runs again with the bitwise OR, and
both rows matched, while B0's bench kept ``||`` and passed (run record
"Release 1.1", section "Repeat at commit e337c70").

Each replay read the release run's own ``build.log.cmd`` and wrote into a
scratch folder or, where the output folder was the variable, into the
release run's folders after they had been set aside; they were put back
afterwards, so the release run's reports are as that run left them. The
replays are not scripts of the project.

Retry and allocator probe
-------------------------

The rows were tried again later, with the same simulator
(Verilator 5.046) and sign-off (1.6d), on the build folders of the repeat
at commit e337c70. The grade's build command of that run was replayed as
in the previous section: the release clone as working folder, the release
run's own output folder (its files set aside and put back afterwards), and
the environment that ``make signoff`` gives the sign-off. Each replay takes
about 6 s; only the condition at line 268 was compared.

.. list-table::
   :header-rows: 1

   * - replay
     - the grade's command
     - B0's command
   * - as ``make signoff`` starts it
     - ``|``
     - ``||``
   * - the same under Valgrind's memcheck (3.24), children traced
     - ``||``
     - not run
   * - the same with jemalloc preloaded in place of the C library's
       allocator
     - ``||``
     - ``||``
   * - the same with the C library's per-thread cache off
       (``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``)
     - ``||``
     - ``||``
   * - the same with every block of 4 KB or more mapped on its own
       (``glibc.malloc.mmap_threshold=4096``)
     - ``||``
     - ``||``

So the fault is not mended: the grade's two runs would stop again in a
``make signoff`` at the release folders, and the rows stay. A whole
``make signoff`` was not repeated in this session, since its bench build
step, replayed with the same command line, folders and environment, gave
the same bitwise OR.

Memcheck found no error in any of the four processes of the replay (no
invalid read and no use of an uninitialised value), while a change of the
allocator alone changed the form. That is what a cache keyed by the
addresses of deleted tree nodes would do: the form would then follow where
the allocator puts new nodes, which the lengths of the paths and of the
environment move. The public Verilator pull request "Fix logical
expressions with class objects - caching in v3Const" added such a memo to
the check that keeps member selects out of the logical-to-bitwise
conversion, and its review warns that an entry must be erased wherever a
node is deleted. The source of 5.046 was not read, so this cause is
likely and not proven.

The allocator settings above are not used by the project: they move the
simulator's heap and mend nothing, so another tree or folder could still
meet the fault under them. The replays and their logs are not scripts of
the project.

Retry with the sign-off on newly written tools
----------------------------------------------

After the machine's tools were written anew (files dated that day), with
the same versions (the simulator's executable has MD5
``e92f20c0dc0fc868fd8c38740a5f07cf``; no earlier checksum was kept to
compare it with), the replay above gave the same forms: ``|`` for the
grade's command at the release run's output folder, and ``||`` for B0's
command and for the grade's command with a scratch output folder. A whole
``make signoff`` on a clean clone of commit 82d154e then stopped the
grade's two runs again, with both rows matching, and passed B0's bench
(run record "Release 1.1", section "Repeat at commit 82d154e"). The rows
stay.


Retry at commit 259d2ff
-----------------------

With the machine's tools unchanged since the retry above (sign-off 1.6d,
Verilator 5.046, the simulator's executable with the same MD5 and the same
file dates), the bench build step was replayed once more with the release
run's command lines, folders and environment (the clone of commit 82d154e
and its build folder of that retry, each output folder set aside and put
back after the replay). The forms were the same: ``|`` for the grade's
command at the release run's output folder, ``||`` for B0's command, and
``||`` for the grade's command with a scratch output folder. A whole
``make signoff`` was not repeated, since nothing that it runs had changed
and its bench build step gave the same bitwise OR. The rows stay.


Retry at commit 774ee22
-----------------------

With the tools still unchanged (the same versions, MD5 and file dates),
the rows were tried with a whole ``make signoff`` on a clean clone of
commit 774ee22 (run record "Release 1.1", section "Repeat at commit
774ee22"). The grade's two runs stopped again at line 268, the
simulator's C++ for the grade's bench held the bitwise OR and B0's the
short circuit, and both rows matched. The rows stay.


Retry at commit 3c94545
-----------------------

With the tools still unchanged (the same versions, MD5 and file dates),
the rows were tried once more with a whole ``make signoff`` on a clean
clone of commit 3c94545 (run record "Release 1.1", section "Repeat at
commit 3c94545"). The grade's two runs stopped again at line 268, the
simulator's C++ for the grade's bench held the bitwise OR and B0's the
short circuit, and both rows matched. The rows stay.

Retry at commit 6ed0b7b
-----------------------

With the tools still unchanged (the same versions, MD5 and file dates),
the rows were tried once more with a whole ``make signoff`` on a clean
clone of commit 6ed0b7b (run record "Release 1.1", section "Repeat at
commit 6ed0b7b"). The grade's two runs stopped again at line 268, the
simulator's C++ for the grade's bench held the bitwise OR and B0's the
short circuit, and both rows matched. The rows stay.

Retry at commit 2bfbd10
-----------------------

With the tools still unchanged (the same versions, MD5 and file dates),
the rows were tried once more with a whole ``make signoff`` on a clean
clone of commit 2bfbd10 (run record "Release 1.1", section "Repeat at
commit 2bfbd10"). The grade's two runs stopped again at line 268, the
simulator's C++ for the grade's bench held the bitwise OR and B0's the
short circuit, and both rows matched. The rows stay.

Null test in its own if
-----------------------

Once the testbench became the project's own, the reference model tested
the handle in an if of its own at line 268 and at the same pattern in its
RSP path (commit fa89ee7), so no build can dereference it, whatever it
makes of ``||``, and the two 'tool:' rows were removed. In the release run
of commit 05f242d and the rerun at fa4b37e (run record "Release 1.2") all
twelve bench runs of ``sag_top_g1000`` passed in the sign-off's simulator,
and ``make signoff`` no longer runs the grade's bench in the project's
simulator.
