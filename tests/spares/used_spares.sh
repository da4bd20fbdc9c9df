#!/bin/bash
# Used spares of a metal-only fix
# Usage: tests/spares/used_spares.sh DATABASE LEVEL USED_LIST REFERENCE_DATABASE
# DATABASE is the fix's layout, USED_LIST the spares that the fix used and REFERENCE_DATABASE the
# placement of the base that the fix was made on.
set -uo pipefail

if [ $# -ne 4 ]; then
    echo "used_spares: FAIL: usage: $0 DATABASE LEVEL USED_LIST REFERENCE_DATABASE"
    exit 1
fi
database=$1
level=$2
used=$3
reference_database=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-build/own_checks/used_spares}
openroad=${OPENROAD:-openroad}

fail() {
    echo "used_spares: FAIL: $*"
    exit 1
}

for path in "$database" "$used" "$reference_database"; do
    [ -f "$path" ] || fail "missing $path"
done
command -v "$openroad" > /dev/null || fail "no $openroad on the path"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Run the check on a database with a used list, or without one when the second argument is empty
run_check() {
    SPARE_DB=$1 SPARE_LEVEL=$level SPARE_REFERENCE=$reference SPARE_USED=$2 \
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
    echo "used_spares: $name: fails as expected: $(grep -F -m 1 -- "$reason" "$log")"
}

# Expect exactly the given number of faults, so that a case did no other damage
expect_faults() {
    local name=$1 log=$2 count=$3
    grep -q "^check_spares: summary: .*, $count faults\?$" "$log" ||
        fail "$name: expected $count faults, see $log"
}

# Read the names of the used list
listed=$(sed 's/#.*//' "$used" | tr -s ' \t\r' '\n' | grep -v '^$')
[ -n "$listed" ] || fail "$used names no spares"
echo "used_spares: $(echo "$listed" | wc -l) spares listed in $used"

# Write the reference
echo "used_spares: writing the reference from $reference_database"
reference=$work/reference.csv
SPARE_DB=$reference_database SPARE_LEVEL=$level SPARE_OUT=$reference \
    "$openroad" -no_init -no_splash -exit "$root/scripts/spare_inventory.tcl" > "$work/inventory.log" 2>&1 ||
    fail "spare_inventory failed, see $work/inventory.log"
grep "^spare_inventory: " "$work/inventory.log" | sed 's/^/used_spares: /'

# Check the database with its list
echo "used_spares: checking $database with $used"
if ! run_check "$database" "$used" "$work/as_is.log"; then
    grep "^check_spares: \(fault\|FAIL\)" "$work/as_is.log" | head -20 | sed 's/^/used_spares: /'
    fail "the database fails with its own list, see $work/as_is.log"
fi
grep -q "^check_spares: PASS" "$work/as_is.log" || fail "no PASS on the database, see $work/as_is.log"
grep "^check_spares: \(used \|summary\)" "$work/as_is.log" | sed 's/^check_spares: /used_spares: as is: /'

# Check the inventory's marks
echo "used_spares: writing the inventory of $database with its marks"
SPARE_DB=$database SPARE_LEVEL=$level SPARE_OUT=$work/marked.csv SPARE_USED=$used \
    "$openroad" -no_init -no_splash -exit "$root/scripts/spare_inventory.tcl" > "$work/marked.log" 2>&1 ||
    fail "spare_inventory failed with the used list, see $work/marked.log"
marked=$(awk -F, '$10 == "yes" { print $4 }' "$work/marked.csv" | sort)
[ "$marked" = "$(echo "$listed" | sort)" ] || fail "the inventory marks other spares than the list, see $work/marked.csv"
echo "used_spares: the inventory marks the $(echo "$marked" | wc -l) listed spares as used"

# Check the database without the list
# The check lists at most 50 faults, so the first one in its verdict must be a listed spare.
run_check "$database" "" "$work/no_list.log"
first=$(sed -n 's/^check_spares: FAIL: [0-9]* faults, first \([^:]*\):.*/\1/p' "$work/no_list.log")
[ -n "$first" ] && echo "$listed" | grep -qx "$first" ||
    fail "no_list: the first fault is not on a listed spare, see $work/no_list.log"
expect_fail no_list "$work/no_list.log" "check_spares: FAIL: "

# Check doctored copies with one more spare connected
for case in connected input_to_logic; do
    echo "used_spares: $case: doctoring a copy"
    DOCTOR_DB=$database DOCTOR_CASE=$case DOCTOR_OUT=$work/$case.odb \
        "$openroad" -no_init -no_splash -exit "$root/tests/spares/doctor.tcl" > "$work/${case}_doctor.log" 2>&1 ||
        fail "$case: doctoring failed, see $work/${case}_doctor.log"
    grep "^doctor: " "$work/${case}_doctor.log" | grep -v "expect:" | sed "s/^doctor: /used_spares: $case: /"
    expected=$(sed -n 's/^doctor: expect: //p' "$work/${case}_doctor.log")
    [ -n "$expected" ] || fail "$case: no expected reason in $work/${case}_doctor.log"
    spare=${expected%%:*}
    if echo "$listed" | grep -qx "$spare"; then
        fail "$case: the doctored spare $spare is in the used list already"
    fi
    run_check "$work/$case.odb" "$used" "$work/$case.log"
    expect_fail "$case" "$work/$case.log" "$spare: not in the used list, but ${expected#*: }"
    expect_faults "$case" "$work/$case.log" 1
    rm -f "$work/$case.odb"
done

# Check lists that differ from the fix
dropped=$(echo "$listed" | tail -1)
echo "$listed" | head -n -1 > "$work/dropped.txt"
if [ -s "$work/dropped.txt" ]; then
    run_check "$database" "$work/dropped.txt" "$work/dropped.log"
    expect_fail dropped "$work/dropped.log" "$dropped: not in the used list, but"
    if grep "^check_spares: fault " "$work/dropped.log" | grep -qv "^check_spares: fault $dropped: "; then
        fail "dropped: the check found faults on other spares as well, see $work/dropped.log"
    fi
else
    echo "used_spares: dropped: the list names one spare, so no shorter list is tried"
fi

unused=$(awk -F, 'NR > 2 && $4 ~ /_or2$/ { print $4 }' "$reference" | grep -vxF "$listed" | head -1)
[ -n "$unused" ] || fail "no or2 spare outside the used list in $reference"
{ echo "$listed"; echo "$unused"; } > "$work/unused.txt"
run_check "$database" "$work/unused.txt" "$work/unused.log"
expect_fail unused "$work/unused.log" "$unused: in the used list, but every input is tied and no output has a load"
expect_faults unused "$work/unused.log" 1

{ echo "$listed"; echo "spare_999_buf"; } > "$work/absent.txt"
run_check "$database" "$work/absent.txt" "$work/absent.log"
expect_fail absent_spare "$work/absent.log" "spare_999_buf: in the used list, but $database holds no such spare"

# Check lists that cannot be read
run_check "$database" "$work/no_list.txt" "$work/missing.log"
expect_fail missing_list "$work/missing.log" "FAIL: missing used list $work/no_list.txt"

mkdir -p "$work/folder.txt"
run_check "$database" "$work/folder.txt" "$work/folder.log"
expect_fail folder_list "$work/folder.log" "FAIL: used list $work/folder.txt is not a file"

echo "# no spares" > "$work/empty.txt"
run_check "$database" "$work/empty.txt" "$work/empty.log"
expect_fail empty_list "$work/empty.log" "FAIL: used list $work/empty.txt names no spares"

{ echo "$listed"; echo "tie_lo_0"; } > "$work/not_spare.txt"
run_check "$database" "$work/not_spare.txt" "$work/not_spare.log"
expect_fail not_spare "$work/not_spare.log" "names tie_lo_0, which is not a spare"

{ echo "$listed" | head -1 | tr '\n' ' '; echo "$listed" | tail -1; } > "$work/unparsed.txt"
run_check "$database" "$work/unparsed.txt" "$work/unparsed.log"
expect_fail unparsed_list "$work/unparsed.log" "FAIL: unparsed line 1 of $work/unparsed.txt"

echo "used_spares: PASS: $database passes with $used, and every changed copy or list fails for its own reason"
