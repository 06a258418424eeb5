# Release 2.3: release 2.2 on the fix 1 sources (whole words at a lane
# flush, an egress that overlaps segments), laid out anew with release
# 2.2's settings and spare islands
include = "signoff/kamet_ntl_1300_lp.limits.toml"
design = "build/grade1300_fix/design.json"

[files]
synth = "build/grade1300_fix/flow/results/asap7/kamet_ntl/base/1_2_yosys.v"
def = "build/grade1300_fix/flow/results/asap7/kamet_ntl/base/6_final.def"
gds = "build/grade1300_fix/flow/results/asap7/kamet_ntl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kamet_ntl_func.sdc"]
vars = { KAMET_GRADE = "1300_fix" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/kamet_ntl_scan_shift.sdc"]
vars = { KAMET_GRADE = "1300_fix" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL leaves scan_in unread and scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_tx_n", "rst_hk_n"]
modes = ["func"]
reason = "each raw reset enters only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_capture0.u_fifo.write_gray*", "u_capture0.u_fifo.read_gray*",
  "u_capture1.u_fifo.write_gray*", "u_capture1.u_fifo.read_gray*",
  "u_lane_transmit.u_launch0.u_fifo.write_gray*", "u_lane_transmit.u_launch0.u_fifo.read_gray*",
  "u_lane_transmit.u_launch1.u_fifo.write_gray*", "u_lane_transmit.u_launch1.u_fifo.read_gray*",
]
reason = "lane FIFO pointers in Gray code, so that one bit changes per step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_link_reset.flush_request*",
  "u_capture0.u_fifo.acknowledge*", "u_capture1.u_fifo.acknowledge*",
  "u_lane_transmit.u_launch0.u_fifo.acknowledge*", "u_lane_transmit.u_launch1.u_fifo.acknowledge*",
]
reason = "lane flush request and acknowledge, levels that each side holds until the other answers"

[[crossing]]
scheme = "qualified"
from = [
  "u_capture0.u_fifo.entries*", "u_capture1.u_fifo.entries*",
  "u_lane_transmit.u_launch0.u_fifo.entries*", "u_lane_transmit.u_launch1.u_fifo.entries*",
]
reason = "lane FIFO words, read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.hk_request*", "u_reg_port.core_acknowledge*"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hk_write*", "u_reg_port.hk_address*", "u_reg_port.core_read_data*"]
reason = "register access and read data, held stable while the synchronized request or acknowledge is up and taken on its edge"

# The credit unit's return credit clamp (sum > CREDIT_LIMIT on return_credit)
# stays uncovered without an exclusion. No input reaches it: a peer within its
# credit leaves at most 256 words owed to it, and a peer that cuts segments
# short adds at most 33 words per four lane symbols, which the credit words,
# sent ahead of segment words, carry away faster. An exclusion by its text
# would also take out the peer credit clamp, whose line reads the same and is
# reached.

# Second bench: one run for each counterexample of the protocol models
[[extra_bench]]
top = "kamet_cases_tb"
files = [
  "build/fix1/source/tb/fakeram_256x64.sv", "build/fix1/source/model/kamet_ntl_pkg.sv",
  "build/fix1/source/model/kamet_ntl_model.sv", "build/fix1/source/tb/kamet_tb_pkg.sv",
  "build/fix1/source/tb/kamet_engine.sv", "build/fix1/source/tb/kamet_link_peer.sv",
  "build/fix1/source/tb/kamet_reg_driver.sv", "build/fix1/source/tb/kamet_forward_check.sv",
  "build/fix1/source/tb/kamet_cases_tb.sv",
]
plusargs = [
  "+case=restart_apart +seed=1",
  "+case=restart_apart +seed=6",
  "+case=connect_while_unaligned +seed=2",
  "+case=connect_without_drain +seed=3",
  "+case=grant_while_pending +seed=4",
  "+case=return_send_and_drop +seed=5",
  "+case=flag_fall +seed=7",
  "+case=disconnect_buffered +seed=8",
  "+case=restart_during_hold +seed=9",
  "+case=credit_slip +seed=10",
  "+case=launch_fill +seed=9",
  "+case=loss_lane0_first +seed=11",
  "+case=loss_lane0_second +seed=12",
  "+case=cut_one_lane +seed=13",
  "+case=cut_both_lanes +seed=14",
]

# Grade bench: restarts after pauses around the marking idle run, at the
# grade's core period
[[extra_bench]]
top = "kamet_grade_cases_tb"
files = [
  "build/fix1/source/tb/fakeram_256x64.sv", "build/fix1/source/model/kamet_ntl_pkg.sv",
  "build/fix1/source/model/kamet_ntl_model.sv", "build/fix1/source/tb/kamet_tb_pkg.sv",
  "build/fix1/source/tb/kamet_engine.sv", "build/fix1/source/tb/kamet_link_peer.sv",
  "build/fix1/source/tb/kamet_reg_driver.sv", "build/fix1/source/tb/kamet_forward_check.sv",
  "tb/kamet_grade_cases_tb.sv",
]
plusargs = [
  "+case=restart_pause +seed=1",
  "+case=restart_pause +seed=2",
  "+case=restart_pause +seed=3",
]

# Fix 1 bench: whole words on the transmit lanes through resets and a
# stopped tx_clk, and the egress's segment rate against the link's
[[extra_bench]]
top = "kamet_mend_cases_tb"
files = [
  "build/fix1/source/tb/fakeram_256x64.sv", "build/fix1/source/model/kamet_ntl_pkg.sv",
  "build/fix1/source/model/kamet_ntl_model.sv", "build/fix1/source/tb/kamet_tb_pkg.sv",
  "build/fix1/source/tb/kamet_engine.sv", "build/fix1/source/tb/kamet_link_peer.sv",
  "build/fix1/source/tb/kamet_reg_driver.sv", "build/fix1/source/tb/kamet_forward_check.sv",
  "tb/kamet_mend_cases_tb.sv",
]
plusargs = [
  "+case=tx_word_whole +seed=1",
  "+case=tx_word_whole +seed=2",
  "+case=rx_segment_rate +seed=1",
]

# Release 2.3 takes release 2.2's place in the chip, so its ports, pins,
# pin order and outline are those of release 2.2's final layout.
[frozen]
start = "build/grade1300_spare/flow/results/asap7/kamet_ntl/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a new layout of release 2.2 with the transmit word and egress fixes, for the same place in the chip"
