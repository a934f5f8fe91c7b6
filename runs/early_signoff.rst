Early sign-off on the placed levels
===================================

``signoff run --early`` was run on each level's placed DEF. On the bank it
failed in ``sdc`` only, because the bank's own configuration gave its port
budgets no limits::

    fail input_delay/func: alloc_count[0], ... and 328 more: no [[timing.port]] gives input_ns
    fail driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

On the top's synthesized netlist it could not start, because the
configuration names no view of the hardened bank::

    error run: openroad exited with 1: [ERROR ORD-2013] instance u_bank0 LEF master sag_bank not found.

With a ``[[timing.port]]`` entry for every bank port (inputs 55% and
outputs 60% of the period outside the bank, the top's driver and load) in
a trial copy of the bank's configuration, and a ``[[macro]]`` entry that
names the bank's placed views in a trial copy of the top's, both levels
gave SIGNOFF PARTIAL: lock, placement (taps), constrained, exceptions and
sdc passed on the bank's placed DEF, and the same on the top's placed DEF
and on its netlist. The trial copies lie under build/ and are not part of
the project.
