#!/usr/bin/env bash
# Memory enables in scan shift, equivalence with the frozen RTL
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/runs/r26_equiv
old=${OLD_COMMIT:-f0c7650}
bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=${2:-}
  case "$bad" in
    free|mutant) ;;
    *) echo "usage: $0 [--bad free|--bad mutant]"; exit 2 ;;
  esac
fi
logs=$root/build/equiv_r26
mkdir -p "$logs"
log=$logs/equiv${bad:+_bad_$bad}.log
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

# Export the frozen RTL and copy the working tree's
echo "gold: rtl/ at $old"
echo "gate: rtl/ in the working tree"
mkdir "$work/gold" "$work/gate"
for file in $(git ls-tree --name-only "$old" rtl/); do
  git show "$old:$file" > "$work/gold/$(basename "$file")" || { echo "FAIL: cannot read $file at $old"; exit 1; }
done
if ! ls "$work/gold/"*.sv > /dev/null 2>&1; then
  echo "FAIL: no RTL at $old"
  exit 1
fi
cp rtl/*.sv "$work/gate/"
cp "$here/blackbox.sv" "$here/equiv.ys" "$work/"

# Plant the bad input, which must end in FAIL: scan_en left free on both sides, or the track
# buffer chip enable without its read term
if [ "$bad" = free ]; then
  sed -i -e '/^delete -port sora_btag\/scan_en$/d' -e "/^connect -set scan_en 1'b0$/d" "$work/equiv.ys"
  if grep -q "^[a-z].*scan_en" "$work/equiv.ys"; then
    echo "FAIL: scan_en tie not removed"
    exit 1
  fi
fi
if [ "$bad" = mutant ]; then
  sed -i 's/^  assign ram_ce = (wr_en | rd_en) & ~rst & ~scan_en;/  assign ram_ce = wr_en \& ~rst \& ~scan_en;/' "$work/gate/btag_trk_buf.sv"
  if ! grep -q "^  assign ram_ce = wr_en & ~rst & ~scan_en;" "$work/gate/btag_trk_buf.sv"; then
    echo "FAIL: mutation not applied"
    exit 1
  fi
fi

# Prove
echo "running yosys, log in $log"
cd "$work"
start=$(date +%s)
yosys -q -l "$log" equiv.ys > /dev/null 2>&1
status=$?
echo "yosys exit status $status after $(( $(date +%s) - start )) s"
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
  echo "equivalence: PASS ($(grep -m1 'Of those cells' "$log" | sed 's/^ *//'))"
  exit 0
fi
echo "equivalence: FAIL ($(grep -E 'ERROR|Of those cells' "$log" | tail -1 | sed 's/^ *//'))"
grep -m8 "Unproven \$equiv" "$log" | sed 's/^ */    /'
exit 1
