# Nets beside a spare cluster

source $::env(SCRIPTS_DIR)/util.tcl
source [file normalize [file join [file dirname [info script]] .. flow modes.tcl]]

# Load and extract the layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
time_both_modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/candidates.spef
write_spef $spef
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set unit [$block getDefUnits]
set cluster $::env(SPARE_CLUSTER)
set radius [expr {$::env(SPARE_RADIUS_UM) * $unit}]

proc pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc worst { name delay } {
  set worst ""
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes [get_name $scene]] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# List the cluster's cells and what their pins hold
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_${cluster}_*]
if { [llength $spares] == 0 } {
  error "candidates: no spare of cluster $cluster"
}
set sum_x 0
set sum_y 0
puts "Spares of cluster $cluster:"
foreach name $spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  set pins [lmap iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } { continue }
    string cat [[$iterm getMTerm] getName] = [expr {[$iterm getNet] == "NULL" ? "open" : [[$iterm getNet] getName]}]
  }]
  puts [format "  %-28s %-22s %s" $name [[$inst getMaster] getName] [join $pins {, }]]
}
set centre_x [expr {$sum_x / [llength $spares]}]
set centre_y [expr {$sum_y / [llength $spares]}]
puts [format "Centre %.2f %.2f um" [expr {double($centre_x) / $unit}] [expr {double($centre_y) / $unit}]]

# Port buffers' inputs carry the hand-off timing of the ports, so leave them out
proc feeds_port { net } {
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    foreach iterm [[$load getInst] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getBTerms]] > 0 } {
        return 1
      }
    }
  }
  return 0
}

# Keep the nets of nearby cells with slack to spare, nearest first
set found {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if { abs($x - $centre_x) > $radius || abs($y - $centre_y) > $radius || [string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [pin_name $load] : [continue]} }]
    if { [llength $loads] == 0 || [llength $loads] > 4 || [lsearch -regexp $loads {/(SI|CLK)$}] >= 0 || [feeds_port $net] } {
      continue
    }
    set setup [worst [$net getName] max]
    set hold [worst [$net getName] min]
    if { $setup == "" || $hold == "" || $setup < $::env(SPARE_SETUP_PS) || $hold < $::env(SPARE_HOLD_PS) } {
      continue
    }
    lappend found [list [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($unit)}] [$net getName] \
      [[$inst getMaster] getName] $setup $hold $loads]
  }
}
puts "Nets within $::env(SPARE_RADIUS_UM) um with $::env(SPARE_SETUP_PS) ps of setup and $::env(SPARE_HOLD_PS) ps of hold slack, nearest first:"
foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$::env(SPARE_NETS) - 1}]] {
  lassign $entry distance net master setup hold loads
  puts [format "  %-24s %-22s setup %7.1f hold %6.1f at %5.1f um  %s" $net $master $setup $hold $distance $loads]
}

# Data nets of the flops near each spare flop, nearest first
# The spare flop's leaf can reach tens of um from the cluster, so the list
# takes the flops near the spare, those on its own clock first. A path
# that ends at a clk_h or clk_dfi flop can have two or four clk_core periods
# there but has one to the spare, so its slack is no guide for the spare.
proc pin_clocks { pin } {
  return [join [lsort [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]] ,]
}

foreach name $spares {
  set spare [$block findInst $name]
  set clock [$spare findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set spare_clock [pin_clocks $name/CLK]
  lassign [$spare getLocation] spare_x spare_y
  set flops {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $spare_x) + abs($y - $spare_y)) / double($unit)}]
    if { $distance > $::env(SPARE_RADIUS_UM) || [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set data [$inst findITerm D]
    set flop_clock [$inst findITerm CLK]
    if { $data == "NULL" || $flop_clock == "NULL" || [$data getNet] == "NULL" || [$flop_clock getNet] == "NULL" } {
      continue
    }
    lappend flops [list $distance $inst [$data getNet] [$flop_clock getNet] [pin_clocks [$inst getName]/CLK]]
  }
  puts "Data nets of flops within $::env(SPARE_RADIUS_UM) um of $name (on $spare_clock) with\
    $::env(SPARE_SETUP_PS) ps of setup and $::env(SPARE_HOLD_PS) ps of hold slack, its own clock first:"
  foreach own {1 0} {
    set shown {}
    foreach entry [lsort -real -index 0 $flops] {
      lassign $entry distance flop net leaf flop_clock
      if { ($flop_clock == $spare_clock) != $own || [$net getName] in $shown
           || [lsearch -exact [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0 } {
        continue
      }
      set setup [worst [$net getName] max]
      set hold [worst [$net getName] min]
      if { $setup == "" || $hold == "" || $setup < $::env(SPARE_SETUP_PS) || $hold < $::env(SPARE_HOLD_PS) } {
        continue
      }
      set driver [lsearch -inline -regexp [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
      }] .]
      set where [expr {$leaf == [$clock getNet] ? "same leaf" : $flop_clock}]
      puts [format "  %-24s %-22s into %-44s setup %7.1f hold %6.1f at %5.1f um  %s" [$net getName] $driver \
        [$flop getName] $setup $hold $distance $where]
      lappend shown [$net getName]
      if { [llength $shown] >= 5 } {
        break
      }
    }
  }
}
