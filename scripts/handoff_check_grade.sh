#!/usr/bin/env bash
set -uo pipefail

grade=${1:?usage: handoff_check_grade.sh GRADE_FOLDER [SED_SCRIPT]}
edit=${2:-}

fail() {
  echo "FAIL  grade: $1"
  exit 1
}

if [ -z "${PDK_ROOT:-}" ] || [ -z "${FLOW_HOME:-}" ]; then
  fail "PDK_ROOT and FLOW_HOME must be set"
fi
for file in grade_setup.tcl grade.tcl clock_trunk.tcl; do
  [ -s "$grade/$file" ] || fail "$grade/$file is missing"
done

# the hand-off's grade folder alone, in an empty folder outside the checkout
bare=$(mktemp -d)
trap 'rm -rf "$bare"' EXIT
cp "$grade"/* "$bare/"
if [ -n "$edit" ]; then
  sed -i -f "$edit" "$bare/grade_setup.tcl" || fail "cannot apply $edit"
fi

# only the kit and the flow's platform files, as an integrator has them
echo "running grade_setup.tcl in $bare with PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME"
output=$(cd "$bare" && env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" tclsh grade_setup.tcl made 2>&1)
status=$?
echo "$output"
[ $status -eq 0 ] || fail "grade_setup.tcl stopped in a bare folder ($(tail -1 <<< "$output"))"

different=""
for file in grade.tcl clock_trunk.tcl; do
  cmp "$grade/$file" "$bare/made/$file" || different="$different $file"
done
[ -z "$different" ] || fail "the bare run's$different differ from the hand-off's"
echo "pass  grade: grade_setup.tcl ran in a bare folder from PDK_ROOT and FLOW_HOME alone, and wrote grade.tcl and clock_trunk.tcl as in the hand-off"
