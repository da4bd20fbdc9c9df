#!/bin/bash
# Doctored spare cells
# Usage: tests/spares/doctored.sh DATABASE LEVEL [REFERENCE_DATABASE]
# The reference inventory is written from REFERENCE_DATABASE, which defaults to DATABASE, so that a
# final database can be checked against the placement of its own build.
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "doctored_spares: FAIL: usage: $0 DATABASE LEVEL [REFERENCE_DATABASE]"
    exit 1
fi
database=$1
level=$2
reference_database=${3:-$1}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-build/own_checks/doctored_spares}
openroad=${OPENROAD:-openroad}

fail() {
    echo "doctored_spares: FAIL: $*"
    exit 1
}

for path in "$database" "$reference_database"; do
    [ -f "$path" ] || fail "missing $path"
done
command -v "$openroad" > /dev/null || fail "no $openroad on the path"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Run the check on a database against a reference, with its log in the work folder
run_check() {
    SPARE_DB=$1 SPARE_LEVEL=$level SPARE_REFERENCE=$2 \
        "$openroad" -no_init -no_splash -exit "$root/scripts/check_spares.tcl" > "$3" 2>&1
}

# Expect a failing check whose log holds the reason
expect_fail() {
    local name=$1 log=$2 reason=$3
    if grep -q "^check_spares: PASS" "$log"; then
        fail "$name: the check passed, see $log"
    fi
    grep -q "^check_spares: FAIL: " "$log" || fail "$name: the check ended without a verdict, see $log"
    grep -qF -- "$reason" "$log" || fail "$name: the check failed, but not for '$reason', see $log"
    echo "doctored_spares: $name: fails as expected: $(grep -F -m 1 -- "$reason" "$log")"
}

# Write the reference
echo "doctored_spares: writing the reference from $reference_database"
reference=$work/reference.csv
SPARE_DB=$reference_database SPARE_LEVEL=$level SPARE_OUT=$reference \
    "$openroad" -no_init -no_splash -exit "$root/scripts/spare_inventory.tcl" > "$work/inventory.log" 2>&1 ||
    fail "spare_inventory failed, see $work/inventory.log"
grep "^spare_inventory: " "$work/inventory.log" | sed 's/^/doctored_spares: /'

# Check the database as it is
echo "doctored_spares: checking $database"
if ! run_check "$database" "$reference" "$work/undoctored.log"; then
    grep "^check_spares: \(fault\|FAIL\)" "$work/undoctored.log" | head -20 | sed 's/^/doctored_spares: /'
    fail "the undoctored database fails, see $work/undoctored.log"
fi
grep -q "^check_spares: PASS" "$work/undoctored.log" || fail "no PASS on the undoctored database, see $work/undoctored.log"
grep "^check_spares: summary" "$work/undoctored.log" | sed 's/^/doctored_spares: undoctored: /'

# Check each doctored copy
for case in connected tie_load moved untied; do
    echo "doctored_spares: $case: doctoring a copy"
    DOCTOR_DB=$database DOCTOR_CASE=$case DOCTOR_OUT=$work/$case.odb \
        "$openroad" -no_init -no_splash -exit "$root/tests/spares/doctor.tcl" > "$work/${case}_doctor.log" 2>&1 ||
        fail "$case: doctoring failed, see $work/${case}_doctor.log"
    grep "^doctor: " "$work/${case}_doctor.log" | grep -v "expect:" | sed "s/^doctor: /doctored_spares: $case: /"
    reason=$(sed -n 's/^doctor: expect: //p' "$work/${case}_doctor.log")
    [ -n "$reason" ] || fail "$case: no expected reason in $work/${case}_doctor.log"
    run_check "$work/$case.odb" "$reference" "$work/$case.log"
    expect_fail "$case" "$work/$case.log" "$reason"

    # Expect no other fault, so that the doctoring itself did no other damage
    grep -q "^check_spares: summary: .*, 1 fault$" "$work/$case.log" ||
        fail "$case: the check found other faults as well, see $work/$case.log"
done

# Check broken references
echo "doctored_spares: checking broken references"
run_check "$database" "$work/no_reference.csv" "$work/no_reference.log"
expect_fail no_reference "$work/no_reference.log" "FAIL: missing reference"

: > "$work/empty.csv"
run_check "$database" "$work/empty.csv" "$work/empty.log"
expect_fail empty_reference "$work/empty.log" "FAIL: reference $work/empty.csv is empty"

sed '2s/,status/,placement/' "$reference" > "$work/header.csv"
run_check "$database" "$work/header.csv" "$work/header.log"
expect_fail wrong_header "$work/header.log" "FAIL: header of $work/header.csv is"

sed '5s/,/;/g' "$reference" > "$work/unparsed.csv"
run_check "$database" "$work/unparsed.csv" "$work/unparsed.log"
expect_fail unparsed_line "$work/unparsed.log" "FAIL: unparsed line 5 of $work/unparsed.csv"

echo "doctored_spares: PASS: $database passes, and every doctored copy fails for its own reason"
