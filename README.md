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

**Release 1.1** is commit fec8574. Its release run, run 032, built both
levels and both revisions from a clean clone of that commit with
`make signoff RELEASE=1` and wrote the hand-off views with `make handoff`
(`runs/032-release-1.1.rst`). Every configuration ends SIGNOFF PASS under
the release bars, every own check passes on both revisions, and
`signoff/pending` is empty. Release 1.1 recovers power on the sustained
workload: clock gates on the partition's register banks, in front of each
SRAM and on the top's egress buffers take the chip from 266.8 to 146.2 mW
(runs 029 to 032).

| Configuration | Sign-off verdict, release bars | Run |
|---|---|---|
| `demap_layer` | SIGNOFF PASS, 29 checks passed | 032 |
| `demap_top` | SIGNOFF PASS, 30 checks passed | 032 |
| `demap_layer`, profile-3 ECO | SIGNOFF PASS, 30 checks passed | 032 |
| `demap_top`, profile-3 ECO | SIGNOFF PASS, 31 checks passed | 032 |

Earlier releases are rebuilt from their own commits: clone the repository,
check out the commit in a clean clone with an empty `build/`, and run
`make signoff RELEASE=1` and then `make handoff RUN=NNN` there, with the
release's run number. That commit's `runs/signoff.csv` holds the figures
that its own sign-off runs are compared with.

| Release | Commit | Release run |
|---|---|---|
| 1.0 | 5d84b25 | 027 (`runs/027-release.rst`) |
| 1.0.1 | 782f867 | 028 (`runs/028-release-1.0.1.rst`) |
| 1.1 | fec8574 | 032 (`runs/032-release-1.1.rst`) |

The RTL was frozen for release 1.0 at commit dc6d6ae. Release 1.1 changed
it for power only, in commits 88261bd, 288b027 and 46df8c8 (clock gates),
and it has not changed since.

## Power, release 1.0 against 1.1

At TT on the testbench's sustained workload, from the sign-off power runs
(release 1.0: run 027; release 1.1: run 032). SRAM figures are estimates of
the kit's typical-only model.

| Figure | Target of release 1.1 | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Chip (`demap_top` `power_mw`, each partition at its own figure) | at most 227 mW (15% below 1.0) | 266.8 mW | 146.2 mW (-45.2%) |
| Partition | reported | 32.04 mW | 17.29 mW (-46.0%) |
| Partition standard cells (all but the SRAMs) | at most 9.25 mW (15% below 1.0) | 10.88 mW | 6.43 mW (-40.9%) |
| Partition SRAMs: model (estimate) and the specification's 4 x 2.5 mW | reported | 11.16 + 10.00 mW | 0.86 + 10.00 mW |
| Top's own cells | reported | 10.79 mW | 7.79 mW |
| Profile-3 ECO: partition, chip | reported | 32.05 mW, 266.8 mW | 17.30 mW, 146.2 mW |

The saving by measure (implementation plan, "Power"): the partition's bank
gates 4.30 mW a partition (34.4 mW over the chip), the SRAM gates 10.40 mW a
partition (83.2 mW, an estimate of the SRAM model), the top's egress gates
3.0 mW.

## Targets and results

The figures come from the release run (run 032), the own checks' included.
Timing and power that involve the SRAMs rest on the kit's typical-only SRAM
model, derated by 10%, so they are estimates.

| Target | Specification | Base revision | Profile-3 ECO |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup and hold met at SS and FF | setup +35.7 ps (SS), hold +11.4 ps (FF) | setup +35.7 ps, hold +5.2 ps |
| Core clock, top | 1.0 ns, setup and hold met at SS and FF | setup +30.8 ps (SS), hold +9.4 ps (FF), partitions by their timing views | setup +30.8 ps, hold +9.4 ps (frozen top) |
| Scan shift | 10 ns | setup +3.73 ns (partition), +4.08 ns (top) | as the base |
| Flat timing across the hierarchy (own check) | met in both modes | func setup +30.0 ps, hold +2.9 ps; shift setup +4.12 ns, hold +2.9 ps | func setup +30.0 ps, hold +3.0 ps; shift the same |
| Throughput | at least 1000 LLRs per layer per 1000 cycles | 1000 | 1000 |
| Partition size | about 24,000 cells | 24,766 synthesized, 28,840 placed | 24,844 synthesized, 28,889 placed |
| Top size | about 12,000 cells of its own | 13,504 synthesized, 22,697 placed (1,206 station repeaters included); 253,417 placed over both levels | frozen |
| Partition outline | about 2.2:1 at 52% starting utilization; goal at most 13,650 um2 | 173.664 x 77.76 um = 13,504 um2, 52.4% at floorplan, 55.6% routed | as the base |
| Top die | channels no wider than 12 um; goal at most 129,000 um2 | 740.07 x 172.80 um = 127,884 um2, channels 4.32 um, spine 15.12 um, egress bay 21.6 um | as the base |
| Design rules (own limits, in the SDC) | transitions at most 300 ps, at most 24 sinks | met at both levels in both modes (sign-off's electrical check) | as the base |
| Clock-path transition (own limit, in the SDC; own check) | at most 80 ps at every clock-tree pin | worst 52.5 ps (partition), 72.2 ps (top `clk`), 57.3 ps (`pclk`), all at SS | as the base (52.5 ps in the ECO partition) |
| Decap | sized in the implementation plan ("Decoupling") | 29.5 pF in a partition (9,192 cells), 29.3 pF at the top (8,579 cells) | as the base |
| Top global route | no gcell over capacity | none over in every route | as the base |
| SLVT share | at most 35% of cells | 3.1% of the routed partition, 1.0% of the top's synthesized cells, 3.4% of the whole chip | 3.1% of the routed partition, 3.4% of the whole chip |
| Static IR drop | 1% in a partition, 2% at the top | 0.31% partition; 0.87% top (assumed 72-bump array) | 0.31% partition; 0.87% top |
| Clock skew, port-register skew | within 5% of the period or 30 ps of the mean | partition 19.9 and 10.3 ps; top 60.7 and 20.7 ps | as the base |
| Power on the workload, TT | reported; release 1.1: see above | partition 17.29 mW; chip 146.19 mW (138.4 mW in the partitions) | partition 17.30 mW; chip 146.18 mW |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (sampled windows) | pass at both levels (sampled windows) |
| Coverage | 90% of lines and branches | partition 99.3% and 96.3%; top 99.8% and 97.4% | partition 99.3% and 96.4%; top 99.8% and 97.5% |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20; top 26 of 30 and 18 of 20 | partition 29 of 30 and 18 of 20; top 26 of 30 and 19 of 20 |
| Profile-3 ECO | at most 250 cells added or moved | | 137 added, 88 removed, 0 moved; decap kept |
| Hand-off constraints, read afresh (own check) | within 1 ps of sign-off | every figure equal to sign-off's (0.000 ps), both levels: partition func setup 35.738, hold 11.352, shift setup 3,729.302 ps; top 30.756, 9.387, 4,080.756 ps | the same, partition hold 5.156 ps |

## Closed and open

Closed: both revisions at both levels end SIGNOFF PASS under the release
bars from one `make signoff RELEASE=1` on a clean checkout, and every own
check passes on both revisions (run 032). `signoff/pending` is empty. The
chip draws 146.2 mW and a partition's standard cells 6.43 mW on the
workload, past both power targets of release 1.1. Every clock-tree pin is
within the clock-path limit of 80 ps at each corner and mode. Both levels
carry about 30 pF of decap placed before detailed routing, now above what a
10% droop at the clock edge asks for. The hand-off constraints are plain
SDC per mode and corner, and each hand-off folder times within 1 ps of its
sign-off report in a fresh timer session.

Open, and weaknesses:

- The statement of work asks for plain channels. The channels stay 4.32 um
  wide and hold no logic of the design, but they hold the stations'
  repeaters and taps, which we read as allowed. Repeaters in the spine, fed
  by M7 drops from the bands, were not tried (design review, F1).
- The data transition limit is 300 ps, below the library's last table
  index. A first limit of 250 ps could not be met on the station inputs,
  which reach 265 ps from the coupling between neighbouring words, and the
  flow has no crosstalk analysis.
- 37 of the 804 station spans leave their band for more than 20 um of M2 or
  M4 in the spine (run 026).
- The droop estimates at the clock edge (6.8% in a partition, 6.0% at the
  top, implementation plan, "Decoupling") are not checked by any run, since
  sign-off has no dynamic drop analysis. The kit has no timing or power
  view of the decap cells, so sign-off counts no leakage for them; we
  estimate 85 nW a partition.
- Hold margins are thin in places, all met: the ECO partition +5.2 ps at FF
  (the scan input after the ECO's history flop, which the ECO repairs for
  setup only), flat timing +2.9 ps (the `eg_ready` input, whose budget is
  referenced in flat timing to a register inside `u_layer3`), the top
  +9.4 ps. The top's setup fell from +89.1 to +30.8 ps; its worst paths
  start at the weight-load inputs (`wl_data`, `wl_valid`).
- The clock gates cost hold buffers on scan paths: chains stitched by
  location pass between gated and ungated registers, whose clocks differ
  by a few tens of ps at FF in shift mode. The partition holds 2,319 hold
  buffers (1,080 in release 1.0.1), the top 3,558 (736); cell area rose 3%
  in a partition and 8% at the top. Ordering the chains by gate was not
  tried.
- The top's clock skew is 60.7 ps (release 1.0.1: 59.2 ps), against 5% of
  the period; its port registers lie within 23.3 ps of their mean (limit
  50 ps).
- The top's mutant draw is caught at 26 of 30, the least that meets the
  85% bar. A partition survivor (weight queue entry 0 loaded without a
  word) shows a gap of the bench, which never fills the weight queue; the
  bench is locked for this release (`tb/README.rst`).
- DRC ran on windows that the command draws, and markers in rules that
  stock blocks also break are not judged. ASAP7 has no LVS deck or antenna
  rules: LVS traced metal and vias to the cells' pins with no device
  extraction.
- The SRAMs have a typical-only model and no layout, so timing, power and
  drop that involve them are estimates, and the GDS holds them as black
  boxes. The SRAM gates' saving (10.3 mW of the model's charge on every
  clock edge, a partition) rests on that model. Each partition counts at
  17.3 mW at the top, and the drop rests on an assumed bump array, not a
  package.
- The partition's RTL comparison rests on random cycles for 253 of its
  17,682 compare points (17,685 in the ECO partition).
- Synthesis of the top leaves `rst_n` out of timing (run 019); layout and
  sign-off time it.
- Surviving mutants are argued from the RTL in `tb/README.rst`, not proved.
- The hand-off constraints name a reference register per port (the one
  nearest the mean clock arrival at that corner), so each file serves only
  its own corner (integration notes, "Constraints").
- The top's two scan chains on `clk` hold 2,573 flops, 1.8 times a
  partition chain, which sets the shift length of a pattern.
- The hand-off views were not read into a chip floorplan.
- Vt and size recovery on the routed database and gates on the top's skid
  FIFO and APB read data (under 0.2 mW together) were not tried.

## Own checks

The sign-off command is the project's sign-off. Our scripts cover only what
it does not measure, and `make signoff-checks` runs them all on the routed
netlists of both revisions. Each one is seen to fail on a bad input
(`make check-bad`, `make check-bad-clock-slew`, `make check-bad-handoff`).

| Check | Command | Result (release run) |
|---|---|---|
| Scan shift through every chain, routed netlists | `make check-scan-layer check-scan-top` and `-eco` | 4 chains of the partition and 35 of the top shift without error in both revisions, through the clock gates of release 1.1 (open in test mode); the ECO's chain 3 holds 1,443 flops |
| Four-state reset check (no control output unknown after reset) | `make check-xprop check-xprop-eco` | pass on the RTL and routed netlists of both levels and both revisions |
| SLVT share | `make check-slvt check-slvt-eco` | see the table above |
| Clock skew, insertion delay and port-register skew | `make check-clocks check-clocks-eco` | pass; top port registers within 23.3 ps (SS) of their mean |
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
