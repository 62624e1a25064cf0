Mashhad-PCL interface
=====================

Mashhad-PCL takes one 192-bit header word at a time from the packet parser
and returns one 64-bit result word for every header that it accepts, in the
order of acceptance. A header is either a lookup key or a configuration write.
A lookup returns a rule ID and an action. A write returns an acknowledgement.
Beside this, the parser's 576-bit receive bus passes through the block to the
packet buffer with a fixed delay of two cycles.

Every port is synchronous to ``clk``. All times below are in cycles of
``clk``. Cycle *t* is the cycle in which a signal is driven, and the block
samples it at the rising edge that ends cycle *t*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 1.125 GHz (or 1.25 GHz in the faster grade) in functional
       mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - A header is on ``hdr_data`` in this cycle
   * - ``hdr_data``
     - in
     - 192
     - Header word
   * - ``hdr_credit``
     - out
     - 1
     - One pulse returns one credit to the parser
   * - ``res_valid``
     - out
     - 1
     - A result is on ``res_data`` in this cycle
   * - ``res_data``
     - out
     - 64
     - Result word
   * - ``rx_in``
     - in
     - 576
     - Receive bus from the parser (512 data, 64 sideband)
   * - ``rx_out``
     - out
     - 576
     - Receive bus to the packet buffer
   * - ``scan_enable``
     - in
     - 1
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

``hdr_credit``, ``res_valid``, ``res_data`` and ``rx_out`` are driven
straight from registers.

Header word
-----------

Bit 191 selects the kind of header. Bits that the tables mark as reserved are
ignored by the block.

Lookup (bit 191 = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 190
     - ``ipv4``
     - 1 for an IPv4 key, 0 for an IPv6 key
   * - 189:174
     - ``tag``
     - Returned unchanged in the result
   * - 173:110
     - ``src``
     - Source address: IPv6 /64 prefix, or IPv4 address in 173:142
   * - 109:46
     - ``dst``
     - Destination address, laid out as ``src``
   * - 45:30
     - ``src_port``
     - L4 source port
   * - 29:14
     - ``dst_port``
     - L4 destination port
   * - 13:6
     - ``protocol``
     - IP protocol number
   * - 5:0
     -
     - Reserved

Each address splits into a high chunk (bits 63:32 of the field) and a low
chunk (bits 31:0). The four chunks go to the four partitions: source high,
source low, destination high and destination low. For an IPv4 key the low
chunks are replaced by zero, and every partition walks its IPv4 root.

Configuration write (bit 191 = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 190
     -
     - Reserved
   * - 189:174
     - ``tag``
     - Returned unchanged in the acknowledgement
   * - 173:168
     - ``target``
     - Memory or table to write (see Configuration targets)
   * - 167:152
     - ``address``
     - Word or entry index, low bits used
   * - 151:128
     -
     - Reserved
   * - 127:0
     - ``data``
     - Raw word, check bits included, low bits used

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Lookup
     - Acknowledgement
   * - 63:44
     - ``rule_id``
     - Rule ID from the final join table
     - 0
   * - 43:32
     - ``action``
     - Action from the final join table
     - 0
   * - 31:16
     - ``tag``
     - Header's tag
     - Header's tag
   * - 15:12
     - ``overrun_count``
     - Dropped headers that ``overrun`` reports, at most 15 (from release 1.4,
       see Credits and intake). Release 1.3 returns 0.
     - Same
   * - 11:8
     - ``table_error``
     - Join tables whose word had an error (from release 1.2)
     - 0
   * - 7:4
     - ``partition_error``
     - Partitions that found an error in a word of this lookup (from release 1.2)
     - 0
   * - 3
     - ``overrun``
     - A header was dropped (see Credits)
     - Same
   * - 2
     - ``uncorrectable``
     - An uncorrectable error was found
     - 0
   * - 1
     - ``corrected``
     - A single-bit error was corrected
     - 0
   * - 0
     - ``ack``
     - 0
     - 1

When ``uncorrectable`` is set, ``rule_id`` is 0, ``action`` is 0xFFF and
``corrected`` is 0. The action 0xFFF is reserved for this case, so software
must not store it in the final join table.

``corrected`` and ``uncorrectable`` cover every word that the lookup reads:
the selected entry of the root word, each node word, and the class word of
each of the four partitions, and the four join table words. The other half of
a root word is not decoded.

From release 1.2 the result names the sources of these errors, so that
software can rewrite the damaged words. Bit 4 + *p* is set when partition *p*
(0 source high, 1 source low, 2 destination high, 3 destination low) found an
error, corrected or not, in its selected root entry, a node word or its class
word. Bit 8 + *t* is set when the word read from join table T\ *t* had an
error, corrected or not. The field covers exactly the words that
``corrected`` and ``uncorrectable`` cover, so a lookup result has a source bit
set if and only if ``corrected`` or ``uncorrectable`` is set, and several bits
are set when several words had errors. The rules above on ``uncorrectable``
still hold, and the source bits are reported with it. The field is 0 in an
acknowledgement and in a lookup without error. Release 1.1 returns 0 in bits
15:4 in every result.

Credits and intake
------------------

The parser may send a header only while it holds a credit, and it spends one
credit for each header that it sends. It holds two credits after reset. The
block pulses ``hdr_credit`` high for one cycle once for every header that it
issues into the pipeline, and each pulse returns one credit.

The block holds at most two headers: one in its input register and up to two
in a FIFO behind it, never more than two in all with a correct parser. A
free-running slot counter counts 0, 1, 2, 0 and so on, and is 0 in the first
cycle after reset. In each cycle in which the counter is 0 and a header is
held, the oldest held header issues: the FIFO's head if the FIFO is not empty,
else the input register's header directly. ``hdr_credit`` is high in the cycle
after each issue.

A header on ``hdr_data`` in cycle *t* is dropped when the FIFO still holds
two headers after the issue of cycle *t* + 1. It gives no result. The ``overrun`` bit is set in the first
result that leaves the block at least two cycles after the cycle in which the
dropped header was on ``hdr_data``, and only in that result. With the credit
rule above a drop happens only when the parser sends without a credit.

From release 1.4 the result's ``overrun_count`` gives the number of dropped
headers whose drop the result reports, that is every drop that sets its
``overrun`` bit by the rule above. It holds at 15 when there are more, and
``overrun`` is set exactly when the count is not 0. Reset clears the count
with the overrun flag, so drops that no result has reported when reset begins
are counted in no result. The intake issues at most one header in three
cycles, and each result leaves the block 20 cycles after its header issued.
At most 13 drops therefore fall to one result, and this intake does not bring
the count to 15.

Two credits sustain one header every three cycles when the parser sends each
new header within four cycles of the credit pulse that pays for it: with
``hdr_credit`` high in cycle *c*, the header is on ``hdr_data`` in one of the
cycles *c* + 1 to *c* + 4.

Latency
-------

A lookup or write whose ``hdr_valid`` is high in cycle *t* has its result on
``res_data`` with ``res_valid`` high in cycle *t* + 21 to *t* + 26. The time
is 21 when the header issues in the cycle after it arrives, plus up to two
cycles waiting for the slot counter and up to three waiting behind the header
ahead of it, with a parser that keeps the credit rule. Results leave in the order of acceptance, at most one every
three cycles.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. With ``rst_n`` low in
cycles *r* to *r* + *k* - 1, for a reset of *k* cycles:

* A header sent in any of those cycles is ignored. It is neither held nor
  counted as dropped.
* The input register, the FIFO, the slot counter, the overrun flag, the
  overrun count (from release 1.4) and every pipeline valid bit are cleared.
  Headers in flight are lost and give no result.
* ``hdr_credit`` and ``res_valid`` are low in cycles *r* + 1 to *r* + *k*.
  In cycle *r* they still show the values registered before reset. A credit
  shown then is the parser's to discard. A result shown then is complete,
  so the action block may take it or, if it is reset with the block, drop
  it.

Cycle *r* + *k*, the first with ``rst_n`` high, is the first cycle after
reset. The slot counter is 0 in it, the parser again holds two credits, and
it may send a header in that cycle.

Reset does not change the memories, the port boundaries and their offsets, or
the protocol map, so a lookup after reset uses the configuration written
before it. A write held or in flight when reset begins may or may not land,
so software repeats every write whose acknowledgement it did not receive,
including one that the action block dropped in cycle *r*.

The pass-through is not reset and keeps passing data while ``rst_n`` is low.

Pass-through
------------

``rx_out`` in cycle *t* + 2 equals ``rx_in`` in cycle *t*, in every cycle,
independent of reset and of the header traffic. Bits 287:0 pass through the
source-high and destination-high partitions, bits 575:288 through the
source-low and destination-low partitions, with one register in each.

Configuration targets
---------------------

.. list-table::
   :header-rows: 1

   * - ``target``
     - Memory
     - ``address``
     - ``data``
   * - 0b0pp000
     - Root array of partition pp
     - 6:0
     - 63:0
   * - 0b0pp001 to 0b0pp101
     - Node level 1 to 5 of partition pp
     - 7:0
     - 127:0
   * - 0b0pp110
     - Class array of partition pp
     - 7:0
     - 31:0
   * - 0b100000 to 0b100011
     - Join table T0 to T3
     - 10:0
     - 38:0
   * - 0b100100
     - Source-port boundary entry
     - 5:0
     - 26:0
   * - 0b100101
     - Destination-port boundary entry
     - 5:0
     - 26:0
   * - 0b100110
     - Protocol map entry
     - 3:0
     - 19:0

Partition pp is 0 for source high, 1 for source low, 2 for destination high
and 3 for destination low. Levels 1, 3 and 5 are stored in bank A and levels
2 and 4 in bank B, so a node written as level 3 is node *address* of bank A.
Every other target value, a boundary entry at or above ``PORT_BOUNDARIES``
other than 63, and a protocol entry above 8 write nothing. Each write is
acknowledged whether or not it writes.

Words and error codes
---------------------

Memory words are stored with the check bits that software writes. Three
extended Hamming codes are used. In each, data bit *i* sits at codeword
position *pos(i)*, the (*i*\ +1)-th positive integer that is not a power of
two (3, 5, 6, 7, 9, 10 and so on). Check bit *j* is the XOR of the data bits
whose position has bit *j* set, and the overall parity bit is the XOR of all
data and check bits.

.. list-table::
   :header-rows: 1

   * - Code
     - Used for
     - Data bits
     - Check bits *j*
     - Overall parity
   * - (32,26)
     - Root entry, class word
     - 25:0
     - 30:26 hold *j* = 0 to 4
     - 31
   * - (128,120)
     - Node word
     - 119:0
     - 126:120 hold *j* = 0 to 6
     - 127
   * - (39,32)
     - Join table word
     - 31:0
     - 37:32 hold *j* = 0 to 5
     - 38

On a read the syndrome *s* is the recomputed check bits XOR the stored ones,
and *p* is the XOR of the whole word.

.. list-table::
   :header-rows: 1

   * - *s*
     - *p*
     - Outcome
   * - 0
     - 0
     - No error
   * - any
     - 1
     - Single error at position *s* (0 is the parity bit, a power of two a
       check bit, else the data bit at that position), corrected
   * - not 0
     - 0
     - Uncorrectable

In the (39,32) code a syndrome above 38 with *p* = 1 points at no bit and is
uncorrectable.

A class word or join table word that is found uncorrectable is used with its
data bits as read, since no bit is flipped. The lookup therefore goes on to
the next join table at the address that those bits give, and the word read
there is judged on its own: its error, if any, sets its own source bit in the
result (from release 1.2).

The block ignores reserved data bits. The check bits cover them like any
other data bit.

Root word (64 bits): the IPv6 entry in bits 31:0 and the IPv4 entry in 63:32,
each a (32,26) codeword whose data bits are:

.. list-table::
   :header-rows: 1

   * - Data bits
     - Field
   * - 7:0
     - ``child``: level-1 node index
   * - 8
     - ``child_valid``
   * - 16:9
     - ``result``: class array index
   * - 17
     - ``result_valid``
   * - 25:18
     - Reserved, 0

Node word data bits:

.. list-table::
   :header-rows: 1

   * - Data bits
     - Field
   * - 30:0
     - ``internal``: internal bitmap, position *q* = 2^len - 1 + value for a
       prefix of len bits (0 to 4) and value below the node
   * - 62:31
     - ``external``: external bitmap, bit 31 + *v* for the 5-bit value *v*
   * - 70:63
     - ``child_base``
   * - 78:71
     - ``result_base``
   * - 119:79
     - Reserved, 0

Class word data bits: 10:0 the join offset, 25:11 reserved.

Join table word data bits: in T0, T1 and T2, 10:0 the next join offset and
31:11 reserved. In T3, 19:0 the rule ID and 31:20 the action.

Boundary entry data: 15:0 the boundary, 26:16 the offset of the interval
above it. Entry 63 holds only the offset of the interval below the first
boundary, in 26:16.

Protocol map entry data: 7:0 the protocol value, 18:8 its offset, 19 the
entry enable. Entry 8 holds only the default offset, in 18:8.

Lookup
------

A lookup is computed as follows, with all sums modulo the width of the
result.

1. Each partition walks its chunk *c* (32 bits) through its trie.

   a. Read root word ``c[31:25]``. Take the IPv4 entry for an IPv4 key, else
      the IPv6 entry, and correct it. If ``result_valid``, the best match is
      ``result``. If not ``child_valid``, the walk ends. Otherwise the level-1
      node is ``child``.
   b. At level *L* (1 to 5), read the node, correct it, and take the 5-bit
      value *v* = ``c[24-5(L-1) : 20-5(L-1)]``. For len from 4 down to 0, let
      *q* = 2^len - 1 + (*v* >> (5 - len)). The first *q* with
      ``internal[q]`` set makes the best match
      ``result_base`` + (number of set bits of ``internal`` below *q*).
   c. At levels 1 to 4, if ``external[v]`` is set, the next node is
      ``child_base`` + (number of set bits of ``external`` below *v*);
      otherwise the walk ends. At level 5, if ``external[v]`` is set, the
      best match becomes ``child_base`` + (number of set bits of
      ``external`` below *v*), a full 32-bit match, and the walk ends.
   d. Read class word *best match*, or class word 0 if there is none, and
      correct it. Class word 0 holds the chunk's default class.

   Node indices and class indices are 8 bits, sums modulo 256. A root
   entry or node that is uncorrectable ends the walk, nothing in it is
   used, and the class word of the best match found before it is read, or
   class word 0 if there is none.

2. Each port field *x* is searched against its boundaries. Let *n* be the
   least integer with 2^n - 1 at least ``PORT_BOUNDARIES``, and let entries
   from ``PORT_BOUNDARIES`` to 2^n - 2 hold the boundary 0xFFFF. Starting
   with *lo* = 0 and *offset* = entry 63's offset, for *k* = 1 to *n*, let
   *e* = *lo* + 2^(n-k) - 1; if *x* > boundary *e*, then *offset* becomes
   entry *e*'s offset and *lo* becomes *e* + 1. With boundaries in rising
   order this gives the offset of the last boundary below *x*, so a boundary
   is the last port of the interval below it, and no port passes a padding
   entry.
3. The protocol gives the offset of the lowest enabled protocol entry whose
   value equals it, or the default offset if none does.
4. The joins use 11-bit offsets. T0 is read at source-high class offset plus
   source-low class offset, T1 at destination-high plus destination-low.
   T2 is read at T0's offset plus T1's. T3 is read at T2's offset plus the
   sum of the source-port, destination-port and protocol offsets. T3's word
   gives the rule ID and action.

Order of writes and lookups
---------------------------

Each header travels in its own slot. A write lands at the point in the
pipeline where a lookup in the same slot would have read the word or entry
that the write targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Lands at
   * - Root word
     - The root read
   * - Node at level *L*
     - The level-*L* node read
   * - Class word
     - The class read
   * - Join table word
     - That table's read
   * - Boundary entry
     - The search step that compares that entry (entry 63 at the first)
   * - Protocol entry
     - The protocol map step

Every word and entry is read at one pipeline point only, except that bank A
holds the nodes of levels 1, 3 and 5 and bank B those of levels 2 and 4. So:

* A lookup sees exactly the writes issued before it, and none issued after,
  on every word that it reads at the level that the write names.
* A lookup that reads a node at another level than the one that the node's
  last write named may see the node's earlier word until that write is
  acknowledged.
* A write and a lookup in the same cycle on one word cannot occur, since a
  write takes the slot of a lookup.
* A node that moves to another level must not be rewritten before the
  acknowledgement of the write that unlinks it from its old parent has
  arrived. Otherwise a lookup issued before the rewrite can still reach the
  node at its old level after the rewrite has landed, and it then uses the
  new word with valid check bits and no error flag.
* A boundary entry is seen whole, boundary and offset from the same write.
* A dropped header writes nothing.

Partition interface
-------------------

The partition ``trie_partition`` is a hardened block used four times. Its
ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset, active low
   * - ``key_valid``
     - in
     - 1
     - A lookup chunk is on ``key_*`` in this cycle
   * - ``key_ipv4``
     - in
     - 1
     - Use the IPv4 root entry
   * - ``key_chunk``
     - in
     - 32
     - Address chunk
   * - ``cfg_valid``
     - in
     - 1
     - A write to this partition is on ``cfg_*`` in this cycle
   * - ``cfg_target``
     - in
     - 3
     - 0 root, 1 to 5 node level, 6 class array, 7 nothing
   * - ``cfg_addr``
     - in
     - 8
     - Word index
   * - ``cfg_data``
     - in
     - 128
     - Raw word, low bits used
   * - ``class_valid``
     - out
     - 1
     - The class word of a lookup is on ``class_*``
   * - ``class_data``
     - out
     - 32
     - Raw class word, not corrected
   * - ``class_error``
     - out
     - 2
     - Bit 0 corrected, bit 1 uncorrectable, over the root entry and nodes
       read
   * - ``rx_in``, ``rx_out``
     - in, out
     - 288, 288
     - Pass-through, one register
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

``key_valid`` and ``cfg_valid`` are never high together, and consecutive
valid cycles since the last reset are a multiple of three cycles apart. The partition checks this
by assertion. Its input register samples ``key_*`` and ``cfg_*`` in partition
cycle 0. Memory accesses then take place at these clock edges, counted from
the edge that loads the input register:

.. list-table::
   :header-rows: 1

   * - Access
     - Edge
   * - Root read or write
     - 1
   * - Level 1, 3 and 5 node (bank A)
     - 2, 6, 10
   * - Level 2 and 4 node (bank B)
     - 4, 8
   * - Class read or write
     - 12
   * - ``class_*`` registered
     - 13

A node is read only while the walk goes on. The class array is read for every
lookup. ``class_valid`` is high for one cycle, 13 cycles after the key was
sampled, for every lookup and never for a write. With ``rst_n`` low the
partition drops the keys and writes that it holds and drives
``class_valid`` low.

Scan
----

In shift mode (``scan_enable`` high, ``clk`` at 100 MHz) the block's
registers form 20 chains from ``scan_in[i]`` to ``scan_out[i]``, each of
about 600 flops. Chains 4pp to 4pp + 3 run through partition pp and then
the spine, and chains 16 to 19 through the spine alone.
Every register is on a chain, the pass-through included. The scan flops have
only an inverted output, so a chain may invert the data that it shifts. With
``scan_enable`` low the chains have no effect.
