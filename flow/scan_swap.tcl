# scan flops in place of the plain ones
# SI joins the D net until the chains are stitched after global placement, so the swap changes no function.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# flops without a scan twin stay plain; only the reset synchronizers may be among them
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan flops: $swapped, plain flops: [llength $plain]"
foreach item $plain {
  puts "  plain: $item"
}
