# Slack at each corner

foreach corner {slow fast} {
  foreach check {max_delay min_delay recovery removal} {
    puts "$corner $check"
    report_check_types -scenes $corner -$check -format slack_only -digits 3
  }
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
