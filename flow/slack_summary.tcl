# worst and total slack at each corner, one line for the log
proc slack_summary {stage} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    set setup_total [total_negative_slack -max -scene $corner]
    set hold_total [total_negative_slack -min -scene $corner]
    puts [format "%s %s: setup %.3f (total %.2f) hold %.3f (total %.2f)" $stage $corner $setup $setup_total \
            $hold $hold_total]
  }
}
