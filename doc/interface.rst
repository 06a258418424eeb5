Kamet-NTL interface
===================

Kamet-NTL (level ``kamet_ntl``) connects the UTP engine of a UFS device
controller to two receive and two transmit lanes of the data-link
partition. This document gives what is seen at every port and register.
You can verify the block from it alone.

The CPort count is the parameter ``NUM_CPORTS`` (default 20, range 6 to
20). Where a table says N, read ``NUM_CPORTS``. Releases 1.0 to 2.2 are
built with 20 CPorts, and the derivative, release 3.0, with 16 (see
`16-CPort derivative`_).

The core clock period in ps is the parameter ``CORE_PERIOD_PS``, whose
default is the define ``KAMET_CORE_PERIOD_PS`` or else 847. Releases 1.0
and 1.1 run clk_core at 847 ps (1.18 GHz). Release 2.0, the 1.30 GHz
grade, is built with 769 ps. The lanes run at 1371.7 ps a symbol in
every release. Where a rule below depends on the core period, it is
given for both periods (see `Core clock period`_).

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =========  ==========================================
port           direction  function
=============  =========  ==========================================
clk_core       in         core clock, 847 ps (769 ps in release 2.0)
rx_fclk0       in         receive lane 0 clock from the neighbour, 1371.7 ps
rx_fclk1       in         receive lane 1 clock from the neighbour, 1371.7 ps
tx_clk         in         transmit clock from the neighbour, 1371.7 ps
hk_clk         in         housekeeping clock for the register port, 10 ns
rst_core_n     in         reset of the clk_core domain, active low
rst_rx0_n      in         reset of the rx_fclk0 domain, active low
rst_rx1_n      in         reset of the rx_fclk1 domain, active low
rst_tx_n       in         reset of the tx_clk domain, active low
rst_hk_n       in         reset of the hk_clk domain, active low
=============  =========  ==========================================

The clocks are asynchronous to each other. rx_fclk0 and rx_fclk1 both
come from the peer's transmit clock, so they have the same frequency,
and their phases differ by at most the lane skew of section
`Lane alignment`_. Each reset may be asserted and released at any time,
independently of the others. Hold each reset asserted across at least
two rising edges of its domain's clock. Its domain's clock must run
while it is asserted and for at least four cycles after it is released,
because every domain takes its reset through its own two-stage
synchronizer and resets its registers synchronously.

UTP transmit interface (engine to link)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ``utp_`` ports are sampled and driven on the rising edge of
clk_core.

==================  =========  =====  ========================================
port                direction  width  function
==================  =========  =====  ========================================
utp_tx_valid        in         1      a word is offered
utp_tx_ready        out        1      the word is accepted in a cycle with valid
utp_tx_data         in         64     message bytes, byte 0 in bits 7:0
utp_tx_cport        in         5      CPort of the word, below N
utp_tx_last         in         1      last word of the message
utp_tx_bytes        in         3      valid bytes of a last word, minus one
utp_tx_room         out        N      bit k: CPort k takes a full segment now
==================  =========  =====  ========================================

A word is transferred in every cycle in which ``utp_tx_valid`` and
``utp_tx_ready`` are both high. ``utp_tx_ready`` is a register output
and does not depend on the inputs of the same cycle, so the engine may
hold a word or change it freely while ready is low. ``utp_tx_bytes`` is
read only with ``utp_tx_last``; every other word carries 8 bytes. Words
of different CPorts may be interleaved in any order.

``utp_tx_ready`` is low during the core reset and during a link reset
(see `Link reset`_). It is also low while an accepted word waits for
space in its CPort's transmit queue, and in the catch-up cycles that
follow an ingress segment (see `Bank conflicts`_).

``utp_tx_room[k]`` is a register output. It is high when CPort k is
connected, holds at most 221 words, and has at most 4 of its 8
message-end records in use. The queue counts a word in the third cycle
after its transfer, and the flag follows the counts one cycle later. An
engine that starts a full segment only on a CPort with room is never
stalled inside that segment. If it starts the segment in the cycle after
another word of the same CPort, the segment's last word can wait in the
ingress for queue space, and ``utp_tx_ready`` stays low until
segmentation reads that queue.

The flag falls in these clk_core cycles, where the event is in cycle n:

=========================================================  ==============
event                                                      low from cycle
=========================================================  ==============
transfer of the word that takes the queue above 221 words  n + 4
transfer of the last word of the fifth queued message      n + 4
the disconnect of CPort k takes effect                     n + 1
=========================================================  ==============

A word that waits in the ingress behind a word for a full queue is
counted later by the cycles that it waits.

UTP receive interface (link to engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ========================================
port                direction  width  function
==================  =========  =====  ========================================
utp_rx_valid        out        1      a word is offered
utp_rx_ready        in         1      the engine takes the word
utp_rx_data         out        64     message bytes, byte 0 in bits 7:0
utp_rx_cport        out        5      CPort of the word
utp_rx_last         out        1      last word of the message
utp_rx_bytes        out        3      valid bytes of the word, minus one
==================  =========  =====  ========================================

All outputs are registers. A word is transferred in every cycle in which
``utp_rx_valid`` and ``utp_rx_ready`` are both high. While valid is high
and ready is low, the outputs hold. ``utp_rx_bytes`` is 7 on every word
but the last word of a segment, where it gives the segment's final byte
count.

The words of one received segment are delivered in order and without
another CPort's word between them. Segments of one CPort are delivered
in the order in which they were received. Between CPorts the order is
free (the egress takes CPorts with a committed segment in round-robin
order).

Link reset handshake
~~~~~~~~~~~~~~~~~~~~

===================  =========  ===========================================
port                 direction  function
===================  =========  ===========================================
utp_link_reset_req   out        a link reset has emptied the block; abandon open messages
utp_link_reset_ack   in         the engine has abandoned every open message
===================  =========  ===========================================

The handshake is four-phase on clk_core and is described under
`Link reset`_.

Receive lanes
~~~~~~~~~~~~~

=============  =========  =====  ==========================================
port           direction  width  function
=============  =========  =====  ==========================================
rx0_data       in         16     lane 0 symbol data, on rx_fclk0
rx0_ctrl       in         2      lane 0 symbol control code, on rx_fclk0
rx1_data       in         16     lane 1 symbol data, on rx_fclk1
rx1_ctrl       in         2      lane 1 symbol control code, on rx_fclk1
=============  =========  =====  ==========================================

One symbol is sampled on each rising edge of the lane clock. At the pins
the data is valid from 300 ps before to 300 ps after that edge.

Transmit lanes
~~~~~~~~~~~~~~

=============  =========  =====  ==========================================
port           direction  width  function
=============  =========  =====  ==========================================
tx0_data       out        16     lane 0 symbol data
tx0_ctrl       out        2      lane 0 symbol control code
tx1_data       out        16     lane 1 symbol data
tx1_ctrl       out        2      lane 1 symbol control code
tx_fclk0       out        1      forwarded clock of lane 0, a copy of tx_clk
tx_fclk1       out        1      forwarded clock of lane 1, a copy of tx_clk
=============  =========  =====  ==========================================

One symbol leaves per tx_clk cycle. Data changes within 70 ps of the
forwarded clock's rising edge at the pins, and the neighbour captures it
on the falling edge. The forwarded clocks run whenever tx_clk runs.
tx_clk may stop at any time outside a reset of its domain. The transmit
lanes then hold, and they resume when it runs again. A word that has
started on the lanes always ends with its second symbols, also when a
link reset flushes the launch buffers.

Register port
~~~~~~~~~~~~~

=============  =========  =====  ==========================================
port           direction  width  function
=============  =========  =====  ==========================================
reg_req        in         1      access request, on hk_clk
reg_write      in         1      1 for a write, 0 for a read
reg_addr       in         10     word address
reg_wdata      in         32     write data
reg_ack        out        1      access done; reg_rdata is valid
reg_rdata      out        32     read data
=============  =========  =====  ==========================================

The port is a four-phase handshake on hk_clk. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and
the block lowers ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack``
is high. The next request may be raised once ``reg_ack`` is low. An
access takes about ten hk_clk cycles, because the request and the
acknowledge each cross into the other clock domain through a
synchronizer and the registers live in the clk_core domain.

Scan
~~~~

=============  =========  =====  ==========================================
port           direction  width  function
=============  =========  =====  ==========================================
scan_en        in         1      0 in functional mode, 1 in scan shift
scan_in        in         12     chain inputs
scan_out       out        12     chain outputs
=============  =========  =====  ==========================================

Chains 0 to 7 are clocked by clk_core, chain 8 by rx_fclk0, chain 9 by
rx_fclk1, chain 10 by tx_clk and chain 11 by hk_clk. ``scan_en`` also
enables every clock gate. The chains are stitched in the layout. In the
RTL, ``scan_out`` is driven low and ``scan_in`` is not read.

Link format
-----------

Symbols and words
~~~~~~~~~~~~~~~~~

Every lane symbol carries 16 data bits and a 2-bit control code.

====  ===========  ==================================================
code  name         meaning
====  ===========  ==================================================
00    idle         no word; data is 0
01    data         any symbol of a word but the first symbol of a start word
10    start        first symbol of a segment's network header word
11    credit       first symbol of a credit word
====  ===========  ==================================================

A 64-bit word crosses the link as two consecutive symbols on each lane,
in the same tx_clk cycles on both lanes:

=====  ==============  ===============
lane   first symbol    second symbol
=====  ==============  ===============
0      bits 15:0       bits 31:16
1      bits 47:32      bits 63:48
=====  ==============  ===============

The first symbol of a word carries the word's type (start, credit or
data) on both lanes, and the second carries ``01`` on both lanes. Idle
symbols come only between words, never between the two symbols of one
word. The transmitter sends a word as soon as it has one, so under load
the lanes carry no idle at all.

Segments
~~~~~~~~

A segment is a network header word, a transport header word and 1 to 32
payload words, in that order. Credit words may stand between any two
words of a segment.

Network header (first word, type start):

=======  ======================================
bits     field
=======  ======================================
7:0      destination device ID
15:8     source device ID
20:16    destination CPort
28:24    source CPort
32       traffic class (0 = TC0, 1 = TC1)
others   0
=======  ======================================

Transport header (second word, type data):

=======  ======================================
bits     field
=======  ======================================
8:0      payload bytes B, 1 to 256
16       end of message
others   0
=======  ======================================

The payload follows as ceil(B/8) data words, byte 0 of the segment in
bits 7:0 of the first. Unused bytes of the last payload word are 0.

Segmentation cuts each message into segments of 32 words (256 bytes);
the last segment holds the rest (1 to 32 words) and has end of message
set. A message of exactly 32k words therefore ends with a full segment.

Credit words
~~~~~~~~~~~~

=======  ======================================
bits     field
=======  ======================================
7:0      destination device ID (the device whose credit grows)
15:8     source device ID
20:16    destination CPort
28:24    source CPort
40:32    words of credit, 1 to 256
others   0
=======  ======================================

Credit rules
------------

Credit is counted in 64-bit buffer words. A segment of B payload bytes
costs ceil(B/8) + 1 words, because reassembly stores a descriptor word
ahead of the payload. A full segment costs 33 words, and a reassembly
buffer of 256 words holds seven of them.

Peer credit (the credit that CPort k may spend) is a counter from 0 to
256.

- It is 0 while CPort k is disconnected. A connect loads it from the
  CPort's CREDIT register.
- A grant subtracts the segment's cost. A segment is granted only while
  the counter covers its cost, so the counter is never negative.
- A credit word adds its count if it passes every check of
  `Header decode`_. A sum above 256 is held at 256 and sets
  STATUS.credit_error.

Return credit (the credit that the block owes to CPort k's peer) is a
counter from 0 to 256.

- The egress adds a segment's cost once it has delivered the segment's
  last word to the engine, because the segment's descriptor and payload
  words are then free.
- A segment that passed every check of `Header decode`_ and is then
  dropped (cut short by a start word, or by a lane resynchronization)
  adds the cost stated in its transport header, because the peer spent
  that credit under the present connection. A segment dropped before its
  transport header arrived adds nothing, and that credit is lost until
  the next connect. A segment that fails a check adds nothing.
- The credit unit sends one credit word for the whole count of a CPort
  with return credit, taking CPorts in round-robin order, and clears the
  count. The credit word enters the transmit lane buffers within 8
  clk_core cycles of the count becoming non-zero when no other credit
  word waits. Credit words go ahead of segment words into the launch
  buffers, which always keep one entry free for them.
- The counter is 0 while the CPort is disconnected.

Same-cycle updates on one CPort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ================================================================
requests in one clk_core cycle              outcome
==========================================  ================================================================
grant and credit word                       both apply: credit - cost + count
grant and disconnect request                the grant stands; the disconnect waits for that segment
grant decided and disconnect taking effect  cannot meet, because a CPort counts as busy while it is eligible
credit word and connect (was disconnected)  the credit word is discarded; credit loads from CREDIT
credit word and disconnect taking effect    the credit word is discarded
credit word sent and a return               the count sent is cleared and the return is added
register write to CREDIT while connected    refused (STATUS.refused), no change
egress return and drop return               both add
==========================================  ================================================================

Header decode
-------------

The two receive lanes are merged into words: the merge takes a symbol
from each lane's capture buffer in the same cycle, only when both hold
one, and joins two such pairs into a word. Idle symbols are not stored.

A start word opens a segment, whose transport header is the next data
word. The segment is accepted for CPort d (its destination CPort) when
all of these hold:

- its destination device ID equals the DEVICE register,
- d is below ``NUM_CPORTS`` and CPort d is connected,
- its source device ID and source CPort equal CPort d's peer device and
  peer CPort,
- B lies from 1 to 256,
- its cost fits in the free space of CPort d's reassembly buffer.

A segment that fails a check is dropped and sets STATUS.rx_dropped (or
STATUS.credit_error when only the free space was short). A start word
that arrives before the open segment's last payload word cuts the open
segment short: it is dropped, and the start word opens the next one. A
segment that is cut short, or dropped at a lane disagreement, also sets
STATUS.rx_dropped. A data word outside a segment is discarded without
setting a status bit. A credit word is applied when
its destination device ID equals DEVICE, its destination CPort is below
``NUM_CPORTS`` and connected, and its source device and CPort equal that
CPort's peer;
otherwise it is discarded and sets STATUS.rx_dropped.

An accepted segment is written into the buffer as a descriptor word
(bits 8:0 payload bytes, bit 16 end of message) and its payload. It is
committed, and becomes visible to the egress, only after its last
payload word is written. A dropped segment is never committed.

Lane alignment
~~~~~~~~~~~~~~

The block tolerates a skew of up to 4 symbols between the two receive
lanes at the pins, with both lanes at the full link rate. The skew may
change at an idle run, as long as it stays within that limit. Each
capture unit buffers 16 symbols. A symbol holds its entry in the leading
lane's buffer for the skew, then up to 4 clk_core cycles until the merge
takes it together with the other lane's symbol, and up to 4 more lane
clock cycles until the write side sees it taken. At 4 symbols of skew
that is about 10.5 symbol periods at 847 ps and 10.2 at 769 ps, so 11
entries are needed and 5 are spare in both grades.

While the lanes are aligned, the merge checks every pair of symbols that
it takes. The lanes disagree when the two symbols of a first pair have
different control codes, when a second pair holds a symbol other than
``01``, or when either symbol carries the overflow flag described below.
A disagreement drops the open segment (its credit is returned as
`Credit rules`_ say), sets STATUS.lane_resync and restarts the lanes.

The lanes are also restarted after every link reset, which does not set
STATUS.lane_resync. To restart, the merge discards every symbol that
reaches either capture buffer until both buffers have been empty for a
gap of G consecutive clk_core cycles. G is 16 at 847 ps (releases 1.0
and 1.1) and 18 at 769 ps (release 2.0). After a link reset that count
begins when UTP transfers resume, because a buffer also reads empty
while its flush holds it. The merge then waits until both buffers hold
a symbol. If both are marked start or credit symbols with the same
code, merging resumes with them as the first pair of a word. Otherwise
the lanes disagree again, and the merge waits for the next gap.

LINK bit 1 (receive lanes aligned) is low while the merge discards, and
high while it merges or waits for the restart pair after a gap. A word
that arrives after the gap is always taken, since both of its first
symbols are marked.

Each capture unit marks the first symbol that it stores after a run of
at least 8 idle symbols. Marks are compared only at the restart, because
a change of skew can give aligned lanes idle runs of different lengths.

The gap makes both lanes restart on the same word. G is the smallest
count that meets two rules at the build's core period:

- The gap must cover the lane skew of 4 symbols plus 2 cycles of
  read-latency spread. A symbol reaches the merge between 2 and 4
  clk_core cycles after its buffer stores it, since the write pointer
  passes two synchronizer stages and one more register. The two copies
  of one symbol therefore reach the merge at most 8.5 cycles apart at
  847 ps (6.5 cycles of skew and 2 of spread) and 9.1 cycles apart at
  769 ps (7.1 and 2). A gap of G cycles can't fall between them, so both
  copies are discarded before the gap or both arrive after it.
- All but the first cycle of the gap must last longer than 9 symbol
  periods (12,345 ps). Each lane was then idle for at least G - 1
  cycles, which holds at least 8 idle symbols, so both restart symbols
  are always marked and the marks serve as a consistency check.

The second rule is the larger one in both grades:

===========  ===========  ===============  ====================  ===
core period  skew cover   9 symbol         G - 1 cycles          G
                          periods
===========  ===========  ===============  ====================  ===
847 ps       8.5 cycles   14.6 cycles      15 cycles, 12,705 ps  16
769 ps       9.1 cycles   16.1 cycles      17 cycles, 13,073 ps  18
===========  ===========  ===============  ====================  ===

The RTL derives G from ``CORE_PERIOD_PS``. The rule is conservative by
about one symbol period (see `Core clock period`_): a gap of 16 cycles
at 769 ps leaves each lane idle for only 15 cycles (11,535 ps, 8.4
symbol periods) and breaks the rule, yet it still restarts on marked
symbols, since an unmarked pair needs a run of at most 7 idle symbols.

The two capture units leave a flush up to about 2.6 symbol periods
apart (two lane periods and one core period), so a word can be stored
by one lane only. Counting from the end of the link reset covers that
case. The link reset ends at least 3 cycles after the later unit leaves
its flush. The other lane's copy of a symbol that either unit missed
reaches the merge at most 4 symbol periods and 4 cycles after that
release, which is 10.5 cycles at 847 ps and 11.1 cycles at 769 ps. It
therefore arrives inside the counted gap, where it starts the count
again.

After a link reset the gap always comes, so connects are not held off
for good. Every CPort here is disconnected and no credit is returned,
so the peer stops once it has spent the credit that it holds (at most
seven full segments a CPort). A peer that sends nothing gives the gap G
cycles after UTP transfers resume. After a disagreement, merging resumes
at the first pause in the peer's traffic of at least 16 idle symbols, in
both grades. Such a pause puts 17 symbol periods between the stored
symbols on each lane. The skew of 4 symbols, the gap, the 2 cycles of
read-latency spread and the cycle in which the merge takes the last
symbol need at most 15.7 of them at 847 ps (G + 3 cycles are 16,093 ps)
and 15.8 at 769 ps (16,149 ps). Segments that arrive before then are
discarded ahead of header decode, so their credit is lost until the next
connect, and the peer stops once its credit is spent.

A capture buffer that is full when a symbol arrives drops that symbol
and flags the next symbol that it stores. The first pair after a restart
is exempt from the overflow check, because symbols dropped during a
flush set the flag too. At a skew of 4 symbols or less the buffers do
not fill.

Lost symbols
~~~~~~~~~~~~

The data-link partition delivers every symbol that the peer sends, so a
lost symbol is a fault of the link below the block. It reads as an idle
symbol in the place of the lost one. The merge limits what such a fault
can do, as follows.

From release 1.1 on, each capture unit follows the word phase of its
lane. A start or credit symbol is the first symbol of a word. A data
symbol is the second symbol of a word when it follows a first symbol,
and the first symbol of a data word when it follows a second symbol or
an idle symbol. An idle symbol where a second symbol is due means that
the lane lost that symbol. The capture unit then flags the next symbol
that it stores, exactly as after an overflow, and the merge disagrees
when that symbol reaches it.

The outcome of each fault while the lanes are aligned:

================================================  ===================================================  ==============================
fault                                             what the merge sees                                  outcome
================================================  ===================================================  ==============================
lane 0 loses the first symbol of a start or       data on lane 0 against start or credit on lane 1     disagreement at the first pair
credit word                                       in a first pair
lane 0 loses the second symbol of a start or      lane 0's next stored symbol, flagged                 disagreement at the second
credit word                                                                                            pair
a word is cut short by an idle symbol on one      that lane's next stored symbol, flagged              disagreement at the second
lane                                                                                                   pair
a word is cut short by an idle symbol on both     both lanes' next stored symbols, flagged             disagreement at the second
lanes                                                                                                  pair
================================================  ===================================================  ==============================

Every disagreement acts as stated above. The word that lost a symbol is
never emitted, so no credit word is applied and no segment word is
written with halves of two words. A credit word that lost a symbol is
discarded, and its count is lost until its CPort is connected again.
Where the lost symbol was the last one before an idle run, the
disagreement comes with the next word, which is discarded as well.

The merge can't see the loss of a data word's first symbol, because it
looks like an idle symbol between two words. The lane is then one symbol
out of phase until its next idle, start or credit symbol, and the words
in between join halves of two words. Neither release protects against
that fault.

Release 1.0 has no phase check. There, the merge takes a lane's next
stored symbol as the lost second symbol. When that symbol is the first
symbol of a data word, the pair agrees and the word joins halves of two
words. A credit word that lost its second symbol on lane 0 takes bits
31:16 (its destination and source CPort) from the next word, so its
count can be added to another CPort's peer credit. The lanes then stay
one symbol apart until a start or credit symbol on the late lane meets a
data symbol and disagrees.

Transmit
--------

The arbiter grants one segment at a time. A CPort is eligible when it is
connected, no disconnect is pending, it has a full segment or a message
end queued, and its peer credit covers the cost of its next segment. TC1
CPorts win over TC0 CPorts, and within a class the grant goes round
robin, starting after the last CPort granted in that class. A grant is
decided in one cycle from registered eligibility, so segments of
different CPorts can leave back to back.

Segmentation sends the two header words and then the payload words of
the granted segment. Both lanes send each word's halves in the same
tx_clk cycles.

Bank conflicts
--------------

Each CPort's transmit queue and its reassembly buffer are separate
single-port memories of 256 words. A memory is shared by two sides: the
UTP side (ingress writes into a transmit queue, egress reads from a
reassembly buffer) and the lane side (segmentation reads a transmit
queue, header decode writes a reassembly buffer). The rules are the
same for both memory kinds.

- Within a UTP segment (up to 32 words of one CPort at the ingress, or
  one segment's descriptor and payload at the egress) the UTP side has
  the memory in every cycle in which it accesses it.
- The lane side has the memory in every other cycle, including cycles
  in which the UTP side stalls inside its segment (``utp_tx_valid`` low,
  ``utp_rx_ready`` low, or a full queue).
- At the end of each ingress segment on the queue that segmentation is
  reading, the lane side keeps the memory until the transmit buffer (16
  words ahead of the launch buffers, counting words in flight) holds at
  least 12 words or the segment's reads are all issued.
  ``utp_tx_ready`` is low in those cycles. An ingress segment is 32
  words counted from the start of a message, or the rest of the message.
- The egress reads no segment's descriptor or first payload word while
  the reassembly write buffer (24 words) holds more than 12 words,
  whichever memory they are for, or while the buffer's oldest word is
  for that segment's memory. ``utp_rx_valid`` falls in those cycles once
  the words already read have been taken.

With these rules every full segment crosses the UTP interface in at
most 34 clk_core cycles from its first payload word to its last (the
engine always offering or always ready), no received word is lost, and
the lanes do not wait in ordinary traffic. A CPort that takes a word
from the engine in every cycle while it transmits would ask its memory
for about 1.29 accesses a cycle at 847 ps and 1.26 at 769 ps. The memory
gives one, so in a burst that fits in its 256-word queue such a CPort
accepts about 0.71 words a cycle at 847 ps and 0.74 at 769 ps. Once the
queue is full it takes words only as fast as it sends them, at the link
rate of 0.29 words a cycle at 847 ps and 0.26 at 769 ps.

Core clock period
-----------------

A faster core takes more core cycles per lane symbol, 1.62 at 847 ps
and 1.78 at 769 ps. A count of core cycles that waits for lane time
therefore lasts less at 769 ps, while a buffer or mark that is sized for
the lane side gains margin. The table lists every such count in the RTL
with its figure at both periods. The restart gap is the only one that
changes. Counts within the core alone, such as the bank read latency of
6 cycles, the room limit of 221 words and the bound of 34 cycles on a
UTP segment, do not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - count
     - rule
     - at 847 ps
     - at 769 ps
   * - merge restart gap G
     - G - 1 cycles last more than 9 symbol periods (12,345 ps), and G
       covers the skew and the read-latency spread
     - 16 cycles, of which 15 last 12,705 ps
     - 18 cycles, of which 17 last 13,073 ps. A gap of 16 would idle the
       lanes for only 11,535 ps and break the rule.
   * - skew cover of the gap
     - 4 symbols of skew and 2 cycles of spread stay below G
     - 8.5 of 16 cycles
     - 9.1 of 18 cycles
   * - idle run for a mark (capture unit)
     - counted on the lane clock, 8 idle symbols
     - 8 symbols, inside 15 idle cycles
     - 8 symbols, inside 17 idle cycles
   * - copy of a symbol missed at a flush release
     - arrives within 4 symbol periods and 4 cycles of the release, so
       inside the counted gap, which starts at least 3 cycles later
     - 10.5 cycles, 7.5 into the gap
     - 11.1 cycles, 8.1 into the gap
   * - pause that restarts the lanes after a disagreement
     - 16 idle symbols give 17 symbol periods, which must hold the skew
       and G + 3 cycles
     - 15.7 periods needed
     - 15.8 periods needed
   * - capture buffer, 16 entries
     - holds a symbol for the skew, 4 cycles to the merge and 4 lane
       cycles back, so 11 entries are needed
     - 10.5 symbol periods
     - 10.2 symbol periods
   * - lane buffer settle count, 8 lane cycles (10,974 ps)
     - outlasts the core seeing the acknowledge and stopping its
       pointer, and that pointer crossing back, about 4 core and 4 lane
       cycles
     - 8,875 ps
     - 8,563 ps
   * - transmit buffer, 16 words with a mark of 12
     - a 32-cycle ingress segment must not empty it
     - at most 10 words leave and 2 stay. The catch-up takes about 15
       cycles.
     - at most 9 words leave and 3 stay. The catch-up takes about 13
       cycles.
   * - reassembly write buffer, 24 words with a mark of 12
     - the words that arrive while an egress segment holds its memory,
       up to 34 cycles and one more for the oldest word's check, must
       fit
     - 11 words arrive, 24 entries at most
     - 10 words arrive, 23 entries at most
   * - launch buffers, 8 entries with one kept for credit words
     - the refill round trip, about 6 core and 4 lane cycles, must stay
       within the link time that the entries hold
     - 10.6 ns
     - 10.1 ns
   * - credit return bound, 8 cycles
     - the freeing read reaches the launch buffer write in 6 core edges,
       on the core clock alone
     - 6.8 ns
     - 6.2 ns, the same 6 edges

The rule for the gap keeps a margin of about one symbol period. A mark
needs 8 idle symbols, so a restart pair can be unmarked only after a run
of at most 7, whose stored symbols lie 8 symbol periods apart, and a gap
completes inside such a run only where it lasts no longer than those 8
periods. A gap of 16 cycles therefore still restarts on marked symbols
at 769 ps, and first fails at a core period of about 686 ps. Release 2.0
keeps the rule's margin with 18 cycles.

Connect and disconnect
----------------------

A CPort is connected by a write of CONFIG with bit 24 set while it is
disconnected, no link reset is in progress and LINK bit 1 (receive lanes
aligned) is high. That write also sets its peer device, peer CPort and
class, and loads peer credit from CREDIT. Return credit starts at 0.
Connects wait for LINK bit 1 because the merge would discard the first
credit word of the new pair, whose credit would then be lost until the
next connect.

A write of CONFIG with bit 24 clear while the CPort is connected asks
for a disconnect. The CPort is not granted again. The disconnect takes
effect at the next segment boundary, once no granted segment of the
CPort is still being read from its queue and the egress has delivered
every segment of the CPort that it has picked. Then, in one cycle:

- the CPort is disconnected, and both credit counters are 0,
- its transmit queue and message ends are emptied,
- its reassembly buffer is emptied, and a segment being written for it
  is dropped,
- if the engine is inside a message for the CPort, every further word
  of that message (up to and including the word with last) is accepted
  and discarded.

The egress picks no further segment of a CPort whose disconnect is
pending, and committed segments that it has not picked are emptied when
the disconnect takes effect. The engine must itself abandon a message of
that CPort that it was receiving. Words that arrive for a disconnected CPort are accepted and
discarded, and set STATUS.tx_dropped. A message whose first word was
discarded is discarded whole, even if the CPort connects before it ends,
and each of its words sets STATUS.tx_dropped.
Words with a CPort tag at or above ``NUM_CPORTS`` (20, or 16 in the
derivative) are accepted and discarded, and set STATUS.tag_error. The tag
is 5 bits wide in every build, so tags 20 to 31 are errors in the
20-CPort block and tags 16 to 31 in the derivative.

Register access during a disconnect: reads return the present state
(CONFIG bit 25 shows a pending disconnect). Writes of CONFIG and CREDIT
to that CPort are refused until the disconnect has taken effect.

A pending disconnect takes effect in the first clk_core cycle in which
neither path holds the CPort. You can see that cycle at
``utp_tx_room[k]``, which is low from the next one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - what holds the CPort
     - the disconnect takes effect in
   * - nothing
     - the cycle after the CONFIG write reaches the core, before
       ``reg_ack`` rises for it
   * - the arbiter, with the CPort eligible for a grant
     - one cycle later, or as in the last row when the CPort is granted
       in that cycle
   * - the egress, delivering the segments of the CPort that it has
       picked, the last word of the last of which the engine takes in
       cycle n
     - cycle n + 2
   * - segmentation, reading a granted segment whose last queue read is
       issued in cycle n
     - cycle n + 1, before that segment's last word leaves on the lanes

Resets
------

No port accepts a transfer while the logic behind it is in reset:
``utp_tx_ready`` and ``utp_rx_valid`` are low, the transmit lanes send
idle, the receive lanes are ignored, and ``reg_ack`` stays low.

The transmit lanes send idle from the third tx_clk rising edge after
rst_tx_n falls. From power-up until that edge you will see undefined
values on them.

==========  ===============================================================
reset       effect
==========  ===============================================================
rst_core_n  Every core register returns to its reset value: every CPort is
            disconnected, DEVICE and every CPort register are 0, queues
            and buffers are empty. After release the block makes a link
            reset (the engine handshake and a flush of all four lane
            buffers). A register request waits until the core is out of
            reset.
rst_rx0_n   A link reset. Lane 0's capture unit ignores the lane while in
            reset.
rst_rx1_n   A link reset. Lane 1's capture unit ignores the lane while in
            reset.
rst_tx_n    A link reset. Both transmit lanes send idle while in reset.
rst_hk_n    Only the register port. A request in progress is dropped and
            ``reg_ack`` is low. If the request had already reached the
            core, a write takes effect; if it had not, it does not (the
            requester cannot tell which, so it must write again). The
            configuration stays.
==========  ===============================================================

Link reset
~~~~~~~~~~

A link reset starts when the core leaves reset, or when the core sees
that a receive or transmit domain has been reset. In the first cycle
after it starts:

- every CPort is disconnected and both its credit counters are 0 (peer
  device, peer CPort, class and CREDIT keep their values),
- every transmit queue, message end and reassembly buffer is emptied,
  partial segments are dropped, and pending credit words are discarded,
- all four lane buffers are flushed, through a request and acknowledge
  with each lane's domain,
- STATUS.link_reset is set and ``utp_link_reset_req`` rises.

While ``utp_link_reset_req`` is high, ``utp_tx_ready`` and
``utp_rx_valid`` are low, and CONFIG writes that connect are refused.
The engine abandons every open message in both directions and then
raises ``utp_link_reset_ack``. Once all four flushes are done and the
acknowledge is high, the block lowers ``utp_link_reset_req``; the engine
then lowers the acknowledge. UTP transfers resume in the cycle after
both are low. If a domain is reset again before that, the link reset
goes on until that domain, too, has been flushed.
``utp_link_reset_req`` does not rise again once it has fallen, and
STATUS.link_reset is set again.

Registers
---------

Addresses are word addresses on ``reg_addr``. CPort k's registers lie at
0x100 + 4k for k from 0 to ``NUM_CPORTS`` - 1, which is 0x100 to 0x14F
in the 20-CPort block and 0x100 to 0x13F in the derivative. An address
that the table does not list reads 0 and ignores writes, and so do the
CPort registers of a CPort at or above ``NUM_CPORTS``. Such a write is
not refused, so it leaves STATUS.refused as it was. Bits outside the
listed fields read 0, and writes to them are ignored.

===============  ==========  ======  =========================================
address          name        access  fields
===============  ==========  ======  =========================================
0x000            INFO        RO      4:0 N; 15:8 version (see `Revisions`_)
0x001            DEVICE      RW      7:0 own device ID
0x002            STATUS      W1C     sticky event bits, below
0x003            LINK        RO      0 link reset in progress; 1 receive lanes aligned (see `Lane alignment`_)
0x100 + 4k       CONFIG      RW      7:0 peer device; 12:8 peer CPort; 16 class; 24 connect; 25 disconnect pending (RO)
0x101 + 4k       CREDIT      RW      8:0 credit loaded at connect
0x102 + 4k       CREDITS     RO      8:0 peer credit now; 24:16 return credit now
0x103 + 4k       QUEUES      RO      8:0 transmit queue words; 24:16 reassembly buffer words (see below)
===============  ==========  ======  =========================================

QUEUES bits 24:16 count the words (descriptor and payload) of every
segment for the CPort whose last payload word header decode has passed
to the reassembly buffer, until the egress frees them once the engine
has taken the segment's last word. The words of an open segment are not
counted. A segment therefore enters the count whole after its last
payload word, and a dropped segment never enters it.

STATUS bits: 0 link_reset, 1 tag_error, 2 tx_dropped, 3 rx_dropped,
4 credit_error, 5 lane_resync, 6 refused. A write of 1 clears a bit; an
event in the same cycle as its clearing write leaves it set.

CONFIG reads return bit 24 as connected. A CONFIG write that asks for a
disconnect changes no other field. A CREDIT write whose 32-bit value is
above 256 is refused. Writes to the RO registers are ignored and do not
set STATUS.refused.
A write of DEVICE while any CPort is connected, of CONFIG with bit 24
set while the CPort is connected, during a link reset or while LINK bit
1 is low, and of CREDIT while the CPort is connected or a disconnect is
pending, is refused: it changes nothing and sets STATUS.refused. A
CONFIG write with bit 24 clear to a disconnected CPort sets its peer
device, peer CPort and class and leaves it disconnected.

16-CPort derivative
-------------------

Release 3.0 is release 2.3 built with ``NUM_CPORTS`` = 16. Its link
format, credit rules, timing rules and register fields are those of
release 2.3 at the 769 ps core clock, and every rule above holds with N
read as 16. What you see differently at the ports and registers is
listed below.

===============================  ======================  ======================
item                             release 2.3             release 3.0
===============================  ======================  ======================
``NUM_CPORTS``                   20                      16
``utp_tx_room``                  20 bits                 16 bits
``utp_tx_cport`` tags that set   20 to 31                16 to 31
STATUS.tag_error
``utp_rx_cport``                 0 to 19                 0 to 15
destination CPorts at which      20 to 31                16 to 31
received segments and credit
words are dropped
INFO bits 4:0                    20 (0x14)               16 (0x10)
INFO bits 15:8                   0x02                    0x02
CPort registers                  0x100 to 0x14F          0x100 to 0x13F
addresses 0x140 to 0x14F         CPorts 16 to 19         read 0, writes ignored
===============================  ======================  ======================

The CPort fields stay 5 bits wide, so the tags, the headers and the
peer CPort of CONFIG bits 12:8 are coded as in the 20-CPort block. The
peer CPort is not checked against ``NUM_CPORTS``, because the peer can
be a 20-CPort block: a connection from CPort 3 of the derivative to
CPort 18 of its peer is valid. Writes to the registers of CPorts 16 to
19 change nothing and don't set STATUS.refused. Software can tell the
derivative from the 20-CPort block by INFO bits 4:0.

Revisions
---------

INFO bits 15:8 tell releases 1.0 and 1.1 apart. Release 1.1 is release
1.0 with a layout ECO, so both have the same ports and pins. Release 2.0
is a new layout of release 1.1's RTL for the 1.30 GHz grade, with the
same ports, pins, pin order and outline. Its registers behave as in
release 1.1, so it reads the same version, and software can't tell the
two apart from INFO. Release 2.1 is release 2.0 with a clock gate for
each SRAM, which opens only in the cycles in which the SRAM is accessed;
nothing changes at the ports or in the registers, so it reads 0x02 as
well. Release 2.2 adds spare cells for metal-only changes and reads 0x02
too. Release 2.3 finishes a word on the transmit lanes at a link reset
and delivers received segments without a pause between them, with the
same registers, so it reads 0x02 as well. Release 3.0 is release 2.3
with 16 CPorts (`16-CPort derivative`_). It reads 0x02 in bits 15:8 and
16 in bits 4:0.

========  ============  =================================================
release   INFO 15:8     difference from the release before
========  ============  =================================================
1.0       0x01          first release
1.1       0x02          each capture unit flags a symbol lost in the
                        middle of a word (`Lost symbols`_)
2.0       0x02          the 1.30 GHz grade: clk_core at 769 ps, and the
                        merge's restart gap of 18 cycles, derived from
                        the core period (`Lane alignment`_)
2.1       0x02          none at the ports: a clock gate for each SRAM
                        (power recovery)
2.2       0x02          none at the ports: spare cells in the base layers
2.3       0x02          a word on the transmit lanes ends with its second
                        symbols at a link reset (`Transmit lanes`_); the
                        egress reads ahead, so segments of every size leave
                        at least at the link rate (`Bank conflicts`_)
3.0       0x02          ``NUM_CPORTS`` = 16: ``utp_tx_room`` is 16 bits,
                        tags 16 to 31 are errors, INFO bits 4:0 read 16
                        and the registers of CPorts 16 to 19 read 0
                        (`16-CPort derivative`_)
========  ============  =================================================

Earlier issues of this document had the error below. The RTL of every
release behaves as the corrected text says.

=======================  =============  ======================================
erratum                  releases       correction
=======================  =============  ======================================
QUEUES bits 24:16        1.0 to 2.1     The words of an open segment are not
                                        counted (`Registers`_). The table
                                        said that they were.
=======================  =============  ======================================
