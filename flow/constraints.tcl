# The port budgets count from the register nearest the mean clock arrival, so the constraints are read again
# whenever the clock tree's parasitics change.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
