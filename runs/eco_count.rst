Release 1.4 change
==================

Release 1.4 adds the count of dropped headers to the result word (interface,
Result word and Credits and intake) as a change in the metal layers only, on
the routed top of release 1.3 (run t33). It connects spare cells that release
1.3 placed and routes the nets that it touches. No cell is added, removed,
moved or resized, and the partition and its views are release 1.3's.

Plan of the change
------------------

Function
~~~~~~~~

Result bits 15:12 carry ``overrun_count``, the drops that the result reports,
held at 15. The RTL change (a patch to the join chain and the result type)
adds a 4-bit register beside the overrun flag:

- ``overrun_total`` is the count plus one when ``drop`` is high and the count
  is below 15, else the count. It loads into bits 15:12 of every result, as
  ``overrun | drop`` loads into bit 3, so a drop in the load cycle counts in
  that result.
- The count clears on reset and in each cycle in which a result loads
  (``stage_valid[19]``), and otherwise takes ``overrun_total``.
- The overrun flag stays as it is. From reset it equals "count not zero" in
  every cycle, because both clear under the same conditions, both take every
  drop, and the count stops at 15 instead of wrapping. A scan load can leave
  them apart until the next reset, which the integration notes require after
  scan test.
- With the intake as built, one result reports at most 13 drops: a parser
  that sends in every cycle from the first cycle after reset gives 13, and
  then 2 for each result. The hold at 15 is the field's rule and is kept, but
  no traffic at the ports reaches it, so the bench can't show it and the
  mutants that change it are equivalent at the ports.

The result register's bits 15:12 already exist as scan registers on the
result clock, each with its D on a tie cell, and bit 3's logic already holds
every signal that the count needs: ``drop`` as its complement (``@drop_n``, the
last buffer of the drop's wire from the header intake), the reset
(``@reset_n``) and the complement of the load (``@valid_n``, from
``stage_valid[19]``'s QN). The change script finds these three nets from the
flag register and bit 3 by query, not by name.

Gate netlist
~~~~~~~~~~~~

Every cell is one of the result group's spares (``spare_result_*``, beside
the result register at about (164, 8) um). The registers hold the count, so
each SDFHx1 gives its complement on QN (``count_n``), and the gates work from
that. The step value ``step`` is the count plus one, held at 15, from the
count alone, and ``drop`` picks it in an AO22, so the late drop passes at
most an inverter, an AO22 and an AND on its way to a register.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
     - Output
   * - SDFHx1_0 to _3
     - count bit *i*
     - D ``next_i``, SE scan enable, SI chain
     - QN ``count_n_i``
   * - INVx1_0 to _3
     - count bit *i*
     - ``count_n_i``
     - ``count_i``
   * - INVx1_4
     - drop
     - ``@drop_n``
     - ``drop``
   * - AND4x1_0
     - count is 15
     - ``count_0`` to ``count_3``
     - ``full``
   * - OR2x2_0
     - step bit 0
     - ``count_n_0``, ``full``
     - ``step_0``
   * - XNOR2x1_0
     - bit 1 flips
     - ``count_n_1``, ``count_0``
     - ``flip_1``
   * - OR2x2_1
     - step bit 1
     - ``flip_1``, ``full``
     - ``step_1``
   * - NOR2x1_0
     - bits 0 and 1 set
     - ``count_n_0``, ``count_n_1``
     - ``carry_2``
   * - XNOR2x1_1
     - bit 2 flips
     - ``count_n_2``, ``carry_2``
     - ``flip_2``
   * - NOR2x1_1, INVx1_5
     - step bit 2
     - ``flip_2``, ``full``
     - ``step_2``
   * - AO21x1_0
     - step bit 3
     - ``carry_2``, ``count_2``; ``count_3``
     - ``step_3``
   * - AO22x1_0 to _3
     - total bit *i*
     - ``drop``, ``step_i``; ``@drop_n``, ``count_i``
     - ``total_i``, to the count's logic and result bit 12 + *i*
   * - AND2x2_0
     - count kept
     - ``@reset_n``, ``@valid_n``
     - ``keep``
   * - AND2x2_1
     - next bit 0
     - ``keep``, ``total_0``
     - ``next_0``
   * - AO21x1_1
     - next bit 1
     - ``total_1``, ``keep``; B on the tie
     - ``next_1``
   * - OA21x2_0, OA21x2_1
     - next bits 2 and 3
     - ``total_i``, A2 on the tie; ``keep``
     - ``next_i``

Step bit 3 is ``count_3`` or a carry out of bits 0 to 2, not their exclusive
or, because the carry into a set bit 3 only comes at 15, where the count
holds. The AO21 with its B input and the OA21s with their A2 input left on the
group's tie (low) work as two-input ANDs. Where a pin is tied now, it stays
on the tie and keeps its wire.

Count against the groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Free
   * - result
     - 4 SDFHx1, 6 INVx1, 2 XNOR2x1, 2 OR2x2, 2 NOR2x1, 1 AND4x1, 4 AO22x1,
       2 AO21x1, 2 AND2x2, 2 OA21x2 (27 cells)
     - 2 SDFHx1, 6 NOR2x1, 2 NAND2x1, 1 AOI21x1, 2 BUFx4f (13 cells)
   * - join_19, at about (189, 36) um
     - none
     - all 40, kept for a hold or slew repair of this change

The result bits' four tie cells (``u_join.res_data[12..15]$_DFF_P__5`` to
``_8``) lose their only load. They stay in place, each on its own net without
a load or a wire, since the change removes no cell and sign-off counts a cell
with no connection as removed.

Scan
~~~~

The four count registers join scan chain 19, which holds result bit 13: after
``res_data[13]`` and ahead of ``res_data[1]``, in bit order, and on bit 13's
scan enable net. Four more inversions keep the chain's inversion as it was.
Chain 19 grows from 607 to 611 flops (the top's bound is 632, 5% over the mean
of its chains). Scan shift and the floorplan check count the used spare
registers on their chain and the unused ones apart.

Timing
~~~~~~

On release 1.3's sign-off extraction, ``@drop_n`` arrives at 697 ps at SS and
bit 3's register meets setup with 333 ps to spare, so one AO22 and one AND
behind it leave a wide margin. ``@reset_n`` comes from the reset port's
budget. The count's registers are on the top's ungated tree, 5 to 7 ps later than
the result clock at SS, so their paths into the result bits take hold with
the register's clock-to-output in hand. Five shift links have no gate in them:
``res_data[13]`` into bit 0, bit 0 into bit 1 and so on, and bit 3 into
``res_data[1]``. Only the first has the later capture clock. If hold or slew fails,
the repair takes the result group's free BUFx4f or the join_19 group's cells,
and no other.

Routing and layers
~~~~~~~~~~~~~~~~~~

Every cell is fixed, and the changed nets are routed by incremental global
routing and detailed routing. The change touches 37 nets: 27 new ones (the
table above), and 10 start nets that gain or lose a pin (``@drop_n``,
``@reset_n``, ``@valid_n``, the scan enable net, bit 13's QN net, the group's
tie net and the four tie nets of bits 15:12, which lose their load and
wire). ``@drop_n`` and ``@reset_n`` already run on layers up to M6 and M7.
The change routes on M2 to M4 alone (pin access on M1), and the router keeps
the sound wires of a touched start net and adds the new branches, so M5 and
up keep their masks. Three trial runs of the script before this plan's review
(m1 to m3, in What the change did) showed it: with every layer open the
router moved M5 and M6 wires of the tapped nets, and with M3 as the top the
tie nets of bit 14 and of the group still lost M4 wire.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The change has its own sign-off configuration with the top's limits and
bumps, the resynthesized netlist of the patched RTL for equivalence and a
frozen table against release 1.3's final DEF:

.. list-table::
   :header-rows: 1

   * - Kept
     - Reason
   * - ports, pins, pin order, outline
     - The change adds no port and moves no pin.
   * - placement, base layers
     - No cell is added, removed, moved or resized, and fill is untouched.
   * - clock tree
     - The spare registers are sinks of the ungated tree already.
   * - layers M5 to M9, V4 to V9
     - The change routes on M2 to M4, with pin access on M1.

The bench patch predicts the field in every result, and its overrun run
covers the cases of the change (Function, below). Sign-off's function checks
run on the patched copy of the RTL and bench.

The used spare registers keep their ``spare_result_SDFHx1_*`` names. Renaming
them would make them new cells to the frozen check's placement and base
layers, and sign-off's equivalence matches renamed registers. Both are seen
on the first run.

Goals, set before the first layout run: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0, and ``nets_rerouted`` at most 50:
the 37 touched nets and up to 13 neighbours that the detailed router moves
where the new wires pass.

What the change did
-------------------

``make eco`` builds the change from release 1.3's routed database in about
three minutes on 8 threads: the change script (edits, incremental global and
detailed routing of the touched nets, timing of the change's paths) and the
flow's final report and stream. ``make eco-signoff`` then signs it off and
runs the project's own checks on it. Run m4 is release 1.4's changed top.

The script found the three start nets by query (``net7152`` from the drop's
OR4 in the intake, ``net4708`` from ``rst_n`` and ``net1454`` from
``stage_valid[19]``'s QN), took 27 cells of the result group, four of them
registers, and linked the registers into chain 19 after ``res_data[13]``. The
router left no violation and no overflow:

::

   change: 27 new nets, 23 gates and 4 registers of spare_result used
   change routed: overflow 0.0 edges 0 violations 0
   timing: change's worst setup slack at SS 106.7 ps at spare_result_SDFHx1_1/D
   timing: change's worst hold slack at FF 14.2 ps at spare_result_SDFHx1_0/SI

These are the layout program's figures on its own extraction. The change's
worst setup path runs from ``rst_n`` through the keep AND and ``AO21x1_1``,
and its worst hold path is the shift link from ``res_data[13]``. No repair
was needed, so the join_19 group and the result group's free cells are
untouched.

Exactly 37 nets differ from release 1.3's final DEF, as the netlist gives:
the 27 new nets and the 10 start nets. All of their changed wire lies on M1
to M4 and vias V1 to V3. The wire length on M5 to M7 is the same to the
micron in both sign-off runs.

Spare cells after the change (``make spare-table-eco``):

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Free
   * - result
     - 4 registers, 23 gates
     - 2 registers, 11 gates
   * - the other nine groups
     - none
     - 6 registers and 34 gates each

Before and after
----------------

Sign-off figures of release 1.3's top (run t33 on the partition's sign-off
views) and of the changed top (run m4), functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - t33
     - m4
   * - setup slack at SS, TT, FF (ps)
     - +47.3, +188.2, +240.2
     - +47.3, +188.2, +240.2
   * - hold slack at FF, SS, TT (ps)
     - +8.1, +23.2, +14.7
     - +8.1, +23.2, +14.7
   * - mean clock arrival at SS, skew, worst clock slew (ps)
     - 250.3, 23.6, 28.8
     - 250.3, 23.6, 28.8
   * - power, typical workload (mW)
     - 150.98
     - 150.98
   * - static IR drop, VDD and VSS
     - 1.920%, 1.825%
     - 1.920%, 1.825%
   * - wire length (um)
     - 216,200
     - 216,518
   * - placed cells, standard-cell area (um2)
     - 19,945, 3,542.8
     - 19,945, 3,542.8
   * - synthesized cells (``synth_cells``)
     - 11,715
     - 11,786 (the patched RTL)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (goals 0)
   * - nets rerouted
     -
     - 37 (goal at most 50)
   * - spare cells used
     -
     - 27 of the result group's 41

The worst paths at every corner are release 1.3's own, so no figure of the
table moves by a picosecond. Power rises by 2 uW. The synthesized netlist of
the patched RTL, against which sign-off's equivalence proves the change,
has 71 cells more than release 1.3's.

The project's own checks on the changed top (``make eco-signoff``, run m4):

- Floorplan check: pass. 27 spare cells used, all in the result group, 4 of
  them registers; chain 19 holds 611 flops, the longest of the top's chains,
  1.5% over the mean of 602.1 (bound 632.2); 5,758 of the top's own scan flops
  on chains, 4 of them used spare registers, 56 spare registers apart.
- Scan shift: pass. 12,042 flops on the 20 chains, 4 of them used spare
  registers, 136 spare registers apart; chain 19 has 611 flops and inverts,
  as in release 1.3.
- Four-state after reset: pass on the patched RTL and on both synthesized
  netlists.
- Flat timing in both modes at SS and FF: pass, with sign-off's extraction of
  m4. Setup +39.6 ps at SS and hold +8.1 ps at FF, as in t33, every port of the
  four instances within revision 1 of the budgets, and the partitions' mean
  clock arrival within the 5-ps bound.
- SLVT share: 3.2% partition, 18.0% top, 8.9% whole block.
- Clock insertion of the changed top (``make eco-clock-insertion``): within
  1.0 ps of sign-off's mean and within the top's target of 255 ps at SS.

Runs
----

Runs m1 to m3 were trials of the change script before the review of the plan
(design review, R65 to R73). They were judged by the script's report, by a
comparison of the routed nets with release 1.3's final DEF and, for one of
them, by sign-off's equivalence, frozen and goals checks run alone. Run m4
came after the review, and was signed off in full.

.. list-table::
   :header-rows: 1

   * - Run
     - What it tried
     - What it showed
   * - m1
     - every routing layer open to the change
     - 37 nets changed, but the router moved M5 and M6 wires of ``@drop_n``,
       ``@reset_n`` and ``@valid_n`` and routed three new nets on M5 and M6.
       Change setup +110.8 ps, hold +11.5 ps at FF.
   * - m2
     - the change routed on M2 to M4
     - The router kept the sound wires of the start nets and added the new
       branches: all changed wire on M1 to M4. Setup +106.7 ps, hold +14.2 ps.
   * - m3
     - the change routed on M2 and M3
     - M4 still changed, on the tie net of result bit 14 and on the group's
       tie net, whose old M4 wire the change takes out. So M4 is changed in
       any case, and the change routes on M2 to M4.
   * - m4
     - the tie cells of result bits 15:12 keep their nets (R65), M2 to M4
     - Sign-off passes, frozen check and goals included (below).

The trials destroyed the four tie nets, and on that layout sign-off's goals
read ``cells_removed`` 4, since a cell with no connection counts as removed.

Sign-off
--------

Sign-off of m4 in the working checkout, with ``--record``:

::

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS mashhad_pcl_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence proves the changed top against the synthesis of the patched RTL,
with the used spare registers under their spare names, and the frozen check
accepts ports, placement, base layers, clock tree, pins, pin order, outline
and layers M5 to M9 and V4 to V9, with no exception.

Function
--------

The bench patch was written from the interface specification. Its model
predicts bits 15:12 and bit 3 of every result from the bench's own list of
drops, by the rule of Credits and intake, and every result is compared in
full. The overrun run goes on from its eight rounds to bursts of headers on
consecutive cycles, and fails itself unless it saw every count from 1 to 13,
a burst of 20 or more drops over several results (25 in the run), a drop in
the load cycle, a result whose only drop came in its load cycle, an
acknowledgement with a count, nine resets with drops not yet reported, a
count of 0 after such a reset and a header in the first cycle after it. The
bench keeps its twelve runs.

The intake can't bring a result past 13 (R67), and a bench that forces the
join chain's drop input was refused by sign-off's design check, which fails a
bench that reaches inside the design. So the patch adds a second bench that
holds the join chain alone and drives its drop input and the result load as
ports: every count from 0 to 15, 14 to 20 drops exactly, 15 and 24 drops with
the last in the load cycle, loads back to back, resets that clear counted
drops and 4,000 random cycles, with the same model. It fails itself unless it
saw each of these.

- On the patched copy all twelve runs pass: 3.000 cycles per header on the
  workload run, latency 25 cycles there and 27 at worst, pass-through exactly
  2 cycles. Sign-off's design, bench and coverage checks pass with 426 of 426
  lines and 121 of 121 branches. The join chain bench passes.
- With release 1.3's RTL the patched bench fails its overrun run, first at
  cycle 5129, where the result of header 1691 shows ``overrun_count`` 0 and
  the model 1. The other eleven runs pass.
- The released bench still passes on the released RTL.
- Sign-off's mutants check on the patched copy passes: 30 of 30 general and 19
  of 20 control mutants, the survivor being release 1.1's mutant 97, which
  ``make mutant-proof`` proves equivalent. None of its draws fell in the new
  lines, so they were mutated by hand (``eco/hand_mutants.py``): each bit of
  the field stuck at 0, stuck at 1 and inverted, each register bit stuck, the
  saturation at 12, 13, 14, inverted and never, the field unsaturated, the
  step without the drop and by two, no clear on load, the load-cycle drop lost
  or counted twice, clears on lookups or writes only or a stage early, no
  reset clear, reset to 1, the order of reset and load, and the flag taken
  from the count or from the register alone (39 mutants). The overrun run
  kills 33 and the join chain bench the four that change the hold at 15. Two
  are proved equivalent by the project's mutant proof: the swapped order of
  reset and load, whose miter merging empties (the proof then requires an
  unsatisfiable SAT answer), and the flag taken from the count, proved from
  reset together with the invariant that the flag equals "count not zero"
  (induction closed at depth 2). The script fails when a mutant survives
  unproved, and the proof still fails on killed mutants and on a false
  invariant.
- Four-state after reset passes on the patched RTL and both synthesized
  netlists, and scan shift flushes all 20 chains of the changed top (run m4).

What failed or went unchecked
-----------------------------

- The plan's review came after three trial runs of the change script (m1 to
  m3), not before the first layout run. The run that was signed off (m4)
  came after it and took its fixes.
- Run m4's sign-off in the working checkout read the bench patch of 700c526,
  before the join chain bench was added; the fresh clone's run in the record
  Releases signs the change off with the final patch.
- The join chain bench runs in the hand mutant script, which runs it once
  unmutated first, and not in sign-off's bench check or ``make bench``.
- The proof script's branch for a merged miter that SAT finds satisfiable was
  not exercised, since no mutant that merging empties differs.
- The own checks take a used spare register's scan enable pin off the tie but
  do not trace it to the scan enable port, and accept a used gate whose inputs
  all stay on the tie.
- Antenna rules: the kit has none, so sign-off gives antennas as not
  applicable.
