# Netlist as an unplaced DEF on a given die

set platform $::env(PLATFORM_DIR)

# Read the technology, the cells of every threshold and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_64x28.lef

foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Lay out the die and rows only; the logic checks read no placement
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t

write_def $::env(DEF)
puts "netlist_def: [llength [[ord::get_db_block] getInsts]] instances written to $::env(DEF)"
