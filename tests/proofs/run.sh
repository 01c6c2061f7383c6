#!/usr/bin/env bash
# Mutant 102 of upp_writer, proved equivalent at the writer's outputs, and the
# two checks that show the miter fails where it should
set -uo pipefail

export UPP_ROOT=$(cd "$(dirname "$0")/../.." && pwd)
export PROOF_WORK=${PROOF_WORK:-$UPP_ROOT/build/proofs/mutant_102}
limit=${PROOF_TIMEOUT:-1200}
mkdir -p "$PROOF_WORK"

# Both copies differ from the writer in its clock gate enable alone. The
# substitution must change exactly that line and the module name.
enable="    unit_enable <= ~rst_n | in_wake | in_pop | a_valid;"
copy() {
  local name=$1 line=$2
  sed -e "s/^module upp_writer /module upp_writer_copy /" -e "s/^$enable\$/$line/" \
    "$UPP_ROOT/rtl/upp_writer.sv" > "$PROOF_WORK/$name.sv"
  if [ "$(diff "$UPP_ROOT/rtl/upp_writer.sv" "$PROOF_WORK/$name.sv" | grep -c '^>')" != 2 ] ||
     ! grep -qxF "$line" "$PROOF_WORK/$name.sv"; then
    echo "run.sh: rtl/upp_writer.sv no longer has the line '$enable'"
    exit 1
  fi
}
copy mutant_102 "    unit_enable <= 1'b1 | in_wake | in_pop | a_valid;"
copy no_wake "    unit_enable <= ~rst_n | in_pop | a_valid;"

# job and the status it must end with; a time-out or an error is a failure
failed=0
for check in mutant_102:PASS mutant_102_wake:FAIL mutant_102_reset:FAIL; do
  job=${check%%:*}
  want=${check##*:}
  start=$SECONDS
  rm -rf -- "$PROOF_WORK/$job"
  timeout --kill-after=30 "$limit" sby -f -d "$PROOF_WORK/$job" "$UPP_ROOT/tests/proofs/$job.sby" \
    > "$PROOF_WORK/$job.log" 2>&1
  code=$?
  got=$(awk 'NR == 1 { print $1 }' "$PROOF_WORK/$job/status" 2>/dev/null)
  got=${got:-NONE}
  # sby exits with 0 on PASS and 2 on FAIL
  case $code:$got in
    0:PASS | 2:FAIL) ;;
    124:*) got=TIMEOUT ;;
    *) got="$got (exit $code)" ;;
  esac
  echo "$job: $got in $((SECONDS - start)) s, must be $want"
  [ "$got" = "$want" ] || failed=1
done

if [ $failed != 0 ]; then
  echo "mutant proofs: FAIL (logs in $PROOF_WORK)"
  exit 1
fi
echo "mutant proofs: PASS"
