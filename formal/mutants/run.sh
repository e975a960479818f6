#!/bin/bash
# runs one mutant proof. formal/mutants/NAME.sby names its mutation in a line
#   # mutant: tests/cases/CASE.sed rtl/.../FILE.sv [more RTL files that the script changes]
# and its expected outcome in a line "# expect: pass" (proved equivalent) or "# expect: fail" (a
# counterexample). The script is applied to scratch copies under build/mutant-proofs/NAME/gate, never
# to rtl/, and must change them. The .sby has the tasks proof (the miter) and reach (a cover run that
# shows the assumptions leave traffic through, so that the proof is not vacuous); reach must pass
# whatever the proof's outcome. Prints one line per task and exits 0 when every outcome is the expected
# one: an undecided, timed-out or broken proof is never a pass.
set -u
name=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
sby_file=$root/formal/mutants/$name.sby
out=$root/build/mutant-proofs/$name
[ -f "$sby_file" ] || { echo "mutant-proofs: no $sby_file"; exit 2; }
read -r -a mutant < <(sed -n 's/^# mutant: //p' "$sby_file")
expect=$(sed -n 's/^# expect: //p' "$sby_file")
[ ${#mutant[@]} -ge 2 ] && [ -n "$expect" ] || { echo "mutant-proofs: $name has no mutant or expect line"; exit 2; }
rm -rf "$out"
mkdir -p "$out/gate"
changed=0
for file in "${mutant[@]:1}"; do
  sed -f "$root/${mutant[0]}" "$root/$file" > "$out/gate/$(basename "$file")"
  cmp -s "$root/$file" "$out/gate/$(basename "$file")" || changed=1
done
[ $changed = 1 ] || { echo "mutant-proofs: ${mutant[0]} changed nothing"; exit 2; }
status_all=0
for task in proof reach; do
  start=$(date +%s)
  (cd "$root/formal/mutants" && sby -f -d "$out/$task" "$name.sby" "$task") > "$out/$task.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  status=$(awk '{print $1}' "$out/$task/status" 2>/dev/null)
  status=${status:-ERROR}
  if [ $task = proof ]; then
    case "$status" in
      PASS) outcome=pass ;;
      FAIL) outcome=fail ;;
      *) outcome=undecided ;;
    esac
    # a bounded run that finds nothing is bounded, never a proof
    if [ $outcome = pass ] && grep -q "^proof: mode bmc" "$sby_file"; then
      outcome=bounded
    fi
    # a counterexample counts only when it breaks the outputs' assertion (in miter.sv), not a lemma alone
    if [ $outcome = fail ] && ! grep -q "failed assertion .* at miter.sv" "$out/$task.log"; then
      outcome=undecided
    fi
    wanted=$expect
  else
    case "$status" in
      PASS) outcome=reached ;;
      *) outcome=unreached ;;
    esac
    wanted=reached
  fi
  [ $task = proof ] && [ "$status" != PASS ] && [ "$status" != FAIL ] && \
    status="$status$(grep -q 'timeout' "$out/$task.log" && echo ' (timeout)')"
  echo "mutant-proofs: $name $task $status ($outcome, expected $wanted) in $seconds s"
  if [ "$outcome" != "$wanted" ]; then
    tail -5 "$out/$task.log"
    status_all=1
  fi
done
exit $status_all
