{
  "top": "trieste_mps",
  "files": [
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_reset_sync.sv",
    "rtl/mps_clocks.sv",
    "rtl/mps_host_link.sv",
    "rtl/mps_line_match.sv",
    "rtl/mps_cmd_queue.sv",
    "rtl/mps_window.sv",
    "rtl/mps_partition_state.sv",
    "rtl/mps_picker.sv",
    "rtl/mps_media_port.sv",
    "rtl/mps_line_buffer.sv",
    "rtl/mps_csr.sv",
    "rtl/trieste_mps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_h_n", "active": "low", "sync": false},
    {"port": "rst_dfi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trieste_mps_tb",
    "files": ["tb/mps_tb_pkg.sv", "tb/mps_host_driver.sv", "tb/mps_scoreboard.sv", "tb/mps_media_model.sv", "tb/mps_axil_driver.sv", "tb/mps_div_sync_check.sv", "tb/trieste_mps_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": ["+test=workload", "+test=latency", "+test=ordering", "+test=reset_core", "+test=reset_h", "+test=reset_dfi", "+test=watermark", "+test=media_rules", "+test=aging", "+test=registers", "+test=random_1 +seed=1", "+test=random_2 +seed=2"],
    "timescale": "1ns/1ps"
  },
  "spec": null,
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
