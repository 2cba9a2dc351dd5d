# Outer-product engine cluster

The cluster computes batched complex matrix products (Gram matrices, channel
times precoder) for MIMO detection in a base-station vector DSP, in ASAP7 at
1.0 GHz. It holds one hardened tile, `ope_tile`, placed four times as two
mirrored pairs beside a spine of standard cells at the top level,
`ope_cluster`. Each tile keeps its operands in four SEC-DED protected
256x64 SRAM banks and accumulates 2x2 blocks of the product in an outer-product
array. The spine takes batch descriptors over AXI4-Lite, splits a 256-bit
operand stream into the four tiles and merges their results onto a 256-bit
result stream. Two 257-bit links pass through the cluster from west to east
and back in exactly three cycles.

![Routed tile, run tile-r8](runs/img/tile_r8_routed.png)

The design is **not signed off**. Both levels are routed to GDS from the RTL.
The tile's sign-off run (tile-r8) ends SIGNOFF OPEN: 26 groups pass, among
them slack, electrical, lvs, ir and power, and only drc stays open (32 M4
markers at the banks' signal pins, which the bank's LEF puts 24 nm from its
own supply pins). The top (cluster-r7, on a 30 um spine and views of
tile-r8) ends SIGNOFF OPEN in its second whole run, made with --record once
the unused AXI ports were allowed and the first run's misses listed: 21 groups
pass, among them ir with the bump model, power (204.6 mW), equiv, gatesim,
bench, coverage and mutants;
setup misses by 1.9 ps, 43 pins by slew, and M6 shorts, n-wells without a
tap and the banks' markers remain. Every miss is listed in signoff/pending
with its figure. Flat timing over both levels misses setup by 5.6 ps and
hold by 0.8 ps. The figures of both levels are recorded in runs/signoff.csv,
which `signoff run --record` writes.

![Routed top, run cluster-r7](runs/img/cluster_r7_routed.png)

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +10.5 ps at SS (-3.2 ps on tile-r7) | sign-off run on tile-r8, flow at 5cedfe9 |
| Hold, tile | no negative slack | +2.9 ps at FF, both modes (the flow's own two-corner report: -2.6 ps) | sign-off run on tile-r8, flow at 5cedfe9 |
| Setup, top | no negative slack, 1.0 GHz | -1.9 ps on 4 endpoints (-298.8 ps after global route on the 20 um spine, cluster-r6) | sign-off run on cluster-r7 |
| Hold, top | no negative slack | +2.0 ps at FF | sign-off run on cluster-r7 |
| Flat timing, both levels | no negative slack | setup -5.6 ps (3 endpoints, SS), hold -0.8 ps (9, FF), func mode; shift passes | make flat-timing on cluster-r7 and tile-r8 |
| Throughput, even mix (bench order) | 12.8 MACs a cycle at MAC_COUNT 4, scaled to 6.4 at MAC_COUNT 2 | 7.87 (MAC_COUNT 2); 14.39 at MAC_COUNT 4 | bench test=workload, 04a3260 |
| Throughput, alternating shapes | the same | 7.73 (MAC_COUNT 2); 14.85 at MAC_COUNT 4 | bench test=alternating, 04a3260 |
| Tile size | about 28,000 cells | 29,648 at synthesis, 34,870 routed | tile-r8 |
| Spine size | about 14,000 cells | 22,154 cells at synthesis with the skid entry (20,648 before) | synthesis at f7a83d5 |
| Tile utilization | 54% at RTL freeze | 54.1% placed (tile-r5); 57.6% after fill (tile-r8) | floorplan check |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r7 |
| SLVT share | at most 35% of cells | 0% placed | tile-r5, floorplan check |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | `signoff --only coverage`, 04a3260 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 | `signoff --only mutants`, ad89eae |
| Port registers off the mean arrival, tile | 5% of the period | 29.2 ps | tile-r7 |
| Port register skew across the levels | 50 ps | 62.8 ps at SS, 37.3 ps at FF | make flat-timing on cluster-r7 |
| Static IR drop, tile | 0.5% | passes at 47.4 mW with 5 mW added per bank (0.308%, 2.15 mV, on tile-r7) | sign-off runs on tile-r8 and tile-r7 |
| Static IR drop, top | 2.5% | passes, 224 feed points a rail | sign-off run on cluster-r7 |
| Router markers | none | tile 0; top 11 M6 shorts at the lower tiles' inner edge | tile-r8, cluster-r7 |
| DRC, LVS | clean | tile: LVS passes; DRC 32 M4 width and spacing markers at the west banks' signal pins, which the bank's LEF puts 24 nm from its own M4 supply pins (19,318 markers of rules that stock blocks break are not counted) | sign-off run on tile-r8 |

## Status

Closed:
- Specification, interface, review table and integration notes (doc/), with
  the reference model and its cycle model (model/).
- Full-size RTL of every unit of the plan, and a self-checking cluster
  testbench written from the specification, passing all twelve runs at both
  levels, with coverage and mutants at both levels in CI.
- Constraints for `func` and `shift` at both levels. The tile's flow runs
  from synthesis to GDS (floorplan, pins, grid, scan swap and stitch,
  placement, clock tree with the banks on the register tree, global and
  detailed route, fill, KLayout stream with the banks drawn as their LEF
  pins) and writes its LEF, Liberty and SPEF one corner a session. The
  top's flow runs on those views from synthesis to GDS (30 um spine, trunk
  clock tree balanced to the tile's Liberty insertion, M7 over the tiles,
  fill, the tile merged from its own GDS).
- Whole sign-off runs at both levels in both modes (tile-r8: OPEN, drc
  only; cluster-r7: FAIL, misses listed), flat timing over both levels with
  extracted parasitics, and the project's checks on the final databases.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed databases, a four-state reset check in Icarus,
  a scan flush through every chain of both levels, the bump feed points of
  the top, and flat timing with the port register skew over both levels,
  each shown to fail on a planted fault.
- A proposed frozen outline (doc/spec.rst, section 8.3): tile
  79.164 um x 159.300 um at 54.1% placed, cluster 196.344 um x 344.790 um.

Open:
- Tile: DRC keeps 32 M4 markers at the west banks' signal pins. The bank's
  LEF (fakeram_256x64) puts its signal pins 24 nm from the ends of its own M4
  supply pins and draws them as 24 nm squares, under the deck's 40 nm
  spacing and 44 nm width (runs/tile_r8.rst).
- Top (cluster-r7, all in signoff/pending): setup -1.9 ps on 4 endpoints
  from `load_valid`; 43 pins over the slew limit (the top's repair at global
  route has no slew margin, unlike the tile's); 11 router markers left as M6
  shorts with VSS and the tile where wires meet the lower tiles' inner edge;
  1,856 n-wells inside a tile that the top's LVS finds without a tap while
  the tile's own run passes (cause not found); the tile master in the top's
  database comes from the LEF of tile-r7 (synthesis now follows the views).
- Flat timing over both levels fails in func mode: setup -5.6 ps on 3
  endpoints at SS and hold -0.8 ps on 9 at FF, on paths across the tile
  boundary, and the port registers of the two levels sit 62.8 ps apart at SS
  against the 50 ps limit. The tile's hold margin of 2.9 ps is thinner than
  the 4 to 6 ps that flat timing can take from it.
- `make signoff` has not run to its end from a clean checkout. A run at
  commit dfd8fa2 took 2,378 s for the tile to GDS (synthesis included) and
  104 s for its views on a loaded machine, and was stopped in the top's
  detailed route once that stage was seen to fail on a report after routing
  (fixed at cb7feb3). Its whole duration is therefore not known.
- The tile defaults to MAC_COUNT 2, which comes nearest the planned 28,000
  cells (29,652 against 35,904 for four). The statement of work scales the
  throughput target with the MAC count, but the specification's locked goal
  `bench_macs_per_cycle` stays at 12.8, so it is listed in signoff/pending.
- The locked limits give `ope_tile` a planned size of 56,000 cells and
  `ope_cluster` 28,000, where the statement of work plans 28,000 a tile and
  14,000 for the spine. The size checks pass either way; the misstatement is
  noted here and not worked round.
## Tools

The project needs the installed `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD with its flow scripts (ORFS) and the
ASAP7 platform with its fakeram macros, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's
tests, the testbench with coverage and mutants at both levels through
`signoff`, the tile's flow through placement, `signoff --early` at both
levels, and the floorplan and scan check on the placed tile together with its
planted faults. On this machine it took 9 minutes 52 seconds from a clean
clone of 8bab67d (4 flow threads, 3 sign-off cores). `make signoff` builds the tile to
GDS, writes its routed views, builds the top on them to GDS, runs every own
check (reset, floorplan on the placed and final databases, scan flush, bump
feed points, flat timing and its planted fault) and the sign-off command at
both levels, and fails at the end if any step failed. It prints the time of
each step. It has not yet run to its end from a clean checkout (see Open above); the
tile's stages took 40 minutes to GDS with synthesis on 6 threads of a loaded
machine, and the top's detailed route 60 minutes on 14 threads (cluster-r7).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| tb/ | cluster testbench, tb/pending |
| model/ | Python reference and cycle model |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, pins, grid, placement and scan scripts |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks |
| tests/cases/ | planted faults for those checks |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, review table, integration notes |
