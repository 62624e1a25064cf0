Release 1.2 change
==================

The change adds the error sources to the result word (interface, Result
word) on the routed top of release 1.1 (run t29), as the section Plan of the
change below describes. The partition (run p15) and its views are
reused as they are. ``make eco`` builds it from release 1.1's routed database
in about two minutes on 8 threads: synthesis of the patched copy, the
changed cones on a scratch copy, the edit, placement, routing and repair, the
final report and the stream. ``make eco-signoff`` then signs it off and runs
the project's own checks on it. Runs e1 to e11 are the change's layouts, each
from release 1.1's routed top; e11 is release 1.2.

From release 1.3 on, the change is part of the RTL and the bench, and the
change's own targets, patches and sign-off configuration are gone from the
main line. Release 1.2 is rebuilt from its commit (README, Releases), where
``make signoff`` builds release 1.1 and then the change.

Plan of the change
------------------

This section stood in the plan until release 1.2 and is kept here as the
record of the method.


Release 1.2 adds the error sources to the result word (interface, Result
word): bit 4 + *p* for partition *p* and bit 8 + *t* for join table T\ *t*.
The partitions already report ``class_error`` and send their raw class words,
so the change lies in the join chain and the result register. A table's
source bit is the OR of its word's two status bits, and a partition's the OR
of its class word's two and its ``class_error`` pair. Each travels down the
chain beside the two status bits that exist today, gated by the same lookup
valids:

.. list-table::
   :header-rows: 1

   * - Register
     - Stage
     - Bits
     - Holds
   * - ``source_15``
     - 15
     - 4
     - partitions' errors (class word, root entry, nodes)
   * - ``source_16``, ``source_17``
     - 16, 17
     - 6
     - the above, T0 and T1
   * - ``source_18``, ``source_19``
     - 18, 19
     - 7
     - the above and T2
   * - ``res_data[11:4]``
     - 20
     - 8
     - the above and T3, in the result register

The 30 new registers sit on the ungated clock, like the status registers
beside them, and the eight result bits already exist as registers held at 0
by tie cells. Throughput, latency and the pass-through do not change.

The change is made as an engineering change on release 1.1's routed top, and
the partition is not touched. The frozen RTL, bench, constraints and flow
scripts stay as released, and make rebuilds release 1.1 first. The RTL change
and the model and bench changes are patches that make applies to a copy.

- Synthesis runs on the patched copy with the released script, libraries and
  constraints, with the partition as a black box. Registers keep their names.
- The changed cones are found on a scratch copy of the routed database: the
  layout program's netlist update gives every register the signal of the new
  netlist and reuses the start's logic where it serves, but it also strips
  scan, repair and hold cells that the synthesized netlist lacks. Only the
  cells that it adds are taken, with the drivers of their inputs and the loads
  of their outputs. Tie cells that it adds on the scan outputs are left out,
  since the layout's chains drive those ports.
- These cells are built into the real database. The new registers become scan
  flops of their size. Start pins that a new cell drives (the D pins of result
  bits 11:4) leave their old nets, and cells left without loads (their eight
  tie cells) are removed.
- Placement: every start cell stays where it was, and none is sized. A new
  register starts on the status register of its stage, which the RTL pairs
  it with, and every other new cell at the mean of the pins that it connects
  to. Placed by their data pins alone, the last stage's registers fell in the
  table field, 90 to 120 um from any leaf of the ungated clock. Fillers within
  10 um along the row and 3 um across it of a new cell's first place may give
  way, and the new cells are legalized. Freed fillers that no new cell
  overlaps go back under their own names, and new fillers fill the rest.
- Clock: once legal, each new register takes the clock leaf and the scan
  enable net of its nearest start register on a leaf of the ungated tree, so
  that both arrive as they do there, and a leaf takes at most two new
  registers. The top's leaves arrive between about 150 and 290 ps by design,
  so a register hung on the nearest leaf buffer alone met an early clock and
  missed the scan enable's budget, and one far from its leaf slowed the
  leaf's edge past the slew limit. Eight new registers on one leaf delayed it
  enough to break hold by 11 ps at a start register beside them.
- Scan: the 30 new registers, in a short path by their places, are cut into
  four runs of 7 or 8, and each run goes into a different one of chains 16 to
  19, which the top's own flops share, after that chain's register nearest to
  it and behind any hold cells on that link. Chains 0 to 15 keep their 208
  top flops. The shared chains then hold 606 or 607 flops, against a bound of
  632 (5% over the mean of 601.9). A run of 7 changes its chain's inversion,
  which the scan shift test finds for itself. The flow's constraints leave
  ``scan_enable`` free, so the repair also meets hold on the new shift links.
- Routing is incremental. The repair on extracted wires may size and buffer
  only new cells and the nets that the change touched, with the margins of
  the released repair on routed wires (2 ps setup, 5 ps hold). It also mends
  antenna faults that its rounds' routing makes. A start endpoint that is
  now below those margins at either corner, and either was not before or has
  lost more than 0.5 ps (a leaf or start net took new loads), has the net
  into it freed, and the repair runs once more.
- The partitions' clock feed is not part of the change. The script measures
  each partition's offset from the top's mean before and after on full
  extraction. The new registers move the top's mean, which the offsets count
  from, so a move is expected. If one moved by more than 0.5 ps, each
  partition's own feed buffer is sized again for its aim, as the released
  flow does last on the routed wires. The delay cells ahead of the top's tree
  stay as released, since sizing them moves every register and port. The guard of the released flow, which stops it when an
  instance lies more than 4 ps from its aim, applies. The trims were read on
  release 1.1's wires and are not read again, since the change routes no
  wire beside the feed's legs.
- Fillers are laid again in the gaps, and the flow's final report and stream
  run on the result.

Sign-off of the change has its own configuration, with the same limits, the
resynthesized netlist for equivalence, and a frozen table against release
1.1's routed top:

.. list-table::
   :header-rows: 1

   * - Kept
     - Except
     - Reason
   * - ports, pins, pin order, outline
     -
     - The change adds no port and moves no pin.
   * - placement
     - fillers, the tie cells of result bits 11:4
     - Fillers give way to new cells. The tie cells are dead once the bits
       have drivers.
   * - clock tree
     - the new registers
     - They are added sinks on existing leaves. A feed buffer sized again
       would fail this check and would have to be listed with its reason.

Its goals, set from the change's size before its first layout: at most 400
cells added (30 registers and 73 gates, up to 60 repair and hold cells, and
fillers laid again), at most 300 removed (8 tie cells and the fillers that give
way), none moved, at most 10 resized and at most 600 nets rerouted.

The bench patch tests each source alone with a single and a double error, two
sources in one lookup, errors among clean lookups and an acknowledgement in
the same traffic. The released bench still passes on the released RTL. Four-
state, scan shift through every chain, flat timing, the floorplan check and
the SLVT share run on the changed top as on the released one.

What the change did
-------------------

The resynthesized top has 11,761 cells against 11,657 (sign-off's
``synth_cells``), with the 30 new registers under their RTL names. The
netlist update on the scratch copy added 107 cells and reused the start's
logic wherever it served, against 572 gates in the changed registers' full
cones. Four of the 107 were tie cells on scan outputs, which the layout's
chains drive, and were left out.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - What
   * - added, from the cones
     - 103
     - 30 scan flops (SDFHx1, the new registers) and 73 gates
   * - added, by the repair
     - 42
     - 31 slew and load buffers on the new long nets, 11 hold cells
   * - removed
     - 8
     - the tie cells of result bits 11:4
   * - moved, resized
     - 0, 0
     -
   * - fillers
     - 169 out, 208 in
     - 4,134 freed near the new cells, 3,985 put back in their places under
       their own names, the rest refilled

Sign-off's frozen check counts fillers in none of its figures. It read 145
cells added, 8 removed, none moved or resized and 267 nets rerouted,
against goals of at most 400, 300, 0, 10 and 600 set before run e1. Ports,
pins, pin order, outline, placement and clock tree are kept, with the eight
tie cells and the new registers as the only exceptions. Equivalence against
the resynthesized netlist passes.

The new registers hang on 15 leaves of the ungated tree, at most two on a
leaf, each within 18.9 um of the start register whose leaf and scan enable
net it takes. The 30 new scan flops went in runs of 7 or 8 into chains 16 to
19, which now hold 606, 607, 606 and 607 flops (chains 0 to 15 keep 600 or
601, mean 601.9, bound 632.0). Chains 16 and 18 took runs of 7 and no longer
invert, which the scan shift test finds for itself. Nine start nets were freed for
the second repair in run e8 and thirteen in runs e9 and e10; run e11 needed
none.

Before and after
----------------

Sign-off figures of release 1.1's top (run t29) and of the changed top (run
e11), functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - t29
     - e11
   * - setup slack at SS (ps)
     - +38.1
     - +33.7
   * - setup slack at TT, FF (ps)
     - +173.6, +238.9
     - +174.0, +239.0
   * - hold slack at FF (ps)
     - +9.9
     - +6.1
   * - hold slack at SS, TT (ps)
     - +29.6, +17.2
     - +18.3, +12.0
   * - mean clock arrival at SS (ps)
     - 286.6
     - 286.8
   * - clock skew, worst clock slew (ps)
     - 30.9, 27.9
     - 28.8, 41.8
   * - placed cells
     - 20,260
     - 20,397
   * - standard-cell area (um2)
     - 3,503.1
     - 3,523.3
   * - wire length (um)
     - 213,093
     - 217,259
   * - power, typical workload (mW)
     - 150.40
     - 150.48
   * - static IR drop (worst rail)
     - 1.915%
     - 1.915%

The worst hold at FF is the same scan path as in t29, from
``u_tokens.stage_write[17]`` into the protocol map's scan input, 3.8 ps less
(6.1 ps in flat timing as well). Flat timing on the changed top with the four partitions
puts the partitions' mean clock arrival -3.0 to -1.5 ps from the top's at SS
and +2.4 to +3.3 ps at FF (t29: -2.9 to -1.3 and +2.5 to +3.4), within the
5-ps bound. The layout program's own extraction read the offsets 0.7 ps
further at SS, over the script's 0.5-ps trigger, so the partitions' feed
buffers were sized again, and each kept its released size; the worst aim was
3.7 ps off, under the 4-ps guard.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - What it showed
   * - e1
     - each new register on its stage's status register's leaf; repair free
       on every cell
     - The tool's first placement call took out all 53,046 fillers. The
       repair resized 9 start cells, added 204 hold cells and ended 25 ps
       short of setup; a leaf 130 um away slowed ``source_15[2]``'s clock 16%
       past its slew limit; the feed's delay cells were sized again on
       partial extraction.
   * - e2
     - start cells fixed and held from the repair, nearest leaf buffer
     - Setup -24.8 ps on ``scan_enable`` into registers on a leaf that
       arrives at 155 ps, against a mean of 287 ps.
   * - e3, e4
     - the nearest leaf within 10 ps of the stage's arrival; fillers held but
       those near the new cells
     - e3 stopped, since arrivals read after placement, on estimated wires,
       matched no leaf. In e4 eight registers on one leaf broke hold by
       11.2 ps at ``u_tokens.stage_write[7]``, a start path that the held
       nets kept from repair.
   * - e5 to e7
     - two registers a leaf; start endpoints that lost slack get their net
       freed; only the partitions' feed buffers may be sized again; freed
       fillers put back; chains 16 to 19 only
     - e5 sized the delay cell ahead of the top's tree from BUFx12f to BUFx2,
       which moves every register, and e6 was stopped when that rule
       changed. e7 was signed off: DRC and LVS clean, but hold -6.0 ps at SS
       at ``u_join.status_19[0]``, a clock slew of 130.6 ps at TT at
       ``source_19[3]``, far from its leaf, 13 bench runs against 12
       allowed, and a frozen exception for fillers that matched nothing.
   * - e8
     - start endpoints checked at both corners for setup and hold
     - The SS hold miss was mended; 9 start nets freed.
   * - e9, e10
     - each register takes the leaf and scan enable of its nearest start
       register on the ungated tree, before and after legalization
     - Registers of stage 19, placed by their data pins, fell in the table
       field, 90 and 118 um from any such register.
   * - e11
     - each new register starts on its stage's status register
     - Every endpoint met at both corners on the tool's extraction, and
       sign-off passed (below).

Function
--------

The bench patch was written from the interface specification. Its model
predicts bits 11:4 of every result, and every result is compared in full.
The ecc run now goes on to a sources sequence: every source alone with a
single and a double error (in each partition the root entry, a node of each
bank and the class word), 16 fixed and 16 random combinations of sources in
one lookup, corrected and uncorrectable mixed, six stretches of 80 headers
in which lookups with errors sit one slot from clean lookups and from the
acknowledgements of the writes that plant and restore them, one with a reset
while errors are in flight, and a directed case for each of the seven join
inputs behind an uncorrectable word. The sequence fails itself unless it saw
each of these cases. The bench still has the twelve runs of release 1.1, the
most that sign-off's design check allows.

- On the patched copy, all twelve runs pass: 3.000 cycles per header on the
  workload run, latency 25 cycles there and 27 at worst (a header sent
  without credit), pass-through exactly 2 cycles. Sign-off's design, bench
  and coverage checks pass with 100% of lines and branches.
- With the release 1.1 RTL the ecc run fails (first miss: ``partition_error``
  expected 2, seen 0), as do the random and sweep runs, which also plant
  errors.
- Seven RTL variants (two partition bits swapped, two table bits swapped, a
  bit one stage late, the T3 bit in the next result, the field loaded for
  writes, only uncorrectable T3 errors reported) each failed the first form
  of the sequence, and three that mask a table bit after an uncorrectable
  word fail the present one, which the first form missed in two cases.
- The release 1.1 bench still passes on the release 1.1 RTL (sign-off's
  ``bench`` of the released top, in CI).
- Sign-off's mutants check on the patched copy passes: 30 of 30 general
  mutants caught and 19 of 20 control mutants, the survivor being release
  1.1's mutant 97, which ``make mutant-proof`` proves equivalent. None of its
  draws fell in the new logic, so the new logic was also mutated by hand:
  each bit of ``source_15`` to ``source_19`` and ``final_source`` stuck at 0,
  stuck at 1 and inverted, each half of each status lost and each stage's
  lookup qualifier stuck at 1 (136 mutants). The first form of the sequence
  caught 131, and the present one catches stuck-at faults on every bit of
  ``final_source`` (16 mutants). The five
  survivors are the stage qualifiers, which the next stage's qualifier masks;
  each was proved equivalent to the patched RTL with the project's mutant
  proof script, which fails on a mutant that is not equivalent.
- Four-state after reset passes on the changed RTL and both synthesized
  netlists, and scan shift flushes all 20 chains of the changed top.

Sign-off
--------

Sign-off of e11 in the working checkout, with ``--record``, which wrote the
change's recorded figures:

::

   SIGNOFF FAIL mashhad_pcl_eco (not signed off): 29 passed; failed: coverage; not applicable: antenna, rebuilt, faults, record

The coverage check failed because the bench patch was being revised while
the run read it (``the bench does not build``); design, bench, coverage and
mutants then passed on the finished patch, each in a run of its own. DRC read
no marker beyond those that stock blocks break, LVS passed, and the worst
drop is 1.915% (VDD) and 1.822% (VSS) against the top's 2.5%. The fresh
clone's ``make signoff``, in the record Release 1.2, rebuilt the same final
DEF and passed in full.

What failed or went unchecked
-----------------------------

- The script treats the layout program's netlist update as a search for the
  changed cones. It was judged by equivalence and by the frozen check, not
  read line by line.
- Antenna rules: the kit has none, so sign-off gives antennas as not
  applicable. The repair's own antenna check found no violation.
- The feed trims were read on release 1.1's wires and were not read again;
  flat timing on sign-off's extraction, above, stands for them.
