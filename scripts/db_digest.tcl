# =============================================================================
# db_digest.tcl    Digest of a database's cells, places and nets
# =============================================================================

# Run in openroad with DATABASE set. Prints one line for each kind of
# content, with its count and the SHA-256 of its sorted text, so that two
# runs of a stage can be compared without comparing database bytes, which
# hold no timestamps but do hold object ids.

package require sha256

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "db_digest: DATABASE is not set or does not exist"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc wire_figures {wire} {
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set count 0
  set length 0
  set corners 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      incr count
      if {![$box isVia]} {
        incr length [expr {max([$box getDX], [$box getDY])}]
      }
      incr corners [expr {[$box xMin] + 2 * [$box yMin] + 3 * [$box xMax] + 5 * [$box yMax]}]
    }
  }
  return "$count $length $corners"
}

set cells {}
foreach inst [$block getInsts] {
  lappend cells [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
                   {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set nets {}
set wires {}
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend nets "[$net getName] [lsort $pins]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # dbWire getLength returns a uint64 that the Tcl binding gives as a
    # pointer's text, which differs on every read (and getBBox an
    # optional it cannot read), so a wire is its shape count, the length
    # of its segments and a weighted sum of its shapes' corners
    lappend wires "[$net getName] [wire_figures $wire]"
  }
}

if {![llength $cells]} {
  error "db_digest: $::env(DATABASE) holds no cells"
}
foreach {kind lines} [list cells $cells nets $nets wires $wires] {
  puts [format "DIGEST %-6s %7d %s" $kind [llength $lines] [sha2::sha256 -hex [join [lsort $lines] \n]]]
}
