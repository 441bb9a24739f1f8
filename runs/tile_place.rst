=============================
Run record: tile placement
=============================

Runs
====

The tile was synthesized by ORFS with the project's settings and taken
through the project's stages 2 to 7 (floorplan, power grid, scan swap,
global placement, scan stitch, repair and detailed placement) with four
threads. A clean rebuild takes about 5.5 minutes.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Synthesized cells           26,719 (3,599 flops, 47 clock gates)
Cell area                   3,560.6 um2, scan swap growth 262 um2
Vt share                    LVT 17.6%, RVT 59.0%, SLVT 23.4% (limit 32%)
Die                         65.664 um x 105.840 um, aspect 1.612
Starting utilization        57.7%
Placed cells, utilization   29,495, 60.5%
Scan                        4 chains of 899, 900, 900 and 900 flops
Taps                        1,154, farthest cell 24.95 um from a tap
==========================  ==============================================

Timing
======

The first placement missed 904 ps by 60 ps. All 97 failing paths ran from
the lane operand select (``gain_select_1`` and ``two_slots.gain_slot_1``)
into the stage-2 product registers, 17 to 21 logic levels, because the
select register reached 33 sinks through one buffer. ``repair_timing
-setup`` after ``repair_design`` in stage 7 closed them, as listed in the
following table.

=============================================  ========  ========  ==========  =========
Stage 7                                        WNS (ps)  TNS (ps)  Endpoints   Hold (ps)
=============================================  ========  ========  ==========  =========
repair_design only                             -60.0     -2,513    97          +32.4
repair_design and repair_timing -setup         -4.5      -44.2     --          +32.4
=============================================  ========  ========  ==========  =========

The requirement of this milestone is placed timing within about 5% of the
period (-45 ps), which the second run meets. The select's fanout is also a
fanout-rule miss, handled by cloning (``cloning.rst``).

Checks
======

The floorplan and scan check (``scripts/check_floorplan.tcl``) passed on
utilization, aspect, pins, layers, supply, scan and taps. It was seen to
fail on a settings copy with the top routing layer at M7, on a database
with one pin moved, on the unstitched global-placement database and on a
missing database. The early sign-off run gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing.

Not run
=======

Clock tree, routing, fast-corner hold and the full sign-off run.
