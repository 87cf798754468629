#!/usr/bin/env bash
# Planted-fault tool tests

set -u
cd "$(dirname "$0")/.."

TOOL=${TOOL:-scripts/plant_faults.py}
TABLE=tests/cases/faults/planted.tsv
CASES=tests/cases/faults
WORK=${WORK:-build/faults/test}
rm -rf "$WORK"
mkdir -p "$WORK"

passed=0
failed=0

# Record one result: name, empty reason for a pass
result() {
    if [ -z "$2" ]; then
        passed=$((passed + 1))
        echo "ok      $1"
    else
        failed=$((failed + 1))
        echo "FAILED  $1: $2"
    fi
}

# Expect a refusal: name, message it must print, command
expect_refusal() {
    local name=$1 message=$2
    shift 2
    local log="$WORK/$name.log" reason=""
    "$@" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        reason="exit 0, expected a refusal"
    elif [ $status -ne 1 ]; then
        reason="exit $status, expected 1 (see $log)"
    elif ! grep -Fq "$message" "$log"; then
        reason="no '$message' in $log"
    fi
    result "$name" "$reason"
}

# Count the rows of a table
rows() {
    grep -vc '^#' "$1" | awk '{ print $1 - 1 }'
}

# Check the tools
for tool in python3 git cmp yosys make verilator; do
    if ! command -v $tool >/dev/null; then
        echo "FAILED  $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Check that every row of the table finds its line once and matches its operator
python3 "$TOOL" verify --table $TABLE >"$WORK/verify_table.log" 2>&1
status=$?
summary=$(tail -n 1 "$WORK/verify_table.log")
if [ $status -ne 0 ]; then
    result verify_table "exit $status, see $WORK/verify_table.log"
elif ! echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    result verify_table "summary '$summary'"
else
    result verify_table ""
fi

python3 "$TOOL" list --table $TABLE >"$WORK/list_table.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! tail -n 1 "$WORK/list_table.log" | grep -Fxq "$(rows $TABLE) rows"; then
    result list_table "exit $status or wrong row count, see $WORK/list_table.log"
else
    result list_table ""
fi

# Refuse rows that cannot be applied, before anything is copied
expect_refusal apply_missing "is not found" python3 "$TOOL" apply --row 1 --table $CASES/bad_missing.tsv --into "$WORK/copy_missing"
expect_refusal apply_ambiguous "is found 2 times" python3 "$TOOL" apply --row 1 --table $CASES/bad_ambiguous.tsv --into "$WORK/copy_ambiguous"
expect_refusal apply_wrong_fault "is not a swap_relational change" python3 "$TOOL" apply --row 1 --table $CASES/bad_wrong_fault.tsv --into "$WORK/copy_wrong_fault"
expect_refusal apply_columns "expected 8 columns, found 7" python3 "$TOOL" apply --row 1 --table $CASES/bad_columns.tsv --into "$WORK/copy_columns"
expect_refusal apply_unknown_row "no row 999" python3 "$TOOL" apply --row 999 --table $TABLE --into "$WORK/copy_unknown"
reason=""
for name in missing ambiguous wrong_fault columns unknown; do
    [ -e "$WORK/copy_$name" ] && reason="$reason $WORK/copy_$name"
done
result apply_refusals_copy_nothing "${reason:+created$reason}"

mkdir -p "$WORK/occupied"
echo keep >"$WORK/occupied/file"
expect_refusal apply_occupied "exists and is not an empty folder" python3 "$TOOL" apply --row 2 --table $TABLE --into "$WORK/occupied"
if [ "$(ls "$WORK/occupied")" != file ] || [ "$(cat "$WORK/occupied/file")" != keep ]; then
    result apply_occupied_untouched "$WORK/occupied was changed"
else
    result apply_occupied_untouched ""
fi

expect_refusal verify_missing "0 passed, 1 failed" python3 "$TOOL" verify --table $CASES/bad_missing.tsv
expect_refusal verify_ambiguous "0 passed, 1 failed" python3 "$TOOL" verify --table $CASES/bad_ambiguous.tsv

# Check that each draw keeps the table before it as a prefix
draw_batches() {
    local table=$1 log=$2
    python3 "$TOOL" draw --seed 11 --count 3 --kind rtl --table "$table" >>"$log" 2>&1 &&
    python3 "$TOOL" draw --seed 11 --count 2 --kind constraints --table "$table" >>"$log" 2>&1 &&
    python3 "$TOOL" draw --seed 11 --count 2 --kind flow --table "$table" >>"$log" 2>&1
}

copy=$WORK/appended.tsv
cp $TABLE "$copy"
reason=""
for batch in "rtl 3" "constraints 2" "flow 2"; do
    set -- $batch
    cp "$copy" "$WORK/before.tsv"
    before_rows=$(rows "$copy")
    last_id=$(grep -v '^#' "$copy" | tail -n +2 | cut -f1 | sort -n | tail -n 1)
    if ! python3 "$TOOL" draw --seed 11 --count $2 --kind $1 --table "$copy" >>"$WORK/draw_appends.log" 2>&1; then
        reason="draw of $1 failed, see $WORK/draw_appends.log"
        break
    fi
    size=$(stat -c %s "$WORK/before.tsv")
    if ! cmp -s -n "$size" "$WORK/before.tsv" "$copy"; then
        reason="the $1 draw changed what was already in the table"
        break
    fi
    if [ "$(rows "$copy")" -ne $((before_rows + $2)) ]; then
        reason="the $1 draw added $(( $(rows "$copy") - before_rows )) rows, expected $2"
        break
    fi
    expected_ids=$(seq $((last_id + 1)) $((last_id + $2)) | tr '\n' ' ')
    new_ids=$(tail -n "$2" "$copy" | cut -f1 | tr '\n' ' ')
    if [ "$new_ids" != "$expected_ids" ]; then
        reason="the $1 draw numbered its rows '$new_ids', expected '$expected_ids'"
        break
    fi
done
if [ -z "$reason" ]; then
    duplicates=$(grep -v '^#' "$copy" | cut -f3-5 | sort | uniq -d | wc -l)
    [ "$duplicates" -eq 0 ] || reason="$duplicates lines drawn twice"
fi
result draw_appends "$reason"

if python3 "$TOOL" verify --table "$copy" >"$WORK/verify_appended.log" 2>&1; then
    result verify_appended ""
else
    result verify_appended "see $WORK/verify_appended.log"
fi

# Repeat the draws on a fresh copy and compare the rows
cp $TABLE "$WORK/repeated.tsv"
if ! draw_batches "$WORK/repeated.tsv" "$WORK/draw_repeatable.log"; then
    result draw_repeatable "draw failed, see $WORK/draw_repeatable.log"
elif ! cmp -s <(grep -v '^#' "$copy") <(grep -v '^#' "$WORK/repeated.tsv"); then
    result draw_repeatable "the rows of $copy and $WORK/repeated.tsv differ"
else
    result draw_repeatable ""
fi

# Draw into a new table, which must start with its header and column line
if ! draw_batches "$WORK/new.tsv" "$WORK/draw_new.log"; then
    result draw_new_table "draw failed, see $WORK/draw_new.log"
elif ! head -n 1 "$WORK/new.tsv" | grep -Fq "generated by scripts/plant_faults.py draw" ||
     ! grep -v '^#' "$WORK/new.tsv" | head -n 1 | grep -Fxq "$(printf 'id\tkind\tfile\toriginal\tcontext\toperator\tfaulty\tstatus')"; then
    result draw_new_table "header or column line missing in $WORK/new.tsv"
elif [ "$(rows "$WORK/new.tsv")" -ne 7 ]; then
    result draw_new_table "$(rows "$WORK/new.tsv") rows in $WORK/new.tsv, expected 7"
else
    result draw_new_table ""
fi

# Refuse to append to a broken table or past the end of the pool
cp $CASES/bad_columns.tsv "$WORK/broken.tsv"
expect_refusal draw_broken_table "expected 8 columns, found 7" python3 "$TOOL" draw --seed 1 --count 1 --kind rtl --table "$WORK/broken.tsv"
if cmp -s $CASES/bad_columns.tsv "$WORK/broken.tsv"; then
    result draw_broken_table_untouched ""
else
    result draw_broken_table_untouched "$WORK/broken.tsv was changed"
fi

cp $TABLE "$WORK/exhausted.tsv"
expect_refusal draw_exhausted "free lines for 1000 faults" python3 "$TOOL" draw --seed 1 --count 1000 --kind flow --table "$WORK/exhausted.tsv"
if cmp -s $TABLE "$WORK/exhausted.tsv"; then
    result draw_exhausted_untouched ""
else
    result draw_exhausted_untouched "$WORK/exhausted.tsv was changed"
fi

# Check the netlist checks of the synthesis script on a wide multiplexer
netlist_checks=$(grep -E '^\s*select -assert-none' scripts/synth.tcl)
if ! echo "$netlist_checks" | grep -q 't:PFUMX t:L6MUX21'; then
    result netlist_check_present "scripts/synth.tcl has no check for PFUMX and L6MUX21"
else
    result netlist_check_present ""
fi
for option in wide nowidelut; do
    {
        echo "read_verilog $CASES/wide_mux.v"
        if [ $option = wide ]; then
            echo "synth_ecp5 -top wide_mux"
        else
            echo "synth_ecp5 -top wide_mux -nowidelut"
        fi
        echo "tee -o $WORK/netlist_$option.stat stat"
        echo "$netlist_checks"
    } >"$WORK/netlist_$option.ys"
    TMPDIR=/tmp yosys -q -s "$WORK/netlist_$option.ys" >"$WORK/netlist_$option.log" 2>&1
    echo $? >"$WORK/netlist_$option.status"
done
if [ "$(cat "$WORK/netlist_wide.status")" -eq 0 ]; then
    result netlist_check_wide_mux "the check passed a netlist with $(grep -cE 'PFUMX|L6MUX21' "$WORK/netlist_wide.stat") kinds of wide multiplexer"
elif ! grep -Fq "Assertion failed: selection is not empty: t:PFUMX t:L6MUX21" "$WORK/netlist_wide.log"; then
    result netlist_check_wide_mux "yosys failed for another reason, see $WORK/netlist_wide.log"
else
    result netlist_check_wide_mux ""
fi
if [ "$(cat "$WORK/netlist_nowidelut.status")" -ne 0 ]; then
    result netlist_check_narrow_mux "the check failed a netlist without wide multiplexers, see $WORK/netlist_nowidelut.log"
else
    result netlist_check_narrow_mux ""
fi

# Build small tables from rows of the committed one
table_of() {
    local out=$1
    shift
    grep -v '^#' $TABLE | head -n 1 >"$out"
    for id in "$@"; do
        awk -F '\t' -v id="$id" '$1 == id' $TABLE >>"$out"
    done
}
table_of "$WORK/run_pins.tsv" 3
table_of "$WORK/run_equivalent.tsv" 1
sed -i -E 's/\t(equivalent: [^\t]*)$/\tdrawn/' "$WORK/run_equivalent.tsv"

# Run the runner on a short list of checks: name, expected exit, message, arguments
expect_run() {
    local name=$1 want=$2 message=$3
    shift 3
    local log="$WORK/$name.log" reason=""
    python3 "$TOOL" run --work "$WORK/$name" "$@" >"$log" 2>&1
    local status=$?
    if [ $status -ne "$want" ]; then
        reason="exit $status, expected $want (see $log)"
    elif ! grep -Fq "$message" "$log"; then
        reason="no '$message' in $log"
    fi
    result "$name" "$reason"
}

expect_run run_caught 0 "caught by pins" --table "$WORK/run_pins.tsv" --checks lint,pins --least 0
expect_run run_equivalent_as_drawn 1 "NOT CAUGHT" --table "$WORK/run_equivalent.tsv" --checks lint,pins --least 0
expect_run run_too_few_rows 1 "1 rows run, fewer than the 3" --table "$WORK/run_pins.tsv" --checks pins
expect_run run_unknown_check 1 "unknown check unit nosuch" --table "$WORK/run_pins.tsv" --checks "lint,unit nosuch" --least 0

# A broken tool fails the unmodified copy too, which is never a catch
mkdir -p "$WORK/tools_broken" "$WORK/tools_syntax"
printf '#!/bin/sh\necho "verilator: command not found" >&2\nexit 127\n' >"$WORK/tools_broken/verilator"
printf '#!/bin/sh\ncase "$PWD" in */unmodified) exec %s "$@" ;; esac\necho "%%Error: rtl/book_engine.v:1:1: syntax error, unexpected end of file"\nexit 1\n' \
    "$(command -v verilator)" >"$WORK/tools_syntax/verilator"
chmod +x "$WORK/tools_broken/verilator" "$WORK/tools_syntax/verilator"
tools=$(cd "$WORK" && pwd)
PATH="$tools/tools_broken:$PATH" expect_run run_broken_tool 1 "undecided at lint" \
    --table "$WORK/run_pins.tsv" --checks lint,pins --least 0

# A syntax error in the planted copy alone is reported as not built
PATH="$tools/tools_syntax:$PATH" expect_run run_not_built 1 "not built" \
    --table "$WORK/run_equivalent.tsv" --checks lint --least 0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
