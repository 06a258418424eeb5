{
  "top": "kamet_ntl",
  "files": [
    "rtl/kamet_sram_256x64.sv",
    "rtl/kamet_clock_gate.sv",
    "rtl/kamet_sram_clock_gate.sv",
    "rtl/kamet_sync.sv",
    "rtl/kamet_reset_sync.sv",
    "rtl/kamet_clock_forward.sv",
    "rtl/kamet_bank_row.sv",
    "rtl/kamet_config.sv",
    "rtl/kamet_cport_arbiter.sv",
    "rtl/kamet_credit_unit.sv",
    "rtl/kamet_header_decode.sv",
    "rtl/kamet_lane_fifo.sv",
    "rtl/kamet_lane_merge.sv",
    "rtl/kamet_lane_transmit.sv",
    "rtl/kamet_link_reset.sv",
    "rtl/kamet_reassembly.sv",
    "rtl/kamet_reg_port.sv",
    "rtl/kamet_rx_capture.sv",
    "rtl/kamet_rx_path.sv",
    "rtl/kamet_rx_write_buffer.sv",
    "rtl/kamet_segmentation.sv",
    "rtl/kamet_tx_launch.sv",
    "rtl/kamet_tx_pacer.sv",
    "rtl/kamet_tx_path.sv",
    "rtl/kamet_tx_queue.sv",
    "rtl/kamet_utp_egress.sv",
    "rtl/kamet_utp_ingress.sv",
    "rtl/kamet_ntl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.847, "target_ns": 0.847},
    {"port": "rx_fclk0", "period_ns": 1.3717, "target_ns": 1.3717},
    {"port": "rx_fclk1", "period_ns": 1.3717, "target_ns": 1.3717},
    {"port": "tx_clk", "period_ns": 1.3717, "target_ns": 1.3717},
    {"port": "hk_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": true},
    {"port": "rst_rx1_n", "active": "low", "sync": true},
    {"port": "rst_tx_n", "active": "low", "sync": true},
    {"port": "rst_hk_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "kamet_ntl_tb",
    "files": ["tb/fakeram_256x64.sv", "model/kamet_ntl_pkg.sv", "model/kamet_ntl_model.sv", "tb/kamet_tb_pkg.sv", "tb/kamet_engine.sv", "tb/kamet_link_peer.sv", "tb/kamet_reg_driver.sv", "tb/kamet_forward_check.sv", "tb/kamet_credit_check.sv", "tb/kamet_ntl_tb.sv"],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_rx0 +seed=3",
      "+test=reset_rx1 +seed=4",
      "+test=reset_tx +seed=5",
      "+test=reset_hk +seed=6",
      "+test=bank_conflict +seed=7",
      "+test=registers +seed=8",
      "+test=drops +seed=9",
      "+test=lanes +seed=10",
      "+test=min_segments +seed=11",
      "+test=link_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kamet_ntl_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kamet_ntl_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
