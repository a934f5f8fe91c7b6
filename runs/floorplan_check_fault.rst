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
