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

![Routed top, run cluster-r32](runs/img/cluster_r32_routed.png)

RTL freeze is declared from commit a9a4d53 on (specification, section 1.5):
the tile's outline is fixed at 79.164 um x 159.300 um and the cluster's at
196.344 um x 344.790 um. The two RTL changes since (the load split's and the
result merge's port registers) give their reason in their commit messages
and in runs/port_survey_r9.rst.

**Release 1.5 is commit 2e82ac5.** `make signoff SIGNOFF_RECORD=1` ran
from a clean clone of 2e82ac5 at the pinned 8 threads in 2 hours 57 minutes
(runs/signoff_r22.rst, runs tile-r30, tile-eco-r28, tile-metal-eco-r5,
cluster-r32 and cluster-metal-eco-r3), and `signoff run --release` ran on
its databases:

- All six configurations give SIGNOFF PASS (setup at SS, hold at FF):
  `ope_tile` (+19.4 ps, +8.7 ps), `ope_tile_eco` (+20.4 ps, +9.5 ps),
  `ope_tile_metal_eco` (+19.9 ps, +9.0 ps, 0 cells added, 305 nets
  rerouted against the goal of 340), `ope_cluster` (+27.0 ps, +9.8 ps),
  `ope_cluster_eco` and `ope_cluster_metal_eco` (both +27.0 ps, +9.8 ps,
  the frozen top kept). `signoff run --release` passes at every one:
  `ope_tile` (28 groups), `ope_tile_eco` (29), `ope_tile_metal_eco` (29),
  `ope_cluster` (29), `ope_cluster_eco` (30) and `ope_cluster_metal_eco`
  (30).
- Flat timing over both levels passes frozen (setup +19.4 ps, hold +9.8 ps
  at FF, port register skew 35.9 ps) and after the ECO (+20.4 ps, +9.8 ps,
  34.3 ps) and after the metal-only ECO (+19.9 ps, +9.8 ps, 34.7 ps).
- The view check passes frozen at both levels, with no port more than
  2 ps better on the views than flat (release 1.4: 46 failures). After the
  ECO and after the metal-only ECO it fails on two cluster ports,
  `scan_in[1]` and `scan_in[5]` at SS setup in shift mode, up to +2.06 ps;
  the cause is the cluster's clock pin, which the view lumps at the upper
  end of the trunk buffer's own Liberty range (runs/views_r3.rst,
  section 5). `make signoff` therefore fails in `view-check-eco` and
  `view-check-metal-eco`, and the row stands in signoff/pending. Both
  planted faults are caught.
- The four-state reset check, the scan flush, the floorplan checks, the
  bump feed points and the n-well check pass.
- `make handoff` and `make handoff-metal-eco` ran at 2e82ac5; both
  manifests name the commit without changes (the metal-only one written
  again, runs/signoff_r22.rst, section 5).
- The cluster holds 3,987 hold buffers (811 a tile, 743 at the top),
  below the target of 8,000 (release 1.4: 4,036).

Release 1.5 puts each tile port's first or last cell at its pin, with the
pin's net dont_touch (`flow/common/pin_cells.tcl`), and gives the views'
input pins a capacitance range (`flow/common/pin_load.py`), so that a
parent reads the tile's pins as flat timing does (doc/integration.rst,
section 7.6; runs/views_r2.rst, runs/views_r3.rst). runs/release_compare.rst
sets it against release 1.4 by class, kind, area, power and slack.

Main has moved on from 2e82ac5: the views give the clock pins a range too,
and take each load pin at the low end of its own Liberty range (5bbdd29).
Written again on release 1.5's raw models, the three view checks pass with
no failure, the cluster's scan inputs within +0.8 ps (runs/signoff_r22.rst,
section 3); no clean run has used it. The metal-only ECO's view check
builds only the cluster's views since efaf84f, so that a recorded run's
hand-off manifest names a clean tree.

Release 1.4 (beab83c) signed off the same way at its six configurations
(runs/signoff_r21.rst), with `signoff run --release` passing at each and the
view check failing on lumped views (46 port checks frozen, 43 and 41 after
the ECOs, up to +5.2 ps). Its last steps ran in the same clone and build
after the session that started `make signoff` had ended during the first
view check, so that command gave no verdict of its own; `make handoff` and
`make handoff-metal-eco` ran at beab83c.

Release 1.4 puts spare-cell groups into both bases (specification, section
8.5: 51 groups of 21 cells in the tile, 84 in the spine) and makes
symmetric saturation a metal-only ECO of the routed ECO tile (section 8.6):
112 spare cells rewired, no cell added, removed, moved or resized, the base
layers unchanged, and the worst path through the new cells +611.7 ps at SS
and +28.3 ps of hold at FF. Hold is repaired with the kit's `HB*xp67` delay
cells first (runs/hold_delay_cells.rst), and both the frozen tile and the
ECO tile end their route with a Vt swap to SLVT on paths within 15 ps of
setup, which keeps every wire (runs/signoff_r20.rst). The tables by class
and kind against release 1.3 are in that release's copy of
runs/release_compare.rst.

Release 1.3 (883634f) signed off the same way at its four configurations
(runs/signoff_r18.rst), with the view check failing on 12 port checks up to
4.0 ps better on the views than flat.

Release 1.3 holds each level's Liberty views to flat timing. The views carry
the 5% OCV in their constraints, a late and an early clock-to-output arc and
tables over data transition and load, and the cluster's model is written
flat with its tiles (doc/integration.rst, section 7.6; runs/views_r1.rst).
Release 1.2's views read up to 179 ps better than flat timing at a tile pin.
With correct views the tile's flow SDC drops its 15 ps of hold room on the
inputs, and the top clocks the load ports' input registers from a root of
their own. The cluster holds 11,271 hold buffers instead of 13,860 (2,303 a
tile, 2,059 at the top), above the target of 8,000.

Release 1.2 (ae1ef40) signed off the same way and recovered hold buffers.
Scan chains are ordered along the clock tree once it is built, at the tile
and in the spine, the tile's hold margin at global route is 15 ps instead of
30, and the top's repair after routing uses 12 ps instead of 20
(runs/tile_r20.rst). The tile placed 3,044 hold buffers instead of 7,900
(target: at most 3,950), the top 1,684 instead of 2,807 (runs/signoff_r17.rst,
section 2).

Releases 1.3 (883634f), 1.2 (ae1ef40), 1.1 (b2dd7f5) and 1.0 (2d2bb6d) stay
buildable at their commits. Release 1.1 fixed the lvs `wells` item of 1.0: the
top now places the tile's tap master, since the sign-off command counts as
taps only the masters that the level's own database places.

## Targets and results

The figures below come from the runs named beside them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Figures of the
top rest on abstract views of the tile and on the SRAM's typical-only model
derated by 10%, and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, tile | no negative slack, 1.0 GHz | +19.4 ps at SS, after the swap of 74 cells to SLVT | sign-off of tile-r30, clean run at 2e82ac5 |
| Hold, tile | no negative slack | +8.7 ps at FF, both modes | same run |
| Setup, top | no negative slack, 1.0 GHz | +27.0 ps at SS, every port group met | sign-off of cluster-r32, same run |
| Hold, top | no negative slack | +9.8 ps at FF | cluster-r32 |
| Flat timing, both levels | no negative slack | setup +19.4 ps (SS); hold +29.1 ps (SS) and +9.8 ps (FF) | make flat-timing on cluster-r32 and tile-r30 |
| Port register skew across the levels | 50 ps (aim 40) | 35.9 ps at SS, 26.7 ps at FF | same |
| Port registers off the mean, per level | 5% of the period | tile 22.2 ps, top 16.4 ps at SS | sign-off clocks group, tile-r30 and cluster-r32 |
| Clock-pin slew at TT | 60 ps | tile 32.6 ps, top 43.7 ps | same runs |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at both levels | same runs |
| Throughput, even mix (bench order) | 6.4 MACs a cycle at MAC_COUNT 2 | 7.87 | bench, sign-off runs of tile-r30 and cluster-r32 |
| Throughput, alternating shapes | 6.4 | 7.727 | same |
| Tile outline | 79.164 x 159.300 um (12,611 um2) | 12,610.8 um2, 57.2% placed | tile-r30 |
| Cluster outline | 196.344 x 344.790 um (67,698 um2) | 67,697.4 um2 | cluster-r32 |
| Channel between tile rows | at most 10 um | 8.1 um | cluster-r32 floorplan check |
| SLVT share | at most 35% of cells | tile 0.6% (206 cells), top 0% | floorplan check, tile-r30 and cluster-r32 |
| Link latency | exactly 3 cycles edge to edge | passes | bench test=links |
| Coverage | 90% of lines and branches | cluster 100% lines, 99.3% branches; tile 100% and 100% | sign-off runs of tile-r30 and cluster-r32 |
| Mutants | 85% of 30, 70% of 20 in control | cluster 96.7% and 100%; tile 100% and 100% | same runs |
| Static IR drop, tile | 0.5% | 0.32% on the worse rail | tile-r30 |
| Static IR drop, top | 2.5% | 1.84% on the worse rail | cluster-r32 |
| Power | none | tile 47.1 mW, cluster 204.2 mW at TT | tile-r30, cluster-r32 |
| Router markers, DRC | none, clean | 0 markers; drc and routing pass at both levels | tile-r30, cluster-r32 |
| LVS | clean | passes at both levels, wells included; the own n-well check passes on both levels | tile-r30, cluster-r32 |
| ECO tile | signs off inside the frozen outline and pins | SIGNOFF PASS: 560 cells added, 1,170 nets rerouted, setup +20.4 ps, hold +9.5 ps | tile-eco-r28, clean run at 2e82ac5 |
| Metal-only ECO tile | no cell added, base layers unchanged | SIGNOFF PASS: 0 cells added, 112 spares used, 305 nets rerouted (goal 340), setup +19.9 ps, hold +9.0 ps | tile-metal-eco-r5, same run |
| Flat timing after the ECO | no negative slack, skew 50 ps | setup +20.4 ps; hold +29.6 ps (SS) and +9.8 ps (FF); port skew 34.3 ps at SS, 27.5 ps at FF | make flat-timing-eco on the ECO top and tile-eco-r28, 2e82ac5 |
| Flat timing after the metal-only ECO | no negative slack, skew 50 ps | setup +19.9 ps; hold +29.4 ps (SS) and +9.8 ps (FF); port skew 34.7 ps at SS, 27.0 ps at FF | make flat-timing-metal-eco on the metal-only top and tile-metal-eco-r5, 2e82ac5 |
| Hold buffers | at most 3,950 a tile (half of release 1.0's) | tile 811, top 743 | tile-r30, cluster-r32 (make hold-survey) |
| Hold buffers, cluster | below 8,000 | 3,987 | tile-r30, cluster-r32 |
| Views against flat timing | no port more than 2 ps better, no class more than 10 ps worse, setup at SS and hold at FF | frozen passes (0 failures, at most +2.0 ps); after the ECO and after the metal-only ECO fails on 2 port checks, up to +2.06 ps, listed in signoff/pending; with main's clock-pin ranges (5bbdd29) written on the same run all three pass, at most +1.7 ps | make view-check, -eco and -metal-eco on signoff-r22, 2e82ac5; runs/signoff_r22.rst, section 3 |
| ECO cluster | signs off, the tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted; power 204.6 mW with the tiles, IR 1.84% | the top's ECO round on cluster-r32, 2e82ac5 |
| Metal-only ECO cluster | signs off, the metal-only tile in all four places | SIGNOFF PASS: 29 groups; frozen passes with 0 cells added and 0 nets rerouted; power 204.6 mW, IR 1.84% | cluster-metal-eco-r3, 2e82ac5 |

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
- Release 1.3 (883634f) gives SIGNOFF PASS at every level from one clean
  `make signoff` and with `--release`, with flat timing and every own check
  but the view check passing (runs/signoff_r18.rst). runs/release_compare.rst
  sets it against release 1.2 by run and commit.
- Symmetric saturation for the metal-only ECO of release 1.4: section 2.5
  of the specification with its table of cases, the model's mode, the RTL
  patch (the result FIFO's write data, where the routed ECO tile has
  +761 ps of setup slack) and the bench patch in eco/metal/, and a directed
  run, `test=saturation`, that checks every case on I and Q in every tile.
  It fails on the rounding ECO's RTL alone (2,016 result words) and passes
  with the patch, and `make eco-metal-bench` passes the bench and coverage
  at both metal-only ECO configurations.

- Release 1.4 (beab83c) gives SIGNOFF PASS at the tile, the ECO tile, the
  metal-only ECO tile, the top and the ECO top from one clean `make signoff`
  and with `--release` at all six configurations (runs/signoff_r21.rst),
  with flat timing frozen and after each ECO and every own check but the
  view check passing, and its hand-offs at beab83c.
- Release 1.5 (2e82ac5) gives SIGNOFF PASS at all six configurations from
  one clean `make signoff` (runs/signoff_r22.rst), with flat timing at all
  three stages, the frozen view check at both levels and every other own
  check passing. runs/release_compare.rst sets it against release 1.4 by
  run and commit.
- Hold buffers below 8,000 in the cluster: 3,987 in release 1.5 (811 a
  tile, 743 at the top) and 4,036 in release 1.4, from the third attempt, which frees the kit's
  `HB*xp67` delay cells for a first hold pass within the setup margin
  (runs/hold_delay_cells.rst). The first two attempts gave 11,271 and
  10,630.

Open:
- A release with the view check passing after the ECOs as well: main's
  clock-pin ranges (5bbdd29) pass all three checks when written on release
  1.5's raw models (runs/signoff_r22.rst, section 3), but the top has not
  been built and signed off on views that carry them. That needs a clean
  `make signoff` of 5bbdd29 or later, `signoff run --release` at every level
  and `make handoff`. The changes after 2e82ac5 to the metal-only view
  check's hand-off target (efaf84f) and to the pin-cell reports of the tree
  and route stages (4d877c6) have not run inside `make signoff` either.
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
- The view check (`make view-check`) fails in release 1.3 on 12 port
  checks, frozen and after the ECO alike, none more than 4.0 ps better on
  the views than flat, and on the spare base's clean run on 38, up to
  +5.6 ps (the cluster's `scan_in[18]` at FF hold; runs/signoff_r19.rst).
  The cause is that a Liberty input pin is one lumped capacitance, so the
  top's driver sees the tile's net behind the pin without its resistance
  (runs/views_r1.rst, section 4; runs/views_r2.rst, section 1). The row
  stands in signoff/pending, and the integration notes keep a margin of
  6 ps on those ports. The second attempt, on main since 3e92322, gives
  each input pin a capacitance range whose low end is the effective
  capacitance of the net's pi model under an `INVx1` ramp
  (`flow/common/pin_load.py`). With views written again on signoff-r19's
  databases no port reads hold more than 1.4 ps better than flat, but the
  check still fails on setup at SS of nine tile `scan_in` pins (up to
  +3.4 ps, unchanged) and on the tile's scan-port class at FF hold, whose
  worst slack reads 11.2 ps worse than flat against the 10 ps bound
  (runs/views_r2.rst). Both come from nets of up to 2.1 kOhm between a pin
  and its first buffer inside the tile. Release 1.4's lumped views fail on
  46 port checks frozen, up to +5.2 ps (runs/signoff_r21.rst, section 4).
  The third attempt, on main since 5d75cdf, puts each port's first or last
  cell at its pin and keeps it there (`flow/common/pin_cells.tcl`): a
  trial tile (tile-r29) with its views held against release 1.4's top
  passes the check with no failure, every bounded port within +1.9 ps
  (runs/views_r3.rst). In release 1.5's clean run (2e82ac5, signoff-r22)
  the frozen check passes at both levels; after the ECO and after the
  metal-only ECO it fails on the cluster's `scan_in[1]` and `scan_in[5]` at
  SS setup in shift mode, +2.03 and +2.06 ps, from the cluster's clock pin,
  which the view lumps at the upper end of the trunk buffer's own Liberty
  range. Main's fourth step (5bbdd29) gives the clock pins a range and
  takes each load pin at the low end of its range; on release 1.5's raw
  models all three checks then pass, at most +1.7 ps (runs/signoff_r22.rst,
  section 3). No clean run has used it.
  Release 1.2's own views still read up to 179 ps better than flat timing;
  its flat hold across the levels at FF is +13.4 ps frozen and +10.8 ps
  after the ECO (doc/integration.rst, section 7.5).
- Port register skew across the levels in release 1.3 is at most 37.5 ps
  frozen and 35.2 ps after the ECO (both at SS), under the 40 ps aim (41.9 ps
  on release 1.0).
- Hold at FF is thin: +6.1 ps in release 1.4's frozen tile, which sets
  flat timing's hold (release 1.3: +4.6 ps in the tile, +3.7 ps at the
  top), since the repairs stop at their margins.
- The tile ECO's route step stopped on a pin without an access point
  (DRT-1231) on a net that the patch did not touch, three times in release
  1.2, twice in tile-eco-r18 and once in release 1.3's tile-eco-r19, each
  time on the scan pin of an accumulator-file flop, and the next session
  routed it. Each of those nets had its wire cut by the tile's route at an
  edge of the router's workers, beyond the pin's last access point, and the
  ECO's route meets the same edges (runs/tile_eco_r20.rst). The route step
  now takes such nets up with the patch's, and every ECO route since has
  finished in one session with 0 markers: tile-eco-r20 to -r22, -r26 and
  -r27 (3 to 22 nets taken up) and the metal-only ECO's tile-metal-eco-r1
  to -r4. The four-session retry stays in the make rule as a bound. The
  rounding cone's slack moves by 10 to 20 ps with each route of the patch,
  which the sizing margin before routing does not cover; the Vt swap after
  the route answers that (tile-eco-r27: 16 cells, -2.7 ps to +17.3 ps).

## Size

The table below counts placed instances by kind on the final databases of
tile-r30 and cluster-r32 (flow/common/cell_kinds.py), against the statement
of work's 126,000 cells and 16 SRAMs. The ECO tile adds 560 cells and
removes 155 (tile-eco-r28); the metal-only ECO adds and removes none.

| Kind | ope_tile | top's own | 4 x tile + top |
|---|---|---|---|
| logic | 27,447 | 20,938 | 130,726 |
| clock tree (with clock gates, delay and trim buffers) | 881 | 1,311 | 4,835 |
| port and scan port buffers | 1,251 | 2,698 | 7,702 |
| repair buffers | 1,157 | 1,639 | 6,267 |
| hold buffers | 811 | 743 | 3,987 |
| spare cells with their tie cells | 1,122 | 1,848 | 6,336 |
| standard cells, taps and fill apart | 32,669 | 29,177 | 159,853 |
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
| tile | VDD | 1.94 mV, 0.28% | 0.5% | tile-r23 |
| tile | VSS | 2.09 mV, 0.30% | 0.5% | tile-r23 |
| top | VDD | 13.0 mV, 1.85% | 2.5% | cluster-r25 |
| top | VSS | 10.2 mV, 1.45% | 2.5% | cluster-r25 |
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
planted faults. On this machine it took 620 s from a clean clone of dbe5515,
with the spare cells in the tile's flow, 766 s from one of bf90a15, with the
metal-only ECO stage, and 667 s from one of 2aba412, while other runs shared
the machine.

Every flow step runs on 8 threads, fixed in the Makefile for `make signoff`,
CI and every other target on any machine, because placement, routing and
repair give other results on another count; even so, two runs of the tile
with the same inputs were seen to differ (see Open). `SIGNOFF_JOBS` sets the sign-off
command's own parallel jobs and does not change a result.

`make signoff` builds the tile to GDS, writes its routed views, builds the
top on them to GDS while the tile's ECO runs on the routed tile beside it,
runs every own check and the sign-off command at both levels and flat
timing, and then the top's round on the ECO tile's views, the ECO's sign-off
runs and flat timing again, and the same for the metal-only ECO. Sign-off
runs run beside the next steps, and each view check beside the steps after
its flat timing (from 1365f34). Each
step logs to build/signoff_steps/, and the target fails at the end if any
step failed. `make signoff SIGNOFF_RECORD=1` also renews runs/signoff.csv.
The steps' times on the release run are in runs/signoff_r22.rst (10,620 s
in all: tile 1,424 s to GDS, tile ECO 1,475 s, metal-only ECO 1,255 s, top
2,936 s, tile sign-off 573 s, top sign-off 1,185 s, each view check about
860 s). `make handoff` collects the hand-off views of the ECO tile and the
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
