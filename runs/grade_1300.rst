The 1.30 GHz grade (release 2.0)
================================

Release 2.0 is release 1.1's function with clk_core at 769 ps, built
anew from the release 1.1 sources (``make GRADE=1300``). The RTL differs
from release 1.1 only in the restart gap of the receive lane merge,
which the RTL derives from the core period (18 cycles at 769 ps, 16 at
847 ps). The outline, pins and pin order are release 1.1's. This record
gives the first measure, each attempt at the layout and the final
figures.

First measure
-------------

The release 1.1 sources were synthesized at 769 ps and placed on the
release 1.x floorplan with the flow of release 1.x unchanged (commit
b0d2851, ``make GRADE=1300 place`` and then ``make GRADE=1300
path-classes`` with the script of ad92e22). Placement swaps in the scan
flops and keeps the clock gates. Timing is at SS with the functional
constraints, their 5% derates and uncertainty, ideal clocks and
placement parasitics.

Synthesis gave 51,911 cells (release 1.1: 51,724), with an estimate of
-224 ps before any repair on the reassembly write pointers, whose
CPort decode fans out to every CPort.

================================  ==========  ====  =====  =====  =====================================================================
class                             worst (ps)  < 0   < -25  < -50  worst path
================================  ==========  ====  =====  =====  =====================================================================
transmit lane outputs             -58.2       36    36     15     ``u_launch1.lane_data[4]`` to ``tx1_data[4]``
ingress (CPort queues)            -54.5       11    4      1      ``g_cport[5].u_queue.end_head[2]`` to ``segment_end``
credit unit                       -46.3       19    8      0      ``g_cport[12].u_queue.segment_cost[1]`` to ``u_credit.event_credit_error``
receive lanes (core side)         -17.4       4     0      0      ``u_capture0.u_fifo.read_binary[2]`` to ``u_lane_merge.second_pair``
configuration                     -17.2       1     0      0      ``u_reg_port.access_write_data[5]`` to ``u_config.active_credit_in_range``
header decode                     -10.8       7     0      0      ``segment_cport[3]`` to ``segment_remaining[1]``
grant loop                        -2.8        1     0      0      ``u_arbiter.mask_tc1[0]`` to ``u_arbiter.mask_tc1[19]``
SRAM read and bank select         -1.3        1     0      0      reassembly ``g_port[0].g_read.group_pipe[5][1]`` to ``port_read_data[0][14]``
reassembly write fan-out          12.1        0     0      0      ``u_write_buffer.g_entry[15].stored_cport[2]`` to ``commit_valid``
UTP ports                         32.1        0     0      0      ``utp_tx_cport[3]`` to ``u_ingress.entry_select[0][7]``
crossings                         197.6       0     0      0      ``u_capture1.u_fifo.entries[5][11]`` to ``u_lane_merge.word_data[59]``
================================  ==========  ====  =====  =====  =====================================================================

Of 35,127 setup endpoints, 80 failed. The transmit lane outputs are
timed against forwarded clocks that have no latency while the clocks
are ideal, so they close only with the tree, as in release 1.x. The
cells were 81.6% RVT, 10.3% LVT and 8.1% SLVT.

No class missed by far, so no RTL change was called for, and the levers
were left to the flow: repair with all three threshold voltages (the
SLVT limit of 32% leaves ample room), sizing, and the tree's balance.

Attempt 1: the release 1.x flow at 769 ps
-----------------------------------------

The same build was taken through the whole flow (``make GRADE=1300
finish`` with the flow of commit 02568e6). After the
routed repair the flow read 9.1 ps of setup slack and 14.5 ps of hold
slack in the functional mode, and a sign-off run of the timing checks
on its final DEF passed with 13.7 ps of setup and 14.7 ps of hold slack
(``--only`` lock, sdc, constrained, exceptions, corners, parasitics,
slack, clocks, electrical, frozen).

Global routing ended 15 gcell edges over their reserve, all with free
tracks and all over the two SRAMs beside the centre in the north row:

.. code-block:: text

   bbox = (205.2000, 105.4500) - (205.7700, 106.0200)  capacity:5 usage:6
   bbox = (212.6100, 117.4200) - (213.1800, 117.9900)
   bbox = (279.3000, 112.2900) - (279.8700, 112.8600)
   bbox = (290.1300, 110.0100) - (290.7000, 110.5800)

The nets on these edges were the transmit read path: the group data
registers (``u_tx_path.u_bank_row.group_data``) and the final select at
the top of the centre, and their drivers in the pin channels 60 to
130 um away. The SRAMs of both rows give their read data at the die
edge (the north row's SRAMs are turned or mirrored top to bottom so
that their clock and address pins face the middle band), so the read path runs east and west
along the top of the north row and crosses the SRAMs beside the centre
on M6, the only horizontal layer over an SRAM below the straps. Every
edge lies under an M9 strap. Each strap that crosses an SRAM is stacked
down to every SRAM supply stripe of its net, 0.768 um apart, and each
stack puts a pad on M6, so these gcells keep 5 or 6 M6 tracks. This is
also the cause of release 1.0's 7 edges at x 212.6 um, where the power
grid record saw that narrower straps only moved the bottleneck.

Attempt 2: the read path's centre registers in the middle band
--------------------------------------------------------------

A trial build kept the transmit bank row's centre registers (requests,
group data, port read data and read pipes, 495 registers) in an
inclusive region over the middle band of the centre, so that their
wires would run between the SRAM rows. Global routing ended 10 edges
over, but the region displaced the centre's own units: the mean x of
the configuration registers moved from 238 to 148 um, the arbiter's
from 277 to 175 um, and segmentation and the egress went to 339 and
359 um. Two more trials with the region, the layout's scan enable change
below, and once the reassembly row's registers too, ended 54 and 49
edges over, most in the middle band west of the centre where the
displaced units now sat. The region was not kept, and its script was
not committed.

Attempt 3: no SRAM stacks over the read data
--------------------------------------------

Attempt 3 removed the cause instead: ``flow/sram_stacks.tcl`` (a hook
after the grid, set by the grade's settings) takes the supply stacks
off the 18.4 um of each SRAM that lies over its read data pins. Each
SRAM keeps its stacks over its write data and address pins, 57% of
them. 19,584 vias and pads were removed from the 40 SRAMs.

The same build also gave scan_en no share of the period in the layout's
own constraints. Sign-off holds scan_en at 0 in the functional mode and
times it at 10 ns in scan shift, and at 769 ps its tree from the west
edge could not meet the 340 ps of the functional share: attempt 1's
repair after the tree started from -198 ps, all of it on scan enable
pins, and spent buffers there.

Global routing ended with no gcell edge over its reserve, and the
routed repair found nothing to repair in either mode (setup 26.5 ps,
hold 12.8 ps). A second build of the same settings with the tree's
skew bound at 8 ps instead of 12 (``CTS_MAX_SKEW=8``) routed with 27.2
and 10.1 ps and gave a clk_core skew of 55.2 ps, no better, so the bound
of 12 stays.

=============================  =============  =============  =============
run                            attempt 1      attempt 2      attempt 3
=============================  =============  =============  =============
gcell edges over the reserve   15             10             0
setup slack, flow (func)       9.1 ps         not routed     26.5 ps
hold slack, flow               14.5 ps        not routed     12.8 ps
=============================  =============  =============  =============

Final figures
-------------

These are from the sign-off run on the build of commit 82b8fd1
(``signoff run signoff/kamet_ntl_1300.toml``, build/signoff/g2_full),
which passed every check but record, since runs/signoff.csv had no row
for the grade yet. The run with ``--record`` that wrote those rows gave
the same figures. Slack is at SS and FF with 5% OCV; power and IR at
SS with the workload run.

=====================================  ===================  =====================
figure                                 release 2.0          release 1.1
=====================================  ===================  =====================
clk_core period                        769 ps               847 ps
setup slack, worst                     28.1 ps (FF)         15.0 ps
hold slack, worst                      9.1 ps (FF)          10.7 ps
clk_core insertion / skew (own check)  286.7 / 54.6 ps      286.3 / 51.7 ps
receive spread, lane 0 / lane 1        33.9 / 21.7 ps       39.4 / 24.3 ps
transmit skew, lane 0 / lane 1         31.3 / 29.2 ps       43.2 / 44.8 ps
SLVT share of cells                    8.5%                 8.3%
placed cells                           62,955               66,108
cell area                              10,383 um2           10,656 um2
utilization: netlist / final layout    63.08% / 67.3%       63.05% / 67.7%
static IR drop, worst rail             2.54% (16.0 mV)      1.30% (8.2 mV)
power at the workload                  261.7 mW             238.2 mW
leakage                                5.83 mW              6.05 mW
gcell edges over the reserve           0                    7 (release 1.0)
DRC, router markers                    0, 0                 0, 0
=====================================  ===================  =====================

The routed design has fewer cells than release 1.1. The layout's scan
enable tree no longer chases 340 ps, and the repair at 769 ps swapped
cells to faster threshold voltages (8.5% SLVT) where release 1.1's
flow had buffered. Leakage is 0.22 mW lower, so the threshold voltage
mix costs nothing against release 1.1. Power rises with the clock, in
the SRAMs (233.5 mW, in which the grade's limits add 2.21 mW for
each, against 212.2 mW with 2.0 mW each) and in the clock tree (10.4
against 9.0 mW).

The IR drop doubles, because the SRAMs' current now reaches them
through 57% of the stacks and each SRAM counts 2.21 mW. It stays within
the specification's 3%, with 0.46 points to spare.

The worst paths by class at the end (``make GRADE=1300
CLASS_STAGE=6_final path-classes``, SS with the tree and extracted
parasitics, the flow's estimate beside sign-off):

================================  ==========
class                             worst (ps)
================================  ==========
transmit lane outputs             30.9
grant loop                        40.0
ingress                           43.0
credit unit                       45.7
header decode                     50.8
UTP ports                         52.8
reassembly write fan-out          61.9
configuration                     65.6
SRAM read and bank select         97.7
crossings                         233.7
================================  ==========

Not met, and not checked
------------------------

- clk_core skew is 54.6 ps by the project's own check, within the
  specification's 60 ps but 0.6 ps over the project's margin of 54 ps.
  The check takes each register's latest arrival with the late derate
  and the earliest with the early one, over the whole path, so the 5%
  OCV on 273 ps of insertion gives 27 ps of it. The tree itself skews
  9.4 ps when it is built.
- Attempt 2's trials were judged at global routing only, in one build
  each, and attempt 3's removal of stacks was not tried on the two SRAMs
  beside the centre alone, which would keep more of the IR margin.
- The SRAM has a typical-only timing view, so every figure at its pins
  and its power are estimates.
