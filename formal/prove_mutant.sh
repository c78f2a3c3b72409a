#!/usr/bin/env bash
# ============================================================================
# prove_mutant.sh
# Equivalence of the RTL and one patched mutant
# ============================================================================

set -uo pipefail

# Status 0 for a proof, 1 for a counterexample, 2 for no verdict
open_result() {
  echo "prove_mutant: $*" >&2
  echo "MUTANT ${number:-?} OPEN"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
[[ $# -eq 1 ]] || open_result "usage: formal/prove_mutant.sh MUTANT"
number=$1
patch_file=$root/formal/mutants/$number.patch
time_limit=${PROOF_TIME_LIMIT:-1800}

for tool in yosys sby patch python3 timeout; do
  command -v $tool > /dev/null || open_result "$tool is not installed"
done
[[ -r $patch_file ]] || open_result "no patch $patch_file"

# ============================================================================
# Proof settings from the patch header
# ============================================================================

header() {
  sed -n "s/^Proof $1: *//p" "$patch_file" | head -n 1
}
top=$(header top)
harness=$(header files)
cut=$(header cut)
compare=$(header compare)
clocks=$(header clocks)
engine=$(header engine)
defines=$(header defines)
[[ -n $top ]] || open_result "the patch names no proof top"
engine=${engine:-abc pdr}

out=$(realpath -m "${PROOF_DIR:-$root/build/formal/mutant$number}")
rm -rf "$out"
mkdir -p "$out/gate" || open_result "cannot create $out"

# ============================================================================
# Mutated copy
# ============================================================================

cp -r "$root/rtl" "$out/gate/rtl" || open_result "cannot copy rtl"
patch -p1 -d "$out/gate" --batch --forward --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
  || open_result "the patch does not apply, see $out/patch.log"
grep -E "offset|fuzz" "$out/patch.log" | sed "s/^/prove_mutant: /"

mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))") \
  || open_result "cannot read design.json"

# The kit's clock gate cell takes its zero-delay model
gold=("$root/tests/power/sg13g2_slgcp_1.sv")
gate=("$root/tests/power/sg13g2_slgcp_1.sv")
for file in "${rtl_files[@]}"; do
  gold+=("$root/$file")
  gate+=("$out/gate/$file")
done
for file in $harness; do
  [[ -r $root/$file ]] || open_result "harness file $file not found"
  gold+=("$root/$file")
  gate+=("$root/$file")
done

define_flags=""
for define in $defines; do
  define_flags+=" -D $define"
done

# ============================================================================
# Miter
# ============================================================================

# Wires named under compare replace the top's outputs. They must be every
# signal by which the mutated logic reaches the rest, which then sees equal
# inputs in both copies until one of them differs.
#
# Modules named under cut are removed from both copies. Their outputs become
# inputs that both copies share, and their inputs become outputs that must
# agree, which holds the proof sound without their contents.
read_copy() {
  local name=$1
  shift
  echo "read_slang --top $top$define_flags --ignore-assertions $*"
  echo "hierarchy -top $top"
  for module in $cut; do
    echo "blackbox $module"
  done
  echo "proc"
  echo "flatten"
  if [[ -n $compare ]]; then
    echo "delete -output o:*"
    for wire in $compare; do
      echo "expose w:$wire"
    done
  fi
  for module in $cut; do
    echo "expose -evert t:$module"
  done
  echo "rename $top $name"
  echo "hierarchy -top $name"
  echo "design -stash $name"
}

# Both copies start from zeros, as the mutant draw's own proofs do, and every
# input including the resets is free from the first cycle on.
{
  echo "[options]"
  echo "mode prove"
  [[ $clocks == gated ]] && echo "multiclock on"
  echo
  echo "[engines]"
  echo "$engine"
  echo
  echo "[script]"
  read_copy gold "${gold[@]}"
  read_copy gate "${gate[@]}"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  # No -ignore_gold_x: setundef below turns its x constant into 0, and the
  # miter then ignores every bit where the RTL is 0. A mutant that changes a
  # compared register in every cycle (w10_r4) was proved in 2 s that way.
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "setundef -zero -init"
  echo "opt_clean"
  echo "stat"
} > "$out/proof.sby"

# ============================================================================
# Proof
# ============================================================================

echo "prove_mutant: mutant $number at $top, engine $engine${compare:+, comparing $compare}${cut:+, $cut cut}"
start=$SECONDS
(cd "$out" && timeout "$time_limit" sby -f proof.sby) > "$out/sby.log" 2>&1
status=$?
grep -E "summary|DONE|engine_0: *(Status|##.*(Proof|Assert))" "$out/sby.log" | tail -n 4 | sed "s/^/  /"
echo "prove_mutant: $((SECONDS - start)) s"

[[ $status -eq 124 ]] && open_result "no verdict after $time_limit s"
if grep -q "DONE (PASS" "$out/sby.log"; then
  echo "MUTANT $number PROVED"
  exit 0
fi
if grep -q "DONE (FAIL" "$out/sby.log"; then
  echo "prove_mutant: counterexample in $out/proof/engine_0" >&2
  echo "MUTANT $number SEEN"
  exit 1
fi
open_result "sby ended without a proof (status $status), see $out/sby.log"
