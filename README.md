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

**Status: not signed off.** The design is laid out to GDS at both levels; the
open items are listed below and in `signoff/pending`.

![Top level, routed](doc/images/mashhad_pcl.png)

## Targets and results

Figures come from the sign-off command's runs on the routed layouts (runs p6
and t11 in [runs/](runs/index.rst), commit of this README), unless the row names
another source. Sign-off timing is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner for hold, with extracted parasitics and 5% OCV.

| target | limit | measured | state |
|---|---|---|---|
| clock | 1.125 GHz (888.9 ps) | partition setup -29.9 ps, hold +5.8 ps; top setup +10.6 ps, hold +9.1 ps (partitions by their views) | partition open |
| throughput | 1 header / 3 cycles | 3.000 cycles per header (bench workload run) | met |
| latency | 30 cycles | 25 with the credit rule kept, 27 for a header sent without credit (bench, all runs) | met |
| pass-through | exactly 2 cycles | 2 in every cycle of every run (bench) | met |
| partition size | 21,000 cells planned, 42,000 at most | 5,222 logic cells after synthesis | met, see doc/plan.rst |
| top's own size | 13,000 cells planned, 26,000 at most | 11,682 logic cells with 63 boundaries | met |
| all levels | about 97,000 cells, 20 SRAMs | 32,570 cells, 20 SRAMs | see doc/plan.rst |
| partition outline | 53% utilization | 53.0% of 95.256 x 87.21 um (floorplan check) | met |
| die | | 331.592 x 203.60 um | |
| row channel | 12 um at most | checked by the floorplan check | met |
| SLVT share | under 25% of cells | 4.6% partition, 13.5% top, 7.8% whole block (make vt-share) | met |
| static IR drop | 0.5% partition, 2.5% top | 0.34% partition; 5.73% VDD and 5.07% VSS top | top open |
| DRC, LVS | clean | clean at both levels | met |
| scan | 20 chains, full scan | 20 chains flushed on the final netlists, 392 and 393 flops a partition chain (make scan-shift) | met |
| four-state after reset | no unknown control output | none (make four-state, RTL and both synthesized netlists) | met |
| bench coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% all, 70% control | top 30 of 30 and 19 of 20, partition 30 of 30 and 20 of 20 | met |
| power (typical, workload) | | partition 28.2 mW, whole block 153.8 mW | |
| flat timing | met at SS and FF | functional: setup +16.3 ps at SS, hold +0.7 ps at FF; scan shift: hold -8.4 ps at FF on rst_n (make flat-timing, runs/flat_timing.rst) | shift open |
| partition budgets | one set, revised once from flat timing | revision 0 in force (doc/budgets.rst) | open |

## Open items

Each open item stands in `signoff/pending` with its figure and cause:

- The partition misses setup by 29.9 ps at SS on the enables of its four
  write-buffer clock gates, which `cfg_valid` reaches late for the gates'
  early clock under the 650-ps budget of revision 0.
- The top's static drop is 5.73% against 2.5%, at the least-width via stacks
  that join the partitions' M6 pins to the top's M8/M9 mesh.
- The top's levels check fails while the partition's own run does.
- Budget revision 1, from flat timing with extracted parasitics of both
  levels, is not written yet. Flat timing meets in functional mode, the
  partition's miss included, so revision 1 can close that miss.
- Flat timing misses hold in scan shift by 8.4 ps on `rst_n` into the top's
  own registers.

The RTL is not frozen: the partition's setup miss may still be closed by a
registered clock-gate enable instead of a budget change.

## Using the repository

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) at both levels, the partition's flow through global placement with
its own checks and the equivalence proof of that netlist, the floorplan check,
the early sign-off check of both levels, and the bench's padding run.

Other targets:

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS, the partition's abstract included |
| `make signoff` | `make layout`, then sign-off of both levels and the project's own checks |
| `make checks` | four-state simulation, scan shift through every chain, flat timing, SLVT share |
| `make bench` | every bench run in the project's simulator |
| `make padding` | the port-search runs with 40 boundaries, so that padding entries are searched |
| `make report-trie_partition`, `make report-mashhad_pcl` | timing, size and congestion after placement |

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
