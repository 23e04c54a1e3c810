[tasks]
proof
unheld
loose_phase0
loose_jump

[options]
mode prove
multiclock on
timeout 600

[engines]
abc pdr

[script]
read_verilog -formal icg_latch.v
read_slang --single-unit --ignore-timing --ignore-assertions mps_reset_sync.sv mps_clock_gate.sv mps_clocks.sv
proof: read_verilog -formal -sv clock_rules.sv
unheld: read_verilog -formal -sv -DUNHELD_RESETS -DCHECKED_RULES=1 clock_rules.sv
loose_phase0: read_verilog -formal -sv -DLOOSE_PULSE -DCHECKED_RULES=2 clock_rules.sv
loose_jump: read_verilog -formal -sv -DLOOSE_PULSE -DCHECKED_RULES=4 clock_rules.sv
prep -top clock_rules

[files]
icg_latch.v
clock_rules.sv
../../rtl/mps_reset_sync.sv
../../rtl/mps_clock_gate.sv
../../rtl/mps_clocks.sv
