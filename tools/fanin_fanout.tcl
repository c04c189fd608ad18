# start points of the paths into some pins and end points of the paths out of
# others, by the layout's timer or the stand-alone one
proc fanin_startpoints {pins} {
  if {[info commands get_fanin] ne ""} {
    return [get_fanin -to $pins -flat -startpoints_only]
  }
  all_fanin -to $pins -flat -startpoints_only
}

proc fanout_endpoints {pins} {
  if {[info commands get_fanout] ne ""} {
    return [get_fanout -from $pins -flat -endpoints_only]
  }
  all_fanout -from $pins -flat -endpoints_only
}
