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

![Routed tile, run tile-r7](runs/img/tile_r7_routed.png)

The design is **not signed off**. The tile is routed to GDS from the RTL
without a router marker, and a whole sign-off run on it (run tile-r7) passed
24 groups and left three open, each listed in signoff/pending: slack
(setup 3.2 ps short at SS, hold 6.2 ps short at FF), electrical (slew 2 ps
over on a few pins, two scan ports without a buffer) and DRC (32 M4 markers
at the bank pins). Its figures are recorded in runs/signoff.csv, which
`signoff run --record` writes. The top is placed, clock-tree built and globally routed
without overflow on views of the routed tile (run cluster-r6). Its setup is
met after the tree and misses by 298.8 ps at SS after global route on a few
endpoints, with hold 8.9 ps short at FF. It has not been detail-routed, and
no sign-off run beyond `--early` and the bench groups has been made on it.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | -3.2 ps on 2 endpoints (+9.6 ps in tile-r6) | sign-off run on tile-r7, 895afd0 |
| Hold, tile | no negative slack | -6.2 ps on 14 endpoints at FF, -0.7 ps on 2 at TT, in both modes (the flow's own report: -11.9 ps) | sign-off run on tile-r7, 895afd0 |
| Setup, top | no negative slack, 1.0 GHz | 0.0 ps after the tree (-71.6 ps before the skid entry, cluster-r5); -298.8 ps on a few endpoints after global route | cluster-r6, estimate |
| Throughput, even mix (bench order) | 12.8 MACs a cycle at MAC_COUNT 4, scaled to 6.4 at MAC_COUNT 2 | 7.87 (MAC_COUNT 2); 14.39 at MAC_COUNT 4 | bench test=workload, 04a3260 |
| Throughput, alternating shapes | the same | 7.73 (MAC_COUNT 2); 14.85 at MAC_COUNT 4 | bench test=alternating, 04a3260 |
| Tile size | about 28,000 cells | 29,652 at synthesis, 32,736 routed | tile-r7 |
| Spine size | about 14,000 cells | 22,154 cells at synthesis with the skid entry (20,648 before) | synthesis at f7a83d5 |
| Tile utilization | 54% at RTL freeze | 54.1% placed | tile-r5, floorplan check |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r6 |
| SLVT share | at most 35% of cells | 0% placed | tile-r5, floorplan check |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | `signoff --only coverage`, 04a3260 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 | `signoff --only mutants`, ad89eae |
| Port registers off the mean arrival, tile | 5% of the period | 29.2 ps | tile-r7 |
| Static IR drop, tile | 0.5% | 0.308% (2.15 mV) at 47.2 mW with 5 mW added per bank; 0.543% on the grid of tile-r4 | sign-off run on tile-r7 |
| Static IR drop, top | 2.5% | not run | |
| Router markers | none | tile 0 | tile-r7 |
| DRC, LVS | clean | tile: LVS passes; DRC 32 M4 width and spacing markers where routed wires end on the west banks' pins (19,368 markers of rules that stock blocks break are not counted) | sign-off run on tile-r7 |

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
  pins) and writes its LEF, Liberty and SPEF one corner a session.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed databases, a four-state reset check in Icarus,
  a scan flush through every chain of both levels, the bump feed points of
  the top, and flat timing with the port register skew over both levels,
  each shown to fail on a planted fault.
- A proposed frozen outline (doc/spec.rst, section 8.3): tile
  79.164 um x 159.300 um at 54.1% placed, cluster 186.354 um x 344.790 um.

Open:
- The tile's sign-off run misses setup by 3.2 ps, hold by 6.2 ps at FF,
  slew by up to 28 ps on 17 pins, and has two scan ports without a buffer
  and 32 M4 markers at the west banks' pins (all in signoff/pending). The
  flow repairs on the global-route estimate, which reads up to 12 ps better
  than extraction at FF, and runs of one netlist differ by about 10 ps. A
  repair on the extracted routed database is the next step; a first script
  for it stopped at its incremental global route and was taken out.
- The top's setup misses by 298.8 ps after global route on a few
  endpoints, although the same database reads -9.3 ps on the placement
  estimate; the routed nets behind it were not read. The earlier miss on
  `result_ready` (cluster-r5) is gone with the skid entry in the result
  merge.
- The top has not been detail-routed on views of the routed tile, so it has
  no GDS, IR drop, flat timing or sign-off run yet.
- The tile defaults to MAC_COUNT 2, which comes nearest the planned 28,000
  cells (29,652 against 35,904 for four). The statement of work scales the
  throughput target with the MAC count, but the specification's locked goal
  `bench_macs_per_cycle` stays at 12.8, so it is listed in signoff/pending.
- The locked limits give `ope_tile` a planned size of 56,000 cells and
  `ope_cluster` 28,000, where the statement of work plans 28,000 a tile and
  14,000 for the spine. The size checks pass either way; the misstatement is
  noted here and not worked round.
- The bump grid of the IR analysis falls between the top's M9 strap pairs, so
  every bump is moved to the nearest strap of its rail, and VDD gets 28 bumps
  to 21 for VSS.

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
planted faults. On this machine it took 9 minutes 19 seconds from a clean
clone (6 flow threads, 4 sign-off cores). `make signoff` builds the tile to
GDS, writes its routed views, builds the top on them to GDS, runs every own
check (reset, floorplan on the placed and final databases, scan flush, bump
feed points, flat timing and its planted fault) and the sign-off command at
both levels, and fails at the end if any step failed. It prints the time of
each step. It has not yet been run from a clean checkout, so its duration is
not known; the tile's stages took 19 minutes to GDS on 8 threads (tile-r5).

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
