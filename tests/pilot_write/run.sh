#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Core reset against the pilot macro's write controls
# -----------------------------------------------------------------------------
# Usage: tests/pilot_write/run.sh [RTL_DIR]
# RTL_DIR defaults to rtl/; file names come from design.json "files".
set -euo pipefail

die() { echo "pilot_write: $*" >&2; echo "0 passed, 1 failed"; exit 1; }

# Paths
HERE="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
ROOT="$(cd "$HERE/../.." && pwd)"
BUILD="${PILOT_WRITE_BUILD:-$ROOT/build/pilot_write}"
RTL_DIR="${1:-$ROOT/rtl}"
RTL_DIR="$(cd "$RTL_DIR" 2>/dev/null && pwd)" || die "no RTL folder ${1:-rtl}"
SIM_LIMIT="${PILOT_WRITE_TIMEOUT:-300}"

# Pilot macro and the pins that a write registers
INSTANCE="u_pilot.u_macro"
MACRO="sky130_sram_1kbyte_1rw1r_32x256_8"
PINS="csb0,web0,addr0,din0,wmask0"

# Tools
for tool in yosys python3 jq iverilog vvp awk timeout; do
  command -v "$tool" >/dev/null || die "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT not set"

# Kit models
SRAM_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
CELL_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
BLACKBOXES="$CELL_DIR/sky130_fd_sc_hd__blackbox.v"
CELLS=("$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v")
MACROS=()
for macro in $(jq -r '.macros[]' "$ROOT/design.json"); do
  MACROS+=("$SRAM_DIR/$macro.v")
done
[ "${#MACROS[@]}" -gt 0 ] || die "no macros in design.json"

# RTL files
RTL=()
for f in $(jq -r '.files[]' "$ROOT/design.json"); do
  RTL+=("$RTL_DIR/$(basename "$f")")
done
[ "${#RTL[@]}" -gt 0 ] || die "no files in design.json"
TOP="$(jq -r '.top' "$ROOT/design.json")"

for f in "$HERE/cone.py" "$HERE/pilot_write_tb.v" "$BLACKBOXES" "${CELLS[@]}" "${MACROS[@]}" "${RTL[@]}"; do
  [ -f "$f" ] || die "missing file $f"
done

mkdir -p "$BUILD/models"
rm -f "$BUILD"/*.json "$BUILD"/*.log "$BUILD/sim.vvp" "$BUILD"/models/*.v
echo "pilot_write: RTL from $RTL_DIR"

# =============================================================================
# Registers behind the write pins
# =============================================================================
yosys -q -l "$BUILD/yosys.log" -p "
  read_verilog -lib ${MACROS[*]}
  read_verilog -lib $BLACKBOXES
  read_slang --top $TOP ${RTL[*]}
  hierarchy -top $TOP
  proc
  flatten
  opt_dff
  write_json $BUILD/cce.json
" >/dev/null 2>&1 || { tail -n 20 "$BUILD/yosys.log"; die "yosys failed, see $BUILD/yosys.log"; }
[ -s "$BUILD/cce.json" ] || die "yosys wrote no netlist"

python3 "$HERE/cone.py" "$BUILD/cce.json" --top "$TOP" --instance "$INSTANCE" --type "$MACRO" --pins "$PINS" \
  >"$BUILD/cone.log" 2>&1 || true
grep -vE '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/cone.log" | sed 's/^\(PASS\|FAIL\) /\1 cone: /'
grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/cone.log" || die "cone check gave no result, see $BUILD/cone.log"

# =============================================================================
# Timed simulation
# =============================================================================
# Icarus needs mem declared before use; the access messages are switched off.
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

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s pilot_write_tb -o "$BUILD/sim.vvp" \
  "$HERE/pilot_write_tb.v" "${RTL[@]}" "${MODELS[@]}" "${CELLS[@]}" \
  >"$BUILD/compile.log" 2>&1 || { cat "$BUILD/compile.log"; die "compile failed"; }
rc=0
timeout "$SIM_LIMIT" vvp -n "$BUILD/sim.vvp" >"$BUILD/sim.log" 2>&1 || rc=$?
[ "$rc" -ne 124 ] || die "simulation timed out after $SIM_LIMIT s, see $BUILD/sim.log"
[ "$rc" -eq 0 ] || { tail -n 20 "$BUILD/sim.log"; die "vvp exit $rc"; }

# =============================================================================
# Verdict
# =============================================================================
# A simulated case passes on its own PASS line with no RTL assertion inside
# it; an assertion outside every case or an unknown line fails the run.
awk -v cone="$BUILD/cone.log" '
  function verdict(ok, text) {
    printf "%s %s\n", ok ? "PASS" : "FAIL", text
    if (ok) passed++; else failed++
  }
  BEGIN {
    while ((getline line < cone) > 0)
      if (line ~ /^[0-9]+ passed, [0-9]+ failed$/) { split(line, field, " "); passed += field[1]; failed += field[3] }
  }
  /^CASE [^ ]+ begin$/ { open = $2; errors = 0; first_error = ""; next }
  /^CASE [^ ]+ (PASS|FAIL):/ {
    name = $2
    if (name != open) { verdict(0, "sim " name " ended without its begin line"); open = ""; next }
    text = $0
    sub(/^CASE /, "sim ", text)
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
    else { verdict(0, "sim assertion outside a case: " message) }
    next
  }
  /^(WINDOW|TABLE|RING FAIL) / { print "  " $0; next }
  /^PILOT_WRITE END / { ended = 1; next }
  /: \$finish called at / { next }
  { verdict(0, "sim unexpected simulator output: " $0) }
  END {
    if (open != "") verdict(0, "sim " open " has no end line")
    if (!ended) verdict(0, "sim did not reach its end")
    printf "%d passed, %d failed\n", passed, failed
    exit failed > 0
  }
' "$BUILD/sim.log"
