  task automatic repair_late_skip();
    fail("case late_skip: not written");
  endtask

  task automatic repair_stop_restart();
    fail("case stop_restart: not written");
  endtask

  task automatic repair_lost_tick();
    fail("case lost_tick: not written");
  endtask

  task automatic repair_period_write();
    fail("case period_write: not written");
  endtask
