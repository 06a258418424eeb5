Spare cells and the metal-only ECO rehearsal (release 2.2)
==========================================================

Release 2.2 is release 2.1's function, clock (769 ps), outline, pins and
pin order with spare cells in its base layers (architecture, Release
2.2: spare cells for metal-only ECOs). It is built from the RTL with
``GRADE=1300_spare`` under ``build/grade1300_spare`` and signed off on
``signoff/kamet_ntl_1300_spare.toml``, which includes the locked limits of
release 2.1 unchanged. This record gives the build with the spares, the
rehearsal of the metal-only ECO stage on a test change, and what failed
or went unchecked. Every run here used the pinned 8 threads.

Build with the spares
---------------------

The sign-off build is ``make GRADE=1300_spare place``, ``finish``,
``place-check``, ``route-check``, the whole sign-off run, ``own-checks``
and ``EQUIV_STAGE=6_final equivalence`` with the flow files of f99cafc.
Its synthesized netlist is byte-equal to release 2.1's, since the spares
are added only in the layout.

The spare hook placed its 39 islands in 1.2 s after global placement.
At that placement, measured on 5 um bins, a function cell of the middle
band or the centre lay at most 25.5 um from an island. Without the 6
islands that cover the farthest cells, 28 by density alone plus the 6 by
density gave 42.6 um, and weighing the bins by their cell count rather
than its square root gave 35.6 um with the channel cells pulling the
islands to the band's edges. Those trials ran on release 2.1's placed
database.

The spare check on the final database:

::

    FIGURE function_cells 6_final: 63293 cells, 10425.3 um2
    FIGURE spare_cells 6_final: 624 cells, 75.6 um2, in 39 islands
    FIGURE spare_share 6_final: 0.98% of 63917 placed cells (spares and function cells), 0.72% of their area
    FIGURE spare_reach 6_final middle band and centre: 35.8 um at most, rebuffer11103 at (393.80, 76.55) um
    FIGURE spare_reach 6_final pin channels: 73.7 um at most, rebuffer2910 at (388.50, 119.75) um
    FIGURE spare_reach 6_final fence_u_reg_port, to its own island: 17.7 um at most, u_reg_port._0446_ at (6.99, 76.28) um
    spare_cells: PASS, every island complete, in its place, locked and tied

The reach in the band is 35.8 um, over the plan's aim of 30 um. The
farthest cells are repair buffers that legalization put on the band's
edges after the hook had measured the bins' centres. The fence islands
reach 17.7 to 23.6 um.

===================================  ======================  ======================
figure                               release 2.2             release 2.1
===================================  ======================  ======================
sign-off                             PASS, 29 passed         PASS
setup, func                          20.1 ps (TT)            24.7 ps (TT)
setup, scan_shift                    264.0 ps                331.3 ps
hold                                 14.0 ps (FF)            8.9 ps (FF)
clk_core insertion / skew            243.4 / 45.3 ps         256.8 / 49.1 ps
receive spread, lane 0 / 1           31.7 / 22.9 ps          31.0 / 22.7 ps
transmit skew, lane 0 / 1            37.6 / 32.3 ps          30.1 / 31.0 ps
IR drop, worse rail                  1.20%                   1.36%
power at the workload                122.4 mW (34.0 without  122.3 mW (33.9 without
                                     the IR allowance)       the IR allowance)
spare cells' power                   0.09 mW                 \-
SLVT share                           7.1% (7.2% without      6.9%
                                     the spares)
placed cells                         63,293 + 624 spares     62,531
utilization, final                   67.5% (67.3% without    67.3%
                                     the spares)
gcell edges over the reserve         0                       0
DRC, router and deck                 0                       0
frozen against the release before    ports, pins, pin        ports, pins, pin
                                     order, outline: 0       order, outline: 0
                                     changes (2.1)           changes (2.0)
equivalence of the final netlist     proved (18 s)           proved
===================================  ======================  ======================

The first sign-off run failed only on its record, since
``runs/signoff.csv`` had no row for the new configuration, and the same
run with ``--record`` wrote its 16 figures and ended SIGNOFF PASS with 29
passed (``runs/signoff_excerpt_1300_spare.txt``). The function's cells
grew by 762 over release 2.1, most of them hold and repair buffers of a
placement that the locked islands changed.

The earlier releases rebuild unchanged: a clean clone of 256b006 built
releases 1.0, 1.1, 2.0 and 2.1 with final DEFs byte-equal to those of
release 2.1's release run (``make finish``, ``eco1-build``,
``GRADE=1300 finish`` and ``GRADE=1300_lp finish``, 2.6, 0.9, 2.8 and
3.2 minutes).

Rehearsal of the metal-only ECO
-------------------------------

The test change (``eco/rehearsal_rtl.patch``) counts dropped receive
segments from 0 to 3 in STATUS bits 9:8, cleared by a STATUS write with
bit 8 or 9 set. It has two flops in clk_core, its next-state logic and a
change of two read data bits, and it never ships. ``make
rehearsal-build`` ran it on release 2.2's final database in 1.8 minutes:
the copy of the sources, their synthesis, the patch, the ECO stage and
its final stage.

The patch (``make eco-patch``, 19 s) compares 19,370 points by random
simulation of both netlists: 2 read data registers change, and 2
registers are new. Cut at the first nets that both netlists share, the
read data bits need 31 and 11 patched cells, because synthesis built
their select trees anew, and the patch maps onto 102 spare gates. The
search for the smallest rewiring moves one pin inside each routed cone
(``_74279_/C1`` for bit 8 and ``rebuffer4894/A`` for bit 9) and needs 3
and 2 patched cells, so the whole patch maps onto 20 spare gates and 2
spare flops, with 19 cut nets and 2 routed cells left dead. The
routed netlist with the patch applied matched the patched netlist at
every point on 4,096 fresh patterns.

The ECO stage gave each cone its islands:

::

    cone of u_config.drop_count[0]$_SDFFE_PP0P_ at (176.1, 62.5) um: nor2 4 inv 3 aoi22 1 nand2 4 from spare_14, 6.9 um away and spare_13, 18.7 um away
    cone of _74279_/C1 at (212.7, 66.3) um: aoi22 1 inv 1 oai22 1 nor2 1 from spare_16, 6.4 um away
    cone of rebuffer4894/A at (145.7, 64.4) um: oai22 1 inv 2 nand2 1 from spare_11, 13.2 um away

===========  ====  =============================================
kind         used  wire on the spare's nets, um (each spare)
===========  ====  =============================================
flop         2     77.5, 131.7
inv          6     1.6, 15.6, 57.7, 66.2, 89.7, 95.7
nand2        5     53.7, 92.1, 104.8, 165.8, 189.2
nor2         5     18.1, 25.6, 27.2, 61.1, 156.2
aoi22        2     74.5, 214.8
oai22        2     73.9, 150.0
buf          2     25.6, 25.7 (setup repair)
===========  ====  =============================================

The wire figure sums every net on the spare's pins, so a spare that
joins a long existing net counts that net's whole length.

In the first trials the cones took spares nearest first, gate by gate,
and the new registers' logic ran between three islands: the flow's
timing of the routed change gave -45.3 ps of setup at the first counter
flop. Keeping the new registers and the cone that they share together
gave -30.3 ps, giving a register's island to the cells nearest it gave
-13.9 ps, and placing the counter beside its latest inputs gave -9.8
ps. The late input is the STATUS write strobe, which leaves the
configuration's AND gate at 620 ps and then passes six spare gates of
the patch. The setup repair then tried five spare buffers and kept two,
which took the flow's figure to -2.6 ps, and no input swap helped.

Rehearsal sign-off on ``signoff/kamet_ntl_1300_spare_rehearsal.toml``:

===============================  ====================================================
check                            result
===============================  ====================================================
frozen                           PASS: base layers, clock tree, ports, pins, pin order
                                 and outline unchanged; cells added, removed, moved
                                 and resized 0; 55 nets rerouted
layout comparison                0 cells changed, 50 nets connected anew, 55 rerouted,
                                 wires changed on M1 to M7 (``make rehearsal-changes``)
equiv, rtl, structure            PASS (the ECO's netlist against the patched netlist
                                 and the patched RTL)
routing, DRC, LVS                PASS
setup, func, SS                  FAIL: -5.9 ps at ``spare_14_flop_2/D`` from
                                 ``u_config.active_status``, 2 endpoints
hold, FF                         14.0 ps
bench, gatesim, coverage,        FAIL: the copy's testbench has no test patch yet,
mutants, goals                   so its model reads STATUS bits 9:8 as 0 and every
                                 run that reads STATUS fails ("STATUS read 30c,
                                 must have 04")
===============================  ====================================================

The bench failures show that the locked bench sees the change. The
project's own proof of the ECO's netlist against the patched RTL first
ended without an answer after 238 s, because with the patched RTL's
synthesis stages as its only hints it found no relation between the
new registers, which keep their spare names, and the RTL's; with a
reset named as well its search ran out of its budget at 1,440 s. With
release 2.2's stages as a second hint it proved the netlist equal in 58
s (``make rehearsal-equivalence``). The sign-off's equivalence checks,
which pair renamed registers, passed on the first run.

The project's checks on the rehearsal's database all pass (``make
rehearsal-own-checks``): the chain trace and the scan shift simulation
through all 12 chains, the four-state reset run on the patched RTL and
the ECO's netlist, clk_core insertion 243.5 ps and skew 45.2 ps, and the
spare check, which finds 25 of the 624 spares in use (the 24 above and
the low tie of the island nearest the dead gates).

Not run or not met
------------------

- The rehearsal's setup miss of 5.9 ps. The patch is mapped for area
  and knows nothing of its inputs' arrival, and the counter's six gate
  levels behind the late write strobe cross between two islands once.
  A mapping that takes the cut nets' arrival times is the next fix.
- The rehearsal leaves no flop dead, so the stage's treatment of a dead
  flop (its data input tied, its clock, scan enable and chain kept) is
  not exercised.
- Hold repair with spare hold buffers did not run, because the change
  met hold (14.0 ps at FF).
- The reach of 35.8 um in the middle band against the aim of 30 um.
