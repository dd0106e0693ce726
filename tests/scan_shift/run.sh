#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Scan shift simulation through every chain
# -----------------------------------------------------------------------------
set -euo pipefail

HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
ROOT="$(cd "$HERE/../.." && pwd)"
START=$SECONDS

usage() {
  echo "usage: $0 [--self-test] NETLIST.v CHAINS.txt [WORKDIR]" >&2
  echo "SCAN SHIFT FAIL"
  exit 2
}

die() {
  echo "scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Arguments
SELF_TEST=0
if [ "${1:-}" = "--self-test" ]; then
  SELF_TEST=1
  shift
fi
[ $# -ge 2 ] && [ $# -le 3 ] || usage
NETLIST="$1"
CHAINS="$2"
WORK="${3:-$ROOT/build/scan_shift}"

[ -f "$NETLIST" ] || die "missing netlist $NETLIST"
[ -f "$CHAINS" ]  || die "missing chain list $CHAINS"
NETLIST="$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")"
CHAINS="$(cd "$(dirname "$CHAINS")" && pwd)/$(basename "$CHAINS")"
mkdir -p "$WORK" || die "cannot create $WORK"
WORK="$(cd "$WORK" && pwd)"

# Tools and kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || die "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT not set"
CELL_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CELLS=("$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v")
for f in "${CELLS[@]}" "$HERE/scan_shift_tb.v" "$HERE/sram_stubs.v" "$HERE/scan_chains.py"; do
  [ -f "$f" ] || die "missing file $f"
done

# =============================================================================
# Self-test
# =============================================================================
# Known faults must make the check fail on exactly the chains they touch.
if [ "$SELF_TEST" -eq 1 ]; then
  TEST_DIR="$WORK/self_test"
  mkdir -p "$TEST_DIR"
  rm -f "$TEST_DIR/mutant.v" "$TEST_DIR"/*_chains.txt "$TEST_DIR"/*.log
  errors=0

  # SCD swap in chain 2, cut in chain 8, chain 5 listed out of order
  python3 "$HERE/scan_chains.py" mutate "$NETLIST" "$CHAINS" \
    --swap-chain 2 --cut-chain 8 --order-chain 5 \
    --output "$TEST_DIR/mutant.v" --chains-output "$TEST_DIR/reordered_chains.txt" \
    || die "could not write the mutants"
  rc=0
  "$HERE/run.sh" "$TEST_DIR/mutant.v" "$TEST_DIR/reordered_chains.txt" "$TEST_DIR/mutant" \
    >"$TEST_DIR/mutant.log" 2>&1 || rc=$?
  sed 's/^/  /' "$TEST_DIR/mutant.log"
  [ "$rc" -ne 0 ] && grep -qx 'SCAN SHIFT FAIL' "$TEST_DIR/mutant.log" \
    || { echo "self-test: mutant netlist was not rejected"; errors=$((errors + 1)); }
  for k in 0 1 2 3 4 5 6 7 8; do
    case "$k" in
      2|5|8) expected=FAIL ;;
      *)     expected=PASS ;;
    esac
    result=$(awk -v k="$k" '$1 == "chain" && $2 == k && $4 == "length" { print $NF }' \
      "$TEST_DIR/mutant.log")
    [ "$result" = "$expected" ] \
      || { echo "self-test: chain $k gave '${result:-nothing}', expected $expected"; errors=$((errors + 1)); }
  done

  # Chain 5 still shifts, so only its flop probes may disagree
  awk '$1 == "chain" && $2 == 5 && $4 == "length" { found = 1; ok = ($11 == 0 && $15 > 0) }
       END { exit !(found && ok) }' "$TEST_DIR/mutant.log" \
    || { echo "self-test: chain 5 order fault not seen as misplaced flops only"; errors=$((errors + 1)); }

  # Chain list with one flop dropped from chain 5
  awk '/^chain 5 /{ $4 = $4 - 1; dropped = 1; print; next }
       dropped == 1 && /^  /{ dropped = 2; next }
       { print }' "$CHAINS" >"$TEST_DIR/short_chains.txt"
  rc=0
  "$HERE/run.sh" "$NETLIST" "$TEST_DIR/short_chains.txt" "$TEST_DIR/short" \
    >"$TEST_DIR/short.log" 2>&1 || rc=$?
  sed 's/^/  /' "$TEST_DIR/short.log"
  [ "$rc" -ne 0 ] && grep -qx 'SCAN SHIFT FAIL' "$TEST_DIR/short.log" \
    || { echo "self-test: short chain list was not rejected"; errors=$((errors + 1)); }

  echo "self-test time $((SECONDS - START)) s"
  if [ "$errors" -eq 0 ]; then
    echo "SCAN SHIFT SELF-TEST PASS"
    exit 0
  fi
  echo "SCAN SHIFT SELF-TEST FAIL"
  exit 1
fi

# =============================================================================
# Chain list and flop count
# =============================================================================
rm -f "$WORK/chains.vh" "$WORK/chains.txt" "$WORK/sim.vvp" "$WORK"/*.log
python3 "$HERE/scan_chains.py" prepare "$NETLIST" "$CHAINS" \
  --library "$CELL_DIR/sky130_fd_sc_hd.v" \
  --include "$WORK/chains.vh" --summary "$WORK/chains.txt" \
  || die "chain list or netlist rejected"
[ "$(wc -l <"$WORK/chains.txt")" -eq 9 ] || die "chain summary incomplete"

# =============================================================================
# Compile and run
# =============================================================================
# FUNCTIONAL models without power pins match the write_verilog netlist. The
# unit delay on every flop keeps zero-delay clock buffers and gates race-free.
echo "scan_shift: netlist $NETLIST"
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$WORK" \
  -s scan_shift_tb -o "$WORK/sim.vvp" \
  "${CELLS[@]}" "$HERE/sram_stubs.v" "$NETLIST" "$HERE/scan_shift_tb.v" \
  >"$WORK/compile.log" 2>&1 || { tail -n 40 "$WORK/compile.log"; die "compile failed"; }
if [ -s "$WORK/compile.log" ]; then
  echo "scan_shift: compiler messages, first 20 of $(wc -l <"$WORK/compile.log")"
  head -n 20 "$WORK/compile.log"
fi

rc=0
SIM_LIMIT="${SCAN_SHIFT_TIMEOUT:-1800}"
timeout "$SIM_LIMIT" vvp -n "$WORK/sim.vvp" >"$WORK/sim.log" 2>&1 || rc=$?
[ "$rc" -ne 124 ] || die "simulation timed out after $SIM_LIMIT s"
[ "$rc" -eq 0 ] || { tail -n 40 "$WORK/sim.log"; die "vvp exit $rc"; }

# =============================================================================
# Verdict
# =============================================================================
# Every line of the log must be known, and every chain must report once with
# the length from the chain list.
rc=0
awk -v summary="$WORK/chains.txt" '
  BEGIN {
    while ((getline line < summary) > 0) {
      split(line, field, " ")
      clock[field[1]] = field[2]
      length_of[field[1]] = field[3]
    }
    failed = 0
  }
  /^SCAN CHAIN / {
    k = $3
    if (k in seen) { print "scan_shift: chain " k " reported twice"; failed = 1 }
    seen[k] = 1
    ok = ($4 == clock[k] && $6 == length_of[k] && $8 == $6 + $10 - 1 && $10 > 64 &&
          $12 == 0 && $14 == 0 && $16 == 0)
    printf "chain %s %-8s length %5d  shifted %5d  checked %4d  mismatches %4d  unknown %4d  misplaced %5d  %s\n",
           k, $4, $6, $8, $10, $12, $14, $16, ok ? "PASS" : "FAIL"
    if (!ok) failed = 1
    next
  }
  /^SCAN SIM END / { ended = 1; next }
  /^SCAN SIM TIMEOUT/ { print "scan_shift: " $0; failed = 1; next }
  /^chain [0-9]+ cycle [0-9]+: / { print "  " $0; next }
  /: \$finish called at / { next }
  { print "scan_shift: unexpected simulator output: " $0; failed = 1 }
  END {
    for (k in clock)
      if (!(k in seen)) { print "scan_shift: no result for chain " k; failed = 1 }
    if (!ended) { print "scan_shift: simulation did not reach its end"; failed = 1 }
    exit failed
  }
' "$WORK/sim.log" || rc=$?

echo "scan_shift: run time $((SECONDS - START)) s"
if [ "$rc" -eq 0 ]; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
