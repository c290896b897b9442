# Cardwellite-ULD: uplink soft-demapper and LLR compressor

Cardwellite-ULD is the Split 7.3 uplink soft-demapper and LLR compressor of a
64T64R O-RAN radio unit. It takes beam-domain samples of one 100 MHz carrier
(273 PRBs at 30 kHz), combines them with MMSE weights for eight MIMO layers,
demaps them to max-log LLRs from QPSK to 256QAM, and compresses the LLRs with
an adaptive non-uniform quantizer into 64-bit block words for the DU. It is
built in ASAP7 at 1.0 GHz as the top `demap_top` with eight copies of one
hardened partition, `demap_layer`, each holding four 256x64 SRAMs.

![Routed demap_top](doc/images/demap_top_routed.png)

![Routed demap_layer](doc/images/demap_layer_routed.png)

## Status

RTL freeze is declared at commit dc6d6ae. The RTL under `rtl/` has not
changed since, and any later change to it needs a new whole sign-off of
both levels. Line and branch coverage of both levels runs in CI
(`make ci-bench-layer`, `make ci-bench-top`).

The figures below come from the whole sign-off runs 022 to 025, which read
commit 7e7ba9f one after the other (records in `runs/`, console excerpts in
`runs/signoff/`).

| Level | Sign-off verdict | Run |
|---|---|---|
| `demap_layer` | SIGNOFF PASS, 27 checks passed | 022 |
| `demap_top` | SIGNOFF PASS, 29 checks passed | 023 |
| `demap_layer`, profile-3 ECO | SIGNOFF PASS, 29 checks passed | 024 |
| `demap_top`, profile-3 ECO | SIGNOFF PASS, 30 checks passed | 025 |

`signoff/pending` is empty: no check of the sign-off command fails at
either level. These weaknesses stand, from sign-off's own notes and from
our runs:

- DRC ran on windows that the command draws, 36 of the partition's 144 and
  256 of the top's 1,278. Markers in the rules that stock blocks also break
  are not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device.
- Power and IR drop are estimates: the SRAMs have a typical-only model, each
  partition counts at the 31.9 mW of its own run, and the activity comes
  from a run without cell delays.
- The partition's RTL comparison rests on 20,000 random cycles for 253 of
  its 17,678 compare points (the demapper's products).
- Hold slack at the fast corner is under 10 ps at both levels (9.7 ps in
  the partition, 9.9 ps at the top, 9.0 ps in flat timing).
- The top's global route leaves one to three gcell edges one track over at
  the middle of the spine, which the flow accepts up to four of and the
  detailed router clears (run 019).
- Synthesis of the top leaves `rst_n` out of timing, because its timer
  carried the port's 1 ns bound through the reset bypass cell. Layout and
  sign-off keep the bound (run 019).
- At the top 3 of the 30 drawn mutants and 2 of the 20 in control logic
  survive, and in the partition 2 and 1. `tb/README.rst` gives for each
  the reason that no port shows it, found by reading the RTL and not by
  proof. The ECO top has one more in control logic, in the patched
  quantizer, which has not been analysed (run 025).
- The quantizer's step loop has 221 ps of slack routed, and 182 ps with the
  profile-3 ECO.

## Targets and results

Timing and power that involve the SRAMs rest on the kit's typical-only SRAM
model, derated by 10%, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup and hold met at SS and FF | setup +28.3 ps (SS), hold +9.7 ps (FF), extracted | 022 |
| Core clock, top | 1.0 ns, setup and hold met at SS and FF | setup +37.3 ps (SS), hold +9.9 ps (FF), extracted, partitions by their timing views | 023 |
| Scan shift | 10 ns | partition setup +3.70 ns; top setup +4.15 ns | 022, 023 |
| Flat timing, both netlists, SPEF per instance | met at both corners and in both modes | func: setup +22.2 ps (SS), hold +9.0 ps (FF); shift: setup +4.16 ns, hold +9.0 ps | own check, layout of 023 |
| Throughput | at least 1000 LLRs per layer per 1000 cycles | 1000 | bench workload run, 022 and 023 |
| Partition size | about 24,000 cells | 23,855 synthesized at `STEP_COUNT` 19, 27,091 after routing | 022 |
| Top size | about 12,000 cells of its own | 12,981 synthesized, 21,431 placed | 023 |
| Partition outline | about 2.2:1 at 52% starting utilization | 173.66 x 77.76 um = 13,504 um2 (2.23:1), 52% at floorplan, 54.7% routed | 022 |
| Top die | about 690 x 170 um, channels no wider than 12 um | 709.83 x 172.80 um = 122,659 um2, channels 4.32 um, spine 15.12 um | 023 |
| SLVT share | at most 35% of cells | 2.6% of the routed partition, 0.5% of the top's synthesized cells, 2.5% of the whole chip | own check |
| Static IR drop | 1% in a partition, 2% at the top | 0.31% partition; 1.62% top | 022, 023 |
| Clock skew and port-register skew | within 5% of the period or 30 ps of the mean | partition 19.4 ps and 7.9 ps; top 21.8 ps and 11.9 ps | 022, 023 |
| Power on the workload, TT | reported | partition 31.9 mW; chip 267.4 mW (255.2 mW in the partitions) | 022, 023 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (sampled windows, see open items) | 022, 023 |
| Coverage | 90% of lines and branches | partition 99.3% and 99.1%; top 99.8% and 99.6% | 022, 023 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | 022, 023 |
| Profile-3 ECO | at most 250 cells added or moved | 147 added, 104 removed, 0 moved; step loop slack 182 ps; setup +28.3 ps, hold +9.7 ps | 024 |

## Own checks

The sign-off command is the project's sign-off. Our scripts cover only what
it does not measure, and `make signoff-checks` runs them all on the routed
netlists. Each one is seen to fail on a bad input in `make check-bad`.

| Check | Command | Result on the layouts of 022 and 023 |
|---|---|---|
| Scan shift through every chain, routed netlists | `make check-scan-layer check-scan-top` | 4 chains of the partition and 35 of the top shift without error |
| Four-state reset check (no control output unknown after reset) | `make check-xprop` | pass on the RTL and routed netlists of both levels |
| SLVT share | `make check-slvt` | see the table above |
| Clock skew, insertion delay and port-register skew | `make check-clocks` | pass at both levels |
| Flat timing across the hierarchy | `make check-flat` | see the table above |

## Documents

- `doc/plan.rst`: the implementation plan, with rates, pipeline, clocks,
  port budgets and floorplans.
- `doc/interface.rst`: ports, registers, block format and the exact
  arithmetic, written to verify from.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`), a record of each run that decided something and
  excerpts of the sign-off reports (`runs/signoff/`).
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

Build outputs go to `build/`, which is never committed. CI passed 10 of 10
steps on a clean clone of f858be3 with an empty HOME, in about 14 minutes.
`make signoff` was not run end to end in one go. Its rebuild (`make
layer-finish layer-views top-gds eco eco-top`) ran on a clean clone of
7e7ba9f and gave the same netlists, DEFs and views as the build that runs
022 to 025 judged, and its sign-off runs are those four runs, made with the
same commands and settings.
