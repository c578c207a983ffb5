#!/usr/bin/env bash
# ============================================================================
# check_reset.sh: four-state reset check on RTL and netlist
# ============================================================================
#
# Usage: scripts/check_reset.sh [ROOT]    (ROOT defaults to the checkout)

set -u

ROOT=$(cd "${1:-$(dirname "$0")/..}" && pwd)
WORK=${RESET_CHECK_DIR:-$ROOT/build/checks/reset}
NETLIST=${RESET_CHECK_NETLIST:-$ROOT/build/ewc/results/1_2_yosys.v}

STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v
             $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
BENCH=$ROOT/scripts/ewc_reset_check_tb.sv

mkdir -p "$WORK"
cd "$ROOT" || exit 1
status=0

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Flip-flop outputs get 10 ps. With zero delay, a flop behind a gated or
# buffered clock in the netlist takes the new value of its neighbour's Q.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.01 (int_fwire_IQN, int_fwire_IQ);/' \
    "$STDCELL/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell_delayed.v"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run() {
  local name=$1
  shift
  echo "== $name"
  if ! iverilog -g2012 -DFUNCTIONAL -s ewc_reset_check_tb -o "$WORK/$name.vvp" \
       "$BENCH" "$@" > "$WORK/$name.build.log" 2>&1; then
    tail -n 20 "$WORK/$name.build.log"
    echo "RESET CHECK FAIL ($name: build)"
    status=1
    return
  fi
  vvp -n "$WORK/$name.vvp" > "$WORK/$name.log" 2>&1
  grep -E '^(UNKNOWN|ERROR|reset check:)' "$WORK/$name.log" | head -n 30
  if ! grep -qx "RESET CHECK PASS" "$WORK/$name.log"; then
    echo "RESET CHECK FAIL ($name)"
    status=1
  else
    echo "RESET CHECK PASS ($name)"
  fi
}

RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${RESET_CHECK_DESIGN:-design.json}")
run rtl $RTL "$STDCELL/sg13g2_udp.v" "$STDCELL/sg13g2_stdcell.v" $SRAM_MODELS

if [ -f "$NETLIST" ]; then
  run netlist "$NETLIST" "$STDCELL/sg13g2_udp.v" "$WORK/sg13g2_stdcell_delayed.v" $SRAM_MODELS
else
  echo "note: no netlist at $NETLIST, RTL only"
fi

exit $status
