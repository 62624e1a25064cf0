Surviving control mutant of the top
===================================

Each lookup parks its port sum in the slot buffer, in the entry of its slot,
when the source port search raises ``result_valid`` (cycle *I* + 7 with 63
boundaries). The sum is read back for the T3 address in cycle *I* + 18. The
write enable of each entry is a clock gate opened by ``sum_valid`` and the
slot identifier of the token at that stage, which the token pipeline shifts
along every cycle, valid or not.

Sign-off's mutants check on the top caught 19 of the 20 control mutants. The
survivor is number 97:

::

   97,control,survived,,"rtl/port_search.sv:74: u_l4.u_source_port.gen_stage[6].u_stage.lookup
   stuck at 1 in 'result_valid <= 1'b0;', in the logic of u_l4.u_source_port.result_valid"

In the mutated netlist the register's input becomes ``rst_n`` alone, so the
change is ``result_valid <= 1'b1`` on line 76 in place of
``chain_lookup[LEVELS+1]``, in ``u_l4.u_source_port`` only. Its class is a
control mutant (a one-bit output of the port search). The destination search
is not touched, and its ``result_valid`` drives nothing but checks.

Why no port sees it
-------------------

With the mutant, ``sum_valid`` is high in every cycle after reset, so the slot
buffer writes the current sum into one entry every cycle. In cycle *t* that
entry is the slot identifier that the issue counter held in cycle *t* - 7.
Headers issue only when the slot counter is 0 (interface specification,
Credits and intake), so they are at least three cycles apart, and an
identifier comes round again only after eight issues. A parked sum is live
from *I* + 8 to *I* + 18. The writes of those cycles go to the identifiers of
cycles *I* + 1 to *I* + 11, which are one to four issues past the lookup's
own. Every extra write therefore lands either in the entry of the token at
the stage, with the same sum, or in the entry of a slot that is free or that
its own lookup overwrites before it is read. Writes never read their entry's
sum. The argument holds for every boundary count from 15 to 63, but it was
only proved at 63.

The mutant is therefore equivalent at the block's ports, and no test through
the ports can catch it.

Proof
-----

The proof is repeated with ``make mutant-proof``. The rule copies the port
search and the L4 classifier into ``build/checks/mutant_proof``, writes
``result_valid <= 1'b1`` into the copy of the port search, and points only
``u_source_port`` at that copy, so the destination search stays real. Yosys
reads both designs with ``read_slang`` and flattens them without assertions.
ABC merges the flops that are equal in every state reached from the start,
runs a bounded check of 25 cycles and then a K-step induction. The rule
prints ``MUTANT PROOF PASS`` only when the bounded check finds no difference
and the induction ends with "Networks are equivalent". A difference, an
undecided or timed-out proof, a missing tool, a crash, or copies in which the
mutation was not made exactly fail make with ``MUTANT PROOF FAIL``.

On the RTL as it stands, twice with the same figures (about 2 minutes each):

::

   mutant proof: i/o = 2356/    1  lat =20834  and = 194119  lev =128
   mutant proof: i/o = 2356/    1  lat = 4851  and =  28034  lev = 44
   mutant proof: no difference in 25 frames
   mutant proof: induction closed at depth 19
   MUTANT PROOF PASS

With ``MUTANT_RESULT=1'b0`` the copy holds ``result_valid`` at 0, so no sum
is ever parked, and the rule fails:

::

   mutant proof: Output 0 of miter "build/checks/mutant_proof/miter" was asserted in frame 21
   MUTANT PROOF FAIL: proof (logs in build/checks/mutant_proof/)

It also failed with Yosys off the path ("yosys not found") and with a
replacement that left the line as it was ("mutation not made").

The flops are merged in two passes, the second with two frames of induction.
After the first pass alone the induction stayed undecided at 24 frames, and
at 40 frames after 428 s, and PDR on that network stopped undecided at its
850 s limit. The earlier scratch proof had closed with one pass, on a network
built slightly differently (the RAMs and the clock gate cell read as Verilog
boxes rather than from Liberty, and unknown outputs of the real RTL ignored).
Ignoring unknown outputs in ours did not close it. The merging is guided by
random simulation, so a change elsewhere in the RTL can leave the proof
undecided again, and the rule then fails.

What the proof assumes
----------------------

* Clock gates as enables. Each of the 235 clock gate cells in each copy is
  replaced by ``ENA`` OR ``SE`` as the enable of the flops that it clocks
  (683 of the 890 flops). The cell latches its enable while the clock is
  low, so in a model without delays the flop loads in exactly the cycles in
  which ``ENA`` or ``SE`` is high at the rising edge. The enable's timing is
  left to sign-off's timing checks. The rule stops on a gated clock that
  reaches anything but a flop's clock pin, on a flop that is on the falling
  edge or on another net than ``clk``, and on a latch or any cell other than
  a flop, a RAM or plain logic.
* RAM read data free. The 20 RAMs are cut out. The read data of each RAM is
  one input shared by both copies, and all of its input pins (address, chip
  enable, write enable, write data and clock, 1,792 bits in all) are
  compared in every cycle along with the 662 output bits. While the pins
  agree, both RAMs hold the same contents and return the same data, so the
  shared input loses nothing. It also allows data that no write stored,
  which can only make the proof fail. A mutant that changed only the RAM
  pins, with no effect at the ports, would fail here as well.
* Start state. Every flop of both copies starts at 0, and every input is
  free in every cycle. The proof covers every state that the design reaches
  from all zeros. It leaves out power-up states in which the flops without
  reset hold other values (the slot identifiers and write flags of the token
  pipeline, the slot buffer's entries and the search data, for example).
  Reset from such a state can reach states that are not reachable from zero.
* Reset. ``rst_n`` is a free input shared by both copies. The reset is
  synchronous, so it is part of each flop's next-state logic and is modelled
  exactly. No reset is forced at the start, so runs that never reset from
  the zero state are covered too.
* Scan. ``scan_enable`` is a free input, and ``scan_out`` is compared like
  the other outputs. The chains are stitched after synthesis and are not in
  the RTL.

Sign-off's own proof
--------------------

Sign-off's proof of mutant 97 ended with "Networks are not equivalent" in
frame 1, its second cycle. Sign-off describes its proof as starting from
zeros, with latches and instances cut out and clock gates treated apart, so
the start state is the same as ours and is not the cause. The clock gate
cell holds a latch. With the gates cut out rather than turned into enables,
and their pins compared, our miter fails at the same frame:

::

   Output 0 of miter ".../cut" was asserted in frame 1.

A two-cycle SAT run of that miter in Yosys showed one compared output that
differs in the second cycle, the ``ENA`` pin of
``u_slots.gen_slot[0].u_sum_gate``. From zero with ``rst_n`` high, the
mutant's ``result_valid`` is 1 in the second cycle while the slot identifier
at the sum stage is still 0, so it opens that gate where the real design
keeps it shut. No output port differs. This is most likely the reason, but
we did not trace sign-off's own miter, whose 2,806 inputs and 2,532 compared
bits differ from the 2,591 and 3,159 of ours. These two runs were made by
hand in a scratch folder and are not part of the rule.

The design's own checks
-----------------------

Three assertions in the RTL fail on the mutant in every cycle in which no
lookup reaches the sum stage. They compare ``sum_valid`` with the token
pipeline in the top, and the source result with the destination result and
the protocol delay in the L4 classifier. The simulator exits with status 1 on them, but the bench's last
line was still ``BENCH PASS`` in all 12 runs, and the bench target read only
that line. Each run's log matched the real RTL's line for line apart from the
failed assertions (16,878 of them in the light run). The bench target now also
fails a run on the simulator's exit status, and fails all 12 on the mutant:

::

   BENCH FAIL: +test=workload,+seed=1 +test=trie,+seed=2 ... +test=sweep,+seed=12

On the real RTL the bench and padding targets still pass, with no assertion
failure. Sign-off runs the mutants without assertions, so its figure does not
change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Control mutants caught
     - Mutant 97
   * - Last sign-off run of the top
     - as signed off
     - 19 of 20
     - survived
   * - m1, ``--only mutants``
     - as signed off
     - 19 of 20
     - survived
   * - m2, ``--only mutants``
     - as signed off, with the bench target change
     - 19 of 20
     - survived

The control bar is 14 of 20, so every run passes it. The check over all modules
caught 30 of 30 in each run.

Not checked
-----------

* The proof models each clock gate as an enable and each RAM as free read
  data. It covers the real RTL at 63 boundaries only, and only from the
  all-zero start state.
* The reason for sign-off's "not equivalent" is inferred from our own miter
  with the clock gates cut out, not from sign-off's.
* The induction closes only after the second merging pass, so the proof may
  turn undecided after an unrelated RTL change.
* Scan shift in the netlist is not covered. The proof leaves ``scan_enable``
  free, but the spine's chains are stitched after synthesis.
