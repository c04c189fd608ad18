source [file join [file dirname [info script]] load_design.tcl]

set mode [setting CHECK_MODE]
if {$partitions eq {}} {
  fail "no partition to time across, set CHECK_PARTITION"
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.1f $value
}

proc worst {values} {
  set numbers [lsearch -all -inline -not $values none]
  if {$numbers eq {}} {
    return none
  }
  tcl::mathfunc::min {*}$numbers
}

# The slack of a partition port is taken at leaf pins on the port's net,
# because the timers keep no slack at a hierarchical pin. An input takes its
# loads inside the partition. An output takes the loads outside it, which
# may sit inside a neighbouring partition or be a port of the level, so that
# a driver that also feeds the partition's own logic does not mask it.
proc inner_loads {instance name} {
  set net [get_nets -quiet "[escaped $instance]/$name"]
  if {$net eq ""} {
    fail "no net inside $instance for its pin $name"
  }
  set loads {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
      lappend loads $leaf
    }
  }
  return $loads
}

proc outer_loads {pin} {
  set loads [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "input"} continue
    if {![get_property $other is_hierarchical]} {
      lappend loads $other
      continue
    }
    set owner [get_full_name [get_cells -of_objects $other]]
    lappend loads {*}[inner_loads $owner [get_name $other]]
  }
  return $loads
}

proc port_slack {instance pin side} {
  if {[get_property $pin direction] eq "input"} {
    set loads [inner_loads $instance [get_name $pin]]
  } else {
    set loads [outer_loads $pin]
  }
  worst [lmap load $loads {slack_text [get_property $load slack_$side]}]
}

# slack at the partition ports
# Every bit has a row of its own in pins_MODE_CORNER.tsv. In the ports table
# the bits of one bus are joined under the bus's name with their worst slack.
# Clock pins are left out, since their paths start at the clock's source.
set clock_pins [lmap clock [all_clocks] {get_name $clock}]
set bits [open [file join $output pins_${mode}_$corner.tsv] w]
puts $bits "instance\tpin\tdirection\tsetup_ps\thold_ps"
set table [open [file join $output ports_${mode}_$corner.tsv] w]
puts $table "instance\tport\tsetup_ps\thold_ps"
report [format "%-24s %-20s %10s %10s" instance port "setup ps" "hold ps"]
set group_setup [dict create]
set group_hold [dict create]
foreach instance $partitions {
  set setup [dict create]
  set hold [dict create]
  foreach pin [get_pins -of_objects [dict get $partition_cells $instance]] {
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    if {$port in $clock_pins} continue
    set pin_setup [port_slack $instance $pin max]
    set pin_hold [port_slack $instance $pin min]
    puts $bits [join [list $instance [get_name $pin] [get_property $pin direction] $pin_setup $pin_hold] \t]
    dict lappend setup $port $pin_setup
    dict lappend hold $port $pin_hold
  }
  if {[dict size $setup] == 0} {
    fail "$instance shows no ports"
  }
  foreach port [lsort [dict keys $setup]] {
    set row [list $instance $port [worst [dict get $setup $port]] [worst [dict get $hold $port]]]
    puts $table [join $row \t]
    report [format "%-24s %-20s %10s %10s" {*}$row]
    regexp {^[[:alnum:]]+(_[[:alnum:]]+)?} $port group
    dict lappend group_setup $group [list [lindex $row 2] $instance]
    dict lappend group_hold $group [list [lindex $row 3] $instance]
  }
}
close $table
close $bits

# worst port slack of each interface group
# A group is named by the first two words of its ports, such as phy_rx or
# tx_row, and its worst slack is given with the instance that has it.
proc worst_of {entries} {
  set timed [lsearch -all -inline -not -index 0 $entries none]
  if {$timed eq {}} {
    return "none"
  }
  lassign [lindex [lsort -real -index 0 $timed] 0] value instance
  return "$value ($instance)"
}

set table [open [file join $output groups_${mode}_$corner.tsv] w]
puts $table "group\tinstances\tsetup_ps\thold_ps"
report [format "%-12s %9s  %-34s %s" group instances "worst setup ps" "worst hold ps"]
foreach group [lsort [dict keys $group_setup]] {
  set count [llength [lsort -unique [lmap entry [dict get $group_setup $group] {lindex $entry 1}]]]
  set row [list $group $count [worst_of [dict get $group_setup $group]] [worst_of [dict get $group_hold $group]]]
  puts $table [join $row \t]
  report [format "%-12s %9d  %-34s %s" {*}$row]
}
close $table

# worst paths
# The SDC places the port delays at the mean arrival of every register that
# the linked design holds, the partitions' included, whereas sign-off of the
# top counts the top's own registers alone. Paths from and to the top's ports
# shift by the difference between the two means, which the clock balance
# check shows.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set comma [string first , $key]
    report "port delays of [string range $key 0 $comma-1] at the arrival of [string range $key $comma+1 end]"
  }
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $output setup_${mode}_$corner.rpt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $output hold_${mode}_$corner.rpt]
if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
  fail "no worst slack, the design has no timed path"
}

proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "no path"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "from $start to $end"
}

# paths out of and into the SRAMs, which time with their own derate
set srams [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"]
set sram_pins [dict create]
if {$srams eq {}} {
  report "sram paths: no SRAM in the linked design"
} else {
  set sram_pins [dict create \
    read [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    write [list -to [get_pins -of_objects $srams -filter "direction == input"]]]
}
foreach {kind side} {setup max hold min} {
  dict for {access selection} $sram_pins {
    set path [lindex [find_timing_paths -path_delay $side {*}$selection -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no $kind path at the SRAMs' ${access} pins"
    }
    report [format "sram_%s_%s  %.1f ps over %d SRAMs, to %s" $access $kind [get_property $path slack] \
      [llength $srams] [get_full_name [get_property $path endpoint]]]
  }
}

set failed 0
foreach {kind side value} [list setup max $setup_slack hold min $hold_slack] {
  set verdict met
  if {$value < 0} {
    set verdict missed
    set failed 1
  }
  report [format "flat_%s_%s_%s_%s  %.1f ps %s, %s" $kind $top $mode $corner $value [worst_path $side] $verdict]
}
if {$failed} {
  report FAIL
  exit 1
}
report PASS
