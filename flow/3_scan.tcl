read_db $::env(REV_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# Plain flops take their scan twin of the same size and Vt. ASAP7 has no scan flop with an
# asynchronous reset, so those flops (port valid and ready registers, synchronizers) stay as they
# are. Until the chains are stitched after global placement, each scan input takes the flop's own
# output, which keeps it timed and adds no pull to placement.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set swapped 0
set kept_sync 0
set kept_async 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> flop flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])u_[^./]*sync} $name]} {
    incr kept_sync
    continue
  }
  if {![dict exists $twins $flop]} {
    if {[string match DFFASR* $flop]} {
      incr kept_async
      continue
    }
    error "flop $name ($master) has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "flop $name has no net on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $flop]_$flavor] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

puts "scan flops: $swapped, kept: $kept_sync synchronizer and $kept_async asynchronous-reset flops"

write_db $::env(REV_DIR)/3_scan.odb
write_def $::env(REV_DIR)/3_scan.def
