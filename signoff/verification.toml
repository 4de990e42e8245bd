# coverage exclusions and mutant settings of the testbench
