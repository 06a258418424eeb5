Kamet-NTL internal structure
============================

The RTL is split into three paths under the top ``kamet_ntl``: the
transmit path, the receive path with the configuration, and the lane
and crossing units. This page gives the signals between them. Every
signal is on clk_core unless a table says otherwise. Arrays indexed by
CPort are unpacked arrays ``[NUM_CPORTS]`` of the width given.

Common signals
--------------

==============  =====  ==============================================
signal          width  meaning
==============  =====  ==============================================
clk             1      clk_core
reset           1      synchronized core reset, active high
link_clear      1      high for exactly one cycle at the start of a link reset
link_hold       1      high from the start of a link reset until UTP transfers resume
scan_en         1      test enable of every clock gate
==============  =====  ==============================================

A unit treats ``reset`` and ``link_clear`` alike for all traffic state
(pointers, counters, partial segments, connect state, credit).
``reset`` alone also clears the configuration fields.

Bank row
--------

``kamet_bank_row #(NUM_BANKS)`` holds one row of SRAM banks (the
transmit queues, or the reassembly buffers) with their bank and group
registers. It has two request ports, ``u_`` for the UTP side and ``l_``
for the lane side. The caller never presents both ports on one bank in
one cycle.

==============  ===  =====  ==============================================
signal          dir  width  meaning
==============  ===  =====  ==============================================
u_valid         in   1      request
u_bank          in   5      bank (CPort)
u_write         in   1      write (1) or read (0)
u_address       in   8      word address
u_write_data    in   64     write data
u_read_valid    out  1      read data of a ``u_`` read
u_read_data     out  64     read data
l_*             ..   ..     the same for the lane side
==============  ===  =====  ==============================================

A request is taken in the cycle it is presented. Read data returns with
``*_read_valid`` exactly ``READ_LATENCY`` cycles later (a localparam of
the module, 6), in request order. The stages are: the request registers
at the centre, a register per group of four banks that drives the SRAM
pins through the select between the two ports, the SRAM (whose own input
latch is the bank stage), the bank's output register, the group's
four-way select register and the centre's final select register. The
parameters ``U_READS``, ``U_WRITES``, ``L_READS`` and ``L_WRITES`` (each
1 by default) drop the registers of a port direction that a row never
uses: the transmit queues are written from the UTP side and read from
the lane side, and the reassembly buffers the other way round. An
assertion checks that the two ports never meet on one bank.

Configuration (``kamet_config``)
--------------------------------

Register access from the register port crossing:

=================  ===  =====  =============================================
signal             dir  width  meaning
=================  ===  =====  =============================================
access_req         in   1      one-cycle pulse: perform an access
access_write       in   1      write
access_address     in   10     word address
access_write_data  in   32     write data
access_done        out  1      one-cycle pulse, the cycle after access_req
access_read_data   out  32     read data, valid with access_done
=================  ===  =====  =============================================

Per CPort, to both paths:

===========================  =====  ======================================
signal                       width  meaning
===========================  =====  ======================================
cport_connected[k]           1      connected
cport_disconnect_pending[k]  1      a disconnect waits for a segment boundary
cport_class[k]               1      traffic class
cport_peer_device[k]         8      peer device ID
cport_peer_cport[k]          5      peer CPort
cport_credit_load[k]         9      CREDIT register
cport_connect[k]             1      one-cycle pulse: the connect takes effect now
cport_disconnect[k]          1      one-cycle pulse: the disconnect takes effect now
own_device                   8      DEVICE register
===========================  =====  ======================================

Inputs to the configuration: ``tx_busy[k]`` (a granted segment of CPort
k is still being read from its queue), ``rx_busy[k]`` (the egress has
picked a segment of CPort k and not yet returned it), the read-only values
``peer_credit[k]``, ``return_credit[k]``, ``queue_words[k]`` and
``buffer_words[k]`` (9 bits each), ``lanes_aligned``, ``link_hold``,
``link_clear``, and one-cycle event pulses ``event_tag_error``,
``event_tx_dropped``, ``event_rx_dropped``, ``event_credit_error`` and
``event_lane_resync`` (several may be high together; each path ORs its
own before the configuration).

``cport_disconnect[k]`` rises in the first cycle in which the disconnect
is pending and both ``tx_busy[k]`` and ``rx_busy[k]`` are low. In that
cycle ``cport_connected[k]`` is still high; it is low from the next.
``link_clear`` disconnects every CPort without a ``cport_disconnect``
pulse.

Transmit path (``kamet_tx_path``)
---------------------------------

UTP ingress, the transmit queues (one bank row), the CPort arbiter, the
credit unit and segmentation. Besides the common signals, the ``utp_tx_``
ports of the top and the configuration outputs above, it has:

=====================  ===  =====  =========================================
signal                 dir  width  meaning
=====================  ===  =====  =========================================
rx_credit_valid        in   1      a checked credit word for a connected CPort
rx_credit_cport        in   5      its destination CPort
rx_credit_words        in   9      its count
return_egress_valid    in   1      the egress freed a segment
return_egress_cport    in   5      its CPort
return_egress_cost     in   6      its cost in words (2 to 33)
return_drop_valid      in   1      decode dropped a checked segment
return_drop_cport      in   5      its CPort
return_drop_cost       in   6      its cost
launch_write           out  1      write one word into both launch buffers
launch_word            out  64     the word
launch_type            out  2      its type code (01 data, 10 start, 11 credit)
launch_room_one        in   1      both launch buffers have at least one free entry
launch_room_two        in   1      both launch buffers have at least two free entries
tx_busy[k]             out  1      to the configuration
peer_credit[k]         out  9      to the configuration
return_credit[k]       out  9      to the configuration
queue_words[k]         out  9      to the configuration
event_tag_error        out  1      a word with a tag at or above NUM_CPORTS
event_tx_dropped       out  1      a word for a disconnected CPort was discarded
event_credit_error     out  1      a credit word would have passed 256
=====================  ===  =====  =========================================

``launch_room_one`` and ``launch_room_two`` are registered and
conservative: a write in the cycle after they were sampled is always
safe. Segment words are written only with ``launch_room_two`` high and
credit words with ``launch_room_one`` high, which keeps one entry free
for credit words.

Receive path (``kamet_rx_path``)
--------------------------------

The lane merge, header decode, the reassembly buffers (one bank row) and
the UTP egress. Besides the common signals, the ``utp_rx_`` ports and the
configuration outputs, it has:

=====================  ===  =====  =========================================
signal                 dir  width  meaning
=====================  ===  =====  =========================================
capture0_valid         in   1      lane 0 capture buffer holds a symbol
capture0_data          in   16     its oldest symbol's data
capture0_ctrl          in   2      its control code
capture0_mark          in   1      it is the first symbol after 8 or more idles
capture0_overflow      in   1      a symbol was dropped just ahead of it
capture0_pop           out  1      take the oldest symbol (only with valid)
capture1_*             ..   ..     the same for lane 1
rx_credit_*            out  ..     to the transmit path, as above
return_egress_*        out  ..     to the transmit path, as above
return_drop_*          out  ..     to the transmit path, as above
rx_busy[k]             out  1      to the configuration
buffer_words[k]        out  9      to the configuration
lanes_aligned          out  1      the merge is pairing symbols (not restarting)
event_rx_dropped       out  1      a segment or credit word was dropped
event_credit_error     out  1      a checked segment found no room
event_lane_resync      out  1      the lanes disagreed and the merge restarts
=====================  ===  =====  =========================================

The lane merge also takes ``link_hold``. It discards symbols while the
hold is high and starts counting its restart gap only once the hold is
low, because the capture buffers also read empty while their flushes
hold them.

The egress (``kamet_utp_egress``) reads ahead. It keeps a pick pointer
for each CPort, the start of the CPort's next segment, which moves to a
segment's end when that segment's descriptor returns. A CPort is picked
in round-robin order while its commit pointer from the reassembly
differs from its pick pointer and no descriptor of it is outstanding,
so a CPort's next segment is picked before the one before it has been
delivered. Up to three picked segments wait in a queue, and their
descriptors are read while another segment's payload is read, with at
most two descriptor reads between the payload reads of one segment to
keep the 34-cycle bound. Each payload read writes a tag into the skid
buffer (CPort, byte count, end of message, and the segment's cost and
end pointer), and the tag travels with its word through the output
register. The cost is returned when the engine takes a segment's last
word. A segment reads neither its descriptor nor its first payload word
while the write buffer holds more than 12 words or while the write
buffer's oldest word, sampled a cycle late, is for the same memory.

Lane and crossing units
-----------------------

``kamet_rx_capture`` (one per lane) samples the lane pins on its lane
clock, drops idle symbols, marks the first symbol after a run of at
least 8 idles, and writes symbols into an asynchronous FIFO of 16
entries (Gray pointers, ``kamet_sync``) read on clk_core through the
``capture*_`` signals. A symbol that finds the FIFO full is dropped, and
the next stored symbol carries the overflow flag.

``kamet_tx_launch`` (one per lane) holds an asynchronous FIFO of 8
entries of 34 bits (a 32-bit lane half and the 2-bit type) written on
clk_core and read on tx_clk, and the launch flops. A pacer in the tx_clk
domain reads both FIFOs with one read enable, asserted only when both
hold an entry at the start of a word, and sends each entry as two
symbols. The forwarded clocks are copies of tx_clk.

Each lane FIFO (``kamet_lane_fifo``, shared by both kinds through its
``CORE_WRITES`` parameter) has a flush handshake with the core: a
request from the core (reset value 1) and an acknowledge from the far
domain (reset value 1). The far side holds its pointer at 0 while it is
in reset, while the synchronized request is high, or while its
acknowledge is high, and its acknowledge follows the synchronized
request. After its own reset the far side keeps the acknowledge high for
8 more cycles of its clock, because it must not release before the
core's held pointer has crossed back. The core side holds its pointer at
0 while the request is high or the synchronized acknowledge is high; its
acknowledge synchronizer resets to 0. Every synchronized Gray pointer
passes one register more than the two synchronizer stages. An
acknowledge that rises while the core's request is low shows that the
far domain was reset, and starts a link reset. A reset of a lane domain
during a link reset starts it again: ``link_clear`` pulses and all four
flushes restart, but ``utp_link_reset_req`` is not raised a second time
once it has fallen.

The launch pair, the pacer and the two forwarded-clock buffers sit in
``kamet_lane_transmit``, which also combines the two lanes' room flags.
``launch_room_one`` means at least two free entries in both FIFOs and
``launch_room_two`` at least three, each one more when a write is made
in the same cycle. The pacer decides at the word boundary and pops both
FIFOs with the second symbol. A word once started always sends its
second symbol, even when a flush clears the FIFOs' valid flags in
between, so the lanes stop at a word boundary. The idle run of the capture unit is counted on the pins even
while the lane flushes, and a lane reset clears it.

The register port's hk side drops a request at an hk reset, and a new
request then waits until the core's acknowledge is seen low, so that a
stale acknowledge is never taken. The core registers the address and
write data at the start of each access.

The top ORs the two paths' ``event_credit_error`` outputs for the
configuration, and has no other logic.

``kamet_link_reset`` (core) starts a link reset at the release of the
core reset or when a far-domain reset is seen, drives ``link_clear``,
``link_hold``, the four flush requests and ``utp_link_reset_req``, and
ends it as `Link reset` in the interface document says.

``kamet_reg_port`` holds the hk_clk side of the register port and the
four-phase crossing into clk_core, and drives the ``access_`` signals of
the configuration.

Wrappers: ``kamet_sram_256x64`` (the SRAM), ``kamet_clock_gate`` (the
clock gate cell), ``kamet_sync`` (two-stage synchronizer) and
``kamet_reset_sync`` (reset synchronizer). No other module instantiates
a kit cell or an SRAM.
