# The scan enable tree must stop where a sink sees scan_en inverted:
#   make script LEVEL=phu_endpoint SCRIPT=tests/cases/scan_enable_inverted.tcl
set fast_corner 1
source [file join [file dirname [info script]] .. .. flow lib load.tcl]
read_db $results/cts.odb
source $platform/setRC.tcl
read_sdc $::env(SDC_FILE)

# An inverter in front of the first clock gate's SE found behind the port
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set victim ""
while {$victim eq "" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      set victim $iterm
      break
    }
    if {[$iterm isOutputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$victim eq ""} {
  puts "FAIL scan_enable_inverted: no clock gate behind scan_en"
  exit 1
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_enable_bad_inverter]
$inverter setLocation {*}[[$victim getInst] getLocation]
$inverter setPlacementStatus PLACED
set net [$victim getNet]
$net setDoNotTouch 0
$victim disconnect
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block scan_enable_bad_net]
[$inverter findITerm Y] connect $inverted
$victim connect $inverted

if {[catch {source $flow/lib/scan_enable_tree.tcl} message]} {
  if {[string match "*sees scan_en inverted*" $message]} {
    puts "PASS scan_enable_inverted: $message"
    exit 0
  }
  puts "FAIL scan_enable_inverted: stopped for another reason: $message"
  exit 1
}
puts "FAIL scan_enable_inverted: the tree was built over [[$victim getInst] getName]/SE behind an inverter"
exit 1
