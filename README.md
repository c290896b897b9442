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

**Release 1.0** is commit 5d84b25. Its release run, run 027, built both
levels and both revisions from a clean checkout of that commit with
`make signoff RELEASE=1` and wrote the hand-off views with `make handoff`
(`runs/027-release.rst`). Every configuration ends SIGNOFF PASS under the
release bars, every own check passes, and `signoff/pending` is empty.

| Configuration | Sign-off verdict, release bars | Run |
|---|---|---|
| `demap_layer` | SIGNOFF PASS, 29 checks passed | 027 |
| `demap_top` | SIGNOFF PASS, 30 checks passed | 027 |
| `demap_layer`, profile-3 ECO | SIGNOFF PASS, 30 checks passed | 027 |
| `demap_top`, profile-3 ECO | SIGNOFF PASS, 31 checks passed | 027 |

The RTL is frozen at commit dc6d6ae and has not changed since.

## Targets and results

The figures come from the release run (run 027), and the own checks' from
the same run on the base revision. Timing and power that involve the SRAMs
rest on the kit's typical-only SRAM model, derated by 10%, so they are
estimates.

| Target | Specification | Base revision | Profile-3 ECO |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup and hold met at SS and FF | setup +32.4 ps (SS), hold +13.2 ps (FF) | setup +32.4 ps, hold +13.2 ps |
| Core clock, top | 1.0 ns, setup and hold met at SS and FF | setup +12.1 ps (SS), hold +10.3 ps (FF), partitions by their timing views | setup +12.1 ps, hold +10.3 ps (frozen top) |
| Scan shift | 10 ns | setup +3.73 ns (partition), +4.11 ns (top) | as the base |
| Flat timing across the hierarchy (own check) | met in both modes | func setup +15.7 ps, hold +10.4 ps; shift setup +4.10 ns, hold +10.4 ps | not run |
| Throughput | at least 1000 LLRs per layer per 1000 cycles | 1000 | 1000 |
| Partition size | about 24,000 cells | 24,665 synthesized, 28,009 placed | 24,669 synthesized, 28,049 placed |
| Top size | about 12,000 cells of its own | 13,473 synthesized, 19,438 placed (1,206 station repeaters included); 243,510 placed over both levels | frozen |
| Partition outline | about 2.2:1 at 52% starting utilization; goal at most 13,650 um2 | 173.664 x 77.76 um = 13,504 um2, 52.4% at floorplan, 55.0% routed | as the base |
| Top die | channels no wider than 12 um; goal at most 129,000 um2 | 740.07 x 172.80 um = 127,884 um2, channels 4.32 um, spine 15.12 um, egress bay 21.6 um | as the base |
| Design rules (own limits, in the SDC) | transitions at most 300 ps, at most 24 sinks | worst 241 ps (partition), 265 ps (top, a station input); 24 sinks | as the base (241 ps, 24 sinks) |
| Top global route | no gcell over capacity | none over in every route | as the base |
| SLVT share | at most 35% of cells | 2.7% of the routed partition, 0.9% of the top's synthesized cells, 2.9% of the whole chip | not run |
| Static IR drop | 1% in a partition, 2% at the top | 0.30% partition; 1.60% top (assumed 72-bump array) | 0.30% partition; 1.60% top |
| Clock skew, port-register skew | within 5% of the period or 30 ps of the mean | partition 15.1 and 9.3 ps; top 42.1 and 20.6 ps | partition 15.0 and 9.2 ps; top as the base |
| Power on the workload, TT | reported | partition 32.0 mW; chip 266.8 mW (256.0 mW in the partitions) | partition 32.1 mW; chip 266.8 mW |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (sampled windows) | pass at both levels (sampled windows) |
| Coverage | 90% of lines and branches | partition 99.3% and 99.1%; top 99.8% and 99.6% | partition 99.3% and 99.1%; top 99.8% and 99.6% |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 |
| Profile-3 ECO | at most 250 cells added or moved | | 145 added, 105 removed, 0 moved; step loop slack 260 ps (240 ps in the base) |

## Closed and open

Closed: both revisions at both levels end SIGNOFF PASS under the release
bars from one `make signoff RELEASE=1` on a clean checkout, and every own
check passes (run 027). `signoff/pending` is empty. The top's global route
leaves no gcell over capacity: the egress merge moved out of the spine into
a bay of its own, and the egress words run on the partitions' free M6 bands
through repeater stations (run 026, `doc/plan.rst`). Transitions and fanout
are limited in both levels' SDC and met in both modes.

Open, and weaknesses:

- The statement of work asks for plain channels. The channels stay 4.32 um
  wide and hold no logic of the design, but they hold the stations'
  repeaters and taps, which we read as allowed. Repeaters in the spine, fed
  by M7 drops from the bands, were not tried (`doc/design_review.rst`, F1).
- The transition limit is 300 ps, below the library's last table index. A
  first limit of 250 ps could not be met on the station inputs, which reach
  265 ps from the coupling between neighbouring words, and the flow has no
  crosstalk analysis.
- 37 of the 804 station spans leave their band for more than 20 um of M2 or
  M4 in the spine (run 026).
- Setup slack at the top is +12.1 ps (from `eg_ready` into the merge's
  counts), and hold slack is 10 to 13 ps at the fast corner at both levels
  (10.4 ps in flat timing).
- DRC ran on windows that the command draws (36 of 144 in the partition,
  270 of 1,350 at the top), and markers in rules that stock blocks also
  break are not judged. ASAP7 has no LVS deck or antenna rules: LVS traced
  metal and vias to the cells' pins with no device extraction.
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
- The delivered SDCs source the sign-off command's SDC procedures for the
  budgets at the mean clock arrival, so they can't be read without them
  (`doc/integration.rst`).
- The top's two scan chains on `clk` hold 2,573 flops, 1.8 times a
  partition chain, which sets the shift length of a pattern.

## Own checks

The sign-off command is the project's sign-off. Our scripts cover only what
it does not measure, and `make signoff-checks` runs them all on the routed
netlists. Each one is seen to fail on a bad input in `make check-bad`.

| Check | Command | Result (release run) |
|---|---|---|
| Scan shift through every chain, routed netlists | `make check-scan-layer check-scan-top` | 4 chains of the partition and 35 of the top shift without error |
| Four-state reset check (no control output unknown after reset) | `make check-xprop` | pass on the RTL and routed netlists of both levels |
| SLVT share | `make check-slvt` | see the table above |
| Clock skew, insertion delay and port-register skew | `make check-clocks` | pass at both levels; top port registers within 32.6 ps (SS) of each other |
| Flat timing across the hierarchy | `make check-flat` | see the table above (base revision; the ECO revision was not run) |
| Each check rejects a bad input | `make check-bad` | every check rejected its bad input |

## Documents

- `doc/plan.rst`: the implementation plan, with rates, pipeline, clocks,
  port budgets, floorplans, the repeater stations, the design rules and the
  spine's tracks.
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
names, OpenROAD, Verilator, KLayout and the ASAP7 platform of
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
| `make handoff RUN=NNN` | after `make signoff`, the hand-off views of both revisions and levels in `build/handoff/`, each folder with a manifest (see `doc/integration.rst`, section "Views") |

Build outputs go to `build/`, which is never committed. CI passed 10 of 10
steps with an empty HOME on a clean clone of 300b940, which holds the
release commit and its run records, in about 16 minutes.
