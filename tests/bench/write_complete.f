tb/mps_tb_pkg.sv
tb/mps_host_driver.sv
tb/mps_axil_driver.sv
tb/mps_media_model.sv
tb/mps_div_sync_check.sv
tests/bench/write_complete_tb.sv
