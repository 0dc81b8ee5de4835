# Kilifi-PFE

Kilifi-PFE is the point-cloud feature encoder of an imaging radar SoC. It takes the detection stream of the radar DSP, scatters each detection into a pillar of a bird's-eye grid, and streams a grid of 16 INT8 features per cell to the NPU after every frame. It is built in ASAP7 at 1.064 GHz (940 ps) as a top level, `kilifi_pfe`, whose north-south spine holds the stream logic, around four copies of the hardened partition `pfe_sector`, one per azimuth sector, each with 11 SRAM macros. The RTL is frozen; the RCS-gate change is made on the frozen partition's routed database as an ECO.

![Routed top kilifi_pfe (end-to-end run, after its second repair round): the four partitions with their macros, the spine's cells by unit and the port edges](runs/kilifi_pfe-layout.png)

Both levels and the ECO are signed off in an end-to-end `make signoff` from a clean checkout (record `runs/signoff-e2e.rst`): `pfe_sector` SIGNOFF PASS (27 checks), `kilifi_pfe` SIGNOFF PASS (28 checks), and the RCS-gate ECO partition `pfe_sector_eco` SIGNOFF PASS (28 checks) and the ECO top `kilifi_pfe_eco` SIGNOFF PASS (29 checks). Flat timing of both levels' extracted netlists is met in `func`, `shift` and `capture`. That run was not one run of one commit: its checkout moved forward three times while it ran, to commits that changed only files it had not yet read, and the top's second repair round was added and run by hand between its build and sign-off phases. It ran with `--record`, not `--release`, in a checkout where sign-off's lock had nothing to compare with.

Release 1.0 has not been made. Two release runs, `make signoff` with `--release` from a clean checkout of one commit, gave SIGNOFF PASS for `pfe_sector` (29 checks) and `pfe_sector_eco` (30 checks), lock and record included, with every figure equal to the recorded one, and stopped at the top's first repair round. In release run 01 (record `runs/signoff-release-01.rst`, commit `2e6dc86`) the round ended with 129 router markers and the second round was killed for lack of memory by checks run beside it. In release run 02 (record `runs/signoff-release-02.rst`, commit `849e61c`) the round repeated run 01 line for line, and the clean-up that had been added in between could not clear the markers in the round's own session, so the round failed (`FLW-0792`). The same clean-up clears them in one pass in a session of its own at the same thread count; it is now a step of its own after each repair round. Run by hand on a copy of run 01's first-round database with that step, the top's first round was clean after one pass and its second round (14 threads) routed clean in its own passes; no sign-off ran on that database.

## Targets

Figures name their run. The end-to-end run is `make signoff` from a clean checkout (record `runs/signoff-e2e.rst`): its build phase started at commit `05a231d` and its sign-off phase ran at commit `00fae02`; partition run 05 and ECO run 01 are its partition and ECO partition, which it rebuilt exactly. Figures that rest on the typical-only fakeram views (power, IR drop, SRAM timing) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lock and record N/A in that checkout); 29 checks in partition run 05 | end-to-end run (= partition run 05) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock, frozen, record N/A) | end-to-end run, after the top's second repair round |
| sign-off, ECO partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; outline, pins and pin order kept, macros unmoved (floorplan check) | end-to-end run (= ECO run 01) |
| sign-off, ECO top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `[frozen]` against the frozen top: ports, netlist, placement, clock tree, pins and pin order unchanged; setup +10.8 ps, hold +2.3 ps, IR 1.82% | end-to-end run |
| setup at SS with OCV, partition / ECO partition | WNS >= 0 | +12.0 ps / +6.5 ps | end-to-end run |
| hold at FF, partition / ECO partition | >= 0 | +10.0 ps / +10.0 ps | end-to-end run |
| setup at SS / hold at FF, top (partition as its view) | >= 0 | +10.8 ps / +4.8 ps | end-to-end run |
| flat timing, both levels extracted, func, shift and capture | >= 0 | setup +7.3 ps (`npu_ready` to the merge's skid register), hold +5.1 ps; boundary at least +180.6 ps setup and +44.0 ps hold (func), +32.6 ps hold (shift) | `make flat-timing`, end-to-end run |
| clock skew into the partitions, flat, FF | 15 ps aim, 40 ps budget | 4.9 to 35.1 ps | `make flat-timing`, end-to-end run |
| flat timing, ECO (ECO partition in every instance) | >= 0 | PASS: setup +2.6 ps (`npu_ready`), hold +5.1 ps; boundary at least +184.7 ps setup, +43.2 ps hold (func); skew into partitions at FF up to 37.7 ps | `make flat-timing` on the ECO, end-to-end run |
| clock slew at TT | 60 ps | 51.6 ps worst (69.2 ps before the far flop got its own clock buffer) | end-to-end run |
| port skew, top | 47 ps | 29.5 ps | end-to-end run |
| full grid out after END | 40,000 cycles | 31,783 worst (pillars packed at the start), 18,061 workload | top bench |
| scatter rate, back-to-back same-word and same-cell hits | 2 cycles a point | 2.00, also with gated detections among them (ECO) | partition bench, `same_word`, `same_cell`, `gated_merge` |
| ingress capture to partition port register | 10 cycles | 8 (SE, SW), 9 (NE, NW), on the RTL and on the routed netlists | `tests/ingress` probe; `make ingress-gates`, gate-level run 01 (the top's netlists before its repair round) |
| encode of a full partition at C = 2 | about 16,400 cycles | 16,446 | partition bench, `encode` |
| partition die area (goal) | 25,664 um2 | 25,663 um2, frozen and ECO | end-to-end run |
| static IR drop, partition | 1% | 0.39% (2.7 mV), frozen and ECO | end-to-end run |
| static IR drop, top | 2% | 1.82% VSS, 1.77% VDD (12.7 mV, estimate; drop maps `runs/kilifi_pfe-ir-vdd.png`, `-vss.png`) | end-to-end run |
| SLVT share | 28% | not run again on these databases (5.9% partition, 3.5% top, 5.2% flat in runs 04 and 05); the run of the check was still going when these figures were taken | `make vt-share-final`, end-to-end run |
| idle standard-cell power | 15% of full load | 2.80% (2.01 of 71.84 mW, estimate) in top run 08 with partition run 05; on the end-to-end run the check was still running when these figures were taken | `make -f tests/power/power.mk idle-power`, end-to-end run |
| hold buffers at the top | none | 4,496 (2,105 scan links, 1,561 boundary receivers) in top run 08; not yet counted on the end-to-end run | `make hold-buffers`, end-to-end run |
| power, workload at TT | none | partition 86.2 mW, ECO partition 86.4 mW, top 354.4 mW, 344.7 mW of it in the partitions (estimates) | end-to-end run |
| cells | under the limits' size ceiling | partition 32,592 and ECO 33,645 at synthesis; top 39,307 at synthesis, 44,041 placed, 151,706 with the partitions | end-to-end run |
| scan chains | 16 per partition, 8 at the top | every chain shifts: 16 of 310 to 311 flops in the partition, the top's chains and links | scan shift simulation, end-to-end run |
| testbench mutants | 26 of 30, 14 of 20 control | partition 90% and 100%, top 100% and 95% | sign-off `mutants`, end-to-end run |
| coverage | 90% lines and branches | 100% at both levels | sign-off `coverage` |
| RCS-gate ECO changes | goals in its configuration | 751 cells added, 1 removed, 16 resized, 5 moved, 1,325 nets rerouted | `[frozen]` of the ECO partition's sign-off, `runs/pfe_sector_eco-01.rst` |
| CI | about 20 minutes | 16 passed in 20.4 minutes at commit `849e61c`, on 7 cores beside the partition's build in release run 02 (21.0 minutes at `d618523`) | `.ci/run` on a clean clone with an empty HOME |

C (matrix channels per cycle) is 2. The specification's Size section breaks the top's 39,307 cells down by unit.

## Closed

- Partition: repair round with the flow's cell list (no delay cells), views written one corner a session, SIGNOFF PASS in every mode at SS, TT and FF (partition run 05), rebuilt bit for bit (netlist, abstract, timing views) by the end-to-end run.
- RCS-gate ECO on the partition: specification and interface sections, a review of its plan (rows R11 to R13 of the design review), patches for the model, RTL, testbench and case generator in `eco/`, ten bench cases that pass on the patched RTL and fail on the frozen one, the ECO stage on the routed database (`flow/eco/`), its changed instances by unit (`runs/pfe_sector_eco-01.rst`), and SIGNOFF PASS for `pfe_sector_eco` with outline, pins and pin order kept and the macros at the frozen floorplan's places (floorplan check).
- Top, built against the partition's final views, with its work area cleared when their content changes: current abstract, a supply grid sized from IR trials of sign-off's own check (M7 at 5.4 um, M8 1.8 um at 5.6 um, M9 4 um at 10 um) that passes the 2% limit, long wires split, scan ports met, chains stitched one clock net after the other, partition clocks aligned with the middle of their stations' arrivals.
- The repair round's stops at DRT-1231: the round reroutes the nets of the cell that the router names and routes again (top run 08 and the end-to-end run: clean after one retry).
- The repair rounds' settings reach only their own level. They had been exported to every make step, so the top's margins had overridden the partition's; partition run 05's round ran with the top's margins, which are now the partition's own.
- The flat-timing miss from `scan_in` and the idle-power errors (check's own flop models racing the bench), as recorded in `runs/kilifi_pfe-08-signoff.rst`.
- Hold-buffer census by class (`make hold-buffers`), drop maps of the top's IR (`make ir-maps`), placement checks on the routed databases (`make placed-check-final`), each seen to fail on a bad input.
- `make signoff` builds both levels and the ECO in parallel lanes at pinned thread counts, runs the four sign-off runs and the own checks, and prints a timeline.
- CI runs its independent steps side by side, and also makes the ECO's copy of the tree and runs its model tests and partition bench.
- A top-level case of the RCS gate, generated with the patched model, passes on the ECO's RTL and fails on the frozen RTL (`tests/rcs_gate`, in the own tests with `ECO=1`).
- The four-state run and the ingress probe also run on the ECO's RTL, and on the flat routed netlists (`make fourstate-gates`, `make ingress-gates`, gate-level run 01); `make signoff` runs them on the final netlists of both designs and makes the hand-off views of both.

## Open

- Release 1.0: no `make signoff` has yet run as one commit from start to end with `--release`. Release runs 01 and 02 signed off both partitions and stopped at the top (see above). The end-to-end run had its checkout moved three times, its second repair round started by hand, 14 threads instead of 8 for that round, and `--record` in place of `--release`. Its figures are in `runs/signoff.csv`, which a release run compares with.
- The ECO top is the frozen top, byte for byte, with the ECO partition's views; it was not repaired, since nothing at the top needed it. Its `[frozen]` comparison starts from the frozen top's DEF, since sign-off refuses a start database equal to the final one, and so does not keep the outline (a DEF gives the core as the span of the spine's rows); the placement check reports both areas.
- In the run's checkout, sign-off's `lock` check said N/A (nothing to compare with there). In the project's own checkout it passes on the same files.
- The top-level case of the RCS gate (`tests/rcs_gate`, thresholds set by configuration packets, run on the ECO's RTL) is an own test. The ECO top's sign-off bench still runs only the frozen cases, so its coverage and mutants never see a configured gate at the top. Thresholds are the same in every sector, since the spine sends every configuration word to all four.
- Four-state run and ingress probe on the routed netlists: both pass with the partition's final netlist and the top's netlists up to detailed routing (gate-level run 01), but have not yet run on the top's final netlist after its repair round. `make signoff` now runs them on it.
- In release runs 01 and 02 the top's first repair round ended with the same 129 router markers, most at the input pins of clock-tree buffers that it had not changed, on nets with a non-default rule; the cause is not known, and sign-off's routing check passes such a database. Routed again in the round's own session (release run 02, 8 threads), the named nets end with the same 129 markers in each of three passes; routed again in a session that loads the round's written database, they are clean after one pass at 4, 8 and 10 threads. What the round's session keeps that holds them is not known. The clean-up is therefore a step of its own after each round (`flow/lib/route_clean_stage.tcl`); no top has been built with it in a complete run, and the top and ECO top sign-off, flat timing, idle power, hold-buffer census, SLVT share, routed placement checks and hand-off views of a single-commit run are still to come.
- The first repair round's timing repair sees the nets that its own `repair_design` buffers as estimates, hence the second round. A round that extracts its own result and repairs again would need one round only.
- Surviving partition mutants: a pillar-table write-data bit (bits 31:24 of that word are never read), a scatter point bit (Doppler bit 2, which the encode's divide by 16 drops) and the encode sequencer's `issue_last` (it only delays a fetch by one cycle, which the specification leaves free). No test at the ports can tell them apart; they are listed here instead.
- The boundary receivers keep their hold buffers, because the top's 40 ps boundary hold allowance also applies to their scan inputs.
- Shared lines that `duplicates` reports: the testbench harness of the two benches (about 50 lines), the first 36 lines of the four-state and ingress probe benches, the three SRAM models, repeated case blocks in the case generator, port-list shapes in the partition RTL, the two levels' flow settings, the idle-power SRAM models, the netlist branches of the four-state and ingress scripts, the ingress probe's four port-register copies (one per partition instance, since a hierarchical name cannot take a loop index) and the kit-model reading shared by the Icarus and Verilator cell libraries.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: own checks, function sign-off at both levels, the ECO's model tests and bench, partition and top flow through placement, placed, floorplan, early, SLVT and scan checks (`.ci/run` calls it) |
| `make signoff` | both levels and the ECO from RTL to GDS with their repair rounds, the four sign-off runs and the own checks on the routed databases (`SIGNOFF_FLAGS=--release` for a release) |
| `make repair-sector views-sector` | the partition to GDS, its repair round and its hand-off views |
| `make repair-top` | the top to GDS against those views, with its two repair rounds |
| `make eco-sector eco-repair-sector eco-views-sector` | the RCS-gate ECO on the partition's routed database, its repair round and views |
| `make eco-top` | the ECO top: the frozen top with the ECO partition's views and GDS |
| `make flat-timing` | flat timing of the routed top with the partition's netlist and SPEF in every instance, in every mode |
| `make hold-buffers` | hold buffers of the routed top and partition by class |
| `make handoff`, `make handoff-eco` | the hand-off views of both levels, and the SDC of each level by mode |
| `make pictures`, `make ir-maps` | the layout pictures and the top's drop maps in `runs/` |
| `make -f tests/power/power.mk idle-power` | idle power from gate-level activity of the flat netlist |
| `make fourstate-gates`, `make ingress-gates` | the four-state run and the ingress probe on the flat routed netlists (`SECTOR_NETLIST`, `TOP_NETLIST`); the `-reject` targets must fail |
| `signoff run signoff/pfe_sector.toml --only design,bench` | the partition testbench (likewise `signoff/kilifi_pfe.toml`; the ECO's configurations need `make eco-tree` first) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` primitives and wrappers, `sram/` macro wrappers, `sector/` the partition, `top/` the spine |
| `eco/` | the RCS-gate ECO's patches and the script that applies them to a copy of the tree |
| `sim/models/` | the project's simulation models of the three fakeram macros (plain overwrite) |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, generated test cases and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared procedures in `flow/lib/`, the ECO stage in `flow/eco/` |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures and drop maps |
