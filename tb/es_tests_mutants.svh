  task automatic run_mutant_test(string name, output bit known);
    known = 0;
  endtask
