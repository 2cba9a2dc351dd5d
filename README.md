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

The design is **not signed off**. The tile is: its sign-off run ends
SIGNOFF PASS on tile-r9 (the routed tile-r8 streamed with its banks as black
boxes) and again on tile-r10, built by `make signoff` from a clean checkout.
The top (cluster-r9, on views of tile-r8, repaired on extracted parasitics
after routing) ends SIGNOFF OPEN with 26 groups passed, among them routing, drc, clocks,
electrical, hold, ir, power, equiv, gatesim, bench, coverage and mutants.
It misses setup by 8.8 ps on six paths from the input `load_valid`, its lvs
`wells` item fails on a fault of the sign-off command (a row starting with
`tool:`, with the project's own n-well check standing in), and the two
throughput goals stay open as locked. Every miss is listed in
signoff/pending with its figure, and the figures of both levels are
recorded in runs/signoff.csv by `signoff run --record`.

![Routed top, run cluster-r9](runs/img/cluster_r9_routed.png)

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +10.5 ps at SS; +3.2 ps on tile-r10 (7 threads) | sign-off runs on tile-r9 (flow at 187086a on tile-r8's routing) and tile-r10 (make signoff at 187086a) |
| Hold, tile | no negative slack | +2.9 ps at FF, both modes; +0.06 ps on tile-r10 | sign-off runs on tile-r9 and tile-r10 |
| Setup, top | no negative slack, 1.0 GHz | -8.8 ps on 6 endpoints from `load_valid` (+16.2 ps on cluster-r10, without the repair after routing) | sign-off run on cluster-r9, flow at e32c7fe |
| Hold, top | no negative slack | +13.4 ps at FF (+7.3 ps on cluster-r10) | sign-off run on cluster-r9 |
| Flat timing, both levels | no negative slack | setup +3.1 ps (SS), hold +13.4 ps (FF), both modes | make flat-timing on cluster-r9 and tile-r8 (+3.2 and +7.3 ps on cluster-r10 and tile-r10) |
| Throughput, even mix (bench order) | 12.8 MACs a cycle at MAC_COUNT 4, scaled to 6.4 at MAC_COUNT 2 | 7.87 (MAC_COUNT 2); 14.39 at MAC_COUNT 4 | bench test=workload, 04a3260 |
| Throughput, alternating shapes | the same | 7.73 (MAC_COUNT 2); 14.85 at MAC_COUNT 4 | bench test=alternating, 04a3260 |
| Tile size | about 28,000 cells | 29,648 at synthesis, 34,870 routed | tile-r8 |
| Spine size | about 14,000 cells | 22,154 cells at synthesis with the skid entry (20,648 before) | synthesis at f7a83d5 |
| Tile utilization | 54% at RTL freeze | 54.1% placed (tile-r5); 57.6% after fill (tile-r8) | floorplan check |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r9 |
| SLVT share | at most 35% of cells | 0% placed | tile-r5, floorplan check |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | `signoff --only coverage`, 04a3260 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 | `signoff --only mutants`, ad89eae |
| Port registers off the mean arrival, tile | 5% of the period | 29.2 ps | tile-r7 |
| Port register skew across the levels | 50 ps | 51.1 ps at FF, 47.6 ps at SS | make flat-timing on cluster-r9 (51.7 ps on cluster-r10) |
| Static IR drop, tile | 0.5% | passes at 47.4 mW with 5 mW added per bank (0.308%, 2.15 mV, on tile-r7) | sign-off runs on tile-r8 and tile-r7 |
| Static IR drop, top | 2.5% | passes, 224 feed points a rail | sign-off run on cluster-r9 |
| Router markers | none | 0 at both levels | tile-r8, cluster-r9, tile-r10, cluster-r10 |
| DRC, LVS | clean | tile: both pass with the banks as black boxes (19,292 markers of rules that stock blocks break are not counted); top: drc passes, lvs fails only on the `wells` item of the `tool:` row, and the own n-well check passes on both levels | sign-off runs on tile-r9 and cluster-r9 |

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
  detailed route, fill, KLayout stream with the banks as black boxes) and
  writes its LEF, Liberty and SPEF one corner a session. The top's flow
  runs on those views from synthesis to GDS (30 um spine, trunk clock tree
  balanced to the tile's Liberty insertion, M7 over the tiles and kept out
  of a band at their side edges, repair on extracted parasitics after
  routing, fill, the tile merged from its own GDS).
- Sign-off of the tile: SIGNOFF PASS (tile-r9, and tile-r10 from a clean
  checkout). Whole sign-off runs of the top in both modes with every miss
  listed (cluster-r7 to cluster-r10), flat timing over both levels with
  extracted parasitics, and the project's checks on the final databases.
- `make signoff` ran to its end from a clean checkout of 187086a in
  9,614 s (runs/cluster_r10.rst).
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed databases, a four-state reset check in Icarus,
  a scan flush through every chain of both levels, the bump feed points of
  the top, n-well taps on the GDS of both levels, and flat timing with the
  port register skew over both levels, each shown to fail on a planted
  fault.
- A proposed frozen outline (doc/spec.rst, section 8.3): tile
  79.164 um x 159.300 um at 54.1% placed, cluster 196.344 um x 344.790 um.

Open:
- Top setup misses by 8.8 ps on six paths from the input `load_valid`
  (cluster-r9). The repair after routing reads +5.3 ps on its own
  extraction of the same routing; sign-off counts the input budgets from a
  register about 15 ps later than the flow's session takes, and why the two
  pick different registers was not found (runs/cluster_r9.rst).
- The sign-off command's lvs `wells` item counts the n-wells inside the four
  tiles (1,856, exactly 4 x 464) without their taps, while it notes the tile
  as traced to its pins and not checked inside, and it still does with the
  tile signed off. It is listed as a `tool:` row. `make check-wells` stands
  in: it finds a tap in every n-well of both levels from the layout alone
  and fails on a planted tile row without taps.
- Port register skew across the levels is over its 50 ps limit in flat
  timing: 51.1 ps at FF on cluster-r9 and tile-r8, at `u_tile0/load_valid`. The top balances its register groups to the tile
  view's latest register (224.9 ps at SS, earliest 172.3 ps), its spine
  tree spreads by up to 80 ps, and the tile's inner port registers arrive
  about 30 ps before its outer ones, so no single shift of the top meets
  the limit; a per-port adjustment is not built.
- Repeatability across thread counts: the tile built with 7 threads
  (tile-r10) reads +3.2 ps of setup and +0.06 ps of hold at sign-off,
  against +10.5 and +2.9 ps with 6 threads (tile-r8), and the tops built on
  each differ accordingly (cluster-r10 +16.2 ps setup without the repair
  after routing, cluster-r8 -12.7 ps).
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
planted faults. On this machine it took 9 minutes 6 seconds from a clean
clone of e32c7fe (4 flow threads, 3 sign-off cores). `make signoff` builds the tile to
GDS, writes its routed views, builds the top on them to GDS, runs every own
check (reset, floorplan on the placed and final databases, scan flush, bump
feed points, n-well taps, flat timing and its planted fault) and the
sign-off command at both levels, and fails at the end if any step failed.
It prints the time of each step. From a clean clone of 187086a, with
THREADS=7 and SIGNOFF_JOBS=4, it took 9,614 s (2 h 40 min): 2,021 s for the
tile to GDS, 2,609 s for the top, 2,139 s for the top's sign-off run and
968 s for flat timing. The repair stage after routing added since takes
about 31 minutes more (cluster-r9). The n-well check runs on $PYTHON_EXE,
which must have the klayout module.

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
