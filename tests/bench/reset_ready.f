tb/mps_tb_pkg.sv
tb/mps_media_model.sv
tb/mps_div_sync_check.sv
tests/bench/reset_ready_tb.sv
