#!/usr/bin/env bash
# usage: tests/scan/run.sh DATABASE WORK_FOLDER
set -u
database=$1
work=$2
mkdir -p "$work"
failures=0

shift_chains() {
  local name=$1 design=$2
  local start=$SECONDS
  python3 scripts/scan_shift.py "$design" --work "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  echo "$name: $(tail -n 1 "$work/$name.log") ($((SECONDS - start)) s)"
  return $status
}

if ! shift_chains good "$database"; then
  echo "the flow's database fails; see $work/good.log"
  failures=$((failures + 1))
fi

for edit in tests/scan/edits/*.tcl; do
  name=$(basename "$edit" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$edit")
  printf 'read_db %s\nsource tests/scan/chain.tcl\nsource %s\nwrite_verilog %s\n' \
    "$database" "$edit" "$work/$name.v" > "$work/$name.edit.tcl"
  openroad -no_splash -threads 1 -exit "$work/$name.edit.tcl" > "$work/$name.edit.log" 2>&1 || {
    echo "could not apply $edit; see $work/$name.edit.log"
    failures=$((failures + 1))
    continue
  }
  if shift_chains "$name" "$work/$name.v"; then
    echo "missed $name: scan_shift passed it"
    failures=$((failures + 1))
  elif grep -qE "$expected" "$work/$name.log"; then
    echo "caught $name"
  else
    echo "missed $name: no line matches '$expected'; see $work/$name.log"
    failures=$((failures + 1))
  fi
done

[ "$failures" -eq 0 ]
