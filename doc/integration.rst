Kamet-NTL integration notes
===========================

Kamet-NTL (``kamet_ntl``) is delivered as a routed hard block of
493.344 x 122.04 um for the strip between the UTP engine to the north and
the data-link partition to the south. It is built with ``NUM_CPORTS`` =
20, so ``utp_tx_room`` is 20 bits wide. The port and register behaviour
that you integrate against is defined in the interface specification.
A chip with 16 CPorts takes the derivative, release 3.0, which has an
outline and pins of its own (section 16-CPort derivative).
This page covers what the chip must provide around the block, what it
gets with the hand-off, and what was not checked.

``make handoff`` writes the views of release 2.3, release 2.2 on the
fix 1 sources: a word that has started on the transmit lanes ends with
its second symbols at a link reset, and the egress reads ahead, so that
received segments of every size leave at least at the link rate
(interface specification, Revisions). Release 2.3 keeps every port,
pin, pin order, the outline and the supply straps of release 2.2, and so
of releases 1.0 to 2.1: the sign-off's ``frozen`` check compares its
ports, pins, pin order and outline with release 2.2's final DEF and
finds no change. A chip floorplanned with any earlier release takes
release 2.3 unchanged, and the pin orders for both neighbours in the
pin order document hold for all six releases. Its registers are release
2.2's, so it reads INFO 15:8 as 0x02. Its sign-off build passed every
check (run record "Fix 1"), and its hand-off views were written from
that build and read back (``make handoff``: clock-to-output of
clk_core 476.4 ps at SS and 278.2 ps at FF, of tx_clk 155.6 and 89.0 ps,
of hk_clk 235.7 and 115.2 ps). Its release run from a clean checkout of
commit 56edc3e rebuilt the same final DEF and passed its release bars
(``runs/release_2_3.rst``), so release 2.3 replaces release 2.2, whose
two faults the fix 1 sources mend. The figures below this section are release 2.1's release run
unless a line says otherwise; release 2.3's own are in the README and
the run record. ``make handoff-2.2``, ``make handoff-2.1``, ``make
handoff-2.0``, ``make handoff-1.1`` and ``make handoff-1.0`` write the
views of the earlier releases.

The spares stand in 39 islands of 16 cells (two INVx2, two BUFx2, one
HB1xp67, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x2,
two SDFHx1 scan flops, a TIEHIx1 and a TIELOx1, all RVT), one in each
lane fence and in the register port's fence with its flops on that
fence's clock, and 34 in the middle band and the centre on clk_core. A
change of function is made by a metal-only ECO on the final database:
the patched RTL is synthesized with the release's script, the logic
difference against the routed netlist is mapped onto the spare kinds,
spares in the one or two islands nearest each changed register are
rewired, and the touched nets are routed again, with no cell added,
moved or resized (specification, Spare cells and metal-only ECOs). It
is checked by its own sign-off configuration, which keeps the base
layers, clock tree, pins, pin order and outline against the release's
final DEF, by the equivalence proof of its netlist against the patched
RTL, and by the project's checks on its database. The stage was
rehearsed on a test change that never ships, whose sign-off run ended
SIGNOFF PASS with 1.8 ps of setup at SS (``make rehearsal-signoff`` at
600d1dd): a real change must read its timing margin in its own sign-off
run before its masks are made.

Every measured figure on this page names the run that made it, the
sign-off run or the hand-off run, which are described in section Runs.

Clocks
------

==================  ===========  ========================================  ==================================
clock               period       source                                    pin
==================  ===========  ========================================  ==================================
clk_core            769 ps       controller PLL                            north, centre
rx_fclk0, rx_fclk1  1371.7 ps    data-link partition, with each rx lane    south, beside its lane
tx_clk              1371.7 ps    data-link partition                       south, between the tx lanes
tx_fclk0, tx_fclk1  1371.7 ps    output, a copy of tx_clk per tx lane      south, beside its lane
hk_clk              10 ns        housekeeping clock                        west
==================  ===========  ========================================  ==================================

The clocks are asynchronous to one another, and you need no phase
relation between them, except that rx_fclk0 and rx_fclk1 come from the
peer's transmit clock with at most the lane skew that the interface
specification allows (section Lane alignment). In scan shift all clocks
run at 10 ns.

Releases 2.0 and 2.1 may be used with clk_core from 769 ps (1.30 GHz)
to 847 ps (1.18 GHz). It is closed at 769 ps, and a longer period only adds setup
slack, since hold does not depend on the period and every crossing is
bounded within one core period. The merge's restart gap of 18 cycles
keeps the interface specification's promise, a restart after a pause
of 16 idle symbols, up to 847 ps. At a longer period the peer needs a
longer pause, so release 1.1 serves slower clocks. Releases 1.0 and 1.1
run clk_core at 847 ps.

The clock trees inside the block were built with these insertion delays,
from each clock pin to the latest register or SRAM clock pin, at SS with
5% OCV (sign-off run). The specification's limits are 380 ps of
insertion on every clock and 60 ps of skew on clk_core.

==========  =========  =======
clock       insertion  skew
==========  =========  =======
clk_core    256.8 ps   49.1 ps
rx_fclk0    109.8 ps   71.6 ps
rx_fclk1    113.1 ps   77.1 ps
tx_clk      74.3 ps    6.9 ps
hk_clk      62.6 ps    4.6 ps
==========  =========  =======

The SRAM clock pins are counted in clk_core's figures. Each SRAM is
clocked through its own gate and buffer beside it, and the SRAMs reach
231.2 to 252.0 ps against 230.7 to 256.8 ps for the registers, at SS
with OCV (``make sram-gate-stage`` on the sign-off run's database).

The receive lane clocks reach their 18 capture flops about 45 ps from
the pin, on a branch of their own, and the capture buffer's entries at
about 100 ps, so their skew over all registers is large by design. The
receive budget is the spread of each lane, given below.

The Liberty views give each clock pin's earliest and latest insertion as
a table over the input slew, so that the chip's clock tree can balance
the block against its own sinks. The UTP budgets count from the mean
clk_core arrival at the block's registers, 230.8 ps at SS (sign-off run),
not from the clk_core pin. Balance the chip's clk_core tree so that the
engine's registers see the edge at that time, or take the difference
out of the engine's share of the budgets.

Each clock must run while the reset of its domain is asserted and for
at least four cycles after the release. The lane clocks must also run
for a link reset to finish, because it ends only after all four lane
domains have acknowledged the flush of their buffers. If the data-link
partition stops rx_fclk0, rx_fclk1 or tx_clk, ``utp_link_reset_req``
stays high until that clock runs again. tx_clk may stop at any time
outside a reset of its domain. The transmit lanes then hold, and they
resume when it runs again.

Resets
------

Each of the five domains has a separate active-low reset, which may be
asserted and released at any time and in any order. Hold each reset
asserted across at least two rising edges of its domain's clock. For
power-on, you
assert all five with the clocks running and release them in any order.
After ``rst_core_n`` is released the block makes a link reset. UTP
traffic can start once the link reset handshake with the engine has
finished, and the registers can be programmed once the core is out of
reset.

While the logic behind a port is in reset, that port accepts nothing.
``utp_tx_ready`` and ``utp_rx_valid`` are low, the transmit lanes send
idle, the receive lanes are ignored and ``reg_ack`` stays low.

==========  ===============================================  ===========================================
reset       traffic                                          configuration
==========  ===============================================  ===========================================
rst_core_n  all traffic is lost, then a link reset           cleared (DEVICE and all CPort registers 0)
rst_rx0_n   link reset, lane 0 is ignored while in reset     kept, all CPorts disconnected
rst_rx1_n   link reset, lane 1 is ignored while in reset     kept, all CPorts disconnected
rst_tx_n    link reset, both tx lanes idle while in reset    kept, all CPorts disconnected
rst_hk_n    none                                             kept, a request in progress is dropped
==========  ===============================================  ===========================================

A link reset disconnects all CPorts, empties the queues, the buffers
and all four lane buffers, and sets both credit counters of each CPort
to zero. The peer must also reset its credit before the CPorts are
connected again.

After ``rst_hk_n`` alone, a write that was in progress may or may not
have taken effect, and the requester cannot tell which. Repeat the last
write after the register port leaves reset.

Port budgets
------------

The block was timed with the budgets below, and you must meet the
outside part of each at the pins of the block. Each input is timed as
driven by a BUFx4_ASAP7_75t_R and each output as loaded with 5 fF, so a
longer wire needs a buffer close to the pin.

==================  ============  ===================================================  ================================================
ports               clock         budget at the pins                                   counted from
==================  ============  ===================================================  ================================================
``utp_*``           clk_core      340 ps in and out, 0 ps minimum                      the mean clk_core arrival at the registers
``reg_*``           hk_clk        5 ns in and out, 0 ns minimum                        the mean hk_clk arrival at the registers
``rx0_*, rx1_*``    rx_fclkN      data valid from 300 ps before to 300 ps after        the rising edge of rx_fclkN at its pin
                                  the rising edge
``tx0_*, tx1_*``    tx_fclkN      the block changes data within 70 ps of the rising    the rising edge of tx_fclkN at its pin
                                  edge, the neighbour captures on the falling edge
``scan_*``          chain clock   44.22% of the chain clock's period in and out        the mean arrival of the chain clock
every port          its clock     2 ns in and out of the 10 ns clock, in scan shift    the mean arrival of that clock
==================  ============  ===================================================  ================================================

The UTP, register and scan budgets are referred to one register clock
pin of each clock, the one whose arrival lies nearest the mean. The
hand-off SDC names that pin. The lane budgets are set at the pins, so the
chip routing between the block and the data-link partition counts
against them.

Pin orders and lane routing
---------------------------

The layout flow writes the order of the pins on each edge into the pin
order document, `Kamet-NTL pin order <pins.rst>`_. Use it to order the
pins of the UTP engine on the north edge and of the data-link partition
on the south edge, so that the wires between the partitions run
straight across.

Each lane's clock stands amid its data pins, and tx_clk stands between
the two transmit lanes. Route every lane as one group with its clock, on
the same layers and matched in length, because both lane budgets are set
at the block's pins and any mismatch in the chip wires shifts data
against clock at the far end. The neighbour captures transmit data on
the falling edge, 685.85 ps after the rising edge, so at the pins it
sees at least 615.85 ps of setup and of hold before the mismatch of the
chip routing.

The lane reports of the hand-off give every capture flop and every
transmit pin. Their results are these (hand-off run, SS with 5% OCV):

=====================  ===============================  =======  ======================================
lane                   measure                          limit    result
=====================  ===============================  =======  ======================================
receive lane 0         data-to-clock spread at the      60 ps    33.9 ps
                       capture flops, from the pins
receive lane 1         the same                         60 ps    21.7 ps
transmit lane 0        data change against the rising   70 ps    31.3 ps, changes from -31.3 to 20.2 ps
                       edge of tx_fclk0 at the pins
transmit lane 1        the same against tx_fclk1        70 ps    29.2 ps, changes from -29.2 to 19.7 ps
=====================  ===============================  =======  ======================================

The forwarded clocks leave the block 146.3 to 166.7 ps (tx_fclk0) and
147.5 to 168.5 ps (tx_fclk1) after the tx_clk edge, with OCV (hand-off
run).

Power
-----

The block has one supply pin for each of VDD and VSS on M9, and each
pin's shapes are that net's straps. The straps are listed below in um
from the lower left corner of the die, which is the origin of the
abstract. The first centre is the centre line of the leftmost strap, and
the span is the strap's extent along its length. The hand-off writes the
same table from the layout database, and its read-back fails where this
table differs. The table below comes from ``make handoff`` at commit
387a727, and the hand-off runs at 2765554, of release 1.0 and of
release 2.1 read it back unchanged.

=====  ===  =========  =====  ======  ============  ======  ================  ========
layer  net  direction  width  pitch   first centre  straps  span              abstract
=====  ===  =========  =====  ======  ============  ======  ================  ========
M9     VDD  vertical   1.600  10.588  x 15.360      45      2.151 to 119.889  pin
M9     VSS  vertical   1.600  10.588  x 12.160      46      2.120 to 119.920  pin
=====  ===  =========  =====  ======  ============  ======  ================  ========

The abstract blocks M1 to M8 over the whole die. The block's signal
wires, rails and SRAM pins fill M1 to M7 up to the die edge, where the
pin wires cross the 2.16 um margin outside the core. M8 holds the block's
two strap pairs across the middle band and a pad of a via stack at every
rail under every M9 strap, so it has no room for chip wiring either.
Route the chip's signals around the block, and place no chip strap on M8
over it. M9 carries only the supply pins. A chip strap on M9 that
crosses the block must lie on a block strap of the same net.

The block's static IR drop is 1.31% (8.25 mV) on VDD and 1.36% (8.57
mV) on VSS at SS, with every SRAM active at 2.21 mW (sign-off run),
against the specification's 3% on each rail. Release 2.1 joins the 12
SRAMs beside the centre, whose near side lies within 100 um of the die's
middle, to the straps only over their write data and address pins,
which keeps M6 free where the read path crosses them; the other 28 keep
all their stacks. Release 2.0 left the stacks off all 40 and dropped
2.54% (16.0 mV). The drop was computed with each net held at the supply
on all of its M9 straps, 45 for VDD and 46 for VSS, so your grid must
reach every strap. The drop of the chip grid down to the straps adds to
the block's own, so the chip's IR budget must leave the block its 3%.

For the chip's power budget, take the block's power at the workload
without the IR allowance: 33.9 mW at 769 ps and SS (sign-off run, by
part with ``make GRADE=1300_lp power-parts``). The sign-off figure,
122.3 mW, adds 2.21 mW for each of the 40 SRAMs (88.4 mW) as if every
SRAM were active in every cycle, which is the load for IR, not a power
that the block draws at the workload. Release 2.0 drew 173.3 mW without
the allowance and 261.7 mW with it, most of it in the SRAMs' clock pins
in cycles without an access. Of release 2.1's 33.9 mW, the SRAMs draw
7.7 mW (2.6 mW at their clock pins, 5.2 mW of leakage) and the cells
26.2 mW. A workload that accesses the SRAMs more often draws more, up to
about 14 mW at the SRAM clock pins with four SRAMs accessed in every
cycle. The SRAMs' power comes from their typical-only view and is an
estimate.

Engine obligations
------------------

Transmit
~~~~~~~~

Start each segment's worth of a message (32 words, or the rest of the
message) on CPort k only while ``utp_tx_room[k]`` is high. A word that
has to wait for space in its queue holds ``utp_tx_ready`` low for all
CPorts, so ignoring ``utp_tx_room`` lets one full queue stall the whole
interface.

Expect ``utp_tx_ready`` to fall between segments even with room. After a
full segment into a CPort that is also transmitting, ready is low for
about 13 to 19 cycles at 769 ps (15 to 21 at 847 ps) while the lane
side catches up on that CPort's queue. In a burst that fits in its
256-word queue such a CPort accepts about 0.74 words per cycle at 769 ps
(0.71 at 847 ps), and any other CPort one word per cycle. Once its queue
is full, it takes words only as fast as it sends them, at the link rate
of 0.26 words per cycle at 769 ps (0.29 at 847 ps).

A message that you start must be finished through its word with
``utp_tx_last``, even if its CPort is disconnected meanwhile. The block
discards the rest of such a message up to that word, and without it
would discard the next message of the CPort as well. The link reset is
the exception, because it clears the message state on both sides.
Once CPort k is disconnected, finish a started message without waiting
for room.

Receive
~~~~~~~

A received segment arrives whole, without another CPort's words between
its words, and the segments of one CPort arrive in order. Messages of
different CPorts interleave at segment boundaries, so you must
reassemble per CPort, using ``utp_rx_last`` for the end of a message.
You may hold ``utp_rx_ready`` low at any time. With ``utp_rx_ready``
held high, ``utp_rx_valid`` can fall for up to two cycles inside a
segment, while the egress reads the descriptors of the segments that
follow, and it falls between segments only for the time that the link takes to bring the
next one (about 89 cycles after a full segment at 769 ps, 10 after a
one-word segment). When segments are already waiting, for example after
``utp_rx_ready`` was low, a segment whose CPort has received words
waiting to be written into its buffer starts after them, in the
bank_conflict run up to 17 cycles later at 847 ps.

Link reset handshake
~~~~~~~~~~~~~~~~~~~~

#. The block raises ``utp_link_reset_req``. From then on it offers and
   accepts no UTP words.
#. You abandon all open messages in both directions and raise
   ``utp_link_reset_ack``.
#. The block lowers ``utp_link_reset_req`` once all four lane buffers
   are flushed and the acknowledge is high.
#. You lower ``utp_link_reset_ack``.

Transfers resume in the cycle after both signals are low. A further
reset of a lane domain before then extends the same link reset. After
the handshake all CPorts are disconnected, and words for a disconnected
CPort are discarded. Send the messages of a CPort again, each from its
first word, once it has been connected.

After a disconnect
~~~~~~~~~~~~~~~~~~

When a disconnect takes effect, the block empties the CPort's
reassembly buffer, including a segment that it was writing. The rest of
a message that you were receiving on that CPort does not arrive, so
you must abandon it. The software that disconnects a CPort has to tell
the engine when CONFIG shows the disconnect done.

Register programming
--------------------

Each access is a four-phase handshake on hk_clk and takes about ten
hk_clk cycles (100 ns). Writes that break a rule are refused and set
STATUS.refused (bit 6), so check STATUS after each write that can be
refused. Addresses are those of the interface specification, section
Registers, with CPort k at 0x100 + 4k.

Connect
~~~~~~~

#. Read LINK and wait until bit 0 (link reset in progress) is 0 and
   bit 1 (receive lanes aligned) is 1.
#. Write DEVICE with the device ID of the block. This is possible only
   while no CPort is connected, so do it once after reset.
#. Write CREDIT of CPort k with the number of free words in the peer's
   reassembly buffer for this connection, at most 256 (256 for an empty
   buffer).
#. Write CONFIG of CPort k with the peer device (bits 7:0), the peer
   CPort (bits 12:8), the class (bit 16) and bit 24 set.
#. Read STATUS. If bit 6 is set, write 1 to clear it, find the cause
   (CPort already connected, link reset in progress, receive lanes not
   aligned) and repeat.
#. Read CONFIG and check that bit 24 is 1. CREDITS now shows the loaded
   peer credit and a return credit of 0.

Connect the peer's side with the same agreement, or segments and credit
words will be dropped by the header checks.

Reconnect a pair only when both ends show the CPort disconnected and at
least 200 ns have passed since the later of the two disconnects took
effect. A credit word or segment words of the old connection can still
be on the lanes after a disconnect. If they arrive after the reconnect, they are taken into the
new connection, and a stale credit word can give the sender more peer
credit than the receiving buffer has room for. The wait covers the
longest path that a word of the CPort can still take, with this block
at both ends:

===========================================================  ======
stage                                                        time
===========================================================  ======
credit word already picked, until it enters the launch FIFO  7 ns
transmit buffer, 16 words of 2 symbols at 1371.7 ps          44 ns
launch FIFO, 8 words                                         22 ns
launch flops, pins and the neighbour's sampling, 3 symbols   4 ns
capture FIFO at 4 symbols of skew, 11 symbols                15 ns
synchronizers, merge and header decode, 10 clk_core cycles   9 ns
total                                                        101 ns
===========================================================  ======

The clk_core rows are given at 847 ps and are shorter at 769 ps, so
the total holds for every release. 200 ns leaves about a factor of two
for the peer's own pipeline. If the
peer buffers more than this block, add the time that its buffers take to
empty at the link rate.

Disconnect
~~~~~~~~~~

#. Write CONFIG of CPort k with bit 24 clear and the fields unchanged.
#. Read CONFIG until bit 25 (disconnect pending) and bit 24 are both 0.
   The disconnect takes effect at the next segment boundary, even when
   the CPort has no credit.
#. Tell the engine that CPort k is down, so that it abandons a message
   that it was receiving on it.

While the disconnect is pending, writes of CONFIG and CREDIT to CPort k
are refused.

Recovery after a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. STATUS bit 0 (link_reset) shows that a link reset has happened. Read
   LINK until bit 0 is 0, which needs the engine's acknowledge.
#. Write 1 to STATUS bit 0 to clear it.
#. Agree fresh credit with the peer, whose buffers must also be empty
   for these connections.
#. Read LINK until bit 1 is 1. It rises once both receive lanes have
   been idle for 18 clk_core cycles (16 in releases 1.0 and 1.1), which
   happens when the peer has spent its credit or sends nothing. CONFIG
   writes that connect are refused until then.
#. For each CPort that you use, write CREDIT if the agreed credit
   differs, then write CONFIG with bit 24 set. After a lane or transmit
   reset the peer fields and CREDIT are kept, so the CONFIG write can
   repeat the old values. After a core reset, start again from Connect.

Hand-off views
--------------

You build the views with ``make handoff``, which writes them into
``build/handoff/`` from the final routed results of release 2.1's
layout flow and then reads each one back. The target never reruns the
flow, so run ``make signoff-2.1`` (or ``make GRADE=1300_lp finish``)
first on a clean checkout. The make variables
``RESULTS`` and ``HANDOFF`` name other folders for the results and the
views. ``make check-handoff-bad`` shows that the read-back fails on bad
views. The README states whether the design is signed off.

=================================  ==================================================================
file                               content
=================================  ==================================================================
kamet_ntl.gds                      routed layout, merged with the cell and SRAM layouts
kamet_ntl.lef                      abstract with the outline, the signal pins, the VDD and VSS pins
                                   on M9 and the obstructions of section Power
kamet_ntl_supply_straps.txt        the strap table of section Power
kamet_ntl_SS.lib                   timing view at SS
kamet_ntl_TT.lib                   timing view at TT
kamet_ntl_FF.lib                   timing view at FF
kamet_ntl.v                        routed Verilog netlist with the scan ports and chains
kamet_ntl_SS.spef                  parasitics of the routed layout, one file a corner
kamet_ntl_TT.spef
kamet_ntl_FF.spef
kamet_ntl_func.sdc                 functional constraints, with clocks, port budgets and crossings
kamet_ntl_scan_shift.sdc           scan shift constraints, all clocks at 10 ns
kamet_ntl_rx_spread_lane0.rpt      receive lane 0 spread at each capture flop, and the verdict
kamet_ntl_rx_spread_lane1.rpt      receive lane 1, the same
kamet_ntl_tx_skew_lane0.rpt        transmit lane 0 change of each pin against tx_fclk0, and the verdict
kamet_ntl_tx_skew_lane1.rpt        transmit lane 1, the same against tx_fclk1
=================================  ==================================================================

Each Liberty view models the block in the functional mode, written from
the routed layout with its extracted parasitics and the functional
constraints, in a session with only that corner's libraries loaded. It
holds a setup and a hold arc from each input to its clock pin (setup
alone for the raw resets), a clock-to-output arc for each output, the
arcs from tx_clk to the forwarded clocks, each clock pin's insertion,
minimum period and pulse width, and the pin capacitances. Its delays
carry the 5% OCV and the SRAM derate of the constraints. The views are
written without the input driving cells of the constraints, because the
model would otherwise count the driver into every arc. The functional
constraints hold scan_en at 0, so the views have no scan shift arcs.

The views leave out path exceptions with ``-to`` or ``-through``. In
these constraints those are the bounds between clocks. Before writing
each view, the hand-off checks that the paths of every port stay within
one clock, so none of the view's arcs would need such a bound. The raw
resets' exceptions name only ``-from`` and are kept.

The SRAM has only a typical timing view, which every analysis uses at
every corner with its delays derated by 10% either way. The sign-off
slacks of paths that start or end at an SRAM pin, and the SRAMs' share
of the power at the workload, therefore rest on it and are estimates.
No port has a path to or from an SRAM, as the view log states, so the
arcs of the Liberty views do not rest on it. Only the clk_core insertion
and skew include the SRAM clock pins, whose load comes from that view.

Each SDC is one plain file with nothing to source. It is written by the
layout tool after the mode's constraints have been read on the routed
design, so every loop is unrolled and every port budget refers to the
register clock pin named in section Port budgets. The hand-off reads
each file back alone in a fresh session, and the read-back fails on a
path of the build machine, an environment variable or a ``source`` in
it.

The lane reports are written by the project's own spread and skew
checks, on the same layout, parasitics and constraints, so a report
and its check cannot disagree. The transmit skew is timed from the
forwarded clock's rising edge as the layout's timing gives it at the
pins, and the output delays of the constraints play no part in it.

ASAP7 has one set of extraction rules, so the three SPEF files hold the
same extraction and differ only in rounding.

The read-back gave these results (hand-off run):

===================================  ============================================================
check                                result
===================================  ============================================================
LEF against the final DEF            493.344 x 122.04 um and 358 signal pins in both, VDD with 45
                                     and VSS with 46 straps on M9, M1 to M8 blocked over the die
SPEF against the netlist             every multi-pin net present (43 one-pin nets have no wire)
SDC files                            both read back alone, with no path, variable or source
clock-to-output, clk_core            463.5 ps at SS, 339.9 ps at TT, 272.0 ps at FF
clock-to-output, tx_clk              154.6 ps at SS, 112.0 ps at TT, 87.5 ps at FF
clock-to-output, hk_clk              215.5 ps at SS, 146.0 ps at TT, 107.8 ps at FF
lane reports                         all four present and passing
===================================  ============================================================

16-CPort derivative
-------------------

Release 3.0 is release 2.3 built with ``NUM_CPORTS`` = 16 and 32 SRAMs,
for a chip that needs 16 CPorts. Its clocks, resets, port budgets,
engine obligations and register programming are those of the sections
above. Its outline, pins and supply straps are its own, and it has no
hand-off views yet.

The outline was solved from the derivative's first netlist (floorplan
run of 2026-12-24): a die of 444.582 x 111.240 um around a core of
440.262 x 106.920 um, 49,455.3 um2. It was frozen once the first full
pass had routed it, so you can plan the chip with these figures. The
specification gives the derivation (section 16-CPort derivative
(release 3.0)).

The pins stand on the same edges and in the same groups as those of
the 20-CPort block:

=====  ==========================================================  ====
edge   ports                                                       pins
=====  ==========================================================  ====
north  ``utp_*``, clk_core, rst_core_n, over the centre            170
south  receive and transmit lanes, lane clocks and resets, under   80
       the centre
west   ``reg_*``, hk_clk, rst_hk_n, ``scan_*``                     104
total                                                              354
=====  ==========================================================  ====

The positions are in the derivative's pin order document,
`Pin order, 16-CPort derivative <pins_c16.rst>`_, which ``make GRADE=c16
pins-doc`` writes from the placed layout. Order the engine's and the
data-link partition's pins from it, not from the 20-CPort page.

At the ports, ``utp_tx_room`` is ``utp_tx_room[15:0]``, and every other
port keeps its width. The CPort tags stay 5 bits wide, but tags 16 to 31
are errors, so the engine must not send words for CPorts 16 to 19.
Software finds 16 in INFO bits 4:0, and the registers of CPorts 16 to 19
(0x140 to 0x14F) read 0. The interface specification lists every
difference in section 16-CPort derivative.

The M9 supply straps of the derivative repeat every 11.722 um, not every
10.588 um, so the strap table of section Power does not apply to it. No
measured figure on this page is the derivative's. Its present layout,
on the fix 1 sources, is in the run record "Fix 1", and its first passes
in "16-CPort derivative, first full pass".

Runs
----

=============  ==========================================================================
run            what it is
=============  ==========================================================================
sign-off run   ``make signoff-2.1`` in a clean checkout of commit 6221ef5 with an
               empty build folder, after ``make signoff`` of releases 1.0 and 1.1
               and ``make signoff-2.0`` (``runs/release_2_1.rst``)
hand-off run   ``make handoff`` in that checkout on the final results of release 2.1
=============  ==========================================================================

Both are the release run of release 2.1. Its final DEF equals that of
release 2.1's sign-off build (``runs/power_recovery.rst``), and every
figure above is the same in both. The clock insertion and skew come
from the project's own check in the sign-off run. The pin counts are
those of releases 1.0 to 2.0.

What was not checked
--------------------

- The abstract is compared with the final DEF, not with the GDS, and no
  chip with the block placed in it was routed or checked for DRC.
- The read-back finds signal wires on the open layer M9 by its wire
  segments, not by vias. The sign-off routing check holds
  every signal to M1 to M7.
- The abstract carries no antenna figures, because ASAP7 has no antenna
  rules.
- The scan shift mode has no Liberty view.
- The SDC files were read back by the layout tool only, not by the
  chip's timer.
- No timing of the block inside a chip netlist and no IR analysis with
  the chip grid were run, because no chip netlist or grid exists here.
