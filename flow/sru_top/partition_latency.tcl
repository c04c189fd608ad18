# partition clock insertion
# Before the tree, each partition's clock pins take the partition's own
# insertion delay, from its timing view, as negative ideal latency. The tree
# will balance them so against the strip's registers, and paths across the
# partition edges are timed as they will be.
set insertions {}
foreach library $::env(LIB_FILES) {
  if {![string match *sru_module* [file tail $library]]} continue
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?sru_module"?\s*\)} $text]} continue
  foreach pin {clk ring_clk} {
    if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} continue
    set block [string range $text [lindex $found 1] end]
    set next [regexp -inline -indices {\n\s*pin\s*\(} $block]
    if {[llength $next]} {
      set block [string range $block 0 [lindex $next 0 0]]
    }
    set arc [string first max_clock_tree_path $block]
    if {$arc >= 0 && [regexp {values\s*\(\s*"([-0-9.eE]+)} [string range $block $arc end] -> value]} {
      dict set insertions $pin $value
    }
  }
}
foreach cell [get_cells -filter "ref_name == sru_module" *] {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[dict exists $insertions $name] && [dict get $insertions $name] > 0} {
      set_clock_latency [expr {-[dict get $insertions $name]}] $pin
    }
  }
}
if {[dict size $insertions]} {
  puts "partition clock insertion from the timing view: $insertions"
} else {
  puts "partition clock insertion: none in the timing view"
}
