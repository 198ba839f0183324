#!/bin/sh
# fails when a wiring fault in the routing log names one of the listed nets
log=$1
nets=$2
test -s "$log" || { echo "eco wiring faults: no log $log"; exit 1; }
test -s "$nets" || { echo "eco wiring faults: no net list $nets"; exit 1; }
found=$(sed -n 's/^[A-Z][A-Za-z]* \([^ ]*\) \(li1\|met[1-5]\) (.*/\1/p' "$log" | grep -Fxf "$nets" | sort -u)
if [ -n "$found" ]; then
    echo "eco wiring faults: on routed nets: $found"
    exit 1
fi
echo "eco wiring faults: $(sed -n 's/^[A-Z][A-Za-z]* \([^ ]*\) \(li1\|met[1-5]\) (.*/\1/p' "$log" | wc -l) fault lines in the log, none on the $(grep -vc '^#' "$nets") routed nets"
