Release run 01: ``make signoff --release`` from a clean checkout
================================================================

A clean clone of commit ``2e6dc86``, placed beside the lock so that sign-off's ``lock`` check
compares, with ``build/`` a link to an empty folder, ran ``SIGNOFF_FLAGS=--release make signoff``
from 21:58:26 UTC. Flows were pinned at 8 threads (the ECO partition at 4, the top's second repair
round at 14). Until 22:24 the run was held to cores 0 to 7 while CI ran on the others, then given
all 15. The run did not reach a release. Both partitions passed with ``--release``, and the top
stopped in its second repair round.

=====================  ========  ========  ===========================================================
step                   start     wall      result
=====================  ========  ========  ===========================================================
partition_gds          21:58:26  62 min    PASS: synthesis to GDS, repair round, views
signoff_partition      23:00:57  26 min    SIGNOFF PASS pfe_sector, 29 passed, ``--release``
scan_partition         23:26:50  1 min     PASS
floorplan_partition    23:27:53  3 s       PASS
eco_partition_gds      23:00:57  83 min    PASS: ECO stage, repair round, views
signoff_eco_partition  00:23:44  29 min    SIGNOFF PASS pfe_sector_eco, 30 passed, ``--release``
top_gds                23:00:57  160 min   FAIL: the second repair round was killed (see below)
own_tests              01:40:48  1 min     PASS, 11 tests on the frozen tree and the ECO's copy
=====================  ========  ========  ===========================================================

The verdict lines::

    SIGNOFF PASS pfe_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_sector_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed ``lock`` and ``record``. The partition's figures equal the recorded ones (setup
+12.0 ps at SS, hold +10.0 ps at FF, 32,130 timed endpoints, power 86.2 mW, an estimate), and so
do the ECO partition's (setup +6.5 ps, hold +10.0 ps, 751 cells added, 1 removed, 16 resized,
5 moved and 1,325 nets rerouted by ``[frozen]``), so both were rebuilt exactly.

The top's first repair round
----------------------------

The top routed clean (``5_route``: 0 violations after five passes). Its first repair round found
the far flop ``u_egress_0.capture_valid`` again and gave it a clock buffer, and added or resized
33 cells. Detailed routing stopped at DRT-1231 on ``u_station_1.u_fifo.storage[6][57]`` as on
top run 08, and routed again after the recovery. This time the router ended with 129 markers that
twenty passes did not clear::

    [INFO DRT-0199]   Number of violations = 11372.
    [INFO DRT-0199]   Number of violations = 1254.
    [INFO DRT-0199]   Number of violations = 766.
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 129.
    ...
    Viol/Layer          M1     M2     M3     V4
    Metal Spacing       35     70      8      0
    Short                0      3      4      0

Most lie at the input pins of the clock tree's ``BUFx24_ASAP7_75t_L`` buffers (``clkbuf_0_*``,
``clkbuf_2_*``, ``delaybuf_*``), between the pin's via and the supply rail at the cell's lower
edge, on clock nets that the round did not change. The first routing attempt showed the same 129
after its second pass, before it stopped at DRT-1231. The round's script went on to fill, report
and GDS without a word. The 129 markers name 61 signal nets, 38 of them clock nets and 37 with a
non-default rule. Sign-off's ``routing`` check, which holds nets with a non-default rule to the
LEF's spacing, passed on the round's database as it was (``signoff run --only routing`` on a copy,
6 of 6 items, ``router_violations`` 0), so these markers would not have failed sign-off. We have
not found why the round's router sees markers on nets that the base route left clean.

The second round was killed at 01:40:48 by the kernel's out-of-memory killer (exit 137), in its
first routing pass at 17.8 GB. Two router checks of the whole die (``drt::check_drc``), run
beside it to inspect the first round's markers, had taken the rest of the memory; one of them grew
to 24.7 GB. The make signoff script then marked every later step as not run.

Router markers after the repair round
-------------------------------------

The repair round now ends its routing with a clean-up (``flow/lib/route_clean.tcl``). While the
router's report names markers, every signal net in them loses its wires and is routed again, up to
three passes, and a marker that stays fails the round (``FLW-0792``). A report whose markers name
no signal net fails it at once. On a database with no marker the step does nothing, so the
partition's and the ECO partition's rounds are unchanged.

The clean-up was tried on a copy of this run's first-round database, in a work area of its own,
at 4 threads, and again with the committed procedure at 10 threads. The 129 markers named 61
signal nets, and in both runs one pass routed them clean::

    [INFO FLW-0791] Pass 1: 129 router markers, 61 signal nets routed again.
    [INFO DRT-0199]   Number of violations = 303.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0790] No router markers left after pass 1.

Sign-off's ``routing`` check passed on the cleaned database too. This does not explain why the
round's router sees markers on nets that it did not change, and no top has yet been built with the
clean-up in its repair rounds. Since sign-off passed the database with the markers, the stop of
the release run came from the memory alone.

A second round with the clean-up was then started on that cleaned copy, with the committed round
script and the top's settings at 10 threads. It changed 8 cells and 16 nets, and its router again
went through markers (326, 116, 113) and then cleared them in its own passes (0), so its clean-up
had nothing to do (``No router markers left after pass 0``). Its report, GDS and sign-off were
still running when this record was written.

What was not run
----------------

The top's and the ECO top's sign-off, scan shift, flat timing, idle power, hold-buffer census,
SLVT share, routed placement checks and hand-off views were not run. No figure of this run
replaces one of the end-to-end run's at the top.
