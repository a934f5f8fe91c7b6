# ECO 1: escalated retry entries win the pick
module = "sag_retry_escalation"
instance = "u_retry.u_escalation"
prefix = "eco1_"

# Registers are read at their output pin, and {bit} is the bit of the port.
[inputs]
entry_valid = { register = "u_retry.entry_valid[{bit}]$_SDFF_PP0_" }
entry_ready = { register = "u_retry.entry_ready[{bit}]$_SDFF_PP0_" }
entry_escalated = { register = "u_retry.g_entry[{bit}].escalated_q$_DFF_P_" }
entry_cancel = { register = "u_retry.entry_cancel[{bit}]$_SDFF_PP0_" }

# each output takes every load of the signal it replaces but the scan inputs
[outputs]
pick_ready = { replaces = { register = "u_retry.entry_ready[{bit}]$_SDFF_PP0_" } }
