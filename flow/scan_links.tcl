# Scan link hold report

# A scan link is a flop's QN net reaching the next flop's SI. Each link is
# written with its hold slack at the SI pin and whether both flops hang on
# the same clock leaf net. Buffers already on a link are counted between.
proc scan_link_report { label csv_file } {
  set block [ord::get_db_block]
  set out [open $csv_file w]
  puts $out "from,to,same_leaf,buffers,hold_slack_ps"
  set counts [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if { $si == "NULL" || [$si getNet] == "NULL" } {
      continue
    }

    # Walk back through buffers to the driving flop
    set net [$si getNet]
    set buffers 0
    set source ""
    while { $source eq "" } {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        break
      }
      set driver_inst [$driver getInst]
      if { [[$driver getMTerm] getName] eq "QN" } {
        set source $driver_inst
        break
      }
      set input "NULL"
      foreach iterm [$driver_inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set input $iterm
        }
      }
      if { $input == "NULL" } {
        break
      }
      incr buffers
      set net [$input getNet]
    }
    if { $source eq "" } {
      continue
    }

    set same [expr { [[$source findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] }]
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if { $slack eq "" || $slack > 1e20 } {
      set slack_ps ""
    } else {
      set slack_ps [format %.2f $slack]
    }
    puts $out "[$source getName],[$inst getName],$same,$buffers,$slack_ps"

    # Count links below a few thresholds
    set class [expr { $same ? "same_leaf" : "cross_leaf" }]
    dict incr counts $class.links
    foreach threshold {0 5 10 15 20 25} {
      if { $slack_ps ne "" && $slack_ps < $threshold } {
        dict incr counts $class.below$threshold
      }
    }
    if { $buffers > 0 } {
      dict incr counts $class.buffered
    }
  }
  close $out

  foreach class {same_leaf cross_leaf} {
    set line [format "Scan links %s, %s: %d links" $label $class \
      [expr { [dict exists $counts $class.links] ? [dict get $counts $class.links] : 0 }]]
    foreach key {buffered below0 below5 below10 below15 below20 below25} {
      set value [expr { [dict exists $counts $class.$key] ? [dict get $counts $class.$key] : 0 }]
      append line ", $key $value"
    }
    utl::info FLW 841 $line
  }
}
