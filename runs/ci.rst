=====================
Run record: CI trial
=====================

Run
===

``scripts/ci.sh`` ran on a fresh clone of commit c9fd9b6 in another
folder, with an empty HOME and a build folder of its own, as CI runs it.
It took 10 minutes of wall time (47 minutes of CPU).

Result
======

Five of six items passed: the model self-test (41 passed), the tile flow
through placement with the floorplan and scan check, the tile's early
sign-off, and the function checks of both levels (lock, design, bench and
mutants; the top's mutants took 602 seconds). The top's early sign-off
failed on ``sdc``:

::

    fail driver/func: clk_cfg, clk_core, rst_cfg_n and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail driver/shift: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 174 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/shift: cfg_ack, cfg_rdata[0], cfg_rdata[10] and 97 more: no [[timing.port]] gives load_ff (the SDC has 5)

The locked port entries hold in ``func`` only and name the stream and
register ports. The top's configuration now gives the driver and load of
the clocks, resets and test ports, and of every port in ``shift``. The
early run on the same netlist then gave SIGNOFF PARTIAL with sdc 21 of 21.

Second trial
============

``.ci/run`` ran on a fresh clone of commit 7de7f0f with an empty HOME, and
passed in 9 minutes 48 seconds: ``7 passed, 0 failed``, with the top
floorplan check added and both levels' mutants passing (the top's took 586
seconds).

Third trial
===========

``.ci/run`` ran on a fresh clone of commit 8df1768 with an empty HOME, and
passed in 10 minutes 34 seconds: ``8 passed, 0 failed``. Coverage now runs
on both levels (tile 7 of 7, top 3 of 3), the top bench has 12 runs, and
the multiply-accumulate unit bench passes and fails on its planted fault.
The top's mutants took 632 seconds of the run.

Fourth trial
============

The same command on a fresh clone of commit d15ab17, which adds the top's
back-end record and pending rows, passed in 10 minutes 40 seconds:
``8 passed, 0 failed``.

Fifth trial
===========

The same command on a fresh clone of commit 676bdf5 (the top's routed
back end, crossing entries and the trial stages), run while the top's
sign-off run and own checks used most of the machine, passed in
10 minutes 39 seconds: ``8 passed, 0 failed``.

Sixth trial
===========

The same command on a fresh clone of commit ef4599c, which adds the top's
sign-off record, pending rows and the scan input hold of the
``[[inserted]]`` entry, passed in 10 minutes 19 seconds: ``8 passed,
0 failed``. The commits after it change only records and the review
table.

Seventh trial
=============

The same command on a fresh clone of commit e634021, which records the
top's run 5 and its second sign-off run, passed in 9 minutes 51 seconds
while the next top run used part of the machine: ``8 passed, 0 failed``.

Eighth trial
============

The same command on a fresh clone of commit f596fa4, the last of the
records of runs 5 and 6, passed in 10 minutes 25 seconds: ``8 passed,
0 failed``. The commit after it adds only this record.

Ninth trial
===========

The same command on a fresh clone of commit bb582e6, which puts the ECO
stage into the top's final chain and records its findings, passed in
10 minutes 11 seconds while the whole ``make signoff`` ran on the same
machine: ``8 passed, 0 failed``. No file that the command reads changed
after it (the later commits are records, the README and
``signoff/pending``).

Tenth trial
===========

The same command on a fresh clone of commit aa11424, on a machine that
had replaced the earlier one (the build folder was gone, and a full
rebuild ran beside the trial), passed in 10 minutes 58 seconds: ``8
passed, 0 failed``.

Eleventh trial
==============

The same command on a fresh clone of commit 6883bfd, after the flow
changes of that session (the tile's views, the ECO snapshots' file, the
trial second ECO round), passed in 11 minutes 47 seconds while the top's
ECO stage ran on the same machine: ``8 passed, 0 failed``. The commits
after it change only records and the README.

Twelfth trial
=============

The same command on a fresh clone of commit 6765661, the last records of
that session but one, passed in 12 minutes 10 seconds while the top's
ECO stage ran: ``8 passed, 0 failed``. The later commits change only the
README and records.

Thirteenth trial
================

The same command on a fresh clone of commit 07ab003, the first landing of
the new RTL (multiply-accumulate stage, fill stage, registered record gate
enable) and of the own clock trunk, passed in 11 minutes 15 seconds while
the top's sign-off ran on the same machine: ``8 passed, 0 failed``, with
the top's bench 16 of 16 and its mutants passing. The commits after it
change records, documents, the pending list and the clone check's
planted faults, which CI does not run.

Fourteenth trial
================

The same command on a fresh clone of commit 6292138, the session's last
change but this record, passed in 10 minutes 55 seconds: ``8 passed, 0
failed``.

Fifteenth trial
===============

The same command on a fresh clone of commit e273681 (fitted estimates in
the top's stages, the ECO stage's clock balance and route modes) passed in
10 minutes 41 seconds while the top's global route stage ran on the same
machine: ``8 passed, 0 failed``. The commits after it set the top's stages
before the detailed route back to commit 9527022's content, which CI runs
only through the floorplan check and top synthesis; a trial on the
landing commit follows in its own section.

Sixteenth trial
===============

The same command on a fresh clone of commit 05e9f65, with the top's stages
before the detailed route at commit 9527022's content again, passed in
19 minutes 24 seconds while the top's ECO stage routed on fourteen threads
on the same machine: ``8 passed, 0 failed``.

Seventeenth trial
=================

The same command on a fresh clone of commit dece413, with sign-off 5's
pending list and records, passed in 10 minutes 22 seconds while the top's
sign-off ran on the same machine: ``8 passed, 0 failed``. The commits
after it add records and the renewed figures of ``runs/signoff.csv``,
which CI does not run.

Eighteenth trial
================

The same command on a fresh clone of commit e76349a, with the second ECO
round in the top's chain and sign-off 6's pending list, passed in 10
minutes 35 seconds while the top's sign-off ran on the same machine:
``8 passed, 0 failed``. The commits after it add records, which CI does
not run.

Nineteenth trial
================

The same command on a fresh clone of commit 7dedf0f, with the third ECO
round in the top's chain, ``make signoff`` in two lanes and run 10's
pending list, passed in 12 minutes 4 seconds while the own checks and the
top's record run of sign-off 7 ran on the same machine: ``8 passed, 0
failed``. The commits after it add records, which CI does not run.

Twentieth trial
===============

The same command on a fresh clone of commit 2bdb84b, with the clone
check's copied-logic rule and its planted fault, passed in 12 minutes 12
seconds: ``8 passed, 0 failed``. The commit after it adds this record.

Twenty-first trial
==================

The same command on a fresh clone of commit 5c9359b, with the fourth ECO
round and route cleanup stages outside the default chain, ``make
release`` and ``scripts/release_figures.py``, passed in 12 minutes 45
seconds with an empty HOME: ``8 passed, 0 failed``. The commits after it
change only the README and records, which CI does not run.

Twenty-second trial
===================

The same command on a fresh clone of commit 71fc975, with the fifth ECO
round's two stages, the threshold voltage swap stage and the clone
check's new cloned-gate fault, passed in 13 minutes 56 seconds with an
empty HOME, beside the final stage and the record run of run 12 on the
same machine: ``8 passed, 0 failed``. The commits after it change only
the README, records and the pending list, which CI does not run.

Twenty-third trial
==================

The same command on a fresh clone of commit d676c30, with the sixth ECO
round's stages (``10_eco_7``, ``10_eco_8`` through ``10_eco_6.tcl``,
``10_eco_9``), the threshold voltage steps in ``eco_vt.tcl`` and the
mended ``scripts/db_digest.tcl``, passed in 16 minutes 23 seconds with
an empty HOME, beside ``10_eco_9``'s detailed route on fourteen threads:
``8 passed, 0 failed``. The commits after it change only the README,
records and the pending list, which CI does not run.

Twenty-fourth trial
===================

The same command on a fresh clone of commit 7086f8b, with the seventh
ECO round's stages (``10_eco_10``, ``10_eco_11`` through
``10_eco_6.tcl``) and ``make top-eco-8``, passed in 13 minutes 3 seconds
with an empty HOME, beside ``10_eco_10``'s detailed route on fourteen
threads: ``8 passed, 0 failed``. The commits after it change only the
README, records and the review table, which CI does not run.

Twenty-fifth trial
==================

The same command on a fresh clone of commit 4c02ab8, with the final
stage's default on run 15 (``TOP_ROUTED ?= 10_eco_11``) and the top's
pending slew row removed, passed in 9 minutes 6 seconds with an empty
HOME, nothing else running: ``8 passed, 0 failed``. The commits after it
change only records.

Twenty-sixth trial
==================

The same command on a fresh clone of commit feff11e, on a replaced
machine beside the top's placement, with an empty HOME, failed after 11
minutes 5 seconds on the top's early sign-off run (``chest_early``):
``sdc`` read ``derate/func: srs_tile -late: under 5% (depth-based derates
need timing.depth_derates)``, and the same in ``shift``. The top's
constraints had just given the srs_tile cell a late derate of 1.00, since
its views carry the tile's own; the sign-off configuration names the
reason from the next commit on (``timing.depth_derates``), and an early
run on a placed top then passed ``sdc``. The other seven checks passed.

Twenty-seventh trial
====================

The same command on a fresh clone of commit c9425c1, with an empty HOME,
beside run 16's new route on fourteen threads and the views comparisons,
passed in 18 minutes 24 seconds: ``8 passed, 0 failed``. The commits
after it change the comparison's scripts (``scripts/liberty_ports.py``,
``scripts/liberty_ports_ref.tcl``), records, the README, the datasheet
and the pending list, none of which CI runs.

Twenty-eighth trial
===================

The same command on a fresh clone of commit 0bb73b6, with an empty HOME,
passed in 15 minutes 10 seconds: ``8 passed, 0 failed``.

Twenty-ninth trial
==================

The same command on a fresh clone of commit a135b02 (sign-off 9's
records), with an empty HOME, passed in 10 minutes 37 seconds: ``8
passed, 0 failed``. The commits after it change records only.

Thirtieth trial
===============

The same command on a fresh clone of commit df0746c, with an empty HOME,
passed in 10 minutes 53 seconds: ``8 passed, 0 failed``. The commit
after it records this trial.
