#!/usr/bin/env bash
# Clock path table in both modes
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 NETLIST SPEF_DIR TABLE WORK_DIR" >&2
  exit 2
fi
netlist=$1
spef_dir=$2
table=$3
work_dir=$4
threads=${CROSSING_THREADS:-2}
jobs=${CROSSING_JOBS:-2}
func_sdc=${FUNC_SDC:-constraints/func.sdc}
shift_sdc=${SHIFT_SDC:-constraints/shift.sdc}
mkdir -p "$work_dir" "$(dirname "$table")"

sessions=("func SS" "func FF" "shift SS" "shift FF")

run_session() {
  local mode=$1 corner=$2 sdc clocks
  if [ "$mode" = func ]; then
    sdc=$func_sdc
    clocks="clk_core clk_h clk_dfi"
  else
    sdc=$shift_sdc
    clocks="clk_core"
  fi
  MODE=$mode CORNER=$corner NETLIST=$netlist SPEF_DIR=$spef_dir SDC=$sdc CLOCKS=$clocks \
    PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
    CROSSING_REPORT=$work_dir/${mode}_$corner.txt CROSSING_WORK=$work_dir/${mode}_$corner \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/crossing_table.tcl 2>&1 \
    | tee "$work_dir/${mode}_$corner.log" | grep --line-buffered '^crossings:'
  return "${PIPESTATUS[0]}"
}

# Run the sessions a few at a time, one corner each
declare -A status
for ((first = 0; first < ${#sessions[@]}; first += jobs)); do
  pids=()
  names=()
  for session in "${sessions[@]:first:jobs}"; do
    read -r mode corner <<< "$session"
    rm -f "$work_dir/${mode}_$corner.txt"
    echo "crossings: $mode at $corner, log in $work_dir/${mode}_$corner.log"
    run_session "$mode" "$corner" &
    pids+=($!)
    names+=("${mode}_$corner")
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status[${names[$index]}]=$?
    name=${names[$index]}
    echo "crossings: ${name/_/ at } finished, exit ${status[$name]}"
  done
done

# Join the reports
worst=0
: > "$table"
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  name=${mode}_$corner
  if [ ! -s "$work_dir/$name.txt" ]; then
    echo "ERROR: $mode at $corner wrote no report" | tee -a "$table"
    worst=2
    continue
  fi
  cat "$work_dir/$name.txt" >> "$table"
  echo >> "$table"
  code=${status[$name]}
  if [ "$code" -gt "$worst" ]; then
    worst=$code
  fi
done

grep -E '^(FAIL|ERROR)|: (PASS|FAIL), ' "$table"
echo "crossings: table written to $table"
exit $worst
