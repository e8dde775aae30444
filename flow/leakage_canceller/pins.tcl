# Pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set core [$block getCoreArea]
set core_origin_x [expr {double([$core xMin]) / $units}]
set core_origin_y [expr {double([$core yMin]) / $units}]

# Track grid of each pin layer
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

# Bits of a bus in index order, single ports as they are
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $name $index]
  }
  return [lmap bit [lsort -integer -index 1 [lsort -index 0 $bits]] { lindex $bit 0 }]
}

# Tell whether a position lies on a supply strap of the layer, with room for a pin beside it
proc on_strap {layer position} {
  global grid core_origin_x core_origin_y
  if {![info exists grid($layer)]} { return 0 }
  dict with grid($layer) {
    set origin [expr {$layer eq "M6" ? $core_origin_y : $core_origin_x}]
    set relative [expr {fmod($position - $origin - $offset + 100.0 * $pitch, $pitch)}]
    set covered [expr {2.0 * $width + $spacing}]
  }
  return [expr {$relative > -0.15 && $relative < $covered + 0.15 || $relative > $pitch - 0.15}]
}

# Next free track of a layer at or beyond a position
proc next_track {layer position direction} {
  global track_offset track_pitch
  set index [expr {$direction > 0 ? ceil(($position - $track_offset($layer)) / $track_pitch($layer)) : floor(($position - $track_offset($layer)) / $track_pitch($layer))}]
  set track [expr {$track_offset($layer) + $index * $track_pitch($layer)}]
  while {[on_strap $layer $track]} {
    set track [expr {$track + $direction * $track_pitch($layer)}]
  }
  return $track
}

# Place a run of pins along an edge, the layers taking turns, and return where each went
proc place_run {names edge layers start pitch direction} {
  global die_width die_height
  set placed {}
  set position $start
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    set track [next_track $layer $position $direction]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list $die_width $track] }
      north { set location [list $track $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed [list $name $layer $track]
    set position [expr {$track + $direction * $pitch}]
    incr turn
  }
  return $placed
}

# West and east stream pins in the northern half, clear of the south macros
set stream_pitch 0.384
set prach_names [concat [port_bits s_prach_tvalid] [port_bits s_prach_tready] [port_bits s_prach_tlast] \
  [port_bits s_prach_tuser*] [port_bits s_prach_tdata*]]
set pusch_names [concat [port_bits s_pusch_tvalid] [port_bits s_pusch_tready] [port_bits s_pusch_tlast] \
  [port_bits s_pusch_tuser*] [port_bits s_pusch_tdata*]]
set prach_start [expr {$die_height * 0.5}]
set prach_pins [place_run $prach_names west {M4 M6} $prach_start $stream_pitch 1]
set pusch_start [expr {[lindex $prach_pins end 2] + 4 * $stream_pitch}]

# Close up the PUSCH pins on M4, which carries no straps, so that the run ends inside the core's rows
# At the PRACH pitch the 131 pins would reach past the die.
set pusch_end [expr {$die_height - 1.08 - 0.5}]
set pusch_pitch [expr {min($stream_pitch, floor(($pusch_end - $pusch_start) / ([llength $pusch_names] + 1) / $track_pitch(M4)) * $track_pitch(M4))}]
set pusch_pins [place_run $pusch_names west {M4} $pusch_start $pusch_pitch 1]
if {[lindex $pusch_pins end 2] > $pusch_end} {
  error "pins: the PUSCH run ends at [lindex $pusch_pins end 2] um, past $pusch_end um"
}
puts [format "pins: PUSCH pins at a %.3f um pitch from %.3f to %.3f um" $pusch_pitch $pusch_start [lindex $pusch_pins end 2]]

# Mirror every PRACH pin on the east edge at the same offset and layer
foreach pin $prach_pins {
  lassign $pin name layer track
  regsub {^s_prach_} $name m_clean_ mirror
  place_pin -pin_name $mirror -layer $layer -location [list $die_width $track] -force_to_die_boundary
}

# North pins, with clk at the centre, APB to the west and test and reset to the east
# The layers take turns, so each layer's pins stand twice the pitch apart. At 0.288 um the APB run reached
# over the bank macro west of the centre, and its wires crowded the one gcell row between that macro and the
# die edge.
set north_pitch 0.192
set centre [expr {$die_width / 2.0}]
set clock_track [next_track M7 $centre 1]
place_pin -pin_name clk -layer M7 -location [list $clock_track $die_height] -force_to_die_boundary
set apb_names [concat [port_bits pclk] [port_bits presetn] [port_bits psel] [port_bits penable] [port_bits pwrite] \
  [port_bits pready] [port_bits pslverr] [port_bits paddr*] [port_bits pwdata*] [port_bits prdata*]]
place_run $apb_names north {M5 M7} [expr {$clock_track - 4 * $north_pitch}] $north_pitch -1
set test_names [concat [port_bits rst_n] [port_bits scan_en] [port_bits test_mode] [port_bits scan_in*] [port_bits scan_out*]]
place_run $test_names north {M5 M7} [expr {$clock_track + 4 * $north_pitch}] $north_pitch 1

# Keep every north pin clear of the macros on the north core edge
set block [ord::get_db_block]
set edge_rows [expr {[[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] != [[$block getDieArea] yMax]} continue
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    if {[$macro yMax] < $edge_rows} continue
    if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
      error "pins: [$bterm getName] on the north edge lies over [$inst getName]"
    }
  }
}
