# =============================================================================
# rules_padding.tcl  One site of padding beside pin-dense cells
# =============================================================================

# Pin-dense masters
set pin_dense {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend pin_dense [$master getName]
    }
  }
}

if {$pin_dense eq {}} {
  error "rules_padding: no master with five or more signal pins in the loaded libraries"
}

# The padding lives in the placer, not in the database, so this file is
# sourced again in every session that places or legalizes cells.
set_placement_padding -masters $pin_dense -left 1 -right 1
puts "rules_padding: [llength $pin_dense] masters padded by one site: [lsort $pin_dense]"

# Abutting clock buffers left the router a stub on Metal2 and Metal3 from
# one buffer's output to the next one's input. Where the settings give
# clock_buffer_padding, the tree's buffers keep that many sites apart.
if {[info exists clock_buffer_padding]} {
  set clock_buffers [get_cells -quiet clkbuf_*]
  if {[llength $clock_buffers]} {
    set_placement_padding -instances $clock_buffers -left $clock_buffer_padding -right $clock_buffer_padding
    puts "rules_padding: [llength $clock_buffers] clock buffers padded by $clock_buffer_padding sites"
  }
}
