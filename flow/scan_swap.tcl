# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild each flop as its scan twin under the same name and nets
# The masters differ in their pins, so odb can't swap them in place.
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge size suffix]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr count
}
utl::info FLW 911 "$count flops replaced by scan flops"

# Stop on any other edge-triggered flop but the reset synchronizers'
set plain [lmap inst [$block getInsts] {
  if {![regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $plain]} {
  utl::error FLW 912 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
