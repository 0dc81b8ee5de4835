# Kilifi-PFE

Kilifi-PFE is the point-cloud feature encoder of an imaging radar SoC. It takes the detection stream of the radar DSP, scatters each detection into a pillar of a bird's-eye grid, and streams a grid of 16 INT8 features per cell to the NPU after every frame. It is built in ASAP7 at 1.064 GHz (940 ps) as a top level, `kilifi_pfe`, whose north-south spine holds the stream logic, around four copies of the hardened partition `pfe_sector`, one per azimuth sector, each with 11 SRAM macros.

![Routed top kilifi_pfe with its four partitions](runs/kilifi_pfe-layout.png)

The partition is signed off: `signoff run signoff/pfe_sector.toml` ends SIGNOFF PASS on its routed database after one ECO round (partition run 04). The top is routed to GDS against that partition with one ECO round, and its full sign-off ends SIGNOFF FAIL (top run 05). It misses the static IR drop limit by a factor of three, one scan output by 29.7 ps, and it still holds the partition's abstract from before the partition's ECO round. Every miss stands in `signoff/pending` with its cause. The RTL is frozen.

## Targets

Figures come from the runs named. Partition run 04 was built at commit `9938a14` and top run 05 at `8189fde`, with the flow files that this commit still holds for the stages they ran (the RTL has not changed since `acac80f`). Partition figures are from partition run 04, top figures from top run 05, and both are recorded in `runs/`. Figures that rest on the typical-only fakeram views (power, IR drop, SRAM timing) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | partition run 04 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; `equiv` and `rtl` pass once the scan ports are listed | top run 05 |
| setup at SS with OCV, partition | 940 ps, WNS >= 0 | +24.3 ps, routed and extracted | partition run 04 |
| hold at FF, partition | >= 0 | +5.3 ps | partition run 04 |
| setup at SS, top (partition as its view) | WNS >= 0 | -29.7 ps on `scan_out[51]` (open), every other path met | top run 05 |
| hold at FF, top (partition as its view) | >= 0 | +2.7 ps | top run 05 |
| flat timing, both levels with extracted netlists | >= 0 | setup -32.7 ps (`scan_out[51]`) and -11.0 ps (`scan_in` into partition chains), hold +5.3 ps (open); across the boundary +251.0 ps setup and +44.9 ps hold or better | `make flat-timing`, top run 05 |
| clock skew at partition port registers, flat | 15 ps aim, 40 ps budget | 28.7 to 44.9 ps into the partitions at FF, 0 to 13.7 ps out; at SS the stations sit -15.3 to +8.5 ps from the port registers | `make flat-timing`, top run 05 |
| full grid out after END | 40,000 cycles | 31,783 worst (pillars packed at the start), 18,061 workload | top bench |
| scatter rate, back-to-back same-word and same-cell hits | 2 cycles a point | 2.00 | partition bench, `same_word`, `same_cell` |
| same-word map merge | 1 cycle, no stall | merged in the pipeline, rate held at 2.00 | partition bench |
| ingress capture to partition port register | 10 cycles | 8 (SE, SW), 9 (NE, NW) | `tests/ingress` probe |
| encode of a full partition at C = 2 | about 16,400 cycles | 16,446 | partition bench, `encode` |
| partition starting utilization | 53% | 53.0% at the floorplan, 54.3% routed | `make floorplan-check`, partition run 04 |
| input and output delay | 380 ps, 420 ps | in the SDC, `sdc` check passes | top run 05 |
| SLVT share | 28% | 5.9% partition, 3.5% top, 5.2% flat (180,101 cells), routed | `make vt-share-final` |
| idle standard-cell power | 15% of full load | 2.75% (1.98 of 71.93 mW, estimate), but the check fails because the workload testbench reports errors on the flat netlist in its simulation (open) | `make -f tests/power/power.mk idle-power` on the routed netlists |
| static IR drop, partition | 1% | 0.39% (2.7 mV) | partition run 04 |
| static IR drop, top | 2% | 6.32% VDD, 5.92% VSS (open, estimate) | top run 05 |
| partition power, encode workload at TT | none | 86.2 mW, 69.9 mW of it in the SRAMs (estimate) | partition run 04 |
| partition cells | 24,000 planned | 32,592 at synthesis (C = 2) | partition run 04, `size` |
| top cells | 16,000 planned | 39,307 at synthesis | top run 05, `size` |
| scan chains | 16 per partition, 8 at the top | 16 of 310 to 311 flops in each partition, 8 at the top, all 136 chains and links shifted on the routed databases | `make scan-sector scan-top` |
| testbench mutants | 26 of 30, 14 of 20 control | partition 90% and 95%, top 100% and 95% | sign-off `mutants` |
| coverage | 90% lines and branches | 100% at both levels | sign-off `coverage` |

C (matrix channels per cycle) is 2. Synthesis gave 32,422 cells at C = 2, 35,854 at C = 3 and 39,715 at C = 4, so C = 2 is the nearest to the planned 24,000. C = 1 is ruled out by the grid-out bound (see the specification).

## Closed

- Partition: scan (16 chains stitched by placement, buffered `scan_out` ports), clock tree with the SRAM clock pins on the register tree, routing on M2 to M5, fill, GDS, hand-off views written one corner a session, and SIGNOFF PASS in every mode at SS, TT and FF with the power workload and IR analysis.
- Top: the four partitions on track (east pair R0, west pair MY), 8 top chains and the partitions' 64 chains brought to the top's scan ports, the clock tree balanced against the partitions' views, routing on M2 to M7 with no violation, the M8 and M9 grid joined to the partitions' M6 pins with IR sources at the bump array that the specification derives, GDS with the partition GDS merged, and a full sign-off run with DRC and LVS passing.
- Own checks, each seen to fail on a bad input: scan shift simulation through every chain at both levels, four-state simulation after reset, ingress latency probe, SLVT share, floorplan and placement checks, flat timing across both levels and idle power.
- RTL freeze, declared in the specification with the outline that 53% utilization gives.

## Open

- Top IR drop: 6.3% against 2%. The M8 and M9 straps cover 7% of each layer per net, which the sheet resistance that sign-off uses turns into about 36 mV between the bumps. Wider and closer straps (about 3.2 um at 10.8 um) need the top rebuilt from the floorplan.
- Top `scan_out[51]`: the ECO round put a weak hold cell on its long wire (-29.7 ps of output setup, 333 ps of slew). A second ECO round that resized it did not finish routing and was dropped.
- Top abstract: the top's database holds the partition's abstract from before the partition's ECO round (obstructions 72 nm lower). Swapping to the current one on the routed top left routing violations, so the top needs routing again with it.
- Flat timing shows -11.0 ps of setup from `scan_in` ports into the first flop of a partition chain, which neither level's own sign-off shows. Skew into `u_sector_2` is 44.9 ps at FF, over the 40 ps budget, with 46.3 ps of hold left.
- Idle power: the own check reads 2.75%, but it fails because the workload testbench reports 1,020 errors on the flat netlist in its gate-level simulation (the low byte of every beat reads 0x63), while sign-off's own gate simulation of the top passes. The cause is not yet understood. The check takes about 23 minutes and is not in CI.
- `make signoff` was not run end to end from a clean checkout.
- Both levels are larger than planned, the partition by a third and the top by a factor of 2.5, mostly in FIFO storage. The outline follows from 53% utilization of the actual cells.
- Surviving mutants: four in the partition bench (a pillar-table write-data bit, the encode sequencer's `issue_last`, a scatter point bit and `!in_valid_q` stuck at 1 in the logic of `idle`), listed by sign-off's `mutants` check.
- The testbench harness of the two benches shares about 50 lines, and the three SRAM models have the same shape.
- The RCS-gate change has not been started.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: own checks, function sign-off at both levels, partition and top flow through placement, placed, floorplan, early, SLVT and scan checks (`.ci/run` calls it) |
| `make signoff` | both levels from RTL to GDS with their ECO rounds, both sign-off runs and the own checks on the routed databases |
| `make eco-sector views-sector` | the partition to GDS, its ECO round and its hand-off views |
| `make eco-top` | the top to GDS against those views, with its ECO round |
| `make flat-timing` | flat setup at SS and hold at FF of the routed top with the partition's netlist and SPEF in every instance |
| `make -f tests/tests.mk own-tests` | model, SRAM wrapper, ingress probe and four-state checks |
| `signoff run signoff/pfe_sector.toml --only design,bench` | the partition testbench (likewise `signoff/kilifi_pfe.toml`) |

`make signoff` was not run end to end from a clean checkout. Its stages were run one by one for the figures above, in the order it runs them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog: `common/` primitives and wrappers, `sram/` macro wrappers, `sector/` the partition, `top/` the spine |
| `sim/models/` | the project's simulation models of the three fakeram macros (plain overwrite) |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, generated test cases and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared procedures in `flow/lib/` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and layout pictures |
