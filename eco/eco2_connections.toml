# ECO 2: general completions keep the last completion credit for reserved trackers
module = "sag_cpl_reserve"
instance = "u_cpl_merge.u_reserve"
prefix = "eco2_"

[inputs]
bank_valid = { pin = "u_bank{bit}/cpl_valid" }
bank_beat = { pin = "u_bank{bit}/cpl_beat" }
bank_priority = { pin = "u_bank{bit}/cpl_priority" }
credits = { register = "u_cpl_merge.credits[{bit}]$_SDFF_PP0_" }

[outputs]
bank_offer = { replaces = { pin = "u_bank{bit}/cpl_valid" } }
