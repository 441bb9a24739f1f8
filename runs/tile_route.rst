=============================================
Run record: tile clock tree, route and sign-off
=============================================

Runs
====

The placed tile of run ``tile-place`` (without register cloning, which
came later) was taken through the clock tree, global and detailed routing
and the final stage on eight threads, by ``flow/srs_tile/8_cts.tcl`` to
``11_final.tcl``, and then through the whole sign-off run
``signoff run signoff/srs_tile.toml``. The stages took 2, 9, 20 and 1
minutes. The stage scripts were committed in 707516a, as they stood after
the run, and a second routing pass was in progress when this record was
written.

Results
=======

The routed tile's timing is given in the following table (final stage,
extracted parasitics, propagated clocks).

========  =========  =========  ========  ========  ===========
Corner    Setup WNS  Setup TNS  Hold WNS  Hold TNS  Latency
========  =========  =========  ========  ========  ===========
slow      -5.8 ps    -28.5 ps   +13.9 ps  0         248.5 ps
fast      +327.0 ps  0          +7.2 ps   0         140.7 ps
========  =========  =========  ========  ========  ===========

The whole sign-off run gave SIGNOFF FAIL with 24 checks passed, among them
equiv, rtl, gatesim, crossings, structure, electrical, clocks, sdc,
routing, lvs, drc (11,142 markers in 13 rules that stock blocks also
break, not judged), ir and power (12.2 mW). Three failed:

::

    FAIL  slack        fail setup/func/SS: -0.005786 ns (at least 0), antenna[3].u_regs/gain[19]$_DFF_P_/QN to lane[1].u_lane/high_qq_2[17]$_DFF_P_/D; 7 of 7233 endpoints miss, by 0.02851 ns in all
    FAIL  coverage     fail branches: 87.5 % (at least 90), 28 of 32 covered; not rtl/srs_lane.sv:296 (cond_else), rtl/srs_lane.sv:299 (cond_else), rtl/srs_lane.sv:317 (cond_else), rtl/srs_lane.sv:320 (cond_else)
    ERROR record       error run: runs/signoff.csv has no row for srs_tile: run once with --record, and commit it

Diagnosis
=========

The setup miss is the lane's operand select path again: the gain register
and the select reach the first multiply stage through a wide fanout, the
same cause that cloning removes at placement. The coverage miss is the
saturation arm of the lane magnitude, which 16-bit samples cannot reach.
Each stands in ``signoff/pending``.

Second routing
==============

The placement was then rebuilt with register cloning and routed again.
The flow's final report gives setup -5.4 ps (TNS -16.1 ps) at the slow
corner and hold +7.8 ps at the fast one. The fanout check on that routed
tile still finds 21 of 4,161 registers over 16 leaf sinks, worst 35 on the
clones of the lane operand select, because the clock tree and repair
regrow their loads. The whole sign-off run was not repeated on it.

Third routing
=============

The fanout changes in the RTL (commit 8bf6ed4) give the tile one port copy
of the basis and of ``update_mode`` per lane, and move the slot select of
the sample and the gain ahead of the lane's input register. The worst path
of the first two routings started at an antenna's gain register, whose
gated clock arrives about 36 ps after the lane registers, and ran through
the select into the product stage. It now starts at a lane register on the
free clock. The repair after the tree also keeps 10 ps of setup margin
(commit f640b9a). The whole flow was run again from synthesis with
``make tile-final tile-views`` on eight threads in 37 minutes, 27 of them in
detailed routing. The stages are compared in the following table.

============  =========  =========  =========  ============  ==========
Stage         Setup SS   Hold SS    Hold FF    Cells         Markers
============  =========  =========  =========  ============  ==========
7_dpl         +0.7 ps    +32.5 ps   --         --            --
9_grt         +10.9 ps   +16.6 ps   +10.0 ps   31,149        --
final         +27.9 ps   +15.8 ps   +7.8 ps    31,149        0
============  =========  =========  =========  ============  ==========

The final stage reads 226.8 ps of clock latency at SS and 139.3 ps at FF,
a clock pin slew of 28.0 ps, 17.3% SLVT cells and 65.8% utilization of
6,673.7 um2 (die 66.096 x 105.840 um). Global routing had no overflow. The
fanout check on the final database passes, with 0 of 4,188 registers over
16 leaf sinks (worst 16) and every input port at 10 or fewer::

    PASS  registers      4188 outputs judged, worst 16, 0 over 16 (0 of them only by an SI load)
    PASS  ports          190 outputs judged, worst 10, 0 over 16 (0 of them only by an SI load)

The whole sign-off run ``signoff run signoff/srs_tile.toml --record`` on
this tile gave SIGNOFF OPEN, with 25 checks passed and only ``rtl`` open.
Its figures are in ``runs/signoff.csv``::

    SIGNOFF OPEN srs_tile (not signed off): 25 passed; open: rtl

Setup slack is +27.9 ps at SS and hold +7.8 ps at FF, 12.2 mW. The
``rtl`` check proves 4,262 of 4,294 registers' next states equal to the
RTL, yet its random runs read 179 differences, the five that it shows in
cycle 0 at ``square_high_i_6``, a register whose next state it proved
equal. That register is fed by the clone of ``sign_i_5``, so the runs
appear to start a register clone apart from its original, while the
check's help says that cloned registers are handled. The item stands in
``signoff/pending`` as a tool row. ``scripts/check_clones.tcl`` stands in
for it: each of the 531 clones has its original's master family, D root
and clock root, and the check fails on a clone whose D was moved in
memory.
