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

Spares used in the rehearsal build at 600d1dd (``make rehearsal-signoff``
in the working build, 2026-12-24):

===========  ====  =============================================
kind         used  wire on the spare's nets, um (each spare)
===========  ====  =============================================
flop         2     77.5, 131.7
inv          6     1.6, 15.6, 57.7, 65.8, 89.6, 95.1
nand2        5     53.6, 91.6, 104.8, 165.8, 189.6
nor2         5     18.1, 25.6, 27.0, 61.1, 158.4
aoi22        2     74.1, 217.0
oai22        2     73.5, 150.0
buf          3     25.5, 27.0 (setup repair), 95.8 (repair on the cut)
===========  ====  =============================================

The wire figure sums every net on the spare's pins, so a spare that
joins a long existing net counts that net's whole length.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

In the first trials (flow files of e1194d0) the cones took spares
nearest first, gate by gate, and the new registers' logic ran between
three islands: the flow's timing of the routed change gave -45.3 ps of
setup at the first counter flop. Keeping the new registers and the cone
that they share together gave -30.3 ps, giving a register's island to
the cells nearest it gave -13.9 ps, and placing the counter beside its
latest inputs gave -9.8 ps. The late input is the STATUS write strobe,
which leaves the configuration's AND gate at 609 ps in the sign-off's
timing and then passes the patch's gates. The setup repair then tried
five spare buffers and kept two, which took the flow's figure to -2.6
ps, and no input swap helped. That build's sign-off failed setup at SS
by 5.9 ps at ``spare_14_flop_2/D`` (2 endpoints); the stage's own timing
had read -1.2 ps for it.

The sign-off path showed two causes beside the gates' count: the
strobe's inverter ``_74094_`` drove 15.0 fF, a third of it the wire to
the patch's first gate, and the path entered ``spare_11_oai22_1``, on
read data bit 9, by its slower input. The stage at 600d1dd adds (the
flow's timing, in order):

- a repair on the cut: where the worst path leaves a function cell on a
  net that also feeds patch cells, a spare buffer from the island
  nearest that cell takes the patch's loads. ``spare_16_buf_1`` took
  them from ``_74094_`` (-2.1 to -0.5 ps); one on ``_42536_`` gave -38.4
  ps and was taken back;
- swaps of the equal inputs of AOI22 and OAI22 (A1 and A2, B1 and B2)
  as well as of NAND2 and NOR2: A1 and A2 of ``spare_11_oai22_1``,
  0.1 to 2.2 ps;
- a setup aim of 10 ps in the stage's own timing, since that read the
  first build's path 4.7 ps better than the sign-off did, with the three
  repairs run in passes until a pass gains nothing (2 passes);
- each cone's spares set aside when its islands are chosen, so that a
  later cone can't take them from an island that both use (not met in
  this rehearsal, whose cones have islands of their own; it broke a
  trial below).

Tried and not kept, with the sign-off's setup at SS or the flow's own
figure as given:

- A mapping of the patch that aims at the routed design's slow-corner
  arrival and required times at the cut (the layout tools' own
  extraction, each patch net loaded with 3 fF of wire). It kept the
  area mapping's depth behind the write strobe (six cells to the first
  counter flop) until its targets were divided by a delay scale of 4.5,
  and then needed 27 cells with NAND2 7 and NOR2 7 in the counter's
  cone, which no two islands hold (design review, R3), so the stage
  stopped. It was taken out again.
- Holding each path to one crossing between its cone's two islands: the
  strobe's first gate then stood in the island farther from the strobe's
  driver, and the flow's figure fell from -1.2 to -24.7 ps.
- Placing a changed point's cone halfway between the point and its late
  inputs: the cones then shared islands and the register cone's moved,
  and the flow's figure fell to -15.9 ps.

The last two were judged by the stage's own timing only. After each
buffer taken back the reroute differs, which moved the flow's figure by
up to 5 ps (-7.5 to -12.9 ps in the third trial), so single repairs
gain or lose by that much at random.

Rehearsal sign-off
~~~~~~~~~~~~~~~~~~

``make rehearsal-signoff REHEARSAL_SIGNOFF_ARGS=--record`` at 600d1dd in
the working build, 56.0 minutes with release 2.2's release run beside
it (``runs/signoff_excerpt_rehearsal.txt``):

===============================  ====================================================
check                            result
===============================  ====================================================
verdict                          SIGNOFF PASS, 29 passed (record not applicable: its
                                 16 figures were written to ``runs/signoff.csv``)
frozen                           PASS: base layers, clock tree, ports, pins, pin order
                                 and outline unchanged; cells added, removed, moved
                                 and resized 0
layout comparison                0 cells changed, 51 nets connected anew, 56 rerouted,
                                 wires changed on M1 to M7 (``make rehearsal-changes``)
equiv, rtl, structure            PASS (the ECO's netlist against the patched netlist
                                 and the patched RTL)
routing, DRC, LVS, IR            PASS
setup, func                      +1.8 ps (SS), 36 of 36 slack items
hold                             14.0 ps (FF)
bench, gatesim, coverage,        PASS with the test patch (``eco/rehearsal_test.patch``):
mutants, goals                   19 bench items, 24 gate-level items, 13 goals
power                            122.4 mW
===============================  ====================================================

The first rehearsal sign-off (e1194d0, before the test patch) failed
its bench items with "STATUS read 30c, must have 04", which shows that
the locked bench sees the change. The project's own proof of the ECO's
netlist against the patched RTL passed in 87 s (``make
rehearsal-equivalence``): with the patched RTL's synthesis stages as its
only hints it had ended without an answer (238 s, and 1,440 s with a
reset named), and with release 2.2's stages as a second hint it proves
the netlist.

The project's checks on the rehearsal's database all pass (``make
rehearsal-own-checks``): the chain trace and the scan shift simulation
through all 12 chains, the four-state reset run on the patched RTL and
the ECO's netlist, clk_core insertion 243.5 ps and skew 45.2 ps, SLVT
7.1%, and the spare check, which finds 26 of the 624 spares in use (the
25 above and the low tie of the island nearest the dead gates).

Not run or not met
------------------

- The rehearsal's setup margin is 1.8 ps at SS. The stage's own timing
  reads a patch path a few ps away from the sign-off's (4.7 ps on the
  first build, 0.4 ps on this one), and a buffer taken back leaves a
  reroute that differs by up to 5 ps, so a real change must read its
  margin in the sign-off run, not in the stage's log.
- The rehearsal leaves no flop dead, so the stage's treatment of a dead
  flop (its data input tied, its clock, scan enable and chain kept) is
  not exercised.
- Hold repair with spare hold buffers did not run, because the change
  met hold (14.0 ps at FF).
- The reach of 35.8 um in the middle band against the aim of 30 um.
