Release 1.0
===========

Release 1.0 of Kamet-NTL is commit 4c6e83a. This record describes the
release run: the rebuild of that commit from nothing, its sign-off, the
hand-off views and the release bars.

How it was run
--------------

A clean clone of the repository was checked out at 4c6e83a in a folder
of its own, with ``build/`` a link to an empty folder, so that every
result was rebuilt from committed files. The thread count was the
Makefile's pinned 8. Three commands ran one after the other on
2026-12-22 (UTC):

==========================================================  =============  ========  ===========================
command                                                     started        minutes   verdict
==========================================================  =============  ========  ===========================
``make signoff SIGNOFF_ARGS=--record``                      21:32:51       19.9      SIGNOFF PASS, 28 passed,
                                                                                     6 not applicable; every own
                                                                                     check passed
``make handoff``                                            21:52:45       1.5       every view written and read
                                                                                     back, "hand-off views pass"
``signoff run signoff/kamet_ntl.toml --release``            21:54:14       13.1      SIGNOFF PASS, 29 passed,
                                                                                     5 not applicable
==========================================================  =============  ========  ===========================

The release bars ran with ``--out build/signoff/release``, so that
they kept the sign-off run's reports. The sign-off command was version
1.6d in all runs. ``--record`` rewrote
``runs/signoff.csv`` with the same 16 values that the file already held,
so the committed file is that run's, and the release bars' record check
compared the release run's figures with it (18 of 18 items passed).

Sign-off excerpt
----------------

``make signoff`` (the six "not applicable" checks are frozen, antenna,
rebuilt, levels, faults and record; levels because no macro is a
hardened block, faults because no fault is listed, record because
``--record`` writes the file instead of comparing it)::

    SIGNOFF PASS kamet_ntl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: rx-spread
        FIGURE rx_spread lane 0: 39.4 ps with OCV, 23.5 ps with late delays alone
        FIGURE rx_spread lane 1: 24.3 ps with OCV, 9.1 ps with late delays alone
    own-checks: tx-skew
        FIGURE tx_skew lane 0: 43.2 ps (data changes -32.7 to 43.2 ps from the clock)
        FIGURE tx_skew lane 1: 44.8 ps (data changes -44.8 to 41.9 ps from the clock)
    own-checks: clock-insertion
        FIGURE clock_insertion clk_core: insertion 286.0 ps, skew 51.4 ps
        FIGURE clock_insertion rx_fclk0: insertion 111.0 ps, skew 72.8 ps
        FIGURE clock_insertion rx_fclk1: insertion 104.5 ps, skew 68.6 ps
        FIGURE clock_insertion tx_clk: insertion 69.5 ps, skew 6.7 ps
        FIGURE clock_insertion hk_clk: insertion 62.5 ps, skew 5.7 ps
    own-checks: cell-share
        cell_share: PASS, SLVT 0.9% of cells, within 32%      (2_1_floorplan, utilization 65.1%)
        cell_share: PASS, SLVT 8.3% of cells, within 32%      (6_final, utilization 67.7%)
    own-checks: reset-x
        reset_x: PASS, no control output unknown after reset  (both modes)
    own-checks: scan-shift
        scan_shift: PASS, all 12 chains shift

``signoff run signoff/kamet_ntl.toml --release`` on the same build
folder::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  macros       7 of 7 items passed, 111 s
    PASS  crossings    8 of 8 items passed, 121 s
    PASS  bench        19 of 19 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 153 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        36 of 36 items passed, 211 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 276 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 282 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  constrained  19 of 19 items passed, 583 s
    PASS  clocks       34 of 34 items passed, 583 s
    PASS  sdc          26 of 26 items passed, 584 s
    PASS  power        7 of 7 items passed, 599 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  drc          3 of 3 items passed, 744 s
            note: the deck ran on 130 of the die's 650 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 779 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes shown are a selection; the run printed others, on the
simulator's activity, the SRAM's power and the constraints, which the
README and the integration notes list. The mutant survivors that the
release run names are the four of ``runs/mutants.rst`` that only the
second bench kills.

Figures
-------

Slow corner with 5% OCV unless stated.

==============================  =======================================
figure                          release run
==============================  =======================================
setup, func / scan_shift        15.0 / 314.1 ps (SS)
hold, func / scan_shift         10.7 ps (SS) / 12.7 ps (FF)
clk_core insertion / skew       286.0 / 51.4 ps
receive spread, lane 0 / 1      39.4 / 24.3 ps
transmit skew, lane 0 / 1       43.2 / 44.8 ps
static IR drop, VDD             1.30% (8.2 mV)
placed cells                    66,096 (synthesis 51,619)
utilization                     65.1% at the floorplan, 67.7% final
SLVT share                      8.3%
die area                        60,208 um2
power at the workload           238.2 mW (SRAMs 212.2 mW)
wire length                     693,658 um, M2 to M7
coverage, lines / branches      99.8% / 99.8%
mutants, all / control          30 of 30 (26 by the own bench) / 20 of 20
==============================  =======================================

The hand-off views and their read-back gave the results of
``doc/integration.rst`` (clock-to-output of clk_core 499.9 ps at SS,
369.5 ps at TT and 295.3 ps at FF; of tx_clk 178.9, 129.5 and 101.8 ps;
of hk_clk 214.5, 146.8 and 108.4 ps; both SDC files read back alone; the
LEF with 358 signal pins and the VDD and VSS pins with 45 and 46 straps
on M9). ``runs/lane_reports_1_0.txt`` holds excerpts of the four lane
reports.

Where the figures differ from the closure runs
----------------------------------------------

They do not. The closure's last sign-off run at 2765554 (row
signoff_2765554 of the run table) and this run have equal flow inputs,
since the commits between them change only documents and run records.
Every stage file of the two builds was compared byte for byte:

==================================  ============  ============
file                                2765554       4c6e83a
==================================  ============  ============
synthesized netlist                 39a0171ec5c2  39a0171ec5c2
placement (3_place.odb)             14c24723b62a  14c24723b62a
clock tree (4_cts.odb)              b640469365cc  b640469365cc
routing (5_route.odb)               7336d53ad471  7336d53ad471
final database (6_final.odb)        7336d53ad471  7336d53ad471
final DEF                           0bf3dd534d7d  0bf3dd534d7d
==================================  ============  ============

Of the flow's result files only three differ: the flow's one-line copy
of the constraints, which names the checkout's path, and the two GDS
files, whose library and structure records carry the time of writing
and which have the same length. The hand-off files compared (both SDC
files, the SS and FF Liberty views, the LEF, the netlist, the strap
table and two lane reports) are equal too.

More DRC draws
--------------

The sign-off DRC deck runs on 130 of the die's 650 windows, drawn by
the run's seed. After the release run, ``signoff run
signoff/kamet_ntl.toml --only drc --seed N`` ran on the release build
for seeds 2 to 9, one after the other, each with its own output folder
(8 to 9 minutes each). All eight passed, 3 of 3 items each, with 0
violations, and 57,594 to 60,928 markers in the 13 rules that stock
blocks break too, which the check does not judge. With the default
draw of the release run that makes nine draws. They may overlap, and
which windows they covered was not counted, so part of the die may
still be unchecked by the deck.

What the release leaves open
----------------------------

Nothing is open against the sign-off command: ``signoff/pending`` has no
row, and the release bars passed. The README lists what stays open
outside the sign-off, with its figures: the 7 gcell edges over reserve
at global route, the clk_core skew margin, the SRAM's typical-only
timing view, the clock trunk's width, the DRC deck's sampled windows and
the parts of the lane protocol that no model covers.

Later rebuilds
--------------

The lost-symbol case runs of the second bench were written after this
release (``runs/lane_loss_cases.rst``). Release 1.0 fails three of them
(``loss_lane0_second``, ``cut_one_lane`` and ``cut_both_lanes``), and
``tb/pending`` lists them as its misses. Every later rebuild of release
1.0 therefore ends SIGNOFF OPEN on coverage and mutants, as in the
release runs of releases 1.1 to 2.2. Only a new release of its RTL, or
ECO 1, removes them.
