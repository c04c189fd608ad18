source [file join [file dirname [info script]] load_design.tcl]

# Arrivals are taken through the wires and cells of the clock network even
# before the tree is built, where they show the unbuffered nets.
set_propagated_clock [all_clocks]

# The bar is the stricter of the sign-off's two ASAP7 figures for registers
# on port paths (5% of the period or 30 ps from the mean). It is applied to
# the SRAMs and the partitions, which are balanced to the registers around
# them.
set bar [setting CHECK_CLOCK_BAR 30]
source [file join [file dirname [info script]] sram_registers.tcl]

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

# SRAMs, by their views
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell ne "" && [get_property $library_cell is_memory]} {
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
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {$cell in $srams} continue
    set pin_name [get_full_name $pin]
    set time [arrival $pin]
    dict set arrivals $pin_name $time
    dict set clock_pins [get_full_name $cell] $pin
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

  # SRAMs against the registers that exchange data with them: those that
  # feed the inputs that a clock pin checks and those that capture the data
  # that it launches
  set sram_pins {}
  foreach cell $srams {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && $name in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend sram_pins $pin
      }
    }
  }
  foreach pin $sram_pins {
    set time [arrival $pin]
    puts $table "$name\t[get_full_name $pin]\t[format %.2f $time]"
    lassign [sram_registers $pin $clock_pins] feeding capturing
    set registers [lsort -unique [concat $feeding $capturing]]
    if {$registers eq {}} {
      incr judged
      lappend misses "[get_full_name $pin] exchanges data with no register"
      report "$name [get_full_name $pin]: no register of $name exchanges data with it  miss"
      continue
    }
    set register_time [mean [lmap register $registers {dict get $arrivals [get_full_name $register]}]]
    judge [expr {$time - $register_time}] [format "%s %s: %.1f ps, %d feeding and %d capturing registers at %.1f" \
      $name [get_full_name $pin] $time [llength $feeding] [llength $capturing] $register_time]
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
