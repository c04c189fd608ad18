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

# The slack of a partition port is taken at the partition's own leaf pins on
# the port's net, its loads for an input and its driver for an output,
# because the timers keep no slack at a hierarchical pin.
proc port_slack {instance pin side} {
  set net [get_nets -quiet "[escaped $instance]/[get_name $pin]"]
  if {$net eq ""} {
    fail "no net inside $instance for its pin [get_name $pin]"
  }
  set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  set slacks {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
    lappend slacks [slack_text [get_property $leaf slack_$side]]
  }
  worst $slacks
}

# slack at the partition ports
# Bits of one bus are joined under the bus's name with their worst slack.
# Clock pins are left out, since their paths start at the clock's source.
set clock_pins [lmap clock [all_clocks] {get_name $clock}]
set table [open [file join $output ports_${mode}_$corner.tsv] w]
puts $table "instance\tport\tsetup_ps\thold_ps"
report [format "%-24s %-20s %10s %10s" instance port "setup ps" "hold ps"]
foreach instance $partitions {
  set setup [dict create]
  set hold [dict create]
  foreach pin [get_pins -of_objects [dict get $partition_cells $instance]] {
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    if {$port in $clock_pins} continue
    dict lappend setup $port [port_slack $instance $pin max]
    dict lappend hold $port [port_slack $instance $pin min]
  }
  if {[dict size $setup] == 0} {
    fail "$instance shows no ports"
  }
  foreach port [lsort [dict keys $setup]] {
    set row [list $instance $port [worst [dict get $setup $port]] [worst [dict get $hold $port]]]
    puts $table [join $row \t]
    report [format "%-24s %-20s %10s %10s" {*}$row]
  }
}
close $table

# worst paths
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $output setup_${mode}_$corner.rpt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $output hold_${mode}_$corner.rpt]
if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
  fail "no worst slack, the design has no timed path"
}

set failed 0
foreach {kind value} [list setup $setup_slack hold $hold_slack] {
  set verdict met
  if {$value < 0} {
    set verdict missed
    set failed 1
  }
  report [format "flat_%s_%s_%s_%s  %.1f ps, %s" $kind $top $mode $corner $value $verdict]
}
if {$failed} {
  report FAIL
  exit 1
}
report PASS
