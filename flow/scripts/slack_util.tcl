# worst setup and hold slack of every timing endpoint, in ps
proc write_slack_table {path} {
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  set table [open $path w]
  puts $table "endpoint,setup_ps,hold_ps"
  set written 0
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} continue
    puts $table [format "%s,%s,%s" [get_full_name $pin] $setup $hold]
    incr written
  }
  close $table
  utl::info FLW 981 "$written endpoints written to $path"
}
