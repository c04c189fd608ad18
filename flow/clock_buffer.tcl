# A buffer in front of a clock pin, driven from the net given and driving a
# clock net of its own, named NAME, with the buffer NAME_buffer.
proc insert_clock_buffer {iterm master source name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the buffer in front of a pin taken out again
proc remove_clock_buffer {iterm buffer} {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
