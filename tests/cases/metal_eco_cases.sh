#!/usr/bin/env bash
# Metal-only ECO stage on bad change files
set -u

source_odb=$1
work_dir=$(realpath -m "$2")
mkdir -p "$work_dir"
failed=0
passed=0

run_stage() {
  make --no-print-directory metal-eco WORK_HOME="$work_dir/flow" NUM_CORES="${NUM_CORES:-4}" \
    METAL_ECO_SOURCE="$source_odb" ECO_CHANGE="$work_dir/$1.tcl" > "$work_dir/$1.log" 2>&1
}

expect() {
  local name=$1 status=$2 pattern=$3 log=$4
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "ok    $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $status, wanted a failure and '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# Resize the first INVx1 to INVx2
echo "case  resized cell"
cat > "$work_dir/resized.tcl" <<'CASE'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] } { break }
}
set bigger [string map {INVx1_ INVx2_} [[$inst getMaster] getName]]
$inst swapMaster [[ord::get_db] findMaster $bigger]
eco_connect [$inst getName]/A [[[$inst findITerm A] getNet] getName]
CASE
run_stage resized
expect "resized cell" $? "metal ECO: cell .* changed from" "$work_dir/resized.log"

# Move the first INVx1 by one site
echo "case  moved cell"
cat > "$work_dir/moved.tcl" <<'CASE'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] } { break }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
eco_connect [$inst getName]/A [[[$inst findITerm A] getNet] getName]
CASE
run_stage moved
expect "moved cell" $? "metal ECO: cell .* changed from" "$work_dir/moved.log"

# Join the outputs of two inverters
echo "case  two drivers on a net"
cat > "$work_dir/drivers.tcl" <<'CASE'
set inverters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL" } {
    lappend inverters $inst
  }
  if { [llength $inverters] == 2 } { break }
}
lassign $inverters first second
eco_connect [$first getName]/Y [[[$second findITerm Y] getNet] getName]
CASE
run_stage drivers
expect "two drivers" $? "metal ECO: net .* has 2 drivers" "$work_dir/drivers.log"

# Splice onto a cell that drives a net already
echo "case  busy cell spliced"
cat > "$work_dir/busy.tcl" <<'CASE'
set inverters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] != "NULL" } {
    lappend inverters $inst
  }
  if { [llength $inverters] == 2 } { break }
}
lassign $inverters first second
set net [[$second findITerm Y] getNet]
set load [lindex [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] == "INPUT" ? $iterm : [continue]} }] 0]
eco_splice_buffer [$first getName]/A [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName]
CASE
run_stage busy
expect "busy cell" $? "metal ECO: .* drives .* already" "$work_dir/busy.log"

# Name a pin that does not exist
echo "case  unknown pin"
echo 'eco_connect no_such_cell/A VSS' > "$work_dir/unknown.tcl"
run_stage unknown
expect "unknown pin" $? "metal ECO: no instance for pin no_such_cell/A" "$work_dir/unknown.log"

# Change nothing
echo "case  empty change"
echo '# nothing' > "$work_dir/empty.tcl"
run_stage empty
expect "empty change" $? "metal ECO: .* changes nothing" "$work_dir/empty.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
