# Clock unit as generic gates

set libs {}
foreach group {INVBUF SIMPLE SEQ} {
  lappend libs {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
read_liberty {*}$libs

# Keep the kit's clock gate out, so the bench gives its cell model
read_rtl -top mps_clocks -blackbox mps_clock_gate {*}$::env(CLOCK_GATES_FILES)

# Keep every register under its own name
set_register_policy keep
set_keep_registers

# Stop before mapping, at the generic gates
synthesize -dump expand=$::env(CLOCK_GATES_NETLIST) -stop_after expand
