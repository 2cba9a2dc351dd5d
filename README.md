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

![Placed cluster, run cluster-r3](runs/img/cluster_r3_placed.png)

The design is **not signed off**. Both levels are placed at 1 GHz from the
RTL. The tile has a first clock tree and route (run tile-r4, 2.1 ps short of
setup, 9 router markers, a GDS without bank layouts); the top has a first
clock tree and global route on trial views only (run cluster-r4). No whole
sign-off run has finished.

## Targets and results

The figures below come from the runs named beside them, on the RTL of the
commit named. Timing is at SS with ideal clocks after placement, so every
slack is an estimate before the clock tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV | +6.3 ps setup after placement | tile-r3, 04a3260 |
| Core clock, top | 1.0 GHz at SS, 5% OCV | +7.2 ps setup after global-route estimate | cluster-r3, 04a3260 |
| Throughput, even mix (bench order) | 12.8 MACs a cycle at MAC_COUNT 4, scaled to 6.4 at MAC_COUNT 2 | 7.87 (MAC_COUNT 2); 14.39 at MAC_COUNT 4 | bench test=workload, 04a3260 |
| Throughput, alternating shapes | the same | 7.73 (MAC_COUNT 2); 14.85 at MAC_COUNT 4 | bench test=alternating, 04a3260 |
| Tile size | about 28,000 cells | 29,652 cells at synthesis | tile-r3, 04a3260 |
| Spine size | about 14,000 cells | 20,648 cells at synthesis | cluster-r3 |
| Tile utilization | 54% at RTL freeze | 54.2% placed | tile-r3 |
| Channel between tile rows | at most 10 um | 8 um | cluster-r3 |
| SLVT share | at most 35% of cells | 0% in the tile | tile-r3 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | `signoff --only coverage`, 04a3260 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29 of 30 and 20 of 20; tile 30 of 30 and 20 of 20 | `signoff --only mutants`, ad89eae |
| Setup and hold with parasitics, tile | no negative slack in any mode | setup -2.1 ps on one endpoint at SS, hold +2.2 ps at FF | tile-r4 |
| Port registers off the mean arrival, tile | 5% of the period | 28.7 ps | tile-r4 |
| Static IR drop | 0.5% tile, 2.5% top | not run | |
| DRC, LVS | clean | 9 router markers on the tile (M6 pin spacing); decks not run | tile-r4 |

## Status

Closed:
- Specification, interface, review table and integration notes (doc/), with
  the reference model and its cycle model (model/).
- Full-size RTL of every unit of the plan, and a self-checking cluster
  testbench written from the specification, passing all twelve runs at both
  levels, with coverage and mutants at both levels.
- Constraints for `func` and `shift` at both levels, and both flows through
  detailed placement with scan flops swapped in and stitched.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed databases, a four-state reset check in Icarus,
  and a scan flush through every chain of both levels, each shown to fail on
  a planted fault.

Open:
- The tile defaults to MAC_COUNT 2, which comes nearest the planned 28,000
  cells (29,652 against 35,904 for four). The statement of work scales the
  throughput target with the MAC count, but the specification's locked goal
  `bench_macs_per_cycle` stays at 12.8, so it is listed in signoff/pending.
- The locked limits give `ope_tile` a planned size of 56,000 cells and
  `ope_cluster` 28,000, where the statement of work plans 28,000 a tile and
  14,000 for the spine. The size checks pass either way; the misstatement is
  noted here and not worked round.
- The tile's pin script leaves feedthrough pins one track from the M6
  straps, which gives 9 spacing markers; its GDS has empty bank cells,
  because no bank layout is merged. The top has not been routed on views of
  the routed tile. No abstract of the routed tile, whole sign-off run, IR
  drop or flat timing exists yet.
- The top is placed from a trial abstract of the placed tile, so its figures
  are estimates.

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
clone (6 flow threads, 4 sign-off cores). `make signoff` runs the whole
sign-off command at both levels.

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
