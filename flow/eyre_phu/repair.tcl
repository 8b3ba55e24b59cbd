# eyre_phu repair after placement: setup on the crossings and the ports

# The fences have done their work once the registers and their logic are
# placed. We lift them, so that repair can put buffers and larger cells in
# the west region as well, and keep the placed cells where they stand.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers. Placement takes the buffer off every port wired straight to
# a partition pin, which leaves the record and commit ports bare, and the
# endpoint's four scan outputs. Each gets a buffer again beside its port:
# an east port's in the channel, in the row of its M4 track, and a second
# port in the same row one column further west. The stub from the port to
# its buffer stays out of repair, so that the buffer keeps its place by the
# port; the wire across the channel to the endpoint is repaired like any
# other.
set block [ord::get_db_block]
set port_buffer_cell BUFx4_ASAP7_75t_R
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set column_step [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $port_buffer_cell] getWidth]] + 0.216}]
set east_edge [[$block getDieArea] xMax]
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 0] < 0} {
    lappend bare_ports $bterm
  }
}
foreach bterm $bare_ports {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMax] == $east_edge} {
    set row [expr {int(floor($y / $row_height))}]
    incr columns_used($row)
    set x [expr {[ord::dbu_to_microns $east_edge] - 0.5 - $columns_used($row) * $column_step}]
    set y [expr {$row * $row_height}]
  }
  unset_dont_touch [sta::db_to_sta_net $net]
  insert_buffer -buffer_cell $port_buffer_cell -net [sta::db_to_sta_net $net] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  set_dont_touch [sta::db_to_sta_net [$bterm getNet]]
}
puts "figure eyre_phu port buffers [llength $bare_ports] put back beside their ports, [array size columns_used] channel rows used"

# Suspend wires to the east slices. A wire from the steering to slice 1 or
# 3 crosses slice 0 or 2, where no repeater can stand, and repair on the
# placement's route takes it along the column channel through a chain of
# small buffers. We drive each one instead from a large buffer in the west
# region's repeater strip, level with its pin, so that it crosses the west
# slice in one straight wire on M6, and repair starts from there. The same
# treatment of the endpoint's links to slices 0 and 2 filled the column
# channel and cost the top more than it gained.
proc repeat_across {loads x} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm $loads {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # buffers of the first repair between the driver and the pin
    set chain {}
    while {[$net getITermCount] == 2} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend chain [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain]} {
      remove_buffers [get_cells $chain]
    }

    set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
    set wire [regsub -all {\W} ${load_name}_repeated _]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [get_pins $load_name]] \
      -load_pins [get_pins $load_name] -location [list $x $y] -net_name $wire
    set_dont_touch [get_nets $wire]
    incr count
  }
  return $count
}

proc block_inputs {instance pattern} {
  set iterms {}
  foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[$iterm getMTerm] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set strip_x [expr {$west_region - $west_strip / 2}]
set repeaters 0
foreach slice {u_slice1 u_slice3} {
  incr repeaters [repeat_across [block_inputs $slice sus_*] $strip_x]
}
puts "figure eyre_phu suspend repeaters $repeaters"

# The slice's view asks less of the suspend wires than the partition
# budgets leave the top, so repair aims them at the top's share, and the
# limit is dropped again afterwards. The share is 435 ps.
set suspend_pins [get_pins u_slice*/sus_*]
set_max_delay 435 -to $suspend_pins
# The top's cells fill about a quarter of the area beside the partitions
# (11,691 of 46,395 um2 in run r16), so area counts for little here. At
# the repair's own price of area the links between the partitions kept
# chains of BUFx2 at 50 um (run r16: slice 0's record bits took 530 ps over
# 370 um of channel in eight of them), and the repair stopped while room
# was not short.
estimate_parasitics -placement
source $::env(LAYOUT_HOOKS)
repair_beyond_estimate
repair_setup_in_place
unset_path_exceptions -to $suspend_pins
detailed_placement

# Scan paths across the top. The partitions' scan outputs are held at 0 in
# mode func, so slew repair took the nets from them to the die's scan
# outputs for constants: on run r34 a 163 um net of slice 1's chain came
# to 376 ps at sign-off against 320. Slew and load are repaired once more
# with them and scan_en free.
set scan_outputs [get_pins {u_slice*/scan_out* u_endpoint/scan_out*}]
unset_case_analysis $scan_outputs
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $scan_outputs
detailed_placement
