# =============================================================================
# eco_cones.tcl    Next-state logic copied beside far register clones
# =============================================================================
#
# The scan stitch stage clones registers by where their loads lie
# (flow/common/clone.tcl). A clone shares its original's D net, so its
# next-state logic stays where the original is. On sign-off 6's route the
# record handshake's rec_valid clone sat in the north band beside the
# solver, 250 um from its D logic in the south band, and that logic reads
# the solver's rec_ready: the path crossed the die twice in one cycle and
# read -216.2 ps at SS (runs/top_signoff.rst, "Sign-off 6").
#
# For each register clone whose D logic lies further than a given distance,
# this copies the combinational cone of its D net back to registers and
# ports, when the cone is small, places the copies at the clone and moves
# the clone's D pin to the copy. The clone's function is unchanged: every
# copy reads the same nets as its original, so the D function is the same
# Boolean function of the same registers. Each register input of the cone
# then crosses the die at most once in the cycle. The wire buffers that
# only fed the clone's old D pin are removed.

# Uses is_storage and inst_centre from flow/common/scan.tcl and
# clone_is_buffer from flow/common/clone.tcl.

proc cone_is_plain_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# Driving iterm of a net, or "" for a port or an undriven net
proc cone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source net of a net through plain buffers: the net that a logic cell,
# a register or a port drives
proc cone_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [cone_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![cone_is_plain_buffer [[$inst getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "eco_cones: buffer chain deeper than 64 from [$net getName]"
}

# Combinational cells of the cone of a source net, back to registers and
# ports, through plain buffers; "" when it holds more than limit cells
proc cone_cells {net limit} {
  set cells [dict create]
  set queue [list [cone_source_net $net]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [cone_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    if {[dict exists $cells [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    if {[dict size $cells] > $limit} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [cone_source_net [$iterm getNet]]
      }
    }
  }
  return [dict values $cells]
}

proc cone_distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Removes the plain buffers that drive nothing any more, back from a net
proc cone_remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [cone_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![cone_is_plain_buffer [[$inst getMaster] getName]]} break
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Register clones whose D pin misses setup by more than slack_limit ps
proc cone_failing_clones {slack_limit} {
  set clones [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $slack_limit \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {_clone_[0-9]+$} [$inst getName]]} continue
    if {![is_storage [[$inst getMaster] getName]]} continue
    dict set clones [$inst getName] $inst
  }
  return [dict values $clones]
}

# Copies the cones of far register clones that miss setup by more than
# slack_limit ps. Returns the number of clones served; prints one line for
# each clone looked at.
proc eco_localize_clone_cones {slack_limit min_distance cone_limit} {
  set served 0
  set copies 0
  set removed 0
  set block [ord::get_db_block]
  set clones [cone_failing_clones $slack_limit]
  puts "eco_cones: [llength $clones] register clones miss setup by more than [expr {-$slack_limit}] ps"
  foreach clone [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clones] {
    set d_pin [$clone findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} continue
    set old_net [$d_pin getNet]
    set source [cone_source_net $old_net]
    set driver [cone_driver $source]
    if {$driver eq ""} continue
    set logic [$driver getInst]
    if {[[$logic getMaster] isSequential]} continue
    set distance [cone_distance $clone $logic]
    if {$distance <= $min_distance} continue
    set cells [cone_cells $source $cone_limit]
    if {![llength $cells]} {
      puts [format "eco_cones: %s, D logic %.1f um away, cone over %d cells, left" \
              [$clone getName] $distance $cone_limit]
      continue
    }
    # One copy of each cell, beside the clone; nets of the copies' outputs
    lassign [$clone getLocation] x y
    set copy_of [dict create]
    set net_of [dict create]
    set tag "[$clone getName]_cone"
    set index 0
    foreach cell $cells {
      set name "${tag}_$index"
      set new [odb::dbInst_create $block [$cell getMaster] $name]
      if {$new eq "NULL"} {
        error "eco_cones: could not create $name"
      }
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      foreach supply {VDD VSS} {
        set pin [$new findITerm $supply]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
          $pin connect [$block findNet $supply]
        }
      }
      dict set copy_of [$cell getName] $new
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set out [odb::dbNet_create $block "${name}_out"]
          if {$out eq "NULL"} {
            error "eco_cones: could not create net ${name}_out"
          }
          dict set net_of [[$iterm getNet] getName] $out
          [$new findITerm [[$iterm getMTerm] getName]] connect $out
        }
      }
      incr index
    }
    # Inputs: a copy's output where the cone's cell drove the source net,
    # else the source net itself, ahead of its wire buffers
    foreach cell $cells {
      set new [dict get $copy_of [$cell getName]]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set in [cone_source_net [$iterm getNet]]
        if {[dict exists $net_of [$in getName]]} {
          set in [dict get $net_of [$in getName]]
        }
        [$new findITerm [[$iterm getMTerm] getName]] connect $in
      }
    }
    $d_pin disconnect
    $d_pin connect [dict get $net_of [$source getName]]
    set dead [cone_remove_dead_buffers $old_net]
    puts [format "eco_cones: %s, D logic %s %.1f um away, %d cells copied beside it, %d wire buffers removed" \
            [$clone getName] [$logic getName] $distance [llength $cells] $dead]
    incr served
    incr copies [llength $cells]
    incr removed $dead
  }
  puts "eco_cones: $served clones served, $copies cells copied, $removed buffers removed"
  return $served
}

# The copies' nets are new and the nets that gained or lost a pin keep the
# route's extracted parasitics, which lack the new wire: on sign-off 6's
# route rec_valid's output net read 8.5 fF, its pins in the south band,
# through the setup repair, and 59.8 fF once the hold repair estimated it
# again (runs/top_route.rst, "Third ECO round"). So each net whose pins
# changed since the snapshot is renamed (_eco appended), every net is
# estimated from placement, and the route's parasitics are read again:
# they annotate every net but the renamed ones, which keep the estimate.
# Returns the number of nets renamed.
proc eco_reannotate_changed_nets {pins_before spef} {
  set block [ord::get_db_block]
  set pins_after [net_pins]
  set renamed 0
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name]} continue
    if {[dict get $pins_before $name] eq $pins}  continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_cones: net $name is not in the database"
    }
    set new "${name}_eco"
    if {[$block findNet $new] ne "NULL"} {
      error "eco_cones: net $new exists already"
    }
    $net rename $new
    puts "eco_cones: net $name renamed $new"
    incr renamed
  }
  estimate_parasitics -placement
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  puts "eco_cones: $renamed changed nets renamed and estimated from placement, the others read again from $spef"
  return $renamed
}
