tests/bench/generic_cells.sv
tests/bench/clock_race_tb.sv
