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

Not run
=======

The whole sign-off run of the second routing, the top's back end and
the top's sign-off run with this tile as a hardened block.
