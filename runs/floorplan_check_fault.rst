Floorplan check on a bad layout
===============================

``flow/check_floorplan.py`` holds each placed level to its utilization,
keep-outs, pin sides, macro orientations and places, scan chains and
routing layers. It was run once on a copy of the top's placed DEF in which
``u_bank3`` had lost its mirroring (``FN`` changed to ``N``), and once with
every flop named as a synchronizer's first stage. Both failed, with exit
code 1::

    FAIL  macro orientation and places of 5 macros: u_bank3 is N, not FN
    FAIL  scan chains {...}: chain 16 ends on the synchronizer stage u_retry.age\[143\]$_DFF_P_; ...
    sag_top: FAIL

The first version crashed on the unmirrored bank, because it found the
corner bank by its orientation. It now finds the banks by their places.

The placement stage ends with ``flow/check_placed.tcl``, which stops the
stage on unconstrained endpoints or undefined clocks, a supply that is not
one connected grid, a supply pin on no net, and a macro outside the die or
overlapping another. On the placed bank and top it passed; read with an
empty constraints file in place of the bank's, it stopped the stage::

    placed checks: constraints, 4 macros and both supplies clean
    Error: t2.tcl, 4 placed checks: constraints leave endpoints unconstrained or clocks undefined

The supply and macro parts were not run on a bad input.
