# Synthesis of trieste_mps at the slow corner

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Read LVT first: it sets the units and gives the flops and clock cells
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty {*}$cell_libs

# Macros last, so they never set the units
read_liberty $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib

# Keep out cells with no scan twin, the delay cells and the flops of other thresholds
# The small drives (xp33, xp5 and the like) map cones with time to spare at
# two thirds of the x1 area; timing keeps x1 and larger on the rest.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* \
  *x1p*_ASAP7* \
  HB*_ASAP7* \
  SDF* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL \
  DHL* DLL*]

set_flatten_separator .

# Hold registers by name, never as their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Take parameter overrides for trial sizes, such as WINDOW_DEPTH=16
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
# An SDC error is only a warning in synthesis, so refuse a run without a grade
if {![info exists ::env(GRADE)]} {
  error "GRADE is not set: synthesis would run without a clock"
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
read_sdc -read_dir [file dirname $::env(SYNTH_MARGIN_SDC)] $::env(SYNTH_MARGIN_SDC)

# Keep the instantiated clock gates as placed in the source
set_dont_touch [get_cells -hierarchical *u_icg]

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
