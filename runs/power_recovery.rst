Power recovery of release 2.0 (release 2.1)
===========================================

Release 2.1 is release 2.0's function, clock (769 ps), outline, pins and
pin order with one clock gate for each SRAM (architecture, Release 2.1:
power recovery of release 2.0). It is built from the RTL with
``GRADE=1300_lp`` under ``build/grade1300_lp`` and signed off on
``signoff/kamet_ntl_1300_lp.toml``, whose limits are the 1.30 GHz
grade's with a goal of 150 mW at the workload. This record gives the
first measure, each attempt with its figures and the final breakdown
beside release 2.0's. Every run here used the pinned 8 threads.

First measure: release 2.0 by part
----------------------------------

The measure comes from a sign-off run of release 2.0 rebuilt from main
(``make signoff-2.0`` at 16fc35e, with the SRAM clock gate parameter of
637aab1 already in the RTL at its default). Its synthesized netlist is
byte-equal to the one from the RTL before the parameter, and the run gave
release 2.0's recorded figures (SIGNOFF PASS, 30 passed, 261.74 mW,
setup 28.1 ps, hold 9.1 ps). ``make GRADE=1300 power-parts`` reads its
per-instance power report (``power/instances.tsv``) and its activity,
and the parts add up to the sign-off's 261.74 mW:

======================================  ========
part                                    mW
======================================  ========
IR allowance, 40 x 2.21 mW              88.40
SRAM clock pins (SRAM internal power)   139.93
SRAM leakage                            5.16
SRAM pin nets                           0.01
clock tree (tree buffers and gates)     10.18
registers                               14.94
combinational logic                     2.46
cell leakage                            0.67
total                                   261.74
total without the IR allowance          173.34
======================================  ========

The script counts the tree builder's buffers, the flow's own clock
buffers and every clock gate as the clock tree, and every flip-flop as a
register; the sign-off's own split gives 10.41 mW of clock and 15.01 mW
of sequential power. Leakage is no lever (design review, P2): 5.16 of
the 5.83 mW are the SRAMs' own. The registers by unit are led by the
transmit ingress (4.22 mW), the two bank rows (2.82 and 2.73 mW), the
reassembly (0.91 mW), the egress (0.90 mW) and the credit unit (0.73
mW).

Register groups that load in every cycle without need, by their power
and by their data pin's changes per clock edge in the workload (the
script's table; "enable" is the share of the group's registers that
synthesis built with a load enable):

===============================================  =====  ======  ==========  ======
group                                            flops  mW      data/clock  enable
===============================================  =====  ======  ==========  ======
transmit queue message ends (``end_address``)    1280   1.570   0.0000      100%
reassembly bank read data (``bank_data``)        1280   1.479   0.0022      0%
transmit bank read data (``bank_data``)          1280   1.476   0.0024      0%
egress skid buffer (``skid_data``)               576    0.667   0.0048      100%
transmit queue end bytes (``end_bytes``)         480    0.586   0.0000      100%
reassembly group write data (``data``)           320    0.491   0.0889      0%
transmit group write data (``data``)             320    0.433   0.0472      0%
bank row group read data (``group_data``), each  320    0.38    0.009       0%
launch FIFO entries, each lane                   272    0.317   0.0061      100%
===============================================  =====  ======  ==========  ======

Lever 1: a clock gate for each SRAM
-----------------------------------

The RTL gives each SRAM a clock gate enabled by the OR of the two
ports' bank enables, the signal that drives the SRAM's chip enable, with
scan_en as its test enable (``kamet_bank_row``, parameter
``CLOCK_GATES``; top parameter ``SRAM_CLOCK_GATES``, define
``KAMET_SRAM_CLOCK_GATES``, default 0). With the chip enable low the
SRAM does nothing on an edge, so the gate changes no cycle at any port.
With the default, the synthesized netlists of releases 1.0 and 2.0 and
the ECO 1 reference are byte-equal to those of the RTL before the
change (MD5 39a0171e, d9a3733f and 85b0b1a9).

All attempts met the power goal; what changed from one to the next was
the clock tree and global routing.

Attempt 1 (build of 637aab1's RTL): each gate the wrapper's small cell,
hung directly on the tree net two levels above a register leaf at the
tree buffer nearest its SRAM, with the strong SRAM clock buffer between
gate and pin; supply stacks kept on every SRAM but the four within
40 um of the die's middle. It routed with 26.5 ps of setup and 13.6 ps
of hold (flow's routed check), and ``signoff run --only power,ir`` gave
123.41 mW and 1.49% (9.4 mV) of IR drop. SRAM clock pins fell from
139.93 to 2.57 mW. But clk_core skewed 76.6 ps against the limit of
60 ps: the SRAMs were clocked 17.2 ps after the registers' mean at SS,
since gate and buffer took 73 ps behind the tap against about 60 for
two tree buffers.

Trials between attempts 1 and 2, judged after the tree and at routing:

- The kit's fast gate at twice the smallest drive takes 49 ps with the
  buffer, against 73 ps for the small gate and 54 ps for the fast one
  at the smallest drive (same database, each swapped in, placement
  parasitics). The wrapper ``kamet_sram_clock_gate`` now holds it.
- Moving each gate among tree nets up to four levels above a leaf, to
  the tap whose arrival plus the gate's delay came nearest the
  registers' mean, left the SRAMs at -18.6 to +17.2 ps of the mean, but
  the routed build skewed 64.9 ps and 61.6 ps among the flops alone.
  The wires from the tree nets to the 40 gates had slowed the registers
  below those nets: their latest arrival was 296.2 ps with the gates
  connected and 264.3 ps with the gates taken off the same database.

Attempt 2: each gate is fed by a buffer of its own (``BUFx4f``) placed
at its tap, so that no tree net carries a long wire, and the balancing
moves the feed buffer among the tree buffers within 100 um of its SRAM,
up to five levels above a leaf. It predicts each SRAM's arrival from the
delay measured behind its current tap, corrected for the feed wire's
length by the slope over all 40 SRAMs (0.27 to 0.34 ps per um), in four
rounds (``flow/post_cts.tcl``). The registers kept their spread (254.6
to 270.3 ps after the tree, placement parasitics), and the routed build
skewed 44.1 ps (flow's check: setup 10.9 ps at a transmit lane output,
hold 14.8 ps). Global routing ended with 1 gcell edge over its reserve
at x 196.7, y 119.7 um: the top edge of the north row beside the
channel west of the innermost SRAM, where the transmit read path runs to
the centre.

Attempt 3: the same with the stacks also off the second SRAM on each
side (8 SRAMs, within 60 um). Skew 43.4 ps, setup 16.5 ps, hold 11.4
ps, and 3 gcell edges over the reserve at the same place (x 196.65 um,
y 119.7 to 121.4 um).

Final: the stacks off the three SRAMs on each side of the centre in each
row, 12 of 40, whose near side lies within 100 um of the die's middle
(``SRAM_STACK_FREE_NEAR_UM = 100``), so that the read path finds the M6
tracks over every SRAM between its group and the centre. A trial build
to global routing had no gcell edge over the reserve, and the sign-off
build below repeats it. The other 28 SRAMs keep all their stacks.

Lever 2: register groups with an existing enable
------------------------------------------------

Not applied. The goal is met by lever 1 with 27.7 mW to spare, and the
groups with an existing enable draw 1.57 (``end_address``), 0.67
(``skid_data``), 0.59 (``end_bytes``) and 2 x 0.32 mW (launch FIFO
entries), 3.4 mW in all before their share of the leaf buffers. The
largest group, the banks' read data registers (2 x 1.48 mW), has no
enable in the RTL. No gate was found worth its change of the RTL and
its timing risk for 1% of the sign-off figure.

Sign-off build
--------------

``make signoff-2.1 LP_SIGNOFF_ARGS=--record`` at 6221ef5's flow files
(the committed ones, run before the commits), from an empty
``build/grade1300_lp``, in 21.9 minutes: SIGNOFF PASS, 29 passed, not
applicable antenna, rebuilt, levels, faults and record (the first
run records the figures in ``runs/signoff.csv``). Every own check
passed, and ``make GRADE=1300_lp EQUIV_STAGE=6_final equivalence``
proved the final netlist equal to the RTL in 10 s. Excerpt:
``runs/signoff_excerpt_1300_lp.txt``.

=====================================  =====================  =====================
figure                                 release 2.1            release 2.0
=====================================  =====================  =====================
power at the workload (sign-off)       122.3 mW               261.7 mW
the same without the IR allowance      33.9 mW                173.3 mW
setup, func                            24.7 ps (TT)           28.1 ps (FF)
hold, func                             8.9 ps (FF)            9.1 ps (FF)
setup, scan_shift                      331.3 ps (SS)          243.7 ps
clk_core insertion / skew (own check)  256.8 / 49.1 ps        286.7 / 54.6 ps
receive spread, lane 0 / lane 1        31.0 / 22.7 ps         33.9 / 21.7 ps
transmit skew, lane 0 / lane 1         30.1 / 31.0 ps         31.3 / 29.2 ps
insertion of the other clocks          113.1 ps at most       103.0 ps at most
SLVT share of cells                    6.9%                   8.5%
placed cells                           62,531                 62,955
cell area                              10,427 um2             10,383 um2
utilization: netlist / final layout    63.10% / 67.3%         63.08% / 67.3%
static IR drop, VDD / VSS              1.31% (8.25 mV) /      2.54% (16.0 mV) /
                                       1.36% (8.57 mV)        2.06% (12.9 mV)
leakage                                5.75 mW                5.83 mW
gcell edges over the reserve           0                      0
DRC, router markers                    0, 0                   0, 0
coverage, lines / branches             99.8% / 99.8%          99.8% / 99.8%
mutants, all / control                 30 of 30 / 20 of 20    30 of 30 / 20 of 20
frozen ports, pins, pin order,         0 changes against      0 changes against
outline                                release 2.0            release 1.1
=====================================  =====================  =====================

Power by part (``make GRADE=1300_lp power-parts``, adding up to the
sign-off's 122.29 mW):

======================================  ===========  ===========
part                                    2.1 (mW)     2.0 (mW)
======================================  ===========  ===========
IR allowance, 40 x 2.21 mW              88.40        88.40
SRAM clock pins                         2.57         139.93
SRAM leakage                            5.16         5.16
SRAM pin nets                           0.01         0.01
clock tree, with the SRAM clock gates   7.72         10.18
registers                               14.89        14.94
combinational logic                     2.95         2.46
cell leakage                            0.59         0.67
total                                   122.29       261.74
total without the IR allowance          33.89        173.34
======================================  ===========  ===========

The SRAMs are accessed in about 1.8% of their cycles at the workload, so
their clock pins draw 2.57 mW, against the plan's bound of 14 mW for four
SRAMs in every cycle. The clock tree falls by 2.5 mW, since the 40 SRAM
clock buffers now switch only behind an open gate. The workload power
without the allowance, 33.9 mW, is what the chip's power budget needs;
the sign-off figure keeps the allowance, which counts every SRAM as
active for IR.

The IR drop falls from 2.54% to 1.36% on the worse rail: 28 SRAMs keep
all their stacks, and the cells draw less. It is near release 1.x's
1.30%, which kept the stacks on all 40.

The SRAM clock stage (``make GRADE=1300_lp sram-gate-stage``, each
corner in a session of its own, 5% OCV, extracted parasitics):

=====================================  ======================  ======================
figure                                 SS                      FF
=====================================  ======================  ======================
slew at the SRAM clock pins            22.5 to 24.0 ps         13.5 to 15.1 ps
SRAM clock arrival                     231.2 to 252.0 ps,      151.6 to 166.4 ps,
                                       mean 245.2              mean 159.6
register clock arrival                 230.7 to 256.8 ps,      149.4 to 167.2 ps,
                                       mean 246.2              mean 157.8
SRAM mean against the registers'       -1.1 ps                 +1.8 ps
setup / hold at the SRAM inputs        84.0 / 97.1 ps          407.4 / 15.3 ps
gate enable setup / hold               124.0 / 144.9 ps        432.1 / 69.0 ps
=====================================  ======================  ======================

The worst paths by class at the end (``make GRADE=1300_lp
CLASS_STAGE=6_final path-classes``, SS with the tree and extracted
parasitics, no failing endpoint in any class):

================================  ==========
class                             worst (ps)
================================  ==========
transmit lane outputs             22.5
ingress                           32.9
UTP ports                         36.1
credit unit                       39.1
configuration                     53.8
reassembly write fan-out          60.1
header decode                     65.7
SRAM read and bank select         80.5
grant loop                        89.4
SRAM clock gate enables           124.0
receive lane                      146.6
================================  ==========

Not met, and not checked
------------------------

- The SRAM has a typical-only timing and power view. Its clock pin
  energy (1.345 pJ an edge whatever ce_in is) is what lever 1 removes,
  so the saving rests on that view, as every SRAM figure does.
- The balancing's prediction is not exact: in the sign-off build the
  SRAMs end -9.0 to +7.3 ps from the registers' mean after the tree, and
  -15.0 to +5.8 ps at SS once routed. In attempt 2's build, four SRAMs
  at the east end had no tree buffer within 60 um and took feed wires of
  70 to 90 um.
- The workload is one run (``+test=workload +seed=1``), as for every
  release; a workload with more SRAM accesses draws more, up to the
  plan's bound of about 14 mW for the SRAM clock pins.
- The path class script prints five STA-2200 messages. The lookup of a
  path's start or end clock prints one where it finds none; the lookup
  is in a ``catch``, and such a path is classed by its names.
- Attempts 2 and 3 and the trials were single builds each, judged at
  routing; the removal of stacks was not tried on the north row alone.
