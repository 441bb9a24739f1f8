# =============================================================================
# eco_names.tcl    Escaped names of cloned gates, for the parasitics reader
# =============================================================================
#
# A gate that the clock tree builder cloned is named clone_N_ before a
# hierarchical name whose dividers are not escaped, and so is its clock net
# (clone_1_u_sequencer/u_record_gate/u_icg, clonenet_1_u_sequencer/
# record_clk). The parasitics reader splits such a name at its first
# divider, finds no instance clone_1_u_sequencer, and leaves the nets
# without parasitics (STA-1648 and STA-1650 on run 5's routed top), so a
# repair would not see the cloned gate's enable wire. The dividers are
# escaped, as in the builder's own clock net names; the netlist writer
# gives the same names as before.
proc escape_clone_names {} {
  set renamed 0
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {^clone(net)?_[0-9]+_} $name]} continue
    if {[string first "/" $name] < 0 || [string first "\\/" $name] >= 0} continue
    $object rename [string map {/ \\/} $name]
    puts "eco: $name renamed [$object getName]"
    incr renamed
  }
  return $renamed
}

# The clock tree stage names some buffers and their output nets alike
# (trunk, tap and lead buffers, and the inserted balance buffers). A
# Verilog netlist cannot hold both (Yosys stops on the second declaration),
# and in parasitics a node such as u_tile_0_clock:15 then reads as a pin of
# the instance, so the net's parasitics are dropped (STA-1652): the ECO
# stage's first extraction of run 7 timed every trunk net without wire.
# Such nets take a suffix.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "separate_net_names: cannot rename net $name, ${name}_net exists"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "eco: $renamed nets renamed apart from their instances"
  return $renamed
}
