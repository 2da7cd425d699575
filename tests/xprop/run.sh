#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
netlist=
build_arg=

while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      netlist=$2
      shift 2
      ;;
    *)
      build_arg=$1
      shift
      ;;
  esac
done

build=$(mkdir -p "${build_arg:-$root/build/xprop}" && cd "${build_arg:-$root/build/xprop}" && pwd)
failures=0
started=$SECONDS

fail() {
  echo "$1"
  failures=$((failures + 1))
}

# compile NAME TOP FILE...
# Icarus warns that an always_comb with a constant part select is sensitive to the
# whole vector. That only adds evaluations, so it is the one unsupported feature let through.
compile() {
  local name=$1
  local top=$2
  shift 2
  local log=$build/$name.build.log

  if ! iverilog -g2012 -s "$top" -o "$build/$name.vvp" "$@" > "$log" 2>&1; then
    fail "$name: iverilog failed, see $log"
    return 1
  fi
  if grep -v "constant selects in always_\* processes are not fully supported" "$log" \
      | grep -qiE "error|sorry|syntax"; then
    fail "$name: iverilog reported problems, see $log"
    return 1
  fi
}

# expect_pass NAME PROGRAM PREFIX PLUSARG..., the log goes to $build/NAME.log
expect_pass() {
  local name=$1
  local program=$2
  local prefix=$3
  shift 3
  local begin=$SECONDS

  if vvp -n "$build/$program.vvp" "$@" > "$build/$name.log" 2>&1 && grep -q "^$prefix: PASS" "$build/$name.log" \
      && ! grep -q "FAIL" "$build/$name.log"; then
    grep "^$prefix:" "$build/$name.log"
    echo "$name: pass ($((SECONDS - begin)) s)"
  else
    grep "^$prefix:\|FATAL\|rror" "$build/$name.log" | head -n 40
    fail "$name: failed, see $build/$name.log"
  fi
}

# expect_fail NAME PROGRAM PATTERN PLUSARG...
expect_fail() {
  local name=$1
  local program=$2
  local pattern=$3
  shift 3
  local begin=$SECONDS

  if vvp -n "$build/$program.vvp" "$@" > "$build/$name.log" 2>&1; then
    fail "$name: passed, but it must fail, see $build/$name.log"
  elif grep -qE "$pattern" "$build/$name.log"; then
    grep -E "$pattern" "$build/$name.log" | head -n 3
    echo "$name: failed as expected ($((SECONDS - begin)) s)"
  else
    fail "$name: failed without the expected '$pattern', see $build/$name.log"
  fi
}

# mutate NAME FILE SED_SCRIPT, sets mutant_sources to the RTL with the changed copy in $build/NAME/
mutate() {
  local name=$1
  local file=$2
  local script=$3
  local copy=$build/$name/$(basename "$file")

  mkdir -p "$build/$name"
  sed "$script" "$root/$file" > "$copy"
  if cmp -s "$root/$file" "$copy"; then
    fail "$name: the edit '$script' did not change $file"
    return 1
  fi

  mutant_sources=()
  for source in "${rtl_sources[@]}"; do
    if [ "$source" = "$root/$file" ]; then
      mutant_sources+=("$copy")
    else
      mutant_sources+=("$source")
    fi
  done
}

# sram and clock gate models
# The bank model counts writes into a package variable, which Icarus cannot assign
# through a scope. The count is not used here, so those lines are dropped from copies.
mkdir -p "$build/models"
for model in "$root"/tb/models/*.sv; do
  sed '/bank_monitor_pkg::/d' "$model" > "$build/models/$(basename "$model")"
done
if grep -q "bank_monitor_pkg" "$build"/models/*.sv; then
  fail "models: a bank monitor reference is left in $build/models"
fi

# The kit's Verilog cell models cover RVT only and clash with the Liberty models below,
# so only the clock gate and its latch primitive are taken from them.
platform_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^primitive altos_latch / && !seen {copy = 1; seen = 1}
     /^module ICGx1_ASAP7_75t_R / {copy = 1}
     copy {print}
     /^end(primitive|module)/ {copy = 0}' "$platform_cells" > "$build/models/icg.v"
if ! grep -q "^module ICGx1_ASAP7_75t_R" "$build/models/icg.v"; then
  fail "models: no ICGx1_ASAP7_75t_R model in $platform_cells"
fi

# rtl
# The RTL of design.json is simulated, with the kit's own model of the clock gate cell.
mapfile -t rtl_files < <(python3 -c "import json, sys
for name in json.load(open(sys.argv[1]))['files']:
    print(name)" "$root/design.json")
if [ "${#rtl_files[@]}" -eq 0 ]; then
  fail "rtl: no files in design.json"
fi

rtl_sources=()
for file in "${rtl_files[@]}"; do
  rtl_sources+=("$root/$file")
done
bench=$root/tests/xprop/xprop_tb.sv

if compile rtl xprop_tb "$bench" "${rtl_sources[@]}" "$build"/models/*.sv "$build/models/icg.v"; then
  expect_pass rtl rtl xprop
fi

# rtl mutants
# Each removes one reset from a control register and must leave its output unknown.
if mutate mutant_bvalid rtl/axi_regs.sv "/s_axi_bvalid <= 1'b0;/d"; then
  if compile mutant_bvalid xprop_tb "$bench" "${mutant_sources[@]}" "$build"/models/*.sv "$build/models/icg.v"; then
    expect_fail mutant_bvalid mutant_bvalid "output s_axi_bvalid +FAIL"
  fi
fi

if mutate mutant_enabled rtl/band_in_port.sv "0,/enabled <= 1'b0;/{//d}"; then
  if compile mutant_enabled xprop_tb "$bench" "${mutant_sources[@]}" "$build"/models/*.sv "$build/models/icg.v"; then
    expect_fail mutant_enabled mutant_enabled "output band_in_ready +FAIL"
  fi
fi

# gate netlist
# With --netlist, the given synthesized netlist (results/asap7/icd_engine/base/1_2_yosys.v of the
# flow) is also simulated. Its cells are modelled from the SS Liberty files by Yosys, whose flops
# start unknown, and the clock gate uses the kit's model as above.
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    fail "netlist: $netlist not found"
  else
    begin=$SECONDS
    liberty=()
    for family in AO INVBUF OA SIMPLE SEQ; do
      for threshold in RVT LVT SLVT; do
        for file in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${threshold}_SS_*.lib*; do
          [ -f "$file" ] && liberty+=("$file")
        done
      done
    done
    if [ "${#liberty[@]}" -ne 15 ]; then
      fail "cells: expected 15 SS Liberty files, found ${#liberty[@]}"
    fi

    # the clock gates have no function in Liberty, so they are left out of these models
    commands=""
    for file in "${liberty[@]}"; do
      commands+="read_liberty -ignore_miss_func $file; "
    done
    if yosys -q -l "$build/cells.yosys.log" -p "${commands}write_verilog -noattr $build/models/cells.v" \
        > /dev/null 2>&1; then
      echo "cells: $(grep -c '^module' "$build/models/cells.v") models from ${#liberty[@]} Liberty files ($((SECONDS - begin)) s)"
    else
      fail "cells: yosys failed, see $build/cells.yosys.log"
    fi

    # every sequential cell of the netlist must be one that cell_tb checks
    tested=$(grep -oE '"[A-Za-z0-9]+_ASAP7_75t_[A-Z]+"' "$root/tests/xprop/cell_tb.sv" | tr -d '"'; echo ICGx1_ASAP7_75t_R)
    for cell in $(grep -oE '^\s*(DFF|SDF|DHL|DLL|ICG|ASYNC)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | tr -d ' ' | sort -u); do
      if ! grep -qx "$cell" <<< "$tested"; then
        fail "cells: $cell is in the netlist but has no four-state check in cell_tb"
      fi
    done

    if compile cells cell_tb "$root/tests/xprop/cell_tb.sv" "$build/models/cells.v" "$build/models/icg.v"; then
      expect_pass cells cells cells
    fi

    # a flop model that starts at 0 must fail
    mkdir -p "$build/mutant_cells"
    sed 's/^\(\s*\)reg IQN;/\1reg IQN = 1'"'"'b0;/' "$build/models/cells.v" > "$build/mutant_cells/cells.v"
    if cmp -s "$build/models/cells.v" "$build/mutant_cells/cells.v"; then
      fail "mutant_cells: no flop model was changed"
    elif compile mutant_cells cell_tb "$root/tests/xprop/cell_tb.sv" "$build/mutant_cells/cells.v" \
        "$build/models/icg.v"; then
      expect_fail mutant_cells mutant_cells "DFFHQNx1_ASAP7_75t_L +FAIL, QN 0 at start"
    fi

    begin=$SECONDS
    if compile netlist xprop_tb "$bench" "$netlist" "$build/models/cells.v" "$build"/models/fakeram*.sv \
        "$build/models/icg.v"; then
      echo "netlist: compiled in $((SECONDS - begin)) s"
      expect_pass netlist netlist xprop
      expect_fail netlist_no_reset netlist "output band_in_ready +FAIL" +skip_core_reset
    fi
  fi
else
  echo "netlist: not simulated, no --netlist given"
fi

if [ "$failures" -ne 0 ]; then
  echo "xprop: $failures failed ($((SECONDS - started)) s)"
  exit 1
fi
echo "xprop: all passed ($((SECONDS - started)) s)"
