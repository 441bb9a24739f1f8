=====================================
Run record: register cloning by place
=====================================

Cause
=====

The fanout rule allows a broadcast or pipeline-stage register at most 16
leaf sinks, counted through buffers and inverters. The fanout check
(``scripts/check_fanout.tcl``) on the placed tile of run ``tile-place``
found 300 of 3,599 registers over the limit, the worst the lane operand
select ``lane[*].u_lane/gain_select_1[0]`` with 223 sinks. The RTL has
clones of that select, but synthesis merged them, because the slang reader
puts the keep attribute on the wire and not on the flop. The placed top had
395 of 7,016 registers over, the worst the solver's
``u_cmac/product_negate`` with 2,023.

Fix
===

Two changes, both in the flow:

1. A Yosys step run through ORFS's ``SYNTH_CANONICALIZE_TCL`` hook
   (``flow/common/synth_keep.tcl``) marks every flop behind a kept wire
   keep, so the RTL's clones survive.
2. ``clone_registers`` (``flow/common/clone.tcl``), called after global
   placement and before scan stitching, removes the buffer tree of each
   heavy register, splits its leaf sinks by location into groups of at most
   15 (one is left for the SI pin that stitching adds), and drives each
   extra group from a clone at the group's centroid. Inverted sinks keep
   their polarity through one inverter per group. Synchronizers are never
   cloned.

Results
=======

The runs were made in scratch build folders from the placed databases of
the same commit. The figures are given in the following table.

==========================  ============  ==========  ========  ========  ===================
Run                         Registers     Over 16     WNS (ps)  TNS (ps)  Cells
==========================  ============  ==========  ========  ========  ===================
tile, before                3,599         300         -4.5      -44.2     29,495
tile, keep step and clones  4,180         17          -8.0      -104.7    29,786 (+1.7%)
top, before                 7,016         395         +0.3      0         69,789
top, clones                 8,480         1           +15.9     0         69,591
==========================  ============  ==========  ========  ========  ===================

Cloning adds about 500 flops and 750 inverters to the tile and removes 899
buffer-tree cells. A comparison of every sink pin's driving register and
polarity before and after cloning agreed on the tile (59,469 pins) and the
top (118,354 pins) and failed on a planted fault. The scan shift simulation
passed on the cloned tile (4 chains of 1,045 flops).

What is left
============

The 17 tile registers left are all fed from the tile input ports
``update_mode`` (worst 33 sinks) and ``basis_i[3]`` (17). Each clone adds a
load to the port, and the port itself may carry only 16, so they need more
copies of those ports from the feeders. The top's one is the output of the
acknowledge synchronizer in the register port (75), which needs a register
after the synchronizer. Both stand in ``signoff/pending``. Clock tree,
routing and fast-corner hold were not run on the cloned databases.
