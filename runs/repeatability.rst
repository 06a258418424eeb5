Rebuild repeatability
=====================

The earlier clock tree record reported that identical rebuilds gave close
but not identical layouts, and that global routing ended with 0 to 5 gcell
edges over their reserve from run to run. This record tests that claim
with two builds of one commit, each from an empty build folder in a clean
checkout of its own, at the pinned 8 threads.

Two clean rebuilds of 14c18db
-----------------------------

Both builds ran ``make finish`` from synthesis to GDS, one after the
other, in 3.6 minutes each. Every stage's result was compared byte for
byte, the synthesized netlist first:

==================================  ============  ============
result                              first build   second build
==================================  ============  ============
synthesized netlist                 a6e9041897fa  a6e9041897fa
floorplan with grid (2_4)           edc3ce03389b  edc3ce03389b
placement (3_place)                 371acbc7101d  371acbc7101d
clock trees (4_1_cts)               34f2f7022fd9  34f2f7022fd9
global route (5_1_grt)              1dbca3712161  1dbca3712161
detailed route (5_2_route)          a253ca90c00f  a253ca90c00f
routed repair (5_4_eco)             94d41fd5ae54  94d41fd5ae54
final database (6_final.odb)        94d41fd5ae54  94d41fd5ae54
final DEF                           dc6c13738ae6  dc6c13738ae6
==================================  ============  ============

The values are the first 12 digits of each file's MD5 sum. All 38 result
files of the flow are equal but three. The flow's copy of the constraints
(``1_2_yosys.sdc``) is a one-line wrapper that sources the constraints by
their absolute path, which names the checkout. The two GDS files differ
only in the time stamps of their library and structure records (1,048
bytes), and KLayout's layout comparison finds the two layouts equal, with
262 cells each. The build folder of the signed-off ``make signoff`` at
c331f0c, whose flow files are the same, gave the same sums at every stage
as well.

Because every database is equal, every figure measured on them is equal,
and no step of the flow was seen to vary at a fixed thread count with
identical inputs.

Cause of the earlier report
---------------------------

The runs that the earlier record compared were not rebuilds of one
commit. Its tenth run and the later ``make signoff`` came from different
commits, and several runs of that record restarted from stages kept from
an earlier run (``make clean-after-place`` keeps the placement). Their
differing layouts and the 0 to 5 gcell edges over reserve therefore came
from differing inputs.

Two settings could still have changed a rebuild on another machine, and
both are now pinned:

- The thread count was ``THREADS ?= 8``, which an environment variable
  named THREADS could override. It is now set in the Makefile, so only
  make's command line can change it (for a trial run).
- The routed repair stage ran in the layout tool at its own default thread count,
  which follows the machine. It now runs at the flow's count.

The hand-off views are written at the layout tool's default thread count.
They are not compared between builds here.

Two clean rebuilds on a replaced machine
----------------------------------------

The machine was replaced after the runs above, with an empty cache. Two
clean builds ran on it at 8 threads: ``make finish``, ``make
route-check`` and ``make own-checks`` at b776eff, and ``make signoff``
at 759d20b, which changes only the sign-off target's arguments. Both
gave the figures of the a52aa11 build in ``runs/clock_margins.rst``:

==============================  ============  ============
figure                          b776eff       759d20b
==============================  ============  ============
func setup at SS (sign-off)     15.7 ps       15.7 ps
hold at FF, both modes          14.9 ps       14.9 ps
clk_core insertion / skew       268.4 / 43.2  268.4 / 43.2
receive spread, lane 0 / 1      36.9 / 26.0   36.9 / 26.0
transmit skew, lane 0 / 1       41.1 / 40.9   41.1 / 40.9
static IR drop                  2.57%         2.57%
==============================  ============  ============

The stage files of these two builds were not compared byte for byte.

Two clean rebuilds with the M8 and M9 grid
------------------------------------------

After the reassembly fix (9cacc66) and the new power grid (387a727),
``make signoff SIGNOFF_ARGS=--record`` ran twice from empty build
folders at 8 threads: at 16e649c and at 2765554. Between the two only
the testbench and the documents changed, so the flow's inputs are
equal. The first run failed the gate-level check on the testbench fault
recorded in ``runs/gatesim_reset.rst``, and the second ended SIGNOFF
PASS. The grid's own build at 387a727, made incrementally in another
folder, is the third row of sums.

==================================  ============  ============  ============
file                                16e649c       2765554       387a727
==================================  ============  ============  ============
synthesized netlist                 39a0171ec5c2  39a0171ec5c2  39a0171ec5c2
placement (3_place.odb)             14c24723b62a  14c24723b62a  not kept
clock tree (4_cts.odb)              b640469365cc  b640469365cc  not kept
routing (5_route.odb)               7336d53ad471  7336d53ad471  not kept
final DEF                           0bf3dd534d7d  0bf3dd534d7d  0bf3dd534d7d
==================================  ============  ============  ============

The GDS files differ only as described above. The figures of both
sign-off runs are equal:

==============================  ============  ============
figure                          16e649c       2765554
==============================  ============  ============
func setup at SS (sign-off)     15.0 ps       15.0 ps
hold, worst (func, SS)          10.7 ps       10.7 ps
clk_core insertion / skew       286.0 / 51.4  286.0 / 51.4
receive spread, lane 0 / 1      39.4 / 24.3   39.4 / 24.3
transmit skew, lane 0 / 1       43.2 / 44.8   43.2 / 44.8
static IR drop, VDD / VSS       8.21 / 7.08   8.21 / 7.08 mV
placed cells                    66,096        66,096
==============================  ============  ============

Both rebuilds keep the margins of the closure: hold at least 5 ps in
both modes at every corner, clk_core skew at most 54 ps and each lane's
spread at most 54 ps. The clk_core skew is 51.4 ps, 8.2 ps more than
with the earlier grid (43.2 ps), so its margin is now the thinnest of
the three.

The release rebuild at 4c6e83a
------------------------------

The release run of release 1.0 (``runs/release_1_0.rst``) rebuilt
commit 4c6e83a in a clean clone with an empty build folder at 8
threads. Its flow inputs equal those of 2765554, and its synthesized
netlist, placement, clock tree, routing, final database and final DEF
have the sums of the 2765554 column above. Only the flow's copy of the
constraints and the GDS time stamps differ, as before. Its sign-off
figures equal those of both runs above, and the layout pictures drawn
from it equal the committed ones byte for byte.
