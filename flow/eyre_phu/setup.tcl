# eyre_phu settings

# Floorplan: the west region and the channels around the partitions. The
# west region holds the top's own cells at this utilization; they are
# mostly port registers and resume queues, whose wide buses leave the
# region on M6 and M7.
set partitions {phu_slice phu_endpoint}
set aspect_ratio 1.62
set utilization 0.50
set west_gap 2.0
set slice_channel 12.0
set endpoint_gap 10.0
set macro_halo 1.0
set row_min_width 0.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set power_grid top_grid

# The east channel holds a buffer for each record and commit port, between
# the port on the die's edge and the endpoint's pin of the same net. Its
# rows take their supply from no other strap, so it must hold a whole pair
# of the top's M5 straps wherever their 5.4 um pitch falls (5.712 um); this
# is the next step of the 0.432 um grid.
set east_channel 6.048

# The west region also carries the buses between the port bands and the
# slices' pins north and south. With each half's resume queues beside the
# slices' resume pins and its steering beside their suspend pins, at most
# one port's suspend data and one port's resume data cross any height of
# the region: 2 x 466 wires, and about 70 more for control, clock, reset and
# scan. In run r07, whose bands made 1,240 wires cross at most heights, 63%
# of the region's vertical tracks on M3, M5 and M7 were in use and the
# router stopped with shorts all along the region, so the region is sized
# for 40% of them.
set west_region_wires 1000
set west_region_track_use 0.40

# Placement. The west region's fences leave a strip of this width beside
# the slices for repeaters.
set place_density 0.60
set west_strip 4.0
set resume_band_share 0.6

# Routing
set signal_layers M2-M7

# Hold buffers. The top pads its die ports and the crossings into its
# resume queues, where the repair took BUFx2 and BUFx4 of RVT (run r20:
# 17,326 of them, 11.4% of the top's cell area). HB4xp67 of RVT gives 37.8
# ps at FF for 0.102 um2 where BUFx2 gives 16.7 ps for 0.073 um2, 1.6 times
# the delay for the area, so hold repair at the top takes the RVT hold
# cells in place of the RVT buffers (run r21: 4.88%). Only hold repair:
# with them free for every repair (run r21), slew and load repair put
# HB1xp67 cells on long nets, eight pins came to 331 to 418 ps against 320
# at sign-off, and the top's scan outputs missed setup in mode shift by
# 180 ps behind four of them.
proc hold_cells_on {} {
  set_dont_use [get_lib_cells BUF*_ASAP7_75t_R]
  unset_dont_use HB*xp67_ASAP7_75t_R
}
proc hold_cells_off {} {
  unset_dont_use BUF*_ASAP7_75t_R
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}

# Die ports. The top's constraints count its ports from the mean clock
# arrival at the top's own registers, as its sign-off does, where the
# unit's neighbours see the mean over the registers of every level, as
# flat timing counts it. In run r23 the top's registers came 14.6 ps (SS)
# and 21.6 ps (FF) after that mean, and flat hold missed by 11.4 ps at 457
# die inputs that the top's own timing held by 10 ps and more. Once the
# tree stands, the flow therefore counts the die inputs' hold and the die
# outputs' setup from the earlier of the two means, at the worse corner:
# it reads the constraints again with those budgets moved by the
# difference. A partition's registers count at its clock pin's arrival
# here plus their mean arrival behind an ideal edge at the pin, which its
# views write for each corner.
proc unit_reference_shift {} {
  global results level
  set block [ord::get_db_block]
  set corners [expr {[info exists ::fast_corner] && $::fast_corner ? {slow fast} : {slow}}]
  set top_registers [llength [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]]
  set shift 0.0
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set top_mean [mean_clock_arrival clk $corner]
    set registers $top_registers
    set sum [expr {$top_mean * $top_registers}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set partition [$master getName]
      set view_clock(registers) ""
      set view_clock(mean) ""
      source [file dirname $results]/$partition/${partition}_${corner}_clock.tcl
      set pin [get_pins [$inst getName]/clk]
      with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "unit_reference_shift: no rising clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + (($early + $late) / 2.0 + $view_clock(mean)) * $view_clock(registers)}]
      incr registers $view_clock(registers)
    }
    set difference [expr {$sum / $registers - $top_mean}]
    puts [format "figure %s unit mean clock arrival at %s %.1f ps over %d registers, the top's %.1f ps over %d, difference %.1f ps" \
      $level $corner [expr {$sum / $registers}] $registers $top_mean $top_registers $difference]
    set shift [expr {min($shift, $difference)}]
  }
  return $shift
}

# The delay of a set_input_delay or set_output_delay call moved by shift,
# where the call carries the flag given (-min or -max)
proc shifted_budget {words flag shift} {
  if {$flag ni $words} {
    return $words
  }
  set out {}
  set value_follows 0
  set moved 0
  foreach word $words {
    if {$value_follows} {
      set value_follows 0
    } elseif {$word in {-clock -reference_pin}} {
      set value_follows 1
    } elseif {!$moved && [string is double -strict $word]} {
      set word [expr {$word + $shift}]
      set moved 1
    }
    lappend out $word
  }
  if {!$moved} {
    error "shifted_budget: no delay in: $words"
  }
  return $out
}

# Measured on this session's parasitics, or as the last measuring stage
# wrote it
proc level_constraints {measure} {
  global results level
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  if {$measure} {
    set ::unit_reference_shift [unit_reference_shift]
    # Only the clock stage writes the figure down; the later stages start
    # from it and measure again in their own session alone. Run r30's
    # route stage started from the figure that r29's stopped tap ECO had
    # left (11.2 ps against the clock stage's 3.6) and ended 248.5 ps short
    # of setup where r28's, the same layout, met it.
    if {[info exists ::clock_stage]} {
      set channel [open $results/unit_reference.tcl w]
      puts $channel [format "set ::unit_reference_shift %.1f" $::unit_reference_shift]
      close $channel
    }
  } else {
    source $results/unit_reference.tcl
  }
  puts [format "figure %s die inputs' hold and die outputs' setup counted %.1f ps before the top's mean clock arrival" \
    $level [expr {-$::unit_reference_shift}]]
  if {$::unit_reference_shift < 0} {
    read_shifted_constraints
  }
}

# The constraints read again with the die inputs' hold and the die
# outputs' setup counted unit_reference_shift earlier
proc read_shifted_constraints {} {
  rename ::set_input_delay ::set_input_delay_of_constraints
  rename ::set_output_delay ::set_output_delay_of_constraints
  proc ::set_input_delay {args} {
    ::set_input_delay_of_constraints {*}[shifted_budget $args -min $::unit_reference_shift]
  }
  proc ::set_output_delay {args} {
    ::set_output_delay_of_constraints {*}[shifted_budget $args -max [expr {-$::unit_reference_shift}]]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::set_input_delay_of_constraints ::set_input_delay
  rename ::set_output_delay_of_constraints ::set_output_delay
  set_propagated_clock [all_clocks]
  if {$failed} {
    error $message
  }
}
