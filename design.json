{
  "top": "bingol_urc",
  "files": [
    "rtl/bingol_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/ring_rx.sv",
    "rtl/rx_unpack.sv",
    "rtl/ring_tx.sv",
    "rtl/local_ingress.sv",
    "rtl/local_history.sv",
    "rtl/ts_aligner.sv",
    "rtl/combiner.sv",
    "rtl/protection_ctrl.sv",
    "rtl/replay_seq.sv",
    "rtl/reg_file.sv",
    "rtl/reg_ring.sv",
    "rtl/bingol_urc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "east_rx_clk", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "west_rx_clk", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "ring_tx_clk", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "east_rx_rst_n", "active": "low", "sync": false},
    {"port": "west_rx_rst_n", "active": "low", "sync": false},
    {"port": "ring_tx_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bingol_urc_tb",
    "files": ["tb/bingol_urc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=first", "+test=head", "+test=replay", "+test=break", "+test=gated", "+test=finals", "+test=races", "+test=ports", "+test=replay_pair", "+test=dup_replay"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ring_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "ingress_rate_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
