#!/usr/bin/env bash
# Equivalence of the retimed sequencer and gate unit (commit f0c7650) with their previous RTL (d8f8536),
# by Yosys's equiv_make, equiv_simple and equiv_induct at LANES 4. Run by hand from the repository root
# (runs record R21 and R22); not part of CI. With --bad, each new module is first mutated (the load
# decode compares phase 1 instead of 0; the in-range test takes 110 for 111), and each proof must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
old=${OLD_COMMIT:-d8f8536}
work=$(mktemp -d)
here=$root/runs/r22_equiv
cd "$root"
git show "$old:rtl/btag_seq.sv" | sed 's/^module btag_seq/module seq_gold/' > "$work/seq_gold.sv"
sed 's/^module btag_seq/module seq_gate/' rtl/btag_seq.sv > "$work/seq_gate.sv"
git show "$old:rtl/btag_gate_unit.sv" | sed 's/^module btag_gate_unit/module gu_gold/' > "$work/gu_gold.sv"
sed 's/^module btag_gate_unit/module gu_gate/' rtl/btag_gate_unit.sv > "$work/gu_gate.sv"
cp rtl/btag_clk_gate.sv "$here/icg_blackbox.sv" "$work/"
if [ "${1:-}" = "--bad" ]; then
  sed -i "s/state_load_q <= stage_valid\[0\] && stage_phase\[0\] == '0;/state_load_q <= stage_valid[0] \&\& stage_phase[0] == 2'd1;/" "$work/seq_gate.sv"
  sed -i "s/== 3'b111;/== 3'b110;/" "$work/gu_gate.sv"
  grep -q "2'd1;" "$work/seq_gate.sv" && grep -q "3'b110;" "$work/gu_gate.sv" || { echo "FAIL: mutation not applied"; exit 1; }
fi
status=0
for unit in seq gu; do
  cd "$work"
  if yosys -q -l "$unit.log" "$here/$unit.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$unit.log"; then
    echo "$unit: $(grep -m1 'Of those cells' "$unit.log" | sed 's/^ *//')"
  else
    echo "$unit: FAIL ($(grep 'ERROR' "$unit.log" | tail -1))"
    status=1
  fi
done
rm -rf "$work"
exit $status
