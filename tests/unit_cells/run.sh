#!/usr/bin/env bash
# usage: tests/unit_cells/run.sh DATABASE WORK_FOLDER
set -u
database=$1
work=$2
mkdir -p "$work"
failures=0

count() {
  openroad -no_splash -exit -python scripts/unit_cells.py "$1" > "$2" 2>&1
}

expect_failure() {
  local name=$1 expected=$2 log=$3 status=$4
  if [ "$status" -eq 1 ] && grep -q "^unit cells: FAIL .*$expected" "$log"; then
    echo "caught $name"
  else
    echo "missed $name (exit $status, expected exit 1 and a FAIL line with '$expected'; see $log)"
    failures=$((failures + 1))
  fi
}

count "$database" "$work/good.log"
if [ $? -eq 0 ]; then
  echo "counted the flow's database"
else
  echo "the flow's database fails; see $work/good.log"
  failures=$((failures + 1))
fi

for edit in tests/unit_cells/*.tcl; do
  name=$(basename "$edit" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$edit")
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$database" "$edit" "$work/$name.odb" > "$work/$name.edit.tcl"
  openroad -no_splash -exit "$work/$name.edit.tcl" > "$work/$name.edit.log" 2>&1 || {
    echo "could not apply $edit; see $work/$name.edit.log"
    failures=$((failures + 1))
    continue
  }
  count "$work/$name.odb" "$work/$name.log"
  expect_failure "$name" "$expected" "$work/$name.log" $?
done

# a database cut short, as a copy that stopped part way
head -c 1000000 "$database" > "$work/truncated.odb"
count "$work/truncated.odb" "$work/truncated.log"
expect_failure truncated "cannot read" "$work/truncated.log" $?

[ "$failures" -eq 0 ]
