# scan flip-flops
# Every flip-flop of the strip becomes a scan flip-flop but the stages of the
# synchronizer wrappers, which stay plain and off the chains: the clock
# crossings' and the reset synchronizers, which test mode bypasses. The
# partitions are hardened blocks with chains of their own.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {[string match {*_sync.stage_[12]*} [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach pin {D CLK QN} net $nets {
    [$inst findITerm $pin] connect $net
  }
  # the scan input holds the flip-flop's own output until the chains are stitched
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [lindex $nets 2]
  incr swapped
}
utl::info FLW 931 "$swapped flip-flops swapped to scan flip-flops, $kept synchronizer stages kept plain"
