  // repairs after release 1.4, one case a run, chosen with +repair=NAME
  `include "repair_fabric_cases.svh"
  `include "repair_time_cases.svh"
  `include "repair_reset_cases.svh"
  `include "repair_stop_cases.svh"
  `include "repair_tick_cases.svh"

  task automatic run_repair();
    string name;
    if (!$value$plusargs("repair=%s", name)) begin
      fail("run repair: no case given with +repair=NAME");
      return;
    end
    note($sformatf("repair case %s", name));
    case (name)
      "ahb_reset":         repair_ahb_reset();
      "ahb_reset_early":   repair_ahb_reset_early();
      "ref_bridge":        repair_ref_bridge();
      "dsp_bridge":        repair_dsp_bridge();
      "dsp_stop_report":   repair_dsp_stop_report();
      "ref_stop_report":   repair_ref_stop_report();
      "late_skip":         repair_late_skip();
      "stop_restart":      repair_stop_restart();
      "lost_tick":         repair_lost_tick();
      "period_write":      repair_period_write();
      "carrier_counts":    repair_carrier_counts();
      "ref_stop_return":   repair_ref_stop_return();
      "ref_stop_in_reset": repair_ref_stop_in_reset();
      "dsp_stop_return":   repair_dsp_stop_return();
      "lost_tick_reset":   repair_lost_tick_reset();
      "ahb_power_up":      repair_ahb_power_up();
      "ahb_all_reset":     repair_ahb_all_reset();
      default:             fail($sformatf("run repair: unknown case %s", name));
    endcase
  endtask
