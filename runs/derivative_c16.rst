16-CPort derivative, first full pass
====================================

Release 3.0 is release 2.2's function, RTL and settings at 16 CPorts and
32 SRAM macros, in an outline, pins and pin order of its own
(architecture, Release 3.0: the 16-CPort derivative). It is the grade
``c16`` of the grade table, built with ``make GRADE=c16`` under
``build/gradec16`` and judged on ``signoff/kamet_ntl_c16.toml``, which
includes the derivative's limits unchanged. This record covers its first
synthesis, placement and three passes to GDS on 2026-12-24 and 25,
each with a whole sign-off run. Every run used the pinned 8 threads.
The third pass (flow files of 4f49a5d) is the one the figures below come
from, unless a line says otherwise. The derivative was laid out again on
the fix 1 sources; that pass, which is its present layout, is in the run
record "Fix 1".

.. image:: ../doc/layout_c16.png
   :width: 100%
   :alt: The 16-CPort derivative, 444.6 x 111.2 um, cells coloured by unit, spare islands in black

Earlier configurations
----------------------

The define and the grade table change nothing that releases 1.0 to 2.2
build. Against release 2.2's release run:

- The synthesized netlists and register lists of releases 1.0, 1.1 (the
  ECO reference), 2.0, 2.1, 2.2 and the rehearsal are byte-equal
  (``make synth``, ``eco1-synth``, ``rehearsal-synth``).
- The design descriptions of 2.0, 2.1 and 2.2 are byte-equal.
- The floorplan DEFs of 1.0, 2.0, 2.1 and 2.2 are byte-equal, with the
  final grid script.
- Release 2.2 rebuilt from main to GDS in its own folder
  (``make GRADE=1300_spare GRADE_BUILD=/var/cache/kamet_ntl/r22chk
  finish``, 8.7 min, with the scan and grid scripts of d5379de): its
  final DEF and netlist are byte-equal to the release run's. The grid
  script's last change (66a7f7e) leaves the 20-CPort floorplans
  byte-equal. Release 1.0, 1.1, 2.0 and 2.1 were not rebuilt to GDS.
  Their floorplans are equal, and every later stage runs the same scripts
  with the same settings, which a full rebuild has not confirmed.
- The benches at 20 CPorts give the recorded figures (segment_cycles 32,
  tx_lane_busy_pct 100, credit_return_cycles 7) for releases 1.0 and 2.2,
  with 2.2's coverage and mutants as at its release.

Synthesis and cell count
------------------------

===============================  ==========================  ===========================
figure                           16 CPorts                   20 CPorts (release 2.2)
===============================  ==========================  ===========================
synthesized cells, SRAMs incl.   44,710                      51,866
registers                        13,971                      15,841
area by synthesis                29,200.1 um2                35,753.6 um2
placed cells, function           54,443                      63,293
spare cells                      528 in 33 islands           624 in 39 islands
===============================  ==========================  ===========================

The specification's estimate of about 53,000 placed cells (62,531 at 20
CPorts less about 2,400 per CPort) is 2.7% under the 54,443 function
cells placed (54,747 in the second pass). The estimate holds within the usual spread of a layout, so
it stands, and the specification gives the measured count beside it.
The limits' 106,000 cells are twice the estimate, as reviewed (design
review, D4). The sign-off counts 44,647 logic cells in the netlist.

Outline
-------

The outline was solved from the first netlist at 63%: 7,185.0 um2 of
cells and 22,471.7 um2 of SRAM give 396 rows of 8,153 sites, a core of
440.262 x 106.920 um and a die of **444.582 x 111.240 um (49,455.3
um2)**, with a middle band of 22.92 um, pin channels of 13.446 um and a
centre of 65.174 um. The arithmetic is in the specification, section
Outline at 16 CPorts. Global routing ended with 0 gcell edges over the
reserve in every pass, so the utilization was not lowered. The outline
is frozen at these rows and sites in the grade table (commit 62b2a22),
and a floorplan from the frozen entry is byte-equal to the solved one.

Placement
---------

Setup at SS with OCV and uncertainty on the placed layout, ideal clocks,
by path class (``make GRADE=c16 path-classes``, second pass; the third
pass gives -65.8, -14.5 and -11.5 ps for the first three classes):

=============================  =========  ===========  =============================================
class                          worst ps   endpoints<0  note
=============================  =========  ===========  =============================================
transmit_lane                  -65.9      36           forwarded clock without its tree; the routed
                                                       repair centres it (window slack 20.7 to 30.1 ps)
configuration                  -9.7       2
credit_unit                    -4.5       1
ingress                        0.8        0
segmentation                   18.3       0
grant_loop                     24.5       0
reassembly                     28.0       0
receive_lane                   31.2       0
utp_port                       40.3       0
sram_read                      67.0       0
=============================  =========  ===========  =============================================

Apart from the transmit lanes, whose pins are timed against a forwarded
clock that has no tree yet, the worst class misses by 9.7 ps, 1.3% of
769 ps. The first run of the class report failed with 50 endpoints in no
class (spare flop scan inputs and ``scan_out[1]``); spare flops and scan
ports now have classes of their own.

Clock tree and routing
----------------------

clk_core has an insertion of 242.8 ps and a skew of 44.3 ps with the SRAM
clock pins and the spare flops counted (targets 380 and 60 ps; 277.6 and
48.1 ps in the second pass). Its 32
SRAM clock gates hang three levels above the register leaves with a
feed buffer each. The lane trees stay in their fences. Global routing
used 18.3% of the tracks with 0 edges over, and detailed routing and the
routed repair ended with 0 violations, setup 19.8 ps and hold 13.6 ps in
the repair's own timing.

Sign-off, by class
------------------

Three whole sign-off runs were made, one on each pass, in both modes
(``runs/signoff_excerpt_c16.txt``). A fourth, on the third pass with
``--record`` (2026-12-25 00:23 to 00:51 UTC), wrote the derivative's 16
figures to ``runs/signoff.csv`` and ended SIGNOFF PASS with 28 passed.

==============  ===========================  ===========================  ===========================
class           first pass (b14e536)         second pass (d5379de)        third pass (4f49a5d)
==============  ===========================  ===========================  ===========================
passed          24                           27                           28
structure       FAIL: ``scan_out[0]`` has    PASS                         PASS
                drivers that can fight
equiv, rtl      FAIL: ``pick_cport[4]``      PASS                         PASS
                differs
ir              FAIL: VSS 3.13% (19.7 mV)    FAIL: VSS 3.47% (21.9 mV)    PASS: VSS 1.63%, VDD 1.54%
record          ERROR: no row                ERROR: no row                ERROR: no row
all others      PASS                         PASS                         PASS
==============  ===========================  ===========================  ===========================

*Scan output net.* At 16 CPorts ``pick_cport[4]`` is a constant 0, and
synthesis fed it from the tie of the scan outputs. Buffer removal left
that tie on a net named ``scan_out[0]``, and after stitching the final
DEF held a net of the port's name beside the port's own net. The
sign-off read it as a second driver of the port and as a wrong next
state of ``pick_cport[4]``, while the project's own proof (which reads
the written netlist) passed. The stitch now renames such a net. No
earlier release has one, so their layouts are unchanged.

*IR drop.* The first two passes missed on VSS in the east half's pin
channels. In the first pass the M9 search placed each pair by its edge,
while the grid tool takes the offset as the first strap's centre, so a
VSS strap lay 0.6 um over an SRAM. The second pass kept every pair the
SRAM halo inside its channel, and the drop grew to 3.47%. Counting the
grid's M2 stacks per channel showed the cause: every channel got 156
VDD stacks, and the western channels 156 VSS stacks, but the three
eastern channels from x = 318.5 um got 96, and the drop rose steadily
down those channels, from 3.6 mV at the band to 21.9 mV at the die edge.
Their VSS straps stood 0.002 to 0.006 um off the halo, where the grid
tool leaves the stack out without a message; at 0.000 um (the channel
at 271.6 um) and from 0.034 um (the 20-CPort grid) it makes them all. The
third pass keeps the straps 0.032 um (the M6 and M7 line spacing) clear
of the halo as well, every channel of both rows gets 156 stacks of each
net, and the drop is 1.63% on VSS and 1.54% on VDD. The floorplan check
now counts the stacks of every rail in every pin channel, and fails on
a channel whose VSS stacks are taken out (``make
check-floorplan-stacks-bad``).

*Record.* The first whole run of a configuration has no row to compare
with. The fourth run recorded the third pass's figures, so the next run
of the derivative is compared with them.

Figures
-------

===================================  =====================================  =====================
figure                               16 CPorts, third pass                  target
===================================  =====================================  =====================
setup, func (worst corner)           18.8 ps (SS; 20.2 TT, 21.0 FF)         0 ps or more
hold, func                           11.1 ps (FF)                           0 ps or more
setup, scan_shift                    228.6 ps (SS)                          0 ps or more
receive spread, lane 0 / 1           34.5 / 23.8 ps                         60 ps
transmit skew, lane 0 / 1            27.9 / 29.0 ps                         70 ps
clk_core insertion / skew            242.8 / 44.3 ps                        380 / 60 ps
other clocks, insertion at most      116.8 ps (rx_fclk1)                    380 ps
SLVT share                           9.0%                                   32%
utilization, floorplan / final       63.00% netlist, 67.7% (67.5%           none
                                     function cells alone)
IR drop, VDD / VSS                   1.54% / 1.63% (10.2 mV)                3% per rail
power at the workload                100.9 mW                               120 mW
DRC, router and deck                 0                                      0
spare reach, band and centre         30.0 um                                aim 30 um
spare reach, pin channels            72.1 um                                none
spare reach, fences                  12.6 to 23.3 um                        none
bench: segment_cycles, busy,         32, 100, 7                             34, 95, 8
credit return
coverage, lines / branches           99.8% / 99.8%                          90%
mutants, all / control               30 of 30 / 19 of 20                    85% / 70%
equivalence, final netlist           proved in 50 s                         proved
===================================  =====================================  =====================

Power by part on the second pass (``make GRADE=c16 power-parts
POWER_RUN=build/signoff/gradec16``), whose total was 101.2 mW:

::

    IR allowance (32 x 2.21 mW)                  70.72
    cell leakage                                  0.56
    combinational logic                           2.63
    clock tree                                    7.62
    spare cells (flop clock pins and leakage)      0.08
    registers                                    12.81
    SRAM clock pins (internal)                    2.66
    SRAM pin nets (switching)                     0.01
    SRAM leakage                                  4.12
    total                                       101.22
    total without the IR allowance               30.50

The power lies inside the plan's estimate of 100 to 112 mW.

The project's own checks (``make GRADE=c16 own-checks``) all passed on
the second and third passes: receive spread, transmit skew, insertion, cell share,
the four-state reset run on the RTL and the final netlist at 16 CPorts,
the scan shift through all 12 chains and the spare check (33 islands,
5 in fences, 528 cells, 0.96% of placed cells). The final netlist was
proved equal to the RTL at 16 CPorts (``EQUIV_STAGE=6_final
equivalence``, 50 s; 37 s and 33 s on the earlier passes).

Benches at 16 CPorts
--------------------

``signoff run signoff/kamet_ntl_c16.toml --only
lock,design,bench,coverage,mutants`` passed with every main bench, case
and grade run (20:29 to 20:49 UTC, 1,222 s). INFO read ``0x0210``
(version 2, 16 CPorts). Control mutant 102 survives at 16 and not at 20
(``kamet_config.sv`` line 153, ``~(connect_request & connect_blocked)``
stuck at 1). The bar is met, but the survivor needs a better test,
which this job could not add, because the testbench may change here only
for the CPort define. It is open.

Open
----

- Control mutant 102 survives at 16 CPorts.
- Releases 1.0, 1.1, 2.0 and 2.1 were shown equal up to the floorplan
  and not rebuilt to GDS in this job.
- The placed transmit-lane class is judged only after the routed repair.
- CI with the derivative added took 82.4 min in a clean clone with an
  empty HOME (15 passed, 0 failed, 1 listed miss), while two whole
  sign-off runs of the derivative shared the machine; the aim is about 75
  min, and an idle run was not made.
