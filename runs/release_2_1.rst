Release 2.1
===========

Release 2.1 of Kamet-NTL is commit 6221ef5: the power recovery of
release 2.0, built anew from the same sources at 769 ps with a clock
gate for each SRAM (``runs/power_recovery.rst``). This record describes
its release run: the rebuild of that commit from nothing, the sign-off
of releases 1.0, 1.1, 2.0 and 2.1, the hand-off views of release 2.1 and
its release bars.

How it was run
--------------

A clean clone of the repository was checked out at 6221ef5 in a folder
of its own, with ``build/`` a link to an empty folder, so that every
result was rebuilt from committed files. The thread count was the
Makefile's pinned 8. The commands ran one after the other on 2026-12-23
(UTC). A CI rehearsal ran in another clone during the first two, so
their times are longer than on an idle machine; it ended "9 passed, 0
failed" in 28.1 minutes.

The clone lay outside the folder that holds the specification's locked
files, so the sign-off's ``lock`` check had nothing to compare in the
first four commands and ended not applicable there. The release bars
ran in a second clean clone of 6221ef5 beside those files, on the same
build folder, where ``lock`` passed.

========================================================  ========  ========  ==============================
command                                                   started   minutes   verdict
========================================================  ========  ========  ==============================
``make signoff``                                          17:06:23  34.5      release 1.0 SIGNOFF OPEN (26
                                                                              passed, open on its listed
                                                                              misses); release 1.1 SIGNOFF
                                                                              PASS, 29 passed; every own
                                                                              check passed on both
``make signoff-2.0``                                      17:40:55  22.9      release 2.0 SIGNOFF PASS, 29
                                                                              passed; every own check
                                                                              passed
``make signoff-2.1``                                      18:03:52  24.7      release 2.1 SIGNOFF PASS, 29
                                                                              passed; every own check and
                                                                              the final netlist's
                                                                              equivalence passed
``make handoff``                                          18:28:37  2.0       every view of release 2.1
                                                                              written and read back,
                                                                              "hand-off views pass"
``signoff run signoff/kamet_ntl_1300_lp.toml --release``  18:30:48  16.0      SIGNOFF PASS, 30 passed,
                                                                              4 not applicable
========================================================  ========  ========  ==============================

In the first four commands the sign-off runs list ``lock`` as not
applicable, for the reason above. The record check compared each
release's figures with its rows in ``runs/signoff.csv`` (18 of 18 items
passed for each of the four).

Sign-off excerpt
----------------

``make signoff``, ``make signoff-2.0`` and ``make signoff-2.1``::

    SIGNOFF OPEN kamet_ntl (not signed off): 26 passed; open: coverage, mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_1300: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed
    PASS  power        7 of 7 items passed, 652 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run signoff/kamet_ntl_1300_lp.toml --release`` in the second
clone, with ``--out build/signoff/release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  power        7 of 7 items passed, 853 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the mutant bar counts the design's own bench alone,
which catches 26 of 30, the same four survivors as at release 2.0
(in the write buffer's disconnect match, the egress state compare, the
launch FIFO's room and the write buffer's commit address). With the
second bench and the grade bench, the sign-off run catches all 30 and
20 of 20 in control logic.

Comparison
----------

The final DEFs of releases 1.0 and 1.1 equal byte for byte those that
16fc35e's files, before any change of this work, gave at its start (MD5
0bf3dd53 and 9a4b2211). Release 2.0's equals that of the build that
gave the first measure of ``runs/power_recovery.rst`` (MD5 7ea292db),
whose sign-off figures were release 2.0's recorded ones. The record
check also finds each release's recorded figures, so all three rebuild
from main unchanged.
The final DEF of release 2.1 equals that of its sign-off build
(``runs/power_recovery.rst``, MD5 8036eb4b), and its sign-off and own
checks gave that build's figures: 122.3 mW at the workload (33.9 mW
without the IR allowance), setup 24.7 ps, hold 8.9 ps, clk_core
insertion 256.8 ps and skew 49.1 ps, receive spread 31.0 and 22.7 ps,
transmit skew 30.1 and 31.0 ps, SLVT 6.9%. The hand-off views gave the
figures in the integration notes.

What was not run
----------------

- The release bars of releases 1.0, 1.1 and 2.0 were not run again:
  their release runs are ``runs/release_1_0.rst``,
  ``runs/release_1_1.rst`` and ``runs/release_2_0.rst``.
- The protocol models (``make model``) were not run again; the RTL
  outside the bank rows is release 2.0's.

Figures against the targets
---------------------------

Until release 2.2 took its place, the README gave release 2.1's figures
from this release run against the targets of its specification. Slow
corner with 5% OCV unless stated:

=================================  ======================  ======================
target                             limit                   release 2.1
=================================  ======================  ======================
sign-off                           SIGNOFF PASS            PASS
clk_core period                    769 ps                  769 ps
setup, func                        0 ps or more            24.7 ps (TT)
setup, scan_shift                  0 ps or more            331.3 ps
hold, func / scan_shift            0 ps or more, SS to FF  8.9 ps (FF)
receive spread, lane 0 / lane 1    60 ps                   31.0 / 22.7 ps
transmit skew at the pins          70 ps                   30.1 / 31.0 ps
insertion, every clock             380 ps                  256.8 ps (clk_core,
                                                           SRAM pins counted),
                                                           113.1 ps at most
                                                           elsewhere
clk_core skew                      60 ps                   49.1 ps
SLVT share of cells                32%                     6.9%
static IR drop, worse rail         3% per rail             1.36%
utilization, final layout          none                    67.3%
die width / height                 493.34 to 493.35 /      493.344 / 122.04 um
                                   122.03 to 122.05 um
ports, pins, pin order, outline    the release before's    unchanged against 2.0
                                                           (frozen)
gcell edges over the reserve       none                    0
segment_cycles                     34 cycles               32
tx_lane_busy_pct                   95%                     100
credit_return_cycles               8 cycles                7
coverage, lines / branches         90%                     99.8% / 99.8%
mutants, all / control             85% / 70%               30 of 30 / 20 of 20
placed cells (fill, taps aside)    about 62,000 planned    62,531
power at the workload, sign-off    150 mW                  122.3 mW
figure with the IR allowance
power without the IR allowance     none                    33.9 mW
=================================  ======================  ======================

Release 2.1 stays signed off, and release 2.2 takes its place in new
chips with the same function, clock, outline, pins and pin order.
