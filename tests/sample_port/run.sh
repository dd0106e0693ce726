#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Sample port and burst period cases in Icarus
# -----------------------------------------------------------------------------
# Usage: tests/sample_port/run.sh [RTL_DIR] [PLUSARG ...]
# RTL_DIR defaults to rtl/; file names come from design.json "files".
set -euo pipefail

die() { echo "sample_port: $*" >&2; echo "0 passed, 1 failed"; exit 1; }

# Paths
ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
TB="$ROOT/tests/sample_port/sample_port_tb.v"
BUILD="${SAMPLE_PORT_BUILD:-$ROOT/build/sample_port}"
RTL_DIR="${1:-$ROOT/rtl}"
RTL_DIR="$(cd "$RTL_DIR" 2>/dev/null && pwd)" || die "no RTL folder ${1:-rtl}"
shift $(( $# > 0 ? 1 : 0 ))
SIM_LIMIT="${SAMPLE_PORT_TIMEOUT:-600}"

# Tools
for tool in iverilog vvp jq awk timeout; do
  command -v "$tool" >/dev/null || die "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT not set"

# Kit models
SRAM_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
CELL_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
MACROS=()
for macro in $(jq -r '.macros[]' "$ROOT/design.json"); do
  MACROS+=("$SRAM_DIR/$macro.v")
done
[ "${#MACROS[@]}" -gt 0 ] || die "no macros in design.json"
CELLS=("$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v")

# RTL files
RTL=()
for f in $(jq -r '.files[]' "$ROOT/design.json"); do
  RTL+=("$RTL_DIR/$(basename "$f")")
done
[ "${#RTL[@]}" -gt 0 ] || die "no files in design.json"

for f in "$TB" "${RTL[@]}" "${MACROS[@]}" "${CELLS[@]}"; do
  [ -f "$f" ] || die "missing file $f"
done

mkdir -p "$BUILD/models"
rm -f "$BUILD/sim.vvp" "$BUILD/sim.log" "$BUILD/compile.log" "$BUILD"/models/*.v

# SRAM models
# Icarus needs mem declared before use, and the access messages of every
# cycle are switched off because they would slow the run tenfold.
MODELS=()
for f in "${MACROS[@]}"; do
  out="$BUILD/models/$(basename "$f")"
  decl='^ *reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];'
  verbose='^ *parameter VERBOSE = 1 ;'
  grep -qE "$decl" "$f" || die "no mem declaration in $f"
  grep -qE "$verbose" "$f" || die "no VERBOSE parameter in $f"
  awk -v re="$decl" -v verbose="$verbose" '
    $0 ~ re { next }
    $0 ~ verbose { print "  parameter VERBOSE = 0 ;"; next }
    { print }
    /^ *reg +\[DATA_WIDTH-1:0\] +dout0;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
  ' "$f" >"$out"
  grep -qE "$decl" "$out" || die "could not patch $f"
  MODELS+=("$out")
done
MODELS+=("${CELLS[@]}")

# Compile
echo "sample_port: RTL from $RTL_DIR"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s sample_port_tb \
  -o "$BUILD/sim.vvp" "$TB" "${RTL[@]}" "${MODELS[@]}" \
  >"$BUILD/compile.log" 2>&1 || { cat "$BUILD/compile.log"; die "compile failed"; }

# Run
START=$SECONDS
rc=0
timeout "$SIM_LIMIT" vvp -n "$BUILD/sim.vvp" "$@" >"$BUILD/sim.log" 2>&1 || rc=$?
[ "$rc" -ne 124 ] || die "simulation timed out after $SIM_LIMIT s, see $BUILD/sim.log"
[ "$rc" -eq 0 ] || { tail -n 20 "$BUILD/sim.log"; die "vvp exit $rc"; }
echo "sample_port: simulation $((SECONDS - START)) s, log $BUILD/sim.log"

# =============================================================================
# Verdict
# =============================================================================
# A case passes on its own PASS line with no RTL assertion between its begin
# and end. An assertion outside every case, a setup failure, an unknown line
# or a missing end line fails the run.
awk '
  function verdict(ok, text) {
    printf "%s %s\n", ok ? "PASS" : "FAIL", text
    if (ok) passed++; else failed++
  }
  /^CASE [^ ]+ begin$/ { open = $2; errors = 0; first_error = ""; next }
  /^CASE [^ ]+ (PASS|FAIL):/ {
    name = $2
    if (name != open) { verdict(0, name " ended without its begin line"); open = ""; next }
    text = $0
    sub(/^CASE /, "", text)
    sub(/ (PASS|FAIL):/, ":", text)
    if (errors > 0) text = text ", " errors " RTL assertions, first: " first_error
    verdict($3 == "PASS:" && errors == 0, text)
    open = ""
    next
  }
  /^(ERROR|FATAL): / {
    message = $0
    sub(/^[A-Z]+: [^ ]+: /, "", message)
    if ((getline where) > 0 && where ~ /^ +Time: /) {
      sub(/^ +/, "", where)
      gsub(/ +/, " ", where)
      message = message " (" where ")"
    }
    if (open != "") { errors++; if (first_error == "") first_error = message }
    else { verdict(0, "assertion outside a case: " message) }
    next
  }
  /^RING FAIL/ { print; next }
  /^SAMPLE_PORT END / { ended = 1; next }
  /: \$finish called at / { next }
  { verdict(0, "unexpected simulator output: " $0) }
  END {
    if (open != "") verdict(0, open " has no end line")
    if (!ended) verdict(0, "simulation did not reach its end")
    if (passed + failed == 0) verdict(0, "no case ran")
    printf "%d passed, %d failed\n", passed, failed
    exit failed > 0
  }
' "$BUILD/sim.log"
