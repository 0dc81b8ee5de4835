Top runs 10 and 11: repair rounds that keep slew repair off setup-critical nets
==============================================================================

End-to-end run 03 (commit ``5875280``, ``runs/signoff-e2e-03.rst``) built the station fix's top,
whose sign-off then missed setup by 29.8 ps on ``npu_ready``'s paths into the egress merge's skid
register. Runs 10 and 11 repeat only the top's two repair rounds, with the changed round, on that
run's routed base database (``kilifi_pfe_final`` variant ``base``, whose inputs the rounds do not
change), and then run the tail of ``make signoff`` on the result
(``SIGNOFF_FLAGS=--record SIGNOFF_ALL_FROM=checks scripts/signoff_all.sh``), with the partition's
and the RCS-gate partition's views and sign-off reports of end-to-end run 03. They are trials in
work areas of their own, not a clean ``make signoff``: nothing upstream of the rounds was built
again. Threads as in ``make signoff``: the first round on 8, the second on 14.

Why the rounds missed
---------------------

In end-to-end run 03 each round's ``repair_design`` split the 80-load net that ``npu_ready``'s
XNOR2 drives (through ``place3903``, a BUFx24) to the skid register's input gates with a BUFx16f
(``load_slew9331``, then ``load_slew9349``), for a slew at the far pins of 307 ps and then 258 ps
against its threshold of 256 ps (the 320 ps ``max_transition`` less the 20% slew margin). The
round's ``repair_timing`` read the split nets without wire: a split net has no extracted
parasitics until it is rerouted, and the round had no estimate either (``EST-0027``). Trials on
the second round's start database (scratch scripts outside the tree, 4 threads) read the path
after the split at:

==============================================  ==========
parasitics of the split nets                    setup slack
==============================================  ==========
none (the round as it was)                      +33.0 ps
placement estimate of the split nets only       +17.2 ps
global-route estimate (another split, 19 more
long-wire buffers)                              +2.6 ps
routed and extracted (end-to-end run 03)        -29.8 ps
==============================================  ==========

The estimates get the net's capacitance right (63.2 fF against 62.5 fF extracted) but not its
resistance: extracted, the buffer's 67-load net has 5.8 kOhm of wire in 188 resistors, and its
far pins' input gate (NAND2x1) takes 111 ps where the estimate gives 62 ps. So a round cannot
judge a net that it makes on such a path, by any estimate at hand.

The change (commit ``5744467``)
-------------------------------

- ``REPAIR_DESIGN_HOLD_SLACK=40``: before the slew repair, every net on the worst path to each
  endpoint with less than 40 ps of setup slack is set do-not-touch, and released after it, unless
  a pin of the net reaches ``REPAIR_DESIGN_HOLD_SLEW`` (320 ps, a miss that sign-off would see).
  In both of top run 10's rounds this held 118 nets on the paths to 29 endpoints, none at
  320 ps (``FLW-0789``).
- ``REPAIR_SETUP_MOVES=vt_swap,sizeup,swap``: the setup repair only swaps Vt, sizes up and swaps
  pins, which keep every net as routed, so it judges each move on extracted parasitics.
- The partition's rounds (and the RCS-gate partition's) do not set either, and run as before.

Top run 10: setup margin 10 ps
------------------------------

Round 1 (00:11 to 00:51 UTC, with its clean-up, report and GDS): slack +10.82 ps and hold
+2.78 ps at its start; 25 buffers for 6 slew misses and 19 long wires, no setup violation, 6 hold
buffers, the far register ``u_egress_3.capture_valid`` moved to a leaf 62.5 um away; 31 cells
added or resized, 64 nets rerouted (654, 128, 127, 0 markers; clean-up: nothing to do). Round 2
(00:51 to 01:19): +10.32 ps and +2.74 ps at its start; one hold buffer
(``u_egress_2.u_fifo.storage[3][52]/SI``), 2 nets rerouted (52, 52, 52, 1, 1, 0).

``SIGNOFF PASS kilifi_pfe: 29 passed`` (01:19 to 02:10, 8 jobs; ``record`` wrote the figures):
setup +10.4 ps at SS in ``func`` (``npu_ready`` to ``u_merge.skid_data[123]``), hold +5.2 ps at
FF, DRC clean, static IR 1.93% (13.5 mV, estimate), port skew 21.7 ps, clock slew 59.2 ps at TT
(limit 60 ps, on the moved register's clock pin), worst data slew 299 ps on the held net
(``_42653_/B``, limit 320 ps), 354.4 mW at TT (estimate), coverage 100%, mutants 100% and 95%,
rate run 1,013, 1,009, 1,009 and 1,013 cycles.

Own steps on it: scan shift (8 chains), four-state run and ingress probe (8, 9, 9, 8 cycles) on
the routed netlists of the top and of the RCS-gate top, and the RCS-gate partition's scan, all
passed. Flat timing passed at +3.7 ps setup and +5.2 ps hold in every mode. Flat timing of the
RCS-gate design reported ``PASS`` with a worst setup slack written as -0.0 ps: the path
(``npu_ready`` to ``u_merge.skid_data[123]``) missed by less than 0.05 ps, and the check rounded
the figure to one decimal before testing it. The check now rounds slacks down, and on the same
database it fails (``FLAT TIMING FAIL: setup slack -0.1 ps on setup_slack_func_ss``). The
ECO top's sign-off could not judge its function in this trial: its copy of the tree with the ECO
patches, which a full run makes in the RCS-gate partition's lane, was made only after that
sign-off had started; its layout and timing checks passed. Idle power, the census, the SLVT
share, the placement checks, the hand-off views and the own tests were stopped unrun, since run
11 replaced this top.

So a 10 ps margin in the round leaves the RCS-gate design's flat timing at zero: flat timing
reads ``npu_ready``'s paths 6.7 ps below sign-off, and 10.4 ps below with the RCS-gate partition
(whose clock arrivals move the port budgets' reference). The top's round margin is 20 ps since
commit ``5744467``.

Top run 11: setup margin 20 ps
------------------------------

Round 1 (02:17 to 02:59, with CI beside it from 02:32): +10.82 ps and hold +2.78 ps at its
start; the same 118 nets held and the same 25 slew and long-wire buffers; the setup repair found
17 endpoints under 20 ps and took them to +20.7 ps, all by moving five of the skid register's
input gates to SLVT or a larger size (``_42631_``, ``_42647_``, ``_42666_``, ``_42706_``
NAND2x1 RVT to SLVT, ``_42686_`` NAND2x1 to NAND2x2) and one pin swap; 6 hold buffers and the
same register move; 36 cells added or resized, 75 nets rerouted (694, 129, 127, 0 markers;
clean-up: nothing to do). Round 2 (02:59 to 03:27): +24.53 ps and +2.73 ps at its start, 100
nets held on the paths to 20 endpoints, no setup violation; one hold buffer
(``u_egress_2.u_fifo.storage[3][52]/SI``), 2 nets rerouted (52, 52, 52, 1, 1, 0; clean-up:
nothing to do).

``SIGNOFF PASS kilifi_pfe: 29 passed`` (03:27 to 04:27, 8 jobs; ``record`` wrote the figures):
setup +25.0 ps at SS in ``func`` (``npu_ready`` to ``u_merge.skid_data[117]``), hold +5.2 ps at
FF (``u_egress_2.u_fifo.storage[3][52]/SI``), DRC clean with 258 rules, routing clean, static IR
1.93% (13.5 mV, estimate), port skew 21.9 ps, clock slew 59.2 ps at TT (limit 60 ps, on the
moved register ``u_egress_3.capture_valid``), worst data slew 251.6 ps at SS (limit 320 ps),
354.4 mW at TT (estimate), 38,311 cells at the size check, 8,433 registers, wire 318,108 um,
coverage 100% of 1,008 lines and 547 branches, mutants 100% and 95% (control), rate run 1,013,
1,009, 1,009 and 1,013 cycles for 512 back-to-back detections of sectors 0 to 3 (limit 1,022).

Own steps, from the script's timeline: scan shift of the top (8 chains, every link) and of the
RCS-gate partition, the four-state run and the ingress probe on the routed netlists of both
designs (8, 9, 9 and 8 cycles), the ECO's change list and floorplan check: all PASS. Flat timing
PASS in ``func``, ``shift`` and ``capture``: setup +12.0 ps at SS (now inside a partition,
``u_sector_1``'s word-queue read pointer), hold +5.1 ps at FF (rounded down); with the RCS-gate
partition in every instance +6.5 ps (inside ``u_sector_1``, the RCS-gate partition's own worst
path) and +5.1 ps.

The RCS-gate top (``eco-top``: the same top with the RCS-gate partition's views, 03:27 to 03:32)
ended ``SIGNOFF PASS kilifi_pfe_eco: 30 passed`` (03:32 to 05:01, 5 jobs, ``record`` wrote the
figures): setup +25.0 ps at SS, hold +5.2 ps at FF, 355.1 mW at TT (estimate). Idle power of the
top passed at 2.79% (2.00 mW idle, estimate), the hold-buffer census passed, and the SLVT share
is 5.9% in the partition, 4.0% at the top and 5.4% flat. When this record was written (05:03),
the placement checks, the hand-off views, the RCS-gate design's idle power, SLVT share,
placement checks and hand-off views, and the own tests were still running; they have no result
here.

The top's first routing pass
----------------------------

The first pass of the top's detailed routing was run alone on end-to-end run 03's global-route
database (``detailed_route -droute_end_iter 0`` with a marker report, 6 threads, a scratch
script): 11,334 markers, as in that run's 8-thread route. All lie in the spine, spread evenly:
x from 180 to 218 um, 620 to 900 in every 20 um of its height; 805 touch a supply net (M3 spacing
to the rails, mostly), the rest are between signals (M2 end-of-line keep-out 3,195, M2 shorts
1,193, rechecks on M2 and M3). So there is no local hot spot to mend, and the cause of the long
first passes since the station fix is not known.
