# Result lines go to the log and to report.txt, which holds nothing else.
proc report {line} {
  puts $line
  puts $::report_file $line
  flush $::report_file
}

proc fail {message} {
  if {![info exists ::report_file]} {
    set ::report_file stdout
  }
  report "error: $message"
  report FAIL
  exit 1
}

proc given {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}

proc setting {name {default ""}} {
  if {[given $name]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set output [setting CHECK_OUTPUT]
file mkdir $output
set report_file [open [file join $output report.txt] w]

# libraries
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner [setting CHECK_CORNER]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "corner $corner is not slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]

# The layout's timer keeps a database of LEF cells and links a hierarchy on
# request. The stand-alone timer reads no LEF and keeps the netlist's
# hierarchy as it is.
set layout_timer [expr {[info commands read_lef] ne ""}]
if {$layout_timer && ![given CHECK_DATABASE]} {
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  read_lef [readable $platform/lef/fakeregfile_128x64.lef]
}

# A library in the folder CHECK_LIBERTY stands in for the platform's of the
# same name. Sign-off keeps such copies of the register libraries, without
# the conditions on the clock gates' arcs, which would leave the gated
# registers unclocked with the scan enable held on.
set replaced 0
foreach flavour {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library asap7sc7p5t_[format $family $flavour $process]
    if {[given CHECK_LIBERTY] && [file readable [file join $::env(CHECK_LIBERTY) $library]]} {
      read_liberty [file join $::env(CHECK_LIBERTY) $library]
      incr replaced
    } else {
      read_liberty [readable $platform/lib/NLDM/$library]
    }
  }
}
if {[given CHECK_LIBERTY]} {
  if {!$replaced} {
    fail "no library of the $corner corner in $::env(CHECK_LIBERTY)"
  }
  report "libraries: $replaced from $::env(CHECK_LIBERTY)"
}
# The SRAM has a typical view only, which serves at every corner with the
# larger derate set below.
read_liberty [readable $platform/lib/NLDM/fakeregfile_128x64.lib]

# views of hardened blocks that the level holds as cells
if {[given CHECK_VIEWS]} {
  foreach view $::env(CHECK_VIEWS) {
    read_liberty [readable $view]
  }
}

# design
set top [setting CHECK_TOP]
if {[given CHECK_DATABASE]} {
  if {!$layout_timer} {
    fail "a database needs the layout's timer"
  }
  read_db [readable $::env(CHECK_DATABASE)]
} elseif {[given CHECK_DEF]} {
  if {!$layout_timer} {
    fail "a DEF needs the layout's timer"
  }
  read_def [readable $::env(CHECK_DEF)]
} else {
  foreach netlist [setting CHECK_NETLISTS] {
    read_verilog [readable $netlist]
  }
  # Partitions keep their hierarchy, so that their pins and parasitics can be
  # named; without them the design is linked flat.
  if {$layout_timer && [given CHECK_PARTITION]} {
    link_design -hier $top
  } else {
    link_design $top
  }
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}

# Instance names such as partition[0].u_module hold brackets, which a search
# pattern would take for a set of characters.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# partitions, where the level holds them as netlists
# The linker gives every copy of a module after the first a name of its own,
# made from the module's name and the instance's.
set partitions {}
set partition_cells [dict create]
if {[given CHECK_PARTITION]} {
  foreach cell [get_cells -hierarchical *] {
    set reference [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]
        && ($reference eq $::env(CHECK_PARTITION) || [string match $::env(CHECK_PARTITION)_* $reference])} {
      lappend partitions [get_full_name $cell]
      dict set partition_cells [get_full_name $cell] $cell
    }
  }
  if {$partitions eq {}} {
    fail "no instance of $::env(CHECK_PARTITION) in $top"
  }
}

# parasitics
proc read_parasitics {} {
  global partitions platform
  if {[given CHECK_SPEF]} {
    read_spef [readable $::env(CHECK_SPEF)]
  } elseif {[given CHECK_DEF] || [given CHECK_DATABASE]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  if {[given CHECK_PARTITION_SPEF]} {
    foreach instance $partitions {
      read_spef -path $instance [readable $::env(CHECK_PARTITION_SPEF)]
    }
  }
}

if {[given CHECK_SPEF]} {
  set parasitics "from $::env(CHECK_SPEF)"
} elseif {[given CHECK_DEF] || [given CHECK_DATABASE]} {
  set parasitics "estimated from placement"
} else {
  set parasitics "none, wire delays left out"
}
if {$partitions ne {}} {
  if {[given CHECK_PARTITION_SPEF]} {
    append parasitics "; partitions from $::env(CHECK_PARTITION_SPEF)"
  } else {
    append parasitics "; partitions none, wire delays left out"
  }
}
read_parasitics

# constraints
# The SDC places its port delays at the mean clock arrival, which it finds only
# once the tree is marked built. Loads that it sets after the parasitics are
# timed wrongly until they are read again.
set ::clock_tree_built [setting CHECK_CLOCK_TREE 1]
foreach sdc [setting CHECK_SDC] {
  read_sdc [readable $sdc]
}

# The partition's constraints give the SRAM twice the cells' derate, and the
# top's, which hold no SRAM, give none, so every level is timed with it here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

report "design: $top at the $corner corner, [llength [get_cells -hierarchical *]] instances"
report "parasitics: $parasitics"
report "clock tree: [expr {$::clock_tree_built ? "built, clocks propagated, port delays at the mean arrival" : "not built, clocks ideal, port delays at the clock edge"}]"

# the registers whose arrival the port delays count from, and the worst slack
proc report_worst {side check} {
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set comma [string first , $key]
      report "port delays of [string range $key 0 $comma-1] at the arrival of [string range $key $comma+1 end]"
    }
  }
  set worst [worst_slack $side]
  if {![string is double -strict $worst]} {
    fail "no worst $check slack, the design has no timed $check check"
  }
  report [format "worst %s slack %.1f ps" $check $worst]
}
