===========================
Run record: mutant survivors
===========================

Runs
====

The function checks of both levels drew 50 mutants each (30 over all
modules, 20 in control logic). The CI trial at commit c9fd9b6 left four
survivors at each level. Two got better tests, and both levels then passed
their bars, as listed in the following table.

=========  =========================  ================  ================
Level      Survivors at c9fd9b6       All (caught)      Control (caught)
=========  =========================  ================  ================
srs_tile   15, 27, 92, 109            28 of 30          19 of 20
srs_chest  0, 94, 99, 109             29 of 30          18 of 20
=========  =========================  ================  ================

New tests
=========

Tile 92 (``search_last_2`` no longer masked by an update pass): the
datapath runs now follow every update pass with a best strobe and a tap
write, and the gain read-out must show the correlation of the last
candidate searched. The mutant fails ``datapath`` and ``gaps``.

Top 109 (the fill's ``dropping`` register never set): the framing run now
sends a missing-tlast port whose dropped tail is a whole port with tlast on
its beat 511. It must be dropped and take no sequence number. The mutant
fails ``framing``.

Survivors left
==============

No input that the specification allows shows these at the ports, so each
stays a survivor with its reason. They are recorded here, because the
mutants check has no per-mutant item that a pending row could name.

============  =====================================================================
Mutant        Reason
============  =====================================================================
tile 15       the saturation value of the lane magnitude is unreachable: over 64
              samples the correlation stays within +-16,384 after narrowing
tile 27, 109  the residual register of lane 1 loads in every cycle, which changes
              ``wr_data`` only while ``wr_valid`` is low, where the interface
              does not define it
top 0         the header flag in the packer's last-beat logic matters only at
              gain beat 95, where a header never arrives
top 94        a lane's ``valid_1`` stuck high shows only with idle cycles inside a
              pass, which the sequencer never produces (the tile bench's
              ``gaps`` run covers the tile alone)
top 99        the basis phase moving in idle cycles is cleared by the first sample
              of every pass, and the tiles ignore the basis when not valid
============  =====================================================================

A check that ``wr_data`` holds while ``wr_valid`` is low would catch tile 27
and 109 once the interface specification defines that behaviour.

After the fanout changes
========================

The function checks were run again after the fanout changes in the RTL
(tile port copies, registered reset tree) and the three-product
multiply-accumulate unit. The draw moved with the edited lines. The
survivors and their reasons are given in the following table.

=========  ==================  ================  ================
Level      Survivors           All (caught)      Control (caught)
=========  ==================  ================  ================
srs_tile   15, 26, 109         28 of 30          19 of 20
srs_chest  0, 27, 94, 99       28 of 30          18 of 20
=========  ==================  ================  ================

Tile 26 is lane 1's ``residual_load_4`` stuck at 1, the same register load
as tile 27 above, with the same reason. Top 27 holds bit 54 of the first
real product's carry-save sum in ``srs_cmac`` at 1. The top bench does not
show it, and whether any operand that the solver produces can show it was
not proved. The unit bench ``tb/srs_cmac_tb.sv`` (``scripts/cmac_unit.sh``),
which compares every accumulator value with exact complex arithmetic over
random and extreme operands, fails on it.
