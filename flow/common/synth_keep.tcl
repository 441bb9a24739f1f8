# =============================================================================
# synth_keep.tcl    Yosys step that keeps marked register clones apart
# =============================================================================

# The slang reader leaves the keep attribute on the register's wire alone, so
# synthesis would merge equal clones into one flop. Every flop that drives a
# kept wire is mapped to single-bit cells here and marked keep itself.
techmap -map +/techmap.v w:* a:keep %i {%ci1:+[Q]} c:* %i
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} c:* %i
