Clock margins and the transmit lane constraints
===============================================

At c331f0c three figures sat near their limits: scan shift hold at the
fast corner (1.9 ps, at the receive capture flops), the clk_core skew
(59.0 ps against 60) and the spread of receive lane 0 (51.5 ps against
60). The project's margins are 5 ps of hold in both modes at every
corner, and at most 54 ps of skew and of spread. These runs find the
cause of each and remove it. Each run took 3.6 minutes from synthesis to
GDS. The spreads, skews and insertion are the project's own checks at
the slow corner with 5% OCV.

Receive capture
---------------

The capture flops sat on the lane clock's tree with the capture buffers'
288 entries, about 90 ps from the pin. In scan shift the lane inputs count
from the clock's mean arrival with no minimum delay, so the data reached
the capture flops about as early as their clock, and every bit was padded
by one BUFx2 for hold. The padding's own OCV and the unequal wire behind
it spread the lane:

.. code-block:: text

   rx_spread: lane 0 rx0_data[2]  data   55.4 to   69.0 ps, clock   84.3 to   98.8 ps at u_capture0.pin_data[2]$_DFF_P_
   rx_spread: lane 0 rx0_data[0]  data   80.8 to   92.6 ps, clock   84.5 to   99.0 ps at u_capture0.pin_data[0]$_DFF_P_

The tree hook now takes each lane's 18 capture flops off the lane clock
before the tree is built, and drives them afterwards from one BUFx4f at
their centre, straight from the clock port. The entries stay on the
built tree, about 60 ps later, and the path from the capture flops into
the entries gets the ordinary hold repair, which does not touch the
spread. The receive padding is gone:

.. code-block:: text

   rx_spread: lane 0 rx0_data[2]  data   36.5 to   43.7 ps, clock   41.7 to   50.7 ps at u_capture0.pin_data[2]$_DFF_P_
   rx_spread: lane 0 rx0_data[0]  data   37.2 to   44.3 ps, clock   41.6 to   50.5 ps at u_capture0.pin_data[0]$_DFF_P_

The input delays still count from the mean arrival of all the clock's
registers, so the early capture clock gives scan shift hold its margin.
The own check's rx_fclk skew (56.7 and 74.1 ps) is that designed offset
between the capture flops and the entries, and the sign-off port skew
check holds the capture flops within 5% of the period of the mean.

Core clock skew
---------------

The worst pair at c331f0c was an SRAM clock pin north of the centre and a
reassembly bank register in the south row. Their paths shared only the
root inverter and the first level (53.4 ps late, 42.0 early), and parted
for 183 ps on the SRAM side and 146 ps on the register side:

.. code-block:: text

   u_tx_path.u_bank_row.g_group[4].g_bank[2].g_present.u_sram.u_macro/clk late 236.7 early 201.6
      sram_clock_buffer9157 BUFx6f_ASAP7_75t_L  234.4
      clkbuf_6_53__f_clk_core BUFx6f_ASAP7_75t_SL  185.5
   u_rx_path.u_reassembly.u_bank_row.g_group[0].bank_data[0][57]$_DFF_P_/CLK late 199.7 early 167.1
      clkbuf_leaf_10_clk_core BUFx16f_ASAP7_75t_L  199.2

The OCV of the unshared parts gives about 0.1 of their sum, some 20 ps.
The rest was the spread of the leaf nets themselves: their mean arrivals
ran from 200.3 to 236.7 ps over 717 leaf nets, while the arrivals within
one leaf net lay within 5.3 ps. Two causes stood out. The tree builder
spends skew on timing unless it is bounded, and its own report gave the
tree 20.9 ps of skew before routing. The SRAM clock buffers, copies of
the leaf buffers (BUFx6f to BUFx8 in RVT and LVT), took 44 to 60 ps to
drive the SRAM clock pin and clocked the SRAMs last of all.

The tree builder is now bounded at 12 ps (the tools include gives it
``-max_skew``), and the SRAM clock pins hang on BUFx12f SLVT buffers.
The tree builder then reports:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 35 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 12 ps. A limit of about 44 ps leaves room.
   [INFO CTS-0901]  Latency 258.2 - 267.3 ps, skew 9.1 ps, largest slew at a register 33.3 ps, wire 30296 um

The bound costs about 35 ps of insertion, which the limit of 380 ps
allows, and the leaf nets now reach their registers from 250.9 to
267.8 ps once routed. The worst pair shares the root buffer alone
(50.1 ps late, 43.9 early) and gives 43.2 ps:

.. code-block:: text

   clock_insertion: clk_core skew 43.2 ps from u_tx_path.u_bank_row.g_group[3].bank_data[2][12]$_DFF_P_/CLK to u_rx_path.u_reassembly.u_bank_row.g_group[1].data[1][52]$_DFF_P_/CLK

A designed trunk with later branch points would cut the OCV part
further. It was not tried, because the bound alone met the margin.

Two attempts to even out the leaves after the tree, by a BUFx2 ahead of
each early leaf's driver, were judged at the final stage and dropped.
With the target at the leaves' 90th percentile, recomputed in each pass,
the delayed leaves raised the target, 1,008 buffers went in, and the skew
was 54.5 ps. With the median of the first pass as a fixed target and a
bound of 25 ps on the tree, 28 buffers went in and the skew was 55.2 ps,
against 43.2 ps with the bound of 12 ps and no buffers.

Routed repair stage
-------------------

The routed repair stage read its list of repairs (``setup,hold``) as one word and
so never repaired setup. It does now, with margins of 10 ps for setup
and 8 ps for hold.

A second fault showed once the routed repair changed the design. The flow's copy of
the synthesized netlist keeps the netlist's time, so it stayed older than
the constraints' wrapper, and every make call deleted the floorplan and
placement and restarted the layout, while the routed stages still counted
as up to date. ``make finish`` then ran the routed repair on the old routed design,
and the flow's final stage rebuilt every stage and copied its own routed
design over the routed repair's result. Clean builds were not hurt, because there
each stage is built once in order. The copy is now touched, and a second
``make finish`` after a build runs no stage.

Transmit lane constraints
-------------------------

The lane outputs were checked with ``set_multicycle_path -setup 0`` and
``-hold -1`` against the forwarded clock's rising edge, an exception
that the requirements do not allow. They are now constrained against the
falling edge, on which the neighbour captures, with output delays of half
a period less 70 ps (-max 615.85) and 70 ps less half a period
(-min -615.85), and no exception. On the layout of c331f0c the two forms
report these windows, the required times counting from the launching
tx_clk edge:

====================  ==================  ==================
lane 0 (tx0_data)     multicycle form     falling edge form
====================  ==================  ==================
setup, required       193.7 ps            200.5 ps
hold, required        104.6 ps            116.6 ps
worst setup slack     29.3 ps             36.0 ps
worst hold slack      24.8 ps             12.8 ps
====================  ==================  ==================

Lane 1 gave 14.1 and 43.1 ps in the old form and 16.2 and 36.1 ps in the
new. The window moves later by 7 to 12 ps, because the forwarded clock's
falling edge reaches the pin 9.1 ps later than half a period after its
rising edge (157.7 against 148.6 ps of latency at SS), and the
reconvergence credit differs. The requirement's window stays on the
rising edge, which the project's transmit skew check measures from the
layout's arrivals without the output delays. The forwarded clock checker
of the testbench is kept.

The hook that delays each forwarded clock until its lane data sits in
the middle of the window centres the data on estimated wires, in BUFx2
steps of about 20 ps. Routing then moved lane 0's data to the late edge
of the window, and the routed repair now centres each lane again on the
extracted wires, with one more delay cell where the early slack exceeds
the late one by more than a step (lines of the stage as it then printed
them):

.. code-block:: text

   ECO: tx_fclk0 window slack -0.5 ps late and 39.5 ps early, 1 more delay cells
   ECO: tx_fclk1 window slack 3.8 ps late and 38.4 ps early, 1 more delay cells
   ECO: func after the ECO, worst setup slack 11.0 ps, worst hold slack 14.8 ps

Results
-------

==========================================  ==============  ==============
figure                                      c331f0c         a52aa11
==========================================  ==============  ==============
setup slack, func SS (ps)                   18.1            15.7
hold slack, func FF / scan shift FF (ps)    7.2 / 1.9       14.9 / 14.9
clk_core insertion / skew (ps)              236.7 / 59.0    268.4 / 43.2
receive spread, lane 0 / 1 (ps)             51.5 / 44.7     36.9 / 26.0
transmit skew, lane 0 / 1 (ps)              42.3 / 31.0     41.1 / 40.9
==========================================  ==============  ==============

The c331f0c figures are sign-off's and the project's checks from
``make signoff``. The a52aa11 figures come from a build at 8 threads from
an empty build folder: the slacks from the sign-off command's timing
checks (``--only slack,clocks,sdc,exceptions,constrained,electrical``),
the rest from the project's checks. Without the routed repair's centring, the same
build gave 51.8 and 46.8 ps of transmit skew and 3.7 ps of setup slack
at the transmit pins in sign-off.

Not done
--------

The receive capture buffer and the SRAM clock buffers are sized at the
slow corner and were judged at the others by sign-off alone. The margins
were met on one build of a52aa11. The rebuilds that confirm them are in
the repeatability record.
