# Worst slack per corner into the stage log, in ns
foreach corner [sta::get_scenes] {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "macarray slack %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner $setup_wns $setup_tns $hold_wns]
}
