# Mashhad-PCL

Mashhad-PCL is the ingress range-and-prefix packet classifier of one port of a
two-port 200G SmartNIC, built in ASAP7. It takes one 192-bit header key every
three cycles and returns a rule ID and action for it. Four copies of one
hardened trie partition each walk a 32-bit address chunk through a
tree-bitmap trie. A spine between them holds header intake, two port-range
searches, a protocol map and a join chain through four 2048x39
cross-product tables. The parser's 576-bit receive bus passes through the
partitions with two cycles of delay.

The block comes in two speed grades, 1.125 GHz (888.9 ps) and 1.25 GHz
(800 ps). They share one layout of each level, closed at 800 ps and signed
off against each grade's limits, so one GDS serves both parts (plan, Speed
grades).

![Top level, routed, cells shaded by unit, with the partitions' clock feed](doc/images/mashhad_pcl.png)

*The routed top of release 2.1 (run t41), drawn by `make pictures` from its
final DEF, with the partitions' clock feed in orange and the delay cells
ahead of the top's tree in teal.*

## Targets and results

Figures come from sign-off's runs on the final layouts of release 2.1, run
p21 (partition) and run t41 (top), at each grade, and from the project's own
checks on them (`make checks`, `make clock-insertion`). Setup is at SS, hold at FF,
with extracted parasitics and 5% OCV. (est.) marks figures that rest on the
memories' typical-only views.

| target | 1.125 GHz | 1.25 GHz | state |
|---|---|---|---|
| clock | setup +41.1 ps partition, +115.2 ps top; hold +4.2 and +8.3 ps (est.) | setup +32.2 ps partition, +26.3 ps top; hold +4.2 and +8.3 ps (est.) | met |
| throughput, latency, pass-through | 3 cycles a header; 25 cycles with the credit rule (30 allowed); 2 cycles | the same, in cycles | met |
| size | 5,510 cells a partition, 11,808 the top's own, 33,820 in all (`all_levels_cells`), 20 SRAMs | same layout | within the estimates |
| outlines | 95.256 x 87.21 um partition, 331.592 x 203.60 um die | same | met |
| SLVT share, under 25% | 11.7% partition, 20.6% top, 15.0% whole block | same layout | met |
| static IR drop, 0.5% and 2.5% | 0.34% partition; 1.92% VDD and 1.83% VSS top | 0.38% partition; 2.13% VDD and 2.03% VSS top | met |
| power (typical, workload) | 27.79 mW partition, 151.18 mW block (est.) | 30.83 mW partition, 167.70 mW block (est.) | |
| clock insertion at SS, 130 and 255 ps | 127.8 ps partition, 249.0 ps top | the same | met |
| flat timing, both modes, SS and FF | setup +115.1 ps, hold +7.5 ps; every port within the 1.125 GHz revision 1 (least +24 ps); partitions -3.4 to -0.9 ps from the top's mean at SS, -1.6 to -1.0 ps at FF (bound 5 ps) | setup +26.2 ps, hold +7.5 ps; every port within the grade's revision 1 (least +26 ps); the same clock offsets | met |
| DRC, LVS, scan, four-state | clean; 20 chains flushed, 12,054 flops; no unknown control output after reset | same layout | met |
| bench coverage and mutants | 100% of lines and branches; mutants 100% and 95% (control) at the top, the survivor proved equivalent (`make mutant-proof`), 100% and 100% in the partition | the same | met |

Sizes are the synthesized counts without tie cells. The size estimate of
21,000 cells a partition assumed one evaluation unit for each trie level;
the slot schedule shares one between the levels of each bank (plan, Sizes
and margins).

## Status

**Release 2.1 passes sign-off in all four configurations, `trie_partition`,
`mashhad_pcl`, `trie_partition_1250` and `mashhad_pcl_1250`, on one final
DEF and GDS of each level, and every own check passes at both grades.** A
later node write under a shallower level name is no longer lost, and the
1.125 GHz partition budgets are back to one revision. Both levels are laid
out anew ([Node write order](runs/write_order.rst)). Nothing is pending.

Open items, none of which fails a limit:

- The top's SLVT share is 20.6%. Repair still takes SLVT for slew and
  rebuffering on paths with room, so the share is not kept to the critical
  cones (design review, R79).
- With the intake as built, a result reports at most 13 drops, so the
  count's hold at 15 is tested only by the join chain's own bench (R67).
- Hold repair keeps no setup margin, so hold cells sit on the partition's
  tightest configuration path (R78). The top's balance against the
  partitions now needs four delay cells and 7 minutes of feed sizing in the
  top's layout (plan, Clock trees).
- The 1.25 GHz budget of `rst_n` and `scan_enable` lies 2 ps above its
  band (partition budgets, 1.25 GHz grade). The least port margin at
  1.125 GHz is there, +24 ps.
- Sign-off's extraction gives wires routed wider than the least width the
  resistance of least-width ones, so the feed is routed at the least width.

The RTL is frozen at the commit that mended the node write order; a
change needs a reason from a report, a review or a failing test. The
[table of runs](runs/index.rst) lists every run that decided something. The
[integration notes](doc/integration.rst) tell a chip team how to place and
connect the block and which constraints and views go with each grade.

## Releases

| version | commit | in one line |
|---|---|---|
| 1.0 | 22a9bfb | both levels signed off at 1.125 GHz; flat timing's clock bound at FF pending |
| 1.1 | 23e3b3b | planned clock feed, fewer hold cells; nothing pending |
| 1.2 | 4cb28ac | error sources in the result word as a change on the routed top |
| 1.3 | 4382e7f | change folded in, SLVT trees, spare cells; partition clock insertion pending |
| 1.4 | eeb8958 | dropped-header count as a metal-only change on release 1.3's top |
| 2.0 | 109b564 | 1.25 GHz grade on one layout with 1.125 GHz; release 1.4 folded in |
| 2.1 | 21a1ffd | node write order mended, new layouts; one 1.125 GHz budget revision |

Each release rebuilds from its own commit with `make signoff` beside the
specification's lock and an empty build folder. Verdicts, fresh-clone runs
and checksums are in [Releases](runs/release.rst). Release 1.4's metal-only
change scripts and patches stay in `eco/`, outside the build and CI, and
run at commit eeb8958.

## Using the repository

The test command, which CI runs from `.ci/run`, is `make ci`. It runs
sign-off's function checks at both levels, the join chain's bench, the
partition's flow through global placement with its own checks and the
equivalence proof, the floorplan check, sign-off's early check of both
levels at both grades, and the bench's padding run.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS at 800 ps |
| `make signoff` | layout, sign-off of all four configurations, the floorplan check, every own check and the hand-off sets with their read-back |
| `make checks` | four-state, scan shift, flat timing and clock insertion at both grades, SLVT share |
| `make handoff`, `make handoff-check` | each grade's hand-off views and their read-back against sign-off |
| `make bench`, `make padding` | every bench run, the join chain's bench first; the port search with 40 boundaries |
| `make pictures` | the layout pictures in doc/images |

The sign-off command `signoff` is a tool that the project needs; only
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence programs, their versions and the step each runs are in
[tools/README.rst](tools/README.rst). The flow runs on
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, and `jq` reads
the design descriptions.

## Contents

| path | contents |
|---|---|
| `doc/` | plan, interface, design review, partition budgets, integration notes |
| `rtl/`, `models/`, `tb/` | RTL, memory models, reference model and benches |
| `constraints/`, `signoff/` | SDC by level and mode for both grades; sign-off configurations, limits, pending items |
| `flow/`, `Makefile`, `ci.mk` | layout settings and scripts, make and CI targets |
| `scripts/`, `tools/` | own checks and reports; the tool layer |
| `runs/` | run table and records |
