# bench, coverage and mutants settings of the bank
