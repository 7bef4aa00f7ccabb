#!/usr/bin/env bash
set -euo pipefail

rtl=rtl
out=build/fourstate
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "fourstate.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$out"
rm -f "$out/wadi_hist.v" "$out/fourstate.vvp" "$out/simulation.log"

# A step that stops the script leaves the verdict to this trap, so a run that cannot finish fails.
verdict=""
trap '[ -n "$verdict" ] || echo "FOURSTATE FAIL"' EXIT

# ELABORATION
# Icarus does not read the RTL's SystemVerilog (assignment patterns with member names, among
# others), so yosys elaborates it with read_slang and writes it back as one flat Verilog module.
# No optimization runs, so no pass replaces or merges unknown values. bwmuxmap turns the bitwise
# multiplexers that write_verilog cannot print into gates, which can only add unknowns.
python=${PYTHON_EXE:-python3}
files=$($python flow/files.py design.json files | sed "s|^rtl/|$rtl/|" | tr '\n' ' ')
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang --top wadi_hist --no-implicit-memories $files
hierarchy -check -top wadi_hist
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/wadi_hist.v
EOF

start=$(date +%s)
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null; then
  tail -n 20 "$out/elaborate.log"
  echo "fourstate: elaboration failed, see $out/elaborate.log"
  exit 1
fi
elaborated=$(date +%s)

# An initial value in the RTL would start a flop known here but not in silicon.
if grep -q -E '^\s*(initial\b|reg\b[^;]*=)' "$out/wadi_hist.v"; then
  grep -n -E '^\s*(initial\b|reg\b[^;]*=)' "$out/wadi_hist.v" | head -n 5
  echo "fourstate: the elaborated design holds initial values"
  exit 1
fi

# SIMULATION
# The kit's functional memory models hold no initial contents, so every word starts unknown.
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    tests/fourstate/fourstate_tb.sv \
    "$out/wadi_hist.v" \
    "$sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$stdcell/verilog/sg13g2_stdcell.v" \
    "$stdcell/verilog/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
  echo "fourstate: compilation failed, see $out/compile.log"
  exit 1
fi
compiled=$(date +%s)

# Icarus reports a failed RTL assertion in two lines of its own, which are counted here and left
# in the log.
vvp -n "$out/fourstate.vvp" "${plusargs[@]}" > "$out/simulation.log" 2>&1 || true
finished=$(date +%s)
grep -v -E '^(ERROR: |       Time: )' "$out/simulation.log" || true
assertions=$(grep -c '^ERROR: ' "$out/simulation.log" || true)

echo "fourstate: elaboration $((elaborated - start)) s, compilation $((compiled - elaborated)) s," \
  "simulation $((finished - compiled)) s, $assertions assertion failures"

verdict=$(tail -n 1 "$out/simulation.log")
if [ "$verdict" = "FOURSTATE PASS" ] && [ "$assertions" -eq 0 ]; then
  echo "FOURSTATE PASS"
else
  verdict="FOURSTATE FAIL"
  echo "FOURSTATE FAIL"
  exit 1
fi
