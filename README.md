# Kilifi-PFE

Kilifi-PFE is the point-cloud feature encoder of an imaging radar SoC. It takes the detection stream of the radar DSP, scatters each detection into a pillar of a bird's-eye grid, and streams a grid of 16 INT8 features per cell to the NPU after every frame. It is built in ASAP7 at 1.064 GHz (940 ps) as a top level, `kilifi_pfe`, whose north-south spine holds the stream logic, around four copies of the hardened partition `pfe_sector`, one per azimuth sector, each with 11 SRAM macros.

![Routed partition pfe_sector](runs/pfe_sector-layout.png)

The design is not signed off. The partition is routed to GDS and its full sign-off ran (SIGNOFF FAIL, 23 checks passed, 5 failed, each in `signoff/pending`). The top is placed on its floorplan and has a balanced, hold-repaired clock tree against the routed partition's views (top run 02). Its global route has no overflow, and its detailed route was stopped at 448 violations (top run 03). Both levels' testbenches pass with mutants and coverage in CI.

## Targets

Bench figures come from `signoff run --only bench` on commit `9d624c6` (the RTL has not changed since `acac80f`). Partition sign-off figures come from the full run on commit `2833027` (partition run 03), placement figures from the records named. Figures that rest on the typical-only fakeram views (power, SRAM timing) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, partition | 940 ps, WNS >= 0 | +12.8 ps routed and extracted | partition run 03 (sign-off) |
| hold at FF, partition | >= 0 | -11.8 ps on 8 endpoints (open) | partition run 03 (sign-off) |
| setup at SS, top | 940 ps, WNS >= 0 | +23.7 ps at placement, against the partition's placement-stage view (estimate) | top run 01 |
| hold at FF, top, and flat timing across both levels | >= 0 | open | |
| full grid out after END | 40,000 cycles | 31,783 worst (pillars packed at the start), 18,061 workload | top bench |
| scatter rate, back-to-back same-word and same-cell hits | 2 cycles a point | 2.00 | partition bench, `same_word`, `same_cell` |
| same-word map merge | 1 cycle, no stall | merged in the pipeline, rate held at 2.00 | partition bench |
| ingress capture to partition port register | 10 cycles | 8 (SE, SW), 9 (NE, NW) | `tests/ingress` probe |
| encode of a full partition at C = 2 | about 16,400 cycles | 16,446 | partition bench, `encode` |
| partition starting utilization | 53% | 53.0% at the floorplan, 54.1% routed | `make floorplan-check`, sign-off |
| input and output delay | 380 ps, 420 ps | in the SDC, `sdc` check passes | `make early-top` |
| SLVT share | 28% | 14.4% partition, 5.8% top, 12.4% flat (161,779 cells), at placement | `make vt-share` |
| idle standard-cell power | 15% of full load | open (a first estimate is not credible, see `signoff/pending`) | |
| static IR drop, partition | 1% | 1.36% VSS, 1.31% VDD (open) | partition run 03 (sign-off) |
| static IR drop, top | 2% | open | |
| partition power, encode workload at TT | none | 86.4 mW, 69.9 mW of it in the SRAMs (estimate) | partition run 03 (sign-off) |
| partition cells | 24,000 planned | 32,540 at synthesis (C = 2) | sign-off `size` |
| top cells | 16,000 planned | 39,595 at synthesis | `make synth-top` |
| scan chains | 16 per partition, 8 at the top | 16 of 311 to 312 flops, 8 of 1,007 to 1,008, every chain shifted | `make scan-sector scan-top` |
| testbench mutants | 26 of 30, 14 of 20 control | partition 27/30, 19/20; top 30/30, 19/20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% at both levels | `signoff --only coverage` |

C (matrix channels per cycle) is 2. Synthesis gave 32,422 cells at C = 2, 35,854 at C = 3 and 39,715 at C = 4, so C = 2 is the nearest to the planned 24,000. C = 1 is ruled out by the grid-out bound (see the specification).

## Open

- Partition sign-off: hold at FF on the routed database, output buffers on the `scan_out` ports, IR drop between the SRAM rows, and the `rtl` check, whose random runs see `u_scatter.f_slot` differ from the RTL while gate simulation and equivalence pass.
- Top: routing, GDS and the full `signoff run`, then flat timing across the levels with extracted parasitics.
- Idle power against full load.
- Both levels are larger than planned, the partition by a third and the top by a factor of 2.5, mostly in FIFO storage. The outline follows from 53% utilization of the actual cells, so the die is 398 x 303 um rather than the planned 350 x 290 um.
- RTL freeze is not declared, and the RCS-gate change has not been started.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: own checks, function sign-off at both levels, partition and top flow through placement, placed, floorplan, early, SLVT and scan checks (`.ci/run` calls it) |
| `make final-sector views-sector` | the partition to GDS and its hand-off views |
| `make` | partition synthesis, floorplan and placement with its checks |
| `make place-top`, `make early-top` | the top through placement against the partition's placement-stage view |
| `make -f tests/tests.mk own-tests` | model, SRAM wrapper, ingress probe and four-state checks |
| `signoff run signoff/pfe_sector.toml --only design,bench` | the partition testbench (likewise `signoff/kilifi_pfe.toml`) |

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
