Release 2.0
===========

Release 2.0 of Kamet-NTL is commit ab87567: the 1.30 GHz grade of
release 1.1, built anew from release 1.1's sources with clk_core at
769 ps (``runs/grade_1300.rst``). This record describes its release run:
the rebuild of that commit from nothing, the sign-off of releases 1.0,
1.1 and 2.0, the hand-off views of release 2.0 and its release bars.

How it was run
--------------

A clean clone of the repository was checked out at ab87567 in a folder
of its own, with ``build/`` a link to an empty folder, so that every
result was rebuilt from committed files. The thread count was the
Makefile's pinned 8. Four commands ran one after the other on
2026-12-23 (UTC). A CI rehearsal ran in another clone at the same time,
so the times are longer than on an idle machine. That rehearsal ended
"8 passed, 0 failed" in 38.5 minutes. A later one at 2cadc07, with the
grade's flow step trimmed and the machine idle, took 22.6 minutes.

========================================================  ========  ========  ==============================
command                                                   started   minutes   verdict
========================================================  ========  ========  ==============================
``make signoff``                                          05:27:00  46.5      release 1.0 SIGNOFF OPEN (27
                                                                              passed, open on its listed
                                                                              misses); release 1.1 SIGNOFF
                                                                              PASS, 30 passed; every own
                                                                              check passed on both
``make signoff-2.0``                                      06:13:30  23.7      release 2.0 SIGNOFF PASS, 30
                                                                              passed; every own check
                                                                              passed
``make handoff``                                          06:37:12  1.8       every view of release 2.0
                                                                              written and read back,
                                                                              "hand-off views pass"
``signoff run signoff/kamet_ntl_1300.toml --release``     06:38:58  15.6      SIGNOFF PASS, 30 passed,
                                                                              4 not applicable
========================================================  ========  ========  ==============================

``make signoff-2.0`` found release 1.1's final DEF from the first
command and built the grade from its sources. The record check compared
each release's figures with its rows in ``runs/signoff.csv`` (18 of 18
items passed for each of the three).

Sign-off excerpt
----------------

``make signoff`` and ``make signoff-2.0``::

    SIGNOFF OPEN kamet_ntl (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 273 s
    PASS  frozen       4 of 4 items passed, 306 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/kamet_ntl_1300.toml --release`` on the same
build folder, with ``--out build/signoff/release``::

    PASS  frozen       4 of 4 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  ir           2 of 2 items passed, 841 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 922 s
            note: survivor 1 (all): kamet_rx_write_buffer.sv:83: 'entry_cport[i] == 5'(k)' inverted, in the logic of u_rx_path.u_reassembly.u_write_buffer.entry_disconnect
            note: survivor 4 (all): kamet_utp_egress.sv:186: bit 2 of a constant inverted in 'state == EGRESS_RETURN', in the logic of u_rx_path.u_utp_egress.rx_busy
            note: survivor 22 (all): kamet_tx_launch.sv:53: 'write_free >= 4'd4' inverted in 'end else if (launch_write) begin', in the logic of u_lane_transmit.u_launch0.room_two
            note: survivor 30 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_rx_path.u_reassembly.u_write_buffer.entry_commit
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the mutant bar counts the design's own bench alone,
which catches 26 of 30, the same four survivors as at release 1.1. With
the second bench and the grade bench, the sign-off run catches all 30
and 20 of 20 in control logic.

Comparison
----------

The final DEFs of releases 1.0 and 1.1 equal those of release 1.1's
release run byte for byte, and their own checks gave the same figures,
so both releases rebuild from main unchanged. The final DEF of release
2.0 equals that of the grade's sign-off build (``runs/grade_1300.rst``)
byte for byte, and its sign-off and own checks gave that build's
figures. The project's equivalence proof of the final netlist against
the grade's RTL (``make GRADE=1300 EQUIV_STAGE=6_final equivalence``)
passed in 10 s on that build, and CI proves the routed netlist of every
landing. The hand-off views gave the figures in the integration notes.

What was not run
----------------

- The release bars of releases 1.0 and 1.1 were not run again: their
  release runs are ``runs/release_1_0.rst`` and
  ``runs/release_1_1.rst``.
- The sign-off DRC deck runs on 130 of the die's 650 windows in each
  run, so part of the die is unchecked by the deck.
- ``make model`` was not part of the release run. Its last full run,
  with the runs at the 2.0 ratio, is in ``models/README.rst``.
