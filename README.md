# Kilifi-PFE

Kilifi-PFE is the point-cloud feature encoder of an imaging radar SoC. It takes the detection stream of the radar DSP, scatters each detection into a pillar of a bird's-eye grid, and streams a grid of 16 INT8 features per cell to the NPU after every frame. It is built in ASAP7 at 1.064 GHz (940 ps) as a top level, `kilifi_pfe`, whose north-south spine holds the stream logic, around four copies of the hardened partition `pfe_sector`, one per azimuth sector, each with 11 SRAM macros. The partition's RTL is frozen, and the RCS-gate change is made on the frozen partition's routed database as an ECO. Since release 1.0 the top's RTL has changed once: the spine stations in front of the north partitions hold 13 words instead of 10, so that every sector takes back-to-back detections at one every second cycle at `dsp_*`, as the interface asks (section Scatter). The top's constraints have changed once since: the partition `clk` pins and the spine registers that capture partition outputs, which carry a hold uncertainty of their own, now carry the clock's setup uncertainty too (Closed, below).

![Routed top kilifi_pfe (end-to-end run 05): the four partitions with their macros, the spine's cells by unit and the port edges](runs/kilifi_pfe-layout.png)

**The current design is signed off at commit `e3a396c`.** End-to-end run 05 (record `runs/signoff-e2e-05.rst`) ran `SIGNOFF_FLAGS=--record make signoff` from a clean checkout of that commit, with `build/` empty and nothing started by hand, at the script's pinned thread counts, and ended with SIGNOFF PASS for all four sign-off runs: `pfe_sector` (28 checks), `kilifi_pfe` (29 checks), the RCS-gate ECO partition `pfe_sector_eco` (29 checks) and the ECO top `kilifi_pfe_eco` (30 checks), each with its `lock` check passed and its figures written to `runs/signoff.csv` by its `record` check. Every own step of the run passed on the final routed databases of both designs: scan shift, floorplan check, four-state run, ingress probe, flat timing in `func`, `shift` and `capture`, idle power, hold-buffer census, SLVT share, placement checks, the ECO's change list, the hand-off views and the own tests. It took 4 h 42 min on 15 cores. The partitions repeated end-to-end run 04's builds marker for marker; the top, whose constraints changed, is a new layout. The figures in the target table below are this run's. One target of the project's own is missed: the clock skew out of two partitions is 0.7 and 0.8 ps beyond its 40 ps budget (Open).

**Release 1.0 is commit `00b0ee1`.** Release run 03 (record `runs/signoff-release-03.rst`) ran `SIGNOFF_FLAGS=--release make signoff` from a clean checkout of that commit, with nothing started by hand, and ended with SIGNOFF PASS for all four sign-off runs, each with `--release` and with its `lock` and `record` checks passed: `pfe_sector` (29 checks), `kilifi_pfe` (30), `pfe_sector_eco` (30) and `kilifi_pfe_eco` (31). Every own step of the run passed on the final routed databases of both designs. It took 4 h 50 min on 15 cores. Release 1.0's top has the shallower north stations, and misses the scatter rate at `dsp_*` for sectors 1 and 2 (1,126 cycles for 512 back-to-back detections, `runs/kilifi_pfe-09-scatter-rate.rst`).

**Release 1.1 (spare cells and the metal-only rounding ECO) is deferred.** Its parts stay in the tree, outside `make signoff` and outside CI's layout steps: the spare stage of both levels, which the flow runs only with `SPARES=1` (the default build holds no spares, so the partition is release 1.0's); the spare rules of the own checks, which require the planned clusters only with `SPARES=1`, and the detects cases that break spares, which run only then; the metal-only ECO's binding, routing and report stages (`flow/eco/metal.mk`, `flow/eco/metal_patch.tcl`, `flow/eco/route_held.tcl`, `scripts/metal_changes.py`); and the configurations of both metal designs. The spare base was last built, with spares by default, and signed off at commit `d56a928` (end-to-end run 02, `runs/signoff-e2e-02.rst`; at this commit that build needs `SPARES=1`); the metal-only ECO's binding and routing stages last ran at commit `e15c037` (`runs/pfe_sector_metal-01-route.rst`) and do not yet route the real patch clean. CI still applies the rounding patch set in `eco/metal/` and runs its model tests, benches and own tests (`make metal-tree`, `METAL=1 tests/run_all.sh`). What ran of release 1.1 before it was deferred:

| item | figure | run |
|---|---|---|
| partition with spares (75 clusters, 975 cells, 2.9% of the cells) | SIGNOFF PASS, 28 checks: setup +7.1 ps at SS, hold +10.0 ps at FF, cell area 4,799 um2 (4,678.6 without spares), power 86.25 mW (estimate) | end-to-end run 02 at `d56a928`, `runs/signoff-e2e-02.rst` |
| top with spares and the deeper north stations | SIGNOFF PASS, 29 checks: setup +43.7 ps at SS, hold +5.1 ps at FF, IR 1.93% (estimate); own checks passed | top built by end-to-end run 02; its sign-off and checks started by hand beside the run, `runs/signoff-e2e-02.rst` |
| RCS-gate ECO on the partition with spares | SIGNOFF FAIL `pfe_sector_eco` on the reroute goal only (16,055 nets, at most 2,000) after its repair round's retry at DRT-1231; the ECO top stopped at the comparison of the two abstracts, which differ in their implant-layer obstructions | end-to-end run 02 |
| rounding patch, function | SIGNOFF PARTIAL with design, bench, coverage and mutants passed: partition coverage 100% of lines and branches, mutants 90% and 100% (control); top coverage 100%, mutants 100% and 95%; every rounding case passes on the patched RTL and fails on the RCS-gate RTL | `signoff run signoff/pfe_sector_metal.toml --only design,bench,coverage,mutants` and likewise for `kilifi_pfe_metal` |
| rounding patch bound to spares | 28 gates in 4 clusters, farthest connection 17.6 um, median 15 um; the changed nets found again from the two databases (42) equal the binding's list | `make metal-start metal-patch-sector` on the rebuilt partition with spares (a stand-in for the RCS-gate partition), `e15c037` |
| metal routing, changed nets only | not clean: spare outputs have no access point in the base, and recomputing access points leaves 6 markers (`runs/pfe_sector_metal-01-route.rst`) | `make metal-route-sector`, `e15c037` |

The pictures in `runs/kilifi_pfe-layout.png` and `runs/pfe_sector-layout.png` are end-to-end run 05's routed top and partition (`make pictures`).

Earlier runs are kept in `runs/`: the end-to-end run (`runs/signoff-e2e.rst`), whose checkout moved while it ran and whose second repair round was started by hand, release runs 01 and 02, which stopped at the top's first repair round with 129 router markers that the round could not clear in its own session, end-to-end run 02, which could not end in its session, and end-to-end run 03 (`runs/signoff-e2e-03.rst`), whose top missed setup by 29.8 ps on `npu_ready`'s paths because each repair round judged its own slew buffers without their wires; top runs 10 and 11 (`runs/kilifi_pfe-10-repair-rounds.rst`) tried the rounds that end-to-end run 04 (`runs/signoff-e2e-04.rst`) then ran, signing off commit `99e1853`, whose top constraints timed the boundary pins for setup without uncertainty. Since commit `95923dd` the markers are cleared in a step of its own after each round, in a new session on the round's written database.

## Targets

Every figure is from end-to-end run 05 (commit `e3a396c`, `runs/signoff-e2e-05.rst`) unless its row names another run; release 1.0's are in `runs/signoff-release-03.rst`. Figures that rest on the typical-only fakeram views (power, IR drop, SRAM timing) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `lock` passed, figures written by `record` (`--record`); 29 checks with `--release` in release run 03 | end-to-end run 05 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `lock` passed, figures written by `record` | end-to-end run 05 |
| sign-off, ECO partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `[frozen]`: outline, pins and pin order kept; macros unmoved (floorplan check) | end-to-end run 05 |
| sign-off, ECO top | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `[frozen]` against the frozen top: ports, netlist, placement, clock tree, pins and pin order unchanged; setup +30.5 ps, hold +4.2 ps, IR 1.94% (estimate) | end-to-end run 05 |
| setup at SS with OCV, partition / ECO partition | WNS >= 0 | +12.0 ps / +6.5 ps | end-to-end run 05 |
| hold at FF, partition / ECO partition | >= 0 | +10.0 ps / +10.0 ps | end-to-end run 05 |
| setup at SS / hold at FF, top (partition as its view) | >= 0 | +30.5 ps / +5.4 ps, with 30 ps of setup and 50 ps of hold uncertainty at the boundary pins | end-to-end run 05 |
| flat timing, both levels extracted, func, shift and capture | >= 0 | setup +12.0 ps (inside `u_sector_3`, the encode sequencer's word queue), hold +5.3 ps; boundary at least +166.8 ps setup and +43.7 ps hold (func), +34.5 ps hold (shift) | `make flat-timing`, end-to-end run 05 |
| clock skew between spine and partitions, flat, FF | 15 ps aim, 40 ps budget | into the partitions 6.4 to 32.1 ps; out of them 13.5 to 40.8 ps: **miss**, 40.7 ps out of `u_sector_0` and 40.8 ps out of `u_sector_3` (Open) | `make flat-timing`, end-to-end run 05 |
| flat timing, ECO (ECO partition in every instance) | >= 0 | setup +6.5 ps (inside `u_sector_0`, input FIFO to the RCS thresholds), hold +5.3 ps; boundary at least +170.9 ps setup, +46.0 ps hold (func); skew at FF up to 34.8 ps into the partitions and 38.4 ps out of them | `make flat-timing` on the ECO, end-to-end run 05 |
| clock slew at TT | 60 ps | 57.9 ps top, 22.8 ps partition | end-to-end run 05 |
| port skew | 47 ps | 27.7 ps top, 12.6 ps partition (SS) | end-to-end run 05 |
| full grid out after END | 40,000 cycles | 31,783 worst (pillars packed at the start), 18,060 workload | top bench, end-to-end run 05 |
| scatter rate, back-to-back same-word and same-cell hits | 2 cycles a point | 2.00, also with gated detections among them (ECO) | partition bench, `same_word`, `same_cell`, `gated_merge`, end-to-end run 05 |
| scatter rate at the DSP port, 512 back-to-back detections of one sector, first to last transfer | 2N - 2 = 1,022 cycles | sector 0 (SE): 1,013 cycles, sector 1 (NE): 1,009, sector 2 (NW): 1,009, sector 3 (SW): 1,013, so 1.97 to 1.98 cycles a detection (before the station fix: 1,126 for sectors 1 and 2, 2.20 cycles a detection, `runs/kilifi_pfe-09-scatter-rate.rst`) | top bench, `rate`, in the top's sign-off and in the ECO top's, end-to-end run 05 |
| ingress capture to partition port register | 10 cycles | 8 (SE, SW), 9 (NE, NW), on the RTL and on the final routed netlists of both designs | `tests/ingress` probe; `make ingress-gates`, end-to-end run 05 |
| encode of a full partition at C = 2 | about 16,400 cycles | 16,446 (ECO 15,271) | partition bench, `encode`, end-to-end run 05 |
| partition die area (goal) | 25,664 um2 | 25,663 um2, frozen and ECO | end-to-end run 05 |
| static IR drop, partition | 1% | 0.39% (2.7 mV, estimate), frozen and ECO | end-to-end run 05 |
| static IR drop, top | 2% | 1.93% (13.5 mV on VDD, 13.4 mV on VSS, estimate; drop maps `runs/kilifi_pfe-ir-vdd.png`, `-vss.png`) | end-to-end run 05 |
| SLVT share | 28% | 5.9% partition, 4.0% top, 5.4% flat (ECO 6.0%, 4.0%, 5.5%) | `make vt-share-final`, end-to-end run 05 |
| idle standard-cell power | 15% of full load | 2.81% (2.02 of 71.87 mW, estimate); ECO 2.78% | `make -f tests/power/power.mk idle-power`, end-to-end run 05 |
| hold buffers at the top | none | 4,752 (2,197 scan links, 1,694 boundary receivers, 522 port, 339 internal); 2,016 in the partition | `make hold-buffers`, end-to-end run 05 |
| power, workload at TT | none | partition 86.2 mW, ECO partition 86.4 mW, top 354.4 mW, ECO top 355.1 mW (estimates) | end-to-end run 05 |
| cells | under the limits' size ceiling | partition 32,592 and ECO 33,645 at synthesis, 28,898 and 29,714 at the size check; top 41,685 at synthesis, 46,584 placed, 38,311 at the size check | end-to-end run 05 |
| scan chains | 16 per partition, 8 at the top | every chain shifts: 16 of 310 or 311 flops in the partition (318 or 319 in the ECO), 8 of 1,054 or 1,055 at the top (8,433), and every link | scan shift simulation, end-to-end run 05 |
| testbench mutants | 26 of 30, 14 of 20 control | partition 90% and 100%, top 100% and 95% | sign-off `mutants`, end-to-end run 05 |
| coverage | 90% lines and branches | 100% at both levels | sign-off `coverage`, end-to-end run 05 |
| RCS-gate ECO changes | goals in its configuration | 751 cells added, 1 removed, 16 resized, 5 moved, 1,325 nets rerouted | `[frozen]` of the ECO partition's sign-off, end-to-end run 05; by unit in `runs/pfe_sector_eco-01.rst` |
| CI | about 20 minutes | 17 passed in 21.1 minutes at commit `e3a396c`, whose code end-to-end run 05 built, beside that run's partition build on 8 threads | `.ci/run` on a clean clone with an empty HOME |

C (matrix channels per cycle) is 2. The specification's Size section breaks the top's cells down by unit.

## Closed

- Release 1.0 (commit `00b0ee1`): one `make signoff` with `--release` from a clean checkout, SIGNOFF PASS at both levels and for the ECO at both levels, every own step passing on the final databases of both designs, hand-off views of both built by the run (release run 03).
- Partition: repair round with the flow's cell list (no delay cells), views written one corner a session, SIGNOFF PASS in every mode at SS, TT and FF, rebuilt bit for bit (netlist, abstract, timing views) by release runs 01, 02 and 03.
- RCS-gate ECO on the partition: specification and interface sections, a review of its plan (rows R11 to R13 of the design review), patches for the model, RTL, testbench and case generator in `eco/`, ten bench cases that pass on the patched RTL and fail on the frozen one, the ECO stage on the routed database (`flow/eco/`), its changed instances by unit (`runs/pfe_sector_eco-01.rst`, and `make eco-changes` in every `make signoff`), and SIGNOFF PASS for `pfe_sector_eco` with outline, pins and pin order kept and the macros at the frozen floorplan's places (floorplan check).
- Top, built against the partition's final views, with its work area cleared when their content changes: current abstract, a supply grid sized from IR trials of sign-off's own check (M7 at 5.4 um, M8 1.8 um at 5.6 um, M9 4 um at 10 um) that passes the 2% limit, long wires split, scan ports met, chains stitched one clock net after the other, partition clocks aligned with the middle of their stations' arrivals.
- The repair round's stops at DRT-1231: the round reroutes the nets of the cell that the router names and routes again (clean after one retry in every run since top run 08).
- The top's first repair round's 129 router markers: a clean-up step of its own after each round (`flow/lib/route_clean_stage.tcl`) clears them in one pass in a new session (release run 03); an empty marker report leaves the database as it is, a missing one or a marker left after three passes fails the step.
- The repair rounds' settings reach only their own level. They had been exported to every make step, so the top's margins had overridden the partition's; partition run 05's round ran with the top's margins, which are now the partition's own.
- The flat-timing miss from `scan_in` and the idle-power errors (check's own flop models racing the bench), as recorded in `runs/kilifi_pfe-08-signoff.rst`.
- Hold-buffer census by class (`make hold-buffers`), drop maps of the top's IR (`make ir-maps`), placement checks on the routed databases (`make placed-check-final`), each seen to fail on a bad input.
- `make signoff` builds both levels and the ECO in parallel lanes at pinned thread counts, runs the four sign-off runs and the own checks, and prints a timeline. Each top's sign-off starts as soon as that top is built, beside its own checks (end-to-end run 05: the top built at 3 h 14 min, its sign-off started at once).
- CI runs its independent steps side by side, and also makes the ECO's copy of the tree and runs its model tests and its partition and top benches.
- Two top-level cases of the RCS gate, generated with the patched model, run in the ECO top's sign-off bench (`rcs_gate`, and `rcs_gate_order` for threshold words right after START, right after END, behind a START that ends an open frame, right behind a detection and across a reset) and fail on the frozen RTL (`tests/rcs_gate`, in the own tests with `ECO=1`). With them the ECO top's coverage is 100% of 1,014 lines and 552 branches, where the frozen cases alone left the threshold decode in `pfe_config` unreached (`signoff run signoff/kilifi_pfe_eco.toml --only design,bench,coverage,mutants`).
- The four-state run and the ingress probe on the final routed netlists of both designs (release run 03, end-to-end runs 04 and 05), and on the ECO's RTL.
- Back-to-back detections of every sector are taken at one every second cycle at `dsp_*`, as at the partition's `in_*` (interface, section Scatter): the north spine stations hold 13 words, with a margin of 4 over their round trip, derived in the specification (Taps and idle) from `tests/station_margin`, which fails when a partition keeps fewer than two words in its input FIFO at a take (it fails at a north margin of 3). The top bench's `rate` run times 512 detections of each sector and failed on the old RTL for sectors 1 and 2 (`runs/kilifi_pfe-09-scatter-rate.rst`). The new top was laid out and signed off, with every other level, in end-to-end run 04 (`runs/signoff-e2e-04.rst`), where the top bench's `rate` run gave 1,013, 1,009, 1,009 and 1,013 cycles for sectors 0 to 3.
- The top's repair rounds keep their slew repair off the nets on paths with less than 40 ps of setup slack (unless a pin reaches 320 ps) and repair setup only by Vt swaps, sizing and pin swaps, at a 20 ps margin, so that no round makes a net on a critical path that it can judge only without wire (`flow/lib/repair.tcl`, `flow/kilifi_pfe/repair.mk`). In end-to-end run 04 the top's setup went from +10.8 ps on the routed base to +25.0 ps at sign-off; in end-to-end run 05, on a new layout, from +32.4 ps to +30.5 ps (below, Open). The flat-timing check rounds slacks down, so that a miss under 0.05 ps fails.
- The interface and the specification say what was left to guess: reserved bits of a configuration word and of a START sector word, that a partition needs no clock edge before the one that transfers its first word after its clock stopped, the encode time of a pillar (bound by the two result entries, 9.5, 8.5 and 7.5 cycles a one-point pillar at C = 2, 3 and 4, measured in simulation of the partition at each C; the bank fetch is hidden), and the encode time of a full partition with its pillars spread or packed.
- The top's constraints give the partition `clk` pins and the clock pins of the spine registers that capture partition outputs both a setup and a hold uncertainty, in every mode of both tops: `kilifi_pfe:sdc:uncertainty/func`, `kilifi_pfe:sdc:uncertainty/shift`, `kilifi_pfe:sdc:uncertainty/capture`, `kilifi_pfe_eco:sdc:uncertainty/func`, `kilifi_pfe_eco:sdc:uncertainty/shift` and `kilifi_pfe_eco:sdc:uncertainty/capture`, which named 580 such pins (`u_egress_0.capture_data[0]$_DFF_P_/CLK` the first) with `-hold` alone. An uncertainty set on a pin takes the place of the clock's for both checks there, so these pins had been timed for setup with none. In end-to-end run 05, sign-off's effective constraints of both tops give each of the 580 pins 30 ps for setup and 50 ps for hold in `func`, `shift` and `capture`, and a timing report on the routed top shows the 30 ps on the setup paths into `u_egress_0.capture_data[0]` and `u_sector_0/in_valid` (`runs/signoff-e2e-05.rst`). The flat-timing check removes both of the pins' uncertainties, so that they take the clock's again.

## Open

- The clock skew at FF out of `u_sector_0` and `u_sector_3` is 40.7 and 40.8 ps in the flat timing of end-to-end run 05, 0.7 and 0.8 ps beyond the 40 ps budget (specification, section Timing budgets; the flat-timing check reports it and does not fail on it). In both, the latest spine register that captures a partition output is `capture_valid` of the egress station, which the top's first repair round gave a clock buffer of its own for its clock slew; its early clock arrives 32.5 and 26.8 ps after that of the next latest capture register. Hold on those crossings is met by 47.6 and 44.8 ps in the flat netlist. The top's layout changed with the constraints, since the timing-driven placement weights nets by their setup slack; in end-to-end run 04's layout the round had moved `u_egress_3.capture_valid` to a nearer leaf instead, and no skew exceeded 26.8 ps.
- The top's second repair round in end-to-end run 05 started from -51.65 ps at the clock-gate enables of `u_egress_2` and `u_egress_1`, and mended both by Vt swaps and sizing (+30.5 ps at sign-off); which change of the first round cost those 84 ps was not traced.
- The top's detailed routing takes 46 minutes (end-to-end run 05; 55 in run 04) against about 25 in release 1.0, since its first pass leaves 11,422 markers (11,334 in run 04, 633 in release run 03), mostly end-of-line keep-out, shorts and spacing on M2 and M3, spread evenly over the spine (x 180 to 218 um; every 20 um of its height holds 620 to 900, in a marker report of that pass on end-to-end run 03's global-route database, which run 04 repeated). Global routing has no overflow (M3 at 35%). The partition's first pass leaves 9,792 markers at 28,898 cells, so the top's count is in line with it and release 1.0's is the low one. Why release 1.0's top routed with so few is not known.

Release 1.1 (spares and the metal-only rounding ECO) is deferred, and what it left open stays open:

- The metal-only ECO's routing stage (`flow/eco/route_held.tcl`) routes a mock change clean of router markers with every other wire held, but sign-off's routing check then finds two or three corner spacing markers between new and held wires, which the router does not check against special wiring. With the real patch, the spares' output pins have no access point, since they had no net in the base route; the router's access step crashes on the held database, and run before the nets are held it moves every pin's access point, after which 6 Metal Spacing markers stayed. Routing with twice the spacing did not converge either. The stage also runs the router's own check over the patch area and routes marked nets again around an obstruction, which was not yet run.
- On the partition with spares (end-to-end run 02, commit `d56a928`), the RCS-gate ECO failed sign-off's reroute goal (16,055 nets against at most 2,000) after its repair round's retry at DRT-1231, whose cause was not traced, and the ECO top stopped because the ECO partition's abstract differs from the frozen one in its implant-layer obstructions (`cmp` in `eco-top`). Without spares neither happens (end-to-end run 03).
- Not yet run: the metal-ECO partition and top and their sign-offs; the own steps on the metal design; `make handoff-metal`; lanes for the metal design in `make signoff`; the release 1.1 run.
- The spare plan takes 2.9% of the partition's cells, above the 1 to 2% that spares usually take, because the rounding patch's connections stay within about 15 um only at a 15 um pitch (specification, Spare cells). A used spare flop stays off the scan chains.
- No mutant of the default draw lands in the rounding logic; only a hand-made saturation fault was seen to fail the rounding cases. `tests/cases/metal` holds a metal copy of every frozen and RCS-gate case (2.2 MB), because the rounding changes almost every grid.

Neither release 1.0 nor the current design is blocked by any of these. Their known limits and weaknesses, each with its best figure and cause:

- The cause of the 129 router markers inside the first repair round's session is not known. Most sit at the input pins of clock-tree buffers that the round did not change, on nets with a non-default rule; routed again in the round's own session they stay (release run 02, three passes), routed again in a session that loads the round's written database they clear in one pass (at 4, 8 and 10 threads, and in release run 03). The clean-up step is stricter than sign-off, whose routing check passes such a database.
- The ECO top is the frozen top, byte for byte, with the ECO partition's views; it was not repaired, since nothing at the top needed it (hold +4.2 ps, end-to-end run 05). Its `[frozen]` comparison starts from the frozen top's DEF, since sign-off refuses a start database equal to the final one, and so does not keep the outline (a DEF gives the core as the span of the spine's rows); the placement check reports both areas.
- The ECO top's mutant draw holds no mutant in the gate's own logic (the same 53 mutants with or without the gate's top cases), so its mutant figure does not measure those cases (`runs/kilifi_pfe_eco-01-bench.rst`). Thresholds are the same in every sector in the top cases, since the spine sends every configuration word to all four.
- A repair round cannot judge a net that it makes until the net is routed: on `npu_ready`'s 80-load net the placement and global-route estimates missed about half of the routed wire's delay (`runs/kilifi_pfe-10-repair-rounds.rst`). So the top's rounds keep their slew repair off nets on paths with less than 40 ps of setup slack, unless a pin reaches 320 ps, and repair setup only by Vt swaps, sizing and pin swaps; the second round re-reads the first round's new nets extracted. A setup miss that only a new buffer on such a path could mend is left for sign-off to find. Held nets keep their slew: the worst data slew is 251.9 ps at SS (limit 320 ps, end-to-end run 05).
- Surviving partition mutants: a pillar-table write-data bit (bits 31:24 of that word are never read), a scatter point bit (Doppler bit 2, which the encode's divide by 16 drops) and the encode sequencer's `issue_last` (it only delays a fetch by one cycle, which the specification leaves free). No test at the ports can tell them apart; they are listed here instead. At the top, one control mutant survives (`u_encode_sequencer.lookup` in the condition of `free_pillar` in `u_sector_1`). It changes no output: `free_pillar` is read only with `free_enable`, in the cycle after a lookup, and the cycle before every lookup is its `lookup_start` on the same lane entry, which the mutant loads instead. The proof needs that relation between cycles and did not finish in its time.
- The top's clock slew at TT is 57.9 ps against a limit of 60 ps, on the clock pin of `u_egress_0.partition_ready` (end-to-end run 05). The first repair round finds no nearer clock leaf for the `capture_valid` registers of `u_egress_0` and `u_egress_3` and gives each a clock buffer of its own, which makes them the spine's latest boundary receivers (Open).
- Neither the machine's sign-off nor an own check reports a pin whose uncertainty is set for one check only. The boundary pins' uncertainties rest on the constraint text, and on end-to-end run 05's effective constraints and timing report.
- The flat-timing check's rounding down was seen to fail only on top run 10's RCS-gate database (-0.1 ps); no committed case holds a miss under 0.05 ps.
- The boundary receivers keep their hold buffers (1,694 at the top, 432 in the partition, end-to-end run 05), because the top's 40 ps boundary hold allowance also applies to their scan inputs.
- Sign-off's `antenna` (the kit has no antenna rules), `rebuilt` (no committed view listed) and `faults` (no project fault listed) are N/A at every level.
- Shared lines that `duplicates` reports: the testbench harness of the two benches (about 50 lines), the first 36 lines of the four-state and ingress probe benches (and the top instance of the station-margin bench, which has the same port list), the three SRAM models, repeated case blocks in the case generator, port-list shapes in the partition RTL, the two levels' flow settings, the idle-power SRAM models, the netlist branches of the four-state and ingress scripts, the ingress probe's four port-register copies (one per partition instance, since a hierarchical name cannot take a loop index) and the kit-model reading shared by the Icarus and Verilator cell libraries. Since release 1.0 the metal-only ECO repeats the RCS-gate ECO's structures in places: its top case script, its apply script, its views target, its change report's database reading and its block of own tests.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: own checks, function sign-off at both levels, the model tests and benches of both ECOs' copies of the tree, partition and top flow through placement, placed, floorplan, early, SLVT and scan checks (`.ci/run` calls it) |
| `make signoff` | both levels (without spares unless `SPARES=1`) and the ECO from RTL to GDS with their repair rounds, the four sign-off runs and the own checks on the routed databases (`SIGNOFF_FLAGS=--release` for a release) |
| `make repair-sector views-sector` | the partition to GDS, its repair round and its hand-off views |
| `make repair-top` | the top to GDS against those views, with its two repair rounds |
| `make eco-sector eco-repair-sector eco-views-sector` | the RCS-gate ECO on the partition's routed database, its repair round and views |
| `make eco-top` | the ECO top: the frozen top with the ECO partition's views and GDS |
| `make flat-timing` | flat timing of the routed top with the partition's netlist and SPEF in every instance, in every mode |
| `make hold-buffers` | hold buffers of the routed top and partition by class |
| `make units-top` | cells and flops of each top-level unit, from a synthesis that keeps every unit as a module (specification, Size) |
| `tests/station_margin/run.sh` | back-to-back stream into each sector at `dsp_*`: fails when a partition keeps fewer than two words at a take (`MARGINS="south north"` tries other station margins) |
| `make handoff`, `make handoff-eco` | the hand-off views of both levels, and the SDC of each level by mode |
| `make pictures`, `make ir-maps` | the layout pictures and the top's drop maps in `runs/` |
| `make -f tests/power/power.mk idle-power` | idle power from gate-level activity of the flat netlist |
| `make fourstate-gates`, `make ingress-gates` | the four-state run and the ingress probe on the flat routed netlists (`SECTOR_NETLIST`, `TOP_NETLIST`); the `-reject` targets must fail |
| `make metal-tree`, `make metal-sector metal-views-sector`, `make metal-top`, `make metal-changes`, `make handoff-metal` | the metal-only ECO (deferred; outside `make signoff`): the rounding copy of the tree, the change on the RCS-gate partition's routed database, its views, the metal top, the report of spares used, nets rerouted and masks changed, and the hand-off views; every layout step needs a build with spares, `SPARES=1` on each make call from the start |
| `signoff run signoff/pfe_sector.toml --only design,bench` | the partition testbench (likewise `signoff/kilifi_pfe.toml`; the ECO's configurations need `make eco-tree` first) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` primitives and wrappers, `sram/` macro wrappers, `sector/` the partition, `top/` the spine |
| `eco/` | the RCS-gate ECO's patches and the script that applies them to a copy of the tree; `eco/metal/` the rounding patches on top of them |
| `sim/models/` | the project's simulation models of the three fakeram macros (plain overwrite) |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, generated test cases and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared procedures in `flow/lib/`, the ECO stages (RCS gate and metal-only) in `flow/eco/` |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures and drop maps |
