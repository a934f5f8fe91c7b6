# bench, coverage and mutants settings of the top level
