# =============================================================================
# eco_clock_leaf.tcl    A repeater on clock leaves whose far registers hang
#                       on a long wire
# =============================================================================
#
# On run 11's route the register clock pins over 55 ps at TT are the four
# write mask clones of four write ports (u_wport_2, 5, 6 and 7), 57 to 72 um
# from their leaf driver at the middle channel (y 136.5 to 138.1 um), with
# 42 to 67 um of M5 between them (runs/top_route.rst, "Fifth ECO round").
# The slew is the wire's: the fourth round sized the worst net's driver to
# 1.5 times its drive and moved its widest pin from 67.5 to 61.7 ps only.
# A buffer halfway between the driver and the far registers cuts the wire
# into two halves, each with about a quarter of the whole wire's RC term.
#
# Uses centroid and place_at from flow/common/clone.tcl and new_net from
# the same file.

# Clock nets with register clock pins over target ps at TT on the route's
# parasitics, from a session with the typical corner alone
# (flow/srs_chest/eco_clock_nets.tcl); returns a dict of net name to slew
proc eco_clock_leaf_listing {stage input spef target} {
  set listing [exec env ECO_INPUT=$input ECO_SPEF=$spef ECO_CLOCK_SLEW=$target \
                 openroad -no_init -no_splash -threads 4 -exit flow/srs_chest/eco_clock_nets.tcl 2>@ stderr]
  set nets [dict create]
  set listed 0
  foreach line [split $listing "\n"] {
    if {[regexp {^ECO_CLOCK_NET (\S+) ([0-9.]+)$} $line -> name slew]} {
      dict set nets $name $slew
    } elseif {[regexp {^eco_clock_nets: [0-9]+ register clock pins read} $line]} {
      set listed 1
    }
  }
  if {!$listed} {
    error "$stage: the clock net listing did not end: $listing"
  }
  puts "$stage: [dict size $nets] clock nets with register pins over $target ps at TT"
  return $nets
}

# Each listed net whose register clock pins lie more than reach um from its
# driver (Manhattan) gets a buffer of master_name halfway between the driver
# and those registers' centroid, driving them on a new clock net. Returns
# the number of buffers inserted; the caller legalizes them.
proc eco_split_clock_leaves {stage input spef target reach master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$stage: no master $master_name"
  }
  set limit [expr {$reach * $dbu}]
  set inserted 0
  dict for {name slew} [eco_clock_leaf_listing $stage $input $spef $target] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$stage: clock net $name is not in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "$stage: clock net $name has no cell driver, left"
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $iterm [[$iterm getInst] getName] $x $y]
      }
    }
    if {![llength $far]} {
      puts [format "$stage: clock net %s at %.1f ps has no register beyond %g um of its driver, left" \
              $name $slew $reach]
      continue
    }
    lassign [centroid $far] cx cy
    set point [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    set buffer_name "${name}_leaf_repeater"
    if {[$block findInst $buffer_name] ne "NULL"} {
      error "$stage: $buffer_name exists already"
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set output [new_net "${name}_far"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    place_at $buffer $point
    puts [format "$stage: clock net %s at %.1f ps, %d registers from %.1f um away on %s at (%.1f, %.1f) um" \
            $name $slew [llength $far] \
            [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] $buffer_name \
            [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    incr inserted
  }
  puts "$stage: $inserted clock leaf repeaters inserted"
  return $inserted
}
