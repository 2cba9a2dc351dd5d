# Outer-product engine cluster

The cluster computes batched complex matrix products (Gram matrices, channel
times precoder) for MIMO detection in a base-station vector DSP, in ASAP7 at
1.0 GHz. It holds one hardened tile, `ope_tile`, placed four times as two
mirrored pairs beside a spine of standard cells at the top level,
`ope_cluster`. Each tile keeps its operands in four SEC-DED protected
256x64 SRAM banks and accumulates 2x2 blocks of the product in an outer-product
array of two complex MACs. The spine takes batch descriptors over AXI4-Lite,
splits a 256-bit operand stream into the four tiles and merges their results
onto a 256-bit result stream. Two 257-bit links pass through the cluster from
west to east and back in exactly three cycles. A late change, readout rounding
half to even in place of half up, is made as an ECO on the routed tile.

![Routed top, run cluster-r12](runs/img/cluster_r12_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

The design is **not signed off**. The clean `make signoff` run at 09c5eea
(tile-r12, cluster-r12, ECO) is recorded in runs/signoff_r12.rst. The tile
signs off (SIGNOFF PASS, 28 groups, on tile-r11, which tile-r12 repeats to
the last figure). The top (cluster-r12, from the same run) passes 24 groups, setup
(+26.8 ps) and hold (+18.2 ps) among them, and misses the static IR drop on
VDD by 0.02 points (2.5213% against 2.5%); its slack and levels groups
failed only on a stale pending row and on the tile's stale recorded
figures, both corrected since; its own record group stays listed, and lvs
`wells` is the listed `tool:` row. Flat timing
over both levels meets setup and hold and misses the port register skew
(52.1 ps at FF against 50). The ECO's RTL, tests and stages are written, but
no ECO run reached sign-off. Every miss stands in signoff/pending with
its figure.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +8.0 ps at SS | sign-off on tile-r11 (6f5cdae), equal on tile-r12 (09c5eea) |
| Hold, tile | no negative slack | +16.5 ps at FF, both modes | same runs |
| Setup, top | no negative slack, 1.0 GHz | +26.8 ps at SS, every port group met | sign-off run of cluster-r12, 09c5eea |
| Hold, top | no negative slack | +18.2 ps at FF | cluster-r12 |
| Flat timing, both levels | no negative slack | setup +8.0 ps (SS), hold +14.2 ps (SS), +16.5 ps (FF) | make flat-timing on cluster-r12 and tile-r12 |
| Port register skew across the levels | 50 ps (aim 40) | 52.1 ps at FF, 50.1 ps at SS (lower row 42.3, upper row 52.1) | flat timing on cluster-r12 |
| Port registers off the mean, per level | 5% of the period | tile 27.4 ps, top 26.8 ps | sign-off clocks group, tile-r11 and cluster-r12 |
| Clock-pin slew at TT | 60 ps | tile 38.0 ps, top 55.8 ps | sign-off clocks group, same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels (9 on cluster-r10) | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, cluster-r12 sign-off |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 54.0% at floorplan, 60.4% placed | tile-r11 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r12 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r12 floorplan |
| SLVT share | at most 35% of cells | 0% at both levels | floorplan check, cluster-r12 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r12 and cluster-r12 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | VDD 0.278%, VSS 0.300% | tile-r12 |
| Static IR drop, top | 2.5% | VDD 2.521% (miss), VSS 2.158% | cluster-r12 |
| Power | none | tile 48.0 mW, cluster 207.6 mW at TT | tile-r12, cluster-r12 |
| Router markers, DRC | none, clean | 0 markers; drc passes at both levels | tile-r12, cluster-r12 |
| LVS | clean | tile passes; top fails only on the `wells` item of the `tool:` row; the own n-well check passes on both levels | tile-r12, cluster-r12 |

## Status

Closed:
- Specification with RTL freeze (section 1.5), interface, review table and
  integration notes (doc/), with the reference model and its cycle model
  (model/).
- Full-size RTL of every unit of the plan, and a self-checking cluster
  testbench written from the specification, passing all twelve runs at both
  levels, with coverage and mutants at both levels in CI. After RTL freeze
  the load split and the result merge were changed, each for a setup miss on
  an input port that sign-off reported (runs/port_survey_r9.rst): the load
  pins now reach only their input registers, and `result_ready` four
  registers instead of 533.
- The readout ECO (round half to even): section 2.4 with the table of cases,
  the model in both modes, eco/rtl_round_half_even.patch and
  eco/tb_round_half_even.patch, which `make eco-src` applies to a copy, and
  a directed bench run that checks every case; the frozen bench still passes
  on the frozen RTL.
- Constraints for `func` and `shift` at both levels, with the port budgets
  counted from the register at the mean clock arrival in every flow session
  as in sign-off (the repair after routing had picked one 14 ps early).
- The tile's flow from synthesis to GDS and its views one corner a session,
  with the mean arrival of its port registers per corner; the top's flow on
  those views from synthesis to GDS, its tree balanced to the tile's port
  registers and the spine's port registers trimmed to them, with a repair
  on extracted parasitics after routing.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed and final databases, a four-state reset
  check, a scan flush through every chain of both levels, the bump feed
  points, n-well taps on the GDS of both levels, and flat timing with the
  port register skew over both levels, each shown to fail on a planted
  fault.

Open:
- Static IR drop on VDD at the top: 2.5213% of 0.70 V (17.6 mV at
  `u_tile3`) against the top's 2.5% share on cluster-r12 (2.496% on
  cluster-r9). The tile's 30 ps hold margin added 3,720 hold buffers a tile
  and raised its power to 48.0 mW; the top's grid is unchanged. Taken
  against the SS corner's 0.63 V instead of the nominal 0.70 V, the top's
  VDD drop would read 2.80% and the sum of both levels 3.11%, over the
  statement of work's 3%.
- Port register skew across the levels: 52.1 ps at FF and 50.1 ps at SS on
  cluster-r12 against 50 ps (the lower row fell from 51.1 to 42.3 ps). The
  upper row's tile pins were padded after the spine's trim, and the top's
  RVT tree lets the tiles fall 35 to 45 ps behind the spine at FF. The flow
  now pads the tile pins first and builds the top's tree on LVT
  (runs/cluster_r11.rst: -7 ps at SS, +22 to +25 ps at FF at the tree
  stage), but that tree was not routed: its detailed route was stopped three
  times by the out-of-memory killer while the clean run routed beside it.
  The tile's own port registers spread 43.5 ps after routing, since the
  trim at placement does not survive routing.
- The ECO: the RTL and bench patches, the directed rounding run, the tile's
  ECO stage (cone copy of the eight changed `round_bit` registers, 303 cells
  added and 158 removed, also in the clean run), the top's round, the ECO
  sign-off configurations with their `[frozen]` tables and goals, and
  `make handoff` are written. The tile's stage ran end to end on tile-r9's
  routed database (runs/tile_eco_r1.rst): equiv and frozen pass (303 cells
  added, 158 removed, 860 nets rerouted), but setup misses by 108 ps on 73
  endpoints, because the patch tapped a 105-pin net, and the repair after
  routing crashes in `repair_timing`. With the
  frozen tile standing in for the ECO tile, the top's round took setup from
  -8.8 to +5.6 ps (8 buffers, 30,934 nets rerouted) and `make handoff` wrote
  every view with its manifest, but the clean
  run's tile ECO step was still routing when the session ended, so no ECO
  database has been signed off, flat timing after the ECO has not run, and
  the hand-off views and `signoff run --release` have not been built or run.
  Release 1.0 is not declared.
- Hold buffers: 7,900 in the tile (4,180 on tile-r9), from the 30 ps hold
  margin at global route; 3,765 at the top (5,808 on cluster-r9). The
  cluster places 185,041 standard cells without taps and fill (130,722 of
  them logic), 47% over the statement of work's 126,000.
- The sign-off command's lvs `wells` item counts the 1,856 n-wells inside
  the four tiles (4 x 464) without their taps, while it notes the tile as
  traced to its pins; it is listed as a `tool:` row, and `make check-wells`
  stands in. The top's GDS holds `ope_tile` as one cell placed four times
  (two R0, two MY), not flattened.
- The flow at the final commit (tile pins padded first, LVT tree at the
  top) differs from the clean run's 09c5eea in the top's tree only, and has
  not run from a clean checkout.

## Size

The table below counts placed instances by kind on the final databases of
tile-r12 and cluster-r12 (flow/common/cell_kinds.py), against the statement of work's
126,000 cells and 16 SRAMs.

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,446 | 20,938 | 130,722 |
| clock tree (with clock gates and trim buffers) | 891 | 1,370 | 4,934 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,174 | 1,622 | 6,318 |
| hold buffers | 7,900 | 3,765 | 35,365 |
| standard cells, taps and fill apart | 38,662 | 30,393 | 185,041 |
| taps | 2,399 | 8,210 | 17,806 |
| macros | 4 SRAMs | 4 tiles | 16 SRAMs |

The spine's 22,512 cells at synthesis are given by unit in section 5.5 of the
specification. The locked `cells` limits (56,000 a tile, 28,000 for the top)
are ceilings at twice each level's estimate, not planned sizes.

## Static IR drop

Sign-off analyses each rail at 0.70 V, the nominal supply, with 5 mW for each
active SRAM, and gives its percentages of that voltage.

| Level | Rail | Drop | Share | Run |
|---|---|---|---|---|
| tile | VDD | 1.94 mV, 0.278% | 0.5% | tile-r12 |
| tile | VSS | 2.10 mV, 0.300% | 0.5% | tile-r12 |
| top | VDD | 17.6 mV, 2.521% | 2.5% | cluster-r12 |
| top | VSS | 15.1 mV, 2.158% | 2.5% | cluster-r12 |
| sum | VDD | 2.80% | 3% | |
| sum | VSS | 2.46% | 3% | |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD with its flow scripts (ORFS) and the
ASAP7 platform with its fakeram macros, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3 ($PYTHON_EXE with the klayout module for
the n-well check).

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's
tests, the testbench with coverage and mutants at both levels through
`signoff`, the tile's flow through placement, `signoff --early` at both
levels, and the floorplan and scan check on the placed tile together with its
planted faults. On this machine it took 480 s from a clean clone of a811f3c.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count. `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS, runs every own check and the sign-off command at both
levels and flat timing, and then the ECO: the tile's round on its routed
database, the top's round on the ECO tile's views, their sign-off runs and
flat timing again. Sign-off runs and flat timing run beside the next flow
steps. Each step logs to build/signoff_steps/, and the target fails at the
end if any step failed. From a clean clone of 09c5eea, with SIGNOFF_JOBS=4 on a shared machine,
the tile took 3,000 s to GDS, the top 4,750 s, the tile's sign-off run
1,364 s and the top's 1,816 s beside the ECO step (runs/signoff_r12.rst);
the ECO steps did not finish. `make handoff` collects the hand-off
views of the ECO tile and the ECO cluster (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF per corner, SDC per mode) into build/handoff/ with a manifest.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| tb/ | cluster testbench |
| model/ | Python reference and cycle model |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, pins, grid, placement, clock tree, routing, ECO and hand-off scripts |
| eco/ | the ECO's RTL and bench patches and the make fragment that applies them |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks |
| tests/cases/ | planted faults for those checks |
| runs/ | run table, run records and pictures |
| doc/ | specification, interface, review table, integration notes |
