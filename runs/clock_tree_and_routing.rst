Clock trees and routing
=======================

These runs take the placement at 20 CPorts through the clock trees,
repair at both corners, global and detailed routing, the routed repair stage and
the final stage to GDS, with the flow as committed at each step and the
RTL of the time. Each run took 2 to 3 minutes at 8 threads, from
synthesis to GDS.

First tree and route
--------------------

The tree builder gave clk_core a tree of 584 buffers, seven levels deep,
and each lane clock a tree of two or three levels:

.. code-block:: text

   [INFO CTS-0901]  Latency 214.1 - 234.1 ps, skew 20.0 ps, largest slew at a register 40.4 ps, wire 27786 um
   [INFO CTS-0901]  Latency 83.3 - 84.8 ps, skew 1.5 ps, largest slew at a register 20.3 ps, wire 373 um

The forwarded clocks reached their pins through two tree buffers and the
port buffer, 73 ps ahead of the lane data at the slow corner, which also
passes the launch flop, an inverter and its port buffer. Setup of the
transmit outputs missed by 27.6 ps while hold had 100.4 ps. The tree hook
now delays each forwarded clock by BUFx2 cells until the data sits in the
middle of the window, which took two or three cells in every run.

The trunk rule asked for double width and spacing on M6 and M7. The
router drew it at the least width and without the spacing:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths lacks theirs.

The width table of both layers starts 0.032, 0.160 um, so there is no
double width. The rule now doubles the spacing alone, and only 15 to
18 um of trunk near pins is tapered.

A first sign-off run was stopped after 7 minutes, because a new netlist
arrived under it, but it had already found two faults of the layout:

.. code-block:: text

   fail hold/scan_shift/FF: -0.008676 ns (at least 0), rx1_data[11] to u_capture1.pin_data[11]$_DFF_P_/D; 34 of 34701 endpoints miss
   fail macros: 1 of 3000 macro inputs differ from the synthesised netlist: u_rx_path.u_reassembly.u_bank_row.g_group[2].g_bank[0].g_present.u_sram.u_macro/clk

The receive lane inputs have no minimum delay in scan shift, and the flow
repaired hold with the functional constraints only. The routed repair stage now
runs a round in each sign-off mode. The SRAM clock pin had been hung on
the nearest register leaf, which there was a clock gate's output. Only
leaves reached through buffers and an even number of inverters now
qualify.

Second run and its sign-off
---------------------------

The whole sign-off on the second layout failed four checks:

.. code-block:: text

   fail registers: 119 of 16389 registers' next states differ from the RTL: u_capture0.u_fifo.u_read_pointer_sync.stage1[0], ...
   fail slew/func/TT: 69.791 ps (at most 60), u_tx_path.u_bank_row.g_group[4].bank_data[3][17]$_DFF_P_/CLK; 37 of 15833 pins over
   fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   error run: runs/signoff.csv has no row for kamet_ntl: run once with --record, and commit it

The RTL of the receive capture and lane merge changed after this netlist
was synthesized, so ``rtl`` compared an old layout with new RTL. The
mutants belong to the testbench. The clock slew came from the SRAM clock
pins, each of which loads a leaf as much as 40 flops do. The 37 pins are
the flops of one such leaf.

Fixes in the third to fifth runs
--------------------------------

- Each SRAM clock pin hangs one level above its leaf, through a copy of
  the leaf buffer placed beside the pin. The slowest clock edge at the
  typical corner is now 28.9 ps, at an SRAM pin.
- The routed repair padded only the receive bits that missed hold in scan shift, so
  lane 0 spread by 61.9 ps against the limit of 60 ps of the project's
  own check. One BUFx2 now sits in front of every receive capture flop,
  the routed repair finds nothing to repair, and both lanes spread by 45 ps.
- With the platform's 25% track reserve on every layer, 27 gcell edges of
  the middle band ended one track over. M4 and M6, which carry the
  east-west wiring, now keep 15% and 10%. The first global route ends
  with no overflow, and the incremental routes after repair leave 1 to 5
  edges one track over, each with free tracks (``0 edges short of
  tracks``).
- The scan port buffers were made after the supplies were connected and
  stayed off VDD and VSS until the final stage. The routed checks found
  48 open supply pins, and the stitching hook now connects them.

The sixth run gave each receive bit two buffers, because one left only
2 to 8 ps of scan shift hold at the fast corner at sign-off. Its whole
sign-off run failed only the testbench's mutants and a coverage exclusion
that the sign-off configuration has since dropped.

New RTL and the last runs
-------------------------

The RTL of commit a029aba moved the placement, and the sixth run's flow
then failed two of the project's own checks:

.. code-block:: text

   clock_insertion: FAIL clk_core skews 60.2 ps, above 60 ps
   rx_spread: FAIL lane 0 spreads 60.6 ps, above 60 ps

The late end of the skew was an SRAM clock pin at 248 ps. Its buffer sat
beside the pin, but its parent, chosen as the parent of the leaf whose
flops lay nearest, was 39 um away, and repair had cut the buffer down to
a BUFx4. The parent is now the one whose own buffer lies nearest the pin,
and the SRAM buffers are kept from repair. Evening out the receive bits
with up to two more buffers each made the spread worse (60.5 and 62.7 ps),
since the early and late delays of a longer chain part further than the
bits were evened. Each bit now has one buffer, as in the fifth run.

The tenth run's whole sign-off passed every check but the testbench's
mutants (83.3% against 85%), which the testbench has since raised. The
last column is ``make signoff`` from a clean build folder at commit
c331f0c, which rebuilt the same flow and passed every check, the
project's own included (``runs/signoff_excerpt.txt``). The rebuild's
placement and routes came out slightly different from the tenth run's.

The figures are sign-off's, but for the spreads, skews and insertion,
which are the project's own checks at the slow corner with OCV.

==========================================  ============  ============  ============  ============  ============
Routed, extracted                           Second run    Fifth run     Sixth run     Tenth run     make signoff
==========================================  ============  ============  ============  ============  ============
Setup slack, func SS / TT / FF (ps)         26.1 / 31.1   18.5 / 21.2   21.8 / 23.4   10.6 / 16.8   18.1 / 20.8
                                            / 31.6        / 22.7        / 24.3        / 20.0        / 21.6
Hold slack, func SS / TT / FF (ps)          14.3 / 22.6   36.9 / 23.8   36.6 / 22.1   34.4 / 23.5   23.6 / 18.1
                                            / 12.4        / 12.7        / 11.1        / 12.6        / 7.2
Hold slack, scan shift SS / TT / FF (ps)    27.5 / 12.0   27.5 / 11.2   36.6 / 22.1   25.8 / 10.7   26.8 / 11.9
                                            / 2.9         / 2.3         / 11.1        / 0.8         / 1.9
Total negative slack, every mode, corner    0             0             0             0             0
Slowest clock edge at a register, TT        69.8 ps       25.3 ps       24.9 ps       28.4 ps       30.1 ps
clk_core insertion / skew (ps)              not measured  225.9 / 53.6  226.2 / 53.9  241.4 / 52.3  236.7 / 59.0
Receive lane spread, lane 0 / 1 (ps)        not measured  45.0 / 44.6   50.5 / 53.2   57.0 / 45.4   51.5 / 44.7
Transmit lane skew, lane 0 / 1 (ps)         not measured  26.9 / 28.9   25.2 / 27.6   31.7 / 36.2   42.3 / 31.0
Gcell edges over the reserve, last route    27            5             1             0             1
Router and DRC markers                      0             0             0             0             0
Placed cells, fill and taps aside           63,668        61,740        62,645        62,478        61,553
Cell area, fill and taps aside (um2)        10,438        10,354        10,417        10,398        10,306
==========================================  ============  ============  ============  ============  ============

Not checked
-----------

Two margins are thin. Scan shift hold at the fast corner is 0.8 to
1.9 ps, at the receive capture flops, and lane 0 spreads by 51.5 to
57.0 ps against 60 ps. The core skew of the rebuild, 59.0 ps, is as near
its limit of 60 ps. A
second buffer on every bit gave 11 ps of hold but spread the lanes by up
to 60.6 ps, so the two bounds leave little room between them for one
kind of padding cell.

Global routing ended with no edge over its reserve in the tenth run, but
the same settings left one to five edges one track over in other runs,
the rebuild included,
at the top of the pin channel west of the centre (x = 197 um), where the
east-west wiring passes over the north SRAM row. The router's fill
estimate calls 3.9% of the die fuller than detailed routing can take
there, yet the detailed route closed without markers in every run, and
the sign-off DRC ran on 130 of the die's 650 windows. The forwarded clock
delay and the receive padding are sized at the slow corner and were
checked at the others only by sign-off.
