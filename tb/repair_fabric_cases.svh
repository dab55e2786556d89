  task automatic repair_ahb_reset();
    fail("case ahb_reset: not written");
  endtask

  task automatic repair_ref_bridge();
    fail("case ref_bridge: not written");
  endtask

  task automatic repair_dsp_bridge();
    fail("case dsp_bridge: not written");
  endtask

  task automatic repair_dsp_stop_report();
    fail("case dsp_stop_report: not written");
  endtask

  task automatic repair_ref_stop_report();
    fail("case ref_stop_report: not written");
  endtask
