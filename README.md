# Mashhad-PCL

Mashhad-PCL is the ingress range-and-prefix packet classifier of one port of a
two-port 200G SmartNIC, built in ASAP7 at 1.125 GHz. It takes one 192-bit
header key every three cycles (375 M keys/s against 297.6 Mpps of 200GbE at 64
bytes) and returns a rule ID and action for it. Four copies of one hardened
trie partition each walk a 32-bit address chunk through a tree-bitmap trie;
a spine between them holds header intake, two port-range binary searches over
63 boundaries each, a protocol map and a join chain through four 2048x39
cross-product tables. The parser's 576-bit receive bus passes through the
partitions with two cycles of delay.

**Status: signed off.** Both levels pass the sign-off command (SIGNOFF PASS,
runs p9 and t15), and the RTL is frozen. The project's own checks pass on the
final layouts.

![Top level, routed](doc/images/mashhad_pcl.png)

## Targets and results

Figures come from the sign-off command's runs on the routed layouts (runs p9
and t15 in [runs/](runs/index.rst), commit of this README), unless the row names
another source. Sign-off timing is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner for hold, with extracted parasitics and 5% OCV.

| target | limit | measured | state |
|---|---|---|---|
| clock | 1.125 GHz (888.9 ps) | partition setup +17.3 ps, hold +9.4 ps; top setup +28.9 ps, hold +9.4 ps (partitions by their views) | met |
| throughput | 1 header / 3 cycles | 3.000 cycles per header (bench workload run) | met |
| latency | 30 cycles | 25 with the credit rule kept, 27 for a header sent without credit (bench, all runs) | met |
| pass-through | exactly 2 cycles | 2 in every cycle of every run (bench) | met |
| partition size | 21,000 cells planned, 42,000 at most | 5,223 logic cells after synthesis | met, see the plan, Sizes and margins |
| top's own size | 13,000 cells planned, 26,000 at most | 11,488 logic cells with 63 boundaries | met |
| all levels | about 97,000 cells, 20 SRAMs | 32,380 cells, 20 SRAMs | see the plan, Sizes and margins |
| partition outline | 53% utilization | 53.0% of 95.256 x 87.21 um (floorplan check) | met, frozen |
| die | | 331.592 x 203.60 um (67,512 um2) | frozen |
| row channel | 12 um at most | 11.862 um (floorplan check) | met |
| SLVT share | under 25% of cells | 8.1% partition, 15.1% top, 10.5% whole block (make vt-share) | met |
| static IR drop | 0.5% partition, 2.5% top | 0.34% partition; 1.93% VDD and 1.69% VSS top | met |
| DRC, LVS | clean | clean at both levels | met |
| scan | 20 chains, full scan | 20 chains flushed on the final netlists, 392 and 393 flops a partition chain, 1,431 a top chain (make scan-shift) | met |
| four-state after reset | no unknown control output | none (make four-state, RTL and both synthesized netlists) | met |
| bench coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% all, 70% control | top 100% and 95%, partition 100% and 100% | met |
| power (typical, workload) | | partition 28.3 mW, whole block 153.2 mW | |
| flat timing | met at SS and FF | functional: setup +27.4 ps at SS, hold +9.4 ps at FF; scan shift: hold +28.5 ps at SS, +9.9 ps at FF; every port of the four instances within its budget (make flat-timing; run record Flat timing) | met |
| partition budgets | one set, revised once from flat timing | revision 1, met in place by all four instances (Partition budgets, Revision 1) | met |

## Closure

The first full pass ended with the partition 29.9 ps short on setup, the
top's static drop at 5.73%, and flat timing short on scan-shift hold. The
run record [Budgets, partition clocks and the top's power grid](runs/closure.rst)
gives the steps that closed them:

- The top's tree now delays each partition's clock pin until the partition's
  registers meet the top's own mean arrival; they had run 24 to 83 ps early.
- Budget revision 1 comes from flat timing of both routed levels, and the
  top's layout flow reads a budgeted view of the partition so that it keeps
  every input within budget.
- M7 straps over the partitions, M9 straps every 6 um and M8 straps clear of
  the edge bands and the row channel feed the partitions and the port
  buffers.

The plan's changes were reviewed again; the design review lists them as R15
to R20.

RTL freeze: the RTL is frozen at commit 1c2dcfc, and the outlines above are
fixed with it. An RTL change now needs a reason from a report, a review or a
failing test.

## Using the repository

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) at both levels, the partition's flow through global placement with
its own checks and the equivalence proof of that netlist, the floorplan check,
the early sign-off check of both levels, and the bench's padding run.

The layout stages restart when the content of their inputs in the
repository changes, not their dates, so a fresh checkout over a kept `build/`
rebuilds only what changed.

Other targets:

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS, the partition's abstract included |
| `make signoff` | `make layout`, then sign-off of both levels and the project's own checks |
| `make checks` | four-state simulation, scan shift through every chain, flat timing, SLVT share |
| `make bench` | every bench run in the project's simulator |
| `make padding` | the port-search runs with 40 boundaries, so that padding entries are searched |
| `make report-trie_partition`, `make report-mashhad_pcl` | timing, size and congestion after placement |
| `make pictures` | the layout pictures of both levels in doc/images |

The sign-off command `signoff` is a tool that the project needs; only its
verdict SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence programs, with their versions and the step each runs, are listed
in [tools/README.rst](tools/README.rst). The flow runs on
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform. `jq` reads the
design descriptions.

## Contents

| path | contents |
|---|---|
| `doc/plan.rst` | specification: architecture, pipeline, floorplan, clocking, power, derivations |
| `doc/interface.rst` | ports, header and result formats, credits, reset, words and codes, ordering rules |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/budgets.rst` | partition port budgets and their derivation |
| `rtl/`, `models/` | RTL, one module per file; models of the SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow settings and scripts for both levels |
| `scripts/` | floorplan check, four-state, scan shift, flat timing, SLVT share, bump feed points |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design descriptions read by sign-off and by the flow |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: command lines, synthesis script, equivalence job |
