#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FOUR-STATE CHECK FAIL: $*"
  exit 1
}

# BROKEN COPY
# An unreset flop that reloads from a known value passes in RTL, because an unknown rst takes the
# else arm. The case therefore removes the reset of IRQ_STATUS, which holds its value and reaches irq
# once enabled.
if [ "${1:-}" = "--case" ]; then
  shift
  copy=build/xcheck/case/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
  cp $files "$copy"/ || fail "cannot copy the RTL"
  sed -i '/if (rst) begin/,/end else begin/ { /irq_status_q <= 7.d0;/d }' "$copy/tdfe_regfile.sv"
  changed=$(diff rtl/tdfe_regfile.sv "$copy/tdfe_regfile.sv" | grep -c '^[<>]')
  [ "$changed" = 1 ] || fail "the reset of irq_status_q was not found in tdfe_regfile.sv ($changed lines changed)"
  list=""
  for file in $files; do
    list="$list $copy/$(basename "$file")"
  done
  if "$0" $list; then
    echo "FOUR-STATE CASE FAIL: the check passed on IRQ_STATUS without reset"
    exit 1
  fi
  echo "FOUR-STATE CASE PASS: the check failed on IRQ_STATUS without reset"
  exit 0
fi

# RUN
case "${1:-}" in
  -*) echo "usage: $0 [--case] [RTL_FILE...]"; exit 2 ;;
esac
if [ $# -gt 0 ]; then
  for file in "$@"; do
    [ -f "$file" ] || fail "no file $file"
  done
  dir=build/xcheck/$(dirname "$1" | tr / _)
  mkdir -p "$dir"
  make -f tb/Makefile xcheck XCHECK_DIR="$dir" RTL_FILES="$*" > /dev/null 2>"$dir.make.err"
  status=$?
else
  dir=build/xcheck/rtl
  mkdir -p "$dir"
  make -f tb/Makefile xcheck XCHECK_DIR="$dir" > /dev/null 2>"$dir.make.err"
  status=$?
fi
log=$dir/xcheck.log

# VERDICT
[ -s "$log" ] || fail "no simulation log in $log ($(tail -n 1 "$dir.make.err" 2>/dev/null))"
grep -E '^ERROR|BENCH FAIL' "$log" | head -n 5
[ "$status" = 0 ] || fail "the simulator exited with an error, see $log"
grep -q '^ERROR' "$log" && fail "unknown outputs after reset, see $log"
grep -q 'xcheck: outputs known from rst_n rising' "$log" || fail "the run did not reach its end, see $log"
[ "$(grep -v '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"
grep 'xcheck: outputs known' "$log" | sed 's/^.*xcheck: //'
echo "FOUR-STATE CHECK PASS: $log"
