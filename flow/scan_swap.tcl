# Scan flops in place of the plain ones

source [file join [file dirname [info script]] setup.tcl]
load_stage spares

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# Both flops give QN from D, so the swap keeps the polarity of every register.
# Their scan inputs stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    error "register [$inst getName] is a $master_name, which has no scan twin here"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers now $scan_flop_master"

# The enable is dont_touch until the scan stitch builds its own tree over it.
# Timing-driven placement would otherwise buffer it with inverter pairs, which
# the stitch can't take out.
$scan_enable setDoNotTouch 1

global_connect

save_stage scan_swap
