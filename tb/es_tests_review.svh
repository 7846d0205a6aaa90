  task automatic run_review_test(string name, output bit known);
    known = 0;
  endtask
