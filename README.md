# Cardwellite-ULD: uplink soft-demapper and LLR compressor

Cardwellite-ULD is the Split 7.3 uplink soft-demapper and LLR compressor of a
64T64R O-RAN radio unit. It takes beam-domain samples of one 100 MHz carrier
(273 PRBs at 30 kHz), combines them with MMSE weights for eight MIMO layers,
demaps them to max-log LLRs from QPSK to 256QAM, and compresses the LLRs with
an adaptive non-uniform quantizer into 64-bit block words for the DU. It is
built in ASAP7 at 1.0 GHz as the top `demap_top` with eight copies of one
hardened partition, `demap_layer`, each holding four 256x64 SRAMs.

![Routed demap_layer](doc/images/demap_layer_routed.png)

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`, with a
record of each in `runs/`). Timing and power that involve the SRAMs rest on
the kit's typical-only SRAM model, derated by 10%, so they are estimates.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.0 ns, setup and hold met | setup +28.3 ps, hold +9.7 ps (fast corner), extracted | sign-off 013 (4094fa2) |
| Core clock, top | 1.0 ns, setup and hold met | setup +71 ps, hold +12 ps, the flow's own extraction | layout 014 (5cdce1d) |
| Scan shift, partition | 10 ns | setup +3.70 ns, hold +9.7 ps | sign-off 013 (4094fa2) |
| Throughput | at least 1000 LLRs per layer per 1000 cycles | 1000 | bench workload run, sign-off 013 (4094fa2) |
| Partition size | about 24,000 cells | 23,855 synthesized at `STEP_COUNT` 19, 27,091 after routing | sign-off 013 (4094fa2) |
| Top size | about 12,000 cells of its own | 12,593 synthesized | synthesis 009 (3399f18) |
| Partition outline | about 2.2:1 at 52% starting utilization | 173.66 x 77.76 um (2.23:1), 52% at floorplan, 54% routed | sign-off 013 (4094fa2) |
| Top die | about 690 x 170 um, channels no wider than 12 um | 709.83 x 172.80 um, channels 4.32 um, spine 15.12 um | layout 014 (5cdce1d) |
| SLVT share | at most 35% of cells | 3.4% of the routed partition, 3.2% of the whole chip | own check, partition of 4094fa2 |
| Static IR drop | 1% in a partition, 2% at the top | 0.31% partition; 1.81% top, the flow's estimate | sign-off 013; layout 014 |
| Port-register skew | within 5% of the period or 30 ps of the mean | 7.9 ps, partition | sign-off 013 (4094fa2) |
| Partition DRC and LVS | no class of error beyond a stock block's | pass | sign-off 013 (4094fa2) |
| Coverage | 90% of lines and branches | pass, partition | coverage run at 9c674b7 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 90% (control 95%); top 83.3% (control 18 of 20) | bench of f1c68e1 |
| Profile-3 ECO | at most 250 cells added or moved | 147 added, 104 removed, 0 moved; step loop slack 182 ps | ECO 016 (454a921) |

## Status

The partition `demap_layer` has been taken from RTL to GDS and through a
whole sign-off run (run 013), which ends SIGNOFF OPEN: every check passes
but the mutant score. The top `demap_top` is routed with all eight
partitions in place (run 014). Its first whole sign-off run, started before
the last fixes of the top and the bench had landed, ends SIGNOFF FAIL. Setup
and hold at both corners, DRC, LVS, routing, placement, clocks, the grid and
coverage pass there. It fails on gate-level simulation, power and IR drop
(the synthesized top it read was older than the `STEP_COUNT` change, so the
`STEPS` register read 16), on the RTL comparison of 30 APB and config
registers, on 107 ports without a buffer and 17 unread APB inputs (both
mended since, in 14f9a66 and 2f4751d), on the reset crossing into the APB
read-data registers, on `levels` (no partition run has judged the GDS that
the top read) and on the missing `record` row. The design is not signed off.

Open items, each with its figure in `signoff/pending` where the sign-off
command measures it:

- Mutants at the top: 25 of 30 caught (83.3% of the 85% needed). The
  survivors are listed in `signoff/pending`. The partition's draw passes.
- The top's whole sign-off (above), flat timing across the hierarchy and the
  top's clock report have not passed yet.
- The profile-3 ECO is routed and proved equal to its patched RTL, and
  several sign-off groups pass on it (run 017). Its whole sign-off at both
  levels has not run.
- RTL freeze has not been declared.

## Documents

- `doc/plan.rst`: the implementation plan, with rates, pipeline, clocks,
  port budgets and floorplans.
- `doc/interface.rst`: ports, registers, block format and the exact
  arithmetic, written to verify from.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/runs.csv`), the sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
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
| `bash .ci/run` | the CI steps: model self-test, sign-off's lock, design, bench and mutants at both levels, the partition through placement with its equivalence proof and floorplan check, early sign-off of both levels, the own checks' bad inputs |
| `make sim` | every testbench run in Verilator |
| `make model-test` | the reference model's self-test |
| `make layer-finish layer-views` | the partition from RTL to GDS and its views |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off command and the own checks |

Build outputs go to `build/`, which is never committed.
