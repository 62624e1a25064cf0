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

![Top level, routed, cells shaded by unit, with the partitions' clock feed](doc/images/mashhad_pcl.png)

*The routed top of release 1.3 (run t33), drawn by `make pictures` from its
final DEF. Standard cells are shaded by unit and the spare cells are black.
The partitions' clock feed, its nine buffers and their nets from the clock
port to each partition's clock pin, is drawn in orange, and the four delay
cells ahead of the top's own tree in teal.*

## Targets and results

Figures come from the sign-off command's runs on the routed layouts of
release 1.4: run p17 (the partition, release 1.3's) and run m4 (the top with
release 1.4's change in the metal layers, on release 1.3's top t33), unless a
row names another source. Sign-off timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with extracted parasitics and
5% OCV. Figures marked (est.) rest on the memories' typical-only timing views
or on the partition's abstract at the top.

| target | limit | measured | state |
|---|---|---|---|
| clock | 1.125 GHz (888.9 ps) | partition setup +26.4 ps, hold +7.8 ps; top setup +47.3 ps, hold +8.1 ps, partitions by their sign-off views (est.), the same in release 1.3's top (t33) and the changed top (m4) | met |
| throughput | 1 header / 3 cycles | 3.000 cycles per header (bench workload run) | met |
| latency | 30 cycles | 25 with the credit rule kept, 27 for a header sent without credit (bench, all runs) | met |
| pass-through | exactly 2 cycles | 2 in every cycle of every run (bench) | met |
| partition size | 21,000 cells estimated, 42,000 at most | 5,229 cells synthesized (`synth_cells`), 7,644 placed and 155 spares | estimate corrected, see below |
| top's own size | 13,000 cells estimated, 26,000 at most | 11,786 cells synthesized for the changed top (`synth_cells`; 11,715 in release 1.3), 19,535 placed and 410 spares, 27 of them used by the change | within the estimate |
| all levels | about 97,000 cells, 20 SRAMs | 32,674 cells synthesized without tie cells (`all_levels_cells`, changed top; 32,602 in release 1.3), 50,111 placed and 1,030 spares, 20 SRAMs | estimate corrected, see below |
| partition outline | 53% utilization | 53.0% of 95.256 x 87.21 um for the synthesized netlist, the locked outline goal (sign-off goals); placed, 58.6% of the core with spares and 58.4% without (floorplan check) | met, frozen |
| die | locked outline goal | 331.592 x 203.60 um (67,512 um2, sign-off goals) | met, frozen |
| row channel | 12 um at most | 11.862 um (floorplan check) | met |
| SLVT share | under 25% of cells | 3.2% partition, 18.0% top, 8.9% whole block, with the clock cells and spares (make vt-share, changed top) | met |
| static IR drop | 0.5% partition, 2.5% top | 0.34% partition; 1.92% VDD and 1.83% VSS top (t33 and m4) | met |
| DRC, LVS | clean | clean at both levels and on the changed top | met |
| scan | 20 chains, full scan | 20 chains flushed on the final netlists, 392 or 393 flops a partition chain; 600 or 601 a top chain through a partition, 606, 607 or 611 a top chain of the top's own flops, 12,042 flops in all with the change's 4 spare registers on chain 19, the other 136 spare registers apart (run m4, at release 1.4's commit) | met |
| four-state after reset | no unknown control output | none (make checks on run t33; on the patched RTL and run m4 at release 1.4's commit) | met |
| bench coverage | 90% of lines and branches | 100% and 100%, on the patched bench too | met |
| mutants | 85% all, 70% control | top 100% and 95% (the survivor is proved equivalent, make mutant-proof), partition 100% and 100% | met |
| clock insertion | 130 ps in the partition, 255 ps at the top, at SS | partition 132.8 ps at SS, 99.8 at TT, 82.9 at FF; top 250.3, 191.2 and 159.9 ps, the same on the changed top; by segment in the clock insertion tables of runs p17 and t33 (make clock-insertion; run m4 at release 1.4's commit) | partition missed, pending; top met |
| spare cells | groups beside the units, about 2% of the cells (plan) | partition 5 groups of 31, 155 cells with 20 registers (2.0% of its placed cells); top 10 groups of 41, 410 cells with 60 registers (2.1%); the change uses 27 of the result group's 41; tables of spare groups (make spare-table; the changed top's at release 1.4's commit) | as planned |
| port cells | first cell of every top port but `clk` in its 8-um band | all in their band, placed there at placement, fixed, with their nets held; nothing moved after routing (floorplan check on the placed and final DEFs of run t33) | met |
| hold cells | | partition 1,308 (1,482 in release 1.2), top 936 (1,787), from the hold breakdown table of runs p17 and t33 (make hold-breakdown) | |
| power (typical, workload) | | partition 27.76 mW, whole block 150.98 mW (est.) in t33 and m4; each memory is counted with its Liberty power plus the plan's per-macro figure, which sign-off adds for the drop analysis: 63.4 mW Liberty and 68 mW plan of the block's total, 12.7 and 12 mW of a partition's, so the memories are counted twice as a bound | |
| flat timing | met at SS and FF, every register timed | every register timed in both modes; functional: setup +39.6 ps at SS, hold +8.1 ps at FF; every port of the four instances within its budget; partitions' mean clock arrival +1.9 to +3.9 ps from the top's at SS, +2.9 to +4.6 ps at FF against a bound of 5 ps, +3.0 to +4.6 ps at FF on the changed top (make checks, and run m4's at release 1.4's commit, in the layout program, on sign-off's extraction of runs t33 and m4) | met |
| partition budgets | one set, revised once from flat timing | revision 1, met in place by all four instances, least margin +36 ps (flat timing, run t33) | met |

Sizes. The estimate of 21,000 cells a partition assumed one evaluation unit
for each of the five trie levels. The slot schedule shares one unit between
the levels of each bank, so the first synthesis came to 5,300 cells, and the
outline was set from the synthesized size at the same 53% utilization (plan,
Sizes and margins). This is a correction of the estimate, not a target met.
Placed cells include buffers, clock tree and hold cells, without fill, tap
and decap cells. The spare cells are counted apart and given beside them.

The synthesized counts above are sign-off's `synth_cells` and
`all_levels_cells`, which the plan sets beside the synthesis log's and the
size check's counts (plan, Sizes and margins).

## Status

**Release 1.4 passes sign-off for the partition (run p17), release 1.3's top
(run t33) and the changed top (run m4), with one target open, the partition's
clock insertion, which stands in signoff/pending.** Release 1.4 adds the count
of dropped headers to the result word (bits 15:12, interface, Result word) as
a change in the metal layers only on release 1.3's routed top: it connects 27
of the result group's spare cells and routes 37 nets on M1 to M4, and adds,
removes, moves or resizes no cell ([Release 1.4 change](runs/eco_count.rst)).
Main now holds that change in the RTL and bench, which the specification's
bench follows; release 1.4's change flow left main, and release 1.4 rebuilds
from its own commit (eeb8958), whose `make signoff` applies the change.
Release 1.3 laid both levels out anew from the RTL and bench that hold
release 1.2's change, the error sources in the result word (bits 11:4),
which release 1.2 made as an engineering change on release 1.1's routed top
([Release 1.2 change](runs/eco.rst)). It shortens both clock trees, adds groups of spare cells at both levels and
places the port cells in their band at placement ([Release 1.3: clock trees,
spare cells and port cells](runs/trees_spares.rst)). The release's
fresh-clone run, its release runs and CI are recorded in
[Releases](runs/release.rst).
Both tops are signed off on the partition's timing views written from the
partition's sign-off extraction, and the hand-off sets read back with every
worst slack equal to sign-off's ([Hand-off views](runs/handoff.rst)).

The RTL is frozen (commit 1c2dcfc, with release 1.2's change folded in at 98a4a1c), and
the outlines are locked as sign-off goals. An RTL change needs a reason from
a report, a review or a failing test. The [table of runs](runs/index.rst)
lists every run that decided something, with notes on how each pass of the
closure got there. The integration notes,
[doc/integration.rst](doc/integration.rst), tell a chip team how to place and
connect the block, and `make handoff` builds the hand-off views.

Open items:

- The partition's clock insertion is pending
  (`trie_partition_clock_insertion`): 132.8 ps at SS against the target of
  130 ps (run p17). SLVT clock gates and tree buffers gave 127.6 ps before the
  spare groups stood among the units' registers (run p16). The tree builder's
  cluster size, span and slew aim each added levels or delay (trials k16, k19
  and k20), and a root
  beside the clock pin (run p18) raised the delay that the top's feed drives
  beyond what the top's balance can take. The gated branches' five cell
  stages set the depth. `make clock-insertion` fails on this target.
- Sign-off's extraction gives wires routed wider than the least width the
  resistance and capacitance of least-width wires, so wide feed wires showed
  no gain at sign-off (run t32). Release 1.3 routes none.
- Sign-off's mutant draws fell in none of release 1.2's new logic, so it was
  mutated by hand as well (record Release 1.2 change).
- With the intake as built, one result reports at most 13 drops, so the
  count's hold at 15 can't be reached from the ports (design review, R67).

## Releases

| version | commit | verdicts | contents |
|---|---|---|---|
| 1.0 | 22a9bfb | SIGNOFF PASS at both levels, also with `--release` (runs p12 and t22); own checks pass but flat timing's clock bound at FF (pending) | frozen RTL, flow, constraints, sign-off configurations, own checks, hand-off rules, integration notes, run records |
| 1.1 | 23e3b3b | SIGNOFF PASS at both levels, also with `--release` (runs p15 and t29, laid out from 05f400f); a fresh clone's `make signoff` passes sign-off and every own check, flat timing and the floorplan check included; CI passes; pending list empty (record Release 1.0 and 1.1) | the partitions' planned clock feed with each instance's feed buffer trimmed on the routed wires, memory clock alignment and port register lead, fewer hold cells, port cells moved into the north band after routing, flat timing and floorplan check in the layout program, the bump grid fix, the testbench locked as released in 1.0 |
| 1.2 | 4cb28ac | SIGNOFF PASS for the partition (run p15), release 1.1's top (run t29) and the changed top (run e11), the partition and the changed top also with `--release`; a fresh clone's `make signoff` rebuilds release 1.1 bit for bit, applies the change and passes sign-off and every own check on both tops; CI passes; pending list empty (record Release 1.2) | the error sources in the result word (bits 11:4) as an engineering change on release 1.1's routed top: RTL and bench patches, the change's script, sign-off configuration with frozen table and goals, own checks and hand-off of the changed top; GDS without stream dates; review rows R45 to R54 |
| 1.3 | 4382e7f | SIGNOFF PASS at both levels, also with `--release` (runs p17 and t33, the top on the partition's sign-off views); a fresh clone's `make signoff` passes sign-off and every own check in it, flat timing and the floorplan check of the final layouts included; the hand-off sets read back equal to sign-off (run h6); CI passes; pending: the partition's clock insertion (132.8 ps against 130) (record Release 1.3) | release 1.2's change folded into the RTL and bench; SLVT clock gates and tree buffers at both levels, the feed on new targets; spare cell groups at both levels; port cells placed in their band at placement; floorplan check by stage; the top signed off on the partition's sign-off views; hand-off constraints resolved as sign-off resolves them; review rows R55 to R64 |
| 1.4 | eeb8958 | SIGNOFF PASS for the partition (run p17), release 1.3's top (run t33) and the changed top (run m4), the partition and the changed top also with `--release`; a fresh clone's `make signoff` rebuilds release 1.3 bit for bit, applies the change and passes sign-off and every own check on both tops; the hand-off sets read back equal to sign-off (run h7); CI passes; pending: the partition's clock insertion (132.8 ps against 130) (record Release 1.4) | the count of dropped headers in result bits 15:12 as a change in the metal layers only on release 1.3's spare cells: RTL and bench patches, a bench of the join chain alone, the change's script routed on M2 to M4, sign-off configuration with frozen table (layers M5 and up kept) and goals (no cell added, removed, moved or resized; 37 nets rerouted), own checks counting used spares, hand mutants all killed or proved, the change's picture; review rows R65 to R73 |

No tag is set; each release is named by its commit. The integration notes
give release 1.3's figures, from runs p17 and t33, and release 1.4's change
(run m4). Each release's fresh-clone
run and release runs are recorded in [Releases](runs/release.rst).

Each release is rebuilt from its own commit: check it out beside the
specification's lock and run `make signoff` with an empty build folder. A
later release's lock may hold a later bench: from release 1.3 on, the locked
bench is release 1.2's (the bench that release 1.2's change patched in), so
an older commit's `signoff lock` reports its bench as changed, although that
commit still builds and signs off as recorded.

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
| `make signoff` | `make layout`, then sign-off of the partition, its views from sign-off's extraction, then sign-off of the top, then the floorplan check and the project's own checks |
| `make signoff-trie_partition`, `make signoff-mashhad_pcl` | sign-off of one level; the top's runs after the partition's and its views |
| `make checks` | four-state simulation, scan shift through every chain, flat timing, SLVT share |
| `make floorplan-check` | outlines, channels, pins, power straps and scan chains of both placed levels |
| `make handoff`, `make handoff-check` | the hand-off views of both levels from the signed-off layouts, and their read-back check |
| `make hold-breakdown`, `make hold-margins` | hold cells by endpoint class at SS and FF; hold slack by stage against sign-off's extraction |
| `make clock-insertion` | each level's clock insertion by segment at SS, TT and FF, the partitions' clock paths, clock cells and power; fails where a level misses its target at SS |
| `make spare-table` | the table of spare groups from the final DEFs of both levels |
| `make mutant-proof` | equivalence proof of the top's surviving control mutant |
| `make bench` | every bench run in the project's simulator |
| `make padding` | the port-search runs with 40 boundaries, so that padding entries are searched |
| `make report-trie_partition`, `make report-mashhad_pcl` | timing, size and congestion after placement |
| `make pictures` | the layout pictures of both levels in doc/images, the top's with the partitions' clock feed |

The sign-off command `signoff` is a tool that the project needs; only its
verdict SIGNOFF PASS counts as signed off. The top's sign-off run reads the
partition's sign-off folder and the partition's views written from it
(`make signoff-views`), so the make targets hold a lock that keeps the two
levels' runs from overlapping. Synthesis, layout, simulation and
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
| `doc/budgets.rst` | partition port budgets, both revisions and the flat figures behind them |
| `doc/integration.rst` | placing and connecting the block in a chip: pins, clock, reset, power, scan, budgets |
| `rtl/`, `models/` | RTL, one module per file; models of the SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | layout flow settings and scripts for both levels |
| `ci.mk`, `.ci/run` | CI and sign-off targets, and the script that CI starts |
| `scripts/` | floorplan check, four-state, scan shift, flat timing, SLVT share, bump feed points, hand-off views and their check, hold counts, clock insertion, mutant proof, layout pictures, GDS dates |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design descriptions read by sign-off and by the flow |
| `runs/` | table of runs, closure notes and a record of each run that decided something |
| `tools/` | the tool layer: command lines, synthesis script, equivalence job |
