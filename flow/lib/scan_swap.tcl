# Scan flops: every DFFHQN becomes its scan twin SDFH of the same size and
# Vt. SE goes to scan_en. SI is tied low until the chains are stitched
# after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_net [odb::dbNet_create $block scan_in_tie]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_in_tie_cell]
[$tie_cell findITerm L] connect $tie_net

# The masters differ in their pins, so each flop is built anew under its
# name with the nets of the old one.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size vt]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $flop rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $flop
  incr swapped
}
set_dont_touch [get_nets scan_in_tie]
puts "figure $level scan flops $swapped"
