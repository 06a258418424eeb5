Release 1.1
===========

Release 1.1 of Kamet-NTL is commit 4466b6b: release 1.0 with the layout
ECO 1 (``runs/eco1.rst``). This record describes its release run: the
rebuild of that commit from nothing, the sign-off of both releases, the
hand-off views of release 1.1 and its release bars.

How it was run
--------------

A clean clone of the repository was checked out at 4466b6b in a folder
of its own, with ``build/`` a link to an empty folder, so that every
result was rebuilt from committed files. The thread count was the
Makefile's pinned 8. Three commands ran one after the other on
2026-12-23 (UTC):

================================================================  ========  ========  ==============================
command                                                           started   minutes   verdict
================================================================  ========  ========  ==============================
``make signoff``                                                  02:27:41  29.1      release 1.0 SIGNOFF OPEN (27
                                                                                      passed, open on its listed
                                                                                      misses); release 1.1 SIGNOFF
                                                                                      PASS, 30 passed; every own
                                                                                      check passed on both
``make handoff``                                                  02:56:45  1.3       every view of release 1.1
                                                                                      written and read back,
                                                                                      "hand-off views pass"
``signoff run signoff/kamet_ntl_eco1.toml --release``             02:58:05  13.3      SIGNOFF PASS, 30 passed,
                                                                                      4 not applicable
================================================================  ========  ========  ==============================

The release bars ran with ``--out build/signoff/release``, so that they
kept the sign-off run's reports. The sign-off command was version 1.6d.
The record check compared the figures with the 16 rows of
``kamet_ntl_eco1`` in ``runs/signoff.csv``, which the sign-off at
d40314a wrote (18 of 18 items passed).

Sign-off excerpt
----------------

``make signoff``::

    SIGNOFF OPEN kamet_ntl (not signed off): 27 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamet_ntl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/kamet_ntl_eco1.toml --release`` on the same build
folder::

    PASS  frozen       7 of 7 items passed, 245 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 622 s
            note: survivor 1 (all): kamet_rx_write_buffer.sv:83: 'entry_cport[i] == 5'(k)' inverted, in the logic of u_rx_path.u_reassembly.u_write_buffer.entry_disconnect
            note: survivor 4 (all): kamet_utp_egress.sv:186: bit 2 of a constant inverted in 'state == EGRESS_RETURN', in the logic of u_rx_path.u_utp_egress.rx_busy
            note: survivor 22 (all): kamet_tx_launch.sv:53: 'write_free >= 4'd4' inverted in 'end else if (launch_write) begin', in the logic of u_lane_transmit.u_launch0.room_two
            note: survivor 30 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_rx_path.u_reassembly.u_write_buffer.entry_commit
    PASS  drc          3 of 3 items passed, 746 s
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamet_ntl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release the mutant bar counts the design's own bench alone, which
catches 26 of 30, as at release 1.0. With the second bench, the
sign-off run catches all 30 and 20 of 20 in control logic.

Comparison
----------

The release run's figures of both releases equal those of the sign-off
at d40314a (``runs/eco1.rst``), and its final DEF of release 1.1 equals
that run's byte for byte. Its final DEF of release 1.0 equals that of
release 1.0's own release run byte for byte. The hand-off views of
release 1.1 gave the figures in the integration notes: every figure of
release 1.0 again, but for the clock insertion and skew and the hk_clk
clock-to-output at SS, which moved by up to 0.3 ps.

What was not run
----------------

- The release bars of release 1.0 were not run again: its release run
  is ``runs/release_1_0.rst``, and its sign-off is now open on the
  lost-symbol misses.
- The sign-off DRC deck runs on 130 of the die's 650 windows in each
  run. After the release run, four more draws ran on the release build
  (``signoff run signoff/kamet_ntl_eco1.toml --only drc --seed N`` for
  N = 2 to 5), and each passed 3 of 3 items. The draws may overlap, so
  part of the die may still be unchecked by the deck.
- ``make model`` was not part of the release run. Its last full run,
  with the lost-symbol runs, is in ``models/README.rst``.
