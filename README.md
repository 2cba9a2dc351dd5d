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

![Routed top, run cluster-r23](runs/img/cluster_r23_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.2 is commit ae1ef40.** `make signoff SIGNOFF_RECORD=1` ran
from a clean clone of ae1ef40 at the pinned 8 threads (runs/signoff_r17.rst,
runs tile-r21, tile-eco-r17 and cluster-r23), and `signoff run --release`
then ran at every level on its databases:

- The tile, the ECO tile, the top and the ECO top give SIGNOFF PASS.
- With `--release` they pass as well: `ope_tile` (28 groups),
  `ope_tile_eco` (29), `ope_cluster` (29) and `ope_cluster_eco` (30).
- Every own check passes: flat timing over both levels with the port
  register skew (frozen and after the ECO), the four-state reset check, the
  scan flush, the floorplan checks, the bump feed points and the n-well
  check.
- `make handoff` builds the ECO tile's and ECO cluster's views, with a
  manifest naming ae1ef40.

**Release 1.3 is in work and has no clean sign-off run yet.** Since 1.2 the
Liberty views of the tile and of the cluster carry derated port timing, and
`make view-check` compares them with flat timing port by port, frozen and
after the ECO, as part of `make signoff` (doc/integration.rst, section 7.6;
runs/views_r1.rst). On release 1.2's databases the old views read up to
179 ps better than flat timing at a tile pin and 142 ps at a cluster port;
the new ones stay within 2 ps on every link, result, AXI and reset port.
Flat timing now reads the tile's SPEF with the coupling at its port nodes
grounded, which OpenSTA otherwise leaves out, and extracts the ECO top with
the platform's layer resistances set, without which it read a coarser RC
network than the hand-off's extraction of the same database. With correct views the tile's
flow SDC drops its 15 ps of hold room on the inputs, and the top clocks the
load ports' input registers from a root of their own. Runs tile-r22,
tile-eco-r18 and cluster-r24, built in the working folder at 31c39f1,
sign off at all four levels; the cluster holds 10,605 hold
buffers instead of 13,860, above the target of 8,000 (runs/tile_r22.rst).
The same `make signoff` steps in the working folder passed every own check
and flat timing (setup +32.7 ps, hold +4.1 ps at FF, port skew 32.3 ps;
after the ECO +11.8 ps, +4.6 ps and 32.2 ps), and the view check failed as
listed under Open. The release run from a clean clone, `--release` and
`make handoff` for release 1.3 have not been run.

Release 1.2 recovers hold buffers. Scan chains are ordered along the clock
tree once it is built, at the tile and in the spine; the tile's hold margin
at global route is 15 ps instead of 30, derived from the measured
correlation with the sign-off extraction, with the old room kept on its
input ports for flat timing; the top's repair after routing uses 12 ps
instead of 20 (runs/tile_r20.rst). The tile places 3,044 hold buffers
instead of 7,900 (target: at most 3,950), the top 1,684 instead of 2,807,
and the cluster 163,687 standard cells instead of 184,210. The tables by
class and kind against release 1.1 are in runs/release_compare.rst.

Release 1.1 (b2dd7f5) stays buildable at its commit, and release 1.0
(2d2bb6d) at its own. Release 1.1 fixed the lvs `wells` item of 1.0: the
top now places the tile's tap master, since the sign-off command counts as
taps only the masters that the level's own database places.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +19.8 ps at SS | sign-off of tile-r21, clean run at ae1ef40 |
| Hold, tile | no negative slack | +11.5 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +46.2 ps at SS, every port group met | sign-off of cluster-r23, same run |
| Hold, top | no negative slack | +10.2 ps at FF | cluster-r23 |
| Flat timing, both levels | no negative slack | setup +19.8 ps (SS); hold +16.9 ps (SS) and +10.2 ps (FF) | make flat-timing on cluster-r23 and tile-r21 |
| Port register skew across the levels | 50 ps (aim 40) | 35.6 ps at SS, 31.4 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 25.3 ps, top 21.5 ps at SS | sign-off clocks group, tile-r21 and cluster-r23 |
| Clock-pin slew at TT | 60 ps | tile 38.8 ps, top 48.2 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r21 and cluster-r23 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 57.5% placed | tile-r21 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r23 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r23 floorplan check |
| SLVT share | at most 35% of cells | tile 0.5% (165 cells), top 0% | floorplan check, tile-r21 and cluster-r23 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r21 and cluster-r23 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | VDD 0.28%, VSS 0.30% | tile-r21 |
| Static IR drop, top | 2.5% | VDD 1.86%, VSS 1.46% | cluster-r23 |
| Power | none | tile 47.6 mW, cluster 206.4 mW at TT | tile-r21, cluster-r23 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r21, cluster-r23 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r21, cluster-r23 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 569 cells added, 1,141 nets rerouted, setup +0.6 ps, hold +11.6 ps | tile-eco-r17, clean run at ae1ef40 |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +0.6 ps; hold +21.5 ps (SS) and +10.8 ps (FF); port skew 33.1 ps at SS, 36.2 ps at FF | make flat-timing-eco on the ECO top and tile-eco-r17, ae1ef40 |
| Hold buffers | at most 3,950 a tile (half of release 1.0's) | tile 3,044, top 1,684, cluster 13,860 | tile-r21, cluster-r23 (make hold-survey) |
| Hold buffers, cluster (release 1.3 work) | below 8,000 | 10,605: tile 2,304, top 1,389; not met | tile-r22, cluster-r24, working folder at 31c39f1 |
| Views against flat timing (release 1.3 work) | no port more than 2 ps better, no class more than 10 ps worse, setup at SS and hold at FF | 25 port checks up to +4.4 ps better; every class mean within +1.8 ps; fails, listed in signoff/pending | make view-check on tile-r22 and cluster-r24 |
| ECO cluster | signs off, the tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted (goals 0 and 0); power 206.8 mW with the tiles, IR 1.86% | the top's ECO round on cluster-r23, ae1ef40 |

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
  and in flat timing as in sign-off.
- The tile's flow from synthesis to GDS and its views one corner a session,
  with the mean arrival of its port registers per corner; the top's flow on
  those views from synthesis to GDS, its tree balanced to the tile's port
  registers and the spine's port registers trimmed to them, far leaf sinks
  moved to a near leaf buffer, a repair on extracted parasitics after
  routing and a Vt swap of drivers that miss slew once routed.
- The project's own checks: floorplan, pins, scan chains, SLVT share and
  routing layers on the placed and final databases, a four-state reset
  check, a scan flush through every chain of both levels, the bump feed
  points, n-well taps on the GDS of both levels, and flat timing with the
  port register skew over both levels, each shown to fail on a planted
  fault.
- The ECO stage on the routed tile: the patch's nets routed incrementally
  among the tile's routed wires (runs/tile_eco_r11.rst), after taps through
  a buffer at each tapped net's driver, fanout buffers on the new nets and
  an 80 ps sizing margin (runs/tile_eco_r2.rst). The ECO tile signs off.
- The top's ECO round on the ECO tile's views: where timing is met, the
  frozen top's cells and wires are kept and its database is read again
  against the ECO tile's abstract, so that the frozen check compares two
  databases.
- `make handoff` builds the 22 hand-off views with a manifest.
- Release 1.1 (b2dd7f5) signs off at every level from one clean
  `make signoff` and passes `--release` at all four configurations; the
  top places the tile's tap master, and no row stands in signoff/pending.
- Release 1.2 (ae1ef40) signs off the same way with the hold buffers
  recovered: 3,044 in the tile (target 3,950) and 1,684 at the top, every
  buffer classed by the path it pads (`make hold-survey`, runs/tile_r20.rst
  and runs/signoff_r17.rst).
- Views that agree with flat timing: the tile's and the cluster's Liberty
  views carry the 5% OCV in their constraints, a late and an early
  clock-to-output arc, and tables over data transition and load; the
  cluster's model is written flat with its tiles; flat timing grounds the
  tile's port couplings; `make view-check` holds each level's views to flat
  timing port by port, and `make view-check-fault` shows it failing on a
  view made optimistic on purpose (runs/views_r1.rst).

Open:
- Release 1.3 has no clean `make signoff SIGNOFF_RECORD=1` run yet, nor
  `--release` runs or a hand-off at its commit; its figures above come from
  the working folder. runs/release_compare.rst still compares releases 1.1
  and 1.2 and names their build folders; its generator now names runs and
  commits, and the file will be written again for release 1.3 against 1.2.
- The slew step of the top's flow only swaps RVT drivers for their LVT
  twins, and an LVT miss stops the flow. The release runs of 1.0 and 1.1
  found no miss; in release 1.2 it swapped two drivers (`_21567_` and
  `_21942_`, RVT to LVT) and the misses cleared. A miss on an LVT driver
  has not occurred.
- The tile's flow of releases 1.0 and 1.1 was not repeatable to the bit at
  the pinned thread count. Six clean runs gave one of two tiles: tile-r14 and tile-r16 (38,665 cells,
  setup +12.9 ps), tile-r13, tile-r15 and tile-r17 (38,662 cells, setup
  +8.0, +3.2 and +8.0 ps). Both sign off. The databases of tile-r16 and
  tile-r17 are equal up to detailed placement; `optimize_mirroring` then
  orients two flops (`u_link_outward/out_data[175]` and `[176]`) the other
  way, a tie of 0.2 um of wire, and the layouts part from there. Run alone
  on the same database, twelve times, the step always gave tile-r17's
  orientation, so the cause lies in the tool's session and not in the
  project's scripts (runs/tile_r20.rst, section 5). The flow of release
  1.2 has run once at 8 threads (tile-r21) and once at 4 (tile-r20), with
  the same cell and hold-buffer counts and a different detailed route.
- Mutant 30 survives at the top (ope_fifo.sv line 75, in the logic of
  `not_full` of the readout's result FIFO in `u_tile0`; the group passes at
  96.7%, as on the earlier runs). `make prove-readout` (tb/formal) proves it
  equivalent at the readout's outputs by k-induction with SymbiYosys, on the
  frozen and on the ECO RTL: from reset, the readout's occupancy counter
  keeps the FIFO from being offered a block while full, so `not_full` is
  read only where both versions agree. A cover shows the mutant's change is
  reached (the FIFO full and the two flags apart), and a bad input that lets
  a fifth block in fails the proof on the outputs. The survivor stays in the
  sign-off's count; the draw and the design are unchanged.
- The view check (`make view-check`) still fails on 25 port checks of
  tile-r22 and cluster-r24 and 27 after the ECO, none more than 4.4 ps
  better on the views than flat: the tiles' `scan_in` at SS setup in shift mode, their `load_valid`
  and `cmd_data[4]` and the cluster's `scan_in[17]` at FF hold. The cause
  is that a Liberty input pin is one lumped capacitance, so the top's driver
  sees the tile's net behind the pin without its resistance: on
  `load_valid` (11.1 fF) and on the slow scan wires to the upper tiles
  (440 ps of transition at `u_tile3/scan_in[0]`), as traced on release
  1.2's databases (runs/views_r1.rst, section 4). The rows stand in signoff/pending.
  Release 1.2's own views still read up to 179 ps better than flat timing;
  its flat hold across the levels at FF is +13.4 ps frozen and +10.8 ps
  after the ECO (doc/integration.rst, section 7.5).
- Port register skew across the levels in release 1.2 is at most 35.6 ps
  frozen (SS) and 36.2 ps after the ECO (FF), under the 40 ps aim (41.9 ps
  on release 1.0).
- The cluster's hold buffers are 10,605 on tile-r22 and cluster-r24
  (2,304 a tile, 1,389 at the top), above the target of 8,000, after the
  first of three allowed attempts (the views, the input room and the load
  input root). Both levels' remaining buffers come from the port budget:
  each port's hold check launches on the early edge of the budget's
  reference register and captures on the late edge of the port register,
  with no common clock path. The tile's 1,790 link-input buffers pad link
  registers that capture 28 ps after the reference launches at FF, half
  the skew of their clock gate's branch and half OCV, and the top's 998
  pad the load inputs at about 300 ps of insertion (runs/tile_r22.rst,
  section 3). The link inputs end with +20.6 ps of hold at the median; a
  trial judged at global route only, with the flow SDC's minimum input delay
  at +10 ps on them, placed 419 fewer buffers a tile. The cluster places 163,687
  standard cells in release 1.2, 30% over the statement of work's 126,000.
- The tile ECO's route step stopped on a pin without an access point
  (DRT-1231) on a net that the patch did not touch, three times in release
  1.2 and twice in tile-eco-r18, each time on the scan pin of an
  accumulator-file flop. Each of those nets had its wire cut by the tile's
  route at an edge of the router's workers, beyond the pin's last access
  point, and the ECO's route meets the same edges (runs/tile_eco_r20.rst).
  The route step now takes such nets up with the patch's (19 and 22 nets),
  and both layouts routed in one session with 0 markers (tile-eco-r21,
  -r20). On tile-r22 the new route of the rounding cone misses setup by
  2.5 ps at SS on the flow's extraction, against +11.8 ps in tile-eco-r18,
  and neither route was signed off.
- The ECO tile's setup slack in release 1.2 is +0.6 ps at SS, on the new
  rounding cone (tile-eco-r17); the trial on tile-r20 had +7.0 ps. It is
  also the flat setup figure after the ECO.

## Size

The table below counts placed instances by kind on the final databases of
tile-r21 and cluster-r23 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 569 cells and
removes 158 (tile-eco-r17).

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,446 | 20,938 | 130,722 |
| clock tree (with clock gates and trim buffers) | 891 | 1,464 | 5,028 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,179 | 1,659 | 6,375 |
| hold buffers | 3,044 | 1,684 | 13,860 |
| standard cells, taps and fill apart | 33,811 | 28,443 | 163,687 |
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
| tile | VDD | 1.94 mV, 0.28% | 0.5% | tile-r21 |
| tile | VSS | 2.09 mV, 0.30% | 0.5% | tile-r21 |
| top | VDD | 13.0 mV, 1.86% | 2.5% | cluster-r23 |
| top | VSS | 10.2 mV, 1.46% | 2.5% | cluster-r23 |
| sum | VDD | 14.9 mV, 2.13% (2.37% of 0.63 V) | 3% | |
| sum | VSS | 12.3 mV, 1.76% (1.95% of 0.63 V) | 3% | |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD with its flow scripts (ORFS) and the
ASAP7 platform with its fakeram macros, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, SymbiYosys with Yices 2 (`sby`, `yices-smt2`) for the
readout's equivalence proof, and Python 3 ($PYTHON_EXE with the klayout module
for the n-well check).

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's
tests, the testbench with coverage and mutants at both levels through
`signoff`, the readout's equivalence proof against the top's surviving mutant
(`make prove-readout`), the tile's flow through placement, `signoff --early` at both
levels, and the floorplan and scan check on the placed tile together with its
planted faults. On this machine it took 448 s from a clean clone of 076d028,
with the view check and the runs tile-r22 to cluster-r24 recorded.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count; even so, two runs of the tile
with the same inputs were seen to differ (see Open). `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS while the tile's ECO runs on the routed tile beside it,
runs every own check and the sign-off command at both levels and flat
timing, and then the top's round on the ECO tile's views, the ECO's sign-off
runs and flat timing again. Sign-off runs run beside the next steps. Each
step logs to build/signoff_steps/, and the target fails at the end if any
step failed. `make signoff SIGNOFF_RECORD=1` also renews runs/signoff.csv.
The steps' times on the release run are in runs/signoff_r17.rst (10,006 s
in all: tile 1,591 s to GDS, tile ECO 3,138 s, top 3,666 s, tile sign-off
592 s, top sign-off 1,272 s). `make handoff` collects the hand-off views of the ECO tile and the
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
