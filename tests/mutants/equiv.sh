#!/bin/bash
# Mutant equivalence proofs
# Usage: tests/mutants/equiv.sh [--counterexample] NAME or path of a .proof file ...
# With --counterexample every proof must end in a counterexample instead.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${EQUIV_BUILD:-build/equiv}
seconds=${EQUIV_SECONDS:-1800}

expect=proof
if [ "${1:-}" = --counterexample ]; then
  expect=counterexample
  shift
fi
proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  echo "[equiv] no proof named"
  exit 1
fi

# Write the harness from the unit's port list: the miter of the two copies, or
# with check=1 the unit alone with the properties of the constraints file, or
# with matched=1 the module core that Yosys builds from both copies.
# Wide outputs are compared in slices of 16 bits, each a property of its own
# with a smaller cone, which PDR proves one at a time.
write_harness() {
  awk -v check="$1" -v matched="$7" -v top="$2" -v clock="$3" -v reset="$4" -v params="$5" -v toggle="$6" '
    $1 == "input" || $1 == "output" { dir[++n] = $1; width[n] = $2; name[n] = $3 }
    END {
      print "module equiv ("
      sep = ""
      for (i = 1; i <= n; i++) if (dir[i] == "input") { printf "%s  input %s %s", sep, width[i], name[i]; sep = ",\n" }
      print "\n);"
      if (matched) {
        print "  core u_core ("
        sep = ""
        for (i = 1; i <= n; i++) if (dir[i] == "input") { printf "%s    .%s(%s)", sep, name[i], name[i]; sep = ",\n" }
        print "\n  );"
      }
      copies = matched ? 0 : (check ? 1 : 2)
      for (side = 0; side < copies; side++) {
        copy = side ? "gate" : "gold"
        prefix = check ? "" : copy "_"
        for (i = 1; i <= n; i++) if (dir[i] == "output") printf "  wire %s %s%s;\n", width[i], prefix, name[i]
        printf "  %s_%s %s %s (\n", copy, top, params, copy
        for (i = 1; i <= n; i++) printf "    .%s(%s%s)%s\n", name[i], (dir[i] == "output" ? prefix : ""), name[i], (i < n ? "," : "")
        print "  );"
      }
      if (toggle == "on") printf "  clock_toggle u_toggle (.clk(%s));\n", clock
      if (!check) {
        print "  reg started = 1'\''b0;"
        printf "  always @(posedge %s) started <= 1'\''b1;\n", clock
        print "  always @* begin"
        printf "    if (!started) assume (!%s);\n", reset
        for (i = 1; i <= n && !matched; i++) {
          if (dir[i] != "output") continue
          msb = width[i]; gsub(/^\[|:.*$/, "", msb); msb += 0
          if (msb + 1 <= 32) {
            printf "    assert (gold_%s == gate_%s);\n", name[i], name[i]
            continue
          }
          for (low = 0; low <= msb; low += 16) {
            high = (low + 15 > msb) ? msb : low + 15
            printf "    assert (gold_%s[%d:%d] == gate_%s[%d:%d]);\n", name[i], high, low, name[i], high, low
          }
        }
        print "  end"
      }
      print "  `include \"constraints.svh\""
      print "endmodule"
    }'
}

# Run one proof and print its verdict
run_proof() {
  local definition=$1
  local name file top sources clock reset parameters patch constraints check multiclock engine generate unmatched depth
  name=$(basename "$definition" .proof)
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  file=""
  top=""
  sources=""
  clock=clk
  reset=rst_n
  parameters=""
  patch=""
  constraints=""
  check=0
  multiclock=off
  engine="abc scorr; pdr"
  generate=""
  unmatched=""
  depth=0
  if [ ! -r "$definition" ]; then
    echo "[equiv] $name: cannot read $definition"
    return 1
  fi
  # shellcheck source=/dev/null
  . "$definition"

  # Write the sources that the definition derives, into $dir
  if [ -n "$generate" ] && ! eval "$generate"; then
    echo "[equiv] $name: ERROR in writing the derived sources"
    return 1
  fi
  echo "[equiv] $name: $top, $(echo "$sources" | wc -w) sources"

  # Copy the sources twice, with the module names and file names of each copy prefixed
  local modules
  modules=$(grep -ho '^module [A-Za-z0-9_]*' $sources | awk '{print $2}' | paste -sd '|')
  local packages="" gold_files="" gate_files=""
  local copy source target
  for source in $sources; do
    if ! grep -q '^module ' "$source"; then
      cp "$source" "$dir/"
      packages="$packages $(basename "$source")"
      continue
    fi
    for copy in gold gate; do
      target=${copy}_$(basename "$source")
      if [ "$copy" = gate ] && [ "$source" = "$file" ]; then
        sed -e "$patch" "$source" | sed -E "s/\\b($modules)\\b/${copy}_\\1/g" > "$dir/$target"
      else
        sed -E "s/\\b($modules)\\b/${copy}_\\1/g" "$source" > "$dir/$target"
      fi
      if [ "$copy" = gold ]; then gold_files="$gold_files $target"; else gate_files="$gate_files $target"; fi
    done
  done

  # Check that the patch changed the mutated file
  if [ -n "$file" ]; then
    local base
    base=$(basename "$file")
    diff <(sed 's/\bgold_/gate_/g' "$dir/gold_$base") "$dir/gate_$base" > "$dir/patch.diff"
    if [ ! -s "$dir/patch.diff" ]; then
      echo "[equiv] $name: the patch changes nothing in $file"
      echo "[equiv] $name: ERROR"
      return 1
    fi
  fi

  # Read the port list of the unit
  if ! (cd "$dir" && yosys -q -l ports.log -p "read_slang $packages $gold_files; hierarchy -top gold_$top; tee -q -o ports.txt portlist gold_$top") > /dev/null 2>&1; then
    echo "[equiv] $name: Yosys cannot read the unit, see $dir/ports.log"
    echo "[equiv] $name: ERROR"
    return 1
  fi

  # Write the harness and the constraints it includes
  local instance_parameters=""
  [ -n "$parameters" ] && instance_parameters="#($parameters)"
  printf '%s\n' "$constraints" > "$dir/constraints.svh"
  cp tests/mutants/clock_toggle.v "$dir/"
  local matched=0
  [ "$depth" -gt 0 ] && matched=1
  printf '%s\n' $unmatched > "$dir/unmatched.txt"
  write_harness "$check" "$top" "$clock" "$reset" "$instance_parameters" "$multiclock" "$matched" < "$dir/ports.txt" > "$dir/equiv.sv"
  [ "$check" = 1 ] && gate_files=""

  # Prove from a start of zeros with the reset applied
  # Memories and the clock logic of multiclock mode are mapped to flip-flops before the zeros are set,
  # because flip-flops that the later steps add start from any value, which differs between the copies.
  # With depth set, every internal signal that both copies name alike is compared
  # too, except the unmatched ones that the mutant changes, and the whole set is
  # proved by k-induction over that many steps.
  {
    echo "[options]"
    echo "mode prove"
    [ "$matched" = 1 ] && echo "depth $depth"
    echo "multiclock $multiclock"
    echo "timeout $seconds"
    echo
    echo "[engines]"
    if [ "$matched" = 1 ]; then echo "smtbmc yices"; else echo "$engine"; fi
    echo
    echo "[script]"
    echo "read_verilog -formal clock_toggle.v"
    if [ "$matched" = 1 ]; then
      echo "read_slang$packages$gold_files$gate_files"
      echo "proc"
      echo "flatten -nocleanup"
      echo "memory_map"
      echo "opt_clean"
      echo "equiv_make -make_assert -blacklist unmatched.txt gold_$top gate_$top core"
      echo "read_verilog -formal -sv equiv.sv"
      echo "hierarchy -top equiv"
      echo "proc"
      echo "flatten -nocleanup"
    else
      echo "read_slang$packages$gold_files$gate_files equiv.sv"
      echo "prep -top equiv"
    fi
    echo "memory_map"
    [ "$multiclock" = on ] && echo "clk2fflogic"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for path in $packages $gold_files $gate_files equiv.sv constraints.svh clock_toggle.v unmatched.txt; do echo "$path"; done
  } > "$dir/equiv.sby"
  local start
  start=$(date +%s)
  (cd "$dir" && timeout $((seconds + 120)) sby -f equiv.sby > sby.log 2>&1)
  local status
  status=$(cat "$dir/equiv/status" 2>/dev/null | awk '{print $1}')
  local verdict
  case "$status" in
    PASS) verdict=PROVED ;;
    FAIL) verdict=COUNTEREXAMPLE ;;
    *) verdict=UNDECIDED ;;
  esac
  echo "[equiv] $name: $verdict in $(( $(date +%s) - start )) s (sby status ${status:-none})"
  if [ "$verdict" = COUNTEREXAMPLE ]; then
    ls "$dir"/equiv/engine_0/*.vcd 2>/dev/null | head -n 1 | sed "s/^/[equiv] $name: trace /"
  fi
  if [ "$expect" = counterexample ]; then
    [ "$verdict" = COUNTEREXAMPLE ]
  else
    [ "$verdict" = PROVED ]
  fi
}

failed=0
for proof in "${proofs[@]}"; do
  case $proof in
    *.proof) definition=$proof ;;
    *) definition=tests/mutants/$proof.proof ;;
  esac
  run_proof "$definition" || failed=$((failed + 1))
done
if [ "$expect" = counterexample ]; then
  echo "[equiv] $(( ${#proofs[@]} - failed )) of ${#proofs[@]} ended in the expected counterexample"
else
  echo "[equiv] $(( ${#proofs[@]} - failed )) of ${#proofs[@]} proved"
fi
[ $failed -eq 0 ]
