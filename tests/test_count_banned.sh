#!/usr/bin/env bash
# Runs from the project root: bash tests/test_count_banned.sh
set -u
cases=tests/cases/cell_list
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command exits with STATUS and prints PATTERN
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" >"$scratch/out" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$pattern" "$scratch/out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got, expected $status and '$pattern')"
    sed 's/^/    /' "$scratch/out"
    failed=$((failed + 1))
  fi
}

# NETLISTS AND DEF
expect clean_netlist 0 "ok, 0 banned of 8 kit instances, 0 macros" python3 scripts/count_banned.py "$cases/clean.v"
expect banned_netlist 1 "1  sky130_fd_sc_hd__a22oi_1" python3 scripts/count_banned.py "$cases/banned.v"
expect full_adder_netlist 1 "1  sky130_fd_sc_hd__fa_1" python3 scripts/count_banned.py "$cases/full_adder.v"
expect banned_def 1 "1  sky130_fd_sc_hd__mux4_1" python3 scripts/count_banned.py "$cases/banned.def"
expect unreadable_netlist 1 "cannot read it" python3 scripts/count_banned.py "$cases/broken.v"
expect missing_file 1 "cannot read it" python3 scripts/count_banned.py "$cases/absent.v"
expect one_bad_of_two 1 "clean.v: ok" python3 scripts/count_banned.py "$cases/clean.v" "$cases/banned.v"
sed 's/sky130_fd_sc_hd__a21oi_1/sky130_fd_sc_hdll__a21oi_1/' "$cases/clean.v" > "$scratch/foreign.v"
expect foreign_cell 1 "neither a cell of sky130_fd_sc_hd nor a macro" python3 scripts/count_banned.py "$scratch/foreign.v"

# RULES FROM THE FUNCTION
expect disguised_aoi 0 "aoi_oai *1 " python3 scripts/cell_list.py --liberty "$cases/disguised.lib" --out "$scratch/disguised"
if [ "$(cat "$scratch/disguised/banned.txt" 2>/dev/null)" = "sky130_fd_sc_hd__gate_1" ]; then
  echo "PASS disguised_aoi_list"
  passed=$((passed + 1))
else
  echo "FAIL disguised_aoi_list: banned.txt should hold sky130_fd_sc_hd__gate_1 alone"
  failed=$((failed + 1))
fi
expect misnamed_cell 1 "the name says aoi_oai" python3 scripts/cell_list.py --liberty "$cases/misnamed.lib" --out "$scratch/misnamed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
