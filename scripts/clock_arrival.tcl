source [file join [file dirname [info script]] load_design.tcl]

# Arrivals are taken through the wires and cells of the clock network even
# before the tree is built, where they show the unbuffered nets.
set_propagated_clock [all_clocks]

# The bar is the stricter of the sign-off's two ASAP7 figures for registers
# on port paths (5% of the period or 30 ps from the mean). It is applied to
# the SRAMs and the partitions, which are balanced to the registers around
# them.
set bar [setting CHECK_CLOCK_BAR 30]

# clock pins of the SRAM and the inputs that each of them clocks
set sram_inputs {
  fakeregfile_128x64 {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}}
}

# The arrival is taken midway between the early and the late edge, where the
# SDC's early and late derates cancel.
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc arrival {pin} {
  set time [midway $pin]
  if {$time eq ""} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return $time
}

# A partition's clock pin is taken at the driver of the level's net that
# reaches it, because the timers keep no arrival at a hierarchical pin. The
# wire from there to the partition's edge counts into its insertion delay.
# Where a port drives the net, the clock starts there at zero.
proc pin_arrival {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set time [midway $driver]
    if {$time ne ""} {
      return $time
    }
  }
  if {[get_ports -quiet -of_objects $net] ne ""} {
    return 0.0
  }
  fail "no clock arrives at the driver of [get_full_name $pin]"
}

# register clock pins and input ports that feed the pins, in either timer
proc sources_of {pins} {
  if {[info commands get_fanin] ne ""} {
    return [get_fanin -to $pins -flat -startpoints_only]
  }
  all_fanin -to $pins -flat -startpoints_only
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_of {name} {
  global partitions top
  foreach instance $partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $top
}

set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $sram_inputs [get_property $cell ref_name]]} {
    lappend srams $cell
  }
}

set table [open [file join $output arrivals_$corner.tsv] w]
puts $table "clock\tpin\tarrival_ps"
set judged 0
set misses {}
set worst 0.0

proc judge {offset text} {
  global bar judged misses worst
  incr judged
  set verdict ok
  if {abs($offset) > $bar} {
    set verdict miss
    lappend misses $text
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  report [format "%s, offset %+.1f ps against %s ps  %s" $text $offset $bar $verdict]
}

foreach clock [all_clocks] {
  set name [get_name $clock]

  # registers by level
  set arrivals [dict create]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $sram_inputs [get_property $cell ref_name]]} continue
    set pin_name [get_full_name $pin]
    set time [arrival $pin]
    dict set arrivals $pin_name $time
    dict lappend groups [group_of $pin_name] $time
    puts $table "$name\t$pin_name\t[format %.2f $time]"
  }
  if {![dict exists $groups $top] && $partitions eq {}} {
    fail "clock $name reaches no register"
  }
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    report [format "%s registers of %s: %d pins, %.1f to %.1f ps, mean %.1f, skew %.1f" \
      $name $group [llength $times] $low $high [mean $times] [expr {$high - $low}]]
  }

  # partitions against the level's own registers
  foreach instance $partitions {
    if {![dict exists $groups $instance]} continue
    set pin [pin_of [dict get $partition_cells $instance] $name]
    if {$pin eq ""} {
      fail "$instance has no pin $name"
    }
    set pin_time [pin_arrival $pin]
    set inside [mean [dict get $groups $instance]]
    if {![dict exists $groups $top]} {
      fail "clock $name reaches no register of $top outside the partitions"
    }
    set outside [mean [dict get $groups $top]]
    judge [expr {$inside - $outside}] [format "%s %s: pin driven at %.1f ps, registers at %.1f (insertion %.1f), the level's at %.1f" \
      $name $instance $pin_time $inside [expr {$inside - $pin_time}] $outside]
  }

  # SRAMs against the registers that feed them
  foreach cell $srams {
    dict for {clock_pin inputs} [dict get $sram_inputs [get_property $cell ref_name]] {
      set pin [pin_of $cell $clock_pin]
      if {[get_name $clock] ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
      set time [arrival $pin]
      puts $table "$name\t[get_full_name $pin]\t[format %.2f $time]"
      set feeding {}
      set data {}
      foreach data_pin [get_pins -of_objects $cell] {
        foreach input $inputs {
          if {[string match $input [get_name $data_pin]]} {
            lappend data $data_pin
          }
        }
      }
      foreach source [sources_of $data] {
        set source_name [get_full_name $source]
        if {[dict exists $arrivals $source_name]} {
          lappend feeding $source_name
        }
      }
      set feeding [lsort -unique $feeding]
      if {$feeding eq {}} {
        incr judged
        lappend misses "[get_full_name $pin] has no feeding register"
        report "$name [get_full_name $pin]: no register of $name feeds it  miss"
        continue
      }
      set feeding_time [mean [lmap source $feeding {dict get $arrivals $source}]]
      judge [expr {$time - $feeding_time}] [format "%s %s: %.1f ps, %d feeding registers at %.1f" \
        $name [get_full_name $pin] $time [llength $feeding] $feeding_time]
    }
  }
}
close $table

if {$judged == 0} {
  fail "nothing to judge: no SRAM and no partition"
}
if {$misses ne {}} {
  report [format "clock_balance_%s_%s  %d of %d items off, worst %+.1f ps against %s ps" \
    $top $corner [llength $misses] $judged $worst $bar]
  report FAIL
  exit 1
}
report [format "clock_balance_%s_%s  %d items within %s ps, worst %+.1f ps" $top $corner $judged $bar $worst]
report PASS
