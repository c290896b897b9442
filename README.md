# Cardwellite-ULD: uplink soft-demapper and LLR compressor

Cardwellite-ULD is the Split 7.3 uplink soft-demapper and LLR compressor of a
64T64R O-RAN radio unit. It takes beam-domain samples of one 100 MHz carrier
(273 PRBs at 30 kHz), combines them with MMSE weights for eight MIMO layers,
demaps them to max-log LLRs from QPSK to 256QAM, and compresses the LLRs with
an adaptive non-uniform quantizer into 64-bit block words for the DU. It is
built in ASAP7 at 1.0 GHz as the top `demap_top` with eight copies of one
hardened partition, `demap_layer`, each holding four 256x64 SRAMs. The
profile-3 ECO is a second revision of the same design.

![Routed demap_top: eight partitions around the spine, the egress bay at the east end, and the egress words on the partitions' free M6 bands](doc/images/demap_top_routed.png)

**Release 1.0.1** is commit 782f867. Its release run, run 028, built both
levels and both revisions from a clean clone of that commit with
`make signoff RELEASE=1` and wrote the hand-off views with `make handoff`
(`runs/028-release-1.0.1.rst`). Every configuration ends SIGNOFF PASS under
the release bars, every own check passes on both revisions, and
`signoff/pending` is empty. Release 1.0.1 adds a clock-path transition
limit, decap at both levels, the own checks on the profile-3 revision and
hand-off constraints that read without the sign-off command.

| Configuration | Sign-off verdict, release bars | Run |
|---|---|---|
| `demap_layer` | SIGNOFF PASS, 29 checks passed | 028 |
| `demap_top` | SIGNOFF PASS, 30 checks passed | 028 |
| `demap_layer`, profile-3 ECO | SIGNOFF PASS, 30 checks passed | 028 |
| `demap_top`, profile-3 ECO | SIGNOFF PASS, 31 checks passed | 028 |

Release 1.0 is commit 5d84b25 (run 027, `runs/027-release.rst`). To rebuild
it, clone the repository, check out 5d84b25 in a clean clone with an empty
`build/`, and run `make signoff RELEASE=1` and `make handoff RUN=027` there.
That commit's `runs/signoff.csv` holds the figures that its own sign-off
runs are compared with. The RTL is frozen at commit dc6d6ae and has not
changed since.

## Targets and results

The figures come from the release run (run 028), the own checks' included.
Timing and power that involve the SRAMs rest on the kit's typical-only SRAM
model, derated by 10%, so they are estimates.

| Target | Specification | Base revision | Profile-3 ECO |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup and hold met at SS and FF | setup +24.2 ps (SS), hold +10.4 ps (FF) | setup +24.2 ps, hold +10.4 ps |
| Core clock, top | 1.0 ns, setup and hold met at SS and FF | setup +89.1 ps (SS), hold +9.8 ps (FF), partitions by their timing views | setup +89.1 ps, hold +9.8 ps (frozen top) |
| Scan shift | 10 ns | setup +3.75 ns (partition), +4.14 ns (top) | as the base |
| Flat timing across the hierarchy (own check) | met in both modes | func setup +17.2 ps, hold +10.2 ps; shift setup +4.14 ns, hold +10.2 ps | the same figures |
| Throughput | at least 1000 LLRs per layer per 1000 cycles | 1000 | 1000 |
| Partition size | about 24,000 cells | 24,665 synthesized, 27,346 placed | 24,669 synthesized, 27,386 placed |
| Top size | about 12,000 cells of its own | 13,473 synthesized, 19,669 placed (1,206 station repeaters included); 238,437 placed over both levels | frozen |
| Partition outline | about 2.2:1 at 52% starting utilization; goal at most 13,650 um2 | 173.664 x 77.76 um = 13,504 um2, 52.4% at floorplan, 54.6% routed | as the base |
| Top die | channels no wider than 12 um; goal at most 129,000 um2 | 740.07 x 172.80 um = 127,884 um2, channels 4.32 um, spine 15.12 um, egress bay 21.6 um | as the base |
| Design rules (own limits, in the SDC) | transitions at most 300 ps, at most 24 sinks | met at both levels in both modes (sign-off's electrical check) | as the base |
| Clock-path transition (own limit, in the SDC; own check) | at most 80 ps at every clock-tree pin | worst 64.4 ps (partition), 67.3 ps (top `clk`), 67.1 ps (`pclk`), all at SS | as the base (64.4 ps in the ECO partition) |
| Decap | sized in `doc/plan.rst` | 30.0 pF a level (8,791 cells in a partition, 8,265 at the top) | as the base |
| Top global route | no gcell over capacity | none over in every route | as the base |
| SLVT share | at most 35% of cells | 2.3% of the routed partition, 0.9% of the top's synthesized cells, 2.7% of the whole chip | 2.3% of the routed partition, 2.7% of the whole chip |
| Static IR drop | 1% in a partition, 2% at the top | 0.29% partition; 1.60% top (assumed 72-bump array) | 0.29% partition; 1.60% top |
| Clock skew, port-register skew | within 5% of the period or 30 ps of the mean | partition 17.3 and 7.8 ps; top 59.2 and 36.4 ps | as the base |
| Power on the workload, TT | reported | partition 32.0 mW; chip 266.8 mW (256.0 mW in the partitions) | partition 32.0 mW; chip 266.8 mW |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (sampled windows) | pass at both levels (sampled windows) |
| Coverage | 90% of lines and branches | partition 99.3% and 99.1%; top 99.8% and 99.6% | partition 99.3% and 99.1%; top 99.8% and 99.6% |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 |
| Profile-3 ECO | at most 250 cells added or moved | | 145 added, 105 removed, 0 moved; step loop slack 166 ps; decap kept |
| Hand-off constraints, read afresh (own check) | within 1 ps of sign-off | every figure equal to sign-off's (0.000 ps), both levels | the same |

## Closed and open

Closed: both revisions at both levels end SIGNOFF PASS under the release
bars from one `make signoff RELEASE=1` on a clean checkout, and every own
check passes on both revisions (run 028). `signoff/pending` is empty. Every
clock-tree pin is within the clock-path limit of 80 ps at each corner and
mode. Both levels carry 30 pF of decap placed before detailed routing. The
hand-off constraints are plain SDC per mode and corner, and each hand-off
folder times within 1 ps of its sign-off report in a fresh timer session.

Open, and weaknesses:

- The statement of work asks for plain channels. The channels stay 4.32 um
  wide and hold no logic of the design, but they hold the stations'
  repeaters and taps, which we read as allowed. Repeaters in the spine, fed
  by M7 drops from the bands, were not tried (`doc/design_review.rst`, F1).
- The data transition limit is 300 ps, below the library's last table
  index. A first limit of 250 ps could not be met on the station inputs,
  which reach 265 ps from the coupling between neighbouring words, and the
  flow has no crosstalk analysis.
- 37 of the 804 station spans leave their band for more than 20 um of M2 or
  M4 in the spine (run 026).
- The decap of a partition (30 pF) is short of the 56 pF that a droop of
  10% at the clock edge asks for (`doc/plan.rst`, "Decoupling"), and the
  droop estimates (14% in a partition, 10% at the top) are not checked by
  any run, since sign-off has no dynamic drop analysis. The kit has no
  timing or power view of the decap cells, so sign-off counts no leakage
  for them; we estimate 85 nW a partition.
- Hold slack is 10.4 ps in the partition and 9.8 ps at the top at the fast
  corner (10.2 ps in flat timing). Partition setup fell from +32.4 to
  +24.2 ps with the new tree. The top's clock skew rose from 42.1 to
  59.2 ps and its port registers lie up to 38.9 ps off their mean (limit
  50 ps).
- DRC ran on windows that the command draws, and markers in rules that
  stock blocks also break are not judged. ASAP7 has no LVS deck or antenna
  rules: LVS traced metal and vias to the cells' pins with no device
  extraction.
- The SRAMs have a typical-only model and no layout, so timing, power and
  drop that involve them are estimates, and the GDS holds them as black
  boxes. Each partition counts at 32.0 mW at the top, and the drop rests on
  an assumed bump array, not a package.
- The partition's RTL comparison rests on random cycles for 253 of its
  17,678 compare points.
- Synthesis of the top leaves `rst_n` out of timing (run 019); layout and
  sign-off time it.
- Surviving mutants (top 3 of 30 and 2 of 20 in control logic, partition
  2 and 1, and the same ones in the ECO's patched copy) are argued from the
  RTL in `tb/README.rst`, not proved.
- The hand-off constraints name a reference register per port (the one
  nearest the mean clock arrival at that corner), so each file serves only
  its own corner (`doc/integration.rst`, "Constraints").
- The top's two scan chains on `clk` hold 2,573 flops, 1.8 times a
  partition chain, which sets the shift length of a pattern.
- The hand-off views were not read into a chip floorplan.
- Power recovery for the next release is under way: run 029 breaks release
  1.0.1's power down by group, unit and bank load share, `doc/plan.rst`
  ("Power") gives the measures, and run 030 trialled clock gates on the
  partition's register banks and SRAMs outside main (31.99 to 17.29 mW a
  partition, standard cells 10.83 to 6.43 mW). The top's gates, the whole
  sign-off of the change and a release are still to come.

## Own checks

The sign-off command is the project's sign-off. Our scripts cover only what
it does not measure, and `make signoff-checks` runs them all on the routed
netlists of both revisions. Each one is seen to fail on a bad input
(`make check-bad`, `make check-bad-clock-slew`, `make check-bad-handoff`).

| Check | Command | Result (release run) |
|---|---|---|
| Scan shift through every chain, routed netlists | `make check-scan-layer check-scan-top` and `-eco` | 4 chains of the partition and 35 of the top shift without error in both revisions; the ECO's chain 3 holds 1,443 flops |
| Four-state reset check (no control output unknown after reset) | `make check-xprop check-xprop-eco` | pass on the RTL and routed netlists of both levels and both revisions |
| SLVT share | `make check-slvt check-slvt-eco` | see the table above |
| Clock skew, insertion delay and port-register skew | `make check-clocks check-clocks-eco` | pass; top port registers within 38.9 ps (SS) of their mean |
| Clock-path transition at every tree pin, three corners, both modes | `make check-clock-slew check-clock-slew-eco` | see the table above |
| Flat timing across the hierarchy | `make check-flat check-flat-eco` | see the table above |
| Hand-off folders timed afresh against their sign-off reports | `make check-handoff` (run by `make handoff`) | see the table above |
| Each check rejects a bad input | `make check-bad check-bad-clock-slew check-bad-handoff` | every check rejected its bad input |

## Documents

- `doc/plan.rst`: the implementation plan, with rates, pipeline, clocks,
  port budgets, floorplans, the repeater stations, the design rules, the
  clock-path transition limit, the spine's tracks, the decoupling and
  the power measures.
- `doc/interface.rst`: ports, registers, block format and the exact
  arithmetic, written to verify from.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for chip integration, with the hand-off
  views.
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`), a record of each run that decided something,
  excerpts of the sign-off reports (`runs/signoff/`) and the hand-off
  manifests of the release (`runs/handoff/`).
- `tb/README.rst`: the testbench, its runs and the mutants that survive it.
- `tools/README.rst`: which tool runs each step, with versions. Every
  command and option of the synthesis, layout, four-state simulation and
  equivalence tools lives in `tools/`.

## Building and testing

The project needs the sign-off command `signoff` (version 1.6), the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, OpenROAD, OpenSTA (`sta`), Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI steps and the project's test command: model self-test, sign-off's lock, design, bench, coverage and mutant groups at both levels, the partition through placement with its equivalence proof and floorplan check, early sign-off of both levels, and the own checks' bad inputs |
| `make sim` | every testbench run in Verilator |
| `make model-test` | the reference model's self-test |
| `make layer-finish layer-views` | the partition from RTL to GDS and its views |
| `make top-gds` | the top from RTL to GDS on the partition's views |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command at each level, one at a time, and the own checks |
| `make signoff RELEASE=1` | the same, with every sign-off run held to the release bars (`--release`), under which nothing may stay open |
| `make handoff RUN=NNN` | after `make signoff`, the hand-off views of both revisions and levels in `build/handoff/`, each folder with a manifest (see `doc/integration.rst`, section "Views"), then each folder timed afresh against its sign-off report (`make check-handoff`) |

Build outputs go to `build/`, which is never committed. CI passed 11 of 11
steps with an empty HOME on a clean clone of 3b83d3d, which holds the
release commit and its run records, in about 15 minutes.
