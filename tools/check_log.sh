#!/bin/sh
# Fails a layout stage whose log shows a constraint that matched nothing
log=$1
test -s "$log" || { echo "check_log: $log is missing or empty"; exit 1; }
if grep -E "\[WARNING STA-(036[0-9]|0471)\]" "$log"; then
    echo "check_log: a constraint in $log matches nothing"
    exit 1
fi
exit 0
