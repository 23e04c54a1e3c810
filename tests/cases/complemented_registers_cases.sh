#!/bin/sh
# Self-test of the complemented-register list
set -u
out=${1:-/tmp/complemented_selftest}
mkdir -p "$out"
failed=0
cases=tests/cases/register_record_small.tsv

echo "complemented registers: small record"
if python3 scripts/complemented_registers.py $cases --out "$out/list.txt" >/dev/null \
  && [ "$(grep -vc '^#' "$out/list.txt")" -eq 2 ] \
  && grep -q '^u_a.count_q\[1\]\$_DFF_P_' "$out/list.txt" && grep -q '^u_b.state\[2\]\$_DFF_P_' "$out/list.txt"; then
  echo "PASS small record: two complemented registers listed"
else
  echo "FAIL small record"; failed=1
fi

echo "complemented registers: broken line"
sed 's/\tkept\t/ kept /' $cases > "$out/broken.tsv"
if python3 scripts/complemented_registers.py "$out/broken.tsv" --out "$out/broken.txt" 2>/dev/null; then
  echo "FAIL broken line was read"; failed=1
else
  echo "PASS broken line refused"
fi

echo "complemented registers: empty record"
grep '^#' $cases > "$out/empty.tsv"
if python3 scripts/complemented_registers.py "$out/empty.tsv" --out "$out/empty.txt" 2>/dev/null; then
  echo "FAIL empty record was read"; failed=1
else
  echo "PASS empty record refused"
fi
exit $failed
