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

![Routed top, run cluster-r14](runs/img/cluster_r14_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

The design is **not signed off**. The last `make signoff` ran from a clean
clone at 1ef888b on the stages of the clean run at 361b5ac whose inputs had
not changed (runs/signoff_r13.rst). It failed in the tile's ECO step, whose
rule check (since reverted) was killed for memory, and was stopped; its
remaining steps ran by hand as the same make targets in the same clone at
64c705c. The results:

- The tile (tile-r13) gives SIGNOFF PASS, also with `--release`.
- The top (cluster-r14) gives SIGNOFF OPEN: every group passes but lvs
  `wells`, the listed `tool:` row.
- Flat timing over both levels meets setup and the port register skew, and
  misses hold at FF by 4.4 ps on the link inputs of the lower row (6.7 ps
  on 30 endpoints with the ECO tile).
- The ECO tile (tile-eco-r10) passes 26 groups, setup, hold, equivalence and
  the frozen database among them, and fails routing and drc on 74 corner
  spacing markers between nets that the ECO routed and nets it held.
- The ECO cluster keeps the frozen top, since timing is met on the ECO
  tile's views, and fails frozen and goals (the start and final layouts are
  the same), drc (the ECO tile's markers), levels (the ECO tile has no
  passing run) and lvs `wells` (the `tool:` row, now also listed for it).

Release 1.0 is not declared. Every miss stands in signoff/pending with its
figure.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +8.0 ps at SS | sign-off of tile-r13 (361b5ac), again at 1ef888b |
| Hold, tile | no negative slack | +16.5 ps at FF, both modes | same runs |
| Setup, top | no negative slack, 1.0 GHz | +41.1 ps at SS, every port group met | sign-off of cluster-r14, 1ef888b |
| Hold, top | no negative slack | +17.4 ps at FF | cluster-r14 |
| Flat timing, both levels | no negative slack | setup +8.0 ps (SS); hold +14.6 ps (SS) and -4.4 ps (FF, 17 endpoints, link inputs of the lower row; miss) | make flat-timing on cluster-r14 and tile-r13 |
| Port register skew across the levels | 50 ps (aim 40) | 33.9 ps at SS, 29.6 ps at FF (52.1 on cluster-r12) | same |
| Port registers off the mean, per level | 5% of the period | tile 27.4 ps, top 23.6 ps at SS | sign-off clocks group, tile-r13 and cluster-r14 |
| Clock-pin slew at TT | 60 ps | tile 38.0 ps, top 52.5 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, cluster-r14 sign-off |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 60.4% placed | tile-r13 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r14 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r14 floorplan check |
| SLVT share | at most 35% of cells | tile 0.4% (168 cells), top 0% | floorplan check, tile-r13 and cluster-r14 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r13 and cluster-r14 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | VDD 0.278%, VSS 0.300% | tile-r13 |
| Static IR drop, top | 2.5% | VDD 1.870%, VSS 1.470% | cluster-r14 |
| Power | none | tile 48.0 mW, cluster 208.0 mW at TT | tile-r13, cluster-r14 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r13, cluster-r14 |
| LVS | clean | tile passes; top fails only on the `wells` item of the `tool:` row; the own n-well check passes on both levels | tile-r13, cluster-r14 |
| ECO tile | signs off inside the frozen outline and pins | 26 groups pass (setup +8.0 ps, hold +19.7 ps, equiv, frozen, goals: 570 cells added, 1,318 nets rerouted); routing and drc fail on 74 corner spacing markers | tile-eco-r10, 64c705c |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +8.0 ps; hold -6.7 ps at FF on 30 endpoints (miss); port skew 32.6 ps at SS, 30.5 ps at FF | make flat-timing-eco, 64c705c |
| ECO cluster | signs off, the tile in all four places | 24 groups pass; fails frozen and goals (top kept unchanged, so start equals final), drc (the tile's markers), levels, lvs `wells` (`tool:`) | the top's ECO round, 64c705c |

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
- Static IR drop at the top: the M8 straps at 12.5 um instead of 25 um
  (0e2c85a), found by halving each layer's resistance in turn on
  cluster-r12's grid; VDD fell from 2.52% to 1.87%.
- Clock trees: the top's tree on LVT with the tile pins padded before the
  spine's trim, and trim chains split by place (cc73025). The top's clock
  pins read at most 52.5 ps of slew at TT (84.4 ps on cluster-r13 before the
  split), and the port registers lie within 23.6 ps of the mean.
- The ECO stage on the routed tile (runs/tile_eco_r2.rst): taps through a
  buffer at each tapped net's driver, fanout buffers on the new nets, and
  an 80 ps margin for the sizing of the new cone. The ECO tile meets setup
  (+8.0 ps) and hold (+19.7 ps at FF), equivalence, the frozen database and
  the size goals (570 cells added, 158 removed).
- The top's ECO round on the ECO tile's views: timing met on them, so the
  frozen top is kept (cells and nets unchanged).

Open:
- Flat hold at FF: -4.4 ps on 17 endpoints on cluster-r14 (-2.3 ps on
  cluster-r13, +17.5 ps on cluster-r12 with the RVT tree), all on the link
  inputs of the lower row, where a top input port feeds a tile's inward link
  register with nothing clocked between. The top's sign-off on the tile's
  views times the same path at +29.2 ps (cluster-r13): flat timing counts
  the port's budget from a register 15.8 ps earlier at FF, and the tile's
  Liberty hold time at its pin is 16.3 ps smaller than the flat path needs,
  8 ps of that the hold uncertainty that the top's session does not apply
  at the tile's pin (runs/signoff_r13.rst). Not changed yet.
- The ECO tile's routing: 74 corner spacing markers on M2 to M4 (31 of them
  in the GDS's drc) between nets the ECO routed and nets it held as special
  wiring, which the router does not hold to that rule. A rule check of the
  whole tile with fix rounds did not converge and took 28 GB; it was
  reverted (64c705c). Routing the patch with the other nets left as regular
  wires is the next step.
- The ECO cluster: the top's round keeps the frozen top, since timing is met
  on the ECO tile's views, so the sign-off command's frozen check refuses a
  start that is the final layout itself, and the ECO size goals have no
  figure; drc reports the ECO tile's markers inside the tiles, and levels
  finds no passing run of the ECO tile. Without one, the ECO cluster's run
  leaves the tiles' own power out of its power (16.1 mW against 208.0 mW)
  and IR drop (0.48% on VDD), so those two pass on figures that do not
  count the tiles. The `--release` verdicts are in runs/signoff_r13.rst;
  release 1.0 is not declared.
- The last `make signoff` was not one uninterrupted run: at 1ef888b it built
  the top from its tree step on the clean run of 361b5ac and failed in the
  tile's ECO step (the rule check above, killed for memory); it was stopped,
  and its remaining steps ran by hand as the same make targets in the same
  clone at 64c705c.
- Hold buffers: 7,900 in the tile from its 30 ps hold margin, 2,822 at the
  top (3,765 on cluster-r12). The cluster places 184,228 standard cells
  without taps and fill (130,722 of them logic), 46% over the statement of
  work's 126,000.
- The sign-off command's lvs `wells` item counts the 1,856 n-wells inside
  the four tiles (4 x 464) without their taps, while it notes the tile as
  traced to its pins; it is listed as a `tool:` row for the top and the ECO
  top, tried again with signoff 1.6d, and `make check-wells` stands in. The
  top's GDS holds `ope_tile` as one cell placed four times (two R0, two MY),
  not flattened.

## Size

The table below counts placed instances by kind on the final databases of
tile-r13 and cluster-r14 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 570 cells and
removes 158 (runs/tile_eco_r2.rst).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,446 | 20,938 | 130,722 |
| clock tree (with clock gates and trim buffers) | 891 | 1,513 | 5,077 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,174 | 1,609 | 6,305 |
| hold buffers | 7,900 | 2,822 | 34,422 |
| standard cells, taps and fill apart | 38,662 | 29,580 | 184,228 |
| taps | 2,399 | 8,210 | 17,806 |
| macros | 4 SRAMs | 4 tiles | 16 SRAMs |

The spine's 22,512 cells at synthesis are given by unit in section 5.5 of the
specification. The locked `cells` limits (56,000 a tile, 28,000 for the top)
are ceilings at twice each level's estimate, not planned sizes.

## Static IR drop

Sign-off analyses each rail at 0.70 V, the nominal supply, with 5 mW for each
active SRAM, and gives its percentages of that voltage. The top's M8 straps
run at 12.5 um since 0e2c85a (2.52% on VDD before).

| Level | Rail | Drop | Share | Run |
|---|---|---|---|---|
| tile | VDD | 1.94 mV, 0.278% | 0.5% | tile-r13 |
| tile | VSS | 2.10 mV, 0.300% | 0.5% | tile-r13 |
| top | VDD | 13.1 mV, 1.870% | 2.5% | cluster-r14 |
| top | VSS | 10.3 mV, 1.470% | 2.5% | cluster-r14 |
| sum | VDD | 15.0 mV, 2.15% (2.39% of 0.63 V) | 3% | |
| sum | VSS | 12.4 mV, 1.77% (1.97% of 0.63 V) | 3% | |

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
planted faults. On this machine it took about 630 s from a clean clone of
1ef888b, beside other runs; the later commits change only the tile ECO's
scripts, records and documents, which CI does not run.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count. `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS while the tile's ECO runs on the routed tile beside it,
runs every own check and the sign-off command at both levels and flat
timing, and then the top's round on the ECO tile's views, the ECO's sign-off
runs and flat timing again. Sign-off runs run beside the next steps. Each
step logs to build/signoff_steps/, and the target fails at the end if any
step failed. `make signoff SIGNOFF_RECORD=1` also renews runs/signoff.csv.
The steps' times on the last clean runs are in runs/signoff_r13.rst (tile
2,732 s to GDS, top 4,279 s, tile sign-off about 950 s, top sign-off about
1,400 s). `make handoff` collects the hand-off views of the ECO tile and the
ECO cluster (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner,
SDC per mode) into build/handoff/ with a manifest.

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
