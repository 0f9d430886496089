# Every flip-flop becomes its scan twin in place, keeping its name, with the scan enable on
# scan_en. The scan data pins stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan: port scan_en has no net"
}

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $twins [$master getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr replaced
}
utl::info FLW 911 "scan: $replaced flip-flops replaced by scan flip-flops"
