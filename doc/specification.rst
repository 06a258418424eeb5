Kamet-NTL specification
=======================

Kamet-NTL is the UniPro network and transport layer of a UFS device
controller. It is placed in a strip between the UTP engine to the north
and the data-link partition to the south, and it is built in ASAP7 as
one flat level, ``kamet_ntl``, with a core clock of 1.18 GHz (847 ps).
Release 2.0 is the same design in a 1.30 GHz grade (769 ps), as section
Clocks says, and release 2.1 is release 2.0 with a clock gate for each
SRAM (sections Clock tree and Power at the workload).

On transmit, the block queues the engine's messages per CPort, cuts them
into segments of up to 256 payload bytes, adds the network and transport
headers and sends the segments on two transmit lanes. On receive, it
merges two receive lanes into words, checks each segment's header,
writes the segment into its CPort's reassembly buffer and hands it to
the engine. The space that the engine frees goes back to the peer as
end-to-end credit.

The size is set by the parameter ``NUM_CPORTS`` (range 6 to 20), which is
20 in releases 1.0 to 2.2. Release 3.0 is the same design with 16 CPorts
(section 16-CPort derivative (release 3.0)).
Each CPort has a 256x64 transmit queue and a 256x64 reassembly buffer,
so the block contains 2 x ``NUM_CPORTS`` SRAM macros (fakeram_256x64),
40 at 20 CPorts. The planned size at 20 CPorts, the top of the accepted
range, is about 62,000 placed cells and 40 macros (the run record First
synthesis and the CPort count gives the counts per CPort). The plan's
derivations below keep the plan's figures of 16 CPorts where they size a
mechanism, and give the built figures where the layout depends on them.

What is seen at the ports and registers is defined in the interface
specification, which is binding wherever this document is less exact.

Units and data flow
-------------------

==================  ==================  ===================================================
unit                clock               function
==================  ==================  ===================================================
UTP ingress         clk_core            writes engine words into the CPort's queue, records message ends
transmit queues     clk_core            one SRAM per CPort with its bank registers
CPort arbiter       clk_core            picks the next segment by class, round robin and peer credit
segmentation        clk_core            builds the header words, reads the payload, writes the launch buffers
credit unit         clk_core            peer credit per CPort, return credit and credit words
header decode       clk_core            merges the lanes into words, checks headers, routes payload and credit
reassembly buffers  clk_core            one SRAM per CPort, committed at each segment's end
UTP egress          clk_core            delivers committed segments and reports the freed space
configuration       clk_core            DEVICE, per-CPort peer, class, connect state and CREDIT
register port       hk_clk              four-phase access into the configuration
capture unit (2)    rx_fclk0, rx_fclk1  samples 16 data and 2 control bits per lane into an elastic buffer
launch unit (2)     tx_clk              elastic buffer, pacer, launch flops and forwarded clock
==================  ==================  ===================================================

On the transmit side, ingress takes words from the engine and writes
them into the queue of the CPort named by ``utp_tx_cport``. The arbiter
chooses a CPort that has a full segment or a message end queued and
enough peer credit for it. Segmentation then writes the network header,
the transport header and up to 32 payload words into both launch
buffers, one 32-bit half per lane, and the launch units send each word
as two symbols on each lane in the same tx_clk cycles.

On the receive side, each capture unit samples its lane on the lane
clock and stores the symbols in an elastic buffer. Header decode
takes a symbol from both capture buffers at once, joins two such pairs
into a word and checks each start word against the configuration. An
accepted segment is written into the reassembly buffer as a descriptor
word and its payload, and is committed after its last payload word. The
egress delivers committed segments to the engine, and when a segment's
last word has left, the credit unit owes its cost to the peer and sends
it in a credit word.

A 64-bit word takes two lane cycles of 1371.7 ps, so the two lanes
together move 364.5 M words/s. The core moves one word per cycle, which
is 1180.6 M words/s, or 3.24 times the link rate. A full segment is 34
words on the link (two headers and 32 payload words), which takes
93.3 ns or 110 clk_core cycles. At 769 ps the core moves 1300.4 M
words/s, 3.57 times the link rate, and a full segment takes 121
clk_core cycles.

Pipelines
---------

Bank rows
~~~~~~~~~

Each row of 16 banks strings along about 400 um of the strip, and the
farthest bank lies about 220 um from the centre logic. A single cycle
cannot hold the SRAM read (218 ps in its typical-only model, and
derated by 10% at sign-off because it has no slow view), a 16-way bank
select and a wire of that length. Each hop is therefore registered at
the centre, at the group of four banks and at the bank.

A read passes through these registers, one cycle each:

#. request register at the centre,
#. group register,
#. bank register at the SRAM pins,
#. SRAM read into the bank's output register,
#. four-way select into the group register,
#. final select into the centre register.

Read data returns six cycles after the request, in request order.
Writes take the first three stages. Segmentation issues its reads ahead
of need to cover the latency, and the longest wire in any one cycle is
the hop from the centre to the far group register, about 180 um.

Grant loop
~~~~~~~~~~

The grant is decided in one cycle, so segments of different CPorts can
leave back to back. The loop contains only the registered eligibility
bits of all CPorts, the class select (TC1 ahead of TC0), the two
round-robin arbiters and their pointer update. The granted CPort's
credit decrement, queue update and new eligibility follow in the next
cycle, outside the loop. This is safe because a segment has at least
three words (two headers and one payload word), so the arbiter is not
asked again before the previous grant's updates have landed.

A loop that also took in the credit select, the cost subtraction and the
compare would be about 26 logic levels deep, 0.85 to 1.2 ns at SS,
against about 700 ps left of the 847 ps cycle after uncertainty and
register overheads, and about 620 ps of the 769 ps cycle. The arbiter,
its pointers and the credit counters are placed together in the centre,
and no signal from the banks enters the loop.

Bank conflicts and throughput
-----------------------------

Each queue and buffer is a single-port SRAM shared by two sides. The
UTP side is the ingress writing a queue, or the egress reading a
buffer. The lane side is segmentation reading a queue, or header decode
writing a buffer. The rules are given in the interface specification,
section Bank conflicts. In short, the UTP side is not interrupted
inside a segment, the lane side has the bank in all other cycles
(including the cycles in which the engine stalls inside a segment), and
after each UTP segment the lane side keeps the bank until its buffer is
back past its mark.

The conflict arises only when one CPort is busy on both sides. A
transmitting CPort is read by the lane side at 32 payload words per 110
cycles, which is 0.29 reads per cycle. Ingress at one word per cycle
would need 1.29 accesses per cycle from a memory that gives one.

On the transmit side the lane side keeps a 16-word buffer ahead of the
launch buffers, which is 52 cycles of link time. A full ingress
segment holds the bank for 32 cycles, during which at most 10 words
leave for the lanes. A buffer that starts at its mark of 12 words
therefore keeps at least 2, and the lanes do not wait. The catch-up that
follows refills at most 10 words at a net 0.69 words per cycle, which
takes about 15 cycles (up to the 6-cycle read latency more), and
``utp_tx_ready`` is low in those cycles. In a burst that fits in its
256-word queue, one CPort that is transmitting accepts at most 1 - 0.29
= 0.71 words per cycle (about 840 M words/s, still 2.3 times the link
rate). Once its queue is full it accepts words only as fast as it sends
them, at the link rate of 0.29 words per cycle. A CPort that is not
transmitting accepts one word per cycle.

A newly granted segment can find its queue held by an ingress segment.
Its first payload word then reaches the transmit buffer up to 32 + 6 =
38 cycles after the grant, while the two header words and the words
already in the launch buffers (8 at most) cover about 32 cycles of link
time. This costs at most about two link words of idle per such grant,
and it is the only case in which the lanes can wait while segments are
queued.

On the receive side the lane side writes 33 words per segment
(descriptor and payload), 0.30 writes per cycle, through a 24-word write
buffer with a mark of 12. The egress reads the descriptors of up to
three picked segments while it reads another segment's payload, so with
the engine always ready it moves one word a cycle across segment
boundaries, except for up to two cycles inside a segment for those
descriptor reads, and drains segments of every size faster than the link
brings them: a one-word segment takes about 3.3 cycles when segments of
four CPorts wait and 9 cycles when one CPort's do, against 9.72 cycles
of link time at 847 ps (run record "Fix 1"). A segment starts neither
its descriptor read nor its payload while the write buffer holds more
than 12 words or while the buffer's oldest word, seen a cycle late, is
for the same memory. A segment then holds its bank for at most 34
cycles, during which at most 11 words arrive for that CPort. Counting a
start that the late check of the oldest word lets slip by a cycle, the
buffer reaches at most 24 of its 24 entries, and no received word is
lost. Words that wait for a memory are written before the next segment
of that memory starts.

A stall of the engine inside a segment gives its cycles to the lane
side, so a stall can only help the buffers. A full segment needs 32
cycles of transfers, and it crosses the UTP interface in at most 34
cycles from its first payload word to its last when the engine is
always offering (ingress) or always ready (egress).

The figures above are for 847 ps. At 769 ps a link word takes 3.57 core
cycles instead of 3.24, so the lane side needs fewer accesses a cycle
and every buffer of this section gains margin. The sizes, marks and
the bound of 34 cycles stay as they are.

===============================================  ====================  ====================
figure                                           847 ps                769 ps
===============================================  ====================  ====================
lane side reads of a transmitting CPort          0.29 a cycle          0.26 a cycle
accesses asked with ingress in every cycle       1.29 a cycle          1.26 a cycle
transmit buffer of 16 words, in link time        52 cycles             57 cycles
words that leave during an ingress segment       10 at most            9 at most
words left of the mark of 12                     2 at least            3 at least
transmit catch-up                                about 15 cycles       about 13 cycles
ingress of a transmitting CPort, queue filling   0.71 a cycle,         0.74 a cycle,
                                                 840 M words/s         957 M words/s
ingress of a transmitting CPort, queue full      0.29 a cycle          0.26 a cycle
header words and launch buffers, in link time    about 32 cycles       about 36 cycles
link idle per grant behind an ingress segment    about 2 link words    under 1 link word
lane side writes of a receiving CPort            0.30 a cycle          0.27 a cycle
words that arrive during an egress segment       11 at most            10 at most
reassembly write buffer at its fullest           24 of 24 entries      23 of 24 entries
===============================================  ====================  ====================

Credit
------

Credit is counted in 64-bit buffer words. A segment of B payload bytes
costs ceil(B/8) + 1 words, because the descriptor word is stored ahead
of the payload. A full segment costs 33 words, so a 256-word buffer
holds seven (231 words), and the remaining 25 words cannot take an
eighth.

A peer that grants the whole buffer lets one CPort send seven full
segments, 770 clk_core cycles of link time (849 cycles at 769 ps, the
same 653 ns), before credit must come back. The return path inside the
block is short. Credit words are placed ahead of segment words, and
segment words are written only while both launch buffers have two free
entries, which keeps one entry free for a credit word. The credit word therefore enters the launch
buffers within 8 clk_core cycles of the egress delivering the segment's
last word, when no other credit word is waiting. The bound is kept in
cycles in both grades, because the path lies on the core clock alone.
It is 6.8 ns at 847 ps and 6.2 ns at 769 ps.

The testbench holds every uncontended return to this bound with its
credit return checker. A return starts at the clk_core edge at which the
engine takes the last word of a segment, and it ends at the clk_core
edge at which the credit word that carries the segment's cost is
written into the launch buffers. A credit word that carries the cost of
several segments of its CPort ends the return of the earliest of them.
A return is uncontended when, from its start to its end, no other CPort
is owed credit, the transmit lanes carry no other word and no link reset
takes place. The checker sees only the ports, so it places the write
between the fourth and the third tx_clk rising edge before the credit
word's first symbol and counts to the last clk_core edge in that span.
Its count is therefore exact or one cycle long. In the min_segments run
at commit 91854ba (847 ps), 20 uncontended returns, one on each CPort,
took at most 7 cycles by that count. Counted through the RTL, the write
comes at the sixth edge after the read at either period. The checker's
span is one tx_clk period, 1.62 core cycles at 847 ps and 1.78 at
769 ps, so its count stays exact or one cycle long in both grades. You
can run the measurement alone with ``+test=credit_return``, and
``+credit_return_limit=N`` sets another bound.

Return credit is summed per CPort, so at most one credit word per CPort
waits at a time. Each credit word takes one link word time (3.24
cycles), so with all 20 CPorts waiting the last enters within about
8 + 19 x 3.24 = 70 cycles (59 ns). At 769 ps that is 8 + 19 x 3.57 =
76 cycles (58 ns). Under full load in both directions, credit words
take at most one link word in 35 from the transmit traffic of the
block, because there is at most one per received segment.

A segment that decode drops returns credit only if it passed all the
header checks (device, CPort, connection, peer, length and free space),
because only then did the peer spend that credit under the present
connection.

Clocks and resets
-----------------

Clocks
~~~~~~

=====================  ================================  ==============  =====================
clock                  source and pin                    period          setup / hold uncertainty
=====================  ================================  ==============  =====================
clk_core               controller PLL, north centre      847 or 769 ps   25 / 8 ps
rx_fclk0, rx_fclk1     neighbour, south beside its lane  1371.7 ps       30 / 8 ps
tx_clk                 neighbour, south between lanes    1371.7 ps       30 / 8 ps
tx_fclk0, tx_fclk1     generated from tx_clk on the pin  1371.7 ps       30 / 8 ps
hk_clk                 housekeeping, west end            10 ns           25 / 8 ps
=====================  ================================  ==============  =====================

The clocks are asynchronous to one another. The periods above are for
the functional mode. In scan shift all clocks run at 10 ns. The
constraints are in ps and fF.

The core clock is 847 ps (1.18 GHz) in releases 1.0 and 1.1 and 769 ps
in the 1.30 GHz grade, release 2.0. Every other clock, uncertainty and
sign-off target is the same in both grades, and so are the budgets of
the UTP, register and lane ports. The constraints
take the grade's core period, crossing bound and scan port share from
one table, ``constraints/kamet_ntl_grade.sdc``, whose row is chosen by
``KAMET_GRADE`` (1180 or 1300, set by ``make GRADE=1300``):

=====  ===========  ==============  ================
grade  core period  crossing bound  scan port share
=====  ===========  ==============  ================
1180   847 ps       847 ps          40%
1300   769 ps       769 ps          44.22%
=====  ===========  ==============  ================

The RTL takes the core period as the parameter ``CORE_PERIOD_PS``
(define ``KAMET_CORE_PERIOD_PS``), from which the merge derives its
restart gap (interface specification, section Lane alignment). The
sections below give the grade's figure wherever a size or margin
follows from the core period.

Crossings
~~~~~~~~~

===========================  ===================================================================
crossing                     structure
===========================  ===================================================================
rx_fclk0/1 to clk_core       capture buffer, an asynchronous FIFO of 16 symbols with Gray pointers and two-stage synchronizers
clk_core to tx_clk           launch buffer per lane, an asynchronous FIFO of 8 entries of 34 bits with the same structure
hk_clk and clk_core          four-phase request and acknowledge, with address, write data and read data held while the request is up
lane buffer flush            request from the core and acknowledge from the lane domain, each through a synchronizer
raw reset                    the reset port into its domain's synchronizer
===========================  ===================================================================

All crossing paths and raw reset paths are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (847 ps, or
769 ps in the 1.30 GHz grade), with ``set_false_path -hold``. The Gray
pointer bits must all arrive within one period of the faster clock,
which is clk_core in every pair and in both grades. No other path
carries an exception, and each exception carries its written reason in
the constraints. The transmit lane outputs are constrained against the
falling edge of their forwarded clock, on which the neighbour captures.
Their output delays are half a period less 70 ps (-max) and 70 ps less
half a period (-min), which places the window of 70 ps on either side
of the rising edge that launches the data.

The launch pacer reads both launch FIFOs with one read enable, asserted
only when both hold an entry at the start of a word, so the two halves
of a word always leave in the same tx_clk cycle.

Resets
~~~~~~

Each domain has a separate active-low reset port (``rst_core_n``,
``rst_rx0_n``, ``rst_rx1_n``, ``rst_tx_n``, ``rst_hk_n``). The reset
passes through the domain's two-stage synchronizer, and the synchronized
reset drives synchronous resets as ordinary timed data.

A reset of clk_core, of either receive lane or of the transmit domain
is a link reset. Segments and credit words in flight are lost with it,
so end-to-end credit can no longer be trusted. All CPorts are
disconnected, all queues and buffers and all four lane buffers are
emptied, and credit stays zero until the CPort is connected again with
fresh credit. A core reset also clears the configuration, and the link
reset follows its release. A reset of hk_clk alone affects only the
register port. The exact behaviour at the ports, and the handshake with the engine, are
given in the interface specification, sections Resets and Link reset.

The core detects a lane domain's reset through the flush handshake of
that lane's buffer. The request and the acknowledge both reset to 1,
and the lane side holds its pointer at 0 while the acknowledge is high.
An acknowledge that rises while the core's request is low can only come
from a reset of the lane domain, and starts a link reset. The core then
flushes all four lane buffers, and the link reset does not end before
all four lane domains have acknowledged their flushes.

After a flush, and whenever the two receive lanes disagree, the merge
resynchronizes. Each capture unit marks the first symbol after a run of
at least 8 idle symbols, and the merge resumes only where both lanes
show a marked start or credit symbol.

Modes and test
--------------

There are two modes, ``func`` (``scan_en`` = 0) and ``scan_shift``
(``scan_en`` = 1). All flops are scan flops. The chains are stitched by
location in the layout, and no chain crosses a clock domain.

=========  =========  ==========================
chains     clock      note
=========  =========  ==========================
0 to 7     clk_core   balanced in length
8          rx_fclk0   lane 0 capture unit
9          rx_fclk1   lane 1 capture unit
10         tx_clk     both launch units
11         hk_clk     register port
=========  =========  ==========================

Clock gates take their test enable from ``scan_en``. The SRAMs, clock
gates and synchronizers are instantiated only through their wrappers
(``kamet_sram_256x64``, ``kamet_clock_gate``, ``kamet_sync`` and
``kamet_reset_sync``). The SRAM wrapper is simulated with the project's
model, because the model in the platform ORs each write into the old word
and starts unknown, which corrupts any queue that wraps.

In scan shift all ports are timed at 2 ns in and out of the 10 ns shift
clock. In the functional mode the scan ports get 40% of their chain
clock's period on each side, which is 339 ps on the clk_core chains.
The 1.30 GHz grade gives them 44.22%, so that the clk_core chains keep
340 of its 769 ps, the budget of the UTP ports. The share applies to
every chain, so the lane and hk_clk chains also get 44.22% of their
clock in that grade.

The project adds two test checks. A shift simulation passes a pattern
through each chain of the final netlist, and a short four-state
simulation confirms that no control output is unknown after reset, on
the RTL and on the final netlist.

Floorplan
---------

Outline
~~~~~~~

The outline is four times as wide as it is tall and is sized to 63%
utilization, counting standard cells and macros over the core. With the
estimate of 11,000 um2 of cells and 32 macros of 16.72 x 42 um
(702.2 um2 each, 22,472 um2 together):

- core area = (11,000 + 22,472) / 0.63 = 53,130 um2,
- height = sqrt(53,130 / 4) = 115.2 um,
- width = 4 x 115.2 = 461 um.

The flow recomputes the outline from the netlist with the same rule and
freezes it at RTL freeze, and the die adds the flow's core margin of
2.16 um on each side. At the RTL freeze the netlist has 8,176 um2 of
cells and 40 macros (28,090 um2), so the core is 57,568 um2, 117.72 um
high (436 rows) and 489.02 um wide, and the die is 493.34 x 122.04 um.
That outline is now fixed in the floorplan script. Release 2.0 keeps it,
so that it takes release 1.1's place in the chip, and its netlist at
769 ps fills 63.08% of the core, within the floorplan check's half
point of 63%. Release 2.1 keeps it too, and its netlist fills 63.10%.

Two rows of macros take 84 um of the height, which leaves 31.2 um for
the middle band at the plan's estimate and 33.7 um as built. The band holds the bank and group registers, repeaters
and the clock trunk, and must stay at least 20 um high. That needs a
height of at least 104 um, a core of at least 4 x 104 x 104 = 43,264
um2, and so at least 0.63 x 43,264 - 22,472 = 4,785 um2 of cells. A
netlist of the expected size passes this easily. The floorplan check in
CI fails the build when the band falls below 20 um.

Macros
~~~~~~

The transmit queues stand in a row flush with the north edge, and the
reassembly buffers in a row flush with the south edge. Half of each row
lies west of the centre and half east. The centre, about 65 um wide,
contains no macro and holds the arbiter, segmentation, credit unit,
decode, configuration, ingress and egress.

The SRAM has all its signal pins along one of its 42 um sides, on M4. Neighbouring
columns are mirrored so that two columns face one pin channel, and a
macro is not rotated by 90 degrees. At the plan's 16 CPorts each half
of a row holds eight columns (133.8 um) and four pin channels in the
remaining 198 - 133.8 = 64.2 um, about 16 um each. As built at 20
CPorts, each half holds ten columns and five channels of about 9 um,
beside a centre of about 65 um. A channel serves two banks, which is
about 276 bank register flops and up to 740 hold buffers (about five on
each SRAM input, against the SRAM's 50 ps hold). At the kit's flop and
buffer sizes that is about 155 um2, under a quarter of the channel's
672 um2, which leaves the rest for routing the 139 pins of each SRAM.

Pins and fences
~~~~~~~~~~~~~~~

=====  ========================================================  ==============  =====  =====
edge   ports                                                     pins            N=20   N=16
=====  ========================================================  ==============  =====  =====
north  ``utp_tx_*``, ``utp_rx_*``, ``utp_link_reset_*``,         154 + N         174    170
       clk_core, rst_core_n (over the centre)
south  ``rx0_*``, ``rx1_*``, ``tx0_*``, ``tx1_*``, lane clocks,  80              80     80
       lane resets (under the centre)
west   ``reg_*``, hk_clk, rst_hk_n, ``scan_*``                   104             104    104
total                                                            338 + N         358    354
=====  ========================================================  ==============  =====  =====

Only ``utp_tx_room`` changes with N, so the north edge holds 154 + N
pins.

The four lane units are fenced against their pins on the south edge, so
that placement cannot pull them inward toward the core. The register
port logic is fenced at the west end. Signals route on M1 to M7, and
the supply straps use M8 and M9, with the M5 collectors of section Power
grid.

Power grid
----------

The standard-cell rows have rails on M1 and M2. Straps run on M9 over
the whole core and on M8 across the middle band, and the block's supply
pins are its M9 straps. Signals keep M1 to M7, where the grid draws only
via stacks and the M5 collectors described below. Positions are centre
lines in um from the lower left corner of the die, and VSS comes first
in each pair.

=====  ==========  =====  ===========  ============================  ================================
layer  direction   width  pair pitch   first centres (VSS, VDD)      extent
=====  ==========  =====  ===========  ============================  ================================
M1/M2  horizontal  0.018  0.54         the row boundaries            every row
M5     vertical    0.120  10.588       x 18.958, 19.150              middle band, and the whole height
                                                                     of the centre
M8     horizontal  1.600  21.600       y 49.360, 52.560              middle band, two pairs
M9     vertical    1.600  10.588       x 12.160, 15.360              whole height, 46 VSS and 45 VDD
=====  ==========  =====  ===========  ============================  ================================

The SRAM columns repeat every 42.35 um, two columns of 16.72 um and one
pin channel of 8.91 um. The rails in a pin channel are pieces 6.86 um
long between the macro halos, and only a strap that crosses the channel
can reach them. The M9 pairs therefore repeat every quarter of that
pitch, 10.588 um, with VSS and VDD 3.2 um apart, so that a pair spans
4.8 um. The east half of each row lies 2.0 um off the west half's
quarter-pitch grid, and the first pair is placed 1.0 um east of the west
channels' centres, so every pin channel holds a pair within 1.0 um of
its centre, and 2.4 + 1.0 = 3.4 um stays inside the channel's 3.43 um
half width. An SRAM is 16.72 um wide, more than one pitch and one pair,
so a strap of each net crosses every SRAM.

M8 runs along the rails. Where an M8 strap lies over a rail of the
other net, that rail's stacks to M9 would pass through the strap, so
none is drawn and the rail is cut off. Over the SRAM rows M8 would also
cut the SRAM stacks to M9, and in the pin channels it would cut off the
channel rails. M8 is therefore kept to two pairs across the middle band,
where the rails under it are fed by M5 collectors halfway between the M9
pairs. The collectors reach M8 through stacks of six rows of cuts,
because the M6 pad of a taller stack breaks the 0.64 um limit of M6
across its direction (rule M6.W.2). The collectors are cut only by the
macros, so they also run through the whole height of the centre.

==================  ==========================================  ================
connection          where                                       cuts
==================  ==========================================  ================
M2 to M9            each rail under each M9 strap of its net    1 x 2, 0.114 um
M2 to M5            each rail under each collector of its net   1 x 3
M5 to M8            each collector under each M8 strap          6 x 1, 0.078 um
M8 to M9            each crossing of the same net               14 x 14, 0.114 um
SRAM M4 to M9       each M4 pin under each M9 strap of its net  1 x 2, 0.114 um
==================  ==========================================  ================

The stacks to M9 stay two cuts wide, so that their pads on M3 to M7 are
0.14 to 0.17 um wide and take three to five tracks of each layer at each
strap. The cut pitches keep the V6 and V8 arrays at the spacing that the
design rules ask for.

The grid's share of each signal layer, against the earlier grid with
straps on M5 (0.12 um pairs every 5.4 um), M6 (0.288 um every 5.4 um)
and M7 (0.544 um every 21.6 um), is given below. The strap share is the
straps' width over the layer's width where they run, and the capacity is
the global router's count of free tracks in the build of each grid.

=====  =====================  =====================  ====================
layer  earlier straps         straps now             routing capacity
=====  =====================  =====================  ====================
M5     4.4%                   2.3%, middle band and  +2.7%
                              centre
M6     10.7%                  none                   +13.4%
M7     5.0%                   none                   +2.1%
M3     none                   none                   -1.0%
M4     none                   none                   0.0%
=====  =====================  =====================  ====================

M8 and M9 carry no signals. M8's straps cover 5.4% of its height and
M9's 30% of its width.

Static IR drop
~~~~~~~~~~~~~~

Static IR drop is limited to 3% on each of VDD and VSS at the SS corner
(0.63 V), which is 18.9 mV per rail. The sign-off analysis loads every
instance with its power at the workload, from the workload's activity on
the final netlist. Each SRAM gets the 2.0 mW of the specification on top
of its own power from its Liberty view, which is typical-only, so the
SRAM figures are estimates. In the 1.30 GHz grade each SRAM gets
2.21 mW, the 2.0 mW scaled with the clock (2.203 mW, rounded up).

The sign-off run of release 1.0 (commit 4c6e83a, from an empty build
folder) gives these figures at the workload:

==========================  ========  =========
load                        power     at 0.63 V
==========================  ========  =========
40 SRAMs, Liberty view      132.2 mW  210 mA
40 SRAMs, 2.0 mW each       80.0 mW   127 mA
standard cells              26.0 mW   41 mA
total                       238.2 mW  378 mA
==========================  ========  =========

The SRAMs therefore ask for an effective grid resistance below
18.9 mV / 337 mA = 0.056 ohm from the M9 pins to their pins. At 769 ps
every load that follows the clock grows by 847 / 769 = 1.10. If the
SRAMs' 337 mA grow with it, to about 371 mA, they ask for about
0.051 ohm. The grade's own sign-off IR run gives its figures.

The cells' 41 mA spread over the 29,500 um2 of rows is 1.4 uA/um2. A
rail feeds a band 0.54 um high, so it carries 0.76 uA per um of its
length. With a stack of its net every 10.588 um, and 28 ohm/um for the
M1 and M2 rails together, the drop along a rail between two stacks is at
most 0.76 uA/um x 28 ohm/um x 10.588^2 / 8 = 0.3 mV. The rest of the
budget covers the stacks, the SRAM pins and the collectors under M8,
which carry the SRAMs' current.

The run record Power grid compares the grids that were tried. Their
sign-off drops, each on its own build, were:

==================================  =======  ========  ========
grid                                commit   VDD       VSS
==================================  =======  ========  ========
straps on M5 to M9 (earlier)        9cacc66  13.8 mV   12.9 mV
M9 alone                            517be8b  9.4 mV    15.4 mV
M8 at 21.6 um and M9, collectors    3836279  10.1 mV   8.2 mV
M8 in the middle band and M9        387a727  8.2 mV    7.1 mV
==================================  =======  ========  ========

In the chip, the drop of the chip grid above the block adds to this. The
3% is the share of the block and does not include the chip grid.

Release 2.0 took the supply stacks off the 18.4 um of every SRAM that
lies over its read data pins, so that the read path finds M6 tracks
where it crosses the SRAMs, and dropped 2.54% (16.0 mV) on VDD. Release
2.1 takes them off only the 12 SRAMs beside the centre, three on each
side in each row, whose near side lies within 100 um of the die's
middle: the read path of each group crosses the SRAMs between it and
the centre. With only the nearest one or two SRAMs on each side freed,
global routing ended 1 and 3 gcell edges over the reserve at the north
row's top edge, x 197 um. Release 2.1 drops 1.31% (8.25 mV) on VDD and
1.36% (8.57 mV) on VSS (its sign-off run, ``runs/power_recovery.rst``).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The SRAM's view puts 1.345 pJ on each edge of its clock pin, whatever
its chip enable is, which is 3.50 mW per SRAM at 1.30 GHz, while at
most four of the 40 SRAMs are accessed in one cycle (two ports in each
bank row). Release 2.1 therefore gives each SRAM a clock gate, enabled
by the OR of the two ports' bank enables, the signal that drives the
SRAM's chip enable, with scan_en as its test enable so that scan shift
clocks every SRAM. With its chip enable low the SRAM does nothing on an
edge, so the gate changes no cycle at any port. The top-level parameter
``SRAM_CLOCK_GATES`` (define ``KAMET_SRAM_CLOCK_GATES``) selects the
gates; its default of 0 builds releases 1.0, 1.1 and 2.0 as they were,
with byte-equal netlists. The gate's cell is the kit's fast clock gate
at twice the smallest drive, in a wrapper of its own
(``kamet_sram_clock_gate``).

The sign-off figure at the workload adds 2.21 mW for each SRAM for IR
(88.4 mW), whatever the SRAM does. The sign-off runs give by part
(``make power-parts``):

======================================  ============  ============
part                                    release 2.1   release 2.0
======================================  ============  ============
IR allowance, 40 x 2.21 mW              88.4 mW       88.4 mW
SRAM clock pins                         2.6 mW        139.9 mW
SRAM leakage                            5.2 mW        5.2 mW
clock tree, with the SRAM clock gates   7.7 mW        10.2 mW
registers                               14.9 mW       14.9 mW
logic, cell leakage, SRAM pin nets      3.5 mW        3.1 mW
sign-off figure                         122.3 mW      261.7 mW
without the IR allowance                33.9 mW       173.3 mW
======================================  ============  ============

The figure without the allowance is the block's power for the chip's
budget. The specification's goal for release 2.1 is 150 mW with the
allowance. Leakage is no lever: 5.16 mW of release 2.0's 5.83 mW is the
SRAMs' own. Register groups with a load enable draw 3.4 mW in all (the
queues' message ends 1.57 mW the largest), and no clock gate was added
for them (``runs/power_recovery.rst``, Lever 2).

Clock tree
----------

clk_core enters at the north centre and runs on a balanced trunk along
the middle band to both ends. The far sinks are about 305 um of clock
wire from the port, which at the platform's default clock wire RC gives
about 410 ps of insertion, over the 380 ps target. The trunk is
therefore routed on M6 and M7 with a double-width, double-spacing rule,
and is planned at about 300 ps. A shorter tree also carries less OCV,
so that OCV on the unshared branches and the balance fit inside the
60 ps skew target. The tree builder's own skew is bounded at 12 ps,
because an unbounded tree spends skew on timing and its leaves then
arrive up to 35 ps apart once routed. The bound costs about 35 ps of
insertion. The SRAM clock pins are on the same register tree as their
bank registers. Each hangs through a strong buffer beside its pin on the
parent of a register leaf, because the pin loads as much as 40 flops.

In release 2.1 each SRAM's clock gate stands beside its SRAM and drives
the SRAM's strong buffer, so that the gate never drives the 25 fF pin
itself. The gates are set aside while the tree is built, and each is then
fed by a buffer of its own placed at a tree buffer, its tap, so that the
wire to the gate loads no tree net: hung on the tree nets directly, the
wires to the 40 gates slowed the registers below them by up to 30 ps.
Feed buffer, gate and SRAM buffer take about 70 ps behind the tap. Each
feed buffer then moves to the tap, within 100 um of its SRAM and up to
five levels above a register leaf, whose arrival plus that delay comes
nearest the registers' mean arrival. In release 2.1's sign-off run the
SRAMs are clocked at 231.2 to 252.0 ps against 230.7 to 256.8 ps for the
registers (SS with OCV), the SRAM clock pins see edges of 22.5 to 24.0
ps at SS, hold at the SRAM inputs is 15.3 ps at FF, and clk_core
inserts 256.8 ps with a skew of 49.1 ps (``make sram-gate-stage``,
``make clock-insertion``). The gate enables form their own path class,
124.0 ps of setup slack at SS.

The 1.30 GHz grade keeps the insertion target of 380 ps and the skew
target of 60 ps, so the 78 ps that the period loses come out of the
logic's share of the cycle. The skew then takes 7.8% of the period
instead of 7.1%. Insertion does not enter the crossings, which are
bounded without clock latency.

.. image:: clock_tree.png
   :width: 100%
   :alt: The clk_core tree, nets drawn from driver to sinks and coloured by level

The picture shows the clk_core tree of the build that the README's
figures come from. It is generated by ``make layout-image``.

The lane clocks get small trees inside the lane fences. Receive data is
valid only 300 ps past the lane clock's edge at the pins, and the paths
from the pins to the capture flops are short, so hold at the capture
flops fails once the lane clock's insertion passes about 280 ps at SS.
The receive lane clocks are therefore planned under 150 ps. In scan
shift the lane inputs count from the clock's mean arrival, so the 18
capture flops of each lane are driven by one buffer of their own, straight
from the clock port and about 45 ps from it, ahead of the capture
buffer's entries at about 100 ps. The capture flops then need no hold
padding on their inputs, which would widen the spread, and the paths
from the capture flops into the entries take the hold repair. tx_clk
drives the launch flops and, through matched buffers, the forwarded
clocks ``tx_fclk0`` and ``tx_fclk1``. hk_clk gets a small tree at the
west end.

=====================  ===========  ================  =================
clock                  planned      target            skew
=====================  ===========  ================  =================
clk_core               300 ps       380 ps            60 ps
rx_fclk0, rx_fclk1     150 ps       380 ps            spread 60 ps
tx_clk                 small tree   380 ps            pin skew 70 ps
hk_clk                 small tree   380 ps
=====================  ===========  ================  =================

The receive spread of a lane is the largest minus the smallest value of
(data arrival minus clock arrival) over the lane's 18 capture flops,
each measured from the pins. The transmit skew of a lane is the largest
difference between a data pin's change and its forwarded clock's rising
edge, both at the pins.

Spare cells and metal-only ECOs
-------------------------------

Release 2.2 is release 2.1 with spare cells in its base layers, so that a
later change of function can be made in the metal layers alone while the
base masks stay as they are. The RTL and the synthesized netlist hold no
spare cell. The layout flow adds them when the setting ``SPARE_CELLS`` is
on, which only the spare grade (``GRADE=1300_spare``) sets, so releases
1.0 to 2.1 build as before. Every report gives the function cells and the
spares apart, and spare instance names start with ``spare_``.

The spares stand in islands of 16 cells. An island holds what a small
change needs: logic for a few gates of next-state or select logic, a
buffer pair for a long wire, a hold buffer, two flops of the kind that
the registers use, and a tie cell of each polarity.

======  =======================  ==========  ======  ==========
kind    cell                     per island  total   area, um2
======  =======================  ==========  ======  ==========
inv     INVx2_ASAP7_75t_R        2           78      4.55
buf     BUFx2_ASAP7_75t_R        2           78      5.69
hold    HB1xp67_ASAP7_75t_R      1           39      2.27
nand2   NAND2x1_ASAP7_75t_R      2           78      6.82
nor2    NOR2x1_ASAP7_75t_R       2           78      6.82
aoi22   AOI22x1_ASAP7_75t_R      1           39      5.69
oai22   OAI22x1_ASAP7_75t_R      1           39      5.69
xor2    XOR2x2_ASAP7_75t_R       1           39      6.25
flop    SDFHx1_ASAP7_75t_R       2           78      28.43
tiehi   TIEHIx1_ASAP7_75t_R      1           39      1.71
tielo   TIELOx1_ASAP7_75t_R      1           39      1.71
total                            16          624     75.6
======  =======================  ==========  ======  ==========

The count is about 1% of release 2.1's 62,531 placed cells, which is 625
cells or 39 islands of 16. The 75.6 um2 raise the utilization of the
final layout from 67.3% to 67.5%, and the spares add about 0.1 mW of
leakage and flop clock power at the workload.

The islands are made in the post-global-placement hook, ahead of the scan
chains, and placed from the data flow rather than on a grid:

- one in each of the five fences (both capture units, both launch units
  and the register port), whose flops are clocked by the fence's own
  clock (rx_fclk0, rx_fclk1, tx_clk twice and hk_clk),
- 28 where the function cells of the middle band and the centre are
  densest, found by a k-means over 5 um bins of those cells, each bin
  weighed by the square root of its cells so that the sparse ends of the
  band still draw islands,
- 6 more where those cells lie farthest from any island.

An island stands in the middle band (1 um clear of the SRAM rows) or in
the centre, never over an SRAM or in a pin channel, and 2 um clear of a
fence that it does not belong to, because the gaps between the lane
fences hold their clock and repair buffers. Its cells abut in four rows
of about 1.8 um and are locked in place, so that legalization moves the
function cells around them and nothing moves the spares.

Spare gates and tie cells are dont_touch from the start, so repair never
removes, resizes or buffers them. Their inputs are tied to the island's
low tie and their outputs are open. Spare flops are full members of the
scan and clock structure: each is a scan flop with its clock on its
domain's clock net, its scan enable on ``scan_en``, its scan input and
output in a chain, and only its data input tied. The tree builder
balances them like any register (clk_core's on the ordinary register
tree, and in a capture unit on the lane's ordinary tree, never on the
capture flops' own branch). They can be dont_touch only once the tree is
built, because the tree builder stops on a kept flop, so the tree hook
sets it then, by name.

A cell that a change needs should lie near the logic it joins. In
release 2.2's sign-off build a function cell of the middle band or the
centre lies at most 35.8 um from an island, one in a pin channel at most
73.7 um (the channels run 42 um into the SRAM rows, where no island may
stand), and a cell of a fence at most 17.7 to 23.6 um from the fence's
own island (``make spare-cells``).

The metal-only ECO
~~~~~~~~~~~~~~~~~~

A change is made on release 2.2's final database in five steps, each a
make target, and nothing is placed, moved, resized or removed.

1. The patched RTL is a copy of release 2.2's sources with the change's
   patch from ``eco/``, synthesized with the release's own script and
   settings.
2. The patch is the logic difference only. Every net of the routed
   netlist and of the patched netlist gets a signature from random
   simulation, with the registers, SRAM outputs and ports as inputs.
   The changed points are the registers, SRAM inputs and outputs whose
   function differs, and the new registers. Each changed point is
   traced back through the patched netlist to the first nets that the
   routed netlist also holds. Where that cut is large (a read data bit's
   select tree), the smallest rewiring inside the routed cone is taken
   instead: one pin of the routed cone is moved to a value built from the
   old net and a few patched nets. The logic is mapped onto the spare
   kinds alone, and the routed netlist with the patch applied is
   simulated against the patched netlist before anything is written
   (``make eco-patch``).
3. Each cone of the patch takes the one or two islands nearest its
   registers that hold the kinds it needs: a changed pin's cone beside
   the pin, and the new registers, with the cone that they share, beside
   their latest inputs, and its spares are set aside at once. Cells
   nearest a register take its island first, and a kind that runs out
   there goes on in the second island, so a path may cross between the
   two more than once. The ties of
   every spare taken are cut and its pins wired. Logic that the change
   leaves dead is disconnected at its outputs with its inputs tied, and
   a dead flop keeps its clock, scan enable and place in its chain with
   only its data input tied.
4. The touched nets lose their wires and are routed again incrementally.
   Setup is repaired toward 10 ps in the stage's own timing, in passes:
   spare buffers in front of a spare gate's long wire, a spare buffer
   from the island nearest a function cell that takes the patch's loads
   off that cell's net, and swaps of equal inputs of NAND2, NOR2, AOI22
   and OAI22, each kept only where it raises the worst slack. Hold is
   repaired with spare hold buffers in front of a failing input. The
   final stage
   writes DEF, netlist, SPEF and GDS (``make rehearsal-build``).
5. The layout comparison fails on any cell added, removed, moved or
   resized and gives the nets rerouted and the layers that changed
   (``scripts/def_changes.py``). The change's sign-off configuration
   keeps ``base_layers``, the clock tree, pins, pin order and outline
   against release 2.2's final DEF with ``files.synth`` the patched
   netlist, the equivalence check proves the ECO's netlist equal to the
   patched RTL, and the project's checks, the chain trace and the scan
   shift simulation among them, run on its database
   (``make rehearsal-signoff``).

The stage was rehearsed on a test change that never ships: a count of
dropped receive segments in STATUS bits 9:8, with two flops in clk_core,
their next-state logic and two read data bits. Its patch takes 20 spare
gates (6 inverters, 5 NAND2, 5 NOR2, 2 AOI22 and 2 OAI22) and 2 spare
flops from four islands, and timing repair took 3 spare buffers, one of
them taking the patch's loads off a function cell of the cut. No cell
was added, removed, moved or resized, 56 nets were routed again on M1 to
M7, and the sign-off's ``frozen`` check finds the base layers, the clock
tree, the pins and the outline unchanged. Its sign-off run ends SIGNOFF
PASS, with setup +1.8 ps at SS behind the STATUS write strobe and hold
14.0 ps at FF (``runs/spare_cells.rst``).

16-CPort derivative (release 3.0)
---------------------------------

The chip plan of the requirements names 16 CPorts and 32 SRAM macros,
while releases 1.0 to 2.2 were built at 20 CPorts, the top of the
accepted range. Release 3.0 is the derivative for that plan. It has
release 2.2's function, RTL and settings (clk_core at 769 ps, a clock
gate on each SRAM, the merge's restart gap of 18 cycles and spare
islands) with ``NUM_CPORTS`` = 16 and 32 SRAM macros, in an outline, pins
and pin order of its own. The 20-CPort block stays release 2.2 and is
not changed by the derivative.

At the ports only the CPort count shows. ``utp_tx_room`` is 16 bits
wide, CPort tags 16 to 31 are errors, INFO bits 4:0 read 16 and the
registers of CPorts 16 to 19 read 0. The interface specification lists
every difference in section 16-CPort derivative.

Build
~~~~~

The derivative is the entry ``c16`` of the grade table
(``constraints/kamet_ntl_grade.sdc``). It takes release 2.2's core
period, crossing bound, scan port share, SRAM clock gates and flow
settings, with 16 CPorts, 33 spare islands and no frozen outline yet.
The make targets build it with ``GRADE=c16`` under ``build/gradec16``.
Like release 2.3, it is built from the fix 1 sources (release 1.1's
with the transmit word and egress fixes), here with the defines
``KAMET_CORE_PERIOD_PS`` = 769,
``KAMET_SRAM_CLOCK_GATES`` = 1 and ``KAMET_NUM_CPORTS`` = 16. The top's
``NUM_CPORTS`` takes its default from the last of these, so the RTL
needs no change for the derivative.

Its sign-off holds it to release 2.1's clocks, modes and port budgets
and to the targets of section Sign-off targets, with two limits of its
own. The block may hold at most 106,000 cells, twice the planned 53,000
placed cells at 16 CPorts. Its first full pass placed 54,443 function
cells and 528 spares, 2.7% over the plan, and its pass on the fix 1
sources 58,021 function cells and the same spares (run record "Fix 1"). Power at the workload must stay at or below
120 mW with the IR allowance, which is release 2.1's 150 mW scaled by
32 of 40 SRAMs. The allowance is then 32 x 2.21 = 70.7 mW.

Outline at 16 CPorts
~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Outline, solved from the
derivative's first netlist (floorplan run of 2026-12-24,
``build/gradec16``). The die is four times as wide as tall, with
release 1.0's margin of 2.16 um around the core. The core height is
rounded to a row count of 4 modulo 8, which puts the macro pins on M4
tracks with the SRAMs flush with either core edge.

=====================  ==============================================  =========================
quantity               rule                                            value
=====================  ==============================================  =========================
standard cells         first netlist                                   7,185.0 um2
SRAMs                  32 x 702.24 um2                                 22,471.7 um2
core area              29,656.7 um2 at 63%                             47,074 um2
core height            W x H = 47,074 um2 and W + 4.32 = 4 (H + 4.32)  106.87 um, 395.8 rows
rows                   nearest count of 4 modulo 8, 0.27 um each       396 rows, 106.920 um
core width             47,074 / 106.920 in sites of 0.054 um           8,153 sites, 440.262 um
die                    the core and 2.16 um on each side               444.582 x 111.240 um
=====================  ==============================================  =========================

The die covers 49,455 um2 at an aspect of 3.997, and the netlist fills
63.00% of the core. Two rows of 42 um SRAMs leave a middle band of
106.92 - 2 x 42 = 22.92 um, above the floor of 20 um that the floorplan
check enforces. The band is 10.8 um less than the 20-CPort block's
33.7 um, and it holds the same bank and group registers, repeaters and
clock trunk for 16 columns instead of 20.

Each half row holds eight columns of 16.72 um and four pin channels.
The channels share what a centre of 65 um leaves, in whole sites:
(440.262 - 16 x 16.72 - 65) / 8 = 13.468 um, rounded down to 13.446 um.
The centre is then 440.262 - 267.52 - 8 x 13.446 = 65.174 um. The
channels are half again as wide as the 20-CPort block's 8.91 um and
close to the plan's estimate of about 16 um.

The outline was frozen after the first full pass had routed it, at 396
rows of 8,153 sites in the grade table's entry: a die of 444.582 x
111.240 um (49,455.3 um2). Global routing ended with no gcell edge over
the reserve, so the utilization stayed at 63%.

Floorplan at 16 CPorts
~~~~~~~~~~~~~~~~~~~~~~

The 16 transmit queues stand flush with the north edge and the 16
reassembly buffers flush with the south edge, 8 west and 8 east of the
macro-free centre. Neighbouring columns are mirrored in pairs around a
shared pin channel, as in section Macros. The pins keep the edges of
section Pins and fences: 170 UTP pins on the north edge over the centre,
80 lane pins on the south edge under the centre with the four lane
fences against them, and 104 pins of the register port, hk_clk and scan
on the west edge, with the register port fenced at the west end.

The power grid is that of section Power grid, with its positions taken
from the derivative's columns and band. The column pair pitch is 2 x
16.72 + 13.446 = 46.886 um, so the M9 pairs repeat every quarter of it,
11.722 um. Their offset, the centre of a pair's first strap, is the
first, counted from the 20-CPort grid's 10.0 um, at which a whole VSS
and VDD pair lies at least 1.032 um inside every pin channel: the SRAM
halo of 1.0 um and the M6 and M7 line spacing, without which the grid
tool leaves rail stacks out.
The M8 pairs keep the 20-CPort grid's distances from the SRAM rows, the
lower pair 5.2 um above the south row and the upper pair 6.92 um below
the north row (VSS centres), which leaves room for two pairs in the
band.

=====  ===========  ============================  =====================================
layer  pair pitch   first centres (VSS, VDD)      extent
=====  ===========  ============================  =====================================
M5     11.722       x 10.622, 10.814              middle band, and the whole height
                                                  of the centre
M8     10.800       y 49.360, 52.560              middle band, two pairs
M9     11.722       x 3.824, 7.024                whole height
=====  ===========  ============================  =====================================

In core coordinates the M9 pairs start at 1.664 um and the M8 pairs lie
at 47.2 and 58.0 um from the core's lower edge. The floorplan check
counts the stacks of every rail in every pin channel. With this grid
the first full pass dropped 1.54% on VDD and 1.63% on VSS (run record
"16-CPort derivative, first full pass"), and the pass on the fix 1
sources 1.68% and 1.45%.

Clocking and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

The clocks are built as in release 2.2 (section Clock tree). clk_core
runs on its trunk along the middle band, each SRAM's clock gate is fed
through a buffer of its own at a tree buffer, and the lane clocks and
hk_clk get small trees inside their fences.

The spares stand in 33 islands of 16 cells, 528 cells or about 1% of
the placed cells. One island stands in each of the five fences, 22 where
the function cells of the middle band and the centre are densest, and 6
where those cells lie farthest from an island, with the rules of
section Spare cells and metal-only ECOs.

The layout figures of the derivative (timing, power, IR drop and the
reach of the spares) are given in the run record "16-CPort derivative,
first full pass".

Protocol models
---------------

Two Murphi models check the credit, segmentation, reassembly and link
reset rules (the protocol models' page describes them, their sizes and
what they leave out). They found five cases in which the rules as first
written failed, and each is now settled:

==========================  ===============================================  =====================================
case                        settled by                                       test
==========================  ===============================================  =====================================
lanes restart apart         the merge restarts only after both capture       lanes, reset_rx0; restart_apart
                            buffers have been empty for 16 cycles (18 at
                            769 ps)
connect while unaligned     a connect is refused while LINK bit 1 is low     connect_while_unaligned
stale credit at reconnect   software waits 200 ns after both disconnects     connect_without_drain
                            (integration notes)
grant while disconnecting   a CPort counts as busy while it is eligible      registers; grant_while_pending
return cleared on send      a return in the cycle of a send is kept          drops; return_send_and_drop
==========================  ===============================================  =====================================

The runs named in the last column after a semicolon belong to the second
testbench (``tb/kamet_cases_tb.sv``, run by ``tests/run_cases.sh``). The
message model checks the lane restart with the rule that it proposed
(both receive flushes released together), not with the merge's idle gap
that the RTL implements; the gap rule is checked by the two benches.

A third model, the lane restart model, follows the merge as built, and
its run ``lane_restart`` passes (the protocol models' page gives its
figures). Its counterexample with the gap counted during the link hold
is the case run ``restart_during_hold``, and the slip that it describes
is ``credit_slip``, both of which pass on the RTL.

The same model also loses single symbols as the interface specification
lists them (section Lost symbols), and its run ``lane_loss`` passes with
the word phase check of release 1.1. Without that check (release 1.0)
the ``faults`` runs ``lost_second_1_0``, ``cut_one_lane_1_0`` and
``cut_both_lanes_1_0`` each find a word joined from two words, and the
run record "Lost symbols in the lane restart model" gives their traces.

At the 769 ps core clock of release 2.0, the runs
``lane_restart_2_0_below`` and ``lane_restart_2_0_above`` pass with the
merge's gap of 18 cycles at lane to core ratios just below and above
1.7837, as does ``gap_16_2_0`` with the 16 cycles of release 1.1. The
``faults`` run ``gap_14_2_0`` leaves the restart pair unmarked after a
pause of 7 idle symbols, and the run record "Lane restart at the 1.30
GHz grade" gives the figures and the trace.

Sign-off targets
----------------

The targets apply at SS (0.63 V, 100 C) with 5% OCV, and hold must also
be met at FF (0.77 V, 25 C).

===================================  ==============================  ======================================
target                               limit                           measured by
===================================  ==============================  ======================================
setup slack, func and scan_shift     0 ps or more at SS              sign-off timing
hold slack, func and scan_shift      0 ps or more at SS and FF       sign-off timing
UTP port budget                      340 ps in and out               sign-off port budgets
register port budget                 5 ns in and out                 sign-off port budgets
receive data-to-clock spread         60 ps per lane                  receive spread script
transmit data-to-clock skew          70 ps per lane, at the pins     sign-off port budgets, transmit skew script
clock insertion                      380 ps on every clock           insertion and skew script
clk_core skew                        60 ps                           insertion and skew script
SLVT cells                           32% of cells at most            cell share script
static IR drop                       3% per rail (18.9 mV)           sign-off IR
routing layers                       signals M1 to M7                sign-off routing
segment_cycles                       34 cycles at most               workload run
tx_lane_busy_pct                     95% at least                    workload run
credit return, no contention         8 clk_core cycles at most       min_segments run
power at the workload (release 2.1)  150 mW at most, with the IR     sign-off power
                                     allowance
===================================  ==============================  ======================================

The 1.30 GHz grade is held to the same targets with clk_core at 769 ps.
Its UTP port budget of 340 ps is then 44.2% of the core period instead
of 40.1%, and its sign-off also keeps release 1.1's ports, pins, pin
order and outline. Release 2.1 is held to the grade's targets and the
power goal, and its sign-off keeps release 2.0's ports, pins, pin order
and outline.

Verification
------------

The self-checking testbench is written from the interface
specification and this document. Each run is selected with
``+test=NAME``. The workload run reports two figures:

- ``FIGURE segment_cycles N`` is the largest number of clk_core cycles
  that any full segment takes to cross the UTP interface, from its first
  payload word to its last, at the ingress with the engine always
  offering and at the egress with the engine always ready.
- ``FIGURE tx_lane_busy_pct N`` is the share of tx_clk cycles that carry
  segment or credit symbols while each CPort has a full segment queued
  and credit for it.

==============  ==================================================================
run             checks
==============  ==================================================================
workload        sustained traffic on all CPorts, queues that wrap, both figures
reset_core      core reset in mid-traffic, reconnect, traffic and an access right after
reset_rx0       lane 0 reset alone, as above, and the lane restart
reset_rx1       lane 1 reset alone, as above, and the lane restart
reset_tx        transmit domain reset alone, as above
reset_hk        register port reset alone, configuration and traffic unchanged
bank_conflict   ingress into a transmitting CPort and egress stalls against received traffic
registers       refused writes, disconnect in mid-message, same-cycle updates on one CPort
drops           wrong device, bad CPort, segments cut short, credit afterwards
lanes           word halves in one tx_clk cycle, receive lane skew and resynchronization
min_segments    back-to-back minimum segments from different CPorts
link_reset      link reset handshake and messages cut by it
==============  ==================================================================

Each reset run also makes a register access and a UTP transfer in the
first cycle after the reset ends.

Releases 2.3 and 3.0 also run the fix 1 bench (``tb/kamet_mend_cases_tb.sv``,
run by ``tests/run_mend_cases.sh``, selected with ``+case=NAME``), which
takes the core period and the CPort count from the build's defines.

===============  ==================================================================
run              checks
===============  ==================================================================
tx_word_whole    every first symbol on each transmit lane is followed by its second
                 symbol, through 30 ns resets of rst_rx0_n, rst_rx1_n and
                 rst_core_n in mid-traffic on every CPort, tx_clk stopped during a
                 link reset, and rst_tx_n outside the window that the interface
                 specification allows after it
rx_segment_rate  committed segments of 8, 24, 64 and 256 bytes on four CPorts
                 and on one leave within (n + 2) link words each with the engine
                 always ready, and back-to-back one-word segments are delivered
                 at the link rate less 2%
===============  ==================================================================
