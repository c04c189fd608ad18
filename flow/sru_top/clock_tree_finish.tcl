set block [ord::get_db_block]

# constraints after the tree
source $::env(LAYOUT_CONSTRAINTS_TCL)
estimate_parasitics -placement

source [file join [file dirname [info script]] partition_clock.tcl]

# the tree's own buffer on a net, or a plain one where the port drives it
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getMaster]
    }
  }
  [ord::get_db] findMaster BUFx4_ASAP7_75t_R
}

proc worse {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

source [file join [file dirname [info script]] phy_slack.tcl]
source [file join [file dirname [info script]] .. clock_buffer.tcl]

# where a partition's clock buffer stands: beside the pin, above the row
proc beside {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 3.0]}]
}

# A partition's clock pin that shares its net with the strip's registers
# takes a copy of the net's driver, driven from the driver's own input and
# placed beside the pin, so that it reaches the pin at the same depth of the
# tree and the ECO can trim it alone.
proc own_leaf {iterm index} {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] <= 2} {
    return
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {![info exists driver] || [[$driver findITerm A] getNet] eq "NULL"} {
    return
  }
  insert_clock_buffer $iterm [$driver getMaster] [[$driver findITerm A] getNet] partition_clock_leaf_$index {*}[beside $iterm]
  estimate_parasitics -placement
}

# partition clock pins
# The tree builder meets a partition's clock pin by the latest insertion delay
# of its view, so that its registers come ahead of the strip's. A clock pin
# that shares its net with the strip's registers or with another partition's
# pin first takes a leaf of its own: a ring_clk leaf that drove two partitions
# 55 um apart gave the farther one a slow edge on its routed wire, and its
# registers came 66 ps after the strip's at SS (runs/sru_top_recovery.rst).
# Each pin then takes copies of its driver in front of it, one at a time, for
# as long as a copy brings the partition's registers nearer the strip's mean
# at the worse corner. The hold at the PHY inputs that this takes is left to
# the repair below, which pads them in the band.
set index 0
foreach clock {clk ring_clk} {
  set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $clock]
    own_leaf $iterm $index
    incr index
    set pin "[$inst getName]/$clock"
    set offsets [partition_offset $pin $clock $means]
    set added 0
    while {1} {
      set net [$iterm getNet]
      set buffer [insert_clock_buffer $iterm [driver_master $net] $net partition_clock_$index {*}[beside $iterm]]
      estimate_parasitics -placement
      set later [partition_offset $pin $clock $means]
      if {[worse $later] >= [worse $offsets]} {
        remove_clock_buffer $iterm $buffer
        estimate_parasitics -placement
        break
      }
      set offsets $later
      incr added
      incr index
    }
    set slack [phy_slack $inst]
    utl::info FLW 944 [format "%s: %d buffers, registers %+.1f ps at the slow corner and %+.1f at the fast against the strip's mean, PHY pins' worst slack %.1f ps" \
      $pin $added {*}$offsets $slack]
  }
}
detailed_placement
estimate_parasitics -placement

# tree figures before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# setup and hold repair
# The platform bars the delay cells with the other weak cells. Hold repair
# takes the RVT ones here, which pad a path in fewer cells than buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# tree figures
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {clk ring_clk} {
  set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin "[$inst getName]/$clock"
    utl::info FLW 945 [format "%s after repair: registers %+.1f ps at the slow corner and %+.1f at the fast against the strip's mean" \
      $pin {*}[partition_offset $pin $clock $means]]
  }
}
